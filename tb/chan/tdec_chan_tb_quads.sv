// Quad sink and segment credits

`timescale 1ns/1ps

module tdec_chan_tb_quads #(
  parameter int STREAMS = 8
) (
  input  logic               core_clk,
  input  logic               in_reset,
  input  logic               quad_valid,
  input  logic [55:0]        quad_data,
  output logic               quad_ready,
  output logic [STREAMS-1:0] seg_credit
);

  localparam int ENGINES = STREAMS / 4;

  int errors = 0;
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  // Backpressure and credit return, set by the test
  int ready_percent = 100;
  int stall_length = 0;
  int credit_delay_max = 4;
  int width [STREAMS];
  logic [STREAMS-1:0] credit_hold = '0;

  // Received quads per stream, in order
  logic [55:0] received [STREAMS][$];
  longint received_total = 0;
  longint cycle = 0;
  longint last_quad_cycle = 0;

  // Segment credit model of the top
  logic [STREAMS-1:0] credit_held = '1;
  logic [STREAMS-1:0] segment_open = '0;
  int credit_timer [STREAMS];
  int blocks_in_frame [STREAMS];
  int credits_returned = 0;

  // MCU order per engine
  int mcu_stream [ENGINES];
  int mcu_next [ENGINES];
  int stream_switches [ENGINES];
  int last_mcu_stream [ENGINES];

  // Handshake history
  logic held_valid = 1'b0;
  logic [55:0] held_data = '0;
  int stall_left = 0;

  initial begin
    quad_ready = 1'b0;
    seg_credit = '0;
    for (int s = 0; s < STREAMS; s++) begin
      width[s] = 16;
      credit_timer[s] = -1;
      blocks_in_frame[s] = 0;
    end
    for (int e = 0; e < ENGINES; e++) begin
      mcu_stream[e] = -1;
      mcu_next[e] = 0;
      stream_switches[e] = 0;
      last_mcu_stream[e] = -1;
    end
  end

  task automatic report(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %0.1f ns quad port: %s", $realtime, text);
    end
  endtask

  function automatic int next_random(input int range);
    random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return int'(random_state[62:32] % 31'(range));
  endfunction

  task automatic seed(input int value);
    random_state = 64'h2545F4914F6CDD1D ^ {32'h0, value};
    void'(next_random(2));
  endtask

  // Forget everything that the core reset clears
  task automatic clear_state();
    credit_held = '1;
    segment_open = '0;
    held_valid = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      credit_timer[s] = -1;
      blocks_in_frame[s] = 0;
    end
    for (int e = 0; e < ENGINES; e++) begin
      mcu_stream[e] = -1;
      mcu_next[e] = 0;
      last_mcu_stream[e] = -1;
    end
  endtask

  task automatic clear_received();
    for (int s = 0; s < STREAMS; s++) begin
      received[s].delete();
    end
    received_total = 0;
  endtask

  function automatic string describe(input logic [55:0] quad);
    return $sformatf("stream %0d block %0d fs %0d abort %0d coef %0d %0d %0d %0d",
                     quad[53:50], quad[49:48], quad[54], quad[55],
                     $signed(quad[11:0]), $signed(quad[23:12]), $signed(quad[35:24]), $signed(quad[47:36]));
  endfunction

  // Follow the segment credit and the MCU order of one accepted quad
  task automatic take(input logic [55:0] quad);
    int s;
    int e;
    int block;
    int mcu;
    int x;
    int w;
    s = int'(quad[53:50]);
    e = s / 4;
    block = int'(quad[49:48]);
    if (s >= STREAMS) begin
      report($sformatf("stream field %0d out of range", s));
      return;
    end
    received[s].push_back(quad);
    received_total++;
    last_quad_cycle = cycle;

    // Check the abort form and restore a cut segment's credit
    if (quad[55]) begin
      if (quad[54:50] != {1'b0, 4'(s)} || quad[49:0] != '0) begin
        report($sformatf("malformed abort quad %014h", quad));
      end
      if (segment_open[s]) begin
        credit_held[s] = 1'b1;
        segment_open[s] = 1'b0;
      end
      blocks_in_frame[s] = 0;
      if (mcu_stream[e] == s) begin
        mcu_stream[e] = -1;
        mcu_next[e] = 0;
      end
      return;
    end

    // Check that an MCU leaves its engine whole and in block order
    if (mcu_stream[e] < 0) begin
      if (block != 0) begin
        report($sformatf("engine %0d: %s does not start an MCU", e, describe(quad)));
      end else begin
        mcu_stream[e] = s;
        mcu_next[e] = 1;
        if (last_mcu_stream[e] >= 0 && last_mcu_stream[e] != s) begin
          stream_switches[e]++;
        end
        last_mcu_stream[e] = s;
      end
    end else if (mcu_stream[e] != s || mcu_next[e] != block) begin
      report($sformatf("engine %0d: %s inside an MCU of stream %0d (block %0d due)",
                       e, describe(quad), mcu_stream[e], mcu_next[e]));
      mcu_stream[e] = -1;
    end else if (block == 3) begin
      mcu_stream[e] = -1;
      mcu_next[e] = 0;
    end else begin
      mcu_next[e]++;
    end

    // Spend and return the segment credit as the top does
    if (quad[54]) begin
      blocks_in_frame[s] = 0;
    end
    w = (width[s] > 0) ? width[s] : 16;
    mcu = blocks_in_frame[s] / 4;
    x = mcu % w;
    if (block == 0 && x % 16 == 0) begin
      if (!credit_held[s]) begin
        report($sformatf("stream %0d started the segment at MCU x %0d without a credit", s, x));
      end
      credit_held[s] = 1'b0;
      segment_open[s] = 1'b1;
    end
    if (block == 3 && (x % 16 == 15 || x == w - 1)) begin
      segment_open[s] = 1'b0;
      credit_timer[s] = (credit_delay_max > 0) ? next_random(credit_delay_max + 1) : 0;
    end
    blocks_in_frame[s]++;
  endtask

  // Sample the port and drive ready and credits on the falling edge
  always @(negedge core_clk) begin
    logic ready;
    cycle++;
    seg_credit = '0;

    if (in_reset) begin
      if (quad_valid !== 1'b0) begin
        report("quad_valid is not low while the core domain is in reset");
      end
      clear_state();
    end else begin
      if ($isunknown(quad_valid)) begin
        report("quad_valid is unknown");
      end
      if (held_valid && (quad_valid !== 1'b1 || quad_data !== held_data)) begin
        report("quad_valid or quad_data changed before the transfer");
      end

      // Return credits whose delay has run out, unless the test holds them back
      for (int s = 0; s < STREAMS; s++) begin
        if (!credit_hold[s]) begin
          if (credit_timer[s] == 0) begin
            seg_credit[s] = 1'b1;
            credit_held[s] = 1'b1;
            credits_returned++;
          end
          if (credit_timer[s] >= 0) begin
            credit_timer[s]--;
          end
        end
      end
    end

    // Choose ready, with long stalls now and then
    if (stall_left > 0) begin
      stall_left--;
      ready = 1'b0;
    end else if (stall_length > 0 && next_random(1000) == 0) begin
      stall_left = next_random(stall_length) + 1;
      ready = 1'b0;
    end else begin
      ready = (next_random(100) < ready_percent);
    end
    quad_ready = ready;

    if (!in_reset && quad_valid === 1'b1) begin
      if ($isunknown(quad_data)) begin
        report("quad_data is unknown while quad_valid is high");
      end
      if (ready) begin
        take(quad_data);
        held_valid = 1'b0;
      end else begin
        held_valid = 1'b1;
        held_data = quad_data;
      end
    end else begin
      held_valid = 1'b0;
    end
  end

endmodule
