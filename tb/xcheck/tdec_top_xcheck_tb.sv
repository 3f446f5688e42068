// Unknown control outputs after reset

`timescale 1ps / 1ps

module tdec_top_xcheck_tb;

  localparam time RESET_LENGTH = 50_000;
  localparam int  RUN_CYCLES   = 2_000;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic [3:0]   rx_clk = '0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [3:0]   rx_rst_n = '0;

  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic [3:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_awvalid;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_bready;
  logic [9:0]   scan_out;

  bit           checking = 1'b0;
  int unsigned  samples = 0;
  int unsigned  misses = 0;

  // Clocks, the lanes out of phase with each other
  always #588 core_clk = ~core_clk;
  always #5000 cfg_clk = ~cfg_clk;
  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clk
    initial begin
      #(lane * 170);
      forever #800 rx_clk[lane] = ~rx_clk[lane];
    end
  end

  tdec_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .rx_clk0     (rx_clk[0]),
    .rx_rst0_n   (rx_rst_n[0]),
    .lane0_data  (8'h00),
    .lane0_valid (1'b0),
    .lane0_sop   (1'b0),
    .rx_clk1     (rx_clk[1]),
    .rx_rst1_n   (rx_rst_n[1]),
    .lane1_data  (8'h00),
    .lane1_valid (1'b0),
    .lane1_sop   (1'b0),
    .rx_clk2     (rx_clk[2]),
    .rx_rst2_n   (rx_rst_n[2]),
    .lane2_data  (8'h00),
    .lane2_valid (1'b0),
    .lane2_sop   (1'b0),
    .rx_clk3     (rx_clk[3]),
    .rx_rst3_n   (rx_rst_n[3]),
    .lane3_data  (8'h00),
    .lane3_valid (1'b0),
    .lane3_sop   (1'b0),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (1'b1),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b1),
    .axi_bid     (4'h0),
    .axi_bresp   (2'b00),
    .axi_bvalid  (1'b0),
    .axi_bready  (axi_bready),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (10'h000),
    .scan_out    (scan_out)
  );

  // Report one unknown output
  function automatic void miss(string name);
    misses++;
    if (misses <= 20) begin
      $display("XCHECK %0t ps: %s is unknown", $time, name);
    end
  endfunction

  // Check the core_clk outputs between edges
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(axi_awvalid)) miss("axi_awvalid");
      if ($isunknown(axi_wvalid)) miss("axi_wvalid");
      if ($isunknown(axi_wlast)) miss("axi_wlast");
      if ($isunknown(axi_bready)) miss("axi_bready");
      if ($isunknown(scan_out)) miss("scan_out");
      if (axi_awvalid === 1'b1 && $isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst,
                                               axi_awcache, axi_awprot})) begin
        miss("a write address field while axi_awvalid is high");
      end
      if (axi_wvalid === 1'b1 && $isunknown({axi_wdata, axi_wstrb})) begin
        miss("write data or strobes while axi_wvalid is high");
      end
    end
  end

  // Check the cfg_clk outputs between edges
  always @(negedge cfg_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(reg_ack)) miss("reg_ack");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) miss("reg_rdata while reg_ack is high");
    end
  end

  // Read one register over the four-phase port
  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    @(posedge cfg_clk);
    reg_addr <= address;
    reg_we <= 1'b0;
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    value = reg_rdata;
    @(posedge cfg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  initial begin
    logic [31:0] value;

    // Hold every reset for its minimum length, then check from there on
    $display("XCHECK resets asserted");
    #RESET_LENGTH;
    checking = 1'b1;
    $display("XCHECK checking from %0t ps, with every reset still asserted", $time);
    repeat (20) @(posedge core_clk);

    // Release the resets one after another
    core_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    rx_rst_n = 4'hF;
    repeat (10) @(posedge core_clk);
    cfg_rst_n = 1'b1;
    $display("XCHECK resets released at %0t ps", $time);

    // Exercise the register port
    read_register(12'h000, value);
    $display("XCHECK ID reads %h", value);
    if (value !== 32'h5444_4543) begin
      $error("XCHECK ID reads %h, not 54444543", value);
    end
    read_register(12'h004, value);
    $display("XCHECK VERSION reads %h", value);

    // Run idle, then report
    repeat (RUN_CYCLES) @(posedge core_clk);
    if (misses != 0) begin
      $error("XCHECK FAIL: %0d unknown samples of control outputs", misses);
    end else begin
      $display("XCHECK PASS: %0d samples from the end of the minimum reset, no unknown control output", samples);
    end
    $finish;
  end

endmodule
