// TDEC top-level testbench

`timescale 1ns/1ps

module tdec_top_tb;

  localparam int CHANNELS = 4;
  localparam int STREAMS  = 32;
  localparam int ENGINES  = 2;
  localparam int REG_SIZE = 16384;

  localparam logic [31:0] ID_VALUE      = 32'h5444_4543;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000 | ENGINES;

  // Register addresses
  localparam logic [11:0] ID_ADDR            = 12'h000;
  localparam logic [11:0] VERSION_ADDR       = 12'h004;
  localparam logic [11:0] AXI_ERR_COUNT_ADDR = 12'h008;
  localparam logic [11:0] AXI_ERR_RESP_ADDR  = 12'h00C;

  localparam int STREAM_CFG_WORD    = 'h00;
  localparam int STREAM_STATUS_WORD = 'h08;
  localparam int DROP_COUNT_WORD    = 'h10;
  localparam int ERROR_COUNT_WORD   = 'h18;
  localparam int FRAME_COUNT_WORD   = 'h20;
  localparam int CTX_ADDR_WORD      = 'h28;
  localparam int CTX_CMD_WORD       = 'h29;
  localparam int LANE_BAD_WORD      = 'h2A;
  localparam int LANE_CUT_WORD      = 'h2B;
  localparam int PERF_WORD          = 'h2C;
  localparam int CTX_DATA_WORD      = 'h30;

  function automatic logic [11:0] window_addr(input int channel, input int word);
    return 12'h400 + 12'(channel * 'h100) + 12'(word * 4);
  endfunction

  function automatic logic [11:0] base_addr(input int stream);
    return 12'h800 + 12'(stream * 'h10);
  endfunction

  function automatic logic [11:0] pitch_addr(input int stream);
    return 12'h804 + 12'(stream * 'h10);
  endfunction

  function automatic logic [11:0] cfg_addr(input int stream);
    return 12'h808 + 12'(stream * 'h10);
  endfunction

  function automatic logic [11:0] frames_addr(input int stream);
    return 12'h80C + 12'(stream * 'h10);
  endfunction

  // Clocks
  real  core_period = 1.176;
  real  rx_period   = 1.600;
  real  cfg_period  = 10.0;
  real  rx_phase [CHANNELS];
  int   seed = 0;
  string test_name;

  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic rx_clk0  = 1'b0;
  logic rx_clk1  = 1'b0;
  logic rx_clk2  = 1'b0;
  logic rx_clk3  = 1'b0;

  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;
  logic rx_rst0_n  = 1'b0;
  logic rx_rst1_n  = 1'b0;
  logic rx_rst2_n  = 1'b0;
  logic rx_rst3_n  = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.176;
    end
    void'($urandom(seed));
    for (int n = 0; n < CHANNELS; n++) begin
      rx_phase[n] = 0.137 + 0.371 * n + 0.001 * $urandom_range(300);
    end
  end

  initial begin
    #1ps;
    forever begin
      #(core_period / 2.0 * 1ns) core_clk = ~core_clk;
    end
  end

  initial begin
    #3ps;
    forever begin
      #(cfg_period / 2.0 * 1ns) cfg_clk = ~cfg_clk;
    end
  end

  initial begin
    #2ps;
    #(rx_phase[0] * 1ns);
    forever begin
      #(rx_period / 2.0 * 1ns) rx_clk0 = ~rx_clk0;
    end
  end

  initial begin
    #2ps;
    #(rx_phase[1] * 1ns);
    forever begin
      #(rx_period / 2.0 * 1ns) rx_clk1 = ~rx_clk1;
    end
  end

  initial begin
    #2ps;
    #(rx_phase[2] * 1ns);
    forever begin
      #(rx_period / 2.0 * 1ns) rx_clk2 = ~rx_clk2;
    end
  end

  initial begin
    #2ps;
    #(rx_phase[3] * 1ns);
    forever begin
      #(rx_period / 2.0 * 1ns) rx_clk3 = ~rx_clk3;
    end
  end

  longint core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Design
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic [7:0]  lane0_data;
  logic        lane0_valid;
  logic        lane0_sop;
  logic [7:0]  lane1_data;
  logic        lane1_valid;
  logic        lane1_sop;
  logic [7:0]  lane2_data;
  logic        lane2_valid;
  logic        lane2_sop;
  logic [7:0]  lane3_data;
  logic        lane3_valid;
  logic        lane3_sop;

  logic [3:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;

  logic [9:0]   scan_out;

  tdec_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .rx_clk0     (rx_clk0),
    .rx_rst0_n   (rx_rst0_n),
    .lane0_data  (lane0_data),
    .lane0_valid (lane0_valid),
    .lane0_sop   (lane0_sop),
    .rx_clk1     (rx_clk1),
    .rx_rst1_n   (rx_rst1_n),
    .lane1_data  (lane1_data),
    .lane1_valid (lane1_valid),
    .lane1_sop   (lane1_sop),
    .rx_clk2     (rx_clk2),
    .rx_rst2_n   (rx_rst2_n),
    .lane2_data  (lane2_data),
    .lane2_valid (lane2_valid),
    .lane2_sop   (lane2_sop),
    .rx_clk3     (rx_clk3),
    .rx_rst3_n   (rx_rst3_n),
    .lane3_data  (lane3_data),
    .lane3_valid (lane3_valid),
    .lane3_sop   (lane3_sop),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (1'b0),
    .scan_in     (10'h000),
    .scan_out    (scan_out)
  );

  // Testbench units
  top_reg_driver u_regs (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  top_lane_driver u_lane0 (
    .rx_clk (rx_clk0),
    .data   (lane0_data),
    .valid  (lane0_valid),
    .sop    (lane0_sop)
  );

  top_lane_driver u_lane1 (
    .rx_clk (rx_clk1),
    .data   (lane1_data),
    .valid  (lane1_valid),
    .sop    (lane1_sop)
  );

  top_lane_driver u_lane2 (
    .rx_clk (rx_clk2),
    .data   (lane2_data),
    .valid  (lane2_valid),
    .sop    (lane2_sop)
  );

  top_lane_driver u_lane3 (
    .rx_clk (rx_clk3),
    .data   (lane3_data),
    .valid  (lane3_valid),
    .sop    (lane3_sop)
  );

  top_axi_slave #(
    .STREAMS (STREAMS)
  ) u_axi (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready)
  );

  // Results
  int errors = 0;

  function automatic void fail(input string message);
    $display("ERROR: %s (%0t)", message, $time);
    errors++;
  endfunction

  function automatic int total_errors();
    return errors + u_regs.errors + u_axi.errors;
  endfunction

  // Acknowledge must not rise while the core is held in reset
  int   core_reset_cfg_cycles = 0;
  logic reg_ack_before = 1'b0;

  always @(posedge cfg_clk) begin
    core_reset_cfg_cycles <= core_rst_n ? 0 : core_reset_cfg_cycles + 1;
    reg_ack_before        <= reg_ack;
    if (core_reset_cfg_cycles >= 4 && !core_rst_n && reg_ack && !reg_ack_before) begin
      fail("register port acknowledged while the core is in reset");
    end
  end

  // Case data
  string       case_dir;
  logic [47:0] reg_writes [REG_SIZE];
  int          reg_count = 0;
  logic [63:0] expect_entries [STREAMS + 1];
  int          expect_frames [STREAMS];
  int          expect_errors [STREAMS];
  int          expect_drops [STREAMS];
  logic [31:0] stream_base [STREAMS];
  logic [31:0] stream_pitch [STREAMS];
  logic [31:0] stream_cfg [STREAMS];
  bit          stream_used [STREAMS];
  int          lost_frames [STREAMS];
  logic [31:0] lane_status [CHANNELS + 1];
  logic [7:0]  stream_status [STREAMS + 1];
  int          lane_cuts [CHANNELS];
  bit          check_final_image = 1'b1;

  // Load a case's vectors and expectations
  task automatic load_case(input string name);
    case_dir = {"tests/cases/", name};
    $display("load case %s", case_dir);
    u_lane0.load({case_dir, "/lane0.hex"});
    u_lane1.load({case_dir, "/lane1.hex"});
    u_lane2.load({case_dir, "/lane2.hex"});
    u_lane3.load({case_dir, "/lane3.hex"});

    for (int i = 0; i < REG_SIZE; i++) begin
      reg_writes[i] = '1;
    end
    $readmemh({case_dir, "/regs.hex"}, reg_writes);
    reg_count = 0;
    while (reg_count < REG_SIZE && reg_writes[reg_count] !== '1) begin
      reg_count++;
    end

    for (int g = 0; g < STREAMS; g++) begin
      expect_entries[g] = '0;
      stream_base[g]    = '0;
      stream_pitch[g]   = '0;
      stream_cfg[g]     = '0;
      stream_used[g]    = 1'b0;
      lost_frames[g]    = 0;
    end
    $readmemh({case_dir, "/expect.hex"}, expect_entries);
    for (int g = 0; g < STREAMS; g++) begin
      expect_frames[g] = int'(expect_entries[g][63:48]);
      expect_errors[g] = int'(expect_entries[g][47:32]);
      expect_drops[g]  = int'(expect_entries[g][31:16]);
    end

    // Keep the stream settings that the writes leave behind
    for (int i = 0; i < reg_count; i++) begin
      logic [11:0] address;
      logic [31:0] value;
      address = reg_writes[i][43:32];
      value   = reg_writes[i][31:0];
      if (address >= 12'h800 && address < 12'hA00) begin
        int g;
        g = int'(address[8:4]);
        case (address[3:0])
          4'h0: stream_base[g] = value;
          4'h4: stream_pitch[g] = value;
          4'h8: begin
            stream_cfg[g] = value;
            if (value[0]) begin
              stream_used[g] = 1'b1;
            end
          end
          default: ;
        endcase
      end
    end

    // Plan every write from the expected quads and hold the plan to the model's own files
    u_axi.load_image({case_dir, "/mem.hex"});
    u_axi.load_bursts({case_dir, "/bursts.hex"});
    u_axi.load_quads(0, {case_dir, "/quads0.hex"});
    u_axi.load_quads(1, {case_dir, "/quads1.hex"});
    u_axi.load_quads(2, {case_dir, "/quads2.hex"});
    u_axi.load_quads(3, {case_dir, "/quads3.hex"});
    for (int g = 0; g < STREAMS; g++) begin
      plan_stream(g, -1, '0);
    end
    u_axi.check_plan();
    for (int g = 0; g < STREAMS; g++) begin
      if (u_axi.frames_planned[g] != expect_frames[g]) begin
        fail($sformatf("stream %0d: %0d frames planned from the quads, %0d in the expected counters", g,
                       u_axi.frames_planned[g], expect_frames[g]));
      end
    end
    check_final_image = 1'b1;
    for (int n = 0; n < CHANNELS; n++) begin
      lane_status[n] = '0;
      lane_cuts[n]   = 0;
    end
    $readmemh({case_dir, "/lanestat.hex"}, lane_status);
    for (int g = 0; g < STREAMS; g++) begin
      stream_status[g] = '0;
    end
    $readmemh({case_dir, "/status.hex"}, stream_status);
    $display("case %s: %0d register writes, %0d lane entries on lane 0, %0d image beats", name, reg_count,
             u_lane0.length, u_axi.image.size());
  endtask

  // Plan a stream's writes, leaving out one frame or moving later frames to a new base
  function automatic void plan_stream(input int stream, input int skip_frame, input logic [31:0] moved_base);
    logic [31:0] bases [$];
    bases.push_back(stream_base[stream] & 32'hFFFF_FFF0);
    if (moved_base != '0) begin
      bases.push_back(moved_base);
    end
    u_axi.plan_stream(stream, int'(stream_cfg[stream][14:8]), int'(stream_cfg[stream][23:16]), bases,
                      stream_pitch[stream] & 32'h0000_FFF0, skip_frame);
  endfunction

  function automatic int frame_bursts(input int stream, input int frame);
    int count;
    count = 0;
    foreach (u_axi.planned[stream][i]) begin
      if (u_axi.planned[stream][i].frame == frame) begin
        count++;
      end
    end
    return count;
  endfunction

  // Drive resets
  task automatic assert_resets(input bit core, input bit cfg, input logic [3:0] rx);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (cfg) begin
      cfg_rst_n = 1'b0;
    end
    if (rx[0]) begin
      rx_rst0_n = 1'b0;
    end
    if (rx[1]) begin
      rx_rst1_n = 1'b0;
    end
    if (rx[2]) begin
      rx_rst2_n = 1'b0;
    end
    if (rx[3]) begin
      rx_rst3_n = 1'b0;
    end
  endtask

  task automatic release_resets(input bit core, input bit cfg, input logic [3:0] rx);
    if (core) begin
      core_rst_n = 1'b1;
    end
    if (cfg) begin
      cfg_rst_n = 1'b1;
    end
    if (rx[0]) begin
      rx_rst0_n = 1'b1;
    end
    if (rx[1]) begin
      rx_rst1_n = 1'b1;
    end
    if (rx[2]) begin
      rx_rst2_n = 1'b1;
    end
    if (rx[3]) begin
      rx_rst3_n = 1'b1;
    end
  endtask

  task automatic pulse_resets(input bit core, input bit cfg, input logic [3:0] rx, input real width_ns);
    assert_resets(core, cfg, rx);
    #(width_ns * 1ns);
    release_resets(core, cfg, rx);
  endtask

  task automatic power_on_reset();
    assert_resets(1'b1, 1'b1, 4'hF);
    #(100ns);
    release_resets(1'b1, 1'b1, 4'hF);
    repeat (8) @(posedge cfg_clk);
  endtask

  // Wait for a number of cycles of a lane's clock
  task automatic wait_rx(input int lane, input int cycles);
    repeat (cycles) begin
      case (lane)
        0: @(posedge rx_clk0);
        1: @(posedge rx_clk1);
        2: @(posedge rx_clk2);
        default: @(posedge rx_clk3);
      endcase
    end
  endtask

  // Lane control by number
  task automatic lane_restart(input int lane);
    case (lane)
      0: u_lane0.restart();
      1: u_lane1.restart();
      2: u_lane2.restart();
      default: u_lane3.restart();
    endcase
  endtask

  task automatic lanes_restart();
    for (int n = 0; n < CHANNELS; n++) begin
      lane_restart(n);
    end
  endtask

  task automatic lanes_stop_at_boundary();
    fork
      u_lane0.stop_at_boundary();
      u_lane1.stop_at_boundary();
      u_lane2.stop_at_boundary();
      u_lane3.stop_at_boundary();
    join
  endtask

  function automatic bit lanes_finished();
    return u_lane0.finished && u_lane1.finished && u_lane2.finished && u_lane3.finished;
  endfunction

  // Apply the case's register writes
  // Run cfg_clk at 2.5 ns while the case is loaded and while its counters are read back, because these accesses take
  // most of a run's simulation time. The port is a four-phase handshake with synchronizers on both sides, so the
  // clock ratio changes no outcome. +load_cfg_period_ns=10 keeps the signed-off period throughout, for the power run.
  real load_period = 2.5;

  initial begin
    void'($value$plusargs("load_cfg_period_ns=%f", load_period));
  end

  task automatic apply_registers();
    $display("apply %0d register writes, cfg_clk %0.1f ns", reg_count, load_period);
    cfg_period = load_period;
    for (int i = 0; i < reg_count; i++) begin
      u_regs.write(reg_writes[i][43:32], reg_writes[i][31:0]);
    end
    cfg_period = 10.0;
    @(posedge cfg_clk);
    $display("registers applied at core cycle %0d", core_cycle);
  endtask

  // Wait until the lanes are played out and every expected burst has its response
  longint traffic_end = 0;

  function automatic longint progress();
    return longint'(u_axi.aw_count) + longint'(u_axi.w_count) + longint'(u_axi.b_count) + longint'(u_lane0.index)
           + longint'(u_lane1.index) + longint'(u_lane2.index) + longint'(u_lane3.index);
  endfunction

  task automatic wait_traffic(input real limit_us);
    realtime start;
    realtime moved;
    longint last;
    int quiet;
    start = $realtime;
    moved = $realtime;
    last  = progress();
    quiet = 0;
    while (quiet < 200) begin
      @(posedge core_clk);
      if (lanes_finished() && u_axi.bursts_done() && u_axi.idle()) begin
        if (quiet == 0) begin
          traffic_end = core_cycle;
        end
        quiet++;
      end else begin
        quiet = 0;
      end
      if (progress() != last) begin
        last  = progress();
        moved = $realtime;
      end
      if ($realtime - moved > 40us || $realtime - start > limit_us * 1us) begin
        fail($sformatf("traffic stalled after %0.1f us: %0d bursts, %0d beats, %0d responses", ($realtime - start) / 1us,
                       u_axi.aw_count, u_axi.w_count, u_axi.b_count));
        return;
      end
    end
  endtask

  // Compare the counters of every used stream
  task automatic check_counters();
    logic [31:0] value;
    $display("check stream counters, cfg_clk %0.1f ns", load_period);
    cfg_period = load_period;
    for (int g = 0; g < STREAMS; g++) begin
      int channel;
      int stream;
      int frames;
      if (!stream_used[g]) begin
        continue;
      end
      channel = g / 8;
      stream  = g % 8;
      frames  = expect_frames[g] - lost_frames[g];
      u_regs.read(frames_addr(g), value);
      if (value != 32'(frames)) begin
        fail($sformatf("FRAMES[%0d] is %0d, expected %0d", g, value, frames));
      end
      u_regs.read(window_addr(channel, FRAME_COUNT_WORD + stream), value);
      if (value != 32'(frames)) begin
        fail($sformatf("FRAME_COUNT of stream %0d is %0d, expected %0d", g, value, frames));
      end
      u_regs.read(window_addr(channel, ERROR_COUNT_WORD + stream), value);
      if (value != 32'(expect_errors[g])) begin
        fail($sformatf("ERROR_COUNT of stream %0d is %0d, expected %0d", g, value, expect_errors[g]));
      end
      u_regs.read(window_addr(channel, DROP_COUNT_WORD + stream), value);
      if (value != 32'(expect_drops[g])) begin
        fail($sformatf("DROP_COUNT of stream %0d is %0d, expected %0d", g, value, expect_drops[g]));
      end
      u_regs.read(window_addr(channel, STREAM_STATUS_WORD + stream), value);
      if ((value & 32'h5) != (32'(stream_status[g]) & 32'h5)) begin
        fail($sformatf("STREAM_STATUS of stream %0d is %08h, expected %02h under mask 05", g, value,
                       stream_status[g]));
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      int cuts;
      cuts = int'(lane_status[c][15:0]) + lane_cuts[c];
      u_regs.read(window_addr(c, LANE_BAD_WORD), value);
      if (value != 32'(lane_status[c][31:16])) begin
        fail($sformatf("LANE_BAD of channel %0d is %0d, expected %0d", c, value, lane_status[c][31:16]));
      end
      u_regs.read(window_addr(c, LANE_CUT_WORD), value);
      if (value != 32'(cuts)) begin
        fail($sformatf("LANE_CUT of channel %0d is %0d, expected %0d", c, value, cuts));
      end
    end
    cfg_period = 10.0;
    @(posedge cfg_clk);
  endtask

  // Check the frame store and the counters
  task automatic check_results();
    int mismatches;
    $display("check frame store: %0d bursts, %0d beats written", u_axi.aw_count, u_axi.w_count);
    u_axi.report_streams();
    if (check_final_image) begin
      mismatches = u_axi.check_image(10);
      $display("frame store: %0d of %0d beats of the final image differ", mismatches, u_axi.image.size());
    end
    check_counters();
  endtask

  // Read PERF of every engine and print the figures
  task automatic report_figures(input longint cycles);
    logic [31:0] value;
    int symbol_interval;
    int stream_switch;
    symbol_interval = 0;
    stream_switch   = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int e = 0; e < ENGINES; e++) begin
        u_regs.read(window_addr(c, PERF_WORD + e), value);
        $display("channel %0d engine %0d: symbol interval %0d, switch %0d cycles", c, e, value[7:0], value[23:16]);

        // The loop retires at most one symbol every two cycles, and a switch makes four context accesses
        if (value[7:0] != 8'd2) begin
          fail($sformatf("PERF[%0d] of channel %0d gives a symbol interval of %0d in place of 2", e, c, value[7:0]));
        end
        if (value[23:16] < 8'd4 || value[23:16] > 8'd16) begin
          fail($sformatf("PERF[%0d] of channel %0d gives a switch time of %0d, outside 4 to 16", e, c,
                         value[23:16]));
        end
        if (int'(value[7:0]) > symbol_interval) begin
          symbol_interval = int'(value[7:0]);
        end
        if (int'(value[23:16]) > stream_switch) begin
          stream_switch = int'(value[23:16]);
        end
      end
    end
    $display("FIGURE symbol_interval_cycles %0d", symbol_interval);
    $display("FIGURE stream_switch_cycles %0d", stream_switch);
    $display("FIGURE cycles %0d", cycles);

    // Clear PERF of every engine
    for (int c = 0; c < CHANNELS; c++) begin
      for (int e = 0; e < ENGINES; e++) begin
        u_regs.write(window_addr(c, PERF_WORD + e), 32'h0);
        u_regs.expect_value(window_addr(c, PERF_WORD + e), 32'h0, '1,
                            $sformatf("PERF[%0d] of channel %0d after a write", e, c));
      end
    end
  endtask

  // Run a case from reset to its checks
  task automatic run_case(input string name, output longint cycles);
    longint start;
    power_on_reset();
    load_case(name);
    apply_registers();

    // Clear FRAMES of every used stream, which must go on counting after the last clearing write
    for (int g = 0; g < STREAMS; g++) begin
      if (stream_used[g]) begin
        u_regs.write(frames_addr(g), 32'h0);
      end
    end

    start = core_cycle;
    lanes_restart();
    wait_traffic(400.0);
    cycles = traffic_end - start;
    $display("traffic done after %0d core cycles", cycles);
  endtask

  // Tests
  task automatic test_workload();
    longint cycles;
    run_case("top_workload", cycles);
    check_results();
    report_figures(cycles);
  endtask

  task automatic test_mosaic();
    longint cycles;
    int splits;
    run_case("top_mosaic", cycles);
    check_results();

    // Count bursts that stop at a 4 KB boundary inside a segment line
    splits = 0;
    for (int g = 0; g < STREAMS; g++) begin
      for (int i = 0; i + 1 < u_axi.planned[g].size(); i++) begin
        logic [31:0] finish;
        finish = u_axi.planned[g][i].address + 32'(u_axi.planned[g][i].beats * 16);
        if (finish[11:0] == 12'h000 && u_axi.planned[g][i + 1].address == finish) begin
          splits++;
        end
      end
    end
    $display("bursts split at 4 KB: %0d", splits);
    if (splits == 0) begin
      fail("the mosaic case has no burst split at 4 KB");
    end
  endtask

  task automatic test_abort();
    longint cycles;
    int aborted;
    run_case("top_abort", cycles);
    check_results();
    aborted = 0;
    for (int g = 0; g < STREAMS; g++) begin
      aborted += expect_errors[g];
    end
    if (aborted == 0) begin
      fail("the abort case has no decode error");
    end
  endtask

  task automatic test_contention();
    longint cycles;
    u_axi.aw_stall_percent = 40;
    u_axi.w_stall_percent  = 30;
    u_axi.b_stall_percent  = 50;
    u_axi.error_bursts     = '{3, 11};
    u_axi.error_response   = 2'b10;

    // Hold the slave off long enough to stall the assemblers and the channels' quad outputs
    u_axi.hold_every           = 6000;
    u_axi.hold_cycles          = 1500;
    u_axi.hold_response_cycles = 400;
    run_case("top_contention", cycles);
    check_results();
    $display("%0d responses other than OKAY sent", u_axi.error_count);
    if (u_axi.error_count != 2) begin
      fail($sformatf("the case gave %0d error responses in place of 2", u_axi.error_count));
    end
    u_regs.expect_value(AXI_ERR_COUNT_ADDR, 32'(u_axi.error_count), '1, "AXI_ERR_COUNT");
    u_regs.expect_value(AXI_ERR_RESP_ADDR, 32'h2, '1, "AXI_ERR_RESP");
    u_regs.write(AXI_ERR_COUNT_ADDR, 32'h0);
    u_regs.expect_value(AXI_ERR_COUNT_ADDR, 32'd0, '1, "AXI_ERR_COUNT after clearing");
  endtask

  // Dropped packets, malformed and cut headers, clamped coefficients
  task automatic test_faults();
    power_on_reset();
    load_case("top_faults");
    apply_registers();
    lanes_restart();

    // Cut a header of lane 1 after its third byte with the next packet's sop
    #(1us);
    u_lane1.cut_header(4'h2, 3);
    lane_cuts[1] = 1;
    $display("header on lane 1 cut by a sop at %0t", $time);

    wait_traffic(400.0);
    check_results();

    // Clear every count of the used channels by a write
    $display("clear the channel counts");
    for (int c = 1; c < 3; c++) begin
      for (int s = 0; s < 8; s++) begin
        u_regs.write(window_addr(c, DROP_COUNT_WORD + s), 32'h0);
        u_regs.write(window_addr(c, ERROR_COUNT_WORD + s), 32'h0);
        u_regs.write(window_addr(c, FRAME_COUNT_WORD + s), 32'h0);
      end
      u_regs.write(window_addr(c, LANE_BAD_WORD), 32'h0);
      u_regs.write(window_addr(c, LANE_CUT_WORD), 32'h0);
      for (int s = 0; s < 8; s++) begin
        u_regs.expect_value(window_addr(c, DROP_COUNT_WORD + s), 32'h0, '1, "DROP_COUNT after a write");
        u_regs.expect_value(window_addr(c, ERROR_COUNT_WORD + s), 32'h0, '1, "ERROR_COUNT after a write");
        u_regs.expect_value(window_addr(c, FRAME_COUNT_WORD + s), 32'h0, '1, "FRAME_COUNT after a write");
      end
      u_regs.expect_value(window_addr(c, LANE_BAD_WORD), 32'h0, '1, "LANE_BAD after a write");
      u_regs.expect_value(window_addr(c, LANE_CUT_WORD), 32'h0, '1, "LANE_CUT after a write");
    end
  endtask

  // Move BASE of a stream while its first frame is decoded
  task automatic test_frame_switch();
    int stream;
    logic [31:0] new_base;
    stream   = 3;
    new_base = 32'h00F0_0000;
    power_on_reset();
    load_case("top_frame_switch");

    // The first frame keeps the old BASE, the second takes the new one
    plan_stream(stream, -1, new_base);
    check_final_image = 1'b0;

    apply_registers();
    lanes_restart();
    while (u_axi.next_burst[stream] < 1) begin
      @(posedge core_clk);
    end
    $display("BASE[%0d] moves from %08h to %08h after the first burst of its first frame", stream, stream_base[stream],
             new_base);
    u_regs.write(base_addr(stream), new_base);
    if (u_axi.next_burst[stream] >= frame_bursts(stream, 0)) begin
      fail("the first frame ended before BASE was written, so the test proves nothing");
    end
    wait_traffic(400.0);
    check_results();
  endtask

  // Sync loss around a switch of engine 1
  localparam int SWITCH_FIRST_IDLE = 10;
  localparam int SWITCH_LAST_IDLE  = 26;
  localparam int SWITCH_SHIFT      = 4;

  task automatic test_switch_loss();
    int cut_stream;
    int next_stream;
    int passes;
    int slot;
    int bursts;
    realtime anchor;
    cut_stream  = 4;
    next_stream = 5;
    passes      = 2 * (SWITCH_LAST_IDLE - SWITCH_FIRST_IDLE + 1);
    power_on_reset();
    load_case("top_switch_loss");
    if (expect_frames[cut_stream] != passes || expect_frames[next_stream] != passes) begin
      fail($sformatf("case top_switch_loss needs %0d frames on streams %0d and %0d", passes, cut_stream, next_stream));
      return;
    end

    // Stream 4 loses every frame before its end, so it writes nothing
    u_axi.planned[cut_stream].delete();
    u_axi.planned_data[cut_stream].delete();
    lost_frames[cut_stream]   = passes;
    stream_status[cut_stream] = 8'h00;
    check_final_image         = 1'b0;

    // Size one lane slot for the longest packet
    slot = 0;
    for (int frame = 0; frame < passes; frame++) begin
      int size;
      size = u_lane0.packet_size(u_lane0.packet_position(cut_stream, frame));
      slot = size > slot ? size : slot;
      size = u_lane0.packet_size(u_lane0.packet_position(next_stream, frame));
      slot = size > slot ? size : slot;
    end
    apply_registers();

    $display("%0d passes, stream %0d cut %0d to %0d lane cycles after each pair of frames", passes, cut_stream,
             SWITCH_FIRST_IDLE, SWITCH_LAST_IDLE);
    bursts = 0;
    anchor = 0;
    for (int pass = 0; pass < passes; pass++) begin
      int idle;
      int shift;
      int cut_position;
      int next_position;
      string placed;
      realtime start;
      idle          = SWITCH_FIRST_IDLE + pass / 2;
      shift         = pass % 2 == 0 ? 0 : SWITCH_SHIFT;
      placed        = $sformatf("cut %0d lane cycles after the frames at shift %0d", idle, shift);
      cut_position  = u_lane0.packet_position(cut_stream, pass);
      next_position = u_lane0.packet_position(next_stream, pass);

      // Start every pass on one phase of the lane and core clocks, which meet again every 200 core cycles (147 lane
      // cycles). A lane cycle is 1.36 core cycles, so every second pass shifts the lane by 4 lane cycles against that
      // phase, and the loss moves by at most one core cycle a pass.
      if (pass == 0) begin
        @(negedge rx_clk0);
        #(0.1ns);
        anchor = $realtime;
      end else begin
        #(anchor + $ceil(($realtime - anchor) / (200 * core_period)) * 200 * core_period - $realtime);
      end
      #(shift * rx_period * 1ns);

      // Send a frame of each stream, each ending with its slot, for the engine to decode MCU by MCU in turn
      u_lane0.insert_idle(slot - u_lane0.packet_size(cut_position));
      u_lane0.insert_vector_packet(cut_position);
      u_lane0.insert_idle(slot - u_lane0.packet_size(next_position));
      u_lane0.insert_vector_packet(next_position);

      // Cut the next frame start of stream 4 after one payload byte by the sop of a packet for disabled stream 7
      u_lane0.insert_idle(idle);
      u_lane0.insert_beats({10'h300 | 10'(cut_stream), 10'h201, 10'h200, 10'h210, 10'h2A5});
      u_lane0.insert_packet(4'h7, 8'h00, 1, 8'h00);
      lane_cuts[0]++;

      // Wait for the frame of stream 5
      bursts += frame_bursts(next_stream, pass);
      start   = $realtime;
      while (u_axi.next_burst[next_stream] < bursts || !u_lane0.quiet() || !u_axi.idle()) begin
        @(posedge core_clk);
        if ($realtime - start > 4us) begin
          logic [31:0] status;
          u_regs.read(window_addr(0, STREAM_STATUS_WORD + next_stream), status);
          fail($sformatf("pass %0d, %s: frame %0d of stream %0d not written within 4 us, STREAM_STATUS %08h", pass,
                         placed, pass, next_stream, status));
          return;
        end
      end
      $display("pass %0d, %s: frame %0d of stream %0d written (%0t)", pass, placed, pass, next_stream, $time);
    end
    check_results();
  endtask

  // Sync loss on the switch back to a frame's last MCU
  // The cut lands exactly on the cycle in which engine 1 switches back to the last MCU of the first frame of stream 4
  // only with this case's packets, the lane phase of seed 1 and the signed-off core_clk period. A cut one core cycle
  // earlier or later is abandoned correctly, so retune both numbers together after a change to any of these.
  localparam int EXACT_LEAD = 4;
  localparam int EXACT_IDLE = 45;

  task automatic test_switch_loss_exact();
    int cut_stream;
    int other_stream;
    int cut_position;
    int next_position;
    int other_position;
    logic [31:0] count;
    logic [31:0] status;
    realtime start;
    cut_stream   = 4;
    other_stream = 5;
    power_on_reset();
    load_case("top_switch_exact");
    if (expect_frames[cut_stream] != 2 || expect_frames[other_stream] != 1) begin
      fail($sformatf("case top_switch_exact needs 2 frames on stream %0d and 1 on stream %0d", cut_stream,
                     other_stream));
      return;
    end

    // Plan and count only the second frame of stream 4
    plan_stream(cut_stream, 0, '0);
    lost_frames[cut_stream] = 1;
    cut_position   = u_lane0.packet_position(cut_stream, 0);
    next_position  = u_lane0.packet_position(cut_stream, 1);
    other_position = u_lane0.packet_position(other_stream, 0);
    apply_registers();

    // Start on a fixed phase of the lane and core clocks
    @(negedge rx_clk0);
    #(0.1ns);
    #(EXACT_LEAD * rx_period * 1ns);

    // Send stream 5 ahead of stream 4, so that the engine takes one MCU of each in turn
    u_lane0.insert_vector_packet(other_position);
    u_lane0.insert_vector_packet(cut_position);

    // Cut the next frame start of stream 4 after one payload byte by the sop of a packet for disabled stream 7
    u_lane0.insert_idle(EXACT_IDLE);
    u_lane0.insert_beats({10'h300 | 10'(cut_stream), 10'h201, 10'h200, 10'h210, 10'h2A5});
    u_lane0.insert_packet(4'h7, 8'h00, 1, 8'h00);
    lane_cuts[0]++;
    $display("stream %0d cut %0d lane cycles after its first frame", cut_stream, EXACT_IDLE);

    // Wait for the frame of stream 5
    start = $realtime;
    while (u_axi.next_burst[other_stream] < u_axi.planned[other_stream].size() || !u_lane0.quiet()
           || !u_axi.idle()) begin
      @(posedge core_clk);
      if ($realtime - start > 2us) begin
        fail($sformatf("frame 0 of stream %0d not written within 2 us", other_stream));
        return;
      end
    end
    $display("frame 0 of stream %0d written (%0t)", other_stream, $time);

    // Check that the abandoned frame is not counted
    u_regs.read(window_addr(0, FRAME_COUNT_WORD + cut_stream), count);
    $display("FRAME_COUNT of stream %0d is %0d after the cut", cut_stream, count);
    if (count != 0) begin
      fail($sformatf("FRAME_COUNT of stream %0d is %0d after its frame was cut on the switch back, expected 0",
                     cut_stream, count));
    end

    // Send the next frame of stream 4, which must be decoded and written
    u_lane0.insert_vector_packet(next_position);
    start = $realtime;
    while (u_axi.next_burst[cut_stream] < u_axi.planned[cut_stream].size() || !u_lane0.quiet()
           || !u_axi.idle()) begin
      @(posedge core_clk);
      if ($realtime - start > 1us) begin
        u_regs.read(window_addr(0, FRAME_COUNT_WORD + cut_stream), count);
        u_regs.read(window_addr(0, STREAM_STATUS_WORD + cut_stream), status);
        fail($sformatf("frame 1 of stream %0d not written within 1 us, FRAME_COUNT %0d, STREAM_STATUS %08h",
                       cut_stream, count, status));
        break;
      end
    end
    $display("frame 1 of stream %0d sent after the cut, %0d of %0d bursts written (%0t)", cut_stream,
             u_axi.next_burst[cut_stream], u_axi.planned[cut_stream].size(), $time);
    check_results();
  endtask

  // Send a probe packet on every lane in the first cycle after a reset
  task automatic probe_lanes(input logic [3:0] lanes, input logic [3:0] stream);
    if (lanes[0]) begin
      u_lane0.skip_to_packet();
      u_lane0.insert_packet(stream, 8'h00, 16, 8'hFF);
    end
    if (lanes[1]) begin
      u_lane1.skip_to_packet();
      u_lane1.insert_packet(stream, 8'h00, 16, 8'hFF);
    end
    if (lanes[2]) begin
      u_lane2.skip_to_packet();
      u_lane2.insert_packet(stream, 8'h00, 16, 8'hFF);
    end
    if (lanes[3]) begin
      u_lane3.skip_to_packet();
      u_lane3.insert_packet(stream, 8'h00, 16, 8'hFF);
    end
  endtask

  // Write a register in the first cfg_clk cycle after a reset and read it back
  task automatic first_cycle_access(input int stream);
    logic [31:0] value;
    u_regs.write(base_addr(stream), stream_base[stream]);
    u_regs.read(base_addr(stream), value);
    if (value != (stream_base[stream] & 32'hFFFF_FFF0)) begin
      fail($sformatf("BASE[%0d] written in the first cycle after reset reads %08h, expected %08h", stream, value,
                     stream_base[stream]));
    end
  endtask

  // Recover from a core reset: check the lanes, then program and replay the case
  task automatic replay_after_core_reset();
    logic [31:0] value;
    u_axi.restart_streams();
    #(2us);
    lanes_stop_at_boundary();
    #(200ns);
    for (int c = 0; c < CHANNELS; c++) begin
      u_regs.read(window_addr(c, LANE_BAD_WORD), value);
      if (value != 0) begin
        fail($sformatf("LANE_BAD of channel %0d is %0d after the core reset", c, value));
      end
      u_regs.read(window_addr(c, LANE_CUT_WORD), value);
      if (value != 0) begin
        fail($sformatf("LANE_CUT of channel %0d is %0d after the core reset", c, value));
      end
    end
    for (int g = 0; g < STREAMS; g++) begin
      u_regs.read(frames_addr(g), value);
      if (value != 0) begin
        fail($sformatf("FRAMES[%0d] is %0d after the core reset", g, value));
      end
    end
    $display("replay the case after the core reset");
    apply_registers();
    u_axi.restart_streams();
    lanes_restart();
    wait_traffic(400.0);
  endtask

  // Choose a used stream of a channel that has at least three frames
  function automatic int pick_stream(input int channel);
    for (int s = 0; s < 8; s++) begin
      if (stream_used[channel * 8 + s] && expect_frames[channel * 8 + s] >= 3) begin
        return channel * 8 + s;
      end
    end
    return -1;
  endfunction

  function automatic int first_used_stream();
    for (int g = 0; g < STREAMS; g++) begin
      if (stream_used[g]) begin
        return g;
      end
    end
    return 0;
  endfunction

  // Wait, after the edge's updates, until a burst has data beats both taken and still to come
  task automatic wait_mid_burst(input int burst);
    forever begin
      @(posedge core_clk);
      #(core_period * 0.1 * 1ns);
      if (u_axi.aw_count >= burst && u_axi.open_bursts.size() > 0 && u_axi.open_bursts[0].received > 0
          && u_axi.open_bursts[0].received < u_axi.open_bursts[0].beats - 1) begin
        return;
      end
    end
  endtask

  task automatic test_core_reset();
    int burst;
    int stream;
    power_on_reset();
    load_case("top_reset");
    apply_registers();
    lanes_restart();

    // Cut a burst in its middle
    burst = 2 + seed % 7;
    wait_mid_burst(burst);
    #(core_period * 0.001 * $urandom_range(800) * 1ns);
    $display("core reset in burst %0d after beat %0d of %0d (%0t)", u_axi.aw_count, u_axi.open_bursts[0].received,
             u_axi.open_bursts[0].beats, $time);
    pulse_resets(1'b1, 1'b0, 4'h0, 50.0);

    stream = first_used_stream();
    fork
      first_cycle_access(stream);
      probe_lanes(4'hF, 4'h0);
    join
    replay_after_core_reset();
    check_results();
  endtask

  task automatic test_reset_all();
    int stream;
    real start_us;
    power_on_reset();
    load_case("top_reset");
    apply_registers();
    lanes_restart();

    // Hit every domain at once from a random point of the traffic
    start_us = 0.5 + 0.01 * $urandom_range(800);
    #(start_us * 1us);
    $display("all resets for 50 ns at %0t, %0d bursts so far", $time, u_axi.aw_count);
    pulse_resets(1'b1, 1'b1, 4'hF, 50.0);

    stream = first_used_stream();
    fork
      first_cycle_access(stream);
      probe_lanes(4'hF, 4'h0);
    join
    replay_after_core_reset();
    check_results();
  endtask

  task automatic test_lane_reset();
    int lane;
    int stream;
    int local_stream;
    int position;
    int cut_offset;
    logic [15:0] cut_header;
    power_on_reset();
    load_case("top_reset");
    apply_registers();

    // Pick a lane by seed, one of its streams and the start of that stream's second frame
    begin
      int lanes [$];
      for (int c = 0; c < CHANNELS; c++) begin
        if (pick_stream(c) >= 0) begin
          lanes.push_back(c);
        end
      end
      if (lanes.size() == 0) begin
        fail("case top_reset has no stream of three frames");
        return;
      end
      lane = lanes[seed % lanes.size()];
    end
    stream = pick_stream(lane);
    local_stream = stream % 8;
    case (lane)
      0: position = u_lane0.second_frame_start(local_stream);
      1: position = u_lane1.second_frame_start(local_stream);
      2: position = u_lane2.second_frame_start(local_stream);
      default: position = u_lane3.second_frame_start(local_stream);
    endcase
    if (position < 0) begin
      fail($sformatf("no second frame start of stream %0d on lane %0d", stream, lane));
      return;
    end

    // The cut frame-start packet loses the stream's second frame
    lost_frames[stream] = 1;
    plan_stream(stream, 1, '0);

    // Hold the lane before that packet until the first frame is written out
    lanes_restart();
    case (lane)
      0: u_lane0.pause_before(position);
      1: u_lane1.pause_before(position);
      2: u_lane2.pause_before(position);
      default: u_lane3.pause_before(position);
    endcase
    while (u_axi.next_burst[stream] < frame_bursts(stream, 0)) begin
      @(posedge core_clk);
    end
    #(200ns);

    // Reset the lane alone in the middle of the packet
    cut_offset = 4 + seed % 9;
    case (lane)
      0: u_lane0.resume_until(cut_offset);
      1: u_lane1.resume_until(cut_offset);
      2: u_lane2.resume_until(cut_offset);
      default: u_lane3.resume_until(cut_offset);
    endcase
    #(rx_period * 0.25 * 1ns);
    $display("lane %0d reset at byte %0d of a frame-start packet of stream %0d (%0t)", lane, cut_offset, stream, $time);
    case (lane)
      0: cut_header = {u_lane0.packet_flags, 4'h0, u_lane0.packet_stream};
      1: cut_header = {u_lane1.packet_flags, 4'h0, u_lane1.packet_stream};
      2: cut_header = {u_lane2.packet_flags, 4'h0, u_lane2.packet_stream};
      default: cut_header = {u_lane3.packet_flags, 4'h0, u_lane3.packet_stream};
    endcase
    if (cut_header[3:0] != 4'(local_stream) || !cut_header[8]) begin
      fail($sformatf("the lane was cut in a packet with header %04h, not a frame start of stream %0d", cut_header,
                     local_stream));
    end
    pulse_resets(1'b0, 1'b0, 4'(1 << lane), 50.0);

    // Send a packet and a register write in the first cycle after the reset; the stream is out of sync and drops
    // the packet whether or not the lane has been taken up again
    fork
      probe_lanes(4'(1 << lane), 4'(local_stream));
      first_cycle_access(stream);
    join
    lane_cuts[lane] = 1;

    wait_traffic(400.0);
    check_results();
  endtask

  task automatic test_cfg_reset();
    int stream;
    power_on_reset();
    load_case("top_reset");
    apply_registers();
    lanes_restart();
    stream = first_used_stream();

    // Cut a register access in each of its cycles
    for (int offset = 0; offset < 8; offset++) begin
      bit done;
      logic [31:0] unused;
      fork
        u_regs.access(1'b1, base_addr(stream), stream_base[stream], unused, done);
        begin
          while (!reg_req) begin
            @(posedge cfg_clk);
          end
          repeat (offset) @(posedge cfg_clk);
          #(cfg_period * 0.01 * $urandom_range(99) * 1ns);
          pulse_resets(1'b0, 1'b1, 4'h0, 50.0);
        end
      join
      u_regs.expect_value(ID_ADDR, ID_VALUE, '1, "ID in the first cycle after a cfg reset");
      #(0.01 * $urandom_range(300) * 1us);
    end
    $display("8 cfg resets across register writes done at %0t, %0d bursts so far", $time, u_axi.aw_count);

    wait_traffic(400.0);
    check_results();

    // Registers keep their values through a cfg reset
    for (int g = 0; g < STREAMS; g++) begin
      if (!stream_used[g]) begin
        continue;
      end
      u_regs.expect_value(base_addr(g), stream_base[g], 32'hFFFF_FFF0, $sformatf("BASE[%0d]", g));
      u_regs.expect_value(pitch_addr(g), stream_pitch[g], 32'h0000_FFF0, $sformatf("PITCH[%0d]", g));
      u_regs.expect_value(cfg_addr(g), stream_cfg[g], 32'h00FF_7F01, $sformatf("CFG[%0d]", g));
    end
  endtask

  // Register map
  task automatic test_regmap();
    logic [31:0] value;
    logic [11:0] unnamed [8];
    int stream;
    int channel;
    power_on_reset();
    for (int g = 0; g < STREAMS; g++) begin
      stream_base[g] = 32'h0010_0000 * g;
    end

    $display("identity and reset values");
    u_regs.expect_value(ID_ADDR, ID_VALUE, '1, "ID");
    u_regs.expect_value(VERSION_ADDR, VERSION_VALUE, '1, "VERSION");
    u_regs.expect_value(AXI_ERR_COUNT_ADDR, 32'h0, '1, "AXI_ERR_COUNT");
    u_regs.expect_value(AXI_ERR_RESP_ADDR, 32'h0, '1, "AXI_ERR_RESP");
    for (int c = 0; c < CHANNELS; c++) begin
      u_regs.expect_value(window_addr(c, LANE_BAD_WORD), 32'h0, '1, "LANE_BAD");
      u_regs.expect_value(window_addr(c, LANE_CUT_WORD), 32'h0, '1, "LANE_CUT");
      u_regs.expect_value(window_addr(c, PERF_WORD), 32'h0, '1, "PERF[0]");
      u_regs.expect_value(window_addr(c, PERF_WORD + 1), 32'h0, '1, "PERF[1]");
      u_regs.expect_value(window_addr(c, STREAM_STATUS_WORD + c), 32'h0, '1, "STREAM_STATUS");
    end

    $display("read-only registers and unnamed addresses");
    u_regs.write(ID_ADDR, 32'h0);
    u_regs.write(VERSION_ADDR, 32'h0);
    u_regs.write(AXI_ERR_RESP_ADDR, 32'h3);
    u_regs.expect_value(ID_ADDR, ID_VALUE, '1, "ID after a write");
    u_regs.expect_value(VERSION_ADDR, VERSION_VALUE, '1, "VERSION after a write");
    u_regs.expect_value(AXI_ERR_RESP_ADDR, 32'h0, '1, "AXI_ERR_RESP after a write");
    unnamed = '{12'h010, 12'h014, 12'h100, 12'h3FC, 12'h4E0, 12'h5FC, 12'hA00, 12'hFFC};
    foreach (unnamed[i]) begin
      u_regs.write(unnamed[i], 32'hFFFF_FFFF);
      u_regs.expect_value(unnamed[i], 32'h0, '1, $sformatf("unnamed address %03h", unnamed[i]));
    end
    u_regs.expect_value(12'h001, 32'h0, '1, "unaligned address 001");
    u_regs.write(base_addr(2) + 12'h2, 32'hFFFF_FFFF);
    u_regs.expect_value(base_addr(2) + 12'h2, 32'h0, '1, "unaligned address inside BASE[2]");
    u_regs.expect_value(base_addr(2), 32'h0, '1, "BASE[2] after an unaligned write");

    $display("stream registers");
    for (int i = 0; i < 4; i++) begin
      stream = i * 9 + (i == 3 ? 4 : 0);
      u_regs.write(base_addr(stream), 32'hFFFF_FFFF);
      u_regs.expect_value(base_addr(stream), 32'hFFFF_FFF0, '1, $sformatf("BASE[%0d]", stream));
      u_regs.write(pitch_addr(stream), 32'hFFFF_FFFF);
      u_regs.expect_value(pitch_addr(stream), 32'h0000_FFF0, '1, $sformatf("PITCH[%0d]", stream));
      u_regs.write(base_addr(stream), 32'h1234_5678);
      u_regs.expect_value(base_addr(stream), 32'h1234_5670, '1, $sformatf("BASE[%0d]", stream));
      u_regs.expect_value(frames_addr(stream), 32'h0, '1, $sformatf("FRAMES[%0d]", stream));
      u_regs.write(frames_addr(stream), 32'hFFFF_FFFF);
      u_regs.expect_value(frames_addr(stream), 32'h0, '1, $sformatf("FRAMES[%0d] after a write", stream));
    end

    $display("CFG keeps W and H while the stream is enabled");
    stream  = 13;
    channel = stream / 8;
    u_regs.write(cfg_addr(stream), 32'hFFFF_FFFE);
    u_regs.expect_value(cfg_addr(stream), 32'h00FF_7F00, '1, "CFG with reserved bits");
    u_regs.write(cfg_addr(stream), 32'h0003_0400);
    u_regs.expect_value(cfg_addr(stream), 32'h0003_0400, '1, "CFG disabled");
    u_regs.write(cfg_addr(stream), 32'h0003_0401);
    u_regs.expect_value(cfg_addr(stream), 32'h0003_0401, '1, "CFG enabled");
    u_regs.expect_value(window_addr(channel, STREAM_CFG_WORD + stream % 8), 32'h0003_0401, '1, "STREAM_CFG enabled");
    u_regs.write(cfg_addr(stream), 32'h0005_0601);
    u_regs.expect_value(cfg_addr(stream), 32'h0003_0401, '1, "CFG after a W/H change while enabled");
    u_regs.expect_value(window_addr(channel, STREAM_CFG_WORD + stream % 8), 32'h0003_0401, '1,
                        "STREAM_CFG after a W/H change while enabled");
    u_regs.write(cfg_addr(stream), 32'h0005_0600);
    u_regs.expect_value(cfg_addr(stream), 32'h0003_0400, '1, "CFG disabled by a write that also changes W/H");
    u_regs.expect_value(window_addr(channel, STREAM_CFG_WORD + stream % 8), 32'h0003_0400, '1,
                        "STREAM_CFG disabled by a write that also changes W/H");
    u_regs.write(cfg_addr(stream), 32'h0005_0600);
    u_regs.expect_value(cfg_addr(stream), 32'h0005_0600, '1, "CFG W/H change while disabled");
    u_regs.expect_value(window_addr(channel, STREAM_CFG_WORD + stream % 8), 32'h0005_0600, '1,
                        "STREAM_CFG W/H change while disabled");

    $display("window writes to STREAM_CFG are ignored");
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < 8; s++) begin
        u_regs.write(window_addr(c, STREAM_CFG_WORD + s), 32'h0002_0201);
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < 8; s++) begin
        value = (c * 8 + s == 13) ? 32'h0005_0600 : 32'h0;
        u_regs.expect_value(window_addr(c, STREAM_CFG_WORD + s), value, '1,
                            $sformatf("STREAM_CFG %0d after a window write", c * 8 + s));
        u_regs.expect_value(cfg_addr(c * 8 + s), value, '1, $sformatf("CFG[%0d] after a window write", c * 8 + s));
      end
      u_regs.write(window_addr(c, 'h38), 32'hFFFF_FFFF);
      u_regs.expect_value(window_addr(c, 'h38), 32'h0, '1, "unnamed window word 0x38");
    end

    $display("context window");
    stream  = 21;
    channel = stream / 8;
    for (int i = 0; i < 8; i++) begin
      u_regs.write(window_addr(channel, CTX_DATA_WORD + i), 32'hA5A5_0000 + 32'(i * 'h1111));
    end
    u_regs.write(window_addr(channel, CTX_ADDR_WORD), 32'((stream % 8) << 4) | 32'd13);
    u_regs.write(window_addr(channel, CTX_CMD_WORD), 32'h1);
    wait_context(channel);
    u_regs.expect_value(window_addr(channel, CTX_CMD_WORD), 32'h0, 32'h3, "CTX_CMD after a commit");
    for (int i = 0; i < 8; i++) begin
      u_regs.write(window_addr(channel, CTX_DATA_WORD + i), 32'h0);
    end
    u_regs.write(window_addr(channel, CTX_CMD_WORD), 32'h2);
    wait_context(channel);
    for (int i = 0; i < 8; i++) begin
      u_regs.expect_value(window_addr(channel, CTX_DATA_WORD + i), 32'hA5A5_0000 + 32'(i * 'h1111), '1,
                          $sformatf("CTX_DATA[%0d] after a load", i));
    end
    u_regs.write(cfg_addr(stream), 32'h0001_0201);
    for (int i = 0; i < 8; i++) begin
      u_regs.write(window_addr(channel, CTX_DATA_WORD + i), 32'h5A5A_5A5A);
    end
    u_regs.write(window_addr(channel, CTX_CMD_WORD), 32'h1);
    wait_context(channel);
    u_regs.expect_value(window_addr(channel, CTX_CMD_WORD), 32'h2, 32'h3, "CTX_CMD after a refused commit");
    u_regs.expect_value(window_addr(channel, CTX_DATA_WORD + 5), 32'h5A5A_5A5A, '1,
                        "CTX_DATA[5] after a refused commit");
    u_regs.write(window_addr(channel, CTX_CMD_WORD), 32'h2);
    wait_context(channel);
    u_regs.expect_value(window_addr(channel, CTX_DATA_WORD + 3), 32'hA5A5_3333, '1,
                        "CTX_DATA[3] after a refused commit");
    u_regs.write(cfg_addr(stream), 32'h0001_0200);

    reset_sweeps();
    scan_capture();
  endtask

  // Take the first byte of a malformed header on every lane with a single scan_clk edge in scan mode, and the rest
  // on the lane clocks, so that each channel counts the header in LANE_BAD only if its lane side ran on scan_clk.
  // The core and cfg_clk domains take that edge too, so the port and the lanes are idle around it. The run has
  // one scan_clk edge only, because the design description gives that clock no period.
  task automatic scan_capture();
    logic [31:0] counted [CHANNELS];
    logic [9:0] rest [$];
    for (int c = 0; c < CHANNELS; c++) begin
      u_regs.read(window_addr(c, LANE_BAD_WORD), counted[c]);
    end
    wait_rx(1, 4);
    #(0.2ns);
    scan_mode = 1'b1;
    u_lane0.held = 1'b1;
    u_lane1.held = 1'b1;
    u_lane2.held = 1'b1;
    u_lane3.held = 1'b1;
    #(0.1ns);
    u_lane0.drive(10'h309);
    u_lane1.drive(10'h309);
    u_lane2.drive(10'h309);
    u_lane3.drive(10'h309);
    #(0.1ns);
    scan_clk = 1'b1;
    #(0.1ns);
    u_lane0.drive(10'h000);
    u_lane1.drive(10'h000);
    u_lane2.drive(10'h000);
    u_lane3.drive(10'h000);
    #(0.2ns);
    scan_mode = 1'b0;
    u_lane0.held = 1'b0;
    u_lane1.held = 1'b0;
    u_lane2.held = 1'b0;
    u_lane3.held = 1'b0;
    $display("header byte of stream 9 sent on every lane on one scan_clk edge in scan mode (%0t)", $time);

    // Finish the headers on the lane clocks
    rest = {10'h200, 10'h200, 10'h210};
    u_lane0.insert_beats(rest);
    u_lane1.insert_beats(rest);
    u_lane2.insert_beats(rest);
    u_lane3.insert_beats(rest);
    #(20ns);
    scan_clk = 1'b0;
    #(100ns);
    for (int c = 0; c < CHANNELS; c++) begin
      u_regs.expect_value(window_addr(c, LANE_BAD_WORD), counted[c] + 32'd1, '1,
                          $sformatf("LANE_BAD of channel %0d after a header started in scan mode", c));
    end
  endtask

  task automatic wait_context(input int channel);
    logic [31:0] value;
    for (int i = 0; i < 20; i++) begin
      u_regs.read(window_addr(channel, CTX_CMD_WORD), value);
      if (!value[0]) begin
        return;
      end
    end
    fail($sformatf("CTX_CMD of channel %0d stays busy", channel));
  endtask

  // Resets across a register transfer
  task automatic reset_sweeps();
    logic [31:0] value;
    $display("core reset in each cycle of a register write");
    for (int offset = 0; offset < 64; offset += 3) begin
      bit done;
      logic [31:0] unused;
      logic [31:0] written;
      written = 32'h0000_1000 + 32'(offset << 4);
      fork
        u_regs.access(1'b1, base_addr(5), written, unused, done);
        begin
          while (!reg_req) begin
            @(posedge core_clk);
          end
          repeat (offset) @(posedge core_clk);
          #(core_period * 0.01 * $urandom_range(99) * 1ns);
          pulse_resets(1'b1, 1'b0, 4'h0, 50.0);
        end
      join
      if (!done) begin
        fail($sformatf("write cut by a core reset %0d cycles after its request never completed", offset));
      end
      u_regs.read(base_addr(5), value);
      if (value != 32'h0 && value != written) begin
        fail($sformatf("BASE[5] is %08h after a core reset %0d cycles into its write", value, offset));
      end
      u_regs.expect_value(ID_ADDR, ID_VALUE, '1, "ID after a core reset");
    end

    $display("register write during a core reset");
    fork
      pulse_resets(1'b1, 1'b0, 4'h0, 300.0);
      begin
        #(100ns);
        u_regs.write(base_addr(6), 32'h0000_ABC0);
      end
    join
    u_regs.expect_value(base_addr(6), 32'h0000_ABC0, '1, "BASE[6] written during a core reset");

    $display("core reset right after a PITCH write clears the stream registers");
    u_regs.write(base_addr(9), 32'h0004_5670);
    u_regs.write(cfg_addr(9), 32'h0002_0200);
    u_regs.write(pitch_addr(9), 32'h0000_0F00);
    pulse_resets(1'b1, 1'b0, 4'h0, 50.0);
    repeat (2) @(posedge cfg_clk);
    u_regs.expect_value(pitch_addr(9), 32'h0, '1, "PITCH[9] after a core reset");
    u_regs.expect_value(base_addr(9), 32'h0, '1, "BASE[9] after a core reset");
    u_regs.expect_value(cfg_addr(9), 32'h0, '1, "CFG[9] after a core reset");

    $display("register write in the first cycle after a core reset");
    pulse_resets(1'b1, 1'b0, 4'h0, 50.0);
    u_regs.write(base_addr(7), 32'h0000_DEF0);
    u_regs.expect_value(base_addr(7), 32'h0000_DEF0, '1, "BASE[7] written in the first cycle after a core reset");

    $display("cfg reset in each cycle of a register write");
    for (int offset = 0; offset < 10; offset++) begin
      bit done;
      logic [31:0] unused;
      logic [31:0] previous;
      logic [31:0] written;
      u_regs.read(base_addr(8), previous);
      written = 32'h0000_2000 + 32'(offset << 4);
      fork
        u_regs.access(1'b1, base_addr(8), written, unused, done);
        begin
          while (!reg_req) begin
            @(posedge cfg_clk);
          end
          repeat (offset) @(posedge cfg_clk);
          #(cfg_period * 0.01 * $urandom_range(99) * 1ns);
          pulse_resets(1'b0, 1'b1, 4'h0, 50.0);
        end
      join
      u_regs.expect_value(ID_ADDR, ID_VALUE, '1, "ID in the first cycle after a cfg reset");
      u_regs.read(base_addr(8), value);
      if (value != previous && value != written) begin
        fail($sformatf("BASE[8] is %08h after a cfg reset %0d cycles into its write", value, offset));
      end
    end
  endtask

  // Run the selected test under a watchdog
  real timeout_us = 1000.0;

  // Stop early once the failure is plain
  initial begin
    forever begin
      #(1us);
      if (total_errors() >= 40) begin
        $display("ERROR: stopping after %0d errors in test %s", total_errors(), test_name);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin
    #0;
    void'($value$plusargs("timeout_us=%f", timeout_us));
    #(timeout_us * 1us);
    $display("ERROR: watchdog expired after %0.1f us in test %s", timeout_us, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #0;
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload":   test_workload();
      "mosaic":     test_mosaic();
      "abort":      test_abort();
      "contention": test_contention();
      "core_reset": test_core_reset();
      "lane_reset": test_lane_reset();
      "cfg_reset":  test_cfg_reset();
      "reset_all":  test_reset_all();
      "regmap":     test_regmap();
      "frame_switch": test_frame_switch();
      "faults":     test_faults();
      "switch_loss": test_switch_loss();
      "switch_loss_exact": test_switch_loss_exact();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d register accesses, %0d bursts, %0d beats", u_regs.accesses, u_axi.aw_count, u_axi.w_count);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
