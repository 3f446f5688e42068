// Top-level testbench reach monitor

`timescale 1ns/1ps

module tdec_top_reach;

  localparam int CHANNELS = 4;
  localparam int ENGINES = 2;

  // Cycles of a held handshake after which the hold counts as a stall of the contention run
  localparam int HOLD_CYCLES = 64;

  localparam logic [2:0] TAG_STATE = 3'd6;

  typedef enum int {
    WORKLOAD_STREAMS,
    WORKLOAD_ENGINES,
    MOSAIC_SPLIT,
    ABORT_QUAD,
    ABORT_PARTIAL_MCU,
    ABORT_PARTIAL_SEGMENT,
    ABORT_TRUNCATED,
    FAULTS_DROP,
    FAULTS_MALFORMED,
    FAULTS_CUT_3,
    FAULTS_CLAMP,
    FRAME_SWITCH_MOVED,
    FRAME_SWITCH_TAKEN,
    SWITCH_LOSS_ON_SWITCH,
    SWITCH_LOSS_BEFORE,
    SWITCH_LOSS_AFTER,
    EXACT_ON_SWITCH,
    EXACT_LAST_MCU,
    CONTENTION_QUAD_HELD,
    CONTENTION_ASSEMBLER_HELD,
    CONTENTION_ERROR,
    CONTENTION_BANK,
    CORE_MID_BURST,
    CORE_PROBE,
    CORE_ACCESS,
    LANE_FRAME_START,
    LANE_CUT,
    LANE_PROBE,
    CFG_IN_CORE,
    CFG_ACK_IN_FLIGHT,
    CFG_ACK_AT_PORT,
    ALL_IN_TRAFFIC,
    ALL_PROBE,
    ALL_ACCESS,
    REGMAP_CORE_BEFORE,
    REGMAP_CORE_IN,
    REGMAP_CORE_ACKED,
    REGMAP_WRITE_IN_RESET,
    REGMAP_CFG_IN_ACCESS,
    REGMAP_SCAN,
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
    declare(WORKLOAD_STREAMS, "workload", "streams_decoded", 32);
    declare(WORKLOAD_ENGINES, "workload", "engines_switching", 8);
    declare(MOSAIC_SPLIT, "mosaic", "burst_split_at_4k", 1);
    declare(ABORT_QUAD, "abort", "abort_quad", 1);
    declare(ABORT_PARTIAL_MCU, "abort", "abort_with_partial_mcu", 1);
    declare(ABORT_PARTIAL_SEGMENT, "abort", "abort_with_partial_segment", 1);
    declare(ABORT_TRUNCATED, "abort", "truncated_frame", 1);
    declare(FAULTS_DROP, "faults", "drop_in_sync", 1);
    declare(FAULTS_MALFORMED, "faults", "malformed_header", 1);
    declare(FAULTS_CUT_3, "faults", "header_cut_after_3_bytes", 1);
    declare(FAULTS_CLAMP, "faults", "clamped_coefficient", 1);
    declare(FRAME_SWITCH_MOVED, "frame_switch", "base_moved_in_frame", 1);
    declare(FRAME_SWITCH_TAKEN, "frame_switch", "next_frame_takes_new_base", 1);
    declare(SWITCH_LOSS_ON_SWITCH, "switch_loss", "loss_on_switch", 1);
    declare(SWITCH_LOSS_BEFORE, "switch_loss", "loss_before_switch", 1);
    declare(SWITCH_LOSS_AFTER, "switch_loss", "loss_after_switch", 1);
    declare(EXACT_ON_SWITCH, "switch_loss_exact", "loss_on_switch", 1);
    declare(EXACT_LAST_MCU, "switch_loss_exact", "loss_on_switch_to_last_mcu", 1);
    declare(CONTENTION_QUAD_HELD, "contention", "quad_held_at_pin", 1);
    declare(CONTENTION_ASSEMBLER_HELD, "contention", "assembler_held", 1);
    declare(CONTENTION_ERROR, "contention", "error_response", 2);
    declare(CONTENTION_BANK, "contention", "bank_conflict", 1);
    declare(CORE_MID_BURST, "core_reset", "reset_mid_burst", 1);
    declare(CORE_PROBE, "core_reset", "probe_while_lane_down", 1);
    declare(CORE_ACCESS, "core_reset", "access_at_release", 1);
    declare(LANE_FRAME_START, "lane_reset", "reset_in_frame_start_packet", 1);
    declare(LANE_CUT, "lane_reset", "cut_by_lane_reset", 1);
    declare(LANE_PROBE, "lane_reset", "probe_while_lane_down", 1);
    declare(CFG_IN_CORE, "cfg_reset", "reset_with_request_in_core", 1);
    declare(CFG_ACK_IN_FLIGHT, "cfg_reset", "reset_with_ack_in_flight", 1);
    declare(CFG_ACK_AT_PORT, "cfg_reset", "reset_with_ack_at_port", 1);
    declare(ALL_IN_TRAFFIC, "reset_all", "all_resets_in_traffic", 1);
    declare(ALL_PROBE, "reset_all", "probe_while_lane_down", 1);
    declare(ALL_ACCESS, "reset_all", "access_at_release", 1);
    declare(REGMAP_CORE_BEFORE, "regmap", "core_reset_before_core_sees_request", 1);
    declare(REGMAP_CORE_IN, "regmap", "core_reset_with_request_in_core", 1);
    declare(REGMAP_CORE_ACKED, "regmap", "core_reset_after_core_ack", 1);
    declare(REGMAP_WRITE_IN_RESET, "regmap", "write_during_core_reset", 1);
    declare(REGMAP_CFG_IN_ACCESS, "regmap", "cfg_reset_in_access", 1);
    declare(REGMAP_SCAN, "regmap", "header_byte_on_scan_clk", 4);
  end

  // Tests of the run, and the one now running, followed by the case the bench loads
  string run_list = "workload";
  string run_tests [$];
  int running = 0;
  string seen_case = "";

  initial begin
    int start;
    void'($value$plusargs("test=%s", run_list));
    start = 0;
    for (int i = 0; i <= run_list.len(); i++) begin
      if (i == run_list.len() || run_list[i] == ",") begin
        run_tests.push_back(run_list.substr(start, i - 1));
        start = i + 1;
      end
    end
  end

  function automatic string case_of(input string test);
    case (test)
      "switch_loss_exact": return "top_switch_exact";
      "core_reset", "lane_reset", "cfg_reset", "reset_all": return "top_reset";
      "regmap": return "";
      default: return {"top_", test};
    endcase
  endfunction

  function automatic string running_test();
    return (running < run_tests.size()) ? run_tests[running] : "";
  endfunction

  // Move on to the first later test that loads the case just loaded
  always @(posedge tdec_top_tb.core_clk) begin
    string loaded;
    string wanted;
    loaded = tdec_top_tb.case_dir;
    if (loaded != seen_case) begin
      seen_case = loaded;
      for (int k = running; k < run_tests.size(); k++) begin
        wanted = case_of(run_tests[k]);
        if (wanted != "" && loaded.len() >= wanted.len()
            && loaded.substr(loaded.len() - wanted.len(), loaded.len() - 1) == wanted) begin
          running = k;
          break;
        end
      end
    end
  end

  function automatic void note(input case_t id, input int amount = 1);
    if (case_test[id] == running_test()) begin
      case_hits[id] += amount;
    end
  endfunction

  function automatic logic active(input string test);
    return running_test() == test;
  endfunction

  // Bench pins
  wire core_clk = tdec_top_tb.core_clk;
  wire core_rst_n = tdec_top_tb.core_rst_n;
  wire cfg_rst_n = tdec_top_tb.cfg_rst_n;
  wire scan_mode = tdec_top_tb.scan_mode;
  wire reg_req = tdec_top_tb.reg_req;
  wire reg_ack = tdec_top_tb.reg_ack;
  wire axi_awvalid = tdec_top_tb.axi_awvalid;
  wire axi_awready = tdec_top_tb.axi_awready;
  wire [31:0] axi_awaddr = tdec_top_tb.axi_awaddr;
  wire [7:0] axi_awlen = tdec_top_tb.axi_awlen;
  wire axi_wvalid = tdec_top_tb.axi_wvalid;
  wire axi_wready = tdec_top_tb.axi_wready;
  wire axi_wlast = tdec_top_tb.axi_wlast;
  wire axi_bvalid = tdec_top_tb.axi_bvalid;
  wire axi_bready = tdec_top_tb.axi_bready;
  wire [1:0] axi_bresp = tdec_top_tb.axi_bresp;

  wire [3:0] rx_clk = {tdec_top_tb.rx_clk3, tdec_top_tb.rx_clk2, tdec_top_tb.rx_clk1, tdec_top_tb.rx_clk0};
  wire [3:0] rx_rst_n = {tdec_top_tb.rx_rst3_n, tdec_top_tb.rx_rst2_n, tdec_top_tb.rx_rst1_n, tdec_top_tb.rx_rst0_n};
  wire [3:0] lane_valid = {tdec_top_tb.lane3_valid, tdec_top_tb.lane2_valid, tdec_top_tb.lane1_valid,
                           tdec_top_tb.lane0_valid};
  wire [3:0] lane_sop = {tdec_top_tb.lane3_sop, tdec_top_tb.lane2_sop, tdec_top_tb.lane1_sop, tdec_top_tb.lane0_sop};
  wire [3:0][7:0] lane_data = {tdec_top_tb.lane3_data, tdec_top_tb.lane2_data, tdec_top_tb.lane1_data,
                               tdec_top_tb.lane0_data};

  // Top signals
  wire core_rst = tdec_top_tb.dut.core_rst;
  wire host_req = tdec_top_tb.dut.host_req;
  wire core_ack = tdec_top_tb.dut.core_ack;
  wire req_sync = tdec_top_tb.dut.u_regs.req_sync;
  wire [1:0] regs_state = tdec_top_tb.dut.u_regs.state;
  wire [27:0] base_of_stream3 = tdec_top_tb.dut.stream_base[3];
  wire [3:0] quad_valid = tdec_top_tb.dut.quad_valid;
  wire [3:0] quad_ready = tdec_top_tb.dut.quad_ready;
  wire [3:0][55:0] quad_data = tdec_top_tb.dut.quad_data;

  // Partition signals, gathered by channel
  logic [CHANNELS-1:0]                     lane_clk;
  logic [CHANNELS-1:0]                     wr_run;
  logic [CHANNELS-1:0]                     byte_valid;
  logic [CHANNELS-1:0][8:0]                byte_entry;
  logic [CHANNELS-1:0]                     lane_run;
  logic [CHANNELS-1:0][7:0]                drop_inc;
  logic [CHANNELS-1:0]                     lane_bad_inc;
  logic [CHANNELS-1:0]                     lane_cut_inc;
  logic [CHANNELS-1:0][7:0]                frame_done;
  logic [CHANNELS-1:0][7:0]                busy;
  logic [CHANNELS-1:0][7:0][7:0]           fill;
  logic [CHANNELS-1:0][ENGINES-1:0]        switch_start;
  logic [CHANNELS-1:0][ENGINES-1:0][1:0]   switch_target;
  logic [CHANNELS-1:0][ENGINES-1:0][1:0]   current;
  logic [CHANNELS-1:0][ENGINES-1:0]        b_valid;
  logic [CHANNELS-1:0][ENGINES-1:0]        truncated;

  // Channel 0 engines, where the switch tests run
  logic [ENGINES-1:0][3:0]                 lost;
  logic [ENGINES-1:0][3:0]                 here;
  logic [ENGINES-1:0][2:0]                 sram_tag;
  logic [ENGINES-1:0][23:0]                state_position;
  logic [ENGINES-1:0][3:0][6:0]            width;
  logic [ENGINES-1:0][3:0][7:0]            height;

`define TOP_REACH_CHANNEL(index, path) \
  assign lane_clk[index]         = path.lane_clk; \
  assign wr_run[index]           = path.u_lane_fifo.wr_run; \
  assign byte_valid[index]       = path.byte_valid; \
  assign byte_entry[index]       = path.byte_entry; \
  assign lane_run[index]         = path.lane_run; \
  assign drop_inc[index]         = path.drop_inc; \
  assign lane_bad_inc[index]     = path.lane_bad_inc; \
  assign lane_cut_inc[index]     = path.lane_cut_inc; \
  assign frame_done[index]       = path.strm_frame_done; \
  assign busy[index]             = path.strm_busy; \
  assign fill[index]             = path.strm_fill; \
  assign switch_start[index]     = {path.g_engine[1].u_engine.switch_start, path.g_engine[0].u_engine.switch_start}; \
  assign switch_target[index]    = {path.g_engine[1].u_engine.switch_target, path.g_engine[0].u_engine.switch_target}; \
  assign current[index]          = {path.g_engine[1].u_engine.current, path.g_engine[0].u_engine.current}; \
  assign b_valid[index]          = {path.g_engine[1].u_engine.b_valid, path.g_engine[0].u_engine.b_valid}; \
  assign truncated[index]        = {path.g_engine[1].u_engine.truncated, path.g_engine[0].u_engine.truncated};

  `TOP_REACH_CHANNEL(0, tdec_top_tb.dut.u_chan0)
  `TOP_REACH_CHANNEL(1, tdec_top_tb.dut.u_chan1)
  `TOP_REACH_CHANNEL(2, tdec_top_tb.dut.u_chan2)
  `TOP_REACH_CHANNEL(3, tdec_top_tb.dut.u_chan3)

