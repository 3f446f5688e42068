// Control bus slice

module tdec_csr_slice (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        start_we,
  input  logic [5:0]  start_addr,
  input  logic [31:0] start_wdata,
  output logic        done,
  output logic [31:0] done_rdata,
  output logic        csr_req,
  output logic        csr_we,
  output logic [5:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  // Hold the request until the channel answers, then drop it for at least one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      csr_req <= 1'b0;
      done    <= 1'b0;
    end else begin
      if (start) begin
        csr_req <= 1'b1;
      end else if (csr_ack) begin
        csr_req <= 1'b0;
      end
      done <= csr_req & csr_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      csr_we    <= start_we;
      csr_addr  <= start_addr;
      csr_wdata <= start_wdata;
    end
  end

  // Capture the read data with the acknowledge
  always_ff @(posedge clk) begin
    if (csr_req && csr_ack) begin
      done_rdata <= csr_rdata;
    end
  end

endmodule
