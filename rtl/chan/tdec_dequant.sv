// Dequantizer

module tdec_dequant #(
  parameter int ENGINES = 2
) (
  input  logic                            clk,
  input  logic                            rst,
  // blocks from the engines
  input  logic [ENGINES-1:0]              blk_valid,
  output logic [ENGINES-1:0]              blk_ready,
  input  logic [ENGINES-1:0][1:0]         blk_stream,
  input  logic [ENGINES-1:0][1:0]         blk_index,
  input  logic [ENGINES-1:0]              blk_frame_start,
  input  logic [ENGINES-1:0]              blk_abort,
  input  logic [ENGINES-1:0][3:0][11:0]   blk_coef,
  input  logic [ENGINES-1:0][3:0][7:0]    blk_quant,
  // quads to the top
  output logic                            quad_valid,
  input  logic                            quad_ready,
  output logic [55:0]                     quad_data
);

  localparam int ENG_W = (ENGINES > 1) ? $clog2(ENGINES) : 1;

  logic [ENGINES-1:0]              slot_valid;
  logic [ENGINES-1:0][7:0]         slot_tag;
  logic [ENGINES-1:0][3:0][11:0]   slot_coef;
  logic [ENGINES-1:0][3:0][7:0]    slot_quant;

  logic [ENG_W-1:0]   last_engine;
  logic [ENG_W-1:0]   grant_engine;
  logic               take;
  logic               advance;

  logic               a_valid;
  logic [7:0]         a_tag;
  logic [3:0][11:0]   a_coef;
  logic [3:0][7:0]    a_quant;

  logic               b_valid;
  logic [7:0]         b_tag;
  logic [3:0][16:0]   b_low;
  logic [3:0][16:0]   b_high;

  logic               c_valid;
  logic [7:0]         c_tag;
  logic [3:0][20:0]   c_product;

  logic [55:0]        d_data;

  logic               out_valid;
  logic               skid_valid;
  logic [55:0]        skid_data;

  // Hold the pipeline while the skid register is full
  assign advance = ~skid_valid;

  // Take one block from each engine into its own slot, so that blk_ready comes from a flop
  for (genvar e = 0; e < ENGINES; e++) begin : g_slot
    logic load;

    assign load         = blk_valid[e] & ~slot_valid[e];
    assign blk_ready[e] = ~slot_valid[e];

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[e] <= 1'b0;
      end else if (load) begin
        slot_valid[e] <= 1'b1;
      end else if (take && grant_engine == ENG_W'(e)) begin
        slot_valid[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        slot_tag[e]   <= {blk_abort[e], blk_frame_start[e], 4'({ENG_W'(e), blk_stream[e]}), blk_index[e]};
        slot_coef[e]  <= blk_coef[e];
        slot_quant[e] <= blk_quant[e];
      end
    end
  end

  // Pick the next engine after the last one served
  always_comb begin
    grant_engine = last_engine;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (slot_valid[e]) begin
        grant_engine = ENG_W'(e);
      end
    end
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (slot_valid[e] && ENG_W'(e) > last_engine) begin
        grant_engine = ENG_W'(e);
      end
    end
  end

  assign take = advance & (slot_valid != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      last_engine <= '0;
    end else if (take) begin
      last_engine <= grant_engine;
    end
  end

  // Stage A: register the granted block
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else if (advance) begin
      a_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      a_tag   <= slot_tag[grant_engine];
      a_coef  <= slot_coef[grant_engine];
      a_quant <= slot_quant[grant_engine];
    end
  end

  // Stage B: multiply by both halves of the unsigned quantizer entries
  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else if (advance) begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && a_valid) begin
      b_tag <= a_tag;
      for (int i = 0; i < 4; i++) begin
        b_low[i]  <= $signed(a_coef[i]) * $signed({1'b0, a_quant[i][3:0]});
        b_high[i] <= $signed(a_coef[i]) * $signed({1'b0, a_quant[i][7:4]});
      end
    end
  end

  // Stage C: add the halves
  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else if (advance) begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && b_valid) begin
      c_tag <= b_tag;
      for (int i = 0; i < 4; i++) begin
        c_product[i] <= {b_high[i], 4'd0} + {{4{b_low[i][16]}}, b_low[i]};
      end
    end
  end

  // Clamp to 12 bits and form the quad
  always_comb begin
    d_data[55:48] = c_tag;
    for (int i = 0; i < 4; i++) begin
      if ($signed(c_product[i]) > 21'sd2047) begin
        d_data[12*i +: 12] = 12'h7FF;
      end else if ($signed(c_product[i]) < -21'sd2048) begin
        d_data[12*i +: 12] = 12'h800;
      end else begin
        d_data[12*i +: 12] = c_product[i][11:0];
      end
    end
  end

  // Output register with a skid entry behind it
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!out_valid || quad_ready) begin
        out_valid  <= skid_valid | (advance & c_valid);
        skid_valid <= 1'b0;
      end else if (advance && c_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || quad_ready) begin
      quad_data <= skid_valid ? skid_data : d_data;
    end
    if (advance && c_valid) begin
      skid_data <= d_data;
    end
  end

  // Hide the valid flag from the first moment of a reset, which asserts before any clock edge
  assign quad_valid = out_valid & ~rst;

endmodule
