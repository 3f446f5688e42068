diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -91,7 +91,7 @@
       "+test=abort",
       "+test=faults",
       "+test=frame_switch",
-      "+test=switch_loss",
+      "+test=switch_loss,switch_loss_exact +seed=1",
       "+test=contention +seed=1",
       "+test=core_reset +seed=1",
       "+test=lane_reset +seed=2",
diff -ruN a/designs/tdec_chan.json b/designs/tdec_chan.json
--- a/designs/tdec_chan.json
+++ b/designs/tdec_chan.json
@@ -49,7 +49,7 @@
       "+test=tables",
       "+test=errors",
       "+test=drops",
-      "+test=resync",
+      "+test=resync,switch_loss",
       "+test=context",
       "+test=resets",
       "+test=reset_min +seed=1",
diff -ruN a/tb/chan/tdec_chan_tb.sv b/tb/chan/tdec_chan_tb.sv
--- a/tb/chan/tdec_chan_tb.sv
+++ b/tb/chan/tdec_chan_tb.sv
@@ -176,7 +176,7 @@
 
   assign in_reset = (!core_rst_n && core_low_edges >= 2) || (core_rst_n && core_high_edges <= 3);
 
-  // Watchdog, set by each test to about twice its length
+  // Watchdog, set from the tests' lengths
   real watchdog_ns = 400000.0;
 
   initial begin
@@ -1703,6 +1703,427 @@
     $display("first-cycle probe taken after %0d of %0d lane resets", seen, steps);
   endtask
 
