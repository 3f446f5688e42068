// Lane driver

`timescale 1ns/1ps

module tdec_chan_tb_lane #(
  parameter int STREAMS = 8
) (
  input  logic       rx_clk,
  output logic [7:0] lane_data,
  output logic       lane_valid,
  output logic       lane_sop
);

  localparam int DEPTH = 1 << 18;
  localparam logic [15:0] SENTINEL = 16'hFFFF;

  logic [15:0] entries [DEPTH];
  int count = 0;
  int position = 0;
  int stop_at = 0;
  longint cycle = 0;

  // Packet table of the loaded file
  int packet_start [$];
  int packet_stop [$];
  int packet_stream [$];
  int packet_flags [$];
  int packet_length [$];
  int packet_frame [$];
  logic packet_omitted [$];
  int next_packet = 0;

  // Packet of the file now on the lane
  logic file_open = 1'b0;
  int file_packet = -1;
  int file_bytes = 0;

  // Entries played ahead of the file
  logic [15:0] inserted [$];
  logic insert_now = 1'b0;

  // The demux's view of what has been played, for the counter checks
  logic following = 1'b1;
  logic [STREAMS-1:0] enabled = '0;
  int frames_sent [STREAMS];
  int packets_sent [STREAMS];
  int bad_count = 0;
  int cut_count = 0;
  logic in_packet = 1'b0;
  int byte_index = 0;
  int stream_now = 0;
  int flags_now = 0;
  int length_now = 0;
  logic [7:0] header [4];

  initial begin
    lane_data = '0;
    lane_valid = 1'b0;
    lane_sop = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      frames_sent[s] = 0;
      packets_sent[s] = 0;
    end
  end

  // Read a lane file and list its packets
  task automatic load(input string path);
    int index;
    int fd;
    int payload;
    int length;
    int frames [STREAMS];
    logic [7:0] bytes [4];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR: cannot open %s", path);
      count = 0;
      return;
    end
    $fclose(fd);
    for (int i = 0; i < DEPTH; i++) begin
      entries[i] = SENTINEL;
    end
    $readmemh(path, entries);
    index = 0;
    while (index < DEPTH && entries[index] !== SENTINEL) begin
      index++;
    end
    count = index;
    position = 0;
    stop_at = 0;
    next_packet = 0;
    file_open = 1'b0;
    file_packet = -1;
    packet_start.delete();
    packet_stop.delete();
    packet_stream.delete();
    packet_flags.delete();
    packet_length.delete();
    packet_frame.delete();
    packet_omitted.delete();
    for (int s = 0; s < STREAMS; s++) begin
      frames[s] = 0;
    end

    // Walk the entries as the demux would
    payload = -1;
    length = 0;
    for (int i = 0; i < count; i++) begin
      if (entries[i][9]) begin
        if (entries[i][8]) begin
          if (payload >= 0) begin
            packet_stop[$] = i;
          end
          packet_start.push_back(i);
          packet_stop.push_back(count);
          packet_stream.push_back(-1);
          packet_flags.push_back(0);
          packet_length.push_back(0);
          packet_frame.push_back(-1);
          packet_omitted.push_back(1'b0);
          payload = 0;
        end
        if (payload >= 0 && payload < 4) begin
          bytes[payload] = entries[i][7:0];
          payload++;
          if (payload == 4) begin
            length = int'({bytes[2], bytes[3]});
            packet_length[$] = length;
            packet_flags[$] = int'(bytes[1]);
            if (bytes[0] < 8'(STREAMS)) begin
              packet_stream[$] = int'(bytes[0]);
              if (bytes[1][0]) begin
                frames[bytes[0]]++;
              end
              packet_frame[$] = frames[bytes[0]] - 1;
            end
            if (length == 0) begin
              packet_stop[$] = i + 1;
              payload = -1;
            end
          end
        end else if (payload >= 4) begin
          payload++;
          if (payload == length + 4) begin
            packet_stop[$] = i + 1;
            payload = -1;
          end
        end
      end
    end
    $display("lane: %s, %0d cycles, %0d packets", path, count, packet_start.size());
  endtask

  // Find the n-th packet of a stream, or -1
  function automatic int find_packet(input int stream, input int nth);
    int seen;
    seen = 0;
    foreach (packet_start[k]) begin
      if (packet_stream[k] == stream) begin
        if (seen == nth) begin
          return k;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  // Copy a packet of the file for sending out of order
  typedef logic [15:0] word_list_t [$];

  function automatic word_list_t packet_words(input int k);
    word_list_t words;
    for (int i = packet_start[k]; i < packet_stop[k]; i++) begin
      words.push_back(entries[i]);
    end
    return words;
  endfunction

  // Play the loaded file up to an entry, then leave the lane idle
  task automatic play_to(input int stop);
    if (stop > count) begin
      stop = count;
    end
    stop_at = stop;
    while (position < stop_at) begin
      @(posedge rx_clk);
    end
  endtask

  task automatic play_all();
    play_to(count);
  endtask

  // Hold the file where it is
  task automatic pause();
    stop_at = position;
  endtask

  // Leave out the rest of the packet on the lane, as after a cut
  task automatic skip_packet();
    if (file_open && file_packet >= 0) begin
      position = packet_stop[file_packet];
      if (stop_at < position) begin
        stop_at = position;
      end
    end
    file_open = 1'b0;
  endtask

  // Queue entries to go out between packets, or at once to cut the packet on the lane
  task automatic insert(input logic [15:0] words [$], input logic at_once);
    foreach (words[i]) begin
      inserted.push_back(words[i]);
    end
    insert_now = at_once;
  endtask

  task automatic flush_inserted();
    inserted.delete();
    insert_now = 1'b0;
  endtask

  task automatic wait_inserted();
    while (inserted.size() > 0) begin
      @(posedge rx_clk);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  // Stop following the lane while the logic behind it is in reset
  task automatic hold_follow(input logic lane_reset);
    if (in_packet && lane_reset) begin
      cut_count++;
    end
    in_packet = 1'b0;
    following = 1'b0;
  endtask

  task automatic resume_follow();
    in_packet = 1'b0;
    following = 1'b1;
  endtask

  task automatic clear_counts();
    bad_count = 0;
    cut_count = 0;
    for (int s = 0; s < STREAMS; s++) begin
      frames_sent[s] = 0;
      packets_sent[s] = 0;
    end
  endtask

  // Apply the demux rules of the interface to every byte played
  task automatic follow(input logic [15:0] entry);
    if (!entry[9] || !following) begin
      return;
    end
    if (entry[8]) begin
      if (in_packet) begin
        cut_count++;
      end
      in_packet = 1'b1;
      byte_index = 0;
    end
    if (!in_packet) begin
      return;
    end
    if (byte_index < 4) begin
      header[byte_index] = entry[7:0];
      byte_index++;
      if (byte_index == 4) begin
        length_now = int'({header[2], header[3]});
        stream_now = int'(header[0]);
        flags_now = int'(header[1]);
        if (header[0] >= 8'(STREAMS) || header[1][7:2] != 0 || length_now < 1 || length_now > 1024) begin
          bad_count++;
          in_packet = 1'b0;
        end else if (!enabled[stream_now]) begin
          in_packet = 1'b0;
        end
      end
      return;
    end
    byte_index++;
    if (byte_index == length_now + 4) begin
      in_packet = 1'b0;
      packets_sent[stream_now]++;
      if (flags_now[1]) begin
        frames_sent[stream_now]++;
      end
    end
  endtask

  // Track the file's packet boundaries
  task automatic step_file();
    while (next_packet < packet_start.size() && position == packet_start[next_packet]
           && packet_omitted[next_packet]) begin
      position = packet_stop[next_packet];
      next_packet++;
    end
    while (next_packet < packet_start.size() && packet_start[next_packet] < position) begin
      next_packet++;
    end
    if (next_packet < packet_start.size() && position == packet_start[next_packet]) begin
      file_packet = next_packet;
      file_open = 1'b1;
      next_packet++;
    end
  endtask

  // Lines that the bench drives itself, off the lane clock
  logic held = 1'b0;

  task automatic drive(input logic [15:0] entry);
    lane_valid = entry[9];
    lane_sop = entry[8];
    lane_data = entry[7:0];
    follow(entry);
  endtask

  // Drive one entry a cycle on the falling edge, unless the bench holds the lines
  always @(negedge rx_clk) begin
    logic [15:0] entry;
    entry = '0;
    cycle++;
    if (!held) begin
      if (inserted.size() > 0 && (!file_open || insert_now)) begin
        if (file_open) begin
          skip_packet();
        end
        entry = inserted.pop_front();
        if (inserted.size() == 0) begin
          insert_now = 1'b0;
        end
      end else if (position < stop_at && position < count) begin
        step_file();
        if (position < stop_at && position < count) begin
          entry = entries[position];
          position++;
          if (file_open && position >= packet_stop[file_packet]) begin
            file_open = 1'b0;
          end
        end
      end
      lane_valid = entry[9];
      lane_sop = entry[8];
      lane_data = entry[7:0];
      follow(entry);
    end
  end

endmodule
