// 2x2 inverse transform

module tdec_idct2x2 (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_coeff,
  input  logic [6:0]  in_tag,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_pixels,
  output logic [6:0]  out_tag
);

  logic               advance;
  logic               valid_1;
  logic [6:0]         tag_1;
  logic signed [11:0] f00;
  logic signed [11:0] f01;
  logic signed [11:0] f10;
  logic signed [11:0] f11;
  logic signed [17:0] dc_term;
  logic signed [17:0] horizontal;
  logic signed [17:0] vertical;
  logic signed [17:0] diagonal;
  logic signed [18:0] upper;
  logic signed [18:0] lower;
  logic signed [18:0] even;
  logic signed [18:0] odd;
  logic signed [19:0] sum [4];

  assign advance  = out_ready | ~out_valid;
  assign in_ready = advance;

  assign f00 = in_coeff[11:0];
  assign f01 = in_coeff[23:12];
  assign f10 = in_coeff[35:24];
  assign f11 = in_coeff[47:36];

  // Valid and tag pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1   <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      valid_1   <= in_valid;
      out_valid <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tag_1   <= in_tag;
      out_tag <= tag_1;
    end
  end

  // Scale the coefficients by the basis weights 32, 29, 29 and 26, with the rounding constant in the DC term
  assign dc_term    = 18'(f00) * 18'sd32 + 18'sd128;
  assign horizontal = 18'(f01) * 18'sd29;
  assign vertical   = 18'(f10) * 18'sd29;
  assign diagonal   = 18'(f11) * 18'sd26;

  // Combine the rows
  always_ff @(posedge clk) begin
    if (advance) begin
      upper <= 19'(dc_term) + 19'(vertical);
      lower <= 19'(dc_term) - 19'(vertical);
      even  <= 19'(horizontal) + 19'(diagonal);
      odd   <= 19'(horizontal) - 19'(diagonal);
    end
  end

  // Form the four pixel sums, index 2y + x
  assign sum[0] = 20'(upper) + 20'(even);
  assign sum[1] = 20'(upper) - 20'(even);
  assign sum[2] = 20'(lower) + 20'(odd);
  assign sum[3] = 20'(lower) - 20'(odd);

  // Shift, level shift and clamp to 0..255
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 0; i < 4; i++) begin
        if (sum[i][19:15] == 5'b00000 || sum[i][19:15] == 5'b11111) begin
          out_pixels[8*i +: 8] <= {~sum[i][15], sum[i][14:8]};
        end else if (sum[i][19]) begin
          out_pixels[8*i +: 8] <= 8'd0;
        end else begin
          out_pixels[8*i +: 8] <= 8'd255;
        end
      end
    end
  end

endmodule
