// Crossbar into the tile-line banks

module tdec_xbar (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       word_valid,
  output logic [3:0]       word_ready,
  input  logic [3:0][1:0]  word_bank,
  input  logic [3:0][5:0]  word_addr,
  input  logic [3:0][63:0] word_data,
  input  logic [3:0]       word_last,
  output logic [3:0]       seg_written,
  input  logic             read_req,
  input  logic [1:0]       read_bank,
  input  logic [7:0]       read_addr,
  output logic             read_grant,
  output logic [3:0][63:0] read_data
);

  logic [3:0]       head_valid;
  logic [3:0]       head_ready;
  logic [3:0][1:0]  head_bank;
  logic [3:0][5:0]  head_addr;
  logic [3:0][63:0] head_data;
  logic [3:0]       head_last;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][3:0]  bank_write;
  logic [3:0][4:0]  bank_grant;

  // Take each channel's words into a slice on the bank side
  for (genvar c = 0; c < 4; c++) begin : g_chan
    tdec_slice #(
      .WIDTH (73)
    ) u_slice (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (word_valid[c]),
      .in_ready  (word_ready[c]),
      .in_data   ({word_last[c], word_bank[c], word_addr[c], word_data[c]}),
      .out_valid (head_valid[c]),
      .out_ready (head_ready[c]),
      .out_data  ({head_last[c], head_bank[c], head_addr[c], head_data[c]})
    );

    assign bank_addr[c] = {2'(c), head_addr[c]};

    for (genvar b = 0; b < 4; b++) begin : g_target
      assign bank_write[b][c] = head_valid[c] & (head_bank[c] == 2'(b));
    end

    assign head_ready[c] = bank_grant[0][c] | bank_grant[1][c] | bank_grant[2][c] | bank_grant[3][c];
  end

  // Banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    tdec_bank u_bank (
      .clk        (clk),
      .rst        (rst),
      .write_req  (bank_write[b]),
      .write_addr (bank_addr),
      .write_data (head_data),
      .read_req   (read_req & (read_bank == 2'(b))),
      .read_addr  (read_addr),
      .grant      (bank_grant[b]),
      .read_data  (read_data[b])
    );
  end

  assign read_grant = bank_grant[0][4] | bank_grant[1][4] | bank_grant[2][4] | bank_grant[3][4];

  // Report the last word of a segment as written
  always_ff @(posedge clk) begin
    if (rst) begin
      seg_written <= '0;
    end else begin
      seg_written <= head_ready & head_last;
    end
  end

endmodule
