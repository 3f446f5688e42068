// Lane capture

module tdec_lane_rx (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] lane_data,
  input  logic       lane_valid,
  input  logic       lane_sop,
  output logic [7:0] cap_data,
  output logic       cap_valid,
  output logic       cap_sop
);

  // Capture the ten lane inputs at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_data  <= '0;
      cap_valid <= 1'b0;
      cap_sop   <= 1'b0;
    end else begin
      cap_data  <= lane_data;
      cap_valid <= lane_valid;
      cap_sop   <= lane_sop;
    end
  end

endmodule
