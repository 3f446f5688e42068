// AXI4 frame-store slave

`timescale 1ns/1ps

module top_axi_slave #(
  parameter int STREAMS    = 32,
  parameter int CHANNELS   = 4,
  parameter int IMAGE_SIZE = 65536,
  parameter int BURST_SIZE = 16384,
  parameter int QUAD_SIZE  = 16384
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         awvalid,
  output logic         awready,

  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  localparam int SEGMENT_MCUS = 16;

  typedef struct {
    logic [31:0] address;
    int          beats;
    int          first;
    int          frame;
  } planned_t;

  typedef struct {
    logic [31:0] address;
    int          beats;
    int          received;
    int          number;
    int          stream;
    int          first;
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } beat_t;

  logic [159:0] image_entries [IMAGE_SIZE];
  logic [47:0]  burst_entries [BURST_SIZE];
  logic [55:0]  quad_entries [QUAD_SIZE];

  // Settings from the testbench
  int           aw_stall_percent = 0;
  int           w_stall_percent = 0;
  int           b_stall_percent = 0;
  int           error_bursts [$];
  logic [1:0]   error_response = 2'b10;
  int           max_outstanding = 4;
  int           hold_every = 0;
  int           hold_cycles = 0;
  int           hold_response_cycles = 0;
  bit           holding = 1'b0;
  bit           holding_response = 1'b0;

  // Frame store and the model's final image
  logic [127:0] memory [logic [31:0]];
  logic [127:0] image [logic [31:0]];

  // Model's bursts and quads, and the writes planned from the quads
  logic [39:0]  model_bursts [STREAMS][$];
  logic [55:0]  quads [STREAMS][$];
  planned_t     planned [STREAMS][$];
  logic [127:0] planned_data [STREAMS][$];
  int           next_burst [STREAMS];
  int           frames_planned [STREAMS];

  // Traffic state
  burst_t       open_bursts [$];
  beat_t        early_beats [$];
  int           responses [$];
  int           outstanding = 0;
  int           aw_count = 0;
  int           w_count = 0;
  int           b_count = 0;
  int           error_count = 0;
  int           errors = 0;
  longint       cycle = 0;
  int           cycles_in_reset = 0;

  // Previous cycle's handshake state for stability checks
  bit           aw_waiting = 1'b0;
  bit           w_waiting = 1'b0;
  logic [31:0]  aw_held_address = '0;
  logic [7:0]   aw_held_length = '0;
  logic [127:0] w_held_data = '0;
  logic         w_held_last = 1'b0;

  initial begin
    awready = 1'b0;
    wready  = 1'b0;
    bvalid  = 1'b0;
    bid     = '0;
    bresp   = '0;
  end

  function automatic void fail(input string message);
    $display("ERROR: axi: %s (cycle %0d)", message, cycle);
    errors++;
  endfunction

  // Load the model's final image
  task automatic load_image(input string path);
    for (int i = 0; i < IMAGE_SIZE; i++) begin
      image_entries[i] = '1;
    end
    $readmemh(path, image_entries);
    image.delete();
    for (int i = 0; i < IMAGE_SIZE; i++) begin
      if (image_entries[i] === '1) begin
        break;
      end
      image[image_entries[i][159:128]] = image_entries[i][127:0];
    end
  endtask

  // Load the model's bursts, split per stream
  task automatic load_bursts(input string path);
    for (int i = 0; i < BURST_SIZE; i++) begin
      burst_entries[i] = '1;
    end
    $readmemh(path, burst_entries);
    for (int g = 0; g < STREAMS; g++) begin
      model_bursts[g].delete();
    end
    for (int i = 0; i < BURST_SIZE; i++) begin
      int stream;
      if (burst_entries[i] === '1) begin
        break;
      end
      stream = int'(burst_entries[i][47:40]);
      if (stream >= STREAMS) begin
        fail($sformatf("bursts file names stream %0d", stream));
        continue;
      end
      model_bursts[stream].push_back(burst_entries[i][39:0]);
    end
  endtask

  // Load the expected quads of a channel, split per stream
  task automatic load_quads(input int channel, input string path);
    for (int i = 0; i < QUAD_SIZE; i++) begin
      quad_entries[i] = '1;
    end
    $readmemh(path, quad_entries);
    for (int s = 0; s < STREAMS / CHANNELS; s++) begin
      quads[channel * STREAMS / CHANNELS + s].delete();
    end
    for (int i = 0; i < QUAD_SIZE; i++) begin
      if (quad_entries[i] === '1) begin
        break;
      end
      quads[channel * STREAMS / CHANNELS + int'(quad_entries[i][53:50])].push_back(quad_entries[i]);
    end
  endtask

  // Pixel (y, x) of a block after the 2x2 inverse transform
  function automatic logic [7:0] pixel(input logic [55:0] quad, input int y, input int x);
    int f00;
    int f01;
    int f10;
    int f11;
    int total;
    int value;
    f00   = int'($signed(quad[11:0]));
    f01   = int'($signed(quad[23:12]));
    f10   = int'($signed(quad[35:24]));
    f11   = int'($signed(quad[47:36]));
    total = 32 * f00 + (x == 0 ? 29 : -29) * f01 + (y == 0 ? 29 : -29) * f10 + (x == y ? 26 : -26) * f11 + 128;
    value = 128 + (total >>> 8);
    return value < 0 ? 8'd0 : value > 255 ? 8'd255 : 8'(value);
  endfunction

  // UYVY word of line y of an MCU from its Y0, Y1, Cb and Cr quads
  function automatic logic [63:0] line_word(input logic [55:0] blocks [4], input int y);
    return {pixel(blocks[1], y, 1), pixel(blocks[3], y, 1), pixel(blocks[1], y, 0), pixel(blocks[2], y, 1),
            pixel(blocks[0], y, 1), pixel(blocks[3], y, 0), pixel(blocks[0], y, 0), pixel(blocks[2], y, 0)};
  endfunction

  // Plan one line of a segment, split at 4 KB
  function automatic void plan_line(input int stream, input logic [31:0] address, input logic [63:0] words [$],
                                    input int frame);
    int beats;
    int done;
    beats = words.size() / 2;
    done  = 0;
    while (done < beats) begin
      int room;
      int count;
      room  = (4096 - int'(address[11:0])) / 16;
      count = beats - done < room ? beats - done : room;
      planned[stream].push_back('{address: address, beats: count, first: planned_data[stream].size(), frame: frame});
      for (int i = 0; i < count; i++) begin
        planned_data[stream].push_back({words[2 * (done + i) + 1], words[2 * (done + i)]});
      end
      address += 32'(count * 16);
      done    += count;
    end
  endfunction

  // Follow a stream's quads through MCUs and segments to the writes it makes
  function automatic void plan_stream(input int stream, input int width, input int height,
                                      input logic [31:0] bases [$], input logic [31:0] pitch, input int skip_frame);
    logic [55:0] blocks [4];
    logic [63:0] upper [$];
    logic [63:0] lower [$];
    logic [31:0] base;
    int          count;
    int          mcu;
    int          frame;
    bit          open;
    planned[stream].delete();
    planned_data[stream].delete();
    next_burst[stream]     = 0;
    frames_planned[stream] = 0;
    count = 0;
    mcu   = 0;
    frame = -1;
    open  = 1'b0;
    base  = '0;
    foreach (quads[stream][i]) begin
      logic [55:0] quad;
      quad = quads[stream][i];

      // Drop the partial MCU and segment on abort
      if (quad[55]) begin
        open  = 1'b0;
        count = 0;
        upper.delete();
        lower.delete();
        continue;
      end
      if (quad[54]) begin
        frame++;
        open  = frame != skip_frame;
        mcu   = 0;
        count = 0;
        base  = bases[frame < bases.size() ? frame : bases.size() - 1];
        upper.delete();
        lower.delete();
      end
      if (!open) begin
        continue;
      end
      if (int'(quad[49:48]) != count) begin
        fail($sformatf("stream %0d: expected quad %0d holds block %0d in place of %0d", stream, i, quad[49:48], count));
      end
      blocks[count] = quad;
      count++;
      if (count < 4) begin
        continue;
      end
      count = 0;

      // Add the MCU to its segment and write both lines at the segment's end
      upper.push_back(line_word(blocks, 0));
      lower.push_back(line_word(blocks, 1));
      if ((mcu % width + 1) % SEGMENT_MCUS == 0 || mcu % width + 1 == width) begin
        logic [31:0] offset;
        logic [31:0] line;
        offset = 32'(8 * SEGMENT_MCUS * ((mcu % width) / SEGMENT_MCUS));
        line   = 32'(2 * (mcu / width));
        plan_line(stream, base + line * pitch + offset, upper, frame);
        plan_line(stream, base + (line + 1) * pitch + offset, lower, frame);
        upper.delete();
        lower.delete();
      end
      mcu++;
      if (mcu == width * height) begin
        open = 1'b0;
        frames_planned[stream]++;
      end
    end
  endfunction

  // Compare the plan with the model's bursts and final image
  function automatic void check_plan();
    logic [127:0] final_image [logic [31:0]];
    int           mismatches;
    for (int g = 0; g < STREAMS; g++) begin
      if (planned[g].size() != model_bursts[g].size()) begin
        fail($sformatf("stream %0d: %0d bursts planned from the quads, %0d in the bursts file", g, planned[g].size(),
                       model_bursts[g].size()));
        continue;
      end
      foreach (planned[g][i]) begin
        if ({planned[g][i].address, 8'(planned[g][i].beats - 1)} != model_bursts[g][i]) begin
          fail($sformatf("stream %0d: burst %0d planned at %08h, %0d beats, differs from the bursts file", g, i,
                         planned[g][i].address, planned[g][i].beats));
          break;
        end
        for (int beat = 0; beat < planned[g][i].beats; beat++) begin
          final_image[planned[g][i].address + 32'(16 * beat)] = planned_data[g][planned[g][i].first + beat];
        end
      end
    end
    mismatches = 0;
    foreach (image[address]) begin
      if (!final_image.exists(address) || final_image[address] !== image[address]) begin
        mismatches++;
      end
    end
    if (mismatches != 0 || final_image.size() != image.size()) begin
      fail($sformatf("image planned from the quads differs from the image file in %0d of %0d beats", mismatches,
                     image.size()));
    end
  endfunction

  function automatic void restart_streams();
    for (int g = 0; g < STREAMS; g++) begin
      next_burst[g] = 0;
    end
  endfunction

  // Match a burst to the next planned burst of some stream
  function automatic int match_burst(input logic [31:0] address, input int beats);
    for (int g = 0; g < STREAMS; g++) begin
      int next;
      next = next_burst[g];
      if (next < planned[g].size() && planned[g][next].address == address && planned[g][next].beats == beats) begin
        next_burst[g]++;
        return g;
      end
    end
    fail($sformatf("burst at %08h of %0d beats matches no stream's next burst", address, beats));
    return -1;
  endfunction

  function automatic bit bursts_done();
    for (int g = 0; g < STREAMS; g++) begin
      if (next_burst[g] != planned[g].size()) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit idle();
    return open_bursts.size() == 0 && early_beats.size() == 0 && responses.size() == 0 && !bvalid
           && outstanding == 0;
  endfunction

  function automatic void report_streams();
    for (int g = 0; g < STREAMS; g++) begin
      if (next_burst[g] != planned[g].size()) begin
        fail($sformatf("stream %0d wrote %0d of %0d planned bursts", g, next_burst[g], planned[g].size()));
      end
    end
  endfunction

  // Compare the frame store with the model's final image
  function automatic int check_image(input int report_limit);
    int mismatches;
    mismatches = 0;
    foreach (image[address]) begin
      if (!memory.exists(address)) begin
        if (mismatches < report_limit) begin
          fail($sformatf("beat at %08h never written", address));
        end
        mismatches++;
      end else if (memory[address] !== image[address]) begin
        if (mismatches < report_limit) begin
          fail($sformatf("beat at %08h is %032h, expected %032h", address, memory[address], image[address]));
        end
        mismatches++;
      end
    end
    if (mismatches > report_limit) begin
      fail($sformatf("%0d beats differ from the image in all", mismatches));
    end
    return mismatches;
  endfunction

  // Store one beat of the oldest open burst and compare it with the plan
  function automatic void store_beat(input beat_t beat);
    logic [31:0] address;
    int          stream;
    int          index;
    address = open_bursts[0].address + 32'(open_bursts[0].received * 16);
    stream  = open_bursts[0].stream;
    index   = open_bursts[0].first + open_bursts[0].received;
    if (beat.strobe !== 16'hFFFF) begin
      fail($sformatf("beat at %08h has strobes %04h", address, beat.strobe));
    end
    if (beat.last !== (open_bursts[0].received == open_bursts[0].beats - 1)) begin
      fail($sformatf("WLAST %0b on beat %0d of a %0d-beat burst at %08h", beat.last, open_bursts[0].received,
                     open_bursts[0].beats, open_bursts[0].address));
    end
    if (stream >= 0 && beat.data !== planned_data[stream][index]) begin
      fail($sformatf("stream %0d: beat at %08h is %032h, expected %032h", stream, address, beat.data,
                     planned_data[stream][index]));
    end
    memory[address] = beat.data;
    open_bursts[0].received++;
    w_count++;
    if (open_bursts[0].received == open_bursts[0].beats) begin
      responses.push_back(open_bursts[0].number);
      void'(open_bursts.pop_front());
    end
  endfunction

  function automatic void clear_traffic();
    open_bursts.delete();
    early_beats.delete();
    responses.delete();
    outstanding = 0;
    aw_waiting  = 1'b0;
    w_waiting   = 1'b0;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Reset: the port is reset with the core
    if (!rst_n) begin
      cycles_in_reset++;
      if (cycles_in_reset > 1 && (awvalid !== 1'b0 || wvalid !== 1'b0)) begin
        fail($sformatf("valid high in reset (AWVALID %b, WVALID %b)", awvalid, wvalid));
      end
      clear_traffic();
      awready <= 1'b0;
      wready  <= 1'b0;
      bvalid  <= 1'b0;
      bresp   <= 2'b00;
    end else begin
      cycles_in_reset = 0;

      // Check that a waiting request holds still
      if (aw_waiting && (awvalid !== 1'b1 || awaddr !== aw_held_address || awlen !== aw_held_length)) begin
        fail("AW request changed or withdrawn before AWREADY");
      end
      if (w_waiting && (wvalid !== 1'b1 || wdata !== w_held_data || wlast !== w_held_last)) begin
        fail("W beat changed or withdrawn before WREADY");
      end
      if ($isunknown({awvalid, wvalid, bready})) begin
        fail("AXI control output unknown");
      end

      // Take the response handshake first
      if (bvalid && bready) begin
        b_count++;
        outstanding--;
        void'(responses.pop_front());
      end

      // Take an address
      if (awvalid && awready) begin
        int stream;
        int first;
        aw_count++;
        outstanding++;
        if (outstanding > max_outstanding) begin
          fail($sformatf("%0d bursts outstanding", outstanding));
        end
        if (awid !== 4'h0 || awsize !== 3'd4 || awburst !== 2'b01 || awcache !== 4'b0011 || awprot !== 3'b000) begin
          fail($sformatf("burst at %08h has ID %0h SIZE %0d BURST %0d CACHE %b PROT %b", awaddr, awid, awsize,
                         awburst, awcache, awprot));
        end
        if (awaddr[3:0] !== 4'h0) begin
          fail($sformatf("burst address %08h is not 16-byte aligned", awaddr));
        end
        if (int'(awaddr[11:0]) + (int'(awlen) + 1) * 16 > 4096) begin
          fail($sformatf("burst at %08h of %0d beats crosses a 4 KB boundary", awaddr, awlen + 1));
        end
        stream = match_burst(awaddr, int'(awlen) + 1);
        first  = stream >= 0 ? planned[stream][next_burst[stream] - 1].first : 0;
        open_bursts.push_back('{address: awaddr, beats: int'(awlen) + 1, received: 0, number: aw_count,
                                stream: stream, first: first});
      end

      // Take a data beat, which may come ahead of its address
      if (wvalid && wready) begin
        early_beats.push_back('{data: wdata, strobe: wstrb, last: wlast});
      end
      while (early_beats.size() > 0 && open_bursts.size() > 0) begin
        store_beat(early_beats.pop_front());
      end

      aw_waiting      = awvalid && !awready;
      w_waiting       = wvalid && !wready;
      aw_held_address = awaddr;
      aw_held_length  = awlen;
      w_held_data     = wdata;
      w_held_last     = wlast;

      // Hold every channel off for a stretch of cycles now and then, and the responses for longer
      holding          = hold_every > 0 && cycle % hold_every < hold_cycles;
      holding_response = hold_every > 0 && cycle % hold_every < hold_cycles + hold_response_cycles;

      // Answer completed bursts in order
      if (bvalid && bready) begin
        bvalid <= 1'b0;
      end else if (!bvalid && !holding_response && responses.size() > 0
                   && $urandom_range(99) >= b_stall_percent) begin
        bit failed;
        failed = 1'b0;
        foreach (error_bursts[i]) begin
          if (error_bursts[i] == responses[0]) begin
            failed = 1'b1;
          end
        end
        bvalid <= 1'b1;
        bresp  <= failed ? error_response : 2'b00;
        if (failed) begin
          error_count++;
        end
      end

      // Choose the ready signals for the next cycle
      awready <= !holding && $urandom_range(99) >= aw_stall_percent;
      wready  <= !holding && early_beats.size() < 64 && $urandom_range(99) >= w_stall_percent;
    end
  end

endmodule