+  // Sync loss on the switch back to a saved frame
+
+  // Stream 4 holds a frame of two rows open while stream 5 takes the engine. The round-robin then picks
+  // stream 5 ahead of stream 7 only when the engine last served stream 4.
+  localparam int LOSS_STREAM = 4;
+  localparam int AWAY_STREAM = 5;
+  localparam int PROBE_STREAM = 7;
+  localparam int CUT_STREAM = 3;
+
+  // Lane cycles between the frames and the cut, and core cycles from the start of a pass to the row credit of
+  // the anchor pass. Both leave stream 5 decoded well before the loss.
+  localparam int LOSS_GAP = 600;
+  localparam int ANCHOR_CREDIT = 1200;
+
+  // Core cycles by which the first quad of a row lags its credit more than an abort quad lags the loss
+  localparam int QUAD_LEAD = 15;
+  localparam int SWITCH_MARGIN = 8;
+
+  // Frame 0 of streams 4, 5 and 7 as lane words and quads
+  logic [15:0] switch_words [$];
+  logic [55:0] switch_quads [$];
+  int words_first [3];
+  int words_count [3];
+  int quads_first [3];
+  int quads_count [3];
+  int switch_streams [3] = '{LOSS_STREAM, AWAY_STREAM, PROBE_STREAM};
+  int switch_frames [3];
+
+  function automatic logic [55:0] frame_quad(input int slot, input int i);
+    return switch_quads[quads_first[slot] + i];
+  endfunction
+
+  task automatic queue_frame(input int slot, inout logic [15:0] words [$]);
+    for (int i = 0; i < words_count[slot]; i++) begin
+      words.push_back(switch_words[words_first[slot] + i]);
+    end
+  endtask
+
+  // Observations of a pass, in core cycles from its start
+  realtime switch_origin = -1.0;
+  longint pass_start;
+  int pass_row = 0;
+  int pass_row_at = -1;
+  int pass_abort_at = -1;
+  int pass_away_done = -1;
+  logic pass_after = 1'b0;
+
+  // Start a pass on the phase of the lane and core clocks that the first pass had
+  task automatic switch_align();
+    longint core_ps;
+    longint rx_ps;
+    longint a;
+    longint b;
+    longint swap;
+    realtime period;
+    core_ps = longint'(core_period * 1000.0);
+    rx_ps = longint'(rx_period * 1000.0);
+    a = core_ps;
+    b = rx_ps;
+    while (b != 0) begin
+      swap = a % b;
+      a = b;
+      b = swap;
+    end
+    period = (core_ps / a * rx_ps) / 1000.0;
+    if (switch_origin < 0.0) begin
+      @(negedge rx_clk);
+      #0.1;
+      switch_origin = $realtime;
+    end else begin
+      #(switch_origin + $ceil(($realtime - switch_origin) / period - 1.0e-6) * period - $realtime);
+    end
+    pass_start = u_quads.cycle;
+  endtask
+
+  // Wait for a core cycle of the pass at a rising edge, so that a credit set then goes out on that cycle
+  task automatic wait_pass_cycle(input int cycle);
+    while (u_quads.cycle < pass_start + cycle - 1) begin
+      @(posedge core_clk);
+    end
+  endtask
+
+  task automatic give_credit(input int s);
+    @(posedge core_clk);
+    u_quads.credit_give[s] = 1'b1;
+  endtask
+
+  // Compare the quads of a stream from an index with a whole frame
+  task automatic expect_quads(input int s, input int first, input int slot, input string what);
+    for (int i = 0; i < quads_count[slot]; i++) begin
+      if (first + i >= u_quads.received[s].size()) begin
+        fail($sformatf("%s: stream %0d sent %0d of %0d quads", what, s, i, quads_count[slot]));
+        return;
+      end
+      if (u_quads.received[s][first + i] !== frame_quad(slot, i)) begin
+        fail($sformatf("%s: stream %0d quad %0d is %s, expected %s", what, s, i,
+                       u_quads.describe(u_quads.received[s][first + i]), u_quads.describe(frame_quad(slot, i))));
+        return;
+      end
+    end
+  endtask
+
+  task automatic expect_frame_count(input int slot, input string what);
+    csr_expect(FRAME_COUNT + 6'(switch_streams[slot]), 32'(switch_frames[slot]),
+               $sformatf("%s: FRAME_COUNT[%0d]", what, switch_streams[slot]));
+  endtask
+
+  // Send the frames of streams 4 and 5, cut the next frame start of stream 4 unless told not to, and return
+  // the row credit of stream 4 at a core cycle of the pass unless it is negative
+  task automatic switch_head(input string what, input logic cut, input int credit);
+    logic [15:0] words [$];
+    string last;
+    logic [31:0] data;
+    int first;
+    int away_first;
+    int r;
+    switch_align();
+    first = u_quads.received[LOSS_STREAM].size();
+    away_first = u_quads.received[AWAY_STREAM].size();
+
+    // Queue both frames, then the cut by the start of a packet of disabled stream 3
+    words.delete();
+    queue_frame(0, words);
+    queue_frame(1, words);
+    if (cut) begin
+      for (int i = 0; i < LOSS_GAP; i++) begin
+        words.push_back(16'h0000);
+      end
+      words.push_back(16'h0300 | 16'(LOSS_STREAM));
+      words.push_back(16'h0201);
+      words.push_back(16'h0200);
+      words.push_back(16'h0210);
+      words.push_back(16'h02A5);
+      words.push_back(16'h0300 | 16'(CUT_STREAM));
+      words.push_back(16'h0201);
+      words.push_back(16'h0200);
+      words.push_back(16'h0201);
+      words.push_back(16'h0200);
+    end
+    u_quads.credit_give[LOSS_STREAM] = 1'b1;
+    u_quads.credit_give[AWAY_STREAM] = 1'b1;
+    u_lane.insert(words, 1'b0);
+    if (credit >= 0) begin
+      wait_pass_cycle(credit);
+      u_quads.credit_give[LOSS_STREAM] = 1'b1;
+    end
+    u_lane.wait_inserted();
+
+    // Wait for the abort quad, or for the whole frame without a cut
+    if (cut) begin
+      wait_abort(LOSS_STREAM, 6000);
+    end else begin
+      wait_quads(LOSS_STREAM, first + quads_count[0], 6000);
+    end
+    wait_quads(AWAY_STREAM, away_first + quads_count[1], 6000);
+    core_cycles(300);
+
+    // Take the first row, the part of the second row sent before any abort, then the abort quad
+    pass_row = 0;
+    pass_row_at = -1;
+    pass_abort_at = -1;
+    r = first;
+    while (r < u_quads.received[LOSS_STREAM].size() && r - first < quads_count[0]
+           && u_quads.received[LOSS_STREAM][r] === frame_quad(0, r - first)) begin
+      if (r - first == quads_count[0] / 2) begin
+        pass_row_at = int'(u_quads.received_cycle[LOSS_STREAM][r] - pass_start);
+      end
+      r++;
+    end
+    if (r - first < quads_count[0] / 2) begin
+      fail($sformatf("%s: stream %0d sent %0d quads of the first row of its frame", what, LOSS_STREAM, r - first));
+    end else begin
+      pass_row = r - first - quads_count[0] / 2;
+    end
+    if (cut) begin
+      if (r < u_quads.received[LOSS_STREAM].size() && u_quads.received[LOSS_STREAM][r] === abort_quad(LOSS_STREAM)) begin
+        pass_abort_at = int'(u_quads.received_cycle[LOSS_STREAM][r] - pass_start);
+        r++;
+      end else begin
+        fail($sformatf("%s: no abort quad after %0d quads of the cut frame of stream %0d", what, r - first,
+                       LOSS_STREAM));
+      end
+    end else begin
+      switch_frames[0]++;
+    end
+    if (r < u_quads.received[LOSS_STREAM].size()) begin
+      last = cut ? "its abort quad" : "its frame";
+      fail($sformatf("%s: %0d quads of stream %0d follow %s, the first %s", what,
+                     u_quads.received[LOSS_STREAM].size() - r, LOSS_STREAM, last,
+                     u_quads.describe(u_quads.received[LOSS_STREAM][r])));
+    end
+
+    // Check stream 5, which must have finished before the credit
+    expect_quads(AWAY_STREAM, away_first, 1, what);
+    switch_frames[1]++;
+    pass_away_done = int'(u_quads.received_cycle[AWAY_STREAM][$] - pass_start);
+    if (credit >= 0 && pass_away_done >= credit) begin
+      fail($sformatf("%s: stream %0d still decoded at cycle %0d, after the row credit of stream %0d at cycle %0d",
+                     what, AWAY_STREAM, pass_away_done, LOSS_STREAM, credit));
+    end
+
+    // Expect stream 4 released and out of sync after the cut
+    expect_frame_count(0, what);
+    expect_frame_count(1, what);
+    if (cut) begin
+      csr_read(STREAM_STATUS + 6'(LOSS_STREAM), data);
+      if (data[2:0] != 3'b000) begin
+        fail($sformatf("%s: STREAM_STATUS[%0d] reads 0x%08h after the abort, expected out of sync and idle", what,
+                       LOSS_STREAM, data));
+      end
+    end
+  endtask
+
+  // Release streams 5 and 7 in one cycle and note which the engine takes first, then send the next frame of
+  // stream 4. The first call only uses up the credits left from reset.
+  task automatic switch_tail(input string what, input logic probe);
+    logic [15:0] words [$];
+    logic [31:0] data;
+    int first [3];
+    int cycles;
+    foreach (first[i]) begin
+      first[i] = u_quads.received[switch_streams[i]].size();
+    end
+
+    // Fill both buffers while the credits are held
+    words.delete();
+    queue_frame(1, words);
+    queue_frame(2, words);
+    u_lane.insert(words, 1'b0);
+    u_lane.wait_inserted();
+    core_cycles(64);
+    if (probe && (u_quads.received[AWAY_STREAM].size() != first[1]
+                  || u_quads.received[PROBE_STREAM].size() != first[2])) begin
+      fail($sformatf("%s: stream %0d or %0d decoded before its credit", what, AWAY_STREAM, PROBE_STREAM));
+    end
+    @(posedge core_clk);
+    u_quads.credit_give[AWAY_STREAM] = 1'b1;
+    u_quads.credit_give[PROBE_STREAM] = 1'b1;
+
+    // The first quad tells which stream the engine served last
+    cycles = 0;
+    while (u_quads.received[AWAY_STREAM].size() == first[1] && u_quads.received[PROBE_STREAM].size() == first[2]
+           && cycles < 4000) begin
+      core_cycles(1);
+      cycles++;
+    end
+    pass_after = (u_quads.received[AWAY_STREAM].size() > first[1]);
+    wait_quads(PROBE_STREAM, first[2] + 1, 4000);
+    give_credit(PROBE_STREAM);
+    wait_quads(AWAY_STREAM, first[1] + quads_count[1], 20000);
+    wait_quads(PROBE_STREAM, first[2] + quads_count[2], 20000);
+    expect_quads(AWAY_STREAM, first[1], 1, what);
+    expect_quads(PROBE_STREAM, first[2], 2, what);
+    switch_frames[1]++;
+    switch_frames[2]++;
+
+    // Send the next frame of stream 4, which must start again and decode whole
+    words.delete();
+    queue_frame(0, words);
+    u_lane.insert(words, 1'b0);
+    give_credit(LOSS_STREAM);
+    wait_quads(LOSS_STREAM, first[0] + 1, 6000);
+    give_credit(LOSS_STREAM);
+    wait_quads(LOSS_STREAM, first[0] + quads_count[0], 6000);
+    core_cycles(200);
+    expect_quads(LOSS_STREAM, first[0], 0, what);
+    if (u_quads.received[LOSS_STREAM].size() > first[0] + quads_count[0]) begin
+      fail($sformatf("%s: stream %0d sent %0d quads after its next frame", what, LOSS_STREAM,
+                     u_quads.received[LOSS_STREAM].size() - first[0] - quads_count[0]));
+    end
+    switch_frames[0]++;
+    foreach (switch_frames[i]) begin
+      expect_frame_count(i, what);
+    end
+    csr_read(STREAM_STATUS + 6'(LOSS_STREAM), data);
+    if (data[2:0] != 3'b001) begin
+      fail($sformatf("%s: STREAM_STATUS[%0d] reads 0x%08h after its next frame, expected in sync and idle", what,
+                     LOSS_STREAM, data));
+    end
+    foreach (switch_streams[i]) begin
+      csr_expect(ERROR_COUNT + 6'(switch_streams[i]), 32'h0, $sformatf("%s: ERROR_COUNT[%0d]", what, switch_streams[i]));
+      csr_expect(DROP_COUNT + 6'(switch_streams[i]), 32'h0, $sformatf("%s: DROP_COUNT[%0d]", what, switch_streams[i]));
+    end
+    csr_expect(LANE_CUT, 32'(u_lane.cut_count), $sformatf("%s: LANE_CUT", what));
+    csr_expect(LANE_BAD, 32'(u_lane.bad_count), $sformatf("%s: LANE_BAD", what));
+  endtask
+
+  // Start a pass from reset on the phase of the clocks that the first pass had, and use up the credits that
+  // streams 5 and 7 hold after reset
+  task automatic switch_setup(input string what);
+    switch_align();
+    power_up();
+    start_case("chan_basic");
+    csr_write(STREAM_CFG + 6'(CUT_STREAM), cfg_shadow[CUT_STREAM] & ~32'h1);
+    foreach (switch_streams[i]) begin
+      switch_frames[i] = 0;
+      u_quads.credit_hold[switch_streams[i]] = 1'b1;
+    end
+    switch_tail(what, 1'b0);
+  endtask
+
+  // Sweep the row credit of stream 4, and with it the engine's switch back to the stream, across the cycle in
+  // which the stream loses sync
+  task automatic test_switch_loss();
+    logic [15:0] copy [$];
+    int s;
+    int first;
+    logic sides [$];
+    int anchor_row_at;
+    int anchor_abort_at;
+    int centre;
+    int after_count;
+    int turns;
+    int boundary;
+    string what;
+    string side;
+    power_up();
+    start_case("chan_basic");
+
+    // Keep frame 0 of each stream
+    switch_quads.delete();
+    switch_words.delete();
+    for (int slot = 0; slot < 3; slot++) begin
+      s = switch_streams[slot];
+      first = frame_first[s][0];
+      quads_first[slot] = switch_quads.size();
+      quads_count[slot] = frame_length[s][0];
+      for (int k = 0; k < frame_length[s][0]; k++) begin
+        switch_quads.push_back(expected[s][first + k]);
+      end
+      words_first[slot] = switch_words.size();
+      for (int k = 0; k < u_lane.packet_start.size(); k++) begin
+        if (u_lane.packet_stream[k] == s && u_lane.packet_frame[k] == 0) begin
+          copy = u_lane.packet_words(k);
+          for (int j = 0; j < copy.size(); j++) begin
+            switch_words.push_back(copy[j]);
+          end
+        end
+      end
+      words_count[slot] = switch_words.size() - words_first[slot];
+      $display("stream %0d: frame of %0d quads in %0d lane cycles", s, quads_count[slot], words_count[slot]);
+    end
+    if (quads_count[0] != 16 || u_quads.width[LOSS_STREAM] != 2) begin
+      fail($sformatf("chan_basic: frame 0 of stream %0d must be two rows of two MCUs", LOSS_STREAM));
+      return;
+    end
+    switch_origin = -1.0;
+
+    // Find the first quad of the second row without a loss
+    switch_setup("anchor");
+    switch_head("anchor", 1'b0, ANCHOR_CREDIT);
+    anchor_row_at = pass_row_at;
+    switch_tail("anchor", 1'b1);
+    $display("%0.1f ns: anchor: credit at cycle %0d, second row from cycle %0d, stream %0d served next", $realtime,
+             ANCHOR_CREDIT, anchor_row_at, pass_after ? AWAY_STREAM : PROBE_STREAM);
+    if (!pass_after) begin
+      fail($sformatf("anchor: stream %0d went ahead of stream %0d after the engine decoded stream %0d", PROBE_STREAM,
+                     AWAY_STREAM, LOSS_STREAM));
+    end
+
+    // Find the abort quad of a loss without a credit
+    switch_setup("loss alone");
+    switch_head("loss alone", 1'b1, -1);
+    anchor_abort_at = pass_abort_at;
+    switch_tail("loss alone", 1'b1);
+    $display("%0.1f ns: loss alone: abort quad at cycle %0d, stream %0d served next", $realtime, anchor_abort_at,
+             pass_after ? AWAY_STREAM : PROBE_STREAM);
+    if (pass_after) begin
+      fail($sformatf("loss alone: stream %0d went ahead of stream %0d although the engine never went back to stream %0d",
+                     AWAY_STREAM, PROBE_STREAM, LOSS_STREAM));
+    end
+
+    // Return the row credit around the cycle that lets the switch meet the loss
+    centre = ANCHOR_CREDIT + anchor_abort_at - anchor_row_at + QUAD_LEAD;
+    for (int offset = -SWITCH_MARGIN; offset <= SWITCH_MARGIN; offset++) begin
+      what = $sformatf("credit at %0d%s%0d", centre, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
+      switch_setup(what);
+      switch_head(what, 1'b1, centre + offset);
+      switch_tail(what, 1'b1);
+      side = pass_after ? "after" : "before";
+      $display("%0.1f ns: %s: %0d quads of the second row, abort quad at cycle %0d, stream %0d served next, so the loss came %s the switch",
+               $realtime, what, pass_row, pass_abort_at, pass_after ? AWAY_STREAM : PROBE_STREAM, side);
+
+      // Check the side against the quads and the time of the abort
+      if (pass_row > 0 && !pass_after) begin
+        fail($sformatf("%s: the second row started, but stream %0d went ahead of stream %0d", what, PROBE_STREAM,
+                       AWAY_STREAM));
+      end
+      if (!pass_after && pass_abort_at != anchor_abort_at) begin
+        fail($sformatf("%s: abort quad at cycle %0d without a switch, but at cycle %0d for the loss alone", what,
+                       pass_abort_at, anchor_abort_at));
+      end
+      if (pass_after && pass_abort_at <= anchor_abort_at) begin
+        fail($sformatf("%s: abort quad at cycle %0d after a switch, no later than the %0d of the loss alone", what,
+                       pass_abort_at, anchor_abort_at));
+      end
+      sides.push_back(pass_after);
+    end
+
+    // Expect the loss after the switch for early credits and before it for late ones, with one change between
+    after_count = 0;
+    turns = 0;
+    boundary = 0;
+    foreach (sides[i]) begin
+      after_count += sides[i];
+      if (i > 0 && sides[i] != sides[i - 1]) begin
+        turns++;
+        boundary = i - SWITCH_MARGIN;
+      end
+    end
+    if (turns != 1 || !sides[0] || after_count < 2 || sides.size() - after_count < 2) begin
+      fail($sformatf("the sweep put the loss after the switch in %0d and before it in %0d passes, with %0d changes, so the window has left the switch cycle",
+                     after_count, sides.size() - after_count, turns));
+    end else begin
+      $display("switch and loss meet at offset %0d or %0d of the sweep", boundary - 1, boundary);
+    end
+    foreach (switch_streams[i]) begin
+      u_quads.credit_hold[switch_streams[i]] = 1'b0;
+    end
+  endtask
+
   // Report and finish
   task automatic finish_bench();
     int total;
@@ -1718,22 +2139,21 @@
     $finish;
   endtask
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    random_state = random_state ^ {32'h0, seed};
-    void'(next_random(2));
-    u_quads.seed(seed);
-    $display("test %s, seed %0d, core_clk %0.3f ns, rx_clk %0.3f ns", test_name, seed, core_period, rx_period);
-    case (test_name)
-      "tables": watchdog_ns = 80000.0;
-      "resets": watchdog_ns = 100000.0;
-      "drops": watchdog_ns = 150000.0;
-      "header_cut": watchdog_ns = 60000.0;
-      "basic", "errors", "context": watchdog_ns = 150000.0;
-      default: watchdog_ns = 250000.0;
+  // Watchdog time of each test, about twice its length
+  function automatic real test_length(input string name);
+    case (name)
+      "tables": return 80000.0;
+      "resets": return 100000.0;
+      "drops": return 150000.0;
+      "header_cut": return 60000.0;
+      "switch_loss": return 1000000.0;
+      "basic", "errors", "context": return 150000.0;
+      default: return 250000.0;
     endcase
-    case (test_name)
+  endfunction
+
+  task automatic run_test(input string name);
+    case (name)
       "basic": test_basic();
       "tables": test_tables();
       "errors": test_errors();
@@ -1746,8 +2166,42 @@
       "resets": test_resets();
       "reset_min": test_reset_min();
       "reset_sweep": test_reset_sweep();
-      default: fail({"unknown test ", test_name});
+      "switch_loss": test_switch_loss();
+      default: fail({"unknown test ", name});
     endcase
+  endtask
+
+  // Run the tests of a comma-separated list one after another, each from its own power-up
+  initial begin
+    string names [$];
+    string list;
+    int start;
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    random_state = random_state ^ {32'h0, seed};
+    void'(next_random(2));
+    u_quads.seed(seed);
+    $display("test %s, seed %0d, core_clk %0.3f ns, rx_clk %0.3f ns", test_name, seed, core_period, rx_period);
+    list = test_name;
+    start = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        names.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    watchdog_ns = 0.0;
+    foreach (names[i]) begin
+      watchdog_ns += test_length(names[i]);
+    end
+    foreach (names[i]) begin
+      test_name = names[i];
+      if (names.size() > 1) begin
+        $display("%0.1f ns: test %s", $realtime, test_name);
+      end
+      run_test(test_name);
+    end
+    test_name = list;
     finish_bench();
   end
 
diff -ruN a/tb/chan/tdec_chan_tb_quads.sv b/tb/chan/tdec_chan_tb_quads.sv
--- a/tb/chan/tdec_chan_tb_quads.sv
+++ b/tb/chan/tdec_chan_tb_quads.sv
@@ -25,8 +25,12 @@
   int width [STREAMS];
   logic [STREAMS-1:0] credit_hold = '0;
 
+  // Credits returned by the test itself, one pulse each on the next falling edge
+  logic [STREAMS-1:0] credit_give = '0;
+
   // Received quads per stream, in order
   logic [55:0] received [STREAMS][$];
+  longint received_cycle [STREAMS][$];
   longint received_total = 0;
   longint cycle = 0;
   longint last_quad_cycle = 0;
@@ -101,6 +105,7 @@
   task automatic clear_received();
     for (int s = 0; s < STREAMS; s++) begin
       received[s].delete();
+      received_cycle[s].delete();
     end
     received_total = 0;
   endtask
@@ -127,6 +132,7 @@
       return;
     end
     received[s].push_back(quad);
+    received_cycle[s].push_back(cycle);
     received_total++;
     last_quad_cycle = cycle;
 
@@ -222,8 +228,14 @@
             credit_timer[s]--;
           end
         end
+        if (credit_give[s]) begin
+          seg_credit[s] = 1'b1;
+          credit_held[s] = 1'b1;
+          credits_returned++;
+        end
       end
     end
+    credit_give = '0;
 
     // Choose ready, with long stalls now and then
     if (stall_left > 0) begin
diff -ruN a/tb/top/tdec_top_tb.sv b/tb/top/tdec_top_tb.sv
--- a/tb/top/tdec_top_tb.sv
+++ b/tb/top/tdec_top_tb.sv
@@ -976,9 +976,31 @@
   // Sync loss on the switch back to a frame's last MCU
   // The cut lands exactly on the cycle in which engine 1 switches back to the last MCU of the first frame of stream 4
   // only with this case's packets, the lane phase of seed 1 and the signed-off core_clk period. A cut one core cycle
-  // earlier or later is abandoned correctly, so retune both numbers together after a change to any of these.
+  // earlier or later is abandoned correctly, so retune the three numbers together after a change to any of these.
+  // EXACT_PHASE is the core cycle, within the period after which the core and lane clocks meet in phase again, of the
+  // lane edge that the test starts from. It keeps the cut in place when another test has run before.
   localparam int EXACT_LEAD = 4;
   localparam int EXACT_IDLE = 45;
+  localparam int EXACT_PHASE = 60;
+
+  // Core cycles after which the core and lane clocks meet in phase again
+  function automatic longint clock_pattern_cycles();
+    longint core_ps;
+    longint rx_ps;
+    longint a;
+    longint b;
+    longint rest;
+    core_ps = longint'(core_period * 1000.0);
+    rx_ps   = longint'(rx_period * 1000.0);
+    a       = core_ps;
+    b       = rx_ps;
+    while (b != 0) begin
+      rest = a % b;
+      a    = b;
+      b    = rest;
+    end
+    return rx_ps / a;
+  endfunction
 
   task automatic test_switch_loss_exact();
     int cut_stream;
@@ -1007,8 +1029,11 @@
     other_position = u_lane0.packet_position(other_stream, 0);
     apply_registers();
 
-    // Start on a fixed phase of the lane and core clocks
+    // Start on a fixed phase of the lane and core clocks, which recurs at the same core cycle of their common period
     @(negedge rx_clk0);
+    while (core_cycle % clock_pattern_cycles() != EXACT_PHASE) begin
+      @(negedge rx_clk0);
+    end
     #(0.1ns);
     #(EXACT_LEAD * rx_period * 1ns);
 
@@ -1635,10 +1660,8 @@
     $finish;
   end
 
-  initial begin
-    #0;
-    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);
-    case (test_name)
+  task automatic run_test(input string name);
+    case (name)
       "workload":   test_workload();
       "mosaic":     test_mosaic();
       "abort":      test_abort();
@@ -1652,8 +1675,48 @@
       "faults":     test_faults();
       "switch_loss": test_switch_loss();
       "switch_loss_exact": test_switch_loss_exact();
-      default:      fail($sformatf("unknown test %s", test_name));
+      default:      fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // Forget the frame store and the traffic of the test before, since the next one starts from reset
+  task automatic restart_bench();
+    u_axi.memory.delete();
+    u_axi.clear_traffic();
+    u_axi.restart_streams();
+    u_lane0.inserted.delete();
+    u_lane1.inserted.delete();
+    u_lane2.inserted.delete();
+    u_lane3.inserted.delete();
+    u_lane0.running = 1'b0;
+    u_lane1.running = 1'b0;
+    u_lane2.running = 1'b0;
+    u_lane3.running = 1'b0;
+    check_final_image = 1'b1;
+  endtask
+
+  // Run the tests of a comma-separated list one after another
+  initial begin
+    string names [$];
+    int start;
+    #0;
+    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        names.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    foreach (names[i]) begin
+      if (names.size() > 1) begin
+        $display("test %s at %0t", names[i], $time);
+      end
+      if (i > 0) begin
+        restart_bench();
+      end
+      run_test(names[i]);
+    end
     $display("%0d register accesses, %0d bursts, %0d beats", u_regs.accesses, u_axi.aw_count, u_axi.w_count);
     if (total_errors() == 0) begin
       $display("BENCH PASS");
