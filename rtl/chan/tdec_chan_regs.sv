// Channel registers

module tdec_chan_regs #(
  parameter int ENGINES = 2,
  localparam int STREAMS = 4 * ENGINES
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  // control bus
  input  logic                            csr_req,
  input  logic                            csr_we,
  input  logic [5:0]                      csr_addr,
  input  logic [31:0]                     csr_wdata,
  output logic                            csr_ack,
  output logic [31:0]                     csr_rdata,
  // stream configuration and status
  output logic [STREAMS-1:0]              strm_enable,
  output logic [STREAMS-1:0][6:0]         strm_width,
  output logic [STREAMS-1:0][7:0]         strm_height,
  input  logic [STREAMS-1:0]              strm_sync,
  input  logic [STREAMS-1:0]              strm_busy,
  input  logic [STREAMS-1:0]              strm_open,
  input  logic [STREAMS-1:0][7:0]         strm_fill,
  // counter events
  input  logic [STREAMS-1:0]              drop_inc,
  input  logic [STREAMS-1:0]              error_inc,
  input  logic [STREAMS-1:0]              frame_inc,
  input  logic                            lane_bad_inc,
  input  logic                            lane_cut_inc,
  // engine performance counters
  input  logic [ENGINES-1:0][7:0]         perf_symbol_max,
  input  logic [ENGINES-1:0][7:0]         perf_switch_max,
  output logic [ENGINES-1:0]              perf_clear,
  // context window
  output logic [ENGINES-1:0]              ctx_req,
  output logic                            ctx_we,
  output logic [5:0]                      ctx_addr,
  output logic [255:0]                    ctx_wdata,
  input  logic [ENGINES-1:0]              ctx_ack,
  input  logic [ENGINES-1:0][255:0]       ctx_rdata
);

  // The map has room for eight streams
  localparam int MAP_STREAMS = (STREAMS < 8) ? STREAMS : 8;

  localparam logic [5:0] ADDR_CTX_ADDR = 6'h28;
  localparam logic [5:0] ADDR_CTX_CMD  = 6'h29;
  localparam logic [5:0] ADDR_LANE_BAD = 6'h2A;
  localparam logic [5:0] ADDR_LANE_CUT = 6'h2B;

  logic                    req_q;
  logic                    ack_q;
  logic                    we_q;
  logic [5:0]              addr_q;
  logic [31:0]             wdata_q;
  logic                    wait_low;
  logic                    start;
  logic                    write;
  logic [2:0]              group;
  logic [2:0]              index;

  logic [STREAMS-1:0][15:0] drop_count;
  logic [STREAMS-1:0][15:0] error_count;
  logic [STREAMS-1:0][15:0] frame_count;
  logic [15:0]              lane_bad;
  logic [15:0]              lane_cut;

  logic [3:0]              ctx_word;
  logic [2:0]              ctx_stream;
  logic                    ctx_refused;
  logic                    ctx_pending;
  logic                    ctx_load;
  logic                    ctx_valid;
  logic                    ctx_blocked;
  logic                    ctx_done;
  logic                    ctx_launch;
  logic                    ctx_engine;
  logic [255:0]            ctx_rdata_sel;
  logic [7:0][31:0]        staging;

  logic [31:0]             read_word;
  logic [4:0][7:0][31:0]   stream_word;
  logic [7:0]              ctx_hold;

  // Register the request
  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= csr_req;
    end
  end

  always_ff @(posedge clk) begin
    we_q    <= csr_we;
    addr_q  <= csr_addr;
    wdata_q <= csr_wdata;
  end

  // Serve a request once, then wait for it to fall
  assign start = req_q & ~wait_low & ~ctx_pending;
  assign write = start & we_q;
  assign group = addr_q[5:3];
  assign index = addr_q[2:0];

  // Configure each stream
  for (genvar s = 0; s < STREAMS; s++) begin : g_cfg
    logic cfg_write;

    if (s < MAP_STREAMS) begin : g_mapped
      assign cfg_write = write & (group == 3'd0) & (index == 3'(s));
    end else begin : g_unmapped
      assign cfg_write = 1'b0;
    end

    // Keep W and H while the stream is enabled
    always_ff @(posedge clk) begin
      if (rst) begin
        strm_enable[s] <= 1'b0;
        strm_width[s]  <= '0;
        strm_height[s] <= '0;
      end else if (cfg_write) begin
        strm_enable[s] <= wdata_q[0];
        if (!strm_enable[s]) begin
          strm_width[s]  <= wdata_q[14:8];
          strm_height[s] <= wdata_q[23:16];
        end
      end
    end

    // Count drops, decode errors and frames
    always_ff @(posedge clk) begin
      if (rst) begin
        drop_count[s]  <= '0;
        error_count[s] <= '0;
        frame_count[s] <= '0;
      end else begin
        if (write && group == 3'd2 && index == 3'(s)) begin
          drop_count[s] <= 16'(drop_inc[s]);
        end else if (drop_inc[s] && drop_count[s] != 16'hffff) begin
          drop_count[s] <= drop_count[s] + 16'd1;
        end
        if (write && group == 3'd3 && index == 3'(s)) begin
          error_count[s] <= 16'(error_inc[s]);
        end else if (error_inc[s] && error_count[s] != 16'hffff) begin
          error_count[s] <= error_count[s] + 16'd1;
        end
        if (write && group == 3'd4 && index == 3'(s)) begin
          frame_count[s] <= 16'(frame_inc[s]);
        end else if (frame_inc[s] && frame_count[s] != 16'hffff) begin
          frame_count[s] <= frame_count[s] + 16'd1;
        end
      end
    end
  end

  // Count lane faults
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_bad <= '0;
      lane_cut <= '0;
    end else begin
      if (write && addr_q == ADDR_LANE_BAD) begin
        lane_bad <= 16'(lane_bad_inc);
      end else if (lane_bad_inc && lane_bad != 16'hffff) begin
        lane_bad <= lane_bad + 16'd1;
      end
      if (write && addr_q == ADDR_LANE_CUT) begin
        lane_cut <= 16'(lane_cut_inc);
      end else if (lane_cut_inc && lane_cut != 16'hffff) begin
        lane_cut <= lane_cut + 16'd1;
      end
    end
  end

  // Clear the engines' performance counters
  for (genvar e = 0; e < ENGINES; e++) begin : g_perf
    always_ff @(posedge clk) begin
      if (rst) begin
        perf_clear[e] <= 1'b0;
      end else begin
        perf_clear[e] <= write & (addr_q == 6'h2C + 6'(e));
      end
    end
  end

  // Context window commands
  assign ctx_valid     = (int'(ctx_stream) < STREAMS);
  assign ctx_blocked   = ~ctx_valid | ctx_hold[ctx_stream];
  assign ctx_done      = ctx_pending & (ctx_ack != '0);
  assign ctx_launch    = write & (addr_q == ADDR_CTX_CMD) & (wdata_q[0] ? ~ctx_blocked : wdata_q[1] & ctx_valid);
  assign ctx_engine    = (ENGINES > 1) & ctx_stream[2];
  assign ctx_rdata_sel = ctx_rdata[ctx_engine];

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_word    <= '0;
      ctx_stream  <= '0;
      ctx_refused <= 1'b0;
      ctx_pending <= 1'b0;
      ctx_load    <= 1'b0;
      ctx_req     <= '0;
    end else begin
      if (write && addr_q == ADDR_CTX_ADDR) begin
        ctx_word   <= wdata_q[3:0];
        ctx_stream <= wdata_q[6:4];
      end

      // Refuse a commit before the engine ever sees it
      if (write && addr_q == ADDR_CTX_CMD) begin
        if (wdata_q[0]) begin
          ctx_refused <= ctx_blocked;
        end
        ctx_load <= ~wdata_q[0];
      end

      if (ctx_launch) begin
        ctx_pending <= 1'b1;
      end else if (ctx_done) begin
        ctx_pending <= 1'b0;
      end

      for (int e = 0; e < ENGINES; e++) begin
        if (ctx_launch) begin
          ctx_req[e] <= (int'(ctx_engine) == e);
        end else if (ctx_ack[e]) begin
          ctx_req[e] <= 1'b0;
        end
      end
    end
  end

  assign ctx_we    = ~ctx_load;
  assign ctx_addr  = {ctx_stream[1:0], ctx_word};
  assign ctx_wdata = staging;

  // Clock each staging slice only when it is written, loaded or reset
  for (genvar i = 0; i < 8; i++) begin : g_staging
    logic        slice_en;
    logic        slice_clk;
    logic [31:0] slice;

    assign slice_en = rst | (write & (addr_q == 6'h30 + 6'(i))) | (ctx_done & ctx_load);

    tdec_clk_gate u_gate (
      .clk     (clk),
      .en      (slice_en),
      .scan_en (scan_en),
      .gclk    (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (rst) begin
        slice <= '0;
      end else if (ctx_done) begin
        slice <= ctx_rdata_sel[32*i +: 32];
      end else begin
        slice <= wdata_q;
      end
    end

    assign staging[i] = slice;
  end

  // Gather the per-stream words of the map
  for (genvar s = 0; s < 8; s++) begin : g_map
    if (s < STREAMS) begin : g_stream
      assign ctx_hold[s]       = strm_enable[s] | strm_busy[s];
      assign stream_word[0][s] = {8'd0, strm_height[s], 1'b0, strm_width[s], 7'd0, strm_enable[s]};
      assign stream_word[1][s] = {16'd0, strm_fill[s], 5'd0, strm_open[s], strm_busy[s], strm_sync[s]};
      assign stream_word[2][s] = {16'd0, drop_count[s]};
      assign stream_word[3][s] = {16'd0, error_count[s]};
      assign stream_word[4][s] = {16'd0, frame_count[s]};
    end else begin : g_absent
      assign ctx_hold[s] = 1'b1;
      for (genvar g = 0; g < 5; g++) begin : g_group
        assign stream_word[g][s] = '0;
      end
    end
  end

  // Select the read word
  always_comb begin
    read_word = '0;
    if (group <= 3'd4) begin
      read_word = stream_word[group][index];
    end else if (group == 3'd5) begin
      unique case (index)
        3'd0: read_word = {25'd0, ctx_stream, ctx_word};
        3'd1: read_word = {30'd0, ctx_refused, ctx_pending};
        3'd2: read_word = {16'd0, lane_bad};
        3'd3: read_word = {16'd0, lane_cut};
        default: begin
          for (int e = 0; e < ENGINES; e++) begin
            if (int'(index) == 4 + e) begin
              read_word = {8'd0, perf_switch_max[e], 8'd0, perf_symbol_max[e]};
            end
          end
        end
      endcase
    end else if (group == 3'd6) begin
      read_word = staging[index];
    end
  end

  // Acknowledge with the read word
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q    <= 1'b0;
      wait_low <= 1'b0;
    end else begin
      ack_q <= 1'b0;
      if (!req_q) begin
        wait_low <= 1'b0;
      end
      if ((start && !ctx_launch) || ctx_done) begin
        ack_q    <= 1'b1;
        wait_low <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      csr_rdata <= read_word;
    end
  end

  // Hide an acknowledge that a reset overtakes, so that the request is performed again after it
  assign csr_ack = ack_q & ~rst;

endmodule
