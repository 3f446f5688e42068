// Reset synchronizer

module tdec_rst_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst
);

  logic [STAGES-1:0] stage;

  // Assert at once, release on the third edge
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // Hold the domain out of reset while scan shifts, so every chain keeps its data
  assign rst = ~stage[STAGES-1] & ~scan_mode;

endmodule
