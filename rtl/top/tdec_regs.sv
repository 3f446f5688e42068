// Register block

module tdec_regs #(
  parameter int ENGINES = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              host_req,
  input  logic              host_we,
  input  logic [11:0]       host_addr,
  input  logic [31:0]       host_wdata,
  output logic              core_ack,
  output logic [31:0]       core_rdata,
  output logic [3:0]        csr_start,
  output logic              csr_we,
  output logic [5:0]        csr_addr,
  output logic [31:0]       csr_wdata,
  input  logic [3:0]        csr_done,
  input  logic [3:0][31:0]  csr_rdata,
  output logic [31:0][27:0] stream_base,
  output logic [31:0][11:0] stream_pitch,
  output logic [31:0][6:0]  stream_width,
  output logic [31:0][7:0]  stream_height,
  input  logic              frame_done,
  input  logic [4:0]        frame_stream,
  input  logic              resp_error,
  input  logic [1:0]        resp_code
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    FORWARD,
    ACK
  } state_t;

  localparam logic [31:0] ID      = 32'h5444_4543;
  localparam logic [31:0] VERSION = {16'd1, 12'd0, 4'(ENGINES)};

  state_t       state;
  logic         req_sync;
  logic         we;
  logic [11:0]  addr;
  logic [31:0]  wdata;
  logic [1:0]   channel;

  logic         is_global;
  logic         is_window;
  logic         is_stream;
  logic [4:0]   stream;
  logic [1:0]   field;
  logic [5:0]   window_word;
  logic [1:0]   target;
  logic         forward;
  logic         write_base;
  logic         write_pitch;
  logic         write_cfg;
  logic         clear_frames;
  logic         clear_errors;
  logic [6:0]   cfg_width;
  logic [7:0]   cfg_height;
  logic [31:0]  local_rdata;

  logic [31:0]  enable;
  logic [15:0]  frames [32];
  logic [15:0]  frames_next;
  logic [15:0]  error_count;
  logic [1:0]   error_resp;

  tdec_sync u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (host_req),
    .q   (req_sync)
  );

  // Decode the request, treating an unaligned address as naming no register
  assign is_global   = (addr[11:4] == 8'd0) & (addr[1:0] == 2'd0);
  assign is_window   = (addr[11:10] == 2'b01) & (addr[1:0] == 2'd0);
  assign is_stream   = (addr[11:9] == 3'b100) & (addr[1:0] == 2'd0);
  assign stream      = addr[8:4];
  assign field       = addr[3:2];
  assign window_word = addr[7:2];
  assign target      = is_window ? addr[9:8] : stream[4:3];

  assign write_base   = (state == DECODE) & we & is_stream & (field == 2'd0);
  assign write_pitch  = (state == DECODE) & we & is_stream & (field == 2'd1);
  assign write_cfg    = (state == DECODE) & we & is_stream & (field == 2'd2);
  assign clear_frames = (state == DECODE) & we & is_stream & (field == 2'd3);
  assign clear_errors = (state == DECODE) & we & is_global & (addr[3:2] == 2'd2);

  // Forward CFG writes and window accesses, but drop writes to a channel's CFG copies
  assign forward = (state == DECODE) & ((is_window & (~we | (window_word >= 6'h08))) | write_cfg);

  // Keep W and H of an enabled stream
  assign cfg_width  = enable[stream] ? stream_width[stream] : wdata[14:8];
  assign cfg_height = enable[stream] ? stream_height[stream] : wdata[23:16];

  // Handshake with the front end
  always_ff @(posedge clk) begin
    if (rst) begin
      state    <= IDLE;
      core_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync && !core_ack) begin
            state <= DECODE;
          end else if (!req_sync) begin
            core_ack <= 1'b0;
          end
        end
        DECODE: begin
          if (forward) begin
            state <= FORWARD;
          end else begin
            state <= ACK;
          end
        end
        FORWARD: begin
          if (csr_done[channel]) begin
            state <= ACK;
          end
        end
        ACK: begin
          core_ack <= 1'b1;
          state    <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the request once it is seen, because the front end holds it stable until the acknowledge
  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync && !core_ack) begin
      we    <= host_we;
      addr  <= host_addr;
      wdata <= host_wdata;
    end
  end

  // Start a control bus access
  assign csr_we = we;

  always_comb begin
    csr_start = '0;
    if (forward) begin
      csr_start[target] = 1'b1;
    end
    if (is_window) begin
      csr_addr  = window_word;
      csr_wdata = wdata;
    end else begin
      csr_addr  = {3'd0, stream[2:0]};
      csr_wdata = {8'd0, cfg_height, 1'b0, cfg_width, 7'd0, wdata[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      channel <= target;
    end
  end

  // Read data
  always_comb begin
    local_rdata = '0;
    if (is_global) begin
      case (addr[3:2])
        2'd0: local_rdata = ID;
        2'd1: local_rdata = VERSION;
        2'd2: local_rdata = {16'd0, error_count};
        default: local_rdata = {30'd0, error_resp};
      endcase
    end else if (is_stream) begin
      case (field)
        2'd0: local_rdata = {stream_base[stream], 4'd0};
        2'd1: local_rdata = {16'd0, stream_pitch[stream], 4'd0};
        2'd2: local_rdata = {8'd0, stream_height[stream], 1'b0, stream_width[stream], 7'd0, enable[stream]};
        default: local_rdata = {16'd0, frames[stream]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_rdata <= '0;
    end else if (state == DECODE) begin
      core_rdata <= local_rdata;
    end else if (state == FORWARD && csr_done[channel] && !we) begin
      core_rdata <= csr_rdata[channel];
    end
  end

  // Stream registers
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_base   <= '0;
      stream_pitch  <= '0;
      stream_width  <= '0;
      stream_height <= '0;
      enable        <= '0;
    end else begin
      if (write_base) begin
        stream_base[stream] <= wdata[31:4];
      end
      if (write_pitch) begin
        stream_pitch[stream] <= wdata[15:4];
      end
      if (write_cfg) begin
        enable[stream]        <= wdata[0];
        stream_width[stream]  <= cfg_width;
        stream_height[stream] <= cfg_height;
      end
    end
  end

  // Count frames with one shared incrementer, keeping a frame that meets a clearing write
  assign frames_next = frames[frame_stream] + 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int g = 0; g < 32; g++) begin
        frames[g] <= '0;
      end
    end else begin
      for (int g = 0; g < 32; g++) begin
        if (clear_frames && stream == 5'(g)) begin
          frames[g] <= (frame_done && frame_stream == 5'(g)) ? 16'd1 : 16'd0;
        end else if (frame_done && frame_stream == 5'(g) && frames[g] != 16'hffff) begin
          frames[g] <= frames_next;
        end
      end
    end
  end

  // AXI error count and last code
  always_ff @(posedge clk) begin
    if (rst) begin
      error_count <= '0;
      error_resp  <= '0;
    end else begin
      if (clear_errors) begin
        error_count <= {15'd0, resp_error};
      end else if (resp_error && error_count != 16'hffff) begin
        error_count <= error_count + 16'd1;
      end
      if (resp_error) begin
        error_resp <= resp_code;
      end
    end
  end

endmodule
