// Scan shift through every chain of a gate-level netlist, checked bit for bit.
`timescale 1ns/10ps

module scan_shift_tb;
  parameter CHAINS = 4;
  parameter CYCLES = 1024;
  parameter PERIOD = 40;

  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  scan_shift_dut dut (.clock(clock), .scan_in(scan_in), .scan_out(scan_out));

  // Bit 31 marks an inverting chain, the rest is its length in flops.
  reg [31:0] expected [0:CHAINS-1];
  reg [CHAINS-1:0] pattern [0:CYCLES-1];
  integer compared [0:CHAINS-1];
  integer wrong [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer first [0:CHAINS-1];
  integer cycle, chain, length, seed;
  reg want;
  reg [1023:0] path;

  initial begin
    if (!$value$plusargs("expected=%s", path)) $fatal(1, "no +expected file");
    $readmemh(path, expected);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^expected[chain] === 1'bx) $fatal(1, "no expected length for chain %0d", chain);
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first[chain] = -1;
    end
    seed = 32'h5ca9_0f17;

    // SHIFT
    // The input changes on the falling edge and the output is sampled just
    // before the rising edge, so a lockup latch at the chain end is seen too.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      pattern[cycle] = $random(seed);
      scan_in = pattern[cycle];
      #(PERIOD / 2 - 1);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = expected[chain][30:0];
        if (cycle >= length) begin
          want = pattern[cycle - length][chain] ^ expected[chain][31];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) unknown[chain] = unknown[chain] + 1;
          else if (scan_out[chain] !== want) wrong[chain] = wrong[chain] + 1;
          if (scan_out[chain] !== want && first[chain] < 0) first[chain] = cycle;
        end
      end
      #1 clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
    end

    // REPORT
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("chain %0d compared %0d wrong %0d unknown %0d first %0d",
               chain, compared[chain], wrong[chain], unknown[chain], first[chain]);
    $display("shift done");
    $finish;
  end
endmodule
