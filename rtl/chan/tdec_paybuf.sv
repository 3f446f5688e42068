// Payload buffers

module tdec_paybuf #(
  parameter int ENGINES = 2,
  localparam int STREAMS = 4 * ENGINES,
  localparam int SIDX_W = $clog2(STREAMS)
) (
  input  logic                        clk,
  // demux write
  input  logic                        buf_wr,
  input  logic [SIDX_W-1:0]           buf_stream,
  input  logic [6:0]                  buf_word,
  input  logic [127:0]                buf_data,
  // engine reads
  input  logic [ENGINES-1:0]          pay_req,
  input  logic [ENGINES-1:0]          pay_buf,
  input  logic [ENGINES-1:0][7:0]     pay_addr,
  output logic [ENGINES-1:0]          pay_gnt,
  output logic [ENGINES-1:0][127:0]   pay_rdata
);

  localparam int BUFFERS = 2 * ENGINES;

  logic [BUFFERS-1:0]        wr_sel;
  logic [BUFFERS-1:0][127:0] rdata;
  logic [ENGINES-1:0]        rd_buf_q;

  for (genvar k = 0; k < BUFFERS; k++) begin : g_buf
    logic       rd_sel;
    logic       ce;
    logic [7:0] addr;

    // Let the demux write win over the engine's read
    assign wr_sel[k] = buf_wr & (buf_stream[SIDX_W-1:1] == (SIDX_W-1)'(k));
    assign rd_sel    = pay_req[k/2] & (pay_buf[k/2] == 1'(k % 2));
    assign ce        = wr_sel[k] | rd_sel;
    assign addr      = wr_sel[k] ? {buf_stream[0], buf_word} : pay_addr[k/2];

    tdec_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (wr_sel[k]),
      .addr  (addr),
      .wdata (buf_data),
      .rdata (rdata[k])
    );
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    assign pay_gnt[e] = pay_req[e] & ~(pay_buf[e] ? wr_sel[2*e+1] : wr_sel[2*e]);

    // Return the word of the buffer read in the cycle before
    always_ff @(posedge clk) begin
      if (pay_gnt[e]) begin
        rd_buf_q[e] <= pay_buf[e];
      end
    end

    assign pay_rdata[e] = rd_buf_q[e] ? rdata[2*e+1] : rdata[2*e];
  end

endmodule
