// Tile-line bank and its arbiter

module tdec_bank (
  input  logic            clk,
  input  logic            rst,
  input  logic [3:0]      write_req,
  input  logic [3:0][7:0] write_addr,
  input  logic [3:0][63:0] write_data,
  input  logic            read_req,
  input  logic [7:0]      read_addr,
  output logic [4:0]      grant,
  output logic [63:0]     read_data
);

  logic [4:0]  request;
  logic [4:0]  last_grant;
  logic [4:0]  above_last;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic        read_pending;
  logic [7:0]  next_addr;
  logic [63:0] next_data;

  assign request = {read_req, write_req};

  // Round robin among the four channels and the AXI read, starting after the last winner
  assign above_last = request & ~(last_grant | (last_grant - 5'd1));

  always_comb begin
    if (above_last != 5'd0) begin
      grant = above_last & (~above_last + 5'd1);
    end else begin
      grant = request & (~request + 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= 5'b10000;
    end else if (request != 5'd0) begin
      last_grant <= grant;
    end
  end

  // Select the winner's address and data
  always_comb begin
    next_addr = read_addr;
    next_data = '0;
    for (int c = 0; c < 4; c++) begin
      if (grant[c]) begin
        next_addr = write_addr[c];
        next_data = write_data[c];
      end
    end
  end

  // Register the macro inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= (request != 5'd0);
      ram_we <= ~grant[4];
    end
  end

  always_ff @(posedge clk) begin
    if (request != 5'd0) begin
      ram_addr  <= next_addr;
      ram_wdata <= next_data;
    end
  end

  tdec_sram_256x64 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // Register the read word in the cycle after the macro's edge
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= ram_ce & ~ram_we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= ram_rdata;
    end
  end

endmodule
