// Control bus master

`timescale 1ns/1ps

module tdec_chan_tb_csr (
  input  logic        clk,
  input  logic        in_reset,
  output logic        csr_req,
  output logic        csr_we,
  output logic [5:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  int errors = 0;
  int ack_limit = 4000;
  int last_wait = 0;
  logic req_at_edge = 1'b0;
  logic ack_before = 1'b0;
  logic taken = 1'b0;

  initial begin
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %0.1f ns control bus: %s", $realtime, text);
    end
  endtask

  // Take the bus, because several test threads may use it
  task automatic claim();
    while (taken) begin
      @(negedge clk);
    end
    taken = 1'b1;
  endtask

  // Hold the request until the acknowledge, then drop it for at least one edge
  task automatic access(input logic we, input logic [5:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int cycles;
    cycles = 0;
    claim();
    @(negedge clk);
    csr_req = 1'b1;
    csr_we = we;
    csr_addr = addr;
    csr_wdata = wdata;
    do begin
      @(negedge clk);
      cycles++;
    end while (csr_ack !== 1'b1 && cycles < ack_limit);
    if (csr_ack !== 1'b1) begin
      report($sformatf("no acknowledge within %0d cycles (addr 0x%02h, we %0d)", ack_limit, addr, we));
    end
    rdata = csr_rdata;
    last_wait = cycles;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    taken = 1'b0;
  endtask

  task automatic write(input logic [5:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic read(input logic [5:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, '0, rdata);
    if ($isunknown(rdata)) begin
      report($sformatf("read data of 0x%02h is unknown", addr));
    end
  endtask

  // Raise a request and return without waiting, for requests made during a reset
  task automatic raise(input logic we, input logic [5:0] addr, input logic [31:0] wdata);
    claim();
    @(negedge clk);
    csr_req = 1'b1;
    csr_we = we;
    csr_addr = addr;
    csr_wdata = wdata;
  endtask

  // Wait for the acknowledge of a raised request
  task automatic finish(output logic [31:0] rdata);
    int cycles;
    cycles = 0;
    while (csr_ack !== 1'b1 && cycles < ack_limit) begin
      @(negedge clk);
      cycles++;
    end
    if (csr_ack !== 1'b1) begin
      report($sformatf("no acknowledge within %0d cycles (addr 0x%02h)", ack_limit, csr_addr));
    end
    rdata = csr_rdata;
    last_wait = cycles;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    taken = 1'b0;
  endtask

  // Check the handshake at every edge
  always @(posedge clk) begin
    req_at_edge <= csr_req;
  end

  always @(negedge clk) begin
    if (csr_ack === 1'b1) begin
      if (!req_at_edge) begin
        report("acknowledge without a request");
      end
      if (ack_before) begin
        report("acknowledge longer than one cycle");
      end
      if (in_reset) begin
        report("acknowledge while the core domain is in reset");
      end
    end
    if (!in_reset && $isunknown(csr_ack)) begin
      report("csr_ack is unknown");
    end
    ack_before = (csr_ack === 1'b1);
  end

endmodule
