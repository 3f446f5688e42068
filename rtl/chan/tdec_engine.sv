// Entropy engine

module tdec_engine #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int ENGINE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [3:0]        strm_enable,
  input  logic [3:0]        strm_sync,
  input  logic [3:0][6:0]   strm_width,
  input  logic [3:0][7:0]   strm_height,
  input  logic [3:0][7:0]   strm_wr_ptr,
  input  logic [3:0]        strm_mark_valid,
  input  logic [3:0][7:0]   strm_mark_ptr,
  input  logic [3:0]        seg_credit,
  output logic [3:0][7:0]   strm_rd_ptr,
  output logic [3:0]        strm_mark_pop,
  output logic [3:0]        strm_error,
  output logic [3:0]        strm_frame_done,
  output logic [3:0]        strm_busy,
  output logic [3:0]        strm_open,
  output logic              pay_req,
  output logic              pay_buf,
  output logic [7:0]        pay_addr,
  input  logic              pay_gnt,
  input  logic [127:0]      pay_rdata,
  input  logic              ctx_req,
  input  logic              ctx_we,
  input  logic [5:0]        ctx_addr,
  input  logic [255:0]      ctx_wdata,
  output logic              ctx_ack,
  output logic [255:0]      ctx_rdata,
  output logic              blk_valid,
  input  logic              blk_ready,
  output logic [1:0]        blk_stream,
  output logic [1:0]        blk_index,
  output logic              blk_frame_start,
  output logic              blk_abort,
  output logic [3:0][11:0]  blk_coef,
  output logic [3:0][7:0]   blk_quant,
  output logic [7:0]        perf_symbol_max,
  output logic [7:0]        perf_switch_max,
  input  logic              perf_clear
);

  // A stream is served once it holds one worst-case MCU of payload
  localparam logic [7:0] READY_WORDS = 8'd54;

  localparam logic [3:0] WORD_COUNT_LOW  = 4'd11;
  localparam logic [3:0] WORD_COUNT_HIGH = 4'd12;
  localparam logic [3:0] WORD_QUANT      = 4'd13;
  localparam logic [3:0] WORD_STATE      = 4'd14;

  typedef enum logic [2:0] {
    TAG_NONE,
    TAG_LOOP,
    TAG_CTX,
    TAG_COUNT_LOW,
    TAG_COUNT_HIGH,
    TAG_QUANT,
    TAG_STATE
  } tag_t;

  // Engine state
  logic [3:0][7:0] rd_ptr;
  logic [3:0]      credit;
  logic [3:0]      seg_open;
  logic [3:0]      frame_open;
  logic [3:0]      closing;
  logic [3:0]      abort_pending;
  logic [3:0]      error_pulse;

  logic            loaded;
  logic            switching;
  logic            armed;
  logic [1:0]      current;
  logic            engaged;

  logic [2:0]      sw_step;
  logic            sw_save;
  logic            sw_fresh;
  logic [1:0]      sw_old;

  logic [1:0]      table_sel;
  logic [1:0]      block;
  logic [5:0]      position;
  logic [6:0]      mcu_x;
  logic [7:0]      mcu_y;
  logic            mcu_active;

  logic            b_valid;
  logic [4:0]      b_length;
  logic            b_invalid;
  logic [31:0]     b_byte;
  logic            err_q;
  logic [1:0]      outstanding;

  // Context SRAM
  logic            sram_ce;
  logic            sram_we;
  logic [5:0]      sram_addr;
  logic [255:0]    sram_wdata;
  logic [255:0]    sram_rdata;
  tag_t            sram_tag;

  tdec_sram_64x256 u_context (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Register the channel's inputs to the schedule, so that cycle A starts from
  // flops. A payload check one cycle late is safe, because 53 words still hold a
  // worst-case MCU. It is stale in the cycle after the demux empties a buffer, and
  // for two cycles after a pop, so the stream is ignored until sync has been high
  // for a cycle and the popped mark has gone. A stream that loses sync is left one
  // cycle later, which only delays its abort. The copy of sync is cleared with
  // the error pulse, because the channel clears its flag a cycle later and the
  // stale copy would start the abandoned frame again once its abort has gone.
  logic [3:0] payload_ok;
  logic [3:0] enable_q;
  logic [3:0] sync_q;
  logic [3:0] lost_q;
  logic [3:0] pop_hold;
  logic [3:0] mark_pop;
  logic [3:0] lost;
  logic [3:0] ready;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lost[j] = frame_open[j] && !(strm_sync[j] && strm_enable[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      payload_ok <= '0;
      enable_q   <= '0;
      sync_q     <= '0;
      lost_q     <= '0;
      pop_hold   <= '0;
    end else begin
      enable_q <= strm_enable;
      sync_q   <= strm_sync & ~error_pulse;
      lost_q   <= lost;
      pop_hold <= mark_pop;
      for (int j = 0; j < 4; j++) begin
        payload_ok[j] <= ((strm_wr_ptr[j] - rd_ptr[j]) >= READY_WORDS) || strm_mark_valid[j];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      ready[j] = enable_q[j] && sync_q[j] && !abort_pending[j] && !closing[j]
                 && (credit[j] || seg_open[j]) && payload_ok[j] && !mark_pop[j] && !pop_hold[j];
    end
  end

  assign engaged = loaded || switching;

  // Pick the next ready stream after the current one
  logic       other_found;
  logic [1:0] other;

  always_comb begin
    other_found = 1'b0;
    other       = current;
    for (int k = 3; k >= 1; k--) begin
      if (ready[2'(current + 2'(k))]) begin
        other_found = 1'b1;
        other       = 2'(current + 2'(k));
      end
    end
  end

  // Schedule at MCU boundaries
  logic stop;
  logic boundary;
  logic stay;
  logic switch_start;
  logic [1:0] switch_target;
  logic mcu_go;

  assign stop     = err_q || (engaged && lost_q[current] && frame_open[current]);
  assign boundary = !switching && !mcu_active && !stop && !(loaded && armed);
  assign stay     = boundary && loaded && !other_found && ready[current];

  always_comb begin
    switch_start  = 1'b0;
    switch_target = current;
    if (boundary) begin
      if (other_found) begin
        switch_start  = 1'b1;
        switch_target = other;
      end else if (!loaded && ready[current]) begin
        switch_start  = 1'b1;
      end
    end
  end

  assign mcu_go = loaded && !mcu_active && (armed || stay);

  // Bit reader
  logic        table_clear;
  logic        count_load;
  logic [3:0]  table_ready;
  logic [4:0]  code_length;
  logic        code_invalid;
  logic [8:0]  value_addr;
  logic        data_end;
  logic [57:0] window;
  logic [5:0]  fill;
  logic [1:0]  chunk;
  logic        word_valid;
  logic        word_free;
  logic        overrun;
  logic [10:0] magnitude;
  logic        state_load;
  logic [57:0] state_window;
  logic [5:0]  state_fill;
  logic [1:0]  state_chunk;
  logic        a_fire;
  logic [3:0]  rs_size;

  // Restart the prefetch in the cycle after a switch starts, from the new stream's pointer
  logic restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      restart <= 1'b0;
    end else begin
      restart <= switch_start;
    end
  end

  // The payload ends at the frame's mark. Cycle A sees this a cycle late, which
  // at most delays the last symbols of a frame, while cycle B checks it at once.
  logic data_end_q;

  assign data_end = !word_valid && strm_mark_valid[current]
                    && (rd_ptr[current] == strm_mark_ptr[current]);

  always_ff @(posedge clk) begin
    data_end_q <= data_end;
  end

  tdec_engine_bits u_bits (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .flush        (restart),
    .stream       (current),
    .start_ptr    (rd_ptr[current]),
    .fetch_enable (engaged),
    .wr_ptr       (strm_wr_ptr[current]),
    .mark_valid   (strm_mark_valid[current]),
    .mark_ptr     (strm_mark_ptr[current]),
    .pay_req      (pay_req),
    .pay_buf      (pay_buf),
    .pay_addr     (pay_addr),
    .pay_gnt      (pay_gnt),
    .pay_rdata    (pay_rdata),
    .state_load   (state_load),
    .state_window (state_window),
    .state_fill   (state_fill),
    .state_chunk  (state_chunk),
    .idle         (loaded && !b_valid),
    .issue        (a_fire),
    .issue_length (code_length),
    .step         (b_valid),
    .code_length  (b_length),
    .size         (rs_size),
    .window       (window),
    .fill         (fill),
    .chunk        (chunk),
    .word_valid   (word_valid),
    .word_free    (word_free),
    .overrun      (overrun),
    .magnitude    (magnitude)
  );

  // Table limits

  assign table_clear = restart;
  assign count_load  = (sram_tag == TAG_COUNT_LOW) || (sram_tag == TAG_COUNT_HIGH);

  tdec_engine_limits u_limits (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear        (table_clear),
    .load         (count_load),
    .load_high    (sram_tag == TAG_COUNT_HIGH),
    .load_data    (sram_rdata),
    .table_sel    (table_sel),
    .bits         (window[57:42]),
    .table_ready  (table_ready),
    .code_length  (code_length),
    .code_invalid (code_invalid),
    .value_addr   (value_addr)
  );

  // Issue cycle A
  logic window_ok;
  logic abort_push;
  logic room_ok;

  assign window_ok = ((fill >= 6'd16) && ((fill >= 6'd43) || word_valid)) || data_end_q;
  assign room_ok   = table_sel[0] || ((2'(outstanding) + 2'(abort_push)) < 2'd2);
  assign a_fire    = (mcu_go || (loaded && mcu_active)) && !b_valid && !stop && window_ok
                     && table_ready[table_sel] && room_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (a_fire) begin
      b_length  <= code_length;
      b_invalid <= code_invalid;
      b_byte    <= 32'b1 << value_addr[4:0];
    end
  end

  // Cycle B: select the symbol byte and decode it
  logic [7:0] rs;
  logic [5:0] room;
  logic       is_dc;
  logic       is_eob;
  logic       is_zrl;
  logic       block_end;
  logic       truncated;
  logic       decode_err;
  logic       retire;
  logic       mcu_end;
  logic       row_end;
  logic       frame_end;

  always_comb begin
    rs = '0;
    for (int i = 0; i < 32; i++) begin
      rs = rs | ({8{b_byte[i]}} & sram_rdata[8*i +: 8]);
    end
  end

  assign rs_size = rs[3:0];
  assign room    = ~position;
  assign is_dc   = !table_sel[0];
  assign is_eob  = (rs == 8'h00);
  assign is_zrl  = (rs == 8'hF0);

  assign block_end = !is_dc && (is_eob
                     || (is_zrl && (room == 6'd15))
                     || ((rs[3:0] != 4'd0) && ({2'b0, rs[7:4]} == room)));

  assign truncated = data_end && overrun;

  always_comb begin
    if (is_dc) begin
      decode_err = rs > 8'd11;
    end else begin
      decode_err = (rs[3:0] > 4'd10)
                   || ((rs[3:0] == 4'd0) && !is_eob && !is_zrl)
                   || (is_zrl && (room < 6'd15))
                   || ((rs[3:0] != 4'd0) && ({2'b0, rs[7:4]} > room));
    end
    decode_err = decode_err || b_invalid || truncated;
  end

  // Compare the MCU position with the frame size a cycle ahead, since an MCU
  // lasts far longer than that
  logic last_row;

  always_ff @(posedge clk) begin
    row_end  <= (mcu_x == strm_width[current] - 7'd1);
    last_row <= (mcu_y == strm_height[current] - 8'd1);
  end

  assign retire    = b_valid && !decode_err;
  assign mcu_end   = retire && block_end && (block == 2'd3);
  assign frame_end = mcu_end && row_end && last_row;

  // Finish an abandoned frame once the loop has drained
  logic finalize;
  logic stage_busy;
  logic [1:0] queue_count;

  assign finalize = stop && engaged && !switching && !b_valid && !stage_busy;

  // Loop position
  always_ff @(posedge clk) begin
    if (rst) begin
      table_sel  <= '0;
      block      <= '0;
      mcu_active <= 1'b0;
      err_q      <= 1'b0;
    end else if (finalize || switch_start) begin
      table_sel  <= '0;
      block      <= '0;
      mcu_active <= 1'b0;
      err_q      <= 1'b0;
    end else begin
      if (a_fire && !mcu_active) begin
        mcu_active <= 1'b1;
      end
      if (b_valid && decode_err) begin
        err_q <= 1'b1;
      end
      if (retire) begin
        if (is_dc) begin
          table_sel <= {table_sel[1], 1'b1};
        end else if (block_end) begin
          block     <= block + 2'd1;
          table_sel <= {block == 2'd1 || block == 2'd2, 1'b0};
          if (block == 2'd3) begin
            mcu_active <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      if (is_dc) begin
        position <= 6'd1;
      end else if (is_zrl) begin
        position <= position + 6'd16;
      end else begin
        position <= position + 6'(rs[7:4]) + 6'd1;
      end
    end
  end

  // MCU position, loaded from the state word
  logic [255:0] state_word;
  logic [35:0]  pred_out;
  logic         fresh_load;

  always_ff @(posedge clk) begin
    if (fresh_load) begin
      mcu_x <= '0;
      mcu_y <= '0;
    end else if (sram_tag == TAG_STATE) begin
      mcu_x <= sram_rdata[134:128];
      mcu_y <= sram_rdata[151:144];
    end else if (mcu_end) begin
      if (row_end) begin
        mcu_x <= '0;
        mcu_y <= mcu_y + 8'd1;
      end else begin
        mcu_x <= mcu_x + 7'd1;
      end
    end
  end

  // Assemble the state word
  always_comb begin
    state_word            = '0;
    state_word[57:0]      = window;
    state_word[69:64]     = fill;
    state_word[73:72]     = chunk;
    state_word[91:80]     = pred_out[11:0];
    state_word[107:96]    = pred_out[23:12];
    state_word[123:112]   = pred_out[35:24];
    state_word[134:128]   = mcu_x;
    state_word[151:144]   = mcu_y;
  end

  assign fresh_load   = switching && sw_fresh && (sram_tag == TAG_QUANT);
  assign state_load   = fresh_load || (sram_tag == TAG_STATE);
  assign state_window = fresh_load ? '0 : sram_rdata[57:0];
  assign state_fill   = fresh_load ? '0 : sram_rdata[69:64];
  assign state_chunk  = fresh_load ? '0 : sram_rdata[73:72];

  // Switch sequence: read the counts first, since their derivation takes longest,
  // then save the old state and read the quantizer and the new state
  logic       sw_op;
  logic       sw_write;
  logic [3:0] sw_word;
  logic       sw_go;
  logic       ctx_go;
  logic       ctx_wait;

  always_comb begin
    sw_op    = 1'b0;
    sw_write = 1'b0;
    sw_word  = WORD_STATE;
    case (sw_step)
      3'd0: begin
        sw_op   = 1'b1;
        sw_word = WORD_COUNT_LOW;
      end
      3'd1: begin
        sw_op   = 1'b1;
        sw_word = WORD_COUNT_HIGH;
      end
      3'd2: begin
        sw_op    = sw_save;
        sw_write = 1'b1;
      end
      3'd3: begin
        sw_op   = 1'b1;
        sw_word = WORD_QUANT;
      end
      3'd4: begin
        sw_op = !sw_fresh;
      end
      default: begin
        sw_op = 1'b0;
      end
    endcase
  end

  assign ctx_go = ctx_req && !ctx_ack && !ctx_wait && !a_fire;
  assign sw_go  = switching && sw_op && !a_fire && !ctx_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      switching <= 1'b0;
      loaded    <= 1'b0;
      armed     <= 1'b0;
      current   <= '0;
      sw_step   <= '0;
    end else if (switch_start) begin
      switching <= 1'b1;
      loaded    <= 1'b0;
      armed     <= 1'b1;
      current   <= switch_target;
      sw_step   <= '0;
    end else begin
      if (switching) begin
        if (sw_go || (!sw_op && sw_step != 3'd5)) begin
          sw_step <= sw_step + 3'd1;
        end
        if (fresh_load || sram_tag == TAG_STATE) begin
          switching <= 1'b0;
          loaded    <= 1'b1;
        end
      end
      if (a_fire && !mcu_active) begin
        armed <= 1'b0;
      end
      if (finalize || frame_end) begin
        loaded <= 1'b0;
        armed  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (switch_start) begin
      sw_save  <= loaded;
      sw_fresh <= !frame_open[switch_target];
      sw_old   <= current;
    end
  end

  // Share the SRAM: loop first, then the context window, then the switch
  always_comb begin
    sram_ce    = a_fire || ctx_go || sw_go;
    sram_we    = (ctx_go && ctx_we) || (sw_go && sw_write);
    sram_wdata = ctx_go ? ctx_wdata : state_word;
    if (a_fire) begin
      sram_addr = {current, value_addr[8:5]};
    end else if (ctx_go) begin
      sram_addr = ctx_addr;
    end else if (sw_write) begin
      sram_addr = {sw_old, sw_word};
    end else begin
      sram_addr = {current, sw_word};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_tag <= TAG_NONE;
    end else if (a_fire) begin
      sram_tag <= TAG_LOOP;
    end else if (ctx_go) begin
      sram_tag <= TAG_CTX;
    end else if (sw_go) begin
      case (sw_step)
        3'd0:    sram_tag <= TAG_COUNT_LOW;
        3'd1:    sram_tag <= TAG_COUNT_HIGH;
        3'd3:    sram_tag <= TAG_QUANT;
        3'd4:    sram_tag <= TAG_STATE;
        default: sram_tag <= TAG_NONE;
      endcase
    end else begin
      sram_tag <= TAG_NONE;
    end
  end

  // Context window
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_ack  <= 1'b0;
      ctx_wait <= 1'b0;
    end else begin
      ctx_ack  <= ctx_go;
      ctx_wait <= ctx_ack;
    end
  end

  assign ctx_rdata = sram_rdata;

  // Coefficient stage and block queue
  logic [1:0] abort_stream;

  always_comb begin
    abort_stream = '0;
    for (int j = 3; j >= 0; j--) begin
      if (abort_pending[j]) begin
        abort_stream = 2'(j);
      end
    end
  end

  assign abort_push = (|abort_pending) && !mcu_active && !stage_busy && !b_valid && !finalize
                      && (outstanding < 2'd2);

  tdec_engine_post u_post (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .sym_valid       (retire),
    .sym_stream      (current),
    .sym_block       (block),
    .sym_dc          (is_dc),
    .sym_pos         (position),
    .sym_rs          (rs),
    .sym_magnitude   (magnitude),
    .sym_end         (block_end),
    .sym_first       ((mcu_x == 7'd0) && (mcu_y == 8'd0) && (block == 2'd0)),
    .pred_load       (sram_tag == TAG_STATE),
    .pred_clear      (fresh_load),
    .pred_in         ({sram_rdata[123:112], sram_rdata[107:96], sram_rdata[91:80]}),
    .pred_out        (pred_out),
    .quant_load      (sram_tag == TAG_QUANT),
    .quant_in        (sram_rdata[63:0]),
    .abort_push      (abort_push),
    .abort_stream    (abort_stream),
    .stage_busy      (stage_busy),
    .queue_count     (queue_count),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk_stream      (blk_stream),
    .blk_index       (blk_index),
    .blk_frame_start (blk_frame_start),
    .blk_abort       (blk_abort),
    .blk_coef        (blk_coef),
    .blk_quant       (blk_quant)
  );

  // Count blocks started but not yet taken by the dequantizer
  logic pop;

  assign pop = blk_valid && blk_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else if (finalize) begin
      outstanding <= queue_count - 2'(pop);
    end else begin
      outstanding <= outstanding + 2'(a_fire && is_dc) + 2'(abort_push) - 2'(pop);
    end
  end

  // Stream flags and read pointers
  logic [3:0] done_pulse;
  logic [3:0] here;

  assign here = engaged ? (4'b1 << current) : 4'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr        <= '0;
      credit        <= '1;
      seg_open      <= '0;
      frame_open    <= '0;
      closing       <= '0;
      abort_pending <= '0;
      mark_pop      <= '0;
      error_pulse   <= '0;
      done_pulse    <= '0;
    end else begin
      mark_pop    <= '0;
      error_pulse <= '0;
      done_pulse  <= '0;
      for (int j = 0; j < 4; j++) begin
        if (seg_credit[j]) begin
          credit[j] <= 1'b1;
        end

        if (here[j] && word_free) begin
          rd_ptr[j] <= rd_ptr[j] + 8'd1;
        end

        if (switch_start && switch_target == 2'(j) && !frame_open[j]) begin
          frame_open[j] <= 1'b1;
        end

        if (here[j] && a_fire && !mcu_active && mcu_x[3:0] == 4'd0) begin
          credit[j]   <= 1'b0;
          seg_open[j] <= 1'b1;
        end

        if (here[j] && mcu_end && (mcu_x[3:0] == 4'd15 || row_end)) begin
          seg_open[j] <= 1'b0;
        end

        if (here[j] && frame_end) begin
          closing[j]    <= 1'b1;
          done_pulse[j] <= 1'b1;
        end

        if ((here[j] && finalize) || (!here[j] && lost[j])) begin
          frame_open[j]    <= 1'b0;
          closing[j]       <= 1'b0;
          abort_pending[j] <= 1'b1;
          error_pulse[j]   <= here[j] && err_q;
          if (seg_open[j]) begin
            credit[j]   <= 1'b1;
            seg_open[j] <= 1'b0;
          end
        end else if (closing[j] && strm_mark_valid[j]) begin
          rd_ptr[j]     <= strm_mark_ptr[j];
          mark_pop[j]   <= 1'b1;
          closing[j]    <= 1'b0;
          frame_open[j] <= 1'b0;
        end

        if (abort_push && abort_stream == 2'(j)) begin
          abort_pending[j] <= 1'b0;
        end
      end
    end
  end

  assign strm_rd_ptr     = rd_ptr;
  assign strm_mark_pop   = mark_pop;
  assign strm_error      = error_pulse;
  assign strm_frame_done = done_pulse;
  assign strm_busy       = frame_open | abort_pending;
  assign strm_open       = frame_open;

  // Performance counters, one cycle behind the events
  logic       held;
  logic       count_mcu;
  logic       event_retire;
  logic       event_start;
  logic       event_stop;
  logic       event_held;
  logic       event_count;
  logic       measuring;
  logic [7:0] gap;
  logic       switch_wait;
  logic [7:0] switch_count;

  assign held      = (mcu_go || mcu_active) && !b_valid && (!window_ok || !room_ok);
  assign count_mcu = mcu_go || mcu_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_retire <= 1'b0;
      event_start  <= 1'b0;
      event_stop   <= 1'b0;
      event_held   <= 1'b0;
      event_count  <= 1'b0;
    end else begin
      event_retire <= retire;
      event_start  <= switch_start;
      event_stop   <= finalize || frame_end;
      event_held   <= held;
      event_count  <= count_mcu;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      measuring       <= 1'b0;
      gap             <= '0;
      switch_wait     <= 1'b0;
      switch_count    <= '0;
      perf_symbol_max <= '0;
      perf_switch_max <= '0;
    end else begin
      if (event_start || event_stop) begin
        measuring <= 1'b0;
      end else if (event_retire) begin
        measuring <= 1'b1;
        gap       <= '0;
        if (measuring && gap != 8'hFF && gap >= perf_symbol_max) begin
          perf_symbol_max <= gap + 8'd1;
        end
      end else if (measuring && event_count && !event_held && gap != 8'hFF) begin
        gap <= gap + 8'd1;
      end

      if (event_start) begin
        switch_wait  <= 1'b1;
        switch_count <= 8'd1;
      end else if (event_stop) begin
        switch_wait <= 1'b0;
      end else if (switch_wait && event_retire) begin
        switch_wait <= 1'b0;
        if (switch_count > perf_switch_max) begin
          perf_switch_max <= switch_count;
        end
      end else if (switch_wait && !event_held && switch_count != 8'hFF) begin
        switch_count <= switch_count + 8'd1;
      end

      if (perf_clear) begin
        perf_symbol_max <= '0;
        perf_switch_max <= '0;
      end
    end
  end

endmodule
