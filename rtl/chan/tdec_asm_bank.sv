// Word assembly registers

module tdec_asm_bank #(
  parameter int STREAMS = 8,
  localparam int SIDX_W = $clog2(STREAMS)
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              wr_en,
  input  logic [SIDX_W-1:0] wr_stream,
  input  logic [3:0]        wr_lane,
  input  logic [7:0]        wr_byte,
  input  logic [SIDX_W-1:0] rd_stream,
  output logic [127:0]      rd_word
);

  logic [STREAMS-1:0][15:0][7:0] word;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    for (genvar b = 0; b < 16; b++) begin : g_lane
      logic       lane_en;
      logic       lane_clk;
      logic [7:0] lane_byte;

      // Clock one byte lane only when its byte arrives
      assign lane_en = wr_en & (wr_stream == SIDX_W'(s)) & (wr_lane == 4'(b));

      tdec_clk_gate u_gate (
        .clk     (clk),
        .en      (lane_en),
        .scan_en (scan_en),
        .gclk    (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_byte <= wr_byte;
      end

      assign word[s][b] = lane_byte;
    end
  end

  assign rd_word = word[rd_stream];

endmodule
