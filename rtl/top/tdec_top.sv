// TDEC top level

module tdec_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         rx_clk0,
  input  logic         rx_rst0_n,
  input  logic [7:0]   lane0_data,
  input  logic         lane0_valid,
  input  logic         lane0_sop,
  input  logic         rx_clk1,
  input  logic         rx_rst1_n,
  input  logic [7:0]   lane1_data,
  input  logic         lane1_valid,
  input  logic         lane1_sop,
  input  logic         rx_clk2,
  input  logic         rx_rst2_n,
  input  logic [7:0]   lane2_data,
  input  logic         lane2_valid,
  input  logic         lane2_sop,
  input  logic         rx_clk3,
  input  logic         rx_rst3_n,
  input  logic [7:0]   lane3_data,
  input  logic         lane3_valid,
  input  logic         lane3_sop,
  output logic [3:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  // verilator lint_off UNUSEDSIGNAL
  // Responses carry the only ID that is issued
  input  logic [3:0]   axi_bid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Chains 0 and 1 belong to the top and are stitched in the layout
  input  logic [9:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]   scan_out
);

  localparam int ENGINES = 2;

  logic               core_clk_int;
  logic               cfg_clk_int;
  logic               core_rst;
  logic               cfg_rst;

  logic [3:0]         quad_valid;
  logic [3:0]         quad_ready;
  // verilator lint_off UNUSEDSIGNAL
  // Stream bit 3 is always zero with eight streams a channel
  logic [3:0][55:0]   quad_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]         slice_valid;
  logic [3:0]         slice_ready;
  logic [3:0][54:0]   slice_data;
  logic [3:0]         pixel_valid;
  logic [3:0]         pixel_ready;
  logic [3:0][31:0]   pixels;
  logic [3:0][6:0]    pixel_tag;

  logic [3:0]         word_valid;
  logic [3:0]         word_ready;
  logic [3:0][1:0]    word_bank;
  logic [3:0][5:0]    word_addr;
  logic [3:0][63:0]   word_data;
  logic [3:0]         word_last;
  logic [3:0]         seg_written;
  logic [3:0]         seg_valid;
  logic [3:0]         seg_taken;
  logic [3:0][50:0]   seg_desc;
  logic [31:0]        seg_credit;

  logic               read_req;
  logic [1:0]         read_bank;
  logic [7:0]         read_addr;
  logic               read_grant;
  logic [3:0][63:0]   read_data;

  logic               host_req;
  logic               host_we;
  logic [11:0]        host_addr;
  logic [31:0]        host_wdata;
  logic               core_ack;
  logic [31:0]        core_rdata;
  logic [3:0]         csr_start;
  logic               csr_start_we;
  logic [5:0]         csr_start_addr;
  logic [31:0]        csr_start_wdata;
  logic [3:0]         csr_done;
  logic [3:0][31:0]   csr_done_rdata;
  logic [3:0]         csr_req;
  logic [3:0]         csr_we;
  logic [3:0][5:0]    csr_addr;
  logic [3:0][31:0]   csr_wdata;
  logic [3:0]         csr_ack;
  logic [3:0][31:0]   csr_rdata;

  logic [31:0][27:0]  stream_base;
  logic [31:0][11:0]  stream_pitch;
  logic [31:0][6:0]   stream_width;
  logic [31:0][7:0]   stream_height;
  logic               frame_done;
  logic [4:0]         frame_stream;
  logic               resp_error;
  logic [1:0]         resp_code;

  // Clocks
  tdec_clk_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk_int)
  );

  tdec_clk_mux u_cfg_clk_mux (
    .clk_func  (cfg_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (cfg_clk_int)
  );

  // Resets
  tdec_rst_sync u_core_rst_sync (
    .clk       (core_clk_int),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  tdec_rst_sync u_cfg_rst_sync (
    .clk       (cfg_clk_int),
    .arst_n    (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst       (cfg_rst)
  );

  // Channel partitions
  tdec_chan u_chan0 (
    .core_clk   (core_clk_int),
    .core_rst_n (core_rst_n),
    .rx_clk     (rx_clk0),
    .rx_rst_n   (rx_rst0_n),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .lane_data  (lane0_data),
    .lane_valid (lane0_valid),
    .lane_sop   (lane0_sop),
    .quad_valid (quad_valid[0]),
    .quad_ready (quad_ready[0]),
    .quad_data  (quad_data[0]),
    .seg_credit (seg_credit[7:0]),
    .csr_req    (csr_req[0]),
    .csr_we     (csr_we[0]),
    .csr_addr   (csr_addr[0]),
    .csr_wdata  (csr_wdata[0]),
    .csr_ack    (csr_ack[0]),
    .csr_rdata  (csr_rdata[0])
  );

  tdec_chan u_chan1 (
    .core_clk   (core_clk_int),
    .core_rst_n (core_rst_n),
    .rx_clk     (rx_clk1),
    .rx_rst_n   (rx_rst1_n),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .lane_data  (lane1_data),
    .lane_valid (lane1_valid),
    .lane_sop   (lane1_sop),
    .quad_valid (quad_valid[1]),
    .quad_ready (quad_ready[1]),
    .quad_data  (quad_data[1]),
    .seg_credit (seg_credit[15:8]),
    .csr_req    (csr_req[1]),
    .csr_we     (csr_we[1]),
    .csr_addr   (csr_addr[1]),
    .csr_wdata  (csr_wdata[1]),
    .csr_ack    (csr_ack[1]),
    .csr_rdata  (csr_rdata[1])
  );

  tdec_chan u_chan2 (
    .core_clk   (core_clk_int),
    .core_rst_n (core_rst_n),
    .rx_clk     (rx_clk2),
    .rx_rst_n   (rx_rst2_n),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .lane_data  (lane2_data),
    .lane_valid (lane2_valid),
    .lane_sop   (lane2_sop),
    .quad_valid (quad_valid[2]),
    .quad_ready (quad_ready[2]),
    .quad_data  (quad_data[2]),
    .seg_credit (seg_credit[23:16]),
    .csr_req    (csr_req[2]),
    .csr_we     (csr_we[2]),
    .csr_addr   (csr_addr[2]),
    .csr_wdata  (csr_wdata[2]),
    .csr_ack    (csr_ack[2]),
    .csr_rdata  (csr_rdata[2])
  );

  tdec_chan u_chan3 (
    .core_clk   (core_clk_int),
    .core_rst_n (core_rst_n),
    .rx_clk     (rx_clk3),
    .rx_rst_n   (rx_rst3_n),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8]),
    .lane_data  (lane3_data),
    .lane_valid (lane3_valid),
    .lane_sop   (lane3_sop),
    .quad_valid (quad_valid[3]),
    .quad_ready (quad_ready[3]),
    .quad_data  (quad_data[3]),
    .seg_credit (seg_credit[31:24]),
    .csr_req    (csr_req[3]),
    .csr_we     (csr_we[3]),
    .csr_addr   (csr_addr[3]),
    .csr_wdata  (csr_wdata[3]),
    .csr_ack    (csr_ack[3]),
    .csr_rdata  (csr_rdata[3])
  );

  assign scan_out[1:0] = 2'b00;

  // Per-channel pixel path
  for (genvar c = 0; c < 4; c++) begin : g_chan
    tdec_slice #(
      .WIDTH (55)
    ) u_quad_slice (
      .clk       (core_clk_int),
      .rst       (core_rst),
      .in_valid  (quad_valid[c]),
      .in_ready  (quad_ready[c]),
      .in_data   ({quad_data[c][55:54], quad_data[c][52:0]}),
      .out_valid (slice_valid[c]),
      .out_ready (slice_ready[c]),
      .out_data  (slice_data[c])
    );

    tdec_idct2x2 u_idct (
      .clk        (core_clk_int),
      .rst        (core_rst),
      .in_valid   (slice_valid[c]),
      .in_ready   (slice_ready[c]),
      .in_coeff   (slice_data[c][47:0]),
      .in_tag     (slice_data[c][54:48]),
      .out_valid  (pixel_valid[c]),
      .out_ready  (pixel_ready[c]),
      .out_pixels (pixels[c]),
      .out_tag    (pixel_tag[c])
    );

    tdec_assembler u_assembler (
      .clk          (core_clk_int),
      .rst          (core_rst),
      .in_valid     (pixel_valid[c]),
      .in_ready     (pixel_ready[c]),
      .in_pixels    (pixels[c]),
      .in_tag       (pixel_tag[c]),
      .frame_base   (stream_base[8*c +: 8]),
      .frame_pitch  (stream_pitch[8*c +: 8]),
      .frame_width  (stream_width[8*c +: 8]),
      .frame_height (stream_height[8*c +: 8]),
      .word_valid   (word_valid[c]),
      .word_ready   (word_ready[c]),
      .word_bank    (word_bank[c]),
      .word_addr    (word_addr[c]),
      .word_data    (word_data[c]),
      .word_last    (word_last[c]),
      .seg_written  (seg_written[c]),
      .seg_valid    (seg_valid[c]),
      .seg_taken    (seg_taken[c]),
      .seg_desc     (seg_desc[c])
    );

    tdec_csr_slice u_csr_slice (
      .clk         (core_clk_int),
      .rst         (core_rst),
      .start       (csr_start[c]),
      .start_we    (csr_start_we),
      .start_addr  (csr_start_addr),
      .start_wdata (csr_start_wdata),
      .done        (csr_done[c]),
      .done_rdata  (csr_done_rdata[c]),
      .csr_req     (csr_req[c]),
      .csr_we      (csr_we[c]),
      .csr_addr    (csr_addr[c]),
      .csr_wdata   (csr_wdata[c]),
      .csr_ack     (csr_ack[c]),
      .csr_rdata   (csr_rdata[c])
    );
  end

  // Crossbar and banks
  tdec_xbar u_xbar (
    .clk         (core_clk_int),
    .rst         (core_rst),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_bank   (word_bank),
    .word_addr   (word_addr),
    .word_data   (word_data),
    .word_last   (word_last),
    .seg_written (seg_written),
    .read_req    (read_req),
    .read_bank   (read_bank),
    .read_addr   (read_addr),
    .read_grant  (read_grant),
    .read_data   (read_data)
  );

  // AXI write master
  tdec_axi_master u_axi (
    .clk          (core_clk_int),
    .rst          (core_rst),
    .arst_n       (core_rst_n),
    .seg_valid    (seg_valid),
    .seg_desc     (seg_desc),
    .seg_taken    (seg_taken),
    .read_req     (read_req),
    .read_bank    (read_bank),
    .read_addr    (read_addr),
    .read_grant   (read_grant),
    .read_data    (read_data),
    .seg_credit   (seg_credit),
    .frame_done   (frame_done),
    .frame_stream (frame_stream),
    .resp_error   (resp_error),
    .resp_code    (resp_code),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bresp    (axi_bresp),
    .axi_bready   (axi_bready)
  );

  assign axi_awid    = 4'd0;
  assign axi_awsize  = 3'd4;
  assign axi_awburst = 2'b01;
  assign axi_awcache = 4'b0011;
  assign axi_awprot  = 3'b000;
  assign axi_wstrb   = 16'hffff;

  // Register port
  tdec_reg_port u_reg_port (
    .clk        (cfg_clk_int),
    .rst        (cfg_rst),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .host_req   (host_req),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  tdec_regs #(
    .ENGINES (ENGINES)
  ) u_regs (
    .clk           (core_clk_int),
    .rst           (core_rst),
    .host_req      (host_req),
    .host_we       (host_we),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .csr_start     (csr_start),
    .csr_we        (csr_start_we),
    .csr_addr      (csr_start_addr),
    .csr_wdata     (csr_start_wdata),
    .csr_done      (csr_done),
    .csr_rdata     (csr_done_rdata),
    .stream_base   (stream_base),
    .stream_pitch  (stream_pitch),
    .stream_width  (stream_width),
    .stream_height (stream_height),
    .frame_done    (frame_done),
    .frame_stream  (frame_stream),
    .resp_error    (resp_error),
    .resp_code     (resp_code)
  );

endmodule
