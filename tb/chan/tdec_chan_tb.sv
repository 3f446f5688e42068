// Channel testbench

`timescale 1ns/1ps

module tdec_chan_tb;

  localparam int STREAMS = 8;
  localparam int ENGINES = 2;
  localparam int CSR_DEPTH = 1 << 13;
  localparam int QUAD_DEPTH = 1 << 16;

  // Channel register words
  localparam logic [5:0] STREAM_CFG = 6'h00;
  localparam logic [5:0] STREAM_STATUS = 6'h08;
  localparam logic [5:0] DROP_COUNT = 6'h10;
  localparam logic [5:0] ERROR_COUNT = 6'h18;
  localparam logic [5:0] FRAME_COUNT = 6'h20;
  localparam logic [5:0] CTX_ADDR = 6'h28;
  localparam logic [5:0] CTX_CMD = 6'h29;
  localparam logic [5:0] LANE_BAD = 6'h2A;
  localparam logic [5:0] LANE_CUT = 6'h2B;
  localparam logic [5:0] PERF = 6'h2C;
  localparam logic [5:0] CTX_DATA = 6'h30;

  // How a frame of the expected quads must appear
  localparam int EXACT = 0;
  localparam int SKIP = 1;
  localparam int OPTIONAL = 2;
  localparam int CUT = 3;
  localparam int PREFIX = 4;

  real core_period = 1.176;
  real rx_period = 1.6;
  real reset_ns = 50.0;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;
  logic [7:0] lane_data;
  logic lane_valid;
  logic lane_sop;
  logic quad_valid;
  logic quad_ready;
  logic [55:0] quad_data;
  logic [STREAMS-1:0] seg_credit;
  logic csr_req;
  logic csr_we;
  logic [5:0] csr_addr;
  logic [31:0] csr_wdata;
  logic csr_ack;
  logic [31:0] csr_rdata;

  string test_name = "basic";
  int seed = 1;
  int errors = 0;
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  // Core reset as the logic sees it
  int core_low_edges = 0;
  int core_high_edges = 1000;
  logic in_reset;

  // Case files
  string case_dir;
  logic [39:0] csr_file [CSR_DEPTH];
  logic [55:0] quad_file [QUAD_DEPTH];
  logic [63:0] expect_file [64];
  logic [31:0] lane_file [4];
  logic [7:0] status_file [64];

  // Expected quads per stream, split into frames
  logic [55:0] expected [STREAMS][$];
  int frame_first [STREAMS][$];
  int frame_length [STREAMS][$];
  int frame_mode [STREAMS][$];
  int frame_seen [STREAMS][$];
  int expected_frames [STREAMS];
  int expected_errors [STREAMS];
  int expected_drops [STREAMS];
  logic [STREAMS-1:0] expected_sync = '0;
  logic [STREAMS-1:0] words_left = '0;

  // What the bench has written
  logic [31:0] cfg_shadow [STREAMS];
  logic [255:0] context_shadow [STREAMS][16];
  logic [255:0] staging = '0;
  logic [6:0] ctx_addr_shadow = '0;

  tdec_chan dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .lane_sop   (lane_sop),
    .quad_valid (quad_valid),
    .quad_ready (quad_ready),
    .quad_data  (quad_data),
    .seg_credit (seg_credit),
    .csr_req    (csr_req),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata)
  );

  tdec_chan_tb_csr u_csr (
    .clk       (core_clk),
    .in_reset  (in_reset),
    .csr_req   (csr_req),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata)
  );

  tdec_chan_tb_lane #(.STREAMS(STREAMS)) u_lane (
    .rx_clk     (rx_clk),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .lane_sop   (lane_sop)
  );

  tdec_chan_tb_quads #(.STREAMS(STREAMS)) u_quads (
    .core_clk   (core_clk),
    .in_reset   (in_reset),
    .quad_valid (quad_valid),
    .quad_data  (quad_data),
    .quad_ready (quad_ready),
    .seg_credit (seg_credit)
  );

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  // Start the lane clock at an odd phase, because it is asynchronous to the core
  initial begin
    #0.437;
    forever begin
      #(rx_period / 2.0) rx_clk = ~rx_clk;
    end
  end

  // Count the core edges seen in and after reset. Outputs are judged from the second edge in reset, because a
  // netlist's synchronizer may start unknown, and the logic stays in reset for three edges after the release.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000) begin
        core_high_edges++;
      end
    end
  end

  assign in_reset = (!core_rst_n && core_low_edges >= 2) || (core_rst_n && core_high_edges <= 3);

  // Watchdog, set by each test to about twice its length
  real watchdog_ns = 400000.0;

  initial begin
    while ($realtime < watchdog_ns) begin
      #1000.0;
    end
    $display("ERROR: watchdog expired at %0.1f ns in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR: %0.1f ns %s", $realtime, text);
    end
  endtask

  function automatic int next_random(input int range);
    random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return int'(random_state[62:32] % 31'(range));
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = {16'(next_random(65536)), 16'(next_random(65536))};
    end
    return word;
  endfunction

  task automatic core_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Resets

  task automatic power_up();
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    #100.0;
    rx_rst_n = 1'b1;
    #3.1;
    core_rst_n = 1'b1;
    forget_core_state();
    core_cycles(20);
  endtask

  // Forget what a core reset clears in the bench's own view
  task automatic forget_core_state();
    for (int s = 0; s < STREAMS; s++) begin
      cfg_shadow[s] = '0;
    end
    u_lane.enabled = '0;
    u_lane.clear_counts();
    staging = '0;
    ctx_addr_shadow = '0;
  endtask

  // Case files

  function automatic logic file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string path;
    case_dir = {"tests/cases/", name};
    $display("case %s", case_dir);
    for (int i = 0; i < CSR_DEPTH; i++) begin
      csr_file[i] = '1;
    end
    for (int i = 0; i < QUAD_DEPTH; i++) begin
      quad_file[i] = '1;
    end
    for (int i = 0; i < 64; i++) begin
      expect_file[i] = '1;
    end
    path = {case_dir, "/chan0_csr.hex"};
    if (file_exists(path)) begin
      $readmemh(path, csr_file);
    end else begin
      fail({"missing ", path});
    end
    path = {case_dir, "/quads0.hex"};
    if (file_exists(path)) begin
      $readmemh(path, quad_file);
    end else begin
      fail({"missing ", path});
    end
    path = {case_dir, "/expect.hex"};
    if (file_exists(path)) begin
      $readmemh(path, expect_file);
    end else begin
      fail({"missing ", path});
    end
    for (int i = 0; i < 64; i++) begin
      status_file[i] = '1;
    end
    path = {case_dir, "/status.hex"};
    if (file_exists(path)) begin
      $readmemh(path, status_file);
    end
    lane_file[0] = '1;
    path = {case_dir, "/lanestat.hex"};
    if (file_exists(path)) begin
      $readmemh(path, lane_file);
    end
    u_lane.load({case_dir, "/lane0.hex"});
  endtask

  // Control bus

  task automatic csr_write(input logic [5:0] addr, input logic [31:0] data);
    u_csr.write(addr, data);
    if (addr < 6'h08) begin
      cfg_shadow[addr] = data & 32'h00FF_7F01;
      u_lane.enabled[addr] = data[0];
      u_quads.width[addr] = int'(data[14:8]);
    end else if (addr >= CTX_DATA && addr < CTX_DATA + 8) begin
      staging[32 * (addr - CTX_DATA) +: 32] = data;
    end else if (addr == CTX_ADDR) begin
      ctx_addr_shadow = data[6:0];
    end
  endtask

  task automatic csr_read(input logic [5:0] addr, output logic [31:0] data);
    u_csr.read(addr, data);
  endtask

  task automatic csr_expect(input logic [5:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    u_csr.read(addr, data);
    if (data !== value) begin
      fail($sformatf("%s (word 0x%02h) reads 0x%08h, expected 0x%08h", what, addr, data, value));
    end
  endtask

  // Poll CTX_CMD until the window is idle and return the refused flag
  task automatic context_wait(output logic refused);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      csr_read(CTX_CMD, data);
      polls++;
    end while (data[0] && polls < 200);
    if (data[0]) begin
      fail("CTX_CMD stays busy");
    end
    refused = data[1];
  endtask

  task automatic context_commit(input int stream, input int word, input logic [255:0] value,
                                output logic refused);
    for (int i = 0; i < 8; i++) begin
      csr_write(CTX_DATA + 6'(i), value[32*i +: 32]);
    end
    csr_write(CTX_ADDR, {25'h0, 3'(stream), 4'(word)});
    csr_write(CTX_CMD, 32'h1);
    context_wait(refused);
    if (!refused) begin
      context_shadow[stream][word] = value;
    end
  endtask

  task automatic context_load(input int stream, input int word, output logic [255:0] value);
    logic refused;
    logic [31:0] data;
    csr_write(CTX_ADDR, {25'h0, 3'(stream), 4'(word)});
    csr_write(CTX_CMD, 32'h2);
    context_wait(refused);

    // The state word of a stream that has not started a frame holds whatever the memory held
    for (int i = 0; i < 8; i++) begin
      if (word == 14) begin
        u_csr.access(1'b0, CTX_DATA + 6'(i), '0, data);
      end else begin
        csr_read(CTX_DATA + 6'(i), data);
      end
      value[32*i +: 32] = data;
    end
  endtask

  task automatic context_check(input int stream, input int word, input string what);
    logic [255:0] value;
    context_load(stream, word, value);
    if (value !== context_shadow[stream][word]) begin
      fail($sformatf("%s: context word %0d of stream %0d reads %064h, expected %064h",
                     what, word, stream, value, context_shadow[stream][word]));
    end
  endtask

  // Apply a case's control-bus writes; a commit waits until the window is idle
  task automatic apply_setup();
    int index;
    logic [5:0] addr;
    logic [31:0] data;
    logic refused;
    index = 0;
    while (index < CSR_DEPTH && csr_file[index] !== '1) begin
      addr = csr_file[index][37:32];
      data = csr_file[index][31:0];
      csr_write(addr, data);
      if (addr == CTX_CMD && data[0]) begin
        context_wait(refused);
        if (refused) begin
          fail($sformatf("setup commit of context word %0d of stream %0d refused",
                         ctx_addr_shadow[3:0], ctx_addr_shadow[6:4]));
        end else begin
          context_shadow[ctx_addr_shadow[6:4]][ctx_addr_shadow[3:0]] = staging;
        end
      end
      index++;
    end
    $display("setup: %0d control-bus writes", index);
  endtask

  // Expected results

  task automatic clear_expected();
    for (int s = 0; s < STREAMS; s++) begin
      expected[s].delete();
      frame_first[s].delete();
      frame_length[s].delete();
      frame_mode[s].delete();
      frame_seen[s].delete();
      expected_frames[s] = 0;
      expected_errors[s] = 0;
      expected_drops[s] = 0;
    end
    expected_sync = '0;
    words_left = '0;
  endtask

  // Split each stream's quads into frames; an abort ends a frame
  task automatic add_expected();
    int index;
    int s;
    logic open [STREAMS];
    for (int i = 0; i < STREAMS; i++) begin
      open[i] = 1'b0;
    end
    index = 0;
    while (index < QUAD_DEPTH && quad_file[index] !== '1) begin
      s = int'(quad_file[index][53:50]);
      if (s >= STREAMS) begin
        fail($sformatf("quads file entry %0d names stream %0d", index, s));
      end else begin
        if (quad_file[index][54] || !open[s]) begin
          frame_first[s].push_back(expected[s].size());
          frame_length[s].push_back(0);
          frame_mode[s].push_back(EXACT);
          frame_seen[s].push_back(0);
          open[s] = 1'b1;
        end
        expected[s].push_back(quad_file[index]);
        frame_length[s][$]++;
        if (quad_file[index][55]) begin
          open[s] = 1'b0;
        end
        expected_sync[s] = 1'b1;
      end
      index++;
    end
    for (int i = 0; i < STREAMS; i++) begin
      if (expect_file[i] !== '1) begin
        expected_frames[i] += int'(expect_file[i][63:48]);
        expected_errors[i] += int'(expect_file[i][47:32]);
        expected_drops[i] += int'(expect_file[i][31:16]);
      end
    end
  endtask

  // Count the quads that must arrive before a run can end
  function automatic int quads_due(input int s);
    int total;
    total = 0;
    for (int f = 0; f < frame_mode[s].size(); f++) begin
      if (frame_mode[s][f] == EXACT) begin
        total += frame_length[s][f];
      end
    end
    return total;
  endfunction

  // Wait until every exact frame has arrived and the port has been quiet for a while
  task automatic wait_done(input int limit, input int quiet);
    int cycles;
    logic done;
    cycles = 0;
    done = 1'b0;
    while (!done && cycles < limit) begin
      core_cycles(32);
      cycles += 32;
      done = (u_quads.cycle - u_quads.last_quad_cycle > quiet);
      for (int s = 0; s < STREAMS; s++) begin
        if (u_quads.received[s].size() < quads_due(s)) begin
          done = 1'b0;
        end
      end
    end
    if (!done) begin
      fail($sformatf("quads still missing after %0d cycles", limit));
      for (int s = 0; s < STREAMS; s++) begin
        if (u_quads.received[s].size() < quads_due(s)) begin
          $display("  stream %0d: %0d of %0d quads", s, u_quads.received[s].size(), quads_due(s));
        end
      end
    end
    $display("%0.1f ns: %0d quads received", $realtime, u_quads.received_total);
  endtask

  function automatic logic [55:0] abort_quad(input int s);
    return {1'b1, 1'b0, 4'(s), 50'h0};
  endfunction

  // Compare one stream's quads with its frames
  task automatic check_stream(input int s);
    int r;
    int reported;
    int first;
    int length;
    int count;
    logic stopped;
    r = 0;
    reported = 0;
    stopped = 1'b0;
    for (int f = 0; f < frame_mode[s].size(); f++) begin
      first = frame_first[s][f];
      length = frame_length[s][f];
      frame_seen[s][f] = 0;
      case (frame_mode[s][f])
        SKIP: begin
        end
        OPTIONAL: begin
          if (r < u_quads.received[s].size() && u_quads.received[s][r] === expected[s][first]) begin
            frame_seen[s][f] = 1;
            for (int i = 0; i < length; i++) begin
              if (r >= u_quads.received[s].size() || u_quads.received[s][r] !== expected[s][first + i]) begin
                fail($sformatf("stream %0d frame %0d: optional frame taken in part (quad %0d)", s, f, i));
                break;
              end
              r++;
            end
          end
        end
        PREFIX: begin
          count = 0;
          while (!stopped && r < u_quads.received[s].size() && count < length
                 && u_quads.received[s][r] === expected[s][first + count]) begin
            r++;
            count++;
          end
          stopped = stopped || (count < length);
        end
        CUT: begin
          count = 0;
          while (r < u_quads.received[s].size() && count < length
                 && !u_quads.received[s][r][55] && u_quads.received[s][r] === expected[s][first + count]) begin
            r++;
            count++;
          end
          if (r < u_quads.received[s].size() && u_quads.received[s][r] === abort_quad(s)) begin
            r++;
            frame_seen[s][f] = 2;
          end else if (count > 0) begin
            fail($sformatf("stream %0d frame %0d: cut after %0d quads without an abort quad", s, f, count));
          end
          $display("stream %0d frame %0d: cut after %0d of %0d quads%s", s, f, count, length,
                   (frame_seen[s][f] == 2) ? ", aborted" : "");
        end
        default: begin
          for (int i = 0; i < length; i++) begin
            if (r >= u_quads.received[s].size()) begin
              fail($sformatf("stream %0d frame %0d: %0d of %0d quads missing", s, f, length - i, length));
              reported++;
              break;
            end
            if (u_quads.received[s][r] !== expected[s][first + i]) begin
              if (reported < 3) begin
                fail($sformatf("stream %0d frame %0d quad %0d: got %s, expected %s%s", s, f, i,
                               u_quads.describe(u_quads.received[s][r]), u_quads.describe(expected[s][first + i]),
                               (r > 0) ? {", after ", u_quads.describe(u_quads.received[s][r - 1])} : ""));
              end
              reported++;
            end
            r++;
          end
          frame_seen[s][f] = 1;
        end
      endcase
    end
    if (r < u_quads.received[s].size()) begin
      fail($sformatf("stream %0d: %0d unexpected quads, the first %s", s, u_quads.received[s].size() - r,
                     u_quads.describe(u_quads.received[s][r])));
    end
  endtask

  task automatic check_quads();
    for (int s = 0; s < STREAMS; s++) begin
      check_stream(s);
    end
  endtask

  // Read the counters and status and compare them with the case
  task automatic check_counters();
    logic [31:0] data;
    int frames;
    for (int s = 0; s < STREAMS; s++) begin
      frames = expected_frames[s];
      for (int f = 0; f < frame_mode[s].size(); f++) begin
        if (frame_mode[s][f] != EXACT && frame_mode[s][f] != PREFIX
            && expected[s][frame_first[s][f] + frame_length[s][f] - 1][55] == 1'b0) begin
          if (frame_seen[s][f] != 1) begin
            frames--;
          end
        end
      end
      csr_expect(FRAME_COUNT + 6'(s), 32'(frames), $sformatf("FRAME_COUNT[%0d]", s));
      csr_expect(ERROR_COUNT + 6'(s), 32'(expected_errors[s]), $sformatf("ERROR_COUNT[%0d]", s));
      csr_expect(DROP_COUNT + 6'(s), 32'(expected_drops[s]), $sformatf("DROP_COUNT[%0d]", s));
    end
    csr_expect(LANE_BAD, 32'(u_lane.bad_count), "LANE_BAD");
    csr_expect(LANE_CUT, 32'(u_lane.cut_count), "LANE_CUT");
  endtask

  // Every stream ends idle: in sync where it decoded, released, closed and empty
  task automatic check_status();
    logic [31:0] data;
    for (int s = 0; s < STREAMS; s++) begin
      csr_read(STREAM_STATUS + 6'(s), data);

      // A stream that lost sync keeps its words until the next frame start empties the buffer
      if (words_left[s] && data[15:8] <= 8'd128) begin
        data[15:8] = '0;
      end
      if (data !== {16'h0, 8'h0, 5'h0, 1'b0, 1'b0, expected_sync[s]}) begin
        fail($sformatf("STREAM_STATUS[%0d] reads 0x%08h: sync %0d busy %0d open %0d words %0d, expected sync %0d and idle",
                       s, data, data[0], data[1], data[2], data[15:8], expected_sync[s]));
      end
      csr_expect(STREAM_CFG + 6'(s), cfg_shadow[s], $sformatf("STREAM_CFG[%0d]", s));
    end
  endtask

  task automatic check_all();
    check_quads();
    check_counters();
    check_status();
  endtask

  // Print the engines' largest symbol interval and switch time, then clear them
  task automatic report_perf();
    logic [31:0] data;
    int symbol_max;
    int switch_max;
    symbol_max = 0;
    switch_max = 0;
    for (int e = 0; e < ENGINES; e++) begin
      csr_read(PERF + 6'(e), data);
      $display("PERF[%0d] = 0x%08h", e, data);
      if (data[15:8] != 0 || data[31:24] != 0) begin
        fail($sformatf("PERF[%0d] reserved bits set: 0x%08h", e, data));
      end
      if (data[7:0] == 0 || data[23:16] == 0) begin
        fail($sformatf("PERF[%0d] has counted nothing after decoding: 0x%08h", e, data));
      end

      // Expect the two-cycle loop, and a switch no shorter than the eight cycles of the luma limits and at most 16
      if (data[7:0] != 8'd2) begin
        fail($sformatf("PERF[%0d] gives a symbol interval of %0d cycles, expected 2", e, data[7:0]));
      end
      if (data[23:16] < 8'd8 || data[23:16] > 8'd16) begin
        fail($sformatf("PERF[%0d] gives a switch time of %0d cycles, expected 8 to 16", e, data[23:16]));
      end
      symbol_max = (int'(data[7:0]) > symbol_max) ? int'(data[7:0]) : symbol_max;
      switch_max = (int'(data[23:16]) > switch_max) ? int'(data[23:16]) : switch_max;
    end
    $display("FIGURE symbol_interval_cycles %0d", symbol_max);
    $display("FIGURE stream_switch_cycles %0d", switch_max);
    for (int e = 0; e < ENGINES; e++) begin
      csr_write(PERF + 6'(e), 32'h0);
      csr_expect(PERF + 6'(e), 32'h0, $sformatf("PERF[%0d] after a write", e));
    end
  endtask

  // Register map checks

  task automatic check_registers();
    logic [31:0] data;

    // Clear every counter by a write
    for (int s = 0; s < STREAMS; s++) begin
      csr_write(DROP_COUNT + 6'(s), 32'hFFFF_FFFF);
      csr_write(ERROR_COUNT + 6'(s), 32'hFFFF_FFFF);
      csr_write(FRAME_COUNT + 6'(s), 32'hFFFF_FFFF);
      csr_expect(DROP_COUNT + 6'(s), 32'h0, $sformatf("DROP_COUNT[%0d] after a write", s));
      csr_expect(ERROR_COUNT + 6'(s), 32'h0, $sformatf("ERROR_COUNT[%0d] after a write", s));
      csr_expect(FRAME_COUNT + 6'(s), 32'h0, $sformatf("FRAME_COUNT[%0d] after a write", s));
    end
    csr_write(LANE_BAD, 32'hFFFF_FFFF);
    csr_write(LANE_CUT, 32'hFFFF_FFFF);
    csr_expect(LANE_BAD, 32'h0, "LANE_BAD after a write");
    csr_expect(LANE_CUT, 32'h0, "LANE_CUT after a write");

    // Check that status ignores writes
    for (int s = 0; s < STREAMS; s++) begin
      csr_read(STREAM_STATUS + 6'(s), data);
      csr_write(STREAM_STATUS + 6'(s), ~data);
      csr_expect(STREAM_STATUS + 6'(s), data, $sformatf("STREAM_STATUS[%0d] after a write", s));
    end

    // Check reserved bits and unused words
    csr_write(CTX_ADDR, 32'hFFFF_FFFF);
    csr_expect(CTX_ADDR, 32'h0000_007F, "CTX_ADDR with reserved bits written");
    csr_write(CTX_ADDR, 32'h0000_0035);
    csr_expect(CTX_ADDR, 32'h0000_0035, "CTX_ADDR");
    for (int i = 0; i < 8; i++) begin
      csr_write(CTX_DATA + 6'(i), 32'h0101_0101 * (i + 1) ^ 32'hA5C3_0F96);
    end
    for (int i = 0; i < 8; i++) begin
      csr_expect(CTX_DATA + 6'(i), 32'h0101_0101 * (i + 1) ^ 32'hA5C3_0F96, $sformatf("CTX_DATA[%0d]", i));
    end
    for (int w = 'h2C + ENGINES; w < 'h30; w++) begin
      csr_write(6'(w), 32'hFFFF_FFFF);
      csr_expect(6'(w), 32'h0, $sformatf("unused word 0x%02h", w));
    end
    for (int w = 'h38; w < 'h40; w++) begin
      csr_write(6'(w), 32'hFFFF_FFFF);
      csr_expect(6'(w), 32'h0, $sformatf("unused word 0x%02h", w));
    end
    csr_read(CTX_CMD, data);
    if (data[31:2] != 0) begin
      fail($sformatf("CTX_CMD reserved bits set: 0x%08h", data));
    end
  endtask

  // Runs

  task automatic start_case(input string name);
    clear_expected();
    u_quads.clear_received();
    load_case(name);
    apply_setup();
    add_expected();
  endtask

  // Decode one case from reset and check everything
  task automatic run_plain(input string name, input int limit);
    power_up();
    start_case(name);
    $display("playing %0d lane cycles", u_lane.count);
    u_lane.play_all();
    $display("%0.1f ns: lane done", $realtime);

    // Check that the testbench's view of the lane agrees with the model's
    if (lane_file[0] !== '1 && (u_lane.bad_count != int'(lane_file[0][31:16]) || u_lane.cut_count != int'(lane_file[0][15:0]))) begin
      fail($sformatf("lane counts %0d bad, %0d cut disagree with the case's %0d bad, %0d cut", u_lane.bad_count,
                     u_lane.cut_count, lane_file[0][31:16], lane_file[0][15:0]));
    end
    wait_done(limit, 400);

    // Take the sync flags at the end from the model where the case gives them
    for (int s = 0; s < STREAMS; s++) begin
      if (status_file[s] !== '1) begin
        expected_sync[s] = status_file[s][0];
      end
    end
    check_all();
  endtask

  task automatic test_basic();
    run_plain("chan_basic", 400000);
    report_perf();
    check_registers();
  endtask

  task automatic test_tables();
    run_plain("chan_tables", 400000);
    for (int e = 0; e < ENGINES; e++) begin
      $display("engine %0d switched streams %0d times", e, u_quads.stream_switches[e]);
    end
    run_plain("chan_runs", 100000);
    send_invalid_code(1);
    send_invalid_code(6);
    send_long_codes(3);
    send_long_codes(4);
    wait_done(20000, 400);
    check_all();
  endtask

  // Load a disabled stream with DC tables of one code at each length from 1 to 11 bits and one of 15 bits,
  // and AC tables that hold EOB alone, then decode a frame of two MCUs that uses the long codes
  task automatic send_long_codes(input int s);
    int dc_length [8] = '{15, 11, 3, 15, 1, 7, 15, 9};
    int magnitude [8] = '{0, 'h5A3, 'h2, 0, 1, 0, 0, 'h100};
    logic [255:0] words [14];
    logic [7:0] list [352];
    logic refused;
    logic bits [$];
    logic [7:0] data;
    logic [15:0] packet [$];
    logic [55:0] quads [$];
    logic [55:0] quad;
    int predictor [3];
    int component;
    int size;
    int value;
    int code;
    int product;

    // Fill the symbol list, the counts and the quantizer word (1 for luma, 2 for chroma)
    foreach (list[i]) begin
      list[i] = 8'h00;
    end
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < 11; i++) begin
        list[(t == 0 ? 0 : 174) + i] = 8'(i + 1);
      end
    end
    foreach (words[w]) begin
      words[w] = '0;
    end
    for (int w = 0; w < 11; w++) begin
      for (int b = 0; b < 32; b++) begin
        words[w][8 * b +: 8] = list[32 * w + b];
      end
    end
    for (int half = 0; half < 2; half++) begin
      for (int length = 1; length <= 11; length++) begin
        words[11 + half][8 * (length - 1) +: 8] = 8'd1;
      end
      words[11 + half][8 * 14 +: 8] = 8'd1;
      words[11 + half][8 * 16 +: 8] = 8'd1;
    end
    words[13][63:0] = 64'h0202_0202_0101_0101;
    for (int w = 0; w < 14; w++) begin
      context_commit(s, w, words[w], refused);
      if (refused) begin
        fail($sformatf("commit of word %0d of disabled stream %0d refused", w, s));
      end
    end
    csr_write(STREAM_CFG + 6'(s), 32'h0001_0201);

    // Code each block as its DC code, the magnitude and EOB, and work out its quad. A code of L bits up to 11 is
    // L - 1 ones and a zero with DC size L, and the 15-bit code, which follows 11111111110, has size 0.
    predictor = '{0, 0, 0};
    for (int b = 0; b < 8; b++) begin
      code = (dc_length[b] == 15) ? 'h7FF0 : (1 << dc_length[b]) - 2;
      size = (dc_length[b] == 15) ? 0 : dc_length[b];
      for (int i = dc_length[b] - 1; i >= 0; i--) begin
        bits.push_back(code[i]);
      end
      for (int i = size - 1; i >= 0; i--) begin
        bits.push_back(magnitude[b][i]);
      end
      bits.push_back(1'b0);
      value = (size == 0) ? 0 : magnitude[b][size - 1] ? magnitude[b] : magnitude[b] - (1 << size) + 1;
      component = (b % 4 == 3) ? 2 : (b % 4 == 2) ? 1 : 0;
      predictor[component] = int'($signed(12'(predictor[component] + value)));
      product = predictor[component] * ((component == 0) ? 1 : 2);
      product = (product > 2047) ? 2047 : (product < -2048) ? -2048 : product;
      quad = {1'b0, 1'(b == 0), 4'(s), 2'(b % 4), 36'h0, 12'(product)};
      quads.push_back(quad);
    end

    // Pack the bits into one packet, padded with ones
    while (bits.size() % 8 != 0) begin
      bits.push_back(1'b1);
    end
    packet = {16'h0300 | 16'(s), 16'h0203, 16'h0200, 16'h0200 | 16'(bits.size() / 8)};
    for (int i = 0; i < bits.size(); i += 8) begin
      for (int j = 0; j < 8; j++) begin
        data[7 - j] = bits[i + j];
      end
      packet.push_back(16'h0200 | 16'(data));
    end
    u_lane.insert(packet, 1'b0);
    u_lane.wait_inserted();
    $display("%0.1f ns: stream %0d sent a frame with 11-bit and 15-bit DC codes", $realtime, s);
    expect_frame(s, quads);
    expected_frames[s]++;
    expected_sync[s] = 1'b1;
  endtask

  // Append one frame of expected quads to a stream
  task automatic expect_frame(input int s, input logic [55:0] quads [$]);
    frame_first[s].push_back(expected[s].size());
    frame_length[s].push_back(quads.size());
    frame_mode[s].push_back(EXACT);
    frame_seen[s].push_back(0);
    foreach (quads[i]) begin
      expected[s].push_back(quads[i]);
    end
  endtask

  // Start a frame with the first code past the DC table, which lies below the AC table's limit at 15 bits, so
  // that only a lookup in the DC table's own limits finds it invalid. Then send the last frame again.
  task automatic send_invalid_code(input int s);
    logic [255:0] counts;
    logic [16:0] dc_limit;
    logic [16:0] ac_limit;
    logic [15:0] words [$];
    logic [15:0] copy [$];
    logic [55:0] abort [$];
    logic [55:0] again [$];
    int last;
    counts = context_shadow[s][11];
    dc_limit = '0;
    ac_limit = '0;
    for (int length = 1; length <= 16; length++) begin
      dc_limit = (dc_limit << 1) + 17'(counts[8 * (length - 1) +: 8]);
      if (length <= 15) begin
        ac_limit = (ac_limit << 1) + 17'(counts[128 + 8 * (length - 1) +: 8]);
      end
    end
    if (dc_limit >= 17'h0FFFF || dc_limit[16:1] >= ac_limit) begin
      fail($sformatf("stream %0d: its tables leave no invalid DC code below the AC limit (0x%05h, 0x%05h)", s,
                     dc_limit, ac_limit));
      return;
    end

    // One packet with the invalid code, then room for the abort before the frame is sent again
    words = {16'h0300 | 16'(s), 16'h0203, 16'h0200, 16'h0210, 16'h0200 | 16'(dc_limit[15:8]),
             16'h0200 | 16'(dc_limit[7:0])};
    for (int i = 0; i < 14; i++) begin
      words.push_back(16'h0200);
    end
    for (int i = 0; i < 150; i++) begin
      words.push_back(16'h0000);
    end
    last = frame_length[s].size() - 1;
    foreach (u_lane.packet_start[k]) begin
      if (u_lane.packet_stream[k] == s && u_lane.packet_frame[k] == last) begin
        copy = u_lane.packet_words(k);
        foreach (copy[j]) begin
          words.push_back(copy[j]);
        end
      end
    end
    u_lane.insert(words, 1'b0);
    u_lane.wait_inserted();
    $display("%0.1f ns: stream %0d sent the DC code 0x%04h and frame %0d again", $realtime, s, dc_limit[15:0], last);

    abort.push_back(abort_quad(s));
    expect_frame(s, abort);
    for (int i = 0; i < frame_length[s][last]; i++) begin
      again.push_back(expected[s][frame_first[s][last] + i]);
    end
    expect_frame(s, again);
    expected_errors[s]++;
    expected_frames[s]++;
  endtask

  task automatic test_errors();
    run_plain("chan_errors", 400000);
  endtask

  task automatic test_backpressure();
    u_quads.ready_percent = 15 + next_random(40);
    u_quads.stall_length = 400;
    u_quads.credit_delay_max = 300;
    $display("quad_ready high %0d%% of cycles, stalls up to 400 cycles, credits after up to 300", u_quads.ready_percent);
    run_plain("chan_basic", 800000);
  endtask

  task automatic test_backpressure_errors();
    u_quads.ready_percent = 10 + next_random(30);
    u_quads.stall_length = 600;
    u_quads.credit_delay_max = 500;
    $display("quad_ready high %0d%% of cycles, stalls up to 600 cycles, credits after up to 500", u_quads.ready_percent);
    run_plain("chan_errors", 800000);
  endtask

  // Wait for a stream's quad count, with a limit in core cycles
  task automatic wait_quads(input int s, input int total, input int limit);
    int cycles;
    cycles = 0;
    while (u_quads.received[s].size() < total && cycles < limit) begin
      core_cycles(1);
      cycles++;
    end
    if (u_quads.received[s].size() < total) begin
      fail($sformatf("stream %0d: %0d quads after %0d cycles, waited for %0d", s,
                     u_quads.received[s].size(), limit, total));
    end
  endtask

  // Dropped packets and malformed headers from the case, a late enable and a disable in mid-frame, then the
  // disables of the segment case
  task automatic test_drops();
    int first3;
    power_up();
    start_case("chan_drops");

    // Hold stream 3 disabled until its first frame is under way, and cut one of its packets, which must not count
    csr_write(STREAM_CFG + 6'd3, cfg_shadow[3] & ~32'h1);
    u_lane.insert({16'h0303, 16'h0201, 16'h0200, 16'h0220, 16'h02A5, 16'h025A}, 1'b0);
    frame_mode[3][0] = SKIP;
    first3 = u_lane.find_packet(3, 0);
    if (first3 < 0 || u_lane.find_packet(3, 1) < 0 || u_lane.packet_frame[u_lane.find_packet(3, 1)] != 0) begin
      fail("chan_drops: the first frame of stream 3 needs two packets");
    end

    // Stream 4 is disabled after twelve quads of its first frame and enabled again
    frame_mode[4][0] = CUT;
    fork
      begin
        u_lane.play_to(u_lane.packet_stop[first3] + 16);
        $display("%0.1f ns: enabling stream 3 after its first packet", $realtime);
        csr_write(STREAM_CFG + 6'd3, cfg_shadow[3] | 32'h1);
        u_lane.play_all();
      end
      begin
        wait_quads(4, 12, 200000);
        $display("%0.1f ns: disabling stream 4 after %0d quads", $realtime, u_quads.received[4].size());
        csr_write(STREAM_CFG + 6'd4, cfg_shadow[4] & ~32'h1);
        core_cycles(300);
        csr_write(STREAM_CFG + 6'd4, cfg_shadow[4] | 32'h1);
      end
    join
    $display("%0.1f ns: lane done", $realtime);
    wait_done(200000, 400);
    check_all();
    test_segment();
    test_disable_flat();
  endtask

  // Wait until a stream's last quad is an abort quad
  task automatic wait_abort(input int s, input int limit);
    int cycles;
    cycles = 0;
    while (cycles < limit && (u_quads.received[s].size() == 0 || u_quads.received[s][$] !== abort_quad(s))) begin
      core_cycles(1);
      cycles++;
    end
    if (cycles == limit) begin
      fail($sformatf("stream %0d: no abort quad within %0d cycles", s, limit));
    end
  endtask

  // Disable stream 7 in mid-frame while the quad port stalls, then streams 5 and 6 while they wait for the
  // credit of their second MCU row
  task automatic test_segment();
    int held [2] = '{5, 6};
    int first_pass;
    int s;
    logic [31:0] data;
    logic [15:0] later [$];
    logic [15:0] copy [$];
    power_up();
    start_case("chan_segment");
    for (int i = 0; i < STREAMS; i++) begin
      if (status_file[i] !== '1) begin
        expected_sync[i] = status_file[i][0];
      end
    end
    frame_mode[7][0] = CUT;
    foreach (held[i]) begin
      frame_mode[held[i]][0] = CUT;
      u_quads.credit_hold[held[i]] = 1'b1;
    end

    // Send only frame 0 of each stream at first, and keep the later frames for the end
    first_pass = 0;
    foreach (u_lane.packet_start[k]) begin
      if (u_lane.packet_frame[k] == 0) begin
        first_pass = u_lane.packet_stop[k];
      end else if (u_lane.packet_frame[k] > 0) begin
        u_lane.packet_omitted[k] = 1'b1;
        copy = u_lane.packet_words(k);
        foreach (copy[j]) begin
          later.push_back(copy[j]);
        end
      end
    end
    u_lane.play_to(first_pass);
    $display("%0.1f ns: frame 0 of every stream sent", $realtime);

    // Stall the quad port while stream 7 decodes, until the dequantizer and the engine's block queue are full,
    // and disable the stream during the stall
    wait_quads(7, 16, 40000);
    u_quads.ready_percent = 0;
    core_cycles(1500);
    csr_write(STREAM_CFG + 6'd7, cfg_shadow[7] & ~32'h1);
    core_cycles(200);
    u_quads.ready_percent = 100;
    wait_abort(7, 2000);
    csr_write(STREAM_CFG + 6'd7, cfg_shadow[7] | 32'h1);
    $display("%0.1f ns: stream 7 disabled after %0d quads and enabled again", $realtime,
             u_quads.received[7].size() - 1);

    // Expect the first MCU row of streams 5 and 6, then a wait for the credit with the frame still open
    foreach (held[i]) begin
      s = held[i];
      if (u_quads.received[s].size() != 8) begin
        fail($sformatf("stream %0d: %0d quads without the credit of its second row, expected 8", s,
                       u_quads.received[s].size()));
      end
      csr_read(STREAM_STATUS + 6'(s), data);
      if (data[2:0] != 3'b111) begin
        fail($sformatf("STREAM_STATUS[%0d] reads 0x%08h while waiting for a credit, expected sync, busy and open",
                       s, data));
      end

      // Disable the stream at the segment boundary and enable it again after its abort quad
      csr_write(STREAM_CFG + 6'(s), cfg_shadow[s] & ~32'h1);
      wait_quads(s, 9, 2000);
      csr_read(STREAM_STATUS + 6'(s), data);
      if (data[2:0] != 3'b000) begin
        fail($sformatf("STREAM_STATUS[%0d] reads 0x%08h after the abort, expected idle and out of sync", s, data));
      end
      csr_write(STREAM_CFG + 6'(s), cfg_shadow[s] | 32'h1);
      $display("%0.1f ns: stream %0d disabled at a segment boundary and enabled again", $realtime, s);
    end

    // Frame 1 must wait, because an abort at a segment boundary does not give the credit back
    u_lane.insert(later, 1'b0);
    u_lane.wait_inserted();
    $display("%0.1f ns: later frames sent", $realtime);
    core_cycles(2000);
    foreach (held[i]) begin
      s = held[i];
      if (u_quads.received[s].size() != 9) begin
        fail($sformatf("stream %0d started frame 1 before the credit of frame 0 returned", s));
      end
      csr_read(STREAM_STATUS + 6'(s), data);
      if (data[2:0] != 3'b001) begin
        fail($sformatf("STREAM_STATUS[%0d] reads 0x%08h with frame 1 waiting for a credit, expected in sync only",
                       s, data));
      end
      u_quads.credit_hold[s] = 1'b0;
    end
    wait_done(100000, 400);
    check_all();
  endtask

  // Disable streams 2 and 4 while they decode flat frames, later in each frame, and decode the last frame whole.
  // Every other symbol of a flat frame ends a block, so the disables land on block ends still in the stages.
  task automatic test_disable_flat();
    int streams [2] = '{2, 4};
    int frames;
    int start [2];
    int s;
    logic [15:0] words [$];
    logic [15:0] copy [$];
    power_up();
    start_case("chan_flat");
    for (int i = 0; i < STREAMS; i++) begin
      if (status_file[i] !== '1) begin
        expected_sync[i] = status_file[i][0];
      end
    end
    frames = frame_length[2].size();
    for (int f = 0; f < frames; f++) begin

      // Send frame f of both streams back to back
      words.delete();
      foreach (u_lane.packet_start[k]) begin
        if (u_lane.packet_frame[k] == f) begin
          copy = u_lane.packet_words(k);
          foreach (copy[j]) begin
            words.push_back(copy[j]);
          end
        end
      end
      foreach (streams[i]) begin
        start[i] = u_quads.received[streams[i]].size();
      end
      u_lane.insert(words, 1'b0);
      u_lane.wait_inserted();
      if (f == frames - 1) begin
        break;
      end

      // Disable each stream after a few more quads than in the frame before, and enable it after its abort
      foreach (streams[i]) begin
        s = streams[i];
        frame_mode[s][f] = CUT;
        wait_quads(s, start[i] + 24 + 40 * f + 9 * i, 20000);
        csr_write(STREAM_CFG + 6'(s), cfg_shadow[s] & ~32'h1);
        wait_abort(s, 2000);
        csr_write(STREAM_CFG + 6'(s), cfg_shadow[s] | 32'h1);
        $display("%0.1f ns: stream %0d disabled in frame %0d after %0d quads", $realtime, s, f,
                 u_quads.received[s].size() - start[i] - 1);
      end
    end
    wait_done(40000, 400);
    check_all();
  endtask

  // Cut four headers of streams in mid-frame, and one of a disabled stream, with the next start of packet
  task automatic test_header_cut();
    int picks [$];
    int streams [4] = '{1, 2, 5, 6};
    int k;
    int s;
    logic [15:0] fragment [$];
    power_up();
    start_case("chan_reset_post");
    for (int i = 0; i < STREAMS; i++) begin
      if (status_file[i] !== '1) begin
        expected_sync[i] = status_file[i][0];
      end
    end

    // Pick each stream's first packet that leaves its frame open
    foreach (streams[i]) begin
      k = -1;
      foreach (u_lane.packet_start[p]) begin
        if (k < 0 && u_lane.packet_stream[p] == streams[i] && !u_lane.packet_flags[p][1]) begin
          k = p;
        end
      end
      if (k < 0) begin
        fail($sformatf("chan_reset_post: stream %0d has no packet inside a frame", streams[i]));
      end else begin
        picks.push_back(k);
      end
    end
    picks.sort();

    // Follow each picked packet with one to three header bytes naming its stream. The first fragment is cut by
    // two bytes of a header of disabled stream 3, which the next packet cuts in turn.
    foreach (picks[i]) begin
      k = picks[i];
      s = u_lane.packet_stream[k];
      u_lane.play_to(u_lane.packet_stop[k]);
      fragment.delete();
      fragment.push_back(16'h0300 | 16'(s));
      if (i % 3 >= 1) begin
        fragment.push_back(16'h0200);
      end
      if (i % 3 == 2) begin
        fragment.push_back(16'h0200);
      end
      if (i == 0) begin
        fragment.push_back(16'h0303);
        fragment.push_back(16'h0201);
      end
      u_lane.insert(fragment, 1'b0);
      u_lane.wait_inserted();
      $display("%0.1f ns: header of stream %0d cut after %0d bytes", $realtime, s, (i % 3) + 1);
    end
    u_lane.play_all();
    $display("%0.1f ns: lane done, %0d packets cut", $realtime, u_lane.cut_count);
    if (u_lane.cut_count != 5) begin
      fail($sformatf("the lane carried %0d cut headers, expected 5", u_lane.cut_count));
    end
    wait_done(20000, 400);
    check_all();
    scan_capture();
  endtask

  // Take the first byte of a malformed header on a single scan_clk edge in scan mode, and the rest on rx_clk, so
  // that LANE_BAD counts the header only if the lane side ran on scan_clk. Scan mode is entered with rx_clk high
  // and left with it low, which gives the lane side no other edge. The run has one scan_clk edge only, because
  // the design description gives that clock no period.
  task automatic scan_capture();
    logic [15:0] rest [$];
    u_lane.wait_inserted();
    u_lane.idle(8);
    @(posedge rx_clk);
    #(0.2);
    scan_mode = 1'b1;
    u_lane.held = 1'b1;
    #(0.1);
    u_lane.drive(16'h0309);
    #(0.1);
    scan_clk = 1'b1;
    #(0.1);
    u_lane.drive(16'h0000);
    @(negedge rx_clk);
    #(0.2);
    scan_mode = 1'b0;
    u_lane.held = 1'b0;
    $display("%0.1f ns: header byte of stream 9 sent on one scan_clk edge in scan mode", $realtime);
    rest = {16'h0200, 16'h0200, 16'h0210};
    u_lane.insert(rest, 1'b0);
    u_lane.wait_inserted();
    scan_clk = 1'b0;
    u_lane.idle(8);
    core_cycles(40);
    csr_expect(LANE_BAD, 32'(u_lane.bad_count), "LANE_BAD after a header started in scan mode");
    csr_expect(LANE_CUT, 32'(u_lane.cut_count), "LANE_CUT after a header started in scan mode");
  endtask

  // Drop a frame-start packet into frame 1 of stream 1 while the engine decodes it, then restart at once
  task automatic test_resync();
    int frame0;
    int size;
    int last;
    logic fired;
    logic [15:0] words [$];
    logic [15:0] copy [$];
    power_up();
    start_case("chan_resync");
    frame0 = frame_length[1][0];
    frame_mode[1][1] = CUT;
    expected_drops[1]++;
    fired = 1'b0;
    fork
      u_lane.play_all();
      begin
        last = 0;
        while (!fired && u_quads.received[1].size() < frame0 + frame_length[1][1]) begin
          core_cycles(1);
          size = u_quads.received[1].size();

          // Strike just after the Y0 block of the third or a later MCU, between two packets on the lane
          if (size != last && size >= frame0 + 9 && (size - frame0) % 4 == 1 && !u_lane.file_open
              && u_lane.frames_sent[1] == 1) begin
            fired = 1'b1;
            words = {16'h0301, 16'h0201, 16'h0200, 16'h0208};
            for (int i = 0; i < 8; i++) begin
              words.push_back(16'h02A5);
            end
            for (int i = 0; i < 150; i++) begin
              words.push_back(16'h0000);
            end
            foreach (u_lane.packet_start[k]) begin
              if (k >= u_lane.next_packet && u_lane.packet_stream[k] == 1) begin
                u_lane.packet_omitted[k] = 1'b1;
                if (u_lane.packet_frame[k] == 2) begin
                  copy = u_lane.packet_words(k);
                  foreach (copy[j]) begin
                    words.push_back(copy[j]);
                  end
                  words.push_back(16'h0000);
                end
              end
            end
            u_lane.insert(words, 1'b0);
            $display("%0.1f ns: frame-start packet dropped into frame 1 of stream 1 after %0d of its quads",
                     $realtime, size - frame0);
          end
          last = size;
        end
        if (!fired) begin
          fail("stream 1: no chance to break frame 1 while it was decoded");
        end
      end
    join
    $display("%0.1f ns: lane done", $realtime);
    wait_done(300000, 400);
    check_all();
  endtask

  // Context window: round trips on idle streams, refused commits, and accesses during decode
  task automatic test_context();
    logic refused;
    logic [31:0] data;
    logic [255:0] value;
    int active [6] = '{0, 1, 2, 4, 5, 6};
    int idle_streams [2] = '{3, 7};
    int operations;
    int worst;
    logic lane_done;
    power_up();
    start_case("chan_context");

    // Write and read back every word of the idle streams
    foreach (idle_streams[i]) begin
      for (int w = 0; w < 16; w++) begin
        context_commit(idle_streams[i], w, random_word(), refused);
        if (refused) begin
          fail($sformatf("commit of word %0d of disabled stream %0d refused", w, idle_streams[i]));
        end
      end
    end
    foreach (idle_streams[i]) begin
      for (int w = 0; w < 16; w++) begin
        context_check(idle_streams[i], w, "round trip");
      end
    end

    // Refuse commits for enabled streams and keep their words
    context_commit(0, 13, random_word(), refused);
    if (!refused) begin
      fail("commit to enabled stream 0 was not refused");
    end
    context_check(0, 13, "after a refused commit");
    csr_read(CTX_CMD, data);
    if (data[1:0] != 2'b10) begin
      fail($sformatf("CTX_CMD reads 0x%08h after a refused commit and a load, expected 0x2", data));
    end
    context_commit(3, 15, random_word(), refused);
    csr_read(CTX_CMD, data);
    if (refused || data[1:0] != 2'b00) begin
      fail($sformatf("CTX_CMD reads 0x%08h after an accepted commit, expected 0x0", data));
    end

    // Mix accesses into the decode of the six active streams
    operations = 0;
    worst = 0;
    lane_done = 1'b0;
    fork
      begin
        u_lane.play_all();
        lane_done = 1'b1;
      end
      begin
        while (!lane_done) begin
          case (next_random(4))
            0: context_check(active[next_random(6)], next_random(14), "load during decode");
            1: begin
              context_commit(idle_streams[next_random(2)], next_random(16), random_word(), refused);
              if (refused) begin
                fail("commit to a disabled stream refused during decode");
              end
              context_check(int'(ctx_addr_shadow[6:4]), int'(ctx_addr_shadow[3:0]), "round trip during decode");
            end
            2: begin
              context_commit(active[next_random(6)], next_random(14), random_word(), refused);
              if (!refused) begin
                fail($sformatf("commit to enabled stream %0d accepted during decode", ctx_addr_shadow[6:4]));
              end
            end
            default: context_load(active[next_random(6)], 14, value);
          endcase
          worst = (u_csr.last_wait > worst) ? u_csr.last_wait : worst;
          operations++;
        end
      end
    join
    $display("%0d context operations during decode, slowest acknowledge %0d cycles", operations, worst);

    // Check the words of every stream once more after decoding
    wait_done(200000, 400);
    foreach (active[i]) begin
      for (int w = 0; w < 14; w++) begin
        context_check(active[i], w, "after decode");
      end
    end
    check_all();
  endtask

  // Reset scenarios
  logic [15:0] probe_words [2][$];
  int reset_cut_stream = -1;

  // Load a case's control-bus writes and apply them
  task automatic setup_only(input string name);
    load_case(name);
    apply_setup();
  endtask

  // Keep the probe packets: index 0 goes on stream 3, index 1 on stream 7
  task automatic take_probes();
    load_case("chan_probe");
    apply_setup();
    add_expected();
    probe_words[0].delete();
    probe_words[1].delete();
    probe_words[0] = u_lane.packet_words(u_lane.find_packet(3, 0));
    probe_words[1] = u_lane.packet_words(u_lane.find_packet(7, 0));
  endtask

  function automatic string reset_name(input int kind);
    return (kind == 0) ? "core reset" : (kind == 1) ? "lane reset" : "core and lane reset";
  endfunction

  // Reset the core, the lane or both in mid-packet, then send a probe in the first lane cycle after
  task automatic reset_scenario(input int kind, input real length, input int pick, input real phase);
    int frames_at_reset [STREAMS];
    int packets_at_reset [STREAMS];
    int pre_streams [2] = '{0, 4};
    int candidates [$];
    int k;
    int cut_at;
    logic [31:0] data;
    logic [31:0] pattern;
    string post_lane;
    $display("-- %s of %0.1f ns", reset_name(kind), length);
    power_up();
    clear_expected();
    u_quads.clear_received();

    // Set up the probe, post and pre streams, and expect the probe and post frames
    take_probes();
    frame_mode[7][0] = (kind == 1) ? OPTIONAL : SKIP;
    load_case("chan_reset_post");
    apply_setup();
    add_expected();
    post_lane = {case_dir, "/lane0.hex"};
    load_case("chan_reset_pre");
    apply_setup();
    add_expected();
    foreach (pre_streams[i]) begin
      for (int f = 0; f < frame_mode[pre_streams[i]].size(); f++) begin
        frame_mode[pre_streams[i]][f] = PREFIX;
      end
    end

    // Pick a long packet and a byte well inside it
    foreach (u_lane.packet_start[p]) begin
      if (u_lane.packet_length[p] >= 300 && candidates.size() < 4) begin
        candidates.push_back(p);
      end
    end
    k = candidates[pick % candidates.size()];
    cut_at = u_lane.packet_start[k] + 20 + (pick * 37) % (u_lane.packet_length[k] - 64);
    reset_cut_stream = u_lane.packet_stream[k];
    fork
      u_lane.play_all();
    join_none
    while (u_lane.position < cut_at) begin
      @(posedge rx_clk);
    end
    #(phase);
    foreach (frames_at_reset[s]) begin
      frames_at_reset[s] = u_lane.frames_sent[s];
      packets_at_reset[s] = u_lane.packets_sent[s];
    end
    $display("%0.1f ns: %s in packet %0d of stream %0d, byte %0d of %0d", $realtime, reset_name(kind), k,
             reset_cut_stream, cut_at - u_lane.packet_start[k] - 4, u_lane.packet_length[k]);

    // Assert the reset while the lane goes on
    pattern = 32'h5A00_0000 | 32'(pick * 97 + kind);
    if (kind != 1) begin
      core_rst_n = 1'b0;
      u_lane.hold_follow(1'b0);
      forget_core_state();
    end
    if (kind != 0) begin
      rx_rst_n = 1'b0;
      if (kind == 1) begin
        u_lane.hold_follow(1'b1);
      end else begin
        u_lane.hold_follow(1'b0);
      end
    end
    if (kind == 1) begin
      csr_write(CTX_DATA + 6'd3, pattern);
      csr_expect(CTX_DATA + 6'd3, pattern, "CTX_DATA[3] written during a lane reset");
    end else begin
      u_csr.raise(1'b1, CTX_DATA + 6'd3, pattern);
    end
    #(length);

    // Release on a falling lane edge, so that the probe's first byte is taken by the first rising edge
    @(negedge rx_clk);
    u_lane.pause();
    u_lane.skip_packet();
    u_lane.insert(probe_words[1], 1'b1);
    #0.05;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    u_lane.resume_follow();
    if (kind != 1) begin
      u_csr.finish(data);
      $display("%0.1f ns: request held through the reset acknowledged %0d cycles after the release", $realtime,
               u_csr.last_wait);
      csr_expect(CTX_DATA + 6'd3, pattern, "CTX_DATA[3] written by a request held through the core reset");
    end
    u_lane.wait_inserted();
    u_lane.idle(12);

    // After a core reset, set every stream up again
    if (kind != 1) begin
      setup_only("chan_probe");
      setup_only("chan_reset_post");
      foreach (pre_streams[i]) begin
        expected_frames[pre_streams[i]] = 0;
      end
    end

    // Send the second probe and the post traffic
    u_lane.insert(probe_words[0], 1'b0);
    u_lane.wait_inserted();
    u_lane.load(post_lane);
    u_lane.play_all();

    // A lane reset leaves the pre streams' finished frames to decode; the one in flight is cut
    if (kind == 1) begin
      foreach (pre_streams[i]) begin
        for (int f = 0; f < frame_mode[pre_streams[i]].size(); f++) begin
          frame_mode[pre_streams[i]][f] = (f < frames_at_reset[pre_streams[i]]) ? EXACT
                                          : (f == frames_at_reset[pre_streams[i]]) ? CUT : SKIP;
        end
      end
      wait_done(100000, 400);

      // Check that the cut packet took the sync flag of its stream, and left the other stream in sync
      foreach (pre_streams[i]) begin
        csr_read(STREAM_STATUS + 6'(pre_streams[i]), data);
        if (pre_streams[i] == reset_cut_stream && data[1:0] != 2'b00) begin
          fail($sformatf("stream %0d still in sync or busy after its packet was cut by the lane reset: 0x%08h",
                         pre_streams[i], data));
        end
        if (pre_streams[i] != reset_cut_stream && packets_at_reset[pre_streams[i]] > 0 && !data[0]) begin
          fail($sformatf("stream %0d lost sync in a lane reset that cut another stream: 0x%08h",
                         pre_streams[i], data));
        end
      end
      foreach (pre_streams[i]) begin
        csr_write(STREAM_CFG + 6'(pre_streams[i]), cfg_shadow[pre_streams[i]] & ~32'h1);
      end
    end
    wait_done(100000, 400);
    check_quads();
    expected_sync[7] = (frame_seen[7][0] == 1);
    foreach (pre_streams[i]) begin
      expected_sync[pre_streams[i]] = 1'b0;
      words_left[pre_streams[i]] = (kind == 1);
    end
    check_counters();
    check_status();
  endtask

  task automatic test_resets();
    reset_scenario(0, 200.0, 1, 0.3);
    reset_scenario(1, 200.0, 2, 0.9);
  endtask

  // Minimum-length resets at a random point of random traffic
  task automatic test_reset_min();
    int order [3] = '{0, 1, 2};
    int swap;
    int other;

    // Run two rounds of the three kinds, each round in its own random order
    repeat (2) begin
      for (int i = 2; i > 0; i--) begin
        other = next_random(i + 1);
        swap = order[i];
        order[i] = order[other];
        order[other] = swap;
      end
      foreach (order[i]) begin
        reset_scenario(order[i], reset_ns, next_random(1000), 0.01 * next_random(160));
      end
    end
  endtask

  // Sweep the reset edge across a byte's crossing of the lane FIFO
  task automatic test_reset_sweep();
    logic [15:0] long_packet [$];
    int steps;
    real step;
    int kind;
    int seen;
    steps = 16;
    step = 0.5;
    seen = 0;
    power_up();
    take_probes();
    setup_only("chan_reset_pre");
    long_packet = u_lane.packet_words(u_lane.find_packet(0, 0));
    for (int i = 0; i < 3 * steps; i++) begin
      kind = i % 3;
      u_quads.clear_received();
      for (int s = 0; s < STREAMS; s++) begin
        csr_write(FRAME_COUNT + 6'(s), 32'h0);
        csr_write(DROP_COUNT + 6'(s), 32'h0);
        csr_write(ERROR_COUNT + 6'(s), 32'h0);
      end
      csr_write(LANE_BAD, 32'h0);
      csr_write(LANE_CUT, 32'h0);
      u_lane.clear_counts();

      // Start the long packet of stream 0 and reset at a swept time after its 64th byte
      u_lane.insert(long_packet, 1'b0);
      while (u_lane.inserted.size() > long_packet.size() - 68) begin
        @(negedge rx_clk);
      end
      #(step * (i / 3));
      if (kind != 1) begin
        core_rst_n = 1'b0;
        u_lane.hold_follow(1'b0);
        forget_core_state();
      end
      if (kind != 0) begin
        rx_rst_n = 1'b0;
        u_lane.hold_follow(kind == 1);
      end

      // Send a whole stream 3 frame while the reset is held, which must leave no trace
      u_lane.flush_inserted();
      u_lane.insert(probe_words[0], 1'b1);
      #(reset_ns);

      // Release with the stream 7 probe in the first lane cycle
      @(negedge rx_clk);
      if (u_lane.inserted.size() > 0) begin
        fail("the frame sent during the reset did not fit in it");
      end
      u_lane.insert(probe_words[1], 1'b1);
      #0.05;
      core_rst_n = 1'b1;
      rx_rst_n = 1'b1;
      u_lane.resume_follow();
      u_lane.wait_inserted();
      u_lane.idle(12);

      // Set the streams up again after a core reset, then send the stream 3 probe
      if (kind != 1) begin
        setup_only("chan_probe");
        setup_only("chan_reset_pre");
      end
      u_lane.insert(probe_words[0], 1'b0);
      u_lane.wait_inserted();

      // Expect the stream 3 probe, and the stream 7 probe whole or not at all after a lane reset
      clear_expected();
      load_case("chan_probe");
      add_expected();
      frame_mode[7][0] = (kind == 1) ? OPTIONAL : SKIP;
      wait_done(20000, 300);
      check_quads();
      expected_sync[7] = (frame_seen[7][0] == 1);
      seen += frame_seen[7][0];
      check_counters();
      check_status();
      $display("%0.1f ns: %s at +%0.2f ns checked", $realtime, reset_name(kind), step * (i / 3));
    end
    $display("first-cycle probe taken after %0d of %0d lane resets", seen, steps);
  endtask

  // Report and finish
  task automatic finish_bench();
    int total;
    total = errors + u_csr.errors + u_quads.errors;
    if (total == 0) begin
      $display("test %s: no mismatch", test_name);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, total);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ {32'h0, seed};
    void'(next_random(2));
    u_quads.seed(seed);
    $display("test %s, seed %0d, core_clk %0.3f ns, rx_clk %0.3f ns", test_name, seed, core_period, rx_period);
    case (test_name)
      "tables": watchdog_ns = 80000.0;
      "resets": watchdog_ns = 100000.0;
      "drops": watchdog_ns = 150000.0;
      "header_cut": watchdog_ns = 60000.0;
      "basic", "errors", "context": watchdog_ns = 150000.0;
      default: watchdog_ns = 250000.0;
    endcase
    case (test_name)
      "basic": test_basic();
      "tables": test_tables();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "backpressure_errors": test_backpressure_errors();
      "drops": test_drops();
      "header_cut": test_header_cut();
      "resync": test_resync();
      "context": test_context();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "reset_sweep": test_reset_sweep();
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
