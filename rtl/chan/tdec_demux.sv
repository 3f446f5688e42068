// Packet demux

module tdec_demux #(
  parameter int STREAMS = 8,
  localparam int SIDX_W = $clog2(STREAMS)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  // bytes from the lane FIFO
  input  logic                    byte_valid,
  input  logic                    byte_sop,
  input  logic [7:0]              byte_data,
  input  logic                    lane_run,
  // stream state
  input  logic [STREAMS-1:0]      strm_enable,
  input  logic [STREAMS-1:0]      strm_busy,
  input  logic [STREAMS-1:0][7:0] strm_rd_ptr,
  input  logic [STREAMS-1:0]      strm_error,
  input  logic [STREAMS-1:0]      strm_mark_pop,
  output logic [STREAMS-1:0]      strm_sync,
  output logic [STREAMS-1:0][7:0] strm_wr_ptr,
  output logic [STREAMS-1:0]      strm_mark_valid,
  output logic [STREAMS-1:0][7:0] strm_mark_ptr,
  output logic [STREAMS-1:0][7:0] strm_fill,
  // counter events
  output logic                    lane_bad_inc,
  output logic                    lane_cut_inc,
  output logic [STREAMS-1:0]      drop_inc,
  // payload buffer write
  output logic                    buf_wr,
  output logic [SIDX_W-1:0]       buf_stream,
  output logic [6:0]              buf_word,
  output logic [127:0]            buf_data
);

  typedef enum logic [2:0] {
    PARSE_IDLE,
    PARSE_HDR1,
    PARSE_HDR2,
    PARSE_HDR3,
    PARSE_PAY
  } parse_t;

  parse_t             parse_state;
  logic [SIDX_W-1:0]  hdr_stream;
  logic               hdr_fs;
  logic               hdr_fe;
  logic               hdr_bad;
  logic [2:0]         hdr_len_hi;
  logic [10:0]        hdr_len;
  logic [10:0]        pay_left;
  logic [10:0]        len_in;
  logic               len_bad;
  logic               in_packet;

  logic               ev_hdr;
  logic               ev_pay;
  logic               ev_last;
  logic               ev_cut;
  logic               ev_hcut;
  logic               ev_bad;
  logic [7:0]         ev_byte;
  logic [SIDX_W-1:0]  ev_stream;

  logic               sel_sync;
  logic               sel_busy;
  logic               sel_in_frame;
  logic               sel_marks_full;
  logic [7:0]         sel_fill;
  logic [7:0]         sel_wr_ptr;
  logic [7:0]         sel_rd_ptr;
  logic [3:0]         sel_count;
  logic [7:0]         words_needed;
  logic               fits;
  logic               order_bad;

  logic [SIDX_W-1:0]  pkt_stream;
  logic               pkt_fe;
  logic               pkt_live;
  logic               pkt_write;
  logic               pkt_restart;
  logic               pkt_refuse;
  logic [7:0]         pkt_word;
  logic [3:0]         pkt_lane;
  logic               pay_write;
  logic               word_done;

  logic               s3_write;
  logic [SIDX_W-1:0]  s3_stream;
  logic [6:0]         s3_word;
  logic [15:0]        s3_pad;
  logic               s3_commit;
  logic               s3_restart;
  logic               s3_fe;
  logic [7:0]         s3_wr_ptr;
  logic [3:0]         s3_count;
  logic               s3_clear;
  logic               s3_cut;
  logic               s3_drop;
  logic               s3_bad;
  logic [SIDX_W-1:0]  s3_event_stream;

  logic [STREAMS-1:0]      sync;
  logic [STREAMS-1:0]      in_frame;
  logic [STREAMS-1:0][7:0] wr_ptr;
  logic [STREAMS-1:0][7:0] fill;
  logic [STREAMS-1:0][3:0] count;
  logic [STREAMS-1:0][1:0] mark_count;
  logic [STREAMS-1:0][7:0] mark_old;
  logic [STREAMS-1:0][7:0] mark_new;

  logic [127:0]       asm_word;

  // Parse headers and count payload bytes
  assign in_packet = (parse_state != PARSE_IDLE);
  assign len_in    = {hdr_len_hi, byte_data};
  assign len_bad   = (len_in == 11'd0) | (len_in > 11'd1024);

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_state <= PARSE_IDLE;
      ev_hdr      <= 1'b0;
      ev_pay      <= 1'b0;
      ev_cut      <= 1'b0;
      ev_hcut     <= 1'b0;
      ev_bad      <= 1'b0;
    end else begin
      ev_hdr  <= 1'b0;
      ev_pay  <= 1'b0;
      ev_cut  <= 1'b0;
      ev_hcut <= 1'b0;
      ev_bad  <= 1'b0;

      // End a packet that a reset or a start of packet cuts short
      if (in_packet && (!lane_run || (byte_valid && byte_sop))) begin
        if (parse_state == PARSE_PAY) begin
          ev_cut <= 1'b1;
        end else begin
          ev_bad  <= hdr_bad;
          ev_hcut <= ~hdr_bad;
        end
      end

      if (!lane_run) begin
        parse_state <= PARSE_IDLE;
      end else if (byte_valid && byte_sop) begin
        parse_state <= PARSE_HDR1;
      end else if (byte_valid) begin
        unique case (parse_state)
          PARSE_HDR1: begin
            parse_state <= PARSE_HDR2;
          end
          PARSE_HDR2: begin
            parse_state <= PARSE_HDR3;
          end
          PARSE_HDR3: begin
            if (hdr_bad || len_bad) begin
              ev_bad      <= 1'b1;
              parse_state <= PARSE_IDLE;
            end else begin
              ev_hdr      <= 1'b1;
              parse_state <= PARSE_PAY;
            end
          end
          PARSE_PAY: begin
            ev_pay <= 1'b1;
            if (pay_left == 11'd1) begin
              parse_state <= PARSE_IDLE;
            end
          end
          default: begin
            parse_state <= PARSE_IDLE;
          end
        endcase
      end
    end
  end

  // Keep the header fields
  always_ff @(posedge clk) begin
    if (byte_valid) begin
      if (byte_sop) begin
        hdr_stream <= byte_data[SIDX_W-1:0];
        hdr_bad    <= (byte_data[7:4] != 4'd0) | (byte_data[3:0] >= 4'(STREAMS));
      end else begin
        unique case (parse_state)
          PARSE_HDR1: begin
            hdr_fs  <= byte_data[0];
            hdr_fe  <= byte_data[1];
            hdr_bad <= hdr_bad | (byte_data[7:2] != 6'd0);
          end
          PARSE_HDR2: begin
            hdr_len_hi <= byte_data[2:0];
            hdr_bad    <= hdr_bad | (byte_data > 8'd4);
          end
          PARSE_HDR3: begin
            hdr_len  <= len_in;
            pay_left <= len_in;
          end
          PARSE_PAY: begin
            pay_left <= pay_left - 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Pass the byte and the cut stream on
  always_ff @(posedge clk) begin
    ev_byte   <= byte_data;
    ev_last   <= (pay_left == 11'd1);
    ev_stream <= hdr_stream;
  end

  // Sample the header's stream while its last byte arrives
  always_ff @(posedge clk) begin
    sel_sync       <= sync[hdr_stream];
    sel_busy       <= strm_busy[hdr_stream];
    sel_in_frame   <= in_frame[hdr_stream];
    sel_marks_full <= mark_count[hdr_stream][1];
    sel_wr_ptr     <= wr_ptr[hdr_stream];
    sel_rd_ptr     <= strm_rd_ptr[hdr_stream];
    sel_fill       <= fill[hdr_stream];
    sel_count      <= count[hdr_stream];
  end

  // Decide on the whole packet
  assign words_needed = 8'((11'(sel_count) + hdr_len + 11'd15) >> 4);
  assign fits         = ({1'b0, words_needed} + {1'b0, sel_fill}) <= 9'd128;
  assign order_bad    = (hdr_fs == sel_in_frame) | (hdr_fe & sel_marks_full);

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_live    <= 1'b0;
      pkt_write   <= 1'b0;
      pkt_restart <= 1'b0;
      pkt_refuse  <= 1'b0;
    end else if (ev_hdr) begin
      pkt_live    <= strm_enable[hdr_stream];
      pkt_write   <= 1'b0;
      pkt_restart <= 1'b0;
      pkt_refuse  <= 1'b0;
      if (strm_enable[hdr_stream]) begin
        if (!sel_sync) begin
          pkt_write   <= hdr_fs & ~sel_busy;
          pkt_restart <= hdr_fs & ~sel_busy;
        end else if (!fits || order_bad) begin
          pkt_refuse <= 1'b1;
        end else begin
          pkt_write <= 1'b1;
        end
      end
    end
  end

  // Write payload bytes into the stream's assembly register
  assign pay_write = ev_pay & pkt_write;
  assign word_done = (pkt_lane == 4'd15) | (ev_last & pkt_fe);

  always_ff @(posedge clk) begin
    if (ev_hdr) begin
      pkt_stream <= hdr_stream;
      pkt_fe     <= hdr_fe;
      if (!sel_sync) begin
        pkt_word <= sel_rd_ptr;
        pkt_lane <= 4'd0;
      end else begin
        pkt_word <= sel_wr_ptr;
        pkt_lane <= sel_count;
      end
    end else if (pay_write) begin
      if (ev_last && pkt_fe) begin
        pkt_lane <= 4'd0;
      end else begin
        pkt_lane <= pkt_lane + 1'b1;
      end
      if (word_done) begin
        pkt_word <= pkt_word + 1'b1;
      end
    end
  end

  tdec_asm_bank #(.STREAMS(STREAMS)) u_asm (
    .clk       (clk),
    .scan_en   (scan_en),
    .wr_en     (pay_write),
    .wr_stream (pkt_stream),
    .wr_lane   (pkt_lane),
    .wr_byte   (ev_byte),
    .rd_stream (s3_stream),
    .rd_word   (asm_word)
  );

  // Queue the word write and the packet's outcome
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_write   <= 1'b0;
      s3_commit  <= 1'b0;
      s3_clear   <= 1'b0;
      s3_cut     <= 1'b0;
      s3_drop    <= 1'b0;
      s3_bad     <= 1'b0;
    end else begin
      s3_write  <= pay_write & word_done;
      s3_commit <= pay_write & ev_last;
      s3_clear  <= (ev_cut & pkt_live) | (ev_pay & ev_last & pkt_refuse);
      s3_cut    <= (ev_cut & pkt_live) | ev_hcut;
      s3_drop   <= ev_pay & ev_last & pkt_refuse;
      s3_bad    <= ev_bad;
    end
  end

  always_ff @(posedge clk) begin
    s3_stream       <= pkt_stream;
    s3_word         <= pkt_word[6:0];
    s3_restart      <= pkt_restart;
    s3_fe           <= pkt_fe;
    s3_wr_ptr       <= word_done ? pkt_word + 1'b1 : pkt_word;
    s3_count        <= (ev_last & pkt_fe) ? 4'd0 : pkt_lane + 1'b1;
    s3_event_stream <= ev_hcut ? ev_stream : pkt_stream;
    for (int b = 0; b < 16; b++) begin
      s3_pad[b] <= (4'(b) > pkt_lane);
    end
  end

  // Write the word, padded with ones after a frame's last byte
  assign buf_wr     = s3_write;
  assign buf_stream = s3_stream;
  assign buf_word   = s3_word;

  for (genvar b = 0; b < 16; b++) begin : g_pad
    assign buf_data[8*b +: 8] = asm_word[8*b +: 8] | {8{s3_pad[b]}};
  end

  // Update each stream's pointers, marks and sync flag
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic       commit;
    logic       released;
    logic       pop;
    logic       push;
    logic [1:0] kept;

    // Empty the buffer of a stream that is out of sync once the engine has released it
    assign commit   = s3_commit & (s3_stream == SIDX_W'(s));
    assign released = ~sync[s] & ~strm_busy[s];
    assign pop      = strm_mark_pop[s] & (mark_count[s] != 2'd0);
    assign push     = commit & s3_fe;
    assign kept     = ((commit & s3_restart) | released) ? 2'd0 : mark_count[s] - 2'(pop);

    always_ff @(posedge clk) begin
      if (rst) begin
        sync[s]       <= 1'b0;
        wr_ptr[s]     <= '0;
        mark_count[s] <= '0;
      end else begin
        mark_count[s] <= kept + 2'(push);
        if (commit) begin
          wr_ptr[s] <= s3_wr_ptr;
        end else if (released) begin
          wr_ptr[s] <= strm_rd_ptr[s];
        end
        if (strm_error[s] || !strm_enable[s] || (s3_clear && s3_event_stream == SIDX_W'(s))) begin
          sync[s] <= 1'b0;
        end else if (commit && s3_restart) begin
          sync[s] <= 1'b1;
        end
      end
    end

    // Count the words in use a cycle late, off the header's path
    always_ff @(posedge clk) begin
      if (rst) begin
        fill[s] <= '0;
      end else begin
        fill[s] <= wr_ptr[s] - strm_rd_ptr[s];
      end
    end

    always_ff @(posedge clk) begin
      if (commit) begin
        count[s]    <= s3_count;
        in_frame[s] <= ~s3_fe;
      end
      if (push && kept == 2'd0) begin
        mark_old[s] <= s3_wr_ptr;
      end else if (pop) begin
        mark_old[s] <= mark_new[s];
      end
      if (push && kept != 2'd0) begin
        mark_new[s] <= s3_wr_ptr;
      end
    end
  end

  assign strm_sync   = sync;
  assign strm_wr_ptr = wr_ptr;
  assign strm_fill   = fill;

  for (genvar s = 0; s < STREAMS; s++) begin : g_mark
    assign strm_mark_valid[s] = (mark_count[s] != 2'd0);
    assign strm_mark_ptr[s]   = mark_old[s];
  end

  // Count lane events
  assign lane_bad_inc = s3_bad;
  assign lane_cut_inc = s3_cut;

  for (genvar s = 0; s < STREAMS; s++) begin : g_drop
    assign drop_inc[s] = s3_drop & (s3_event_stream == SIDX_W'(s));
  end

endmodule
