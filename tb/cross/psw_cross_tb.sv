`timescale 1ps / 1ps

module psw_cross_tb;

  `include "cross_wiring.svh"

  // CLOCKS
  localparam int CORE_PERIOD = 640;
  localparam int FAB_PERIOD = 2000;
  localparam int FAB_PHASE = 40;  // keeps every core edge at least 40 ps from a fabric edge

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_fab = 1'b0;
    #(FAB_PHASE);
    clk_fab = 1'b1;
    forever #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  end

  longint fab_cycle;

  always @(posedge clk_fab) begin
    fab_cycle <= fab_cycle + 1;
  end

  // RESULTS
  string case_name;
  int errors;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endfunction

  // CORE TARGET
  // A register file that answers every access target_delay core cycles after
  // cfg_req, and is cleared by the core reset as the real units are.
  int target_delay;
  int target_remaining;
  int core_accesses;
  logic access_write [$];
  logic [15:0] access_addr [$];
  logic [31:0] access_wdata [$];
  logic [31:0] target_regs [logic [15:2]];

  assign core_irq = 1'b0;

  function automatic logic [31:0] target_value(input logic [15:2] address);
    if (target_regs.exists(address))
      return target_regs[address];
    return {16'hC0DE, address, 2'b00};
  endfunction

  always @(posedge clk_core) begin
    cfg_done <= 1'b0;
    cfg_err <= 1'b0;
    if (core_rst) begin
      target_remaining = 0;
      target_regs.delete();
    end else begin
      if (cfg_req) begin
        if (target_remaining != 0)
          fail("cfg_req while the previous core access is still open");
        core_accesses++;
        access_write.push_back(cfg_write);
        access_addr.push_back({cfg_addr, 2'b00});
        access_wdata.push_back(cfg_wdata);
        target_remaining = target_delay;
        if (cfg_write)
          target_regs[cfg_addr] = cfg_wdata;
      end
      if (target_remaining != 0) begin
        target_remaining--;
        if (target_remaining == 0) begin
          cfg_done <= 1'b1;
          cfg_rdata <= access_write[$] ? 32'd0 : target_value(access_addr[$][15:2]);
        end
      end
    end
  end

  function automatic string access_text(input int index);
    return $sformatf("%s 0x%04h data 0x%08h", access_write[index] ? "write" : "read",
                     access_addr[index], access_wdata[index]);
  endfunction

  // Core accesses from index first on must be exactly the one given.
  function automatic void expect_one_access(input int first, input bit write, input logic [15:0] address,
                                            input logic [31:0] wdata, input string what);
    if (core_accesses - first != 1) begin
      fail($sformatf("%s: %0d core accesses, expected 1", what, core_accesses - first));
      for (int i = first; i < core_accesses; i++)
        $display("  core access %0d: %s", i, access_text(i));
    end else if (access_write[first] != write || access_addr[first] != address
                 || (write && access_wdata[first] != wdata)) begin
      fail($sformatf("%s: core access is %s", what, access_text(first)));
    end
  endfunction

  function automatic void expect_no_access(input int first, input string what);
    if (core_accesses != first) begin
      fail($sformatf("%s: %0d core accesses with no AHB transfer", what, core_accesses - first));
      for (int i = first; i < core_accesses; i++)
        $display("  core access %0d: %s", i, access_text(i));
    end
  endfunction

  // AHB-LITE MASTER
  // The only master on the bus, so HREADY is the slave's HREADYOUT.
  typedef enum {
    RESP_OKAY,
    RESP_ERROR,
    RESP_BAD_ERROR,
    RESP_HUNG,
    RESP_CUT
  } response_t;

  localparam int HUNG_CYCLES = 500;

  int fab_resets;
  longint address_end;  // fabric edge at which the last address phase ended
  longint end_cycle;  // fabric edge at which the last transfer ended

  assign ahb_hready = ahb_hreadyout;

  function automatic void ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_haddr = '0;
    ahb_hwdata = '0;
  endfunction

  // Signals change at the falling edge of clk_fab, where HREADYOUT and HRESP
  // already hold the values that the slave presents at the next rising edge.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output response_t response);
    int resets_at_start;
    int waited;
    resets_at_start = fab_resets;
    rdata = 'x;
    @(negedge clk_fab);

    // address phase
    ahb_hsel = 1'b1;
    ahb_htrans = 1'b1;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    ahb_haddr = address;
    waited = 0;
    while (ahb_hreadyout !== 1'b1) begin
      if (waited++ == HUNG_CYCLES) begin
        ahb_idle();
        response = RESP_HUNG;
        return;
      end
      @(negedge clk_fab);
    end
    address_end = fab_cycle + 1;

    // data phase
    @(negedge clk_fab);
    ahb_idle();
    ahb_hwdata = wdata;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && ahb_hresp !== 1'b1) begin
      if (fab_resets != resets_at_start) begin
        ahb_idle();
        response = RESP_CUT;
        return;
      end
      if (waited++ == HUNG_CYCLES) begin
        response = RESP_HUNG;
        return;
      end
      @(negedge clk_fab);
    end

    if (ahb_hreadyout === 1'b1) begin
      end_cycle = fab_cycle + 1;
      rdata = ahb_hrdata;
      response = ahb_hresp === 1'b0 ? RESP_OKAY : RESP_BAD_ERROR;
    end else begin
      @(negedge clk_fab);
      if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1) begin
        end_cycle = fab_cycle + 1;
        response = RESP_ERROR;
      end else begin
        $display("  second cycle of ERROR has HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp);
        response = RESP_BAD_ERROR;
        while (ahb_hreadyout !== 1'b1) begin
          if (waited++ == HUNG_CYCLES) begin
            response = RESP_HUNG;
            return;
          end
          @(negedge clk_fab);
        end
        end_cycle = fab_cycle + 1;
      end
    end
    @(negedge clk_fab);
    ahb_hwdata = '0;
  endtask

  // One transfer that must end OKAY, with read data checked where given.
  task automatic ahb_expect_okay(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 input string what);
    logic [31:0] rdata;
    response_t response;
    ahb_transfer(write, address, data, rdata, response);
    if (response != RESP_OKAY)
      fail($sformatf("%s: %s 0x%04h ended %s, expected OKAY", what, write ? "write" : "read", address,
                     response.name()));
    else if (!write && rdata !== data)
      fail($sformatf("%s: read 0x%04h returned 0x%08h, expected 0x%08h", what, address, rdata, data));
  endtask

  // Every read of FAB_STATUS completes during a core reset, and bit 0 shows it.
  task automatic wait_core_ready();
    logic [31:0] rdata;
    response_t response;
    for (int poll = 0; poll < 50; poll++) begin
      ahb_transfer(1'b0, 16'h0004, '0, rdata, response);
      if (response != RESP_OKAY) begin
        fail($sformatf("FAB_STATUS read ended %s", response.name()));
        return;
      end
      if (rdata[0] === 1'b0)
        return;
    end
    fail("FAB_STATUS bit 0 still set after 50 reads");
  endtask

  // No reply may reach the bus while no transfer is open.
  bit bus_quiet;
  int quiet_breaks;

  always @(posedge clk_fab) begin
    if (bus_quiet && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      quiet_breaks++;
  end

  // RESET PINS
  task automatic fab_reset_fall();
    rst_fab_n = 1'b0;
    fab_resets++;
    ahb_idle();
  endtask

  // Waits until the pin's fall is lead ps before the next rising edge of the clock.
  task automatic align_core(input int lead);
    @(posedge clk_core);
    #(CORE_PERIOD - lead);
  endtask

  task automatic align_fab(input int lead);
    @(posedge clk_fab);
    #(FAB_PERIOD - lead);
  endtask

  // A master that shares the fabric reset starts after the third edge.
  task automatic wait_fab_release();
    wait (rst_fab_n === 1'b1);
    repeat (3) @(posedge clk_fab);
  endtask

  // RESET WINDOW
  // Two loads of one asynchronously asserted reset copy can see it at
  // different edges. The flop named here keeps its value through the first
  // edge after the pin falls, sampled 1 ps before that edge and written back
  // 1 ps after it.
  string window_flop;
  bit window_done;

  task automatic window_core(input int lead);
    logic saved;
    #(lead - 1);
    case (window_flop)
      "req_seen": saved = u_cross.req_seen;
      "req_sync": saved = u_cross.u_req_sync.q;
      default: return;
    endcase
    @(posedge clk_core);
    #1;
    $display("  window: %s was %b before the edge, %b after it, put back to %b", window_flop, saved,
             window_flop == "req_seen" ? u_cross.req_seen : u_cross.u_req_sync.q, saved);
    case (window_flop)
      "req_seen": u_cross.req_seen = saved;
      "req_sync": u_cross.u_req_sync.q = saved;
      default: ;
    endcase
    window_done = 1'b1;
  endtask

  task automatic window_fab(input int lead);
    logic [1:0] saved_state;
    logic saved_hresp;
    if (window_flop != "state" && window_flop != "hresp")
      return;
    #(lead - 1);
    saved_state = u_ahb.state;
    saved_hresp = u_ahb.ahb_hresp;
    @(posedge clk_fab);
    #1;
    if (window_flop == "state")
      $display("  window: state was %0d before the edge, %0d after it, put back to %0d", saved_state,
               u_ahb.state, saved_state);
    else
      $display("  window: ahb_hresp was %b before the edge, %b after it, put back to %b", saved_hresp,
               u_ahb.ahb_hresp, saved_hresp);
    if (window_flop == "state")
      u_ahb.state = type(u_ahb.state)'(saved_state);
    else
      u_ahb.ahb_hresp = saved_hresp;
    window_done = 1'b1;
  endtask

  // START
  task automatic power_up();
    ahb_idle();
    cfg_done = 1'b0;
    cfg_err = 1'b0;
    cfg_rdata = '0;
    target_delay = 4;
    target_remaining = 0;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    #10000;
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    wait_fab_release();
    wait_core_ready();
  endtask

  // CASES
  // Fabric reset pulse with no access open, after a write left the request
  // toggle at 1.
  task automatic fab_reset_idle();
    int first;
    target_delay = 4;
    first = core_accesses;
    ahb_expect_okay(1'b1, 16'h0110, 32'h4, "IRQ_STATUS write");
    expect_one_access(first, 1'b1, 16'h0110, 32'h4, "IRQ_STATUS write");
    repeat (10) @(posedge clk_fab);

    first = core_accesses;
    bus_quiet = 1'b1;
    align_core(300);
    fab_reset_fall();
    fork
      window_core(300);
    join_none
    #700;
    rst_fab_n = 1'b1;
    wait_fab_release();
    repeat (20) @(posedge clk_fab);
    bus_quiet = 1'b0;
    expect_no_access(first, "after the fabric reset");
    if (quiet_breaks != 0)
      fail($sformatf("bus left idle in %0d fabric cycles with no transfer open", quiet_breaks));

    first = core_accesses;
    ahb_expect_okay(1'b1, 16'h0114, 32'h13, "first write after the fabric reset");
    expect_one_access(first, 1'b1, 16'h0114, 32'h13, "first write after the fabric reset");
    first = core_accesses;
    ahb_expect_okay(1'b0, 16'h0114, 32'h13, "read after the fabric reset");
    expect_one_access(first, 1'b0, 16'h0114, '0, "read after the fabric reset");
  endtask

  // Core reset pulse while a read of STATUS waits for the core.
  localparam int ERROR_BOUND = 4;  // fabric edges from the fall of rst_core_n

  task automatic core_reset_waiting();
    int first;
    logic [31:0] rdata;
    response_t response;
    longint fall_cycle;
    target_delay = 40;
    first = core_accesses;
    fork
      ahb_transfer(1'b0, 16'h0104, '0, rdata, response);
      begin
        wait (core_accesses != first);
        repeat (2) @(posedge clk_fab);
        align_fab(100);
        rst_core_n = 1'b0;
        fall_cycle = fab_cycle;
        fork
          window_fab(100);
        join_none
        #700;
        rst_core_n = 1'b1;
      end
    join
    if (response == RESP_HUNG)
      fail($sformatf("read of STATUS still waits %0d fabric cycles after rst_core_n fell, HREADYOUT %b HRESP %b",
                     fab_cycle - fall_cycle, ahb_hreadyout, ahb_hresp));
    else if (response != RESP_ERROR)
      fail($sformatf("read of STATUS cut by the core reset ended %s with data 0x%08h, expected ERROR",
                     response.name(), rdata));
    else if (end_cycle - fall_cycle > ERROR_BOUND + 1)
      fail($sformatf("ERROR ended %0d fabric edges after rst_core_n fell, bound %0d",
                     end_cycle - fall_cycle - 1, ERROR_BOUND));
    else
      $display("  ERROR response: HREADYOUT high %0d fabric edges after rst_core_n fell",
               end_cycle - fall_cycle - 1);
    expect_one_access(first, 1'b0, 16'h0104, '0, "read of STATUS cut by the core reset");
    if (response == RESP_HUNG)
      return;

    target_delay = 8;
    wait_core_ready();
    first = core_accesses;
    ahb_expect_okay(1'b0, 16'h0104, {16'hC0DE, 16'h0104}, "first read after the core reset");
    expect_one_access(first, 1'b0, 16'h0104, '0, "first read after the core reset");
  endtask

  // Core reset pulse with no access open.
  task automatic core_reset_idle();
    int first;
    target_delay = 4;
    first = core_accesses;
    ahb_expect_okay(1'b1, 16'h0114, 32'h7, "IRQ_MASK write");
    expect_one_access(first, 1'b1, 16'h0114, 32'h7, "IRQ_MASK write");
    repeat (10) @(posedge clk_fab);

    first = core_accesses;
    bus_quiet = 1'b1;
    align_fab(100);
    rst_core_n = 1'b0;
    #700;
    rst_core_n = 1'b1;
    repeat (20) @(posedge clk_fab);
    bus_quiet = 1'b0;
    expect_no_access(first, "after the core reset");
    if (quiet_breaks != 0)
      fail($sformatf("bus left idle in %0d fabric cycles with no transfer open", quiet_breaks));

    // The target model loses its registers with the core reset.
    wait_core_ready();
    first = core_accesses;
    ahb_expect_okay(1'b0, 16'h0114, {16'hC0DE, 16'h0114}, "first read after the core reset");
    expect_one_access(first, 1'b0, 16'h0114, '0, "first read after the core reset");
  endtask

  // Core reset pulse that falls 100 ps before the slave decodes a read.
  localparam int ERROR_DATA_PHASE = 3;

  task automatic core_reset_decode();
    int first;
    logic [31:0] rdata;
    response_t response;
    target_delay = 8;
    first = core_accesses;
    address_end = 0;
    fork
      ahb_transfer(1'b0, 16'h0104, '0, rdata, response);
      begin
        wait (address_end != 0);
        @(posedge clk_fab);
        #(FAB_PERIOD - 100);
        rst_core_n = 1'b0;
        #700;
        rst_core_n = 1'b1;
      end
    join
    // The reset falls in the fabric cycle before the decode, so the slave
    // sees it one edge later and waits for one cycle first.
    if (response != RESP_ERROR)
      fail($sformatf("read decoded in the core reset ended %s, expected ERROR", response.name()));
    else if (end_cycle - address_end != ERROR_DATA_PHASE + 1)
      fail($sformatf("read decoded in the core reset has a data phase of %0d fabric cycles, expected %0d",
                     end_cycle - address_end, ERROR_DATA_PHASE + 1));
    expect_no_access(first, "read decoded in the core reset");

    wait_core_ready();
    first = core_accesses;
    ahb_expect_okay(1'b0, 16'h0104, {16'hC0DE, 16'h0104}, "first read after the core reset");
    expect_one_access(first, 1'b0, 16'h0104, '0, "first read after the core reset");
  endtask

  // Read whose address phase ends on the given rising edge of clk_fab after
  // rst_core_n rises. FAB_STATUS bit 0 is still set when it is decoded.
  task automatic core_reset_first();
    int first;
    int edge_number;
    logic [31:0] rdata;
    response_t response;
    if (!$value$plusargs("edge=%d", edge_number))
      edge_number = 1;
    target_delay = 8;
    align_fab(100);
    rst_core_n = 1'b0;
    #700;
    rst_core_n = 1'b1;

    // The transfer drives its address at the next falling edge.
    if (edge_number > 1)
      repeat (edge_number - 1) @(posedge clk_fab);
    first = core_accesses;
    ahb_transfer(1'b0, 16'h0104, '0, rdata, response);
    $display("  read with its address phase on edge %0d after the rise ended %s", edge_number, response.name());
    if (response != RESP_ERROR)
      fail($sformatf("read in the first fabric cycle after the core reset ended %s, expected ERROR",
                     response.name()));
    expect_no_access(first, "read in the first fabric cycle after the core reset");

    wait_core_ready();
    first = core_accesses;
    ahb_expect_okay(1'b0, 16'h0104, {16'hC0DE, 16'h0104}, "first read after FAB_STATUS bit 0 falls");
    expect_one_access(first, 1'b0, 16'h0104, '0, "first read after FAB_STATUS bit 0 falls");
  endtask

  // Core reset pulse after the core has answered a read and its acknowledge
  // has crossed. The pin falls ahead of a core edge but after the fabric edge
  // that synchronized the acknowledge, so the slave takes the acknowledge at
  // the next fabric edge with core_rst_fab still low. The fall is 20 ps after
  // the first of these edges, or 20 ps before the last core edge in between.
  localparam logic [15:0] ANSWERED_ADDRESS = 16'h0118;
  localparam logic [31:0] ANSWERED_VALUE = 32'h3C5A_96E1;

  longint core_edge_time;

  always @(posedge clk_core) begin
    core_edge_time = $time;
  end

  task automatic core_reset_answered(input bit late);
    int first;
    logic [31:0] rdata;
    response_t response;
    longint sync_edge;
    longint take_edge;
    longint fall_time;
    longint last_core_edge;
    bit window_open;
    target_delay = 4;
    first = core_accesses;
    ahb_expect_okay(1'b1, ANSWERED_ADDRESS, ANSWERED_VALUE, "register write before the core reset");
    expect_one_access(first, 1'b1, ANSWERED_ADDRESS, ANSWERED_VALUE, "register write before the core reset");
    repeat (4) @(posedge clk_fab);

    first = core_accesses;
    fork
      ahb_transfer(1'b0, ANSWERED_ADDRESS, '0, rdata, response);
      begin
        wait (core_accesses != first);

        // first fabric edge with the acknowledge synchronized
        do begin
          @(posedge clk_fab);
          sync_edge = $time;
          #1;
        end while (u_cross.ack_match !== 1'b1);
        take_edge = sync_edge + FAB_PERIOD;
        last_core_edge = core_edge_time + (take_edge - 1 - core_edge_time) / CORE_PERIOD * CORE_PERIOD;
        fall_time = late ? last_core_edge - 20 : sync_edge + 20;
        #(fall_time - $time);

        rst_core_n = 1'b0;
        window_open = u_cross.ack_match === 1'b1 && u_reset.core_rst_fab === 1'b0
                      && u_ahb.state.name() == "WAIT" && last_core_edge > fall_time;
        $display("  rst_core_n fell %0d ps after the acknowledge was synchronized, %0d ps before the next core edge",
                 fall_time - sync_edge, core_edge_time + CORE_PERIOD - fall_time);
        $display("  and %0d ps before the fabric edge that takes the acknowledge", take_edge - fall_time);
        if (!window_open)
          fail($sformatf("window not open at the fall: ack_match %b core_rst_fab %b slave state %s",
                         u_cross.ack_match, u_reset.core_rst_fab, u_ahb.state.name()));
        #700;
        rst_core_n = 1'b1;
      end
    join

    if (response == RESP_OKAY && rdata !== ANSWERED_VALUE)
      fail($sformatf("read of 0x%04h answered before the core reset ended OKAY with 0x%08h, expected 0x%08h or ERROR",
                     ANSWERED_ADDRESS, rdata, ANSWERED_VALUE));
    else if (response != RESP_OKAY && response != RESP_ERROR)
      fail($sformatf("read of 0x%04h answered before the core reset ended %s", ANSWERED_ADDRESS,
                     response.name()));
    else
      $display("  read of 0x%04h ended %s with data 0x%08h", ANSWERED_ADDRESS, response.name(), rdata);
    expect_one_access(first, 1'b0, ANSWERED_ADDRESS, '0, "read answered before the core reset");

    // The target model loses its registers with the core reset.
    wait_core_ready();
    first = core_accesses;
    ahb_expect_okay(1'b0, ANSWERED_ADDRESS, {16'hC0DE, ANSWERED_ADDRESS}, "first read after the core reset");
    expect_one_access(first, 1'b0, ANSWERED_ADDRESS, '0, "first read after the core reset");
  endtask

  // Fabric reset pulse while a read waits for the core. The core ends the
  // access, its reply is dropped, and the next read gets its own data.
  task automatic fab_reset_waiting();
    int first;
    logic [31:0] rdata;
    response_t response;
    target_delay = 40;
    first = core_accesses;
    fork
      ahb_transfer(1'b0, 16'h0120, '0, rdata, response);
      begin
        wait (core_accesses != first);
        repeat (2) @(posedge clk_fab);
        align_core(300);
        fab_reset_fall();
        #700;
        rst_fab_n = 1'b1;
      end
    join
    if (response != RESP_CUT)
      fail($sformatf("read cut by the fabric reset ended %s", response.name()));
    expect_one_access(first, 1'b0, 16'h0120, '0, "read cut by the fabric reset");

    wait_fab_release();
    first = core_accesses;
    target_delay = 4;
    ahb_expect_okay(1'b0, 16'h0124, {16'hC0DE, 16'h0124}, "first read after the fabric reset");
    expect_one_access(first, 1'b0, 16'h0124, '0, "first read after the fabric reset");
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "fab_idle";
    window_flop = "";
    power_up();

    case (case_name)
      "fab_idle": fab_reset_idle();
      "fab_waiting": fab_reset_waiting();
      "core_idle": core_reset_idle();
      "core_waiting": core_reset_waiting();
      "core_decode": core_reset_decode();
      "core_first": core_reset_first();
      "core_answered": core_reset_answered(1'b0);
      "core_answered_late": core_reset_answered(1'b1);
      "f8_req_seen": begin
        window_flop = "req_seen";
        fab_reset_idle();
      end
      "f8_req_sync": begin
        window_flop = "req_sync";
        fab_reset_idle();
      end
      "f9_state": begin
        window_flop = "state";
        core_reset_waiting();
      end
      "f9_hresp": begin
        window_flop = "hresp";
        core_reset_waiting();
      end
      default: fail({"unknown case ", case_name});
    endcase

    if (window_flop != "" && !window_done)
      fail({"window on ", window_flop, " not applied"});
    $display("%s %s", errors == 0 ? "CASE PASS" : "CASE FAIL", case_name);
    $finish;
  end

  initial begin
    #2000000;
    fail("time limit");
    $display("CASE FAIL %s", case_name);
    $finish;
  end

endmodule
