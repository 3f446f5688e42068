// Scan chain checker

module scan_chain_checker #(
  parameter int CHAIN = 0
) (
  input  logic clk,
  input  int   length,
  input  int   extra,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic passed
);

  bit pattern [$];
  int compared = 0;
  int matched = 0;
  int inverted = 0;
  int unknown = 0;

  initial begin
    scan_in = 1'b0;
    done = 1'b0;
    passed = 1'b0;
    wait (length > 0);

    // Draw a random pattern with a run of eight ones and eight zeros in it
    for (int cycle = 0; cycle < length + extra; cycle++) begin
      pattern.push_back((cycle >= 16 && cycle < 24) ? 1'b1 : (cycle >= 24 && cycle < 32) ? 1'b0 : 1'($urandom));
    end

    // Sample scan_out and then present the next bit, both while the clock is low
    // The bit presented at fall k reaches scan_out at fall k + length, after exactly length rising edges.
    for (int cycle = 0; cycle < length + extra; cycle++) begin
      @(negedge clk);
      if (cycle >= length) begin
        compared++;
        if ($isunknown(scan_out)) begin
          unknown++;
        end else if (scan_out == pattern[cycle - length]) begin
          matched++;
        end else if (scan_out == !pattern[cycle - length]) begin
          inverted++;
        end
      end
      scan_in = pattern[cycle];
    end
    @(negedge clk);

    // Judge the chain
    passed = (compared > 0) && (matched == compared);
    if (passed) begin
      $display("SCAN chain %0d: %0d flops, %0d bits arrived after exactly %0d shifts", CHAIN, length, matched, length);
    end else if (inverted == compared) begin
      $display("SCAN chain %0d: FAIL, every bit arrived inverted after %0d shifts", CHAIN, length);
    end else begin
      $display("SCAN chain %0d: FAIL, of %0d bits %0d matched, %0d inverted, %0d unknown after %0d shifts",
        CHAIN, compared, matched, inverted, unknown, length);
    end
    done = 1'b1;
  end

endmodule
