`timescale 1ns / 1ps

module four_state_reset_tb;
  localparam int PORTS = 8;
  localparam int BLOCK_BITS = 66;
  localparam logic [BLOCK_BITS-1:0] IDLE_BLOCK = {56'd0, 8'h1E, 2'b10};
  localparam int MULTIFRAME_CYCLES = 8 * 20;  // MF_LENGTH after reset, rounds of 20 slots
  localparam int LOW_CORE_CYCLES = 16;        // both pins low from the start
  localparam int SECOND_PIN_DELAY_NS = 10;    // from the first release to the second
  localparam int CORE_RESET_EDGES = 9;        // the core reset ends within 5.28 ns of rst_core_n rising
  localparam int FAB_RESET_EDGES = 3;         // the fabric reset ends on the second or third edge
  localparam int RUN_CORE_CYCLES = 640;       // from the later release, beyond the 256-cycle engine clear

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  always #0.32 clk_core = ~clk_core;
  initial begin
    #0.37;
    forever #1.0 clk_fab = ~clk_fab;
  end

  // DUT
  logic rst_core_n;
  logic rst_fab_n;
  logic [PORTS*BLOCK_BITS-1:0] ing_block;
  logic mf_strobe;
  logic [PORTS*BLOCK_BITS-1:0] egr_block;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;
  logic [16:0] scan_out;

  psw dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .ing_block(ing_block),
    .mf_strobe(mf_strobe),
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
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // INGRESS AND STROBE
  // Every port carries idle blocks, and the strobe comes once a multiframe from the start.
  int core_cycle = 0;
  always @(negedge clk_core) begin
    core_cycle <= core_cycle + 1;
    mf_strobe <= (core_cycle % MULTIFRAME_CYCLES) == MULTIFRAME_CYCLES - 1;
  end

  initial begin
    ing_block = {PORTS{IDLE_BLOCK}};
    mf_strobe = 1'b0;
  end

  // RESET PINS
  string order;
  realtime core_release = 0.0;
  realtime fab_release = 0.0;
  bit done = 1'b0;

  initial begin
    if (!$value$plusargs("release=%s", order))
      order = "core_first";
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    repeat (LOW_CORE_CYCLES) @(negedge clk_core);
    if (order == "fab_first") begin
      rst_fab_n = 1'b1;
      fab_release = $realtime;
      #(SECOND_PIN_DELAY_NS);
      rst_core_n = 1'b1;
      core_release = $realtime;
    end else begin
      rst_core_n = 1'b1;
      core_release = $realtime;
      #(SECOND_PIN_DELAY_NS);
      rst_fab_n = 1'b1;
      fab_release = $realtime;
    end
    repeat (RUN_CORE_CYCLES) @(negedge clk_core);
    done = 1'b1;
  end

  // EDGES AFTER EACH RELEASE
  int core_edges = 0;
  int fab_edges = 0;
  always @(posedge clk_core)
    if (rst_core_n === 1'b1)
      core_edges <= core_edges + 1;
  always @(posedge clk_fab)
    if (rst_fab_n === 1'b1)
      fab_edges <= fab_edges + 1;

  // WATCHED OUTPUTS
  // Each group counts its unknown samples in the window that the interface gives, and keeps
  // the last sample in which it was unknown at all, in cycles of its own clock from the start.
  typedef enum int {
    HREADYOUT,
    HRESP,
    IRQ,
    HRDATA,
    HEADERS,
    EGRESS,
    IDLE_BLOCKS,
    GROUPS
  } group_t;

  string group_name [GROUPS] = '{"ahb_hreadyout", "ahb_hresp", "ahb_irq", "ahb_hrdata",
                                 "egr_block sync headers", "egr_block", "egr_block as idle blocks"};
  bit required [GROUPS] = '{1, 1, 1, 0, 1, 0, 0};
  int checked [GROUPS];
  int unknown [GROUPS];
  realtime first_unknown [GROUPS];
  int last_unknown_cycle [GROUPS];
  logic [PORTS*BLOCK_BITS-1:0] bad_egress_bits = '0;
  logic [31:0] bad_hrdata_bits = '0;
  int fab_cycle = 0;

  initial begin
    for (int group = 0; group < GROUPS; group++)
      last_unknown_cycle[group] = -1;
  end

  function automatic void watch(group_t group, logic is_unknown, bit in_window, int cycle);
    if (is_unknown)
      last_unknown_cycle[group] = cycle;
    if (in_window) begin
      checked[group]++;
      if (is_unknown) begin
        if (unknown[group] == 0)
          first_unknown[group] = $realtime;
        unknown[group]++;
      end
    end
  endfunction

  always @(negedge clk_fab) begin
    bit in_window;
    fab_cycle <= fab_cycle + 1;
    in_window = fab_edges >= FAB_RESET_EDGES && !done;
    watch(HREADYOUT, $isunknown(ahb_hreadyout), in_window, fab_cycle);
    watch(HRESP, $isunknown(ahb_hresp), in_window, fab_cycle);
    watch(IRQ, $isunknown(ahb_irq), in_window, fab_cycle);
    watch(HRDATA, $isunknown(ahb_hrdata), in_window, fab_cycle);
    if (in_window)
      for (int bit_index = 0; bit_index < 32; bit_index++)
        if ($isunknown(ahb_hrdata[bit_index]))
          bad_hrdata_bits[bit_index] = 1'b1;
  end

  always @(negedge clk_core) begin
    bit in_window;
    logic headers_unknown;
    logic not_idle;
    in_window = core_edges >= CORE_RESET_EDGES && !done;
    headers_unknown = 1'b0;
    not_idle = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      if ($isunknown(egr_block[port*BLOCK_BITS +: 2]))
        headers_unknown = 1'b1;
      if (egr_block[port*BLOCK_BITS +: BLOCK_BITS] !== IDLE_BLOCK)
        not_idle = 1'b1;
    end
    watch(HEADERS, headers_unknown, in_window, core_cycle);
    watch(EGRESS, $isunknown(egr_block), in_window, core_cycle);
    watch(IDLE_BLOCKS, not_idle, in_window, core_cycle);
    if (in_window)
      for (int bit_index = 0; bit_index < PORTS * BLOCK_BITS; bit_index++)
        if ($isunknown(egr_block[bit_index]))
          bad_egress_bits[bit_index] = 1'b1;
  end

  // START FROM X
  int unknown_at_start;

  initial begin
    #0.1;
    unknown_at_start = $isunknown(ahb_hreadyout) + $isunknown(ahb_hresp) + $isunknown(ahb_irq)
                       + $countbits(egr_block, 1'bx, 1'bz);
  end

  // RESULTS
  bit failed = 1'b0;

  initial begin
    wait (done);
    #0.1;
    $display("NOTE %0s: rst_core_n rises at %0.2f ns and rst_fab_n at %0.2f ns, %0d of the %0d control and egress output bits unknown before the first clock edge",
             order, core_release, fab_release, unknown_at_start, 3 + PORTS * BLOCK_BITS);
    $display("NOTE %0s: window from clk_core edge %0d after rst_core_n rises and clk_fab edge %0d after rst_fab_n rises to %0d core cycles after the later release",
             order, CORE_RESET_EDGES, FAB_RESET_EDGES, RUN_CORE_CYCLES);
    for (int group = 0; group < GROUPS; group++) begin
      string clock;
      string since;
      clock = group <= HRDATA ? "clk_fab" : "clk_core";
      since = last_unknown_cycle[group] < 0 ? "and in every sample from the first clock edge"
            : $sformatf("last %0s in %0s cycle %0d", group == IDLE_BLOCKS ? "not idle" : "unknown", clock,
                        last_unknown_cycle[group]);
      if (checked[group] == 0) begin
        $display("FAIL %0s, %0s: no sample in the window", group_name[group], order);
        failed = 1'b1;
      end else if (unknown[group] == 0) begin
        $display("%0s %0s, %0s: %0s in all %0d %0s cycles of the window, %0s",
                 required[group] ? "PASS" : "NOTE", group_name[group], order,
                 group == IDLE_BLOCKS ? "idle" : "known", checked[group], clock, since);
      end else begin
        $display("%0s %0s, %0s: %0s in %0d of %0d %0s cycles of the window, first at %0.2f ns, %0s",
                 required[group] ? "FAIL" : "NOTE", group_name[group], order,
                 group == IDLE_BLOCKS ? "not idle" : "unknown", unknown[group], checked[group], clock,
                 first_unknown[group], since);
        if (required[group])
          failed = 1'b1;
      end
    end
    if (bad_hrdata_bits != '0)
      $display("NOTE ahb_hrdata, %0s: bits unknown in the window %b", order, bad_hrdata_bits);
    for (int port = 0; port < PORTS; port++)
      if (bad_egress_bits[port*BLOCK_BITS +: BLOCK_BITS] != '0)
        $display("NOTE egr_block port %0d, %0s: bits unknown in the window %h", port, order,
                 bad_egress_bits[port*BLOCK_BITS +: BLOCK_BITS]);
    $display("CHECK %0s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
