// Channel testbench reach monitor

`timescale 1ns/1ps

module tdec_chan_reach;

  localparam int STREAMS = 8;
  localparam int ENGINES = 2;

  // Lane entry whose crossing reset_sweep follows: the byte after the 64th payload byte, on the pins when the
  // sweep starts
  localparam int TRACK_ENTRY = 68;

  // Cycles of quad_valid without quad_ready after which a disable counts as made during a stall
  localparam int STALL_CYCLES = 16;

  // Words that a stream must hold when a 1,024-byte packet arrives for the resync case
  localparam int HELD_WORDS = 32;

  localparam logic [2:0] TAG_COUNT_LOW = 3'd3;
  localparam logic [2:0] TAG_COUNT_HIGH = 3'd4;

  typedef enum int {
    BASIC_FRAME_DONE,
    BASIC_SWITCH_ENGINE0,
    BASIC_SWITCH_ENGINE1,
    TABLES_SWITCH_SAVED,
    TABLES_FULL_TABLE_SYMBOL,
    TABLES_INVALID_DC,
    TABLES_DC_15_BITS,
    ERRORS_DECODE_ERROR,
    ERRORS_TRUNCATED,
    ERRORS_ABORT_QUAD,
    DROPS_DROP,
    DROPS_MALFORMED,
    DROPS_DISABLE_MID_FRAME,
    DROPS_DISABLE_IN_STALL,
    DROPS_DISABLE_AT_SEGMENT,
    DROPS_DISABLE_ON_BLOCK_END,
    RESYNC_SYNC_LOST,
    RESYNC_ABORT_QUAD,
    RESYNC_RESYNC,
    RESYNC_MAX_PACKET_HELD,
    SWITCH_LOSS_ON_SWITCH,
    SWITCH_LOSS_BEFORE,
    SWITCH_LOSS_AFTER,
    CONTEXT_DURING_DECODE,
    CONTEXT_HELD_BY_LOOP,
    CONTEXT_REFUSED,
    RESETS_CORE_IN_PACKET,
    RESETS_LANE_IN_PACKET,
    RESETS_PROBE_LANE_DOWN,
    RESETS_REQUEST_THROUGH,
    MIN_CORE_IN_PACKET,
    MIN_LANE_IN_PACKET,
    MIN_BOTH_IN_PACKET,
    MIN_PROBE_LANE_DOWN,
    SWEEP_CORE_PINS,
    SWEEP_CORE_CAPTURE,
    SWEEP_CORE_FIFO,
    SWEEP_CORE_READ,
    SWEEP_LANE_PINS,
    SWEEP_LANE_CAPTURE,
    SWEEP_LANE_FIFO,
    SWEEP_LANE_READ,
    SWEEP_BOTH_PINS,
    SWEEP_BOTH_CAPTURE,
    SWEEP_BOTH_FIFO,
    SWEEP_BOTH_READ,
    BACKPRESSURE_QUAD_STALL,
    BACKPRESSURE_ENGINES_STALLED,
    BACKPRESSURE_CREDIT_WAIT,
    BP_ERRORS_QUAD_STALL,
    BP_ERRORS_ENGINES_STALLED,
    BP_ERRORS_ABORT_IN_STALL,
    BP_ERRORS_DECODE_ERROR,
    HEADER_CUT_1,
    HEADER_CUT_2,
    HEADER_CUT_3,
    HEADER_CUT_DISABLED,
    HEADER_SCAN_BYTE,
    CASE_COUNT
  } case_t;

  string case_test [CASE_COUNT];
  string case_name [CASE_COUNT];
  int case_need [CASE_COUNT];
  int case_hits [CASE_COUNT];

  task automatic declare(input case_t id, input string test, input string name, input int need);
    case_test[id] = test;
    case_name[id] = name;
    case_need[id] = need;
    case_hits[id] = 0;
  endtask

  initial begin
    declare(BASIC_FRAME_DONE, "basic", "frame_done", 1);
    declare(BASIC_SWITCH_ENGINE0, "basic", "switch_engine0", 1);
    declare(BASIC_SWITCH_ENGINE1, "basic", "switch_engine1", 1);
    declare(TABLES_SWITCH_SAVED, "tables", "switch_from_open_frame", 1);
    declare(TABLES_FULL_TABLE_SYMBOL, "tables", "symbol_from_full_ac_table", 1);
    declare(TABLES_INVALID_DC, "tables", "invalid_dc_code", 1);
    declare(TABLES_DC_15_BITS, "tables", "dc_code_15_bits", 1);
    declare(ERRORS_DECODE_ERROR, "errors", "decode_error", 1);
    declare(ERRORS_TRUNCATED, "errors", "truncated_frame", 1);
    declare(ERRORS_ABORT_QUAD, "errors", "abort_quad", 1);
    declare(DROPS_DROP, "drops", "drop_in_sync", 1);
    declare(DROPS_MALFORMED, "drops", "malformed_header", 1);
    declare(DROPS_DISABLE_MID_FRAME, "drops", "disable_mid_frame", 1);
    declare(DROPS_DISABLE_IN_STALL, "drops", "disable_in_quad_stall", 1);
    declare(DROPS_DISABLE_AT_SEGMENT, "drops", "disable_waiting_for_credit", 1);
    declare(DROPS_DISABLE_ON_BLOCK_END, "drops", "disable_on_block_end", 1);
    declare(RESYNC_SYNC_LOST, "resync", "sync_lost_in_frame", 1);
    declare(RESYNC_ABORT_QUAD, "resync", "abort_quad", 1);
    declare(RESYNC_RESYNC, "resync", "resync", 1);
    declare(RESYNC_MAX_PACKET_HELD, "resync", "max_packet_on_held_words", 1);
    declare(SWITCH_LOSS_ON_SWITCH, "switch_loss", "loss_on_switch", 1);
    declare(SWITCH_LOSS_BEFORE, "switch_loss", "loss_before_switch", 1);
    declare(SWITCH_LOSS_AFTER, "switch_loss", "loss_after_switch", 1);
    declare(CONTEXT_DURING_DECODE, "context", "access_inside_mcu", 1);
    declare(CONTEXT_HELD_BY_LOOP, "context", "access_held_by_loop", 1);
    declare(CONTEXT_REFUSED, "context", "commit_refused", 1);
    declare(RESETS_CORE_IN_PACKET, "resets", "core_reset_in_packet", 1);
    declare(RESETS_LANE_IN_PACKET, "resets", "lane_reset_in_packet", 1);
    declare(RESETS_PROBE_LANE_DOWN, "resets", "probe_while_lane_down", 1);
    declare(RESETS_REQUEST_THROUGH, "resets", "request_through_core_reset", 1);
    declare(MIN_CORE_IN_PACKET, "reset_min", "core_reset_in_packet", 1);
    declare(MIN_LANE_IN_PACKET, "reset_min", "lane_reset_in_packet", 1);
    declare(MIN_BOTH_IN_PACKET, "reset_min", "both_resets_in_packet", 1);
    declare(MIN_PROBE_LANE_DOWN, "reset_min", "probe_while_lane_down", 1);
    declare(SWEEP_CORE_PINS, "reset_sweep", "core_reset_byte_at_pins", 1);
    declare(SWEEP_CORE_CAPTURE, "reset_sweep", "core_reset_byte_captured", 1);
    declare(SWEEP_CORE_FIFO, "reset_sweep", "core_reset_byte_in_fifo", 1);
    declare(SWEEP_CORE_READ, "reset_sweep", "core_reset_byte_read", 1);
    declare(SWEEP_LANE_PINS, "reset_sweep", "lane_reset_byte_at_pins", 1);
    declare(SWEEP_LANE_CAPTURE, "reset_sweep", "lane_reset_byte_captured", 1);
    declare(SWEEP_LANE_FIFO, "reset_sweep", "lane_reset_byte_in_fifo", 1);
    declare(SWEEP_LANE_READ, "reset_sweep", "lane_reset_byte_read", 1);
    declare(SWEEP_BOTH_PINS, "reset_sweep", "both_resets_byte_at_pins", 1);
    declare(SWEEP_BOTH_CAPTURE, "reset_sweep", "both_resets_byte_captured", 1);
    declare(SWEEP_BOTH_FIFO, "reset_sweep", "both_resets_byte_in_fifo", 1);
    declare(SWEEP_BOTH_READ, "reset_sweep", "both_resets_byte_read", 1);
    declare(BACKPRESSURE_QUAD_STALL, "backpressure", "quad_stall", 1);
    declare(BACKPRESSURE_ENGINES_STALLED, "backpressure", "both_engines_stalled", 1);
    declare(BACKPRESSURE_CREDIT_WAIT, "backpressure", "credit_wait", 1);
    declare(BP_ERRORS_QUAD_STALL, "backpressure_errors", "quad_stall", 1);
    declare(BP_ERRORS_ENGINES_STALLED, "backpressure_errors", "both_engines_stalled", 1);
    declare(BP_ERRORS_ABORT_IN_STALL, "backpressure_errors", "abort_quad_in_stall", 1);
    declare(BP_ERRORS_DECODE_ERROR, "backpressure_errors", "decode_error", 1);
    declare(HEADER_CUT_1, "header_cut", "cut_after_1_byte", 1);
    declare(HEADER_CUT_2, "header_cut", "cut_after_2_bytes", 1);
    declare(HEADER_CUT_3, "header_cut", "cut_after_3_bytes", 1);
    declare(HEADER_CUT_DISABLED, "header_cut", "cut_of_disabled_stream", 1);
    declare(HEADER_SCAN_BYTE, "header_cut", "header_byte_on_scan_clk", 1);
  end

  // Count a case only while its own test runs, since a run may fold several tests
  function automatic void note(input case_t id, input int amount = 1);
    if (case_test[id] == tdec_chan_tb.test_name) begin
      case_hits[id] += amount;
    end
  endfunction

  function automatic logic active(input string test);
    return tdec_chan_tb.test_name == test;
  endfunction

  // Bench and partition signals
  wire core_clk = tdec_chan_tb.core_clk;
  wire rx_clk = tdec_chan_tb.rx_clk;
  wire core_rst_n = tdec_chan_tb.core_rst_n;
  wire rx_rst_n = tdec_chan_tb.rx_rst_n;
  wire scan_mode = tdec_chan_tb.scan_mode;
  wire lane_valid = tdec_chan_tb.lane_valid;
  wire lane_sop = tdec_chan_tb.lane_sop;
  wire quad_valid = tdec_chan_tb.quad_valid;
  wire quad_ready = tdec_chan_tb.quad_ready;
  wire [55:0] quad_data = tdec_chan_tb.quad_data;
  wire csr_req = tdec_chan_tb.csr_req;

  wire lane_clk = tdec_chan_tb.dut.lane_clk;
  wire lane_rst = tdec_chan_tb.dut.lane_rst;
  wire core_rst = tdec_chan_tb.dut.core_rst;
  wire byte_valid = tdec_chan_tb.dut.byte_valid;
  wire [8:0] byte_entry = tdec_chan_tb.dut.byte_entry;
  wire lane_run = tdec_chan_tb.dut.lane_run;
  wire [STREAMS-1:0] strm_enable = tdec_chan_tb.dut.strm_enable;
  wire [STREAMS-1:0] strm_sync = tdec_chan_tb.dut.strm_sync;
  wire [STREAMS-1:0] strm_open = tdec_chan_tb.dut.strm_open;
  wire [STREAMS-1:0][7:0] strm_fill = tdec_chan_tb.dut.strm_fill;
  wire [STREAMS-1:0] strm_error = tdec_chan_tb.dut.strm_error;
  wire [STREAMS-1:0] strm_frame_done = tdec_chan_tb.dut.strm_frame_done;
  wire [STREAMS-1:0] drop_inc = tdec_chan_tb.dut.drop_inc;
  wire lane_bad_inc = tdec_chan_tb.dut.lane_bad_inc;

  wire fifo_wr_push = tdec_chan_tb.dut.u_lane_fifo.wr_push;
  wire fifo_wr_sop = tdec_chan_tb.dut.u_lane_fifo.wr_data[8];
  wire [4:0] fifo_wr_bin = tdec_chan_tb.dut.u_lane_fifo.wr_bin;
  wire fifo_wr_run = tdec_chan_tb.dut.u_lane_fifo.wr_run;
  wire fifo_rd_pop = tdec_chan_tb.dut.u_lane_fifo.rd_pop;
  wire [4:0] fifo_rd_bin = tdec_chan_tb.dut.u_lane_fifo.rd_bin;

  wire regs_write = tdec_chan_tb.dut.u_regs.write;
  wire [5:0] regs_addr = tdec_chan_tb.dut.u_regs.addr_q;
  wire [31:0] regs_wdata = tdec_chan_tb.dut.u_regs.wdata_q;
  wire regs_ctx_blocked = tdec_chan_tb.dut.u_regs.ctx_blocked;

  // Engine signals, gathered so that one process can walk both engines
  logic [ENGINES-1:0]             switch_start;
  logic [ENGINES-1:0][1:0]        switch_target;
  logic [ENGINES-1:0][1:0]        current;
  logic [ENGINES-1:0]             loaded;
  logic [ENGINES-1:0][3:0]        lost;
  logic [ENGINES-1:0][3:0]        here;
  logic [ENGINES-1:0][3:0]        frame_open;
  logic [ENGINES-1:0][3:0]        credit;
  logic [ENGINES-1:0][3:0]        seg_open;
  logic [ENGINES-1:0][3:0]        enable_q;
  logic [ENGINES-1:0][3:0]        sync_q;
  logic [ENGINES-1:0][3:0]        payload_ok;
  logic [ENGINES-1:0][3:0]        abort_pending;
  logic [ENGINES-1:0][3:0]        closing;
  logic [ENGINES-1:0]             a_fire;
  logic [ENGINES-1:0]             b_valid;
  logic [ENGINES-1:0]             b_invalid;
  logic [ENGINES-1:0][4:0]        b_length;
  logic [ENGINES-1:0]             retire;
  logic [ENGINES-1:0]             is_dc;
  logic [ENGINES-1:0]             truncated;
  logic [ENGINES-1:0]             mcu_active;
  logic [ENGINES-1:0]             ctx_req;
  logic [ENGINES-1:0]             ctx_ack;
  logic [ENGINES-1:0]             ctx_wait;
  logic [ENGINES-1:0]             ctx_go;
  logic [ENGINES-1:0]             blk_valid;
  logic [ENGINES-1:0]             blk_ready;
  logic [ENGINES-1:0]             block_end_staged;
  logic [ENGINES-1:0]             stop_on_loss;
  logic [ENGINES-1:0][1:0]        table_sel;
  logic [ENGINES-1:0][2:0]        sram_tag;
  logic [ENGINES-1:0][255:0]      sram_rdata;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    assign switch_start[e]     = tdec_chan_tb.dut.g_engine[e].u_engine.switch_start;
    assign switch_target[e]    = tdec_chan_tb.dut.g_engine[e].u_engine.switch_target;
    assign current[e]          = tdec_chan_tb.dut.g_engine[e].u_engine.current;
    assign loaded[e]           = tdec_chan_tb.dut.g_engine[e].u_engine.loaded;
    assign lost[e]             = tdec_chan_tb.dut.g_engine[e].u_engine.lost;
    assign here[e]             = tdec_chan_tb.dut.g_engine[e].u_engine.here;
    assign frame_open[e]       = tdec_chan_tb.dut.g_engine[e].u_engine.frame_open;
    assign credit[e]           = tdec_chan_tb.dut.g_engine[e].u_engine.credit;
    assign seg_open[e]         = tdec_chan_tb.dut.g_engine[e].u_engine.seg_open;
    assign enable_q[e]         = tdec_chan_tb.dut.g_engine[e].u_engine.enable_q;
    assign sync_q[e]           = tdec_chan_tb.dut.g_engine[e].u_engine.sync_q;
    assign payload_ok[e]       = tdec_chan_tb.dut.g_engine[e].u_engine.payload_ok;
    assign abort_pending[e]    = tdec_chan_tb.dut.g_engine[e].u_engine.abort_pending;
    assign closing[e]          = tdec_chan_tb.dut.g_engine[e].u_engine.closing;
    assign a_fire[e]           = tdec_chan_tb.dut.g_engine[e].u_engine.a_fire;
    assign b_valid[e]          = tdec_chan_tb.dut.g_engine[e].u_engine.b_valid;
    assign b_invalid[e]        = tdec_chan_tb.dut.g_engine[e].u_engine.b_invalid;
    assign b_length[e]         = tdec_chan_tb.dut.g_engine[e].u_engine.b_length;
    assign retire[e]           = tdec_chan_tb.dut.g_engine[e].u_engine.retire;
    assign is_dc[e]            = tdec_chan_tb.dut.g_engine[e].u_engine.is_dc;
    assign truncated[e]        = tdec_chan_tb.dut.g_engine[e].u_engine.truncated;
    assign mcu_active[e]       = tdec_chan_tb.dut.g_engine[e].u_engine.mcu_active;
    assign ctx_req[e]          = tdec_chan_tb.dut.g_engine[e].u_engine.ctx_req;
    assign ctx_ack[e]          = tdec_chan_tb.dut.g_engine[e].u_engine.ctx_ack;
    assign ctx_wait[e]         = tdec_chan_tb.dut.g_engine[e].u_engine.ctx_wait;
    assign ctx_go[e]           = tdec_chan_tb.dut.g_engine[e].u_engine.ctx_go;
    assign blk_valid[e]        = tdec_chan_tb.dut.g_engine[e].u_engine.blk_valid;
    assign blk_ready[e]        = tdec_chan_tb.dut.g_engine[e].u_engine.blk_ready;
    assign block_end_staged[e] =
      (tdec_chan_tb.dut.g_engine[e].u_engine.b_valid && tdec_chan_tb.dut.g_engine[e].u_engine.block_end)
      || (tdec_chan_tb.dut.g_engine[e].u_engine.u_post.p_valid && tdec_chan_tb.dut.g_engine[e].u_engine.u_post.p_end)
      || (tdec_chan_tb.dut.g_engine[e].u_engine.u_post.q_valid && tdec_chan_tb.dut.g_engine[e].u_engine.u_post.q_end);
    assign stop_on_loss[e]     = tdec_chan_tb.dut.g_engine[e].u_engine.stop && !tdec_chan_tb.dut.g_engine[e].u_engine.err_q;
    assign table_sel[e]        = tdec_chan_tb.dut.g_engine[e].u_engine.table_sel;
    assign sram_tag[e]         = tdec_chan_tb.dut.g_engine[e].u_engine.sram_tag;
    assign sram_rdata[e]       = tdec_chan_tb.dut.g_engine[e].u_engine.sram_rdata;
  end

  // Codes of a table from its 16 count bytes
  function automatic int code_total(input logic [127:0] counts);
    int total;
    total = 0;
    for (int length = 0; length < 16; length++) begin
      total += int'(counts[8 * length +: 8]);
    end
    return total;
  endfunction

  // Packets as the demux receives them
  int header_bytes = 0;
  int header_stream = 0;
  logic [2:0] length_high = '0;
  int payload_left = 0;
  int last_length [STREAMS];
  logic in_packet;

  assign in_packet = (header_bytes > 0 && header_bytes < 4) || payload_left > 0;

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      last_length[s] = 0;
    end
  end

  // Cuts of a header and packets of the largest size
  always @(posedge core_clk) begin
    int length;
    if (core_rst || !lane_run) begin
      header_bytes = 0;
      payload_left = 0;
    end else if (byte_valid && byte_entry[8]) begin
      if (header_bytes > 0 && header_bytes < 4) begin
        if (header_bytes == 1) begin
          note(HEADER_CUT_1);
        end else if (header_bytes == 2) begin
          note(HEADER_CUT_2);
        end else begin
          note(HEADER_CUT_3);
        end
        if (header_stream < STREAMS && !strm_enable[header_stream]) begin
          note(HEADER_CUT_DISABLED);
        end
      end
      header_bytes = 1;
      header_stream = int'(byte_entry[7:0]);
      payload_left = 0;
    end else if (byte_valid && header_bytes > 0 && header_bytes < 4) begin
      header_bytes++;
      if (header_bytes == 3) begin
        length_high = byte_entry[2:0];
      end else if (header_bytes == 4) begin
        length = int'({length_high, byte_entry[7:0]});
        if (header_stream < STREAMS && length >= 1 && length <= 1024) begin
          payload_left = length;
          if (length == 1024 && last_length[header_stream] == 1024 && int'(strm_fill[header_stream]) >= HELD_WORDS) begin
            note(RESYNC_MAX_PACKET_HELD);
          end
          last_length[header_stream] = length;
        end
      end
    end else if (byte_valid && payload_left > 0) begin
      payload_left--;
    end
  end

  // Quad port, drops, errors and frames
  int stall_run = 0;
  logic both_stalled_before = 1'b0;
  logic quad_stalled_before = 1'b0;
  logic [STREAMS-1:0] enable_before = '0;
  logic [STREAMS-1:0] sync_before = '0;
  logic [STREAMS-1:0] lost_sync = '0;
  logic [ENGINES-1:0][3:0] lost_before = '0;
  logic [ENGINES-1:0][3:0] waiting_before = '0;
  logic [ENGINES-1:0] stop_before = '0;
  logic [ENGINES-1:0][1:0] full_table = '0;

  always @(posedge core_clk) begin
    logic quad_stalled;
    logic both_stalled;
    logic [3:0] waiting;
    int s;

    // Stalls of the quad port and of both engines behind it
    quad_stalled = quad_valid && !quad_ready && !core_rst;
    both_stalled = quad_stalled && (&(blk_valid & ~blk_ready));
    if (quad_stalled && !quad_stalled_before) begin
      note(BACKPRESSURE_QUAD_STALL);
      note(BP_ERRORS_QUAD_STALL);
    end
    if (both_stalled && !both_stalled_before) begin
      note(BACKPRESSURE_ENGINES_STALLED);
      note(BP_ERRORS_ENGINES_STALLED);
    end
    if (quad_stalled && !quad_stalled_before && quad_data[55]) begin
      note(BP_ERRORS_ABORT_IN_STALL);
    end
    stall_run = quad_stalled ? stall_run + 1 : 0;
    quad_stalled_before = quad_stalled;
    both_stalled_before = both_stalled;

    // Quads taken
    if (quad_valid && quad_ready && !core_rst && quad_data[55]) begin
      note(ERRORS_ABORT_QUAD);
      note(RESYNC_ABORT_QUAD);
    end

    // Frames, errors and drops
    if (!core_rst) begin
      note(BASIC_FRAME_DONE, $countones(strm_frame_done));
      if (strm_error != '0) begin
        note(ERRORS_DECODE_ERROR, $countones(strm_error));
        note(BP_ERRORS_DECODE_ERROR, $countones(strm_error));
      end
      if (drop_inc != '0) begin
        note(DROPS_DROP, $countones(drop_inc));
      end
      if (lane_bad_inc) begin
        note(DROPS_MALFORMED);
      end
    end

    // Loss of sync in an open frame, and the frame start that takes the stream up again
    for (s = 0; s < STREAMS; s++) begin
      if (!core_rst && drop_inc[s] && strm_open[s]) begin
        note(RESYNC_SYNC_LOST);
        lost_sync[s] = 1'b1;
      end
      if (!core_rst && strm_sync[s] && !sync_before[s] && lost_sync[s]) begin
        note(RESYNC_RESYNC);
        lost_sync[s] = 1'b0;
      end
    end

    // Disables of open frames
    for (s = 0; s < STREAMS; s++) begin
      if (!core_rst && enable_before[s] && !strm_enable[s] && strm_open[s]) begin
        note(DROPS_DISABLE_MID_FRAME);
        if (stall_run >= STALL_CYCLES) begin
          note(DROPS_DISABLE_IN_STALL);
        end
        if (!seg_open[s / 4][s % 4] && !credit[s / 4][s % 4]) begin
          note(DROPS_DISABLE_AT_SEGMENT);
        end
      end
    end
    enable_before = core_rst ? '0 : strm_enable;
    sync_before = core_rst ? '0 : strm_sync;
    if (core_rst) begin
      lost_sync = '0;
    end

    // Engines
    for (int e = 0; e < ENGINES; e++) begin
      if (core_rst) begin
        lost_before[e] = '0;
        waiting_before[e] = '0;
        continue;
      end

      // Switches between streams, and away from an open frame
      if (switch_start[e] && switch_target[e] != current[e]) begin
        note(e == 0 ? BASIC_SWITCH_ENGINE0 : BASIC_SWITCH_ENGINE1);
        if (loaded[e] && frame_open[e][current[e]]) begin
          note(TABLES_SWITCH_SAVED);
        end
      end

      // A loss that stops the loop while a block end is still in the stages
      if (stop_on_loss[e] && !stop_before[e] && block_end_staged[e]) begin
        note(DROPS_DISABLE_ON_BLOCK_END);
      end
      stop_before[e] = stop_on_loss[e];

      // AC symbols decoded from a table of 162 codes, whose counts a switch has just read
      if (sram_tag[e] == TAG_COUNT_LOW) begin
        full_table[e][0] = (code_total(sram_rdata[e][255:128]) == 162);
      end else if (sram_tag[e] == TAG_COUNT_HIGH) begin
        full_table[e][1] = (code_total(sram_rdata[e][255:128]) == 162);
      end
      if (retire[e] && table_sel[e][0] && full_table[e][table_sel[e][1]]) begin
        note(TABLES_FULL_TABLE_SYMBOL);
      end
      if (b_valid[e] && b_invalid[e] && is_dc[e]) begin
        note(TABLES_INVALID_DC);
      end
      if (retire[e] && is_dc[e] && b_length[e] == 5'd15) begin
        note(TABLES_DC_15_BITS);
      end
      if (b_valid[e] && truncated[e]) begin
        note(ERRORS_TRUNCATED);
      end

      // Loss of sync against the switch to the stream
      if (switch_start[e] && lost[e][switch_target[e]]) begin
        note(SWITCH_LOSS_ON_SWITCH);
      end
      for (int j = 0; j < 4; j++) begin
        if (lost[e][j] && !here[e][j] && !(switch_start[e] && switch_target[e] == 2'(j))) begin
          note(SWITCH_LOSS_BEFORE);
        end
        if (lost[e][j] && here[e][j] && !lost_before[e][j]) begin
          note(SWITCH_LOSS_AFTER);
        end
      end
      lost_before[e] = lost[e];

      // Context accesses against the decode loop
      if (ctx_go[e] && mcu_active[e]) begin
        note(CONTEXT_DURING_DECODE);
      end
      if (ctx_req[e] && !ctx_ack[e] && !ctx_wait[e] && a_fire[e]) begin
        note(CONTEXT_HELD_BY_LOOP);
      end

      // Streams held back by their segment credit alone
      waiting = enable_q[e] & sync_q[e] & payload_ok[e] & ~credit[e] & ~seg_open[e] & ~abort_pending[e] & ~closing[e];
      if ((waiting & ~waiting_before[e]) != '0) begin
        note(BACKPRESSURE_CREDIT_WAIT, $countones(waiting & ~waiting_before[e]));
      end
      waiting_before[e] = waiting;
    end

    // Refused context commits
    if (!core_rst && regs_write && regs_addr == 6'h29 && regs_wdata[0] && regs_ctx_blocked) begin
      note(CONTEXT_REFUSED);
    end
  end

  // Crossing of the tracked lane byte: at the pins, in the capture flops, in the FIFO, read by the core side
  localparam int STAGE_NONE = 0;
  localparam int STAGE_PINS = 1;
  localparam int STAGE_CAPTURE = 2;
  localparam int STAGE_FIFO = 3;
  localparam int STAGE_READ = 4;

  int pin_entry = -1;
  int write_entry = -1;
  int byte_stage = STAGE_NONE;
  logic [4:0] byte_slot = '0;

  // Follow the byte by its place in the packet on each side, so that stages added on its way do not matter
  always @(posedge rx_clk) begin
    if (fifo_wr_push) begin
      write_entry = fifo_wr_sop ? 0 : (write_entry >= 0 ? write_entry + 1 : -1);
      if (write_entry == TRACK_ENTRY && byte_stage == STAGE_CAPTURE) begin
        byte_stage = STAGE_FIFO;
        byte_slot = fifo_wr_bin;
      end
    end
    if (lane_valid) begin
      pin_entry = lane_sop ? 0 : (pin_entry >= 0 ? pin_entry + 1 : -1);
      if (pin_entry == TRACK_ENTRY - 1) begin
        byte_stage = STAGE_PINS;
      end else if (pin_entry == TRACK_ENTRY && byte_stage == STAGE_PINS) begin
        byte_stage = lane_rst ? STAGE_NONE : STAGE_CAPTURE;
      end
    end
  end

  always @(posedge core_clk) begin
    if (byte_stage == STAGE_FIFO && fifo_rd_pop && fifo_rd_bin == byte_slot) begin
      byte_stage = STAGE_READ;
    end
  end

  // Resets: which pins fell together, and where the packet and the tracked byte were
  realtime core_fell = -1.0;
  realtime lane_fell = -1.0;

  always @(negedge core_rst_n) begin
    core_fell = $realtime;
  end

  always @(negedge rx_rst_n) begin
    lane_fell = $realtime;
  end

  always @(negedge core_rst_n or negedge rx_rst_n) begin
    realtime edge_time;
    logic packet_open;
    int stage;
    logic core_hit;
    logic lane_hit;
    edge_time = $realtime;
    packet_open = in_packet;
    stage = byte_stage;

    // Wait a picosecond, because the bench lowers the second reset in the same time step
    #0.001;
    core_hit = (core_fell == edge_time) && !core_rst_n;
    lane_hit = (lane_fell == edge_time) && !rx_rst_n;
    if (packet_open) begin
      if (core_hit && !lane_hit) begin
        note(RESETS_CORE_IN_PACKET);
        note(MIN_CORE_IN_PACKET);
      end else if (lane_hit && !core_hit) begin
        note(RESETS_LANE_IN_PACKET);
        note(MIN_LANE_IN_PACKET);
      end else if (core_hit && lane_hit) begin
        note(MIN_BOTH_IN_PACKET);
      end
    end
    if (active("reset_sweep") && stage != STAGE_NONE) begin
      if (core_hit && !lane_hit) begin
        note(stage == STAGE_PINS ? SWEEP_CORE_PINS : stage == STAGE_CAPTURE ? SWEEP_CORE_CAPTURE
             : stage == STAGE_FIFO ? SWEEP_CORE_FIFO : SWEEP_CORE_READ);
      end else if (lane_hit && !core_hit) begin
        note(stage == STAGE_PINS ? SWEEP_LANE_PINS : stage == STAGE_CAPTURE ? SWEEP_LANE_CAPTURE
             : stage == STAGE_FIFO ? SWEEP_LANE_FIFO : SWEEP_LANE_READ);
      end else if (core_hit && lane_hit) begin
        note(stage == STAGE_PINS ? SWEEP_BOTH_PINS : stage == STAGE_CAPTURE ? SWEEP_BOTH_CAPTURE
             : stage == STAGE_FIFO ? SWEEP_BOTH_FIFO : SWEEP_BOTH_READ);
      end
    end
    byte_stage = STAGE_NONE;
  end

  // A request held through a core reset
  always @(posedge core_rst_n) begin
    if (csr_req) begin
      note(RESETS_REQUEST_THROUGH);
    end
  end

  // A start of packet after a release while the lane side is still down
  always @(posedge rx_clk) begin
    if (lane_valid && lane_sop && core_rst_n && rx_rst_n && !fifo_wr_run) begin
      note(RESETS_PROBE_LANE_DOWN);
      note(MIN_PROBE_LANE_DOWN);
    end
  end

  // A header byte taken on a scan_clk edge
  always @(posedge lane_clk) begin
    if (scan_mode && lane_valid && lane_sop) begin
      note(HEADER_SCAN_BYTE);
    end
  end

  // Report every case of the tests in the run
  string run_tests = "basic";

  initial begin
    void'($value$plusargs("test=%s", run_tests));
  end

  final begin
    string list;
    string tests [$];
    int start;
    int found;
    list = run_tests;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (tests[t]) begin
      found = 0;
      for (int id = 0; id < CASE_COUNT; id++) begin
        if (case_test[id] == tests[t]) begin
          found++;
          if (case_hits[id] < case_need[id]) begin
            $display("REACH test=%s case=%s count=%0d NOT REACHED", tests[t], case_name[id], case_hits[id]);
          end else begin
            $display("REACH test=%s case=%s count=%0d", tests[t], case_name[id], case_hits[id]);
          end
        end
      end
      if (found == 0) begin
        $display("REACH test=%s case=undefined count=0 NOT REACHED", tests[t]);
      end
    end
  end

endmodule

bind tdec_chan_tb tdec_chan_reach u_reach ();