`undef TOP_REACH_CHANNEL

  for (genvar e = 0; e < ENGINES; e++) begin : g_switch_engine
    assign lost[e]           = tdec_top_tb.dut.u_chan0.g_engine[e].u_engine.lost;
    assign here[e]           = tdec_top_tb.dut.u_chan0.g_engine[e].u_engine.here;
    assign sram_tag[e]       = tdec_top_tb.dut.u_chan0.g_engine[e].u_engine.sram_tag;
    assign state_position[e] = tdec_top_tb.dut.u_chan0.g_engine[e].u_engine.sram_rdata[151:128];
    assign width[e]          = tdec_top_tb.dut.u_chan0.g_engine[e].u_engine.strm_width;
    assign height[e]         = tdec_top_tb.dut.u_chan0.g_engine[e].u_engine.strm_height;
  end

  // Assemblers and banks
  logic [CHANNELS-1:0]            asm_valid;
  logic [CHANNELS-1:0]            asm_ready;
  logic [CHANNELS-1:0][6:0]       asm_tag;
  logic [CHANNELS-1:0][7:0]       asm_active;
  logic [CHANNELS-1:0][7:0][6:0]  asm_mcu_x;
  logic [27:0]                    asm_base_of_stream3;
  logic [3:0][4:0]                bank_request;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_assembler
    assign asm_valid[c]  = tdec_top_tb.dut.g_chan[c].u_assembler.in_valid;
    assign asm_ready[c]  = tdec_top_tb.dut.g_chan[c].u_assembler.in_ready;
    assign asm_tag[c]    = tdec_top_tb.dut.g_chan[c].u_assembler.in_tag;
    assign asm_active[c] = tdec_top_tb.dut.g_chan[c].u_assembler.active;
    for (genvar s = 0; s < 8; s++) begin : g_stream
      assign asm_mcu_x[c][s] = tdec_top_tb.dut.g_chan[c].u_assembler.mcu_x[s];
    end
  end

  assign asm_base_of_stream3 = tdec_top_tb.dut.g_chan[0].u_assembler.frame_base[3];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_request[b] = {tdec_top_tb.dut.u_xbar.g_bank[b].u_bank.read_req,
                              tdec_top_tb.dut.u_xbar.g_bank[b].u_bank.write_req};
  end

  // Phase of a register access at a reset: 1 before the core sees it, 2 in the core, 3 acknowledged
  function automatic int access_phase();
    if (core_ack || reg_ack) begin
      return 3;
    end else if (req_sync || regs_state != 2'd0) begin
      return 2;
    end else if (reg_req || host_req) begin
      return 1;
    end
    return 0;
  endfunction

  // Core domain
  logic [31:0] decoded = '0;
  logic [7:0] switching = '0;
  logic have_burst_end = 1'b0;
  logic [31:0] burst_end = '0;
  int beats_open = 0;
  int bursts_open = 0;
  logic [CHANNELS-1:0] lane_in_packet;
  logic [CHANNELS-1:0][7:0] partial_mcu = '0;
  logic [27:0] base_before = '0;
  logic have_frame_base = 1'b0;
  logic [27:0] frame_base_taken = '0;
  int quad_hold [CHANNELS];
  int asm_hold [CHANNELS];
  logic [ENGINES-1:0][3:0] lost_before = '0;
  logic [ENGINES-1:0] exact_pending = '0;
  logic traffic = 1'b0;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      quad_hold[c] = 0;
      asm_hold[c] = 0;
    end
  end

  always @(posedge core_clk) begin
    int s;
    int block;
    logic abort;
    logic [11:0] coefficient;

    // Streams that finish a frame and engines that switch streams
    for (int c = 0; c < CHANNELS; c++) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (!core_rst && switch_start[c][e] && switch_target[c][e] != current[c][e] && active("workload")) begin
          switching[ENGINES * c + e] = 1'b1;
        end
        if (!core_rst && b_valid[c][e] && truncated[c][e]) begin
          note(ABORT_TRUNCATED);
        end
      end
      if (!core_rst && active("workload")) begin
        decoded[8 * c +: 8] = decoded[8 * c +: 8] | frame_done[c];
      end
    end

    // Bursts that stop at a 4 KB boundary and go on from it
    if (axi_awvalid && axi_awready) begin
      if (have_burst_end && axi_awaddr == burst_end && axi_awaddr[11:0] == 12'h000) begin
        note(MOSAIC_SPLIT);
      end
      burst_end = axi_awaddr + 32'((int'(axi_awlen) + 1) * 16);
      have_burst_end = 1'b1;
    end
    if (!core_rst_n) begin
      beats_open = 0;
      bursts_open = 0;
    end else begin
      if (axi_wvalid && axi_wready) begin
        beats_open = axi_wlast ? 0 : beats_open + 1;
      end
      bursts_open += int'(axi_awvalid && axi_awready) - int'(axi_bvalid && axi_bready);
    end
    if (axi_bvalid && axi_bready && axi_bresp != 2'b00) begin
      note(CONTENTION_ERROR);
    end

    // Abort quads at the assemblers, against the stream's MCU and segment
    for (int c = 0; c < CHANNELS; c++) begin
      if (core_rst) begin
        partial_mcu[c] = '0;
      end else if (asm_valid[c] && asm_ready[c]) begin
        s = int'(asm_tag[c][4:2]);
        block = int'(asm_tag[c][1:0]);
        abort = asm_tag[c][6];
        if (abort) begin
          note(ABORT_QUAD);
          if (partial_mcu[c][s]) begin
            note(ABORT_PARTIAL_MCU);
          end
          if (asm_active[c][s] && asm_mcu_x[c][s][3:0] != 4'd0) begin
            note(ABORT_PARTIAL_SEGMENT);
          end
          partial_mcu[c][s] = 1'b0;
        end else begin
          partial_mcu[c][s] = (block != 3);
        end
      end
    end

    // Holds at the partition pins and at the assemblers
    for (int c = 0; c < CHANNELS; c++) begin
      quad_hold[c] = (!core_rst && quad_valid[c] && !quad_ready[c]) ? quad_hold[c] + 1 : 0;
      asm_hold[c] = (!core_rst && asm_valid[c] && !asm_ready[c]) ? asm_hold[c] + 1 : 0;
      if (quad_hold[c] == HOLD_CYCLES) begin
        note(CONTENTION_QUAD_HELD);
      end
      if (asm_hold[c] == HOLD_CYCLES) begin
        note(CONTENTION_ASSEMBLER_HELD);
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (!core_rst && $countones(bank_request[b]) >= 2) begin
        note(CONTENTION_BANK);
      end
    end

    // Quads clamped by the dequantizer, and drops and malformed headers of the faults test
    for (int c = 0; c < CHANNELS; c++) begin
      if (!core_rst && quad_valid[c] && quad_ready[c] && !quad_data[c][55]) begin
        for (int i = 0; i < 4; i++) begin
          coefficient = quad_data[c][12 * i +: 12];
          if (coefficient == 12'h7FF || coefficient == 12'h800) begin
            note(FAULTS_CLAMP);
          end
        end
      end
      if (!core_rst) begin
        note(FAULTS_DROP, $countones(drop_inc[c]));
        if (lane_bad_inc[c]) begin
          note(FAULTS_MALFORMED);
        end
        if (lane_cut_inc[c] && !lane_run[c]) begin
          note(LANE_CUT);
        end
      end
    end

    // BASE of stream 3 moved inside its frame, and the frame start that takes it
    if (!core_rst && base_of_stream3 != base_before && asm_active[0][3]) begin
      note(FRAME_SWITCH_MOVED);
    end
    base_before = base_of_stream3;
    if (core_rst) begin
      have_frame_base = 1'b0;
    end else if (asm_valid[0] && asm_ready[0] && asm_tag[0][5] && !asm_tag[0][6] && asm_tag[0][4:2] == 3'd3) begin
      if (have_frame_base && asm_base_of_stream3 != frame_base_taken) begin
        note(FRAME_SWITCH_TAKEN);
      end
      frame_base_taken = asm_base_of_stream3;
      have_frame_base = 1'b1;
    end

    // Loss of sync against the switch to the stream, in channel 0
    for (int e = 0; e < ENGINES; e++) begin
      if (core_rst) begin
        lost_before[e] = '0;
        exact_pending[e] = 1'b0;
        continue;
      end
      if (switch_start[0][e] && lost[e][switch_target[0][e]]) begin
        note(SWITCH_LOSS_ON_SWITCH);
        note(EXACT_ON_SWITCH);
        exact_pending[e] = 1'b1;
      end else if (switch_start[0][e]) begin
        exact_pending[e] = 1'b0;
      end
      for (int j = 0; j < 4; j++) begin
        if (lost[e][j] && !here[e][j] && !(switch_start[0][e] && switch_target[0][e] == 2'(j))) begin
          note(SWITCH_LOSS_BEFORE);
        end
        if (lost[e][j] && here[e][j] && !lost_before[e][j]) begin
          note(SWITCH_LOSS_AFTER);
        end
      end
      lost_before[e] = lost[e];

      // The state word read after such a switch places the stream at its frame's last MCU
      if (exact_pending[e] && sram_tag[e] == TAG_STATE) begin
        if (state_position[e][6:0] == width[e][current[0][e]] - 7'd1
            && state_position[e][23:16] == height[e][current[0][e]] - 8'd1) begin
          note(EXACT_LAST_MCU);
        end
        exact_pending[e] = 1'b0;
      end
    end

    // Traffic that a reset of every domain must cut: packets on a lane, words in a buffer, frames, bursts
    traffic = (lane_in_packet != '0) || (fill != '0) || (busy != '0) || (bursts_open > 0);
  end

  // Register accesses against core resets
  realtime core_released = -1.0e9;

  always @(posedge core_rst_n) begin
    core_released = $realtime;
  end

  always @(posedge reg_req) begin
    if (!core_rst_n) begin
      note(REGMAP_WRITE_IN_RESET);
    end else if ($realtime - core_released <= 10.0) begin
      note(CORE_ACCESS);
      note(ALL_ACCESS);
    end
  end

  always @(negedge core_rst_n) begin
    int phase;
    logic cut_burst;
    logic was_busy;
    phase = access_phase();
    cut_burst = (beats_open > 0);
    was_busy = traffic;

    // Wait a picosecond, because the bench lowers every reset of reset_all in the same time step
    #0.001;
    if (cut_burst) begin
      note(CORE_MID_BURST);
    end
    if (!cfg_rst_n && rx_rst_n == '0 && was_busy) begin
      note(ALL_IN_TRAFFIC);
    end
    if (cfg_rst_n) begin
      if (phase == 1) begin
        note(REGMAP_CORE_BEFORE);
      end else if (phase == 2) begin
        note(REGMAP_CORE_IN);
      end else if (phase == 3) begin
        note(REGMAP_CORE_ACKED);
      end
    end
  end

  // Register accesses against cfg resets, from the front end's side
  always @(negedge cfg_rst_n) begin
    if (core_rst_n) begin
      if (reg_ack) begin
        note(CFG_ACK_AT_PORT);
      end else if (core_ack) begin
        note(CFG_ACK_IN_FLIGHT);
      end else if (host_req || req_sync || regs_state != 2'd0) begin
        note(CFG_IN_CORE);
      end
      if (access_phase() != 0) begin
        note(REGMAP_CFG_IN_ACCESS);
      end
    end
  end

  // Lanes: packets at the pins, probes while a lane is down, headers at the demux and in scan mode
  logic [3:0] scan_lanes = '0;

  for (genvar n = 0; n < CHANNELS; n++) begin : g_lane
    int entry = -1;
    int length = 0;
    logic [7:0] flags = '0;
    logic [2:0] length_high = '0;
    int header_bytes = 0;
    logic in_packet = 1'b0;

    assign lane_in_packet[n] = in_packet;

    always @(posedge rx_clk[n]) begin
      if (lane_valid[n]) begin
        if (lane_sop[n]) begin
          entry = 0;
        end else if (entry >= 0) begin
          entry++;
        end
        if (entry == 1) begin
          flags = lane_data[n];
        end else if (entry == 2) begin
          length_high = lane_data[n][2:0];
        end else if (entry == 3) begin
          length = int'({length_high, lane_data[n]});
        end
        in_packet = (entry >= 0) && (entry < 3 || entry < length + 3);
      end
      if (lane_valid[n] && lane_sop[n] && core_rst_n && rx_rst_n[n] && !wr_run[n]) begin
        note(CORE_PROBE);
        note(LANE_PROBE);
        note(ALL_PROBE);
      end
    end

    always @(negedge rx_rst_n[n]) begin
      if (core_rst_n && entry >= 3 && entry < length + 3 && flags[0]) begin
        note(LANE_FRAME_START);
      end
    end

    always @(posedge lane_clk[n]) begin
      if (scan_mode && lane_valid[n] && lane_sop[n] && active("regmap")) begin
        scan_lanes[n] = 1'b1;
      end
    end

    always @(posedge core_clk) begin
      if (core_rst || !lane_run[n]) begin
        header_bytes = 0;
      end else if (byte_valid[n] && byte_entry[n][8]) begin
        if (header_bytes == 3) begin
          note(FAULTS_CUT_3);
        end
        header_bytes = 1;
      end else if (byte_valid[n] && header_bytes > 0 && header_bytes < 4) begin
        header_bytes++;
      end
    end
  end

  // Report every case of the tests in the run
  final begin
    int found;
    case_hits[WORKLOAD_STREAMS] = $countones(decoded);
    case_hits[WORKLOAD_ENGINES] = $countones(switching);
    case_hits[REGMAP_SCAN] = $countones(scan_lanes);
    foreach (run_tests[t]) begin
      found = 0;
      for (int id = 0; id < CASE_COUNT; id++) begin
        if (case_test[id] == run_tests[t]) begin
          found++;
          if (case_hits[id] < case_need[id]) begin
            $display("REACH test=%s case=%s count=%0d NOT REACHED", run_tests[t], case_name[id], case_hits[id]);
          end else begin
            $display("REACH test=%s case=%s count=%0d", run_tests[t], case_name[id], case_hits[id]);
          end
        end
      end
      if (found == 0) begin
        $display("REACH test=%s case=undefined count=0 NOT REACHED", run_tests[t]);
      end
    end
  end

endmodule

bind tdec_top_tb tdec_top_reach u_reach ();
