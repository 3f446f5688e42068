// Partition scan shift

`timescale 1ps / 1ps

module tdec_chan_scan_tb;

  localparam int CHAINS = 2;

  logic              shift_clk = 1'b0;
  int                length [CHAINS];
  int                extra = 0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] passed;

  always #5000 shift_clk = ~shift_clk;

  // Hold shift mode, with scan_clk on core_clk too, the lane clock stopped and the resets low
  tdec_chan dut (
    .core_clk   (shift_clk),
    .core_rst_n (1'b0),
    .rx_clk     (1'b0),
    .rx_rst_n   (1'b0),
    .scan_clk   (shift_clk),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .lane_data  (8'h00),
    .lane_valid (1'b0),
    .lane_sop   (1'b0),
    .quad_valid (),
    .quad_ready (1'b0),
    .quad_data  (),
    .seg_credit ('0),
    .csr_req    (1'b0),
    .csr_we     (1'b0),
    .csr_addr   ('0),
    .csr_wdata  ('0),
    .csr_ack    (),
    .csr_rdata  ()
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
    $display("SCAN tdec_chan: shifting %0d chains of %0d and %0d flops", CHAINS, length[0], length[1]);

    wait (&done);
    if (&passed) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
