// Channel partition

module tdec_chan #(
  parameter int ENGINES = 2
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   rx_clk,
  input  logic                   rx_rst_n,
  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]             scan_out,
  input  logic [7:0]             lane_data,
  input  logic                   lane_valid,
  input  logic                   lane_sop,
  output logic                   quad_valid,
  input  logic                   quad_ready,
  output logic [55:0]            quad_data,
  input  logic [4*ENGINES-1:0]   seg_credit,
  input  logic                   csr_req,
  input  logic                   csr_we,
  input  logic [5:0]             csr_addr,
  input  logic [31:0]            csr_wdata,
  output logic                   csr_ack,
  output logic [31:0]            csr_rdata
);

  localparam int STREAMS = 4 * ENGINES;
  localparam int SIDX_W  = $clog2(STREAMS);

  logic                            lane_clk;
  logic                            lane_rst;
  logic                            core_rst;

  logic [7:0]                      cap_data;
  logic                            cap_valid;
  logic                            cap_sop;

  logic                            byte_valid;
  logic [8:0]                      byte_entry;
  logic                            lane_run;

  logic [STREAMS-1:0]              strm_enable;
  logic [STREAMS-1:0][6:0]         strm_width;
  logic [STREAMS-1:0][7:0]         strm_height;
  logic [STREAMS-1:0]              strm_sync;
  logic [STREAMS-1:0][7:0]         strm_wr_ptr;
  logic [STREAMS-1:0]              strm_mark_valid;
  logic [STREAMS-1:0][7:0]         strm_mark_ptr;
  logic [STREAMS-1:0][7:0]         strm_fill;
  logic [STREAMS-1:0][7:0]         strm_rd_ptr;
  logic [STREAMS-1:0]              strm_mark_pop;
  logic [STREAMS-1:0]              strm_error;
  logic [STREAMS-1:0]              strm_frame_done;
  logic [STREAMS-1:0]              strm_busy;
  logic [STREAMS-1:0]              strm_open;

  logic                            lane_bad_inc;
  logic                            lane_cut_inc;
  logic [STREAMS-1:0]              drop_inc;

  logic                            buf_wr;
  logic [SIDX_W-1:0]               buf_stream;
  logic [6:0]                      buf_word;
  logic [127:0]                    buf_data;

  logic [ENGINES-1:0]              pay_req;
  logic [ENGINES-1:0]              pay_buf;
  logic [ENGINES-1:0][7:0]         pay_addr;
  logic [ENGINES-1:0]              pay_gnt;
  logic [ENGINES-1:0][127:0]       pay_rdata;

  logic [ENGINES-1:0]              ctx_req;
  logic                            ctx_we;
  logic [5:0]                      ctx_addr;
  logic [255:0]                    ctx_wdata;
  logic [ENGINES-1:0]              ctx_ack;
  logic [ENGINES-1:0][255:0]       ctx_rdata;

  logic [ENGINES-1:0]              blk_valid;
  logic [ENGINES-1:0]              blk_ready;
  logic [ENGINES-1:0][1:0]         blk_stream;
  logic [ENGINES-1:0][1:0]         blk_index;
  logic [ENGINES-1:0]              blk_frame_start;
  logic [ENGINES-1:0]              blk_abort;
  logic [ENGINES-1:0][3:0][11:0]   blk_coef;
  logic [ENGINES-1:0][3:0][7:0]    blk_quant;

  logic [ENGINES-1:0][7:0]         perf_symbol_max;
  logic [ENGINES-1:0][7:0]         perf_switch_max;
  logic [ENGINES-1:0]              perf_clear;

  // Drive the scan outputs low until the chains are stitched
  assign scan_out = 2'b00;

  // Synchronize the resets and select the lane clock
  tdec_clk_mux u_lane_clk_mux (
    .clk_func  (rx_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk)
  );

  tdec_rst_sync u_lane_rst_sync (
    .clk       (lane_clk),
    .arst_n    (rx_rst_n),
    .scan_mode (scan_mode),
    .rst       (lane_rst)
  );

  tdec_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  // Capture the lane and cross to the core clock
  tdec_lane_rx u_lane_rx (
    .clk        (lane_clk),
    .rst        (lane_rst),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .lane_sop   (lane_sop),
    .cap_data   (cap_data),
    .cap_valid  (cap_valid),
    .cap_sop    (cap_sop)
  );

  tdec_lane_fifo u_lane_fifo (
    .wr_clk   (lane_clk),
    .wr_rst   (lane_rst),
    .wr_valid (cap_valid),
    .wr_data  ({cap_sop, cap_data}),
    .rd_clk   (core_clk),
    .rd_rst   (core_rst),
    .rd_valid (byte_valid),
    .rd_data  (byte_entry),
    .rd_run   (lane_run)
  );

  // Split packets into the payload buffers
  tdec_demux #(.STREAMS(STREAMS)) u_demux (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .byte_valid      (byte_valid),
    .byte_sop        (byte_entry[8]),
    .byte_data       (byte_entry[7:0]),
    .lane_run        (lane_run),
    .strm_enable     (strm_enable),
    .strm_busy       (strm_busy),
    .strm_rd_ptr     (strm_rd_ptr),
    .strm_error      (strm_error),
    .strm_mark_pop   (strm_mark_pop),
    .strm_sync       (strm_sync),
    .strm_wr_ptr     (strm_wr_ptr),
    .strm_mark_valid (strm_mark_valid),
    .strm_mark_ptr   (strm_mark_ptr),
    .strm_fill       (strm_fill),
    .lane_bad_inc    (lane_bad_inc),
    .lane_cut_inc    (lane_cut_inc),
    .drop_inc        (drop_inc),
    .buf_wr          (buf_wr),
    .buf_stream      (buf_stream),
    .buf_word        (buf_word),
    .buf_data        (buf_data)
  );

  tdec_paybuf #(.ENGINES(ENGINES)) u_paybuf (
    .clk        (core_clk),
    .buf_wr     (buf_wr),
    .buf_stream (buf_stream),
    .buf_word   (buf_word),
    .buf_data   (buf_data),
    .pay_req    (pay_req),
    .pay_buf    (pay_buf),
    .pay_addr   (pay_addr),
    .pay_gnt    (pay_gnt),
    .pay_rdata  (pay_rdata)
  );

  // Decode four streams in each engine
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    tdec_engine #(.ENGINE(e)) u_engine (
      .clk             (core_clk),
      .rst             (core_rst),
      .scan_en         (scan_en),
      .strm_enable     (strm_enable[4*e +: 4]),
      .strm_sync       (strm_sync[4*e +: 4]),
      .strm_width      (strm_width[4*e +: 4]),
      .strm_height     (strm_height[4*e +: 4]),
      .strm_wr_ptr     (strm_wr_ptr[4*e +: 4]),
      .strm_mark_valid (strm_mark_valid[4*e +: 4]),
      .strm_mark_ptr   (strm_mark_ptr[4*e +: 4]),
      .seg_credit      (seg_credit[4*e +: 4]),
      .strm_rd_ptr     (strm_rd_ptr[4*e +: 4]),
      .strm_mark_pop   (strm_mark_pop[4*e +: 4]),
      .strm_error      (strm_error[4*e +: 4]),
      .strm_frame_done (strm_frame_done[4*e +: 4]),
      .strm_busy       (strm_busy[4*e +: 4]),
      .strm_open       (strm_open[4*e +: 4]),
      .pay_req         (pay_req[e]),
      .pay_buf         (pay_buf[e]),
      .pay_addr        (pay_addr[e]),
      .pay_gnt         (pay_gnt[e]),
      .pay_rdata       (pay_rdata[e]),
      .ctx_req         (ctx_req[e]),
      .ctx_we          (ctx_we),
      .ctx_addr        (ctx_addr),
      .ctx_wdata       (ctx_wdata),
      .ctx_ack         (ctx_ack[e]),
      .ctx_rdata       (ctx_rdata[e]),
      .blk_valid       (blk_valid[e]),
      .blk_ready       (blk_ready[e]),
      .blk_stream      (blk_stream[e]),
      .blk_index       (blk_index[e]),
      .blk_frame_start (blk_frame_start[e]),
      .blk_abort       (blk_abort[e]),
      .blk_coef        (blk_coef[e]),
      .blk_quant       (blk_quant[e]),
      .perf_symbol_max (perf_symbol_max[e]),
      .perf_switch_max (perf_switch_max[e]),
      .perf_clear      (perf_clear[e])
    );
  end

  // Dequantize the kept coefficients
  tdec_dequant #(.ENGINES(ENGINES)) u_dequant (
    .clk             (core_clk),
    .rst             (core_rst),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk_stream      (blk_stream),
    .blk_index       (blk_index),
    .blk_frame_start (blk_frame_start),
    .blk_abort       (blk_abort),
    .blk_coef        (blk_coef),
    .blk_quant       (blk_quant),
    .quad_valid      (quad_valid),
    .quad_ready      (quad_ready),
    .quad_data       (quad_data)
  );

  // Serve the control bus
  tdec_chan_regs #(.ENGINES(ENGINES)) u_regs (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .csr_req         (csr_req),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .strm_enable     (strm_enable),
    .strm_width      (strm_width),
    .strm_height     (strm_height),
    .strm_sync       (strm_sync),
    .strm_busy       (strm_busy),
    .strm_open       (strm_open),
    .strm_fill       (strm_fill),
    .drop_inc        (drop_inc),
    .error_inc       (strm_error),
    .frame_inc       (strm_frame_done),
    .lane_bad_inc    (lane_bad_inc),
    .lane_cut_inc    (lane_cut_inc),
    .perf_symbol_max (perf_symbol_max),
    .perf_switch_max (perf_switch_max),
    .perf_clear      (perf_clear),
    .ctx_req         (ctx_req),
    .ctx_we          (ctx_we),
    .ctx_addr        (ctx_addr),
    .ctx_wdata       (ctx_wdata),
    .ctx_ack         (ctx_ack),
    .ctx_rdata       (ctx_rdata)
  );

endmodule
