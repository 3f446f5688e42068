// MCU assembler

module tdec_assembler (
  input  logic            clk,
  input  logic            rst,
  input  logic            in_valid,
  output logic            in_ready,
  input  logic [31:0]     in_pixels,
  input  logic [6:0]      in_tag,
  input  logic [7:0][27:0] frame_base,
  input  logic [7:0][11:0] frame_pitch,
  input  logic [7:0][6:0]  frame_width,
  input  logic [7:0][7:0]  frame_height,
  output logic            word_valid,
  input  logic            word_ready,
  output logic [1:0]      word_bank,
  output logic [5:0]      word_addr,
  output logic [63:0]     word_data,
  output logic            word_last,
  input  logic            seg_written,
  output logic            seg_valid,
  input  logic            seg_taken,
  output logic [50:0]     seg_desc
);

  logic [1:0]  block;
  logic [2:0]  stream;
  logic        engine;
  logic        frame_start;
  logic        abort;
  logic        last_block;
  logic        take;

  logic [31:0] slot_y0 [2];
  logic [31:0] slot_y1 [2];
  logic [31:0] slot_cb [2];

  logic [27:0] row_addr  [8];
  logic [11:0] pitch     [8];
  logic [6:0]  last_x    [8];
  logic [6:0]  mcu_x     [8];
  logic [7:0]  rows_left [8];
  logic [7:0]  active;

  logic [6:0]  x;
  logic        row_end;
  logic        seg_end;
  logic        frame_end;
  logic [31:0] y0;
  logic [31:0] y1;
  logic [31:0] cb;
  logic [31:0] cr;

  logic        mcu_valid;
  logic        mcu_line;
  logic [63:0] mcu_word [2];
  logic [1:0]  mcu_bank;
  logic [4:0]  mcu_addr;
  logic        mcu_last;
  logic        word_load;

  logic        seg_pending;
  logic        seg_done;

  // Decode the tag
  assign block       = in_tag[1:0];
  assign stream      = in_tag[4:2];
  assign frame_start = in_tag[5];
  assign abort       = in_tag[6];
  assign engine      = stream[2];
  assign last_block  = (block == 2'd3) & ~abort;

  // Hold a Cr block until the MCU and segment registers are free
  assign in_ready = ~last_block | (~mcu_valid & ~seg_pending);
  assign take     = in_valid & in_ready;

  // Position of the stream
  assign x         = mcu_x[stream];
  assign row_end   = (x == last_x[stream]);
  assign seg_end   = (x[3:0] == 4'hf) | row_end;
  assign frame_end = row_end & (rows_left[stream] == 8'd0);

  // Keep the Y0, Y1 and Cb blocks of each engine
  always_ff @(posedge clk) begin
    if (take && !abort) begin
      case (block)
        2'd0: slot_y0[engine] <= in_pixels;
        2'd1: slot_y1[engine] <= in_pixels;
        2'd2: slot_cb[engine] <= in_pixels;
        default: ;
      endcase
    end
  end

  // Track frame, row and MCU of each stream
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
    end else if (take) begin
      if (abort) begin
        active[stream] <= 1'b0;
      end else if (frame_start) begin
        active[stream] <= 1'b1;
      end else if (last_block && active[stream] && frame_end) begin
        active[stream] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !abort && frame_start) begin
      row_addr[stream]  <= frame_base[stream];
      pitch[stream]     <= frame_pitch[stream];
      last_x[stream]    <= frame_width[stream] - 7'd1;
      rows_left[stream] <= frame_height[stream] - 8'd1;
      mcu_x[stream]     <= 7'd0;
    end else if (take && last_block && active[stream]) begin
      if (row_end) begin
        mcu_x[stream]     <= 7'd0;
        rows_left[stream] <= rows_left[stream] - 8'd1;
        row_addr[stream]  <= row_addr[stream] + {15'd0, pitch[stream], 1'b0};
      end else begin
        mcu_x[stream] <= x + 7'd1;
      end
    end
  end

  // Build the two UYVY words of the MCU
  assign y0 = slot_y0[engine];
  assign y1 = slot_y1[engine];
  assign cb = slot_cb[engine];
  assign cr = in_pixels;

  always_ff @(posedge clk) begin
    if (take && last_block && active[stream]) begin
      for (int line = 0; line < 2; line++) begin
        mcu_word[line] <= {y1[16*line+15 -: 8], cr[16*line+15 -: 8], y1[16*line+7 -: 8], cb[16*line+15 -: 8],
                           y0[16*line+15 -: 8], cr[16*line+7 -: 8], y0[16*line+7 -: 8], cb[16*line+7 -: 8]};
      end
      mcu_bank <= stream[1:0];
      mcu_addr <= {stream[2], x[3:0]};
      mcu_last <= seg_end;
    end
  end

  // Send line 0, then line 1
  assign word_load = mcu_valid & (word_ready | ~word_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      mcu_valid  <= 1'b0;
      mcu_line   <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (take && last_block && active[stream]) begin
        mcu_valid <= 1'b1;
      end else if (word_load && mcu_line) begin
        mcu_valid <= 1'b0;
      end
      if (word_load) begin
        mcu_line <= ~mcu_line;
      end
      if (word_load) begin
        word_valid <= 1'b1;
      end else if (word_ready) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      word_data <= mcu_word[mcu_line];
      word_bank <= mcu_bank;
      word_addr <= {mcu_addr[4], mcu_line, mcu_addr[3:0]};
      word_last <= mcu_last & mcu_line;
    end
  end

  // Offer a finished segment once its last word is in the bank
  assign seg_done = take & last_block & active[stream] & seg_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_pending <= 1'b0;
      seg_valid   <= 1'b0;
    end else begin
      if (seg_done) begin
        seg_pending <= 1'b1;
      end else if (seg_taken) begin
        seg_pending <= 1'b0;
      end
      if (seg_written) begin
        seg_valid <= 1'b1;
      end else if (seg_taken) begin
        seg_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seg_done) begin
      seg_desc <= {stream, row_addr[stream], pitch[stream], x[6:4], {1'b0, x[3:1]} + 4'd1, frame_end};
    end
  end

endmodule
