`timescale 1ns/1ps
module shift_tb;

  reg clk = 0;
  reg [7:0] scan_in = 0;
  wire [7:0] scan_out;

  // all three clocks shift together at 100 MHz with the resets inactive
  rcg dut (
    .core_clk   (clk),
    .cfg_clk    (clk),
    .rdr_clk    (clk),
    .core_rst_n (1'b1),
    .cfg_rst_n  (1'b1),
    .rdr_rst_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 clk = ~clk;

  // A random burst followed by zeros passes both values through every stage
  // while the rest of each chain stays still. Random data on every cycle keeps
  // the logic behind the flops switching, which took 20 minutes on the placed
  // netlist against 3 minutes for the burst.
  localparam BURST = 64;

  integer length [0:7];
  integer longest;
  integer cycles;
  integer seed;
  integer errors;
  integer checked;
  integer chain;
  integer t;
  integer value;
  reg [7:0] pattern [0:65535];
  reg expected;

  initial begin
    seed = 1;
    errors = 0;
    checked = 0;
    longest = 0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + BURST;
    if (cycles > 65536) begin
      $display("SHIFT FAIL: chains too long for the bench");
      $finish;
    end

    // the sample at cycle t, before its own bit goes in, is the bit from cycle t - length;
    // every SDFH stage inverts, so an odd chain returns the pattern inverted
    for (t = 0; t < cycles; t = t + 1) begin
      @(negedge clk);
      for (chain = 0; chain < 8; chain = chain + 1) begin
        if (t >= length[chain]) begin
          expected = pattern[t - length[chain]][chain] ^ length[chain][0];
          checked = checked + 1;
          if (scan_out[chain] !== expected) begin
            if (errors < 10) $display("chain %0d cycle %0d: out %b, expected %b", chain, t, scan_out[chain], expected);
            errors = errors + 1;
          end
        end
      end
      pattern[t] = t < BURST ? $random(seed) : 8'd0;
      scan_in = pattern[t];
    end

    if (errors == 0) $display("SHIFT PASS: %0d cycles, %0d bits compared, chains %0d %0d %0d %0d %0d %0d %0d %0d", cycles, checked, length[0], length[1], length[2], length[3], length[4], length[5], length[6], length[7]);
    else $display("SHIFT FAIL: %0d of %0d bits differ", errors, checked);
    $finish;
  end

endmodule
