// Lane driver

`timescale 1ns/1ps

module top_lane_driver #(
  parameter int DEPTH = 65536
) (
  input  logic       rx_clk,
  output logic [7:0] data,
  output logic       valid,
  output logic       sop
);

  logic [15:0] entries [DEPTH];
  int          length = 0;
  int          index = 0;
  bit          running = 0;
  bit          finished = 0;
  int          pause_index = -1;

  // Packet being sent
  bit          in_packet = 0;
  int          offset = 0;
  int          packet_bytes = 0;
  logic [3:0]  packet_stream = '0;
  logic [7:0]  packet_flags = '0;
  logic [7:0]  length_high = '0;

  logic [9:0]  inserted [$];

  initial begin
    data  = '0;
    valid = 1'b0;
    sop   = 1'b0;
  end

  // Load a lane vector file and find its sentinel
  task automatic load(input string path);
    for (int i = 0; i < DEPTH; i++) begin
      entries[i] = 16'hFFFF;
    end
    $readmemh(path, entries);
    length = DEPTH;
    for (int i = 0; i < DEPTH; i++) begin
      if (entries[i] === 16'hFFFF) begin
        length = i;
        break;
      end
    end
    index    = 0;
    finished = (length == 0);
  endtask

  // Start the vectors from their first entry
  task automatic restart();
    index     = 0;
    in_packet = 1'b0;
    finished  = (length == 0);
    running   = 1'b1;
  endtask

  // Hold the lane idle once the play position reaches an entry
  task automatic pause_before(input int position);
    pause_index = position;
    while (running && index < position) begin
      @(negedge rx_clk);
    end
  endtask

  // Resume and return once the packet on the wire has sent a number of bytes
  task automatic resume_until(input int bytes);
    pause_index = -1;
    while (!(in_packet && offset >= bytes)) begin
      @(negedge rx_clk);
    end
  endtask

  // Stop at the end of the packet being sent
  task automatic stop_at_boundary();
    while (in_packet) begin
      @(negedge rx_clk);
    end
    running = 1'b0;
    @(negedge rx_clk);
  endtask

  // Move the play position to the next start of packet
  task automatic skip_to_packet();
    while (index < length && !(entries[index][9] && entries[index][8])) begin
      index++;
    end
    in_packet = 1'b0;
    finished  = (index >= length);
  endtask

  // Find the next packet of a stream whose header has the given flag bits set
  function automatic int find_packet(input int from, input int stream, input logic [7:0] flags);
    for (int i = from; i < length; i++) begin
      if (entries[i][9] && entries[i][8] && entries[i][3:0] == stream[3:0]) begin
        for (int j = i + 1; j < length; j++) begin
          if (entries[j][9]) begin
            if ((entries[j][7:0] & flags) == flags) begin
              return i;
            end
            break;
          end
        end
      end
    end
    return -1;
  endfunction

  function automatic int second_frame_start(input int stream);
    int first;
    first = find_packet(0, stream, 8'h01);
    return first < 0 ? -1 : find_packet(first + 1, stream, 8'h01);
  endfunction

  // Queue a packet ahead of the vectors
  task automatic insert_packet(input logic [3:0] stream, input logic [7:0] flags, input int payload,
                               input logic [7:0] fill);
    inserted.push_back({2'b11, 4'h0, stream});
    inserted.push_back({2'b10, flags});
    inserted.push_back({2'b10, 8'(payload >> 8)});
    inserted.push_back({2'b10, 8'(payload)});
    for (int i = 0; i < payload; i++) begin
      inserted.push_back({2'b10, fill});
    end
  endtask

  // Queue beats ahead of the vectors
  task automatic insert_beats(input logic [9:0] beats [$]);
    foreach (beats[i]) begin
      inserted.push_back(beats[i]);
    end
  endtask

  // Find the packet of a stream by its number
  function automatic int packet_position(input int stream, input int number);
    int position;
    position = -1;
    for (int n = 0; n <= number; n++) begin
      position = find_packet(position + 1, stream, 8'h00);
      if (position < 0) begin
        break;
      end
    end
    return position;
  endfunction

  // Header and payload bytes of a packet of the vectors
  function automatic int packet_size(input int position);
    logic [7:0] header [4];
    int bytes;
    bytes = 0;
    for (int i = position; i < length && bytes < 4; i++) begin
      if (entries[i][9]) begin
        header[bytes] = entries[i][7:0];
        bytes++;
      end
    end
    return bytes < 4 ? 0 : 4 + int'({header[2], header[3]});
  endfunction

  // Queue a whole packet of the vectors ahead of them
  task automatic insert_vector_packet(input int position);
    int bytes;
    int total;
    bytes = 0;
    total = packet_size(position);
    for (int i = position; i < length && bytes < total; i++) begin
      if (entries[i][9]) begin
        inserted.push_back(entries[i][9:0]);
        bytes++;
      end
    end
  endtask

  // Queue idle lane cycles
  task automatic insert_idle(input int cycles);
    repeat (cycles) begin
      inserted.push_back(10'h000);
    end
  endtask

  // Nothing queued or on the wire
  function automatic bit quiet();
    return inserted.size() == 0 && valid === 1'b0;
  endfunction

  // Send the first bytes of a header just before the next packet of the vectors, whose sop cuts it
  task automatic cut_header(input logic [3:0] stream, input int bytes);
    do begin
      @(negedge rx_clk);
    end while (!running || in_packet || inserted.size() > 0 || index >= length || index == pause_index
               || entries[index][9:8] != 2'b11);
    inserted.push_back({2'b11, 4'h0, stream});
    for (int i = 1; i < bytes; i++) begin
      inserted.push_back({2'b10, 8'h01});
    end
  endtask

  // Track the header of the packet on the wire
  task automatic track(input logic [9:0] beat);
    if (!beat[9]) begin
      return;
    end
    if (beat[8]) begin
      in_packet = 1'b1;
      offset    = 0;
    end
    if (!in_packet) begin
      return;
    end
    case (offset)
      0: packet_stream = beat[3:0];
      1: packet_flags = beat[7:0];
      2: length_high = beat[7:0];
      3: packet_bytes = 4 + int'({length_high, beat[7:0]});
      default: ;
    endcase
    offset++;
    if (offset >= 4 && offset >= packet_bytes) begin
      in_packet = 1'b0;
    end
  endtask

  // Lines that the bench drives itself, off the lane clock
  bit held = 0;

  task automatic drive(input logic [9:0] beat);
    valid = beat[9];
    sop   = beat[8];
    data  = beat[7:0];
  endtask

  // Drive each entry half a cycle ahead of the capturing edge, unless the bench holds the lines
  always @(negedge rx_clk) begin
    logic [9:0] beat;
    beat = '0;
    if (!held) begin
      if (inserted.size() > 0) begin
        beat = inserted.pop_front();
      end else if (running && index != pause_index && index < length) begin
        beat = entries[index][9:0];
        index++;
        track(beat);
        if (index >= length) begin
          finished = 1'b1;
        end
      end
      valid <= beat[9];
      sop   <= beat[8];
      data  <= beat[7:0];
    end
  end

endmodule
