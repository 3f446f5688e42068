// Register slice

module tdec_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_load;
  logic             in_take;
  logic             spare_next;

  assign out_load = out_ready | ~out_valid;
  assign in_take  = in_valid & in_ready;

  // Park a word in the spare register while the output stalls
  always_comb begin
    spare_next = spare_valid;
    if (out_load) begin
      spare_next = 1'b0;
    end else if (in_take) begin
      spare_next = 1'b1;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
      out_valid   <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      spare_valid <= spare_next;
      if (out_load) begin
        out_valid <= spare_valid | in_take;
      end
      in_ready <= ~spare_next;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (in_ready) begin
      spare_data <= in_data;
    end
    if (out_load) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

endmodule
