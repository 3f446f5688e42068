// Register port driver

`timescale 1ns/1ps

module top_reg_driver (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  int timeout_cycles = 2000;
  int accesses = 0;
  int errors = 0;
  realtime ended_at = 0;

  initial begin
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  // Keep the request low while the port is in reset
  always @(negedge cfg_rst_n) begin
    reg_req <= 1'b0;
  end

  // Run one four-phase access; done stays 0 when a cfg reset cuts it
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done);
    int waited;
    done  = 1'b0;
    rdata = '0;

    // Start at the next edge unless the last access ended on this one
    if (!(ended_at == $realtime && ended_at > 0)) begin
      @(posedge cfg_clk);
    end
    if (!cfg_rst_n) begin
      return;
    end
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= wdata;
    reg_req   <= 1'b1;

    // Wait for the acknowledge
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (!cfg_rst_n) begin
        reg_req <= 1'b0;
        return;
      end
    end while (!reg_ack && waited < timeout_cycles);
    if (!reg_ack) begin
      $display("ERROR: register port: no acknowledge for address %03h after %0d cycles", address, waited);
      errors++;
      reg_req <= 1'b0;
      return;
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;

    // Wait for the acknowledge to fall
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (!cfg_rst_n) begin
        return;
      end
    end while (reg_ack && waited < timeout_cycles);
    if (reg_ack) begin
      $display("ERROR: register port: acknowledge stuck high for address %03h", address);
      errors++;
      return;
    end
    accesses++;
    ended_at = $realtime;
    done = 1'b1;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    bit done;
    access(1'b1, address, wdata, unused, done);
    if (!done && cfg_rst_n) begin
      $display("ERROR: register port: write to %03h not completed", address);
      errors++;
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata);
    bit done;
    access(1'b0, address, '0, rdata, done);
    if (!done && cfg_rst_n) begin
      $display("ERROR: register port: read of %03h not completed", address);
      errors++;
    end
  endtask

  // Read and compare under a mask
  task automatic expect_value(input logic [11:0] address, input logic [31:0] expected,
                              input logic [31:0] mask, input string name);
    logic [31:0] value;
    read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      $display("ERROR: %s (%03h) reads %08h, expected %08h under mask %08h", name, address, value, expected, mask);
      errors++;
    end
  endtask

endmodule
