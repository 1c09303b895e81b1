`timescale 1ns / 1ps

module psw_tb;
  import psw_model_pkg::*;

  // CLOCKS
  real core_period;
  real fab_period;
  real fab_phase;
  logic clk_core;
  logic clk_fab;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.64;
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    fab_period = 2.0;
    fab_phase = 0.37;
    clk_fab = 1'b0;
    #(fab_phase);
    forever #(fab_period / 2.0) clk_fab = ~clk_fab;
  end

  // DUT
  logic rst_core_n;
  logic rst_fab_n;
  logic [PORTS*BLOCK_BITS-1:0] ing_block;
  logic mf_strobe;
  logic [PORTS*BLOCK_BITS-1:0] egr_block;
  logic ahb_hsel;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [15:0] ahb_haddr;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  psw dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .ing_block(ing_block),
    .mf_strobe(mf_strobe),
    .egr_block(egr_block),
    .ahb_hsel(ahb_hsel),
    .ahb_htrans(ahb_htrans[1:1]),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_haddr(ahb_haddr),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  string test_name;
  int seed;
  bit far_end_fault;
  psw_model model;
  psw_maps shadow;
  longint cycle;
  int errors;
  bit finishing;
  bit no_rounds_expected;
  real watchdog_ns;

  `include "psw_tb_regs.svh"
  `include "psw_tb_ahb.svh"
  `include "psw_tb_traffic.svh"
  `include "psw_tb_engine.svh"
  `include "psw_tb_plans.svh"
  `include "psw_tb_tests.svh"
  `include "psw_tb_events.svh"
  `include "psw_tb_corners.svh"

  // CHECKS
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_test();
    int total;
    finishing = 1;
    repeat (3 * CAL_SLOTS + PIPE_FIXED)
      @(negedge clk_core);
    total = errors + model.errors;
    $display("BENCH %s: %0d rounds checked (%0d skipped), %0d blocks compared, %0d commits taken, %0d errors",
             test_name, model.rounds_checked, model.rounds_skipped, model.blocks_checked, model.commits_taken, total);
    if (model.rounds_checked == 0 && !no_rounds_expected)
      $display("BENCH FAIL: no round was checked");
    else if (total != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // ASSERTION WINDOW
  // The design's assertions are off from time 0 until both reset pins have
  // been low together for four core and two fabric cycles, because a random
  // start state can break them before the resets have acted. From then on
  // each assertion's own reset disable takes over.
  localparam int ASSERT_CORE_EDGES = 4;
  localparam int ASSERT_FAB_EDGES = 2;

  initial begin
    int core_edges;
    int fab_edges;
    $assertoff;
    core_edges = 0;
    fab_edges = 0;
    fork
      while (core_edges < ASSERT_CORE_EDGES || fab_edges < ASSERT_FAB_EDGES) begin
        @(posedge clk_core);
        if (rst_core_n === 1'b0 && rst_fab_n === 1'b0)
          core_edges++;
        else
          core_edges = 0;
      end
      while (core_edges < ASSERT_CORE_EDGES || fab_edges < ASSERT_FAB_EDGES) begin
        @(posedge clk_fab);
        if (rst_core_n === 1'b0 && rst_fab_n === 1'b0)
          fab_edges++;
        else
          fab_edges = 0;
      end
    join
    $asserton;
  end

  // WATCHDOG
  // A run of several tests restarts the limit at each test's start.
  real watchdog_deadline;

  task automatic watchdog_restart();
    watchdog_deadline = $realtime + watchdog_ns;
  endtask

  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 400000.0;
    watchdog_deadline = watchdog_ns;
    while ($realtime < watchdog_deadline)
      #(watchdog_deadline - $realtime);
    $display("BENCH ERROR: watchdog expired at %0t in %s", $time, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  always @(negedge clk_core)
    if (!finishing && errors + model.errors > 60) begin
      $display("BENCH ERROR: too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    far_end_fault = $test$plusargs("far_end_fault");
    void'($urandom(seed));
    errors = 0;
    cycle = -1;
    finishing = 0;
    no_rounds_expected = 0;
    model = new(MAX_SLOTS, RESET_IDLE_CYCLES);
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < CAL_SLOTS; s++)
        client_table[p][s] = -1;
    shadow = new(MAX_SLOTS);
    configure_model();
    if ($test$plusargs("verbose"))
      model.verbose = 1;
    if ($test$plusargs("debug"))
      model.verbose = 2;
    ahb_size = 3'b010;
    scan_en = 1'b0;
    scan_in = '0;
    ahb_idle();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    $display("BENCH start %s seed %0d core %0.3f ns fabric %0.3f ns", test_name, seed, core_period, fab_period);
    run_test(test_name);
    finish_test();
  end

endmodule
