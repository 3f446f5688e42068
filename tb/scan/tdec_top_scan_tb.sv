// Top scan shift

`timescale 1ps / 1ps

module tdec_top_scan_tb;

  localparam int CHAINS = 10;

  logic              shift_clk = 1'b0;
  int                length [CHAINS];
  int                extra = 0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] passed;

  always #5000 shift_clk = ~shift_clk;

  // Hold shift mode, with scan_clk on core_clk too, the lane and register clocks stopped and the resets low
  tdec_top dut (
    .core_clk    (shift_clk),
    .core_rst_n  (1'b0),
    .cfg_clk     (1'b0),
    .cfg_rst_n   (1'b0),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    ('0),
    .reg_wdata   ('0),
    .reg_ack     (),
    .reg_rdata   (),
    .rx_clk0     (1'b0),
    .rx_rst0_n   (1'b0),
    .lane0_data  ('0),
    .lane0_valid (1'b0),
    .lane0_sop   (1'b0),
    .rx_clk1     (1'b0),
    .rx_rst1_n   (1'b0),
    .lane1_data  ('0),
    .lane1_valid (1'b0),
    .lane1_sop   (1'b0),
    .rx_clk2     (1'b0),
    .rx_rst2_n   (1'b0),
    .lane2_data  ('0),
    .lane2_valid (1'b0),
    .lane2_sop   (1'b0),
    .rx_clk3     (1'b0),
    .rx_rst3_n   (1'b0),
    .lane3_data  ('0),
    .lane3_valid (1'b0),
    .lane3_sop   (1'b0),
    .axi_awid    (),
    .axi_awaddr  (),
    .axi_awlen   (),
    .axi_awsize  (),
    .axi_awburst (),
    .axi_awcache (),
    .axi_awprot  (),
    .axi_awvalid (),
    .axi_awready (1'b0),
    .axi_wdata   (),
    .axi_wstrb   (),
    .axi_wlast   (),
    .axi_wvalid  (),
    .axi_wready  (1'b0),
    .axi_bid     ('0),
    .axi_bresp   ('0),
    .axi_bvalid  (1'b0),
    .axi_bready  (),
    .scan_clk    (shift_clk),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_checker #(.CHAIN(chain)) u_checker (
      .clk      (shift_clk),
      .length   (length[chain]),
      .extra    (extra),
      .scan_in  (scan_in[chain]),
      .scan_out (scan_out[chain]),
      .done     (done[chain]),
      .passed   (passed[chain])
    );
  end

  initial begin
    int value;

    // Take each chain's length and the bits to compare from the command line
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), value) || value <= 0) begin
        $fatal(1, "SCAN FAIL: no +chain%0d_length", chain);
      end
      length[chain] = value;
    end
    if (!$value$plusargs("extra=%d", extra)) begin
      extra = 200;
    end
    $display("SCAN tdec_top: shifting %0d chains, the longest of %0d flops", CHAINS, length.max()[0]);

    wait (&done);
    if (&passed) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
