// Coefficient stage and block queue

module tdec_engine_post (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             sym_valid,
  input  logic [1:0]       sym_stream,
  input  logic [1:0]       sym_block,
  input  logic             sym_dc,
  input  logic [5:0]       sym_pos,
  input  logic [7:0]       sym_rs,
  input  logic [10:0]      sym_magnitude,
  input  logic             sym_end,
  input  logic             sym_first,
  input  logic             pred_load,
  input  logic             pred_clear,
  input  logic [35:0]      pred_in,
  output logic [35:0]      pred_out,
  input  logic             quant_load,
  input  logic [63:0]      quant_in,
  input  logic             abort_push,
  input  logic [1:0]       abort_stream,
  output logic             stage_busy,
  output logic [1:0]       queue_count,
  output logic             blk_valid,
  input  logic             blk_ready,
  output logic [1:0]       blk_stream,
  output logic [1:0]       blk_index,
  output logic             blk_frame_start,
  output logic             blk_abort,
  output logic [3:0][11:0] blk_coef,
  output logic [3:0][7:0]  blk_quant
);

  typedef struct packed {
    logic             cut;
    logic             first;
    logic [1:0]       stream;
    logic [1:0]       index;
    logic [3:0][7:0]  quant;
    logic [3:0][11:0] coef;
  } quad_t;

  // Register the retired symbol
  logic        p_valid;
  logic [1:0]  p_stream;
  logic [1:0]  p_block;
  logic        p_dc;
  logic [5:0]  p_pos;
  logic [7:0]  p_rs;
  logic [10:0] p_magnitude;
  logic        p_end;
  logic        p_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= sym_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_valid) begin
      p_stream    <= sym_stream;
      p_block     <= sym_block;
      p_dc        <= sym_dc;
      p_pos       <= sym_pos;
      p_rs        <= sym_rs;
      p_magnitude <= sym_magnitude;
      p_end       <= sym_end;
      p_first     <= sym_first;
    end
  end

  // Extend the magnitude bits to a signed value
  logic [3:0]  size;
  logic [10:0] raw;
  logic [11:0] mask;
  logic        negative;
  logic [6:0]  position;

  assign size     = p_rs[3:0];
  assign raw      = p_magnitude >> (4'd11 - size);
  assign mask     = (12'd1 << size) - 12'd1;
  assign negative = (size != 4'd0) && !p_magnitude[10];
  assign position = 7'(p_pos) + 7'(p_rs[7:4]);

  // Register the value and where it goes
  logic        q_valid;
  logic [1:0]  q_stream;
  logic [1:0]  q_block;
  logic        q_dc;
  logic        q_keep;
  logic [1:0]  q_slot;
  logic [11:0] q_value;
  logic        q_end;
  logic        q_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p_valid) begin
      q_stream <= p_stream;
      q_block  <= p_block;
      q_dc     <= p_dc;
      q_keep   <= !p_dc && (size != 4'd0)
                  && ((position == 7'd1) || (position == 7'd2) || (position == 7'd4));
      q_slot   <= (position == 7'd4) ? 2'd3 : position[1:0];
      q_value  <= {1'b0, raw} - (negative ? mask : 12'd0);
      q_end    <= p_end;
      q_first  <= p_first;
    end
  end

  assign stage_busy = p_valid || q_valid;

  // Add the DC difference to the predictor of the block's component
  logic [2:0][11:0] pred;
  logic [1:0]       component;
  logic [11:0]      dc_value;

  assign component = (q_block == 2'd3) ? 2'd2 : (q_block == 2'd2) ? 2'd1 : 2'd0;
  assign dc_value  = pred[component] + q_value;
  assign pred_out  = pred;

  always_ff @(posedge clk) begin
    if (pred_clear) begin
      pred <= '0;
    end else if (pred_load) begin
      pred <= pred_in;
    end else if (q_valid && q_dc) begin
      pred[component] <= dc_value;
    end
  end

  // Keep zig-zag positions 0, 1, 2 and 4
  logic [3:0][11:0] coef;
  logic [3:0][11:0] coef_next;

  always_comb begin
    coef_next = coef;
    if (q_dc) begin
      coef_next    = '0;
      coef_next[0] = dc_value;
    end else if (q_keep) begin
      coef_next[q_slot] = q_value;
    end
  end

  logic coef_clk;

  tdec_clk_gate u_coef_gate (
    .clk     (clk),
    .en      (q_valid),
    .scan_en (scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef <= coef_next;
  end

  // Hold the quantizer entries of the loaded stream
  logic [3:0][7:0] quant_luma;
  logic [3:0][7:0] quant_chroma;

  logic quant_clk;

  tdec_clk_gate u_quant_gate (
    .clk     (clk),
    .en      (quant_load),
    .scan_en (scan_en),
    .gclk    (quant_clk)
  );

  always_ff @(posedge quant_clk) begin
    quant_luma   <= quant_in[31:0];
    quant_chroma <= quant_in[63:32];
  end

  // Queue two quads for the dequantizer
  quad_t      push_quad;
  logic       push;
  logic       pop;
  quad_t      head;
  quad_t      tail;
  logic [1:0] count;

  assign push = (q_valid && q_end) || abort_push;
  assign pop  = blk_valid && blk_ready;

  always_comb begin
    push_quad = '0;
    if (abort_push) begin
      push_quad.cut    = 1'b1;
      push_quad.stream = abort_stream;
    end else begin
      push_quad.first  = q_first;
      push_quad.stream = q_stream;
      push_quad.index  = q_block;
      push_quad.quant  = q_block[1] ? quant_chroma : quant_luma;
      push_quad.coef   = coef_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
    end
  end

  logic head_load;
  logic tail_load;
  logic head_clk;
  logic tail_clk;

  assign head_load = (push && (count == 2'd0 || (count == 2'd1 && pop))) || (pop && count == 2'd2);
  assign tail_load = push && (count == 2'd2 || (count == 2'd1 && !pop));

  tdec_clk_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  tdec_clk_gate u_tail_gate (
    .clk     (clk),
    .en      (tail_load),
    .scan_en (scan_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= (count == 2'd2) ? tail : push_quad;
  end

  always_ff @(posedge tail_clk) begin
    tail <= push_quad;
  end

  assign queue_count     = count;
  assign blk_valid       = (count != 2'd0);
  assign blk_stream      = head.stream;
  assign blk_index       = head.index;
  assign blk_frame_start = head.first;
  assign blk_abort       = head.cut;
  assign blk_coef        = head.coef;
  assign blk_quant       = head.quant;

endmodule
