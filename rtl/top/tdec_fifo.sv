// Small register FIFO

module tdec_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             full,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  localparam int PTR = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR-1:0]   write_ptr;
  logic [PTR-1:0]   read_ptr;
  logic [PTR:0]     count;

  // DEPTH must be a power of two
  assign full  = count[PTR];
  assign empty = (count == '0);
  assign head  = entry[read_ptr];

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + {{PTR{1'b0}}, push} - {{PTR{1'b0}}, pop};
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_data;
    end
  end

endmodule
