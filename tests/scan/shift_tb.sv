// Scan shift testbench

`timescale 1ps / 1fs

module shift_tb;

`ifdef CLUSTER
  localparam int CHAINS = 34;
`else
  localparam int CHAINS = 4;
`endif
  localparam real CORE_PERIOD = 969.697;
  localparam real SHIFT_PERIOD = 4848.485;
  localparam int WALK_BITS = 32;
  localparam int PROGRESS_CYCLES = 500;
  localparam int SLOTS = 5;

  logic              clk_core = 1'b0;
  logic              clk_fabric = 1'b0;
  logic              clk_shift = 1'b0;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               scan_phase;

  `include "shift_dut.svh"

  int    length [CHAINS];
  int    checked_bits = 96;
  int    vcd_cycles = 0;
  string vcd_file = "shift.vcd";
  int    cycles;
  int    shortest;
  bit    random_fill = 1'b0;
  int    longest = 0;
  int    failures = 0;
  int    wrong;
  int    trial;
  string line;
  logic  observed [];

  // Walk a one through the first bits, then send pseudo-random bits that
  // differ from chain to chain. The bits that never reach a scan_out are
  // zero, unless a random fill is asked for to give shift-mode activity.
  function automatic logic pattern(int chain, int index);
    logic [31:0] mix;
    if (index < WALK_BITS) begin
      return index % 8 == chain % 8;
    end
    if (index >= cycles - length[chain] && !random_fill) begin
      return 1'b0;
    end
    mix = 32'(index) * 32'h9E37_79B1 ^ 32'(chain + 1) * 32'h85EB_CA77;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 13);
    return mix[7];
  endfunction

  // Count the observed bits that a chain of the given length and polarity
  // would not give. Every flop inverts, since the scan flops have only QN.
  function automatic int misses(int chain, int flops, logic invert);
    int count = 0;
    for (int cycle = length[chain]; cycle < cycles; cycle++) begin
      if (cycle - flops < 0 || observed[chain * cycles + cycle] !== (pattern(chain, cycle - flops) ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Clocks
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(SHIFT_PERIOD / 2.0) clk_shift = ~clk_shift;

  // Wait for the point where every chain has shifted and none is about to
  task automatic tester_strobe();
`ifdef CLUSTER
    int waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      if (waited > 2 * SLOTS) begin
        $display("shift_tb: scan_phase missing for %0d core cycles", waited);
        $display("shift_tb: FAIL");
        $finish;
      end
    end while (scan_phase !== 1'b1);
`else
    @(negedge clk_shift);
`endif
  endtask

`ifdef CLUSTER
  // Give the fabric domain one rising edge in each shift cycle, two core
  // cycles after the tester has changed scan_in
  initial begin
    forever begin
      tester_strobe();
      #(2.0 * CORE_PERIOD) clk_fabric = 1'b1;
      #(SHIFT_PERIOD / 2.0) clk_fabric = 1'b0;
    end
  end
`endif

  initial begin
    // Chain lengths and options from the driver
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), trial)) begin
        $display("shift_tb: no length for chain %0d", chain);
        $display("shift_tb: FAIL");
        $finish;
      end
      length[chain] = trial;
      longest = trial > longest ? trial : longest;
      shortest = chain == 0 || trial < shortest ? trial : shortest;
    end
    random_fill = $test$plusargs("random_fill");
    void'($value$plusargs("checked=%d", checked_bits));
    void'($value$plusargs("vcd_cycles=%d", vcd_cycles));
    void'($value$plusargs("vcd=%s", vcd_file));
    cycles = longest + checked_bits;
    observed = new[CHAINS * cycles];
    $display("shift_tb: %0d chains, %0d to %0d flops, %0d shift cycles, %0s fill", CHAINS, shortest, longest, cycles,
             random_fill ? "random" : "zero");

`ifdef CLUSTER
    // Park the test controller's slot counter in func, then enter shift
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    test_mode = 1'b1;
`else
    test_mode = 1'b1;
`endif

    // Shift, comparing every scan_out from the cycle its chain is full
    for (int cycle = 0; cycle < cycles; cycle++) begin
      tester_strobe();
      if (vcd_cycles > 0 && cycle == cycles - vcd_cycles) begin
        $display("shift_tb: activity window from shift cycle %0d at %0.1f ps", cycle, $realtime);
        $dumpfile(vcd_file);
        dump_scopes();
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          observed[chain * cycles + cycle] = scan_out[chain];
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      if (cycle % PROGRESS_CYCLES == 0) begin
        $display("shift_tb: shift cycle %0d of %0d", cycle, cycles);
        $fflush();
      end
    end
    tester_strobe();
    if (vcd_cycles > 0) begin
      $display("shift_tb: activity window ends at %0.1f ps", $realtime);
      $dumpflush;
    end

    // Report chain by chain, and for a failing chain the length it behaves like
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = misses(chain, length[chain], length[chain][0]);
      line = $sformatf("shift_tb: chain %0d: %0d flops, %0d bits checked", chain, length[chain], cycles - length[chain]);
      if (wrong == 0) begin
        $display("%s, pass", line);
        continue;
      end
      failures++;
      line = $sformatf("%s, %0d wrong, FAIL", line, wrong);
      for (int offset = -16; offset <= 16; offset++) begin
        trial = length[chain] + offset;
        if (offset != 0 && trial > 0 && misses(chain, trial, trial[0]) == 0) begin
          line = $sformatf("%s (behaves as a chain of %0d flops)", line, trial);
        end
      end
      $display("%s", line);
    end
    if (failures == 0) begin
      $display("shift_tb: PASS, %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("shift_tb: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
