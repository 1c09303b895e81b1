`timescale 1ns / 1ps

module scan_flush_tb;
  localparam int CHAINS = 17;
  localparam int MOST_CYCLES = 16384;
  localparam int EXTRA_CYCLES = 256;  // compared beyond the longest chain

  // CLOCKS
  // Both clocks shift at 10 ns and in phase. Inputs change and outputs are sampled on the falling edge.
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  always #5 clk_core = ~clk_core;
  always #5 clk_fab = ~clk_fab;

  // DUT
  logic [16:0] scan_in;
  logic [16:0] scan_out;
  logic [527:0] egr_block;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;

  // Both reset pins are held high in scan test, since a low pin resets its domain.
  psw dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(1'b1),
    .rst_fab_n(1'b1),
    .ing_block(528'd0),
    .mf_strobe(1'b0),
    .egr_block(egr_block),
    .ahb_hsel(1'b0),
    .ahb_htrans(1'b0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_haddr(16'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAINS FROM THE TRACE
  int length [CHAINS];
  bit invert [CHAINS];
  int cycles;
  bit ready;

  initial begin
    ready = 1'b1;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain])
          || length[chain] < 1) begin
        $display("FAIL chain %0d: no length or inversion given", chain);
        ready = 1'b0;
      end
      if (length[chain] + EXTRA_CYCLES > cycles)
        cycles = length[chain] + EXTRA_CYCLES;
    end
    if (cycles > MOST_CYCLES) begin
      $display("FAIL a chain is longer than the bench holds (%0d cycles)", cycles);
      ready = 1'b0;
    end
  end

  // STREAMS
  // Each chain gets its own 32-bit xorshift sequence.
  bit stream [CHAINS][MOST_CYCLES];
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // SHIFT AND COMPARE
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];
  logic first_seen [CHAINS];
  bit first_expected [CHAINS];
  bit failed;

  initial begin
    scan_in = '0;
    #1;
    if (!ready) begin
      $display("CHECK FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
      first_wrong[chain] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          bit expected;
          expected = stream[chain][cycle - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if ($isunknown(scan_out[chain]))
              unknown[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
              first_seen[chain] = scan_out[chain];
              first_expected[chain] = expected;
            end
          end
        end
        state[chain] = next_state(state[chain]);
        stream[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    // RESULTS
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && compared[chain] >= EXTRA_CYCLES) begin
        $display("PASS chain %0d: %0d flops, %0s, %0d bits out of %0d shifted, all as sent",
                 chain, length[chain], invert[chain] ? "inverting" : "not inverting", compared[chain], cycles);
      end else begin
        failed = 1'b1;
        $display("FAIL chain %0d: %0d flops, %0s, %0d of %0d bits wrong (%0d unknown), first in cycle %0d: %b for %b",
                 chain, length[chain], invert[chain] ? "inverting" : "not inverting", wrong[chain], compared[chain],
                 unknown[chain], first_wrong[chain], first_seen[chain], first_expected[chain]);
      end
    end
    $display("CHECK %0s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
