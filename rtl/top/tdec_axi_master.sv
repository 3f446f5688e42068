// AXI4 write master

module tdec_axi_master (
  input  logic              clk,
  input  logic              rst,
  input  logic              arst_n,
  input  logic [3:0]        seg_valid,
  input  logic [3:0][50:0]  seg_desc,
  output logic [3:0]        seg_taken,
  output logic              read_req,
  output logic [1:0]        read_bank,
  output logic [7:0]        read_addr,
  input  logic              read_grant,
  input  logic [3:0][63:0]  read_data,
  output logic [31:0]       seg_credit,
  output logic              frame_done,
  output logic [4:0]        frame_stream,
  output logic              resp_error,
  output logic [1:0]        resp_code,
  output logic              axi_awvalid,
  input  logic              axi_awready,
  output logic [31:0]       axi_awaddr,
  output logic [7:0]        axi_awlen,
  output logic              axi_wvalid,
  input  logic              axi_wready,
  output logic [127:0]      axi_wdata,
  output logic              axi_wlast,
  input  logic              axi_bvalid,
  input  logic [1:0]        axi_bresp,
  output logic              axi_bready
);

  typedef enum logic [1:0] {
    IDLE,
    LINE,
    ADDRESS,
    DATA
  } state_t;

  // Segment descriptor fields
  localparam int DESC = 53;

  logic [3:0]       pick;
  logic [1:0]       pick_pointer;
  logic [3:0]       offered;
  logic [DESC-1:0]  pick_desc;
  logic             queue_full;
  logic             queue_empty;
  logic [DESC-1:0]  queue_head;
  logic             queue_pop;

  state_t           state;
  logic [4:0]       stream;
  logic [27:0]      row_addr;
  logic [11:0]      pitch;
  logic [2:0]       segment;
  logic [3:0]       beats;
  logic             frame_last;
  logic             line;
  logic [27:0]      line_addr;
  logic [27:0]      burst_addr;
  logic [3:0]       beats_left;
  logic [3:0]       burst_left;
  logic [3:0]       word;
  logic [8:0]       page_left;
  logic [3:0]       burst_beats;
  logic             burst_end;

  logic             awvalid_q;
  logic             wvalid_q;
  logic             bready_q;
  logic             aw_load;
  logic             track_full;
  logic             track_empty;
  logic [5:0]       track_head;
  logic             b_valid;
  logic [1:0]       b_resp;

  logic [1:0]       reserved;
  logic             w_sent;
  logic             read_take;
  logic [2:0]       tag_valid;
  logic [2:0]       tag_high;
  logic [2:0]       tag_last;
  logic [2:0][1:0]  tag_bank;
  logic [63:0]      low_word;
  logic [63:0]      high_word;
  logic             beat_push;
  logic             beat_empty;
  logic [128:0]     beat_head;
  logic             w_load;

  // Pick a written segment, round robin over the channels
  assign offered = seg_valid & ~seg_taken;

  always_comb begin
    pick = '0;
    for (int i = 3; i >= 0; i--) begin
      if (offered[2'(pick_pointer + 2'(i))]) begin
        pick = '0;
        pick[2'(pick_pointer + 2'(i))] = 1'b1;
      end
    end
  end

  always_comb begin
    pick_desc = '0;
    for (int c = 0; c < 4; c++) begin
      if (pick[c]) begin
        pick_desc = {2'(c), seg_desc[c]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_taken    <= '0;
      pick_pointer <= '0;
    end else begin
      seg_taken <= queue_full ? 4'd0 : pick;
      if (!queue_full && offered != 4'd0) begin
        for (int c = 0; c < 4; c++) begin
          if (pick[c]) begin
            pick_pointer <= 2'(c + 1);
          end
        end
      end
    end
  end

  tdec_fifo #(
    .WIDTH (DESC),
    .DEPTH (2)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (!queue_full && offered != 4'd0),
    .push_data (pick_desc),
    .pop       (queue_pop),
    .full      (queue_full),
    .empty     (queue_empty),
    .head      (queue_head)
  );

  // Split a burst at the next 4 KB boundary
  assign page_left   = 9'd256 - {1'b0, burst_addr[7:0]};
  assign burst_beats = (page_left < {5'd0, beats_left}) ? page_left[3:0] : beats_left;

  assign aw_load   = (state == ADDRESS) & ~awvalid_q & ~track_full;
  assign read_req  = (state == DATA) & (word[0] | (reserved != 2'd3));
  assign read_bank = stream[1:0];
  assign read_addr = {stream[4:2], line, word};
  assign read_take = read_req & read_grant;
  assign burst_end = read_take & word[0] & (burst_left == 4'd1);
  assign queue_pop = (state == IDLE) & ~queue_empty;

  // Walk the segment, line 0 first, each line as one or two bursts
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (!queue_empty) begin
            state <= LINE;
          end
        end
        LINE: begin
          state <= ADDRESS;
        end
        ADDRESS: begin
          if (aw_load) begin
            state <= DATA;
          end
        end
        DATA: begin
          if (burst_end && beats_left != 4'd0) begin
            state <= ADDRESS;
          end else if (burst_end && !line) begin
            state <= LINE;
          end else if (burst_end) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line <= 1'b0;
    end else if (queue_pop) begin
      line <= 1'b0;
    end else if (state == DATA && burst_end && beats_left == 4'd0) begin
      line <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      {stream, row_addr, pitch, segment, beats, frame_last} <= queue_head;
    end
    if (state == LINE) begin
      line_addr  <= line ? line_addr + {16'd0, pitch} : row_addr + {22'd0, segment, 3'd0};
      burst_addr <= line ? line_addr + {16'd0, pitch} : row_addr + {22'd0, segment, 3'd0};
      beats_left <= beats;
      word       <= 4'd0;
    end
    if (aw_load) begin
      burst_addr <= burst_addr + {24'd0, burst_beats};
      beats_left <= beats_left - burst_beats;
      burst_left <= burst_beats;
    end
    if (read_take) begin
      word <= word + 4'd1;
      if (word[0]) begin
        burst_left <= burst_left - 4'd1;
      end
    end
  end

  // Return the credit once both lines have been read from the bank
  always_ff @(posedge clk) begin
    if (rst) begin
      seg_credit <= '0;
    end else begin
      seg_credit <= '0;
      if (state == DATA && burst_end && beats_left == 4'd0 && line) begin
        seg_credit[stream] <= 1'b1;
      end
    end
  end

  // Address channel
  always_ff @(posedge clk) begin
    if (rst) begin
      awvalid_q <= 1'b0;
    end else begin
      if (aw_load) begin
        awvalid_q <= 1'b1;
      end else if (axi_awready) begin
        awvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_awaddr <= '0;
      axi_awlen  <= '0;
    end else if (aw_load) begin
      axi_awaddr <= {burst_addr, 4'd0};
      axi_awlen  <= {4'd0, burst_beats - 4'd1};
    end
  end

  // Keep each burst until its response, at most four, and flag the frame's last one
  tdec_fifo #(
    .WIDTH (6),
    .DEPTH (4)
  ) u_track (
    .clk       (clk),
    .rst       (rst),
    .push      (aw_load),
    .push_data ({stream, frame_last & line & (burst_beats == beats_left)}),
    .pop       (b_valid & ~track_empty),
    .full      (track_full),
    .empty     (track_empty),
    .head      (track_head)
  );

  // Read pipeline: grant, macro inputs, macro output, read register
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_take};
    end
  end

  always_ff @(posedge clk) begin
    tag_high <= {tag_high[1:0], word[0]};
    tag_last <= {tag_last[1:0], burst_end};
    tag_bank <= {tag_bank[1:0], stream[1:0]};
  end

  // Pair two bank words into one beat, the even word in the low half
  assign high_word = read_data[tag_bank[2]];
  assign beat_push = tag_valid[2] & tag_high[2];

  always_ff @(posedge clk) begin
    if (tag_valid[2] && !tag_high[2]) begin
      low_word <= read_data[tag_bank[2]];
    end
  end

  tdec_fifo #(
    .WIDTH (129),
    .DEPTH (2)
  ) u_beats (
    .clk       (clk),
    .rst       (rst),
    .push      (beat_push),
    .push_data ({tag_last[2], high_word, low_word}),
    .pop       (w_load),
    // verilator lint_off PINCONNECTEMPTY
    // The reservation count keeps this FIFO from overflowing
    .full      (),
    // verilator lint_on PINCONNECTEMPTY
    .empty     (beat_empty),
    .head      (beat_head)
  );

  // Data channel
  assign w_load = ~wvalid_q & ~beat_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      wvalid_q <= 1'b0;
      w_sent   <= 1'b0;
      reserved <= '0;
    end else begin
      if (w_load) begin
        wvalid_q <= 1'b1;
      end else if (axi_wready) begin
        wvalid_q <= 1'b0;
      end
      w_sent   <= wvalid_q & axi_wready;
      reserved <= reserved + {1'b0, read_take & ~word[0]} - {1'b0, w_sent};
    end
  end

  // Clear WLAST in reset, because no control output may be unknown after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_wlast <= 1'b0;
    end else if (w_load) begin
      axi_wlast <= beat_head[128];
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      axi_wdata <= beat_head[127:0];
    end
  end

  // Take responses, ignoring one without an open burst
  always_ff @(posedge clk) begin
    if (rst) begin
      bready_q     <= 1'b0;
      b_valid      <= 1'b0;
      frame_done   <= 1'b0;
      resp_error   <= 1'b0;
    end else begin
      bready_q   <= 1'b1;
      b_valid    <= axi_bvalid & axi_bready;
      frame_done <= b_valid & ~track_empty & track_head[0];
      resp_error <= b_valid & ~track_empty & (b_resp != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    b_resp <= axi_bresp;
    if (b_valid) begin
      frame_stream <= track_head[5:1];
      resp_code    <= b_resp;
    end
  end

  // Gate the handshake outputs with the reset pin itself, so they fall as soon as core_rst_n asserts and not at the
  // next clock edge. The frame store is reset by the same pin.
  assign axi_awvalid = awvalid_q & arst_n;
  assign axi_wvalid  = wvalid_q & arst_n;
  assign axi_bready  = bready_q & arst_n;

endmodule
