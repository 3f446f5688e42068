// Bit window and payload prefetch

module tdec_engine_bits (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         flush,
  input  logic [1:0]   stream,
  input  logic [7:0]   start_ptr,
  input  logic         fetch_enable,
  input  logic [7:0]   wr_ptr,
  input  logic         mark_valid,
  input  logic [7:0]   mark_ptr,
  output logic         pay_req,
  output logic         pay_buf,
  output logic [7:0]   pay_addr,
  input  logic         pay_gnt,
  input  logic [127:0] pay_rdata,
  input  logic         state_load,
  input  logic [57:0]  state_window,
  input  logic [5:0]   state_fill,
  input  logic [1:0]   state_chunk,
  input  logic         idle,
  input  logic         issue,
  input  logic [4:0]   issue_length,
  input  logic         step,
  input  logic [4:0]   code_length,
  input  logic [3:0]   size,
  output logic [57:0]  window,
  output logic [5:0]   fill,
  output logic [1:0]   chunk,
  output logic         word_valid,
  output logic         word_free,
  output logic         overrun,
  output logic [10:0]  magnitude
);

  // A refill of 32 bits is merged whenever fewer than this many bits remain
  // after the code, so that 16 bits are left after the largest magnitude.
  localparam logic signed [6:0] REFILL_BELOW = 7'sd27;
  localparam logic [5:0]        CODE_BITS    = 6'd16;

  logic [127:0] word;
  logic [127:0] next_word;
  logic         next_valid;
  logic         in_flight;
  logic [7:0]   fetch_ptr;
  logic [1:0]   held;
  logic         arrive;
  logic [127:0] arrive_word;

  // Request the next word while fewer than two are held
  assign held    = 2'(word_valid) + 2'(next_valid) + 2'(in_flight);
  assign pay_req = fetch_enable && !flush && (held < 2'd2) && (fetch_ptr != wr_ptr)
                   && !(mark_valid && (fetch_ptr == mark_ptr));
  assign pay_buf  = stream[1];
  assign pay_addr = {stream[0], fetch_ptr[6:0]};

  always_ff @(posedge clk) begin
    if (flush) begin
      fetch_ptr <= start_ptr;
    end else if (pay_req && pay_gnt) begin
      fetch_ptr <= fetch_ptr + 8'd1;
    end
  end

  // Put the first payload byte in the top bits, so bits run from bit 127 down
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      arrive_word[127 - 8*b -: 8] = pay_rdata[8*b +: 8];
    end
  end

  assign arrive = in_flight && !flush;

  // Note the bits left after the code while cycle A runs
  logic signed [6:0] rest_q;

  always_ff @(posedge clk) begin
    if (issue) begin
      rest_q <= signed'({1'b0, fill}) - signed'({2'b0, issue_length});
    end
  end

  // Consume the window
  logic [3:0]         shift_size;
  logic signed [6:0]  rest;
  logic               take;
  logic               prime;
  logic [31:0]        chunk_bits;
  logic [57:0]        shifted;
  logic [57:0]        placed;
  logic [57:0]        merged;
  logic [5:0]         fill_next;

  // Prime only a window too short for any code, which never holds a symbol back
  assign prime      = idle && word_valid && (fill < CODE_BITS);
  assign shift_size = step ? size : 4'd0;
  assign rest       = step ? rest_q : signed'({1'b0, fill});
  assign take       = (step || prime) && word_valid && (rest < REFILL_BELOW);

  assign shifted = step ? (window << code_length) : window;
  assign placed  = {chunk_bits, 26'b0} >> rest[4:0];
  assign merged  = take ? (shifted | placed) : shifted;

  assign fill_next = 6'(rest) + (take ? 6'd32 : 6'd0) - 6'(shift_size);
  assign magnitude = merged[57:47];
  assign overrun   = step && ((6'(code_length) + 6'(size)) > fill);
  assign word_free = take && (chunk == 2'd3);

  // Shift by the magnitude size with one AND-OR level per bit. The size comes
  // from the SRAM late in cycle B, and sizes above 11 are errors.
  logic [11:0] size_hot;
  logic [57:0] sized;

  always_comb begin
    sized = '0;
    for (int k = 0; k < 12; k++) begin
      size_hot[k] = (shift_size == 4'(k));
      sized       = sized | ({58{size_hot[k]}} & (merged << k));
    end
  end

  always_ff @(posedge clk) begin
    if (state_load) begin
      window <= state_window;
      fill   <= state_fill;
      chunk  <= state_chunk;
    end else if (step || prime) begin
      window <= sized;
      fill   <= fill_next;
      chunk  <= chunk + 2'(take);
    end
  end

  // Hold two words, the current one first
  logic [127:0] word_next;
  logic [1:0]   chunk_next;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      word_valid <= 1'b0;
      next_valid <= 1'b0;
      in_flight  <= 1'b0;
    end else begin
      in_flight <= pay_req && pay_gnt;
      if (word_free) begin
        word_valid <= next_valid || arrive;
        next_valid <= next_valid && arrive;
      end else if (arrive) begin
        word_valid <= 1'b1;
        next_valid <= word_valid;
      end
    end
  end

  // Clock the word flops only when a word moves
  logic word_load;
  logic next_load;
  logic word_clk;
  logic next_clk;

  assign word_load = word_free || (arrive && !word_valid);
  assign next_load = (word_free && next_valid) || (arrive && word_valid && !word_free);
  assign word_next = word_load ? ((word_free && next_valid) ? next_word : arrive_word) : word;

  tdec_clk_gate u_word_gate (
    .clk     (clk),
    .en      (word_load),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  tdec_clk_gate u_next_gate (
    .clk     (clk),
    .en      (next_load),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= word_next;
  end

  always_ff @(posedge next_clk) begin
    next_word <= arrive_word;
  end

  // Keep the next chunk in flops, chosen from the next word and position
  always_comb begin
    if (state_load) begin
      chunk_next = state_chunk;
    end else if (step || prime) begin
      chunk_next = chunk + 2'(take);
    end else begin
      chunk_next = chunk;
    end
  end

  always_ff @(posedge clk) begin
    case (chunk_next)
      2'd0:    chunk_bits <= word_next[127:96];
      2'd1:    chunk_bits <= word_next[95:64];
      2'd2:    chunk_bits <= word_next[63:32];
      default: chunk_bits <= word_next[31:0];
    endcase
  end

endmodule
