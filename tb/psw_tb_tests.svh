  // BRING-UP
  task automatic release_resets();
    fork
      begin
        @(negedge clk_fab);
        rst_fab_n = 1'b1;
      end
      begin
        @(negedge clk_core);
        #(core_period / 4.0);
        rst_core_n = 1'b1;
      end
    join
  endtask

  task automatic wait_core_ready();
    logic [31:0] state;
    int polls;
    polls = 0;
    do begin
      read_ok(REG_CORE_STATE, state);
      polls++;
      if (polls > 100) begin
        fail("core never left reset");
        return;
      end
    end while (state[0] !== 1'b0);
  endtask

  task automatic bring_up();
    mf_rounds = 1;
    traffic_all(MODE_TAGGED);
    traffic_on = 1;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    fab_crossings = 0;
    model.core_reset_asserted();
    core_cycles(CORE_RESET_MIN + 2);
    repeat (FAB_RESET_MIN)
      @(negedge clk_fab);
    release_resets();
    repeat (4)
      @(negedge clk_fab);
    read_expect(REG_ID, ID_VALUE, 32'hffff_ffff);
    restore_multiframe();

    // S5: the block runs at m = 40, the size the model assumes
    read_expect(REG_STATUS, 32'(MAX_SLOTS) << 16, 32'h003f_0000);
  endtask

  // SUSTAINED WORKLOAD
  // Group 0 protects two 5-slot clients, member 1 on input 3 and member 2 on
  // input 5, with a protection path on port 7 in the slots that input 7's
  // first client would otherwise reach. Member 2 is bridged before the
  // measurement, so every egress slot carries a client block, and a forced
  // switch to member 1 moves the bridge in mid-run.
  task automatic workload_group();
    groups[0].count = 2;
    groups[0].local_port = '{3, 5, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    groups[0].local_client = '{0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    groups[0].working_port = '{4, 6, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    groups[0].working_client = '{3, 3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    groups[0].prot_port = 7;
    groups[0].prot_client = 0;
    rotated(0, rotate_out[7], groups[0].prot_slots);
    group_write(0);
  endtask

  // Plan clients as OAM clients too, so the engine finds their slot sets
  task automatic plan_client_tables();
    int slots [$];
    for (int p = 0; p < PORTS; p++)
      for (int j = 0; j < 8; j++) begin
        rotated(j, rotate_in[p], slots);
        foreach (slots[i])
          set_client(p, slots[i], j);
      end
  endtask

  // Drops input p's first client from the plan
  function automatic void plan_drop(int p);
    int slots [$];
    rotated(0, rotate_in[p], slots);
    for (int i = plan.size() - 1; i >= 0; i--)
      if (plan[i].p == p)
        foreach (slots[j])
          if (plan[i].s == slots[j]) begin
            plan.delete(i);
            break;
          end
  endfunction

  task automatic test_workload();
    int shifts [8];
    psw_maps first, second;
    real per_cycle;

    bring_up();
    engine_ready();

    // R7: port 5 sends data and control blocks with one payload a round
    for (int s = 0; s < CAL_SLOTS; s++)
      traffic_mode[5][s] = MODE_SAME_PAYLOAD;
    plan_rotations();
    shifts = '{0, 0, 0, 0, 0, 0, 0, 0};
    plan_full(shifts);
    plan_drop(7);
    plan_client_tables();
    first = maps_for(plan, 2);
    program_maps(first, "workload");
    wait_commit_effect();
    if (first.connection_count() != PORTS * CAL_SLOTS - 5)
      fail($sformatf("bench: workload map has %0d connections", first.connection_count()));

    // protection group, member 2 bridged by a forced switch
    workload_group();
    write_ok(ENG_CONTROL, 32'h1);
    request_command(0, 1, COMMAND_FS);
    expect_bridge(0, 2, "workload, member 2 bridged");
    wait_switch_seen();
    check_shadow_ports(7, 5);

    // full load from a round boundary
    round_start();
    measuring = 1;
    rounds(6);

    // commit in mid-run: odd clients move, every client changes internal slot, the bridge stays
    shifts = '{0, 1, 0, 3, 0, 5, 0, 2};
    plan_full(shifts);
    plan_drop(7);
    second = maps_for_pinned(plan, 0);
    program_maps(second, "workload rearranged");
    wait_commit_effect();
    rounds(4);

    // protection switch in mid-run: member 1 outranks member 2
    request_command(0, 0, COMMAND_FS);
    expect_bridge(0, 1, "workload, member 1 bridged");
    wait_switch_seen();
    rounds(4);
    round_start();
    measuring = 0;

    per_cycle = real'(client_blocks) / real'(measure_cycles);
    $display("BENCH workload: %0d client blocks in %0d cycles, %0d tagged, %0d connections measured across a commit",
             client_blocks, measure_cycles, tagged_seen, connections_across_commits());
    $display("FIGURE blocks_per_cycle %0.3f", per_cycle);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (max_latency != RESIDENCY + PIPE_FIXED + CAL_SLOTS - 1)
      fail($sformatf("worst connection (slot 0 to slot 19) not seen: largest latency %0d", max_latency));
    if (connections_across_commits() == 0)
      fail("no connection was measured across a commit");
  endtask

  // DATAPATH: headers, collisions, multicast and the egress flags around commits
  task automatic commit_and_check(psw_maps maps, string label, int hold_rounds);
    program_maps(maps, label);
    wait_commit_effect();
    rounds(hold_rounds);
  endtask

  task automatic test_datapath();
    psw_maps maps;

    bring_up();

    // R7: control and data blocks with equal payloads, random headers
    traffic_all(MODE_SAME_PAYLOAD);
    for (int p = 4; p < PORTS; p++)
      for (int s = 0; s < CAL_SLOTS; s++)
        traffic_mode[p][s] = (s % 2 == 0) ? MODE_RANDOM : MODE_SAME_PAYLOAD;
    maps = random_maps(120, 20);
    commit_and_check(maps, "random with multicast", 3);

    // collisions: two internal slots on one egress slot, the higher one wins
    maps = new(MAX_SLOTS);
    maps.connect(0, 5, 1, 7, 10);
    maps.connect(2, 9, 1, 7, 11);
    maps.connect(3, 1, 2, 4, 3);
    maps.connect(4, 2, 2, 4, 30);
    maps.connect(5, 3, 3, 19, 0);
    maps.connect(6, 4, 3, 19, 20);
    maps.connect(7, 6, 3, 19, 39);
    maps.connect(1, 0, 4, 0, 39);
    maps.connect(2, 0, 4, 0, 38);
    maps.connect(0, 19, 5, 19, 0);
    maps.connect(3, 19, 5, 0, 1);
    commit_and_check(maps, "collisions", 3);

    // R6: a new connection with c < t beside the old ones
    maps = maps.clone();
    maps.connect(6, 2, 6, 10, 4);
    maps.connect(6, 12, 6, 3, 16);
    commit_and_check(maps, "add c < t and c > t", 3);

    // R6: move connections between even and odd internal slots and cycles
    maps = maps.clone();
    maps.disconnect(6, 4);
    maps.connect(6, 2, 6, 10, 5);
    maps.disconnect(6, 16);
    maps.connect(6, 12, 6, 3, 2);
    commit_and_check(maps, "move between lanes", 3);

    // make-before-break: the same ingress slot to a second output, then the first goes
    maps = maps.clone();
    maps.connect(6, 2, 7, 11, 5);
    commit_and_check(maps, "bridge", 2);
    maps = maps.clone();
    maps.disconnect(6, 5);
    commit_and_check(maps, "break", 2);

    // full load on every port with every lane, then nothing
    traffic_all(MODE_TAGGED);
    plan_rotations();
    plan_full('{0, 1, 2, 3, 4, 5, 6, 7});
    commit_and_check(maps_for(plan, 1), "full, highest slots", 2);
    commit_and_check(maps_for(plan, 0), "full, lowest slots", 2);
    maps = new(MAX_SLOTS);
    commit_and_check(maps, "empty", 2);
  endtask


  // RESETS
  // A core reset alone: the bench's shadow and the model follow the block
  task automatic core_reset_assert();
    @(negedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    core_reset_bench();
  endtask

  // What a core reset clears, as the bench keeps it
  function automatic void core_reset_bench();
    model.core_reset_asserted();
    fab_crossings = 0;
    shadow.clear();
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < CAL_SLOTS; s++)
        client_table[p][s] = -1;
    for (int g = 0; g < 64; g++) begin
      groups[g].bridged = 0;
      groups[g].bridge_k = {};
    end
  endfunction

  task automatic core_reset_pulse();
    core_reset_assert();
    #(RESET_PIN_NS);
    rst_core_n = 1'b1;
  endtask

  task automatic fab_reset_pulse();
    @(negedge clk_fab);
    #(fab_period / 8.0);
    fab_reset_assert();
    #(RESET_PIN_NS);
    rst_fab_n = 1'b1;
  endtask

  // Every active space entry is invalid
  task automatic check_active_cleared(int ports);
    logic [31:0] value;
    for (int q = 0; q < ports; q++)
      for (int k = 0; k < MAX_SLOTS; k++) begin
        read_ok(map_address(ACTIVE_BASE, 1, q, k), value);
        if (value[3] !== 1'b0)
          fail($sformatf("active space entry port %0d slot %0d valid after reset (%h)", q, k, value));
      end
  endtask

  // Shadow words read back as the bench wrote them
  task automatic check_shadow(int samples);
    logic [31:0] value;
    int map, port, k;
    for (int i = 0; i < samples; i++) begin
      map = $urandom_range(2);
      port = $urandom_range(PORTS - 1);
      k = $urandom_range(MAX_SLOTS - 1);
      read_ok(map_address(SHADOW_BASE, map, port, k), value);
      if (value !== shadow.word(map, port, k))
        fail($sformatf("shadow map %0d port %0d slot %0d reads %h, want %h", map, port, k, value,
                       shadow.word(map, port, k)));
    end
  endtask

  // Ingress and egress words of the active maps read back as committed
  task automatic check_active(psw_maps maps);
    logic [31:0] value;
    int k;
    for (int map = 0; map < 3; map += 2)
      for (int q = 0; q < PORTS; q++) begin
        k = (5 * q + 3 + map) % MAX_SLOTS;
        read_ok(map_address(ACTIVE_BASE, map, q, k), value);
        if (value !== maps.word(map, q, k))
          fail($sformatf("active map %0d port %0d slot %0d reads %h, want %h", map, q, k, value, maps.word(map, q, k)));
      end
  endtask

  // A register that software can write and read back in the core, with its reset value
  localparam logic [15:0] PROBE_REG = OAM_SD_THRESHOLD;
  localparam logic [31:0] PROBE_RESET = 32'd511;
  localparam logic [31:0] PROBE_MASK = 32'h0000_01ff;

  // A second one for the writes within a fabric reset
  localparam logic [15:0] IGNORED_REG = OAM_SD_WINDOW;
  localparam logic [31:0] IGNORED_RESET = 32'd20;
  localparam logic [31:0] IGNORED_MASK = 32'h0000_001f;

  task automatic full_traffic(string label);
    plan_rotations();
    plan_full('{0, 1, 2, 3, 4, 5, 6, 7});
    program_maps(maps_for(plan, 2), label);
    wait_commit_effect();
  endtask

  // Core reset in each fabric cycle of a crossing transfer, after odd and even access counts
  task automatic core_reset_during_access(bit write, int offset, bit odd);
    bit error;
    logic [31:0] data, value;
    if (odd)
      read_ok(REG_ID, data);
    value = 32'($urandom_range(510, 1));
    fork
      begin
        if (write)
          ahb_write(PROBE_REG, value, error);
        else
          ahb_read(PROBE_REG, data, error);
      end
      begin
        repeat (offset)
          @(negedge clk_fab);
        #(fab_period * real'($urandom_range(7)) / 8.0);
        rst_core_n = 1'b0;
        core_reset_bench();
        #(RESET_PIN_NS);
        rst_core_n = 1'b1;
      end
    join
    if (!write && !error && (data & PROBE_MASK) !== (PROBE_RESET & PROBE_MASK))
      fail($sformatf("read ended OKAY during core reset at offset %0d with %h", offset, data));

    // next access, then no replay of the interrupted one
    ahb_read(PROBE_REG, data, error);
    if (!error && (data & PROBE_MASK) !== (PROBE_RESET & PROBE_MASK))
      fail($sformatf("core reset at offset %0d: register reads %h after release, want reset value %h", offset,
                     data, PROBE_RESET));
    wait_core_ready();
    read_expect(PROBE_REG, PROBE_RESET, PROBE_MASK);
  endtask

  // A write in the first fabric cycle lands if and only if it ends OKAY
  task automatic first_access_after_release(logic [31:0] previous, bit okay_wanted);
    bit error;
    logic [31:0] value, data;
    value = 32'h5 & PROBE_MASK;
    ahb_write(PROBE_REG, value, error);
    if (okay_wanted && error)
      fail("write in the first fabric cycle after a fabric reset ended with ERROR");
    wait_core_ready();
    read_ok(PROBE_REG, data);
    if (!error && (data & PROBE_MASK) !== value)
      fail($sformatf("write in the first cycle after a reset ended OKAY but reads back %h", data));
    if (error && (data & PROBE_MASK) !== (previous & PROBE_MASK))
      fail($sformatf("write in the first cycle after a reset ended ERROR but landed (%h)", data));
  endtask

  // FABRIC RESET END
  int ignored_ticket;
  logic [31:0] ignored_previous;
  logic [31:0] ignored_value;  // as read back after the last pulse
  int ignored_checked;
  int ignored_landed;

  // Waits from the release of rst_fab_n to the third rising edge of clk_fab,
  // so a transfer queued next starts in the first cycle after it. Two writes
  // to IGNORED_REG are queued at the first edge, so they start in the second
  // and third cycles. Call it in the time step of the release.
  task automatic fab_reset_end(logic [31:0] previous);
    @(posedge clk_fab);
    ignored_previous = previous & IGNORED_MASK;
    ignored_ticket = ahb_post(1'b1, IGNORED_REG, ignored_previous ^ 32'h1, 0);
    void'(ahb_post(1'b1, IGNORED_REG, ignored_previous ^ 32'h2, 0));
    repeat (FAB_RESET_END_EDGES - 1)
      @(posedge clk_fab);
  endtask

  // Both ended OKAY. The first never lands, the second may land once.
  task automatic check_ignored_writes(string what);
    logic [31:0] data;
    bit error;
    for (int i = 0; i < 2; i++) begin
      ahb_wait(ignored_ticket + i, data, error);
      if (error)
        fail($sformatf("%s: write in fabric cycle %0d after rst_fab_n rose ended with ERROR, want OKAY", what, i + 2));
    end
    wait_core_ready();
    read_ok(IGNORED_REG, data);
    ignored_value = data & IGNORED_MASK;
    ignored_checked++;
    if ((data & IGNORED_MASK) === (ignored_previous ^ 32'h2)) begin
      ignored_landed++;
      fab_crossings++;
    end
    if ((data & IGNORED_MASK) !== ignored_previous && (data & IGNORED_MASK) !== (ignored_previous ^ 32'h2)) begin
      fail($sformatf("%s: writes in fabric cycles 2 and 3 after rst_fab_n rose leave %h, want %h or %h", what, data,
                     ignored_previous, ignored_previous ^ 32'h2));
      write_ok(IGNORED_REG, ignored_previous);
      ignored_value = ignored_previous;
    end
  endtask

  // A core reset restores the multiframe length of 8 rounds
  task automatic restore_multiframe();
    wait_core_ready();
    write_ok(REG_MF_LENGTH, 32'(mf_rounds));
    model.set_multiframe(mf_rounds);
  endtask

  task automatic test_reset_core();

    bring_up();
    full_traffic("before core reset");

    // alone in mid-traffic, with accesses during it
    rounds(2);
    core_reset_assert();
    read_expect(REG_CORE_STATE, 32'h1, 32'h1);
    read_error(PROBE_REG);
    read_expect(REG_ID, ID_VALUE, 32'hffff_ffff);
    core_cycles(CORE_RESET_MIN);
    #(core_period / 4.0);
    rst_core_n = 1'b1;

    // an access in the first fabric cycle after the release
    first_access_after_release(PROBE_RESET, 0);

    // R9: nothing active after the reset
    check_active_cleared(PORTS);
    rounds(4);

    // R10: in each fabric cycle of a write and of a read
    for (int offset = 0; offset < 14; offset++) begin
      core_reset_during_access(1'b1, offset, offset % 2);
      core_reset_during_access(1'b0, offset, !(offset % 2));
    end

    restore_multiframe();
    full_traffic("after core resets");
    rounds(2);
  endtask

  // Index of the fabric cycle among the eight after which both clocks
  // return to the same phase (25 core cycles)
  localparam int PHASE_CYCLES = 8;

  function automatic int fab_cycle_phase();
    return int'($floor(($realtime - fab_phase) / fab_period + 0.25)) % PHASE_CYCLES;
  endfunction

  logic [31:0] probe_value;  // PROBE_REG as last read

  // A fabric reset alone leaves traffic and maps running. The pulse starts
  // at an eighth of the fabric cycle, offset fabric cycles into the access,
  // in a fabric cycle of the given phase to the core clock. The access
  // follows an odd or an even number of crossings since the last reset, so
  // the request toggle is high before its own request or after it. Only a
  // high toggle can be replayed, because a reset clears it.
  task automatic fab_reset_during_access(bit write, int offset, int eighth, int phase, bit odd_before);
    bit error;
    logic [31:0] data, value, ignored;
    string where;
    where = $sformatf("fabric reset at offset %0d, eighth %0d, phase %0d of a", offset, eighth, phase);
    if (write)
      where = {where, " write"};
    else
      where = {where, " read"};
    if (odd_before)
      where = {where, " after odd crossings"};
    ignored = ignored_value;
    value = probe_value ^ 32'h1;
    if (fab_crossings % 2 != int'(odd_before))
      read_expect(PROBE_REG, probe_value, PROBE_MASK);
    while ((fab_cycle_phase() + offset) % PHASE_CYCLES != phase)
      @(negedge clk_fab);
    fork
      begin
        if (write)
          ahb_write(PROBE_REG, value, error);
        else
          ahb_read(PROBE_REG, data, error);
      end
      begin
        repeat (offset)
          @(negedge clk_fab);
        // 10 ps late, so that the pulse at the rising edge falls just after
        // it and not into its time step, where the order of events decides
        #(fab_period * real'(eighth) / 8.0 + 0.01);
        fab_reset_assert();
        #(RESET_PIN_NS);
        rst_fab_n = 1'b1;
        fab_reset_end(ignored);
      end
    join

    // no stale reply, and the interrupted write lands at most once
    ahb_read(PROBE_REG, data, error);
    if (error)
      fail($sformatf("%s: read in the first cycle after it ended with ERROR", where));
    else if ((data & PROBE_MASK) !== probe_value && (!write || (data & PROBE_MASK) !== value))
      fail($sformatf("%s: register reads %h, want %h", where, data, write ? value : probe_value));
    else
      probe_value = data & PROBE_MASK;
    check_ignored_writes(where);
    repeat (20)
      @(negedge clk_fab);
    read_expect(PROBE_REG, probe_value, PROBE_MASK);
  endtask

  task automatic test_reset_fab();
    bring_up();
    ignored_checked = 0;
    ignored_landed = 0;
    full_traffic("before fabric reset");

    // alone in mid-traffic, at its minimum length; the map keeps running
    fab_reset_pulse();
    fab_reset_end(IGNORED_RESET);
    read_expect(REG_ID, ID_VALUE, 32'hffff_ffff);
    check_ignored_writes("fabric reset in mid-traffic");
    wait_core_ready();
    check_shadow(16);
    rounds(2);
    first_access_after_fab_release();

    // Every eighth of the fabric cycle in each cycle of a write and of a
    // read. The phase to the core clock steps with the offset, so offsets
    // 0 to 7 and 6 to 13 each meet every eighth at every phase. The request
    // has left by the fourth cycle, so from offset 6 on only an even count
    // before the access leaves the toggle high at the pulse.
    read_ok(PROBE_REG, probe_value);
    probe_value &= PROBE_MASK;
    for (int offset = 0; offset < 14; offset++)
      for (int eighth = 0; eighth < 8; eighth++)
        for (int odd = 0; odd < (offset < 6 ? 2 : 1); odd++) begin
          fab_reset_during_access(1'b1, offset, eighth, (offset + eighth) % PHASE_CYCLES, odd[0]);
          fab_reset_during_access(1'b0, offset, eighth, (offset + eighth) % PHASE_CYCLES, odd[0]);
        end
    $display("BENCH reset_fab: the write in the third fabric cycle landed after %0d of %0d pulses", ignored_landed,
             ignored_checked);

    // a commit still works after the fabric resets
    full_traffic("after fabric resets");
    rounds(2);
  endtask

  task automatic first_access_after_fab_release();
    logic [31:0] previous, ignored;
    read_ok(IGNORED_REG, ignored);
    read_ok(PROBE_REG, previous);
    fab_reset_pulse();
    fab_reset_end(ignored);
    first_access_after_release(previous, 1);
    check_ignored_writes("fabric reset alone");
  endtask

  // Both resets at their minimum lengths, from a random start state
  task automatic test_reset_random();
    int core_delay, fab_delay;
    bring_up();
    traffic_all(MODE_RANDOM);
    program_maps(random_maps(150, 25), "random start");
    wait_commit_sampled();
    rounds($urandom_range(4));
    core_cycles($urandom_range(CAL_SLOTS - 1));

    // random order and overlap of the two pulses, with an access in flight
    core_delay = $urandom_range(7);
    fab_delay = $urandom_range(7);
    fork
      begin
        logic [31:0] data;
        bit error;
        ahb_read(map_address(SHADOW_BASE, $urandom_range(2), $urandom_range(PORTS - 1), $urandom_range(MAX_SLOTS - 1)),
                 data, error);
      end
      begin
        repeat ($urandom_range(6))
          @(negedge clk_fab);
        fork
          begin
            #(fab_period * real'(core_delay) / 8.0);
            rst_core_n = 1'b0;
            core_reset_bench();
            #(RESET_PIN_NS);
            rst_core_n = 1'b1;
          end
          begin
            #(fab_period * real'(fab_delay) / 8.0);
            fab_reset_assert();
            #(RESET_PIN_NS);
            rst_fab_n = 1'b1;
            fab_reset_end(IGNORED_RESET);
          end
        join
      end
    join
    first_access_after_release(PROBE_RESET, 0);
    check_ignored_writes("both resets");
    check_active_cleared(PORTS);
    check_shadow(24);
    rounds(3);

    restore_multiframe();
    traffic_all(MODE_TAGGED);
    full_traffic("after both resets");
    rounds(2);
  endtask


  // PATH OAM
  // Clients of one port: slots 6, 8, 11, 15 and 4, 5 need every forwarding path
  function automatic int oam_plan_client(int s);
    case (s)
      6, 8, 11, 15: return 0;
      4, 5: return 1;
      0, 10: return 2;
      1: return 3;
      2, 3: return 4;
      7: return 5;
      9: return 6;
      12, 13, 14: return 7;
      default: return 8;
    endcase
  endfunction

  localparam int OAM_CLIENTS = 9;

  task automatic read_state(int p, int c, output logic [63:0] row);
    logic [31:0] low, high;
    read_ok(client_state_address(p, c, 0), low);
    read_ok(client_state_address(p, c, 1), high);
    row = {high, low};
  endtask

  function automatic int row_errors(logic [63:0] row);
    return int'(row[20:12]);
  endfunction

  task automatic expect_state(int p, int c, int errors_want, int sd_want, int sf_want, string what);
    logic [63:0] row;
    read_state(p, c, row);
    if (errors_want >= 0 && row_errors(row) != errors_want)
      fail($sformatf("%s: port %0d client %0d has %0d BIP errors, want %0d", what, p, c, row_errors(row), errors_want));
    if (sd_want >= 0 && row[30] != sd_want[0])
      fail($sformatf("%s: port %0d client %0d sd %0b, want %0d", what, p, c, row[30], sd_want));
    if (sf_want >= 0 && row[31] != sf_want[0])
      fail($sformatf("%s: port %0d client %0d sf %0b, want %0d", what, p, c, row[31], sf_want));
  endtask

  task automatic oam_setup(bit connect);
    logic [31:0] status;
    psw_maps maps;
    int polls;
    polls = 0;
    do begin
      read_ok(OAM_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 50);
    if (status[0] !== 1'b1)
      fail("OAM clear never ended");
    write_ok(OAM_CV_TICK, 32'd0);
    bip_every = 6;

    // tables first, then every client starts its OAM stream at once, so the
    // first BIP block of each only arms the check
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < CAL_SLOTS; s++) begin
        oam_client[p][s] = oam_plan_client(s);
        oam_reset_client(p, s);
        write_ok(client_table_address(p, s), 32'h20 | 32'(oam_client[p][s]));
      end
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < CAL_SLOTS; s++)
        traffic_mode[p][s] = MODE_OAM;
    if (connect) begin
      maps = new(MAX_SLOTS);
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < CAL_SLOTS; s++)
          maps.connect(p, s, (p + 1) % PORTS, s, maps.find_slot(p, s, (p + 1) % PORTS, 2));
      program_maps(maps, "OAM clients through");
      wait_commit_sampled();
    end
  endtask

  task automatic test_oam();
    logic [63:0] row;
    logic [31:0] data;
    bit error, seen;

    bring_up();
    oam_setup(1);
    for (int p = 0; p < PORTS; p++) begin
      write_ok(client_state_address(p, 0, 2), 32'd4);
      cv_every[p][0] = 2;
    end
    rounds(30);

    // clean traffic: armed, no BIP errors, no SF
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < OAM_CLIENTS; c++) begin
        read_state(p, c, row);
        if (row_errors(row) != 0 || row[29] !== 1'b1 || row[31] !== 1'b0)
          fail($sformatf("clean traffic: port %0d client %0d row %h", p, c, row));
      end

    // BIP-8 errors counted bit by bit
    bip_flip[2][0] = 8'h07;
    bip_flip[3][1] = 8'h01;
    bip_flip[1][8] = 8'hff;
    rounds(12);
    expect_state(2, 0, 3, 0, 0, "BIP errors");
    expect_state(3, 1, 1, 0, 0, "BIP errors");
    expect_state(1, 8, 8, 0, 0, "BIP errors");
    expect_state(2, 1, 0, 0, 0, "BIP errors");

    // CV loss gives SF after 3.5 periods, a CV block clears it
    cv_every[4][0] = 0;
    rounds(20);
    expect_state(4, 0, -1, -1, 1, "CV loss");
    cv_every[4][0] = 2;
    cv_last[4][0] = 0;
    rounds(4);
    expect_state(4, 0, -1, -1, 0, "CV back");

    // APS bytes reach the row
    aps_send[5][2] = 16'hA5C3;
    aps_pending[5][2] = 1;
    rounds(3);
    read_state(5, 2, row);
    if (row[47:32] !== 16'hA5C3)
      fail($sformatf("APS word of port 5 client 2 is %h, want a5c3", row[47:32]));

    // SD over a window of 8 rounds, threshold 2
    write_ok(OAM_SD_WINDOW, 32'd3);
    write_ok(OAM_SD_THRESHOLD, 32'd2);
    rounds(10);
    bip_flip[6][4] = 8'h1f;
    seen = 0;
    for (int i = 0; i < 24 && !seen; i++) begin
      read_state(6, 4, row);
      seen = row[30];
      rounds(1);
    end
    if (!seen)
      fail("SD never reported for port 6 client 4");
    rounds(20);
    expect_state(6, 4, -1, 0, -1, "SD cleared");
    write_ok(OAM_SD_THRESHOLD, 32'd511);

    // software access on a fully loaded port, and to a client without slots
    write_ok(client_state_address(7, 3, 2), 32'd100);
    read_expect(client_state_address(7, 3, 2), 32'd100, 32'hfff);
    write_ok(client_state_address(7, 3, 2), 32'd0);
    rounds(2);
    read_error(client_state_address(7, 19, 0));
    write_error(client_state_address(7, 12, 2), 32'd5);
    for (int c = 0; c < OAM_CLIENTS; c++)
      expect_state(7, c, 0, 0, 0, "full port after software access");

    // restart clears the monitor, keeps the reported state
    write_ok(client_state_address(2, 0, 2), 32'h8000_0004);
    read_state(2, 0, row);
    if (row_errors(row) != 0)
      fail($sformatf("restart left %0d BIP errors", row_errors(row)));

    // register map of the OAM range
    write_ok(OAM_OVERFLOW, 32'hff);
    read_expect(OAM_OVERFLOW, 32'h0, 32'hff);
    read_error(16'h8100);
    write_error(16'h8800, 32'h1);
    write_error(OAM_STATUS, 32'h1);
    write_error(client_state_address(0, 0, 0), 32'h1);
    write_error(client_state_address(0, 0, 3), 32'h1);
    write_error(client_table_address(0, 20), 32'h21);
    write_error(client_table_address(0, 3), 32'h34);
    read_error(16'h8014);
    read_error(16'h9FFC);
    rounds(2);
  endtask




  // COMMIT, HOLD AND STROBES
  function automatic int cycles_to_boundary();
    return (model.multiframe_rounds - model.multiframe_round - 1) * CAL_SLOTS + (CAL_SLOTS - 1 - model.slot_now) + 1;
  endfunction

  task automatic wait_boundary_lead(int lead);
    if (lead < 1 || lead > model.multiframe_rounds * CAL_SLOTS) begin
      fail($sformatf("bench: lead %0d outside the multiframe", lead));
      return;
    end
    while (cycles_to_boundary() != lead)
      @(negedge clk_core);
  endtask

  task automatic set_multiframe(int length);
    mf_rounds = length;
    write_ok(REG_MF_LENGTH, 32'(length));
    model.set_multiframe(length);
    round_start();
    rounds(2 * length);
    write_ok(REG_IRQ_STATUS, 32'hf);
  endtask

  // Two maps that differ in four egress slots, on a common random base
  task automatic toggle_maps(output psw_maps first, output psw_maps second);
    first = random_maps(60, 10);
    second = first.clone();
    for (int q = 0; q < 4; q++) begin
      int t, k;
      t = 3 + 4 * q;
      for (int kk = 0; kk < MAX_SLOTS; kk++)
        if (first.sp_valid[q][kk] && first.egr[q][kk] == t[4:0])
          first.disconnect(q, kk);
      for (int kk = 0; kk < MAX_SLOTS; kk++)
        if (second.sp_valid[q][kk] && second.egr[q][kk] == t[4:0])
          second.disconnect(q, kk);
      k = first.find_slot(q + 4, 19 - t, q, 2);
      first.connect(q + 4, 19 - t, q, t, k);
      k = second.find_slot(7 - q, t, q, 2);
      second.connect(7 - q, t, q, t, k);
    end
  endtask

  task automatic commit_with_lead(psw_maps target, int lead, string label);
    int version;
    hold_acquire();
    shadow_load(target);
    wait_boundary_lead(lead);
    commit_release(label, version);
    wait_commit_effect();
  endtask

  // ahb_irq has settled a few fabric cycles after a change
  task automatic irq_pin_expect(bit want, string what);
    repeat (4)
      @(negedge clk_fab);
    if (ahb_irq !== want)
      fail($sformatf("%s: ahb_irq is %b, want %b", what, ahb_irq, want));
  endtask

  task automatic irq_expect(int bit_index, bit want, string what);
    logic [31:0] status;
    read_ok(REG_IRQ_STATUS, status);
    if (status[bit_index] !== want)
      fail($sformatf("%s: IRQ_STATUS %h, bit %0d want %0b", what, status, bit_index, want));
    write_ok(REG_IRQ_STATUS, status);
  endtask

  task automatic test_commit();
    psw_maps first, second;
    logic [31:0] status, value;
    bit error;
    int version;
    longint granted_cycle;

    bring_up();
    traffic_all(MODE_TAGGED);
    // the same checks while the far end sends an invalid word, as software of release 1.2 meets it
    if (far_end_fault)
      far_end_fault_start();
    set_multiframe(2);
    toggle_maps(first, second);
    commit_with_lead(first, 30, "toggle A");
    irq_expect(IRQ_STROBE_ERROR, 0, "regular strobes");

    // R2: the shadow takes writes only under the hold
    write_error(map_address(SHADOW_BASE, 1, 0, 0), 32'h9);
    write_error(map_address(ACTIVE_BASE, 1, 0, 0), 32'h9);
    hold_acquire();
    write_error(map_address(SHADOW_BASE, 0, 1, 2), 32'd20);
    write_error(map_address(SHADOW_BASE, 2, 1, 2), 32'd31);
    write_error(map_address(SHADOW_BASE, 1, 1, MAX_SLOTS), 32'h9);
    write_ok(REG_CONTROL, 32'h0);
    check_shadow(12);

    // R11: commit requests ending in each cycle around the sample
    for (int lead = 4; lead < 40; lead++)
      commit_with_lead((lead % 2) ? second : first, lead, $sformatf("toggle lead %0d", lead));

    // R11: a missing strobe with a commit pending, the counter keeps the commit on time
    hold_acquire();
    shadow_load(second);
    wait_boundary_lead(30);
    commit_release("missing strobe", version);
    strobes_to_skip = 1;
    wait_commit_effect();
    irq_expect(IRQ_STROBE_MISSING, 1, "missing strobe");

    // early strobe: the calendar realigns, the error is flagged
    hold_acquire();
    shadow_load(first);
    commit_release("early strobe", version);
    while (model.slot_now != 6)
      @(negedge clk_core);
    strobe_extra = 1;
    wait_commit_effect();
    rounds(4);
    irq_pin_expect(1'b0, "early strobe, masked");
    write_ok(REG_IRQ_MASK, 32'he);
    irq_pin_expect(1'b1, "early strobe, unmasked");
    irq_expect(IRQ_STROBE_ERROR, 1, "early strobe");
    irq_pin_expect(1'b0, "early strobe cleared");
    write_ok(REG_IRQ_MASK, 32'hf);

    // late strobe: the regular one is missing, one comes five cycles on
    hold_acquire();
    shadow_load(second);
    commit_release("late strobe", version);
    wait_boundary_lead(2);
    strobes_to_skip = 1;
    while (model.slot_now != 4)
      @(negedge clk_core);
    strobe_extra = 1;
    wait_commit_effect();
    rounds(4);
    irq_expect(IRQ_STROBE_ERROR, 1, "late strobe");

    // a strobe stuck high holds the calendar, so a map read never meets its slot
    strobe_stuck = 1;
    read_error(map_address(ACTIVE_BASE, 1, 0, 30));
    strobe_stuck = 0;
    rounds(4);
    write_ok(REG_IRQ_STATUS, 32'hf);

    // S1: a hold asked for between the sample and the copy waits for the copy
    hold_acquire();
    shadow_load(first);
    wait_boundary_lead(24);
    commit_release("hold after sample", version);
    write_ok(REG_CONTROL, 32'(1) << CONTROL_HOLD);
    granted_cycle = -1;
    for (int i = 0; i < 40 && granted_cycle < 0; i++) begin
      ahb_write(map_address(SHADOW_BASE, 1, 7, 39), 32'h8, error);
      read_ok(REG_STATUS, status);
      if (status[STATUS_HOLD_GRANTED] === 1'b1)
        granted_cycle = cycle;
      else if (!error)
        fail("shadow write accepted before the hold was granted");
    end
    if (granted_cycle < 0)
      fail("hold never granted after the commit");
    if (!error)
      shadow.set_word(1, 7, 39, 32'h8);
    write_ok(map_address(SHADOW_BASE, 1, 7, 39), 32'h0);
    shadow.set_word(1, 7, 39, 32'h0);
    write_ok(REG_CONTROL, 32'h0);
    wait_commit_effect();
    read_expect(map_address(ACTIVE_BASE, 1, 7, 39), first.word(1, 7, 39), 32'hf);
    check_active(first);
    read_expect(REG_COMMIT_COUNT, 32'(model.commits_taken), 32'hffff);
    register_map();
    if (far_end_fault)
      far_end_fault_check();
    rounds(2);
  endtask

  // Register map outside the maps: fabric registers, sizes, alignment and
  // addresses that no unit owns
  task automatic register_map();
    logic [15:0] unowned [8];
    realtime started;
    write_error(REG_ID, 32'h0);
    write_error(REG_CORE_STATE, 32'h0);
    read_error(REG_FABRIC_UNUSED);
    write_error(REG_STATUS, 32'h0);
    write_error(REG_COMMIT_COUNT, 32'h0);
    read_error(16'h0118);
    read_error(16'h01FC);
    unowned = '{16'h0200, 16'h1FFC, 16'h3800, 16'h3FFC, 16'h5800, 16'h7FFC, 16'hC000, 16'hFFFC};
    foreach (unowned[i]) begin
      started = $realtime;
      read_error(unowned[i]);
      if ($realtime - started > 12.0 * fab_period)
        fail($sformatf("read of unowned %h took %0.1f ns, want the ERROR of an undecoded address", unowned[i],
                       $realtime - started));
      write_error(unowned[i], 32'h1);
    end
    read_error(16'h0002);
    ahb_size = 3'b001;
    read_error(REG_ID);
    write_error(REG_MF_LENGTH, 32'h1);
    ahb_size = 3'b000;
    read_error(REG_ID);
    ahb_size = 3'b010;
    read_expect(REG_MF_LENGTH, 32'(mf_rounds), 32'hfff);
    read_expect(REG_IRQ_MASK, 32'hf, 32'hf);
  endtask


  // PROTECTION
  localparam int REQUEST_FS = 13;

  function automatic logic [15:0] aps_expected(int request, int requested, int bridged);
    return {4'h0, 4'(bridged), 4'(request), 4'(requested)};
  endfunction

  task automatic expect_group(int g, logic [15:0] aps, bit fail_bit, string what);
    logic [31:0] state;
    read_ok(group_state_address(g), state);
    if (state[15:0] !== aps || state[23] !== fail_bit || state[17] !== 1'b0)
      fail($sformatf("%s: group %0d state %h, want APS %h fail %0b and nothing pending", what, g, state, aps, fail_bit));
  endtask

  // Every slot of an idle protection path sends an APS block once a
  // multiframe and a CV block once every CV_PERIOD multiframes
  task automatic oam_rate_expect(int q, int slots [$], int period, int multiframes, string what);
    int aps_before [CAL_SLOTS];
    int cv_before [CAL_SLOTS];
    int aps, cv;
    foreach (slots[i]) begin
      aps_before[slots[i]] = model.oam_aps_seen[q][slots[i]];
      cv_before[slots[i]] = model.oam_cv_seen[q][slots[i]];
    end
    rounds(multiframes * mf_rounds);
    foreach (slots[i]) begin
      aps = model.oam_aps_seen[q][slots[i]] - aps_before[slots[i]];
      cv = model.oam_cv_seen[q][slots[i]] - cv_before[slots[i]];
      if (aps < multiframes - 1 || aps > multiframes + 1)
        fail($sformatf("%s: %0d APS blocks in port %0d slot %0d over %0d multiframes", what, aps, q, slots[i],
                       multiframes));
      if (cv < multiframes / period - 1 || cv > multiframes / period + 1)
        fail($sformatf("%s: %0d CV blocks in port %0d slot %0d over %0d multiframes", what, cv, q, slots[i],
                       multiframes));
    end
  endtask

  // CV_PERIOD on the path of group 0 and on one of group 9 on port 7, which
  // has no row and takes slot 19
  task automatic oam_rates();
    int second [$];
    second = '{2, 11, 19};
    set_multiframe(4);
    foreach (second[i]) begin
      model.set_protection(7, second[i], 9);
      write_ok(prot_slot_address(7, second[i]), 32'h1_0000 | 32'd9);
    end
    rounds(2 * mf_rounds);
    fork
      oam_rate_expect(2, groups[0].prot_slots, 1, 12, "CV period 1");
      oam_rate_expect(7, second, 1, 12, "CV period 1");
    join
    write_ok(CV_PERIOD, 32'd3);
    fork
      oam_rate_expect(2, groups[0].prot_slots, 3, 12, "CV period 3");
      oam_rate_expect(7, second, 3, 12, "CV period 3");
    join
    write_ok(CV_PERIOD, 32'd1);
    foreach (second[i]) begin
      write_ok(prot_slot_address(7, second[i]), 32'h0);
      model.clear_protection_slot(7, second[i]);
    end
    set_multiframe(1);
  endtask

  // One group on port 0 with a 1-slot, a 2-slot and a 5-slot member, their
  // working paths on port 1 and the protection path on port 2
  task automatic protect_setup();
    psw_maps maps;
    int slots [$];
    for (int s = 0; s < CAL_SLOTS; s++) begin
      set_client(0, s, (s == 3) ? 1 : (s == 5 || s == 6) ? 2 : (s % 4 == 0) ? 3 : 4);
      set_client(1, s, (s == 3) ? 1 : (s == 5 || s == 6) ? 2 : (s % 4 == 0) ? 3 : 4);
      if (s % 4 == 1)
        set_client(2, s, 0);
    end
    groups[0].count = 3;
    groups[0].local_port = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    groups[0].local_client = '{1, 2, 3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    groups[0].working_port = '{1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    groups[0].working_client = '{1, 2, 3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    groups[0].prot_port = 2;
    groups[0].prot_client = 0;
    groups[0].prot_slots = '{1, 5, 9, 13, 17};
    groups[0].bridge_k = {};
    group_write(0);

    // working connections both ways, other ports carry random traffic
    maps = new(MAX_SLOTS);
    for (int s = 0; s < CAL_SLOTS; s++) begin
      maps.connect(0, s, 1, s, maps.find_slot(0, s, 1, 2));
      maps.connect(1, s, 0, s, maps.find_slot(1, s, 0, 2));
      maps.connect(3, s, 4, (s + 7) % CAL_SLOTS, maps.find_slot(3, s, 4, 2));
    end
    program_maps(maps, "protection working paths");
    wait_commit_effect();
    write_ok(ENG_CONTROL, 32'h1);
  endtask

  // A forced switch moves the bridge, and the group settles with its APS word
  task automatic forced_bridge(int g, int member, int release_member, string label);
    if (release_member > 0)
      request_command(g, release_member - 1, COMMAND_NONE);
    if (member > 0)
      request_command(g, member - 1, COMMAND_FS);
    expect_bridge(g, member, label);
    wait_switch_seen();
    rounds(2 * mf_rounds + 2);
    expect_group(g, member > 0 ? aps_expected(REQUEST_FS, member, member) : 16'h0000, 1'b0, label);
  endtask

  task automatic test_protect();
    logic [31:0] value;
    bit error;

    bring_up();
    engine_ready();
    traffic_all(MODE_TAGGED);

    // ROW_DATA holds what software writes, word by word
    for (int i = 0; i < 8; i++)
      write_ok(ROW_DATA + 16'(4 * i), {8'(i + 1), ~8'(i), 16'h5a5a ^ 16'(i * 16'h1111)});
    for (int i = 0; i < 8; i++)
      read_expect(ROW_DATA + 16'(4 * i), {8'(i + 1), ~8'(i), 16'h5a5a ^ 16'(i * 16'h1111)}, 32'hffff_ffff);

    // MEMBER_MAP entries of every port, client 12 first, read back without the valid bit
    for (int p = 0; p < PORTS; p++) begin
      write_ok(member_map_address(p, 12), (32'(p + 1) << 8) | 32'(p));
      write_ok(member_map_address(p, 3 + p), (32'(8 - p) << 8) | 32'(40 + p));
      write_ok(member_map_address(p, 2), (32'(p + 2) << 8) | 32'(20 + p));
    end
    for (int p = 0; p < PORTS; p++) begin
      read_expect(member_map_address(p, 12), (32'(p + 1) << 8) | 32'(p), 32'h0001_0f3f);
      read_expect(member_map_address(p, 3 + p), (32'(8 - p) << 8) | 32'(40 + p), 32'h0001_0f3f);
      read_expect(member_map_address(p, 2), (32'(p + 2) << 8) | 32'(20 + p), 32'h0001_0f3f);
      write_ok(member_map_address(p, 12), 32'h0);
      write_ok(member_map_address(p, 3 + p), 32'h0);
      write_ok(member_map_address(p, 2), 32'h0);
    end
    protect_setup();

    // R3: an idle protection path carries CV and APS
    rounds(12 * mf_rounds);
    foreach (groups[0].prot_slots[i])
      if (model.oam_aps_seen[2][groups[0].prot_slots[i]] == 0)
        fail($sformatf("no APS block in protection slot %0d", groups[0].prot_slots[i]));
    expect_group(0, 16'h0000, 1'b0, "no request");
    oam_rates();

    // R5, R4: 1-slot, 5-slot and 2-slot members bridged in turn
    forced_bridge(0, 1, 0, "member 1 bridged");
    if (model.oam_aps_last[2][5] !== aps_expected(REQUEST_FS, 1, 1))
      fail($sformatf("APS on the protection path is %h, want %h", model.oam_aps_last[2][5], aps_expected(REQUEST_FS, 1, 1)));
    forced_bridge(0, 0, 1, "bridge released");
    forced_bridge(0, 3, 0, "member 3 bridged");
    forced_bridge(0, 2, 0, "member 2 bridged");
    request_command(0, 2, COMMAND_NONE);
    forced_bridge(0, 0, 2, "bridge released again");
    commands();
    shared_slot_24();

    pending_replaced();
    far_end_select(0);

    select_group_62();
    far_end_invalid();
    row_writes_in_flight();
    concurrent_bridges();

    // S6: a core reset with a group bridged, a step pending and a fail bit set leaves nothing behind
    forced_bridge(0, 1, 0, "member 1 before the reset");
    rows_in_use();
    reset_with_step_pending();
    ahb_read(ENG_CONTROL, value, error);
    if (!error)
      fail("engine access ended OKAY during its initialization");
    mf_rounds = 1;
    restore_multiframe();
    engine_ready();
    read_expect(ENG_CONTROL, 32'h0, 32'hff);
    read_expect(request_word_address(0, 0), 32'h0, 32'hffff_ffff);
    expect_group(0, 16'h0000, 1'b0, "after core reset");
    engine_cleared();
    check_active_cleared(3);
    rounds(4);

    // the same request after the reset bridges again
    oam_wait_clear();
    protect_setup();
    forced_bridge(0, 1, 0, "member 1 after the reset");
    simultaneous_events();
    wait_to_restore();
    no_member_event();
    rounds(2);
  endtask

  // Rows of the groups below 8 that the bench has not set up are written
  // as groups that are off but hold data, so the engine's row register holds
  // data whichever group the sweep visited last before a reset.
  task automatic rows_in_use();
    logic [255:0] row;
    logic [31:0] busy;
    int polls;
    row = '0;
    row[15:0] = {5'd17, 3'd6, 5'd9, 3'd2};
    row[231:224] = {5'd14, 3'd3};
    for (int i = 0; i < 8; i++)
      write_ok(ROW_DATA + 16'(4 * i), row[32 * i +: 32]);
    for (int g = 0; g < 8; g++) begin
      if (groups[g].count != 0)
        continue;
      write_ok(ROW_COMMAND, 32'h100 | 32'(g));
      polls = 0;
      do begin
        read_ok(ROW_COMMAND, busy);
        polls++;
      end while (busy[0] === 1'b1 && polls < 100);
    end
  endtask

  // Member 1 is bridged by FS. Just after a multiframe start of 128 rounds,
  // FS on member 3 and the release of member 1 move the bridge in one step,
  // which then waits for the next sample, 2,540 cycles away. The core reset
  // comes while the patch is pending. Group 1 keeps its fail bit from
  // concurrent_bridges.
  task automatic reset_with_step_pending();
    logic [31:0] state;
    int polls;
    read_expect(FAIL_LOW, 32'h2, 32'h2);
    set_multiframe(128);
    request_command(0, 2, COMMAND_FS);
    wait_boundary_lead(128 * CAL_SLOTS - CAL_SLOTS);
    request_command(0, 0, COMMAND_NONE);
    polls = 0;
    do begin
      read_ok(group_state_address(0), state);
      polls++;
    end while (!(state[17] === 1'b1 && state[21:18] === 4'd3) && polls < 200);
    if (state[17] !== 1'b1 || state[21:18] !== 4'd3)
      fail($sformatf("bench: member 3's patch not pending before the reset, group state %h", state));
    if (cycles_to_boundary() < 4 * CAL_SLOTS)
      fail("bench: the pending patch reached its commit sample before the reset");
    core_reset_pulse();
  endtask

  // Every engine table as on a fresh block: the group states and fail bits,
  // the member and protection entries of every group the bench set up, and
  // two rows read through ROW_DATA
  task automatic engine_cleared();
    logic [31:0] value;
    logic [31:0] busy;
    int polls;
    int read_groups [2] = '{0, 63};
    read_expect(ENG_STATUS, 32'h1, 32'h00ff_3f0f);
    read_expect(FAIL_LOW, 32'h0, 32'hffff_ffff);
    read_expect(FAIL_HIGH, 32'h0, 32'hffff_ffff);
    for (int g = 0; g < 64; g++) begin
      read_ok(group_state_address(g), value);
      if (value[23:0] !== 24'h0)
        fail($sformatf("group %0d state %h after core reset, want 0", g, value));
    end

    // the source and group fields of MEMBER_MAP keep their values
    for (int g = 0; g < 64; g++) begin
      for (int i = 0; i < groups[g].count; i++)
        read_expect(member_map_address(groups[g].working_port[i], groups[g].working_client[i]), 32'h0, 32'h1_0000);
      if (groups[g].count == 0)
        continue;
      read_expect(member_map_address(groups[g].prot_port, groups[g].prot_client), 32'h0, 32'h1_0000);
      foreach (groups[g].prot_slots[i])
        read_expect(prot_slot_address(groups[g].prot_port, groups[g].prot_slots[i]), 32'h0, 32'h1_003f);
    end

    foreach (read_groups[j]) begin
      write_ok(ROW_COMMAND, 32'(read_groups[j]));
      polls = 0;
      do begin
        read_ok(ROW_COMMAND, busy);
        polls++;
      end while (busy[0] === 1'b1 && polls < 100);
      for (int i = 0; i < 8; i++) begin
        read_ok(ROW_DATA + 16'(4 * i), value);
        if (value !== 32'h0)
          fail($sformatf("row of group %0d word %0d reads %h after core reset, want 0", read_groups[j], i, value));
      end
    end
  endtask

  // A working path's SF bridges its member; when the SF clears, the group
  // asks for WTR and releases the bridge after WTR_LOAD ticks
  localparam int REQUEST_WTR = 5;

  // WTR_LOAD of 1 at WTR_PERIOD 1 (2,048 cycles a tick) ends within two ticks
  localparam int WTR_ROUNDS = 2 * 2048 / CAL_SLOTS;

  task automatic wait_to_restore();
    logic [31:0] state;
    int polls;
    bit seen;
    request_command(0, 0, COMMAND_NONE);
    expect_bridge(0, 0, "forced bridge released before WTR");
    wait_switch_seen();
    write_ok(WTR_PERIOD, 32'd1);
    write_ok(ENG_CONTROL, 32'h11);
    for (int s = 0; s < CAL_SLOTS; s++)
      if (s == 3) begin
        oam_client[1][s] = 1;
        traffic_mode[1][s] = MODE_OAM;
      end
    oam_reset_client(1, 1);
    cv_every[1][1] = 1;
    write_ok(client_state_address(1, 1, 2), 32'h8000_0002);
    rounds(6);

    // CV loss on member 1's working path
    cv_every[1][1] = 0;
    expect_bridge(0, 1, "member 1 bridged on SF");
    wait_switch_seen();
    cv_every[1][1] = 1;
    cv_last[1][1] = 0;
    seen = 0;
    polls = 0;
    do begin
      read_ok(group_state_address(0), state);
      seen |= (state[7:4] === 4'(REQUEST_WTR) && state[3:0] === 4'd1 && state[11:8] === 4'd1);
      polls++;
    end while (!seen && polls < 100);
    if (!seen)
      fail($sformatf("WTR never requested after the SF cleared, group state %h", state));
    expect_bridge(0, 0, "bridge released after WTR", WTR_ROUNDS);
    wait_switch_seen(WTR_ROUNDS);
    expect_group(0, 16'h0000, 1'b0, "after WTR");
    write_ok(client_state_address(1, 1, 2), 32'h0);
    traffic_mode[1][3] = MODE_TAGGED;
    write_ok(ENG_CONTROL, 32'h1);
  endtask

  // An SF on a client that no member names sets ENG_EVENTS bit 2 only
  task automatic no_member_event();
    write_ok(ENG_EVENTS, 32'h7);
    set_client(6, 10, 7);
    oam_client[6][10] = 7;
    oam_reset_client(6, 7);
    traffic_mode[6][10] = MODE_OAM;
    write_ok(client_state_address(6, 7, 2), 32'h8000_0002);
    rounds(16);
    read_expect(ENG_EVENTS, 32'h4, 32'h6);
    write_ok(client_state_address(6, 7, 2), 32'h0);
    traffic_mode[6][10] = MODE_TAGGED;
  endtask

  // R8: eight working paths of one group, one on each port in slot 19, lose
  // CV together, so eight SF events reach the engine in one cycle. Every
  // request byte must show SF. The protection path has no slots, so the
  // step fails and the maps stay as they are.
  task automatic simultaneous_events();
    write_ok(OAM_CV_TICK, 32'd0);
    groups[5].count = 8;
    for (int p = 0; p < PORTS; p++) begin
      groups[5].local_port[p] = p;
      groups[5].local_client[p] = 18;
      groups[5].working_port[p] = p;
      groups[5].working_client[p] = 18;
      set_client(p, 19, 18);
      oam_client[p][19] = 18;
      oam_reset_client(p, 18);
      cv_every[p][18] = 1;
      traffic_mode[p][19] = MODE_OAM;
    end
    groups[5].prot_port = 7;
    groups[5].prot_client = 19;
    groups[5].prot_slots = {};
    groups[5].bridge_k = {};
    group_write(5, 0);
    for (int p = 0; p < PORTS; p++)
      write_ok(client_state_address(p, 18, 2), 32'h8000_0002);
    rounds(6);
    read_expect(request_word_address(5, 0), 32'h0, 32'h0303_0303);
    read_expect(request_word_address(5, 1), 32'h0, 32'h0303_0303);

    for (int p = 0; p < PORTS; p++)
      cv_every[p][18] = 0;
    rounds(16);
    read_expect(request_word_address(5, 0), 32'h0202_0202, 32'h0303_0303);
    read_expect(request_word_address(5, 1), 32'h0202_0202, 32'h0303_0303);

    // group 5 sees the SFs only at its next visit, a sweep away, so the
    // paths stay without CV until the failed step has been read back
    rounds(BRIDGE_BOUND_ROUNDS);
    read_expect(FAIL_LOW, 32'h20, 32'h20);
    read_expect(ENG_STATUS, 32'h0001_0500, 32'h00ff_3f00);
    expect_group(5, aps_expected(11, 1, 0), 1'b1, "member 1 on SF with a protection path of no slots");

    // CV back on every path: every SF clears
    for (int p = 0; p < PORTS; p++) begin
      cv_every[p][18] = 1;
      cv_last[p][18] = 0;
    end
    rounds(8);
    read_expect(request_word_address(5, 0), 32'h0, 32'h0303_0303);
    read_expect(request_word_address(5, 1), 32'h0, 32'h0303_0303);

    // CV check off before slot 19 carries tagged traffic again
    for (int p = 0; p < PORTS; p++) begin
      write_ok(client_state_address(p, 18, 2), 32'h0);
      traffic_mode[p][19] = MODE_TAGGED;
    end
  endtask

  // S2: a higher request arrives while a patch waits for its commit, and
  // the commit publishes only the new bridge
  // Started just after the start of a multiframe of 128 rounds (2,560
  // cycles), both steps, each within a sweep and 267 cycles, end ahead of
  // the next commit sample, so the pending patch is never published.
  task automatic pending_replaced();
    logic [31:0] state;
    int polls;
    set_multiframe(128);
    wait_boundary_lead(128 * CAL_SLOTS - CAL_SLOTS);
    request_command(0, 2, COMMAND_FS);
    polls = 0;
    do begin
      read_ok(group_state_address(0), state);
      polls++;
    end while (!(state[17] === 1'b1 && state[21:18] === 4'd3) && polls < 200);
    if (state[17] !== 1'b1)
      fail("S2: member 3's patch never pending");
    request_command(0, 1, COMMAND_FS);
    expect_bridge(0, 2, "member 2 replaces pending member 3");
    polls = 0;
    do begin
      read_ok(group_state_address(0), state);
      polls++;
    end while (!(state[21:18] === 4'd2 || state[17] === 1'b0) && polls < 200);
    if (model.commit_waiting() == 0 && state[17] === 1'b1 && state[21:18] !== 4'd2)
      fail($sformatf("S2: pending state %h after the higher request", state));
    wait_switch_seen();
    request_command(0, 1, COMMAND_NONE);
    request_command(0, 2, COMMAND_NONE);
    expect_bridge(0, 0, "bridge released after S2");
    wait_switch_seen();
    set_multiframe(1);
  endtask

  // MS bridges below FS, EXER and lockout bridge nothing. A visit per sweep
  // of 512 cycles updates the group's APS word.
  localparam int REQUEST_LO = 15;
  localparam int REQUEST_MS = 7;
  localparam int REQUEST_EXER = 4;
  localparam int SOURCE_PROTECTION = 14;
  localparam int SWEEP_ROUNDS = 512 / CAL_SLOTS + 2;

  task automatic commands();
    request_command(0, 1, COMMAND_MS);
    expect_bridge(0, 2, "member 2 on MS");
    wait_switch_seen();
    rounds(2 * mf_rounds + 2);
    expect_group(0, aps_expected(REQUEST_MS, 2, 2), 1'b0, "MS");
    forced_bridge(0, 3, 0, "FS over MS");
    request_command(0, 2, COMMAND_NONE);
    expect_bridge(0, 2, "MS again after FS");
    wait_switch_seen();
    rounds(2 * mf_rounds + 2);
    expect_group(0, aps_expected(REQUEST_MS, 2, 2), 1'b0, "MS again after FS");
    request_command(0, 1, COMMAND_NONE);
    expect_bridge(0, 0, "MS released");
    wait_switch_seen();

    request_command(0, 0, COMMAND_EXER);
    rounds(2 * SWEEP_ROUNDS);
    expect_group(0, aps_expected(REQUEST_EXER, 1, 0), 1'b0, "EXER");
    request_command(0, 0, COMMAND_NONE);
    rounds(2 * SWEEP_ROUNDS);
    expect_group(0, 16'h0000, 1'b0, "EXER released");

    forced_bridge(0, 1, 0, "FS before the lockout");
    write_error(ROW_COMMAND, 32'h100);
    request_command(0, SOURCE_PROTECTION, 1);
    expect_bridge(0, 0, "lockout");
    wait_switch_seen();
    rounds(2 * SWEEP_ROUNDS);
    expect_group(0, aps_expected(REQUEST_LO, 0, 0), 1'b0, "lockout");
    request_command(0, SOURCE_PROTECTION, 0);
    expect_bridge(0, 1, "FS after the lockout");
    wait_switch_seen();
    rounds(2 * mf_rounds + 2);
    expect_group(0, aps_expected(REQUEST_FS, 1, 1), 1'b0, "FS after the lockout");
    forced_bridge(0, 0, 1, "FS released after the lockout");
    read_expect(FAIL_HIGH, 32'h0, 32'hffff_ffff);

    // a lockout of a group without members sets only its APS word
    request_command(20, SOURCE_PROTECTION, 1);
    rounds(2 * SWEEP_ROUNDS);
    expect_group(20, aps_expected(REQUEST_LO, 0, 0), 1'b0, "lockout of group 20");
    request_command(20, SOURCE_PROTECTION, 0);
    rounds(2 * SWEEP_ROUNDS);
    expect_group(20, 16'h0000, 1'b0, "group 20 released");
  endtask

  // Whatever uses internal slot 24 moves to the highest free one
  function automatic void vacate_slot_24(psw_maps maps);
    int p, s, t, k, moved;
    for (int q = 0; q < PORTS; q++)
      if (maps.sp_valid[q][24]) begin
        p = maps.sp_sel[q][24];
        s = maps.ing[p][24];
        t = maps.egr[q][24];
        maps.disconnect(q, 24);
        moved = -1;
        for (k = MAX_SLOTS - 1; k >= 0 && moved < 0; k--)
          if (k != 24 && maps.output_free(q, k) && maps.input_free(p, k, s))
            moved = k;
        maps.connect(p, s, q, t, moved);
      end
  endfunction

  // Bridges that share internal slot 24. Member 1's working path moves there
  // first, then the working path of member 2's second slot, so that its
  // second pair takes slot 24 after the first pair has claimed its own.
  task automatic shared_slot_24();
    psw_maps original, maps;
    int k;
    original = shadow.clone();
    maps = shadow.clone();
    vacate_slot_24(maps);
    k = maps.carrier(1, 3);
    maps.disconnect(1, k);
    maps.connect(0, 3, 1, 3, 24);
    program_maps(maps, "member 1 working path on internal slot 24");
    wait_commit_effect();
    forced_bridge(0, 1, 0, "member 1 bridged on shared internal slot 24");
    if (groups[0].bridge_k.size() != 1 || groups[0].bridge_k[0] != 24)
      fail($sformatf("bench: bridge planned on internal slots %p, want 24", groups[0].bridge_k));
    check_shadow_ports(2, 0);
    forced_bridge(0, 0, 1, "bridge on internal slot 24 released");

    maps = original.clone();
    vacate_slot_24(maps);
    k = maps.carrier(1, 6);
    maps.disconnect(1, k);
    maps.connect(0, 6, 1, 6, 24);
    program_maps(maps, "second slot of member 2 on internal slot 24");
    wait_commit_effect();
    forced_bridge(0, 2, 0, "member 2 bridged, second pair on shared internal slot 24");
    if (groups[0].bridge_k.size() != 2 || groups[0].bridge_k[1] != 24 || groups[0].bridge_k[0] == 24)
      fail($sformatf("bench: bridge planned on internal slots %p, want the second on 24", groups[0].bridge_k));
    check_shadow_ports(2, 0);
    forced_bridge(0, 0, 2, "bridge of member 2 released");
    program_maps(original, "working paths restored");
    wait_commit_effect();
  endtask

  // A far-end switching request on a member above N is ignored and flagged
  task automatic far_end_invalid();
    for (int s = 0; s < CAL_SLOTS; s++)
      if (s % 4 == 1) begin
        oam_client[2][s] = 0;
        traffic_mode[2][s] = MODE_OAM;
      end
    oam_reset_client(2, 0);
    bip_every = 0;
    write_ok(ENG_EVENTS, 32'h7);
    far_end_aps(0, REQUEST_FS, 5, 5);
    rounds(2 * SWEEP_ROUNDS);
    read_expect(ENG_EVENTS, 32'h2, 32'h2);
    read_expect(request_word_address(0, 3), {8'(REQUEST_FS * 16 + 5), 8'h50, 16'h0}, 32'hfff0_0000);
    expect_group(0, 16'h0000, 1'b0, "far-end request on member 5");
    far_end_aps(0, 0, 0, 0);
    rounds(2 * SWEEP_ROUNDS);
    write_ok(ENG_EVENTS, 32'h7);
    for (int s = 0; s < CAL_SLOTS; s++)
      if (s % 4 == 1)
        traffic_mode[2][s] = MODE_TAGGED;
  endtask

  // S3: the far end reports member 1 bridged, so the local output of member 1
  // takes the protection path; both ends release, the selector goes first
  task automatic far_end_select(int g);
    logic [31:0] state;
    int pp, pc;
    pp = groups[g].prot_port;
    pc = groups[g].prot_client;
    for (int s = 0; s < CAL_SLOTS; s++)
      if (client_table[pp][s] == pc) begin
        oam_client[pp][s] = pc;
        traffic_mode[pp][s] = MODE_OAM;
      end
    oam_reset_client(pp, pc);
    bip_every = 0;

    forced_bridge(g, 1, 0, "member 1 bridged for the far end");
    far_end_aps(g, REQUEST_FS, 1, 1);
    expect_select(g, 1, 1, "member 1 selected from the protection path");
    wait_switch_seen();
    rounds(2 * mf_rounds + 2);
    read_ok(group_state_address(g), state);
    if (state[16] !== 1'b1 || state[11:8] !== 4'd1)
      fail($sformatf("S3: group %0d state %h, want member 1 bridged and selected", g, state));

    far_end_aps(g, 0, 0, 0);
    request_command(g, 0, COMMAND_NONE);
    expect_select(g, 1, 0, "selector released");
    expect_bridge(g, 0, "bridge released after the selector");
    wait_switch_seen();
    rounds(2 * mf_rounds + 2);
    expect_group(g, 16'h0000, 1'b0, "both ends released");
    for (int s = 0; s < CAL_SLOTS; s++)
      if (client_table[pp][s] == pc)
        traffic_mode[pp][s] = MODE_TAGGED;
  endtask

  // Group 62, whose flops sit in the last eighth of the groups, protects
  // member 1 of group 0 over a second path on port 2 (client 1 in slot 2).
  // Group 0 keeps its own path, whose slots carry its OAM blocks meanwhile.
  task automatic select_group_62();
    groups[62] = groups[0];
    groups[62].count = 1;
    groups[62].prot_client = 1;
    groups[62].prot_slots = '{2};
    groups[62].bridge_k = {};
    set_client(2, 2, 1);
    group_write(62);
    far_end_select(62);
    write_ok(member_map_address(1, 1), 32'h1_0000);
  endtask

  // R8: row writes to groups 8 to 63 while the sweep runs, so some land in
  // their group's read-to-write-back window; every row must read back whole
  task automatic row_writes_in_flight();
    logic [255:0] row;
    logic [31:0] busy;
    int polls;
    for (int pass = 0; pass < 2; pass++) begin
      row = '0;
      row[15:0] = {5'(pass + 3), 3'(pass + 1), 5'(7), 3'(6)};
      row[231:224] = {5'(9 + pass), 3'(5)};
      row[235:232] = 4'd0;
      for (int i = 0; i < 8; i++)
        write_ok(ROW_DATA + 16'(4 * i), row[32 * i +: 32]);
      for (int g = 8; g < 64; g++) begin
        core_cycles($urandom_range(7));
        write_ok(ROW_COMMAND, 32'h100 | 32'(g));
        polls = 0;
        do begin
          read_ok(ROW_COMMAND, busy);
          polls++;
        end while (busy[0] === 1'b1 && polls < 100);
      end
      for (int g = 8; g < 64; g++) begin
        write_ok(ROW_COMMAND, 32'(g));
        polls = 0;
        do begin
          read_ok(ROW_COMMAND, busy);
          polls++;
        end while (busy[0] === 1'b1 && polls < 100);
        read_expect(ROW_DATA, row[31:0], 32'hffff_ffff);
        read_expect(ROW_DATA + 16'd28, row[255:224], 32'h0000_0fff);
      end
    end
  endtask

  // R1: three bridges from one fully loaded input, two shared and one that
  // cannot be placed, and one bridge found by the search on another input
  function automatic void small_group(int g, int local_port, int local_client, int prot_slot, int prot_client = -1);
    groups[g].count = 1;
    groups[g].local_port = '{local_port, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    groups[g].local_client = '{local_client, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    groups[g].working_port = '{local_port, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    groups[g].working_client = '{local_client, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    groups[g].prot_port = 7;
    groups[g].prot_client = (prot_client < 0) ? g : prot_client;
    groups[g].prot_slots = '{prot_slot};
    groups[g].bridge_k = {};
  endfunction

  task automatic concurrent_bridges();
    psw_maps maps;
    logic [31:0] value;

    // input 4 reads every ingress slot twice, so it uses all 40 internal slots;
    // output 7 is busy on internal slots 3, 9 and 23
    maps = shadow.clone();
    for (int s = 0; s < CAL_SLOTS; s++) begin
      maps.connect(4, s, 5, s, s);
      maps.connect(4, s, 6, s, s + CAL_SLOTS);
    end
    maps.connect(6, 1, 7, 5, 3);
    maps.connect(6, 2, 7, 6, 23);
    maps.connect(7, 3, 7, 8, 9);
    maps.connect(5, 9, 6, 9, 9);
    program_maps(maps, "full input 4");
    wait_commit_effect();

    set_client(4, 3, 10);
    set_client(4, 7, 11);
    set_client(4, 11, 13);
    set_client(5, 9, 12);
    small_group(1, 4, 10, 0);
    small_group(2, 4, 11, 1);
    small_group(35, 5, 12, 2, 3);
    small_group(4, 4, 13, 4);
    group_write(1);
    group_write(2);
    group_write(35);
    group_write(4);
    write_ok(REG_IRQ_STATUS, 32'hf);
    write_ok(REG_IRQ_MASK, 32'hb);

    forced_bridge(2, 1, 0, "shared slot, first bridge from input 4");
    forced_bridge(4, 1, 0, "shared slot, second bridge from input 4");
    forced_bridge(35, 1, 0, "searched slot on input 5");

    // a row write to a bridged group ends with ERROR
    write_error(ROW_COMMAND, 32'h100 | 32'd35);

    // the third bridge from input 4 finds no slot: nothing changes
    request_command(1, 0, COMMAND_FS);
    rounds(BRIDGE_BOUND_ROUNDS);
    read_expect(ENG_EVENTS, 32'h1, 32'h1);
    read_expect(FAIL_LOW, 32'h2, 32'hffff_ffff);
    read_expect(ENG_STATUS, 32'h0001_0100, 32'h00ff_3f00);
    read_ok(group_state_address(1), value);
    if (value[23] !== 1'b1 || value[11:8] !== 4'h0 || value[17] !== 1'b0)
      fail($sformatf("failed bridge: group 1 state %h, want fail set, nothing bridged or pending", value));
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low with an unmasked engine failure");
    irq_expect(IRQ_ENGINE_FAIL, 1, "failed bridge");
    repeat (6)
      @(negedge clk_fab);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high after its status was cleared");
    check_shadow_ports(7, 4);

    // cleared, the group tries again and fails again
    write_ok(FAIL_LOW, 32'h2);
    rounds(BRIDGE_BOUND_ROUNDS);
    read_expect(ENG_STATUS, 32'h0002_0100, 32'h00ff_3f00);
    write_ok(REG_IRQ_MASK, 32'hf);
    write_ok(REG_IRQ_STATUS, 32'hf);
  endtask

  task automatic oam_wait_clear();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_read_quiet(OAM_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 50);
  endtask

  // RUN SELECTION
  // Each run has its own process, so that each is built as its own routine.
  bit test_start = 0;
  bit test_done = 0;
  bit test_known;

  initial begin
    wait (test_start);
    if (test_name == "workload") begin
      void'($urandom(seed));
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "datapath") begin
      void'($urandom(seed));
      test_datapath();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "reset_core") begin
      void'($urandom(seed));
      test_reset_core();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "reset_fab") begin
      void'($urandom(seed));
      test_reset_fab();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "reset_random" && $test$plusargs("seed=")) begin
      void'($urandom(seed));
      test_reset_random();
      test_done = 1;
    end
  end

  // Without +seed, seeds 1 and 2 one after the other
  initial begin
    wait (test_start);
    if (test_name == "reset_random" && !$test$plusargs("seed=")) begin
      for (seed = 1; seed <= 2; seed++) begin
        if (seed > 1)
          bench_state_clear();
        $display("BENCH %s: seed %0d from cycle %0d", test_name, seed, cycle);
        watchdog_restart();
        void'($urandom(seed));
        test_reset_random();
      end
      seed = 2;
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "oam") begin
      void'($urandom(seed));
      test_oam();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "commit") begin
      void'($urandom(seed));
      test_commit();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "protect") begin
      void'($urandom(seed));
      test_protect();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "eng_events") begin
      void'($urandom(seed));
      test_eng_events();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "far_end_irq") begin
      void'($urandom(seed));
      test_far_end_irq();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "oam_polling") begin
      void'($urandom(seed));
      test_oam_polling();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "oam_restart") begin
      void'($urandom(seed));
      test_oam_restart();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "prot_oam_rate") begin
      void'($urandom(seed));
      test_prot_oam_rate();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "prot_oam_start") begin
      void'($urandom(seed));
      test_prot_oam_start();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "strobe_missing") begin
      void'($urandom(seed));
      test_strobe_missing();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "request_command") begin
      void'($urandom(seed));
      test_request_command();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "far_end_words") begin
      void'($urandom(seed));
      test_far_end_words();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "shadow_readback") begin
      void'($urandom(seed));
      test_shadow_readback();
      test_done = 1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "corners") begin
      void'($urandom(seed));
      test_corners();
      test_done = 1;
    end
  end

  task automatic run_test(string name);
    test_known = 0;
    test_known |= (name == "workload");
    test_known |= (name == "datapath");
    test_known |= (name == "reset_core");
    test_known |= (name == "reset_fab");
    test_known |= (name == "reset_random");
    test_known |= (name == "oam");
    test_known |= (name == "commit");
    test_known |= (name == "protect");
    test_known |= (name == "eng_events");
    test_known |= (name == "far_end_irq");
    test_known |= (name == "oam_polling");
    test_known |= (name == "oam_restart");
    test_known |= (name == "prot_oam_rate");
    test_known |= (name == "prot_oam_start");
    test_known |= (name == "strobe_missing");
    test_known |= (name == "request_command");
    test_known |= (name == "far_end_words");
    test_known |= (name == "shadow_readback");
    test_known |= (name == "corners");
    if (!test_known) begin
      fail($sformatf("unknown test %s", name));
      return;
    end
    test_start = 1;
    wait (test_done);
  endtask
