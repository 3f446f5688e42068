// Register port front end

module tdec_reg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        host_req,
  output logic        host_we,
  output logic [11:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic ack_sync;

  tdec_sync u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // Pass a new request on only after the core has dropped the last acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      host_req <= 1'b0;
      reg_ack  <= 1'b0;
    end else begin
      host_req <= reg_req & (host_req | ~ack_sync);
      reg_ack  <= host_req & ack_sync;
    end
  end

  // Freeze address and data while the request is up
  always_ff @(posedge clk) begin
    if (!host_req) begin
      host_we    <= reg_we;
      host_addr  <= reg_addr;
      host_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else if (host_req && ack_sync && !reg_ack) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
