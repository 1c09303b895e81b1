  // PATH OAM UNDER POLLING
  // Client 0 of a port has slot 0 alone and every other slot carries data
  // of another client, so a state access to client 7, which has no slot,
  // is taken at client 0's idle block. The quiet port is loaded in the
  // same way and never polled.
  localparam int POLL_PORT = 4;
  localparam int QUIET_PORT = 5;
  localparam int POLL_CLIENT = 7;
  localparam int POLL_SF_TICKS = 7;  // floor(3.5 x period 2)

  function automatic int polling_client(int s);
    if (s == 0)
      return 0;
    if (s < POLL_CLIENT)
      return s;
    return (s < CAL_SLOTS - 1) ? s + 1 : CAL_SLOTS - 1;
  endfunction

  task automatic polling_setup();
    int ports [2] = '{POLL_PORT, QUIET_PORT};
    oam_wait_clear();
    write_ok(OAM_CV_TICK, 32'd0);
    bip_every = 0;
    foreach (ports[i]) begin
      for (int s = 0; s < CAL_SLOTS; s++)
        set_client(ports[i], s, polling_client(s));
      oam_client[ports[i]][0] = 0;
      oam_reset_client(ports[i], 0);
      cv_every[ports[i]][0] = 1;
      traffic_mode[ports[i]][0] = MODE_OAM;
      write_ok(client_state_address(ports[i], 0, 2), 32'h8000_0002);
    end
    rounds(10);
  endtask

  // The last CV block goes in the round that ends here
  task automatic polling_cv_stop(output longint last_cv);
    round_start();
    traffic_mode[POLL_PORT][0] = MODE_IDLE;
    traffic_mode[QUIET_PORT][0] = MODE_IDLE;
    last_cv = model.round_now;
  endtask

  task automatic polling_cv_restart();
    cv_last[POLL_PORT][0] = 0;
    cv_last[QUIET_PORT][0] = 0;
    traffic_mode[POLL_PORT][0] = MODE_OAM;
    traffic_mode[QUIET_PORT][0] = MODE_OAM;
    rounds(4);
    expect_state(POLL_PORT, 0, -1, -1, 0, "CV back");
    expect_state(QUIET_PORT, 0, -1, -1, 0, "CV back");
  endtask

  // One tick a round since the last CV block, give or take the rounds
  // that the read itself spans, and SF from the seventh tick
  task automatic polled_timer_expect(int p, longint last_cv, string what);
    longint issued, answered;
    int timer;
    logic [63:0] row;
    issued = model.round_now - last_cv;
    read_state(p, 0, row);
    answered = model.round_now - last_cv;
    timer = int'(row[61:48]);
    $display("BENCH %s: %s, port %0d client 0: timer %0d, sf %0b after %0d to %0d rounds without CV", test_name, what,
             p, timer, row[31], issued, answered);
    if (timer + 1 < issued || timer > answered + 2)
      fail($sformatf("%s: port %0d client 0 timer %0d after %0d to %0d rounds without CV", what, p, timer, issued,
                     answered));
    if (issued >= POLL_SF_TICKS + 2 && row[31] !== 1'b1)
      fail($sformatf("%s: port %0d client 0 without SF after %0d rounds without CV (timer %0d)", what, p, issued,
                     timer));
    if (answered <= POLL_SF_TICKS - 3 && row[31] !== 1'b0)
      fail($sformatf("%s: port %0d client 0 with SF after %0d rounds without CV (timer %0d)", what, p, answered,
                     timer));
  endtask

  // Each window of one round holds at most one BIP block with two errors
  task automatic polled_window_expect(int p, string what);
    logic [63:0] row;
    read_state(p, 0, row);
    if (row_errors(row) > 2 || row[30] !== 1'b0)
      fail($sformatf("%s: port %0d client 0 has %0d BIP errors and sd %0b, want at most 2 and no SD", what, p,
                     row_errors(row), row[30]));
  endtask

  task automatic poll_reads(int count);
    logic [31:0] data;
    for (int i = 0; i < count; i++)
      read_ok(client_state_address(POLL_PORT, POLL_CLIENT, 0), data);
  endtask

  task automatic test_oam_polling();
    longint last_cv;

    bring_up();
    traffic_all(MODE_TAGGED);
    polling_setup();
    expect_state(POLL_PORT, 0, -1, -1, 0, "CV every round");
    expect_state(QUIET_PORT, 0, -1, -1, 0, "CV every round");

    // eight reads three rounds apart
    polling_cv_stop(last_cv);
    rounds(1);
    for (int i = 0; i < 8; i++) begin
      poll_reads(1);
      rounds(3);
    end
    polled_timer_expect(POLL_PORT, last_cv, "eight reads three rounds apart");
    polled_timer_expect(QUIET_PORT, last_cv, "port not polled");
    polling_cv_restart();

    // forty reads back to back
    polling_cv_stop(last_cv);
    poll_reads(40);
    polled_timer_expect(POLL_PORT, last_cv, "forty reads back to back");
    polled_timer_expect(QUIET_PORT, last_cv, "port not polled");
    polling_cv_restart();

    // onset of SF under polling, the client read after every second poll
    polling_cv_stop(last_cv);
    while (model.round_now - last_cv < 2 * POLL_SF_TICKS) begin
      poll_reads(2);
      polled_timer_expect(POLL_PORT, last_cv, "SF onset under polling");
    end
    polled_timer_expect(QUIET_PORT, last_cv, "SF onset, port not polled");

    // SD windows of one round under the same polling
    traffic_mode[POLL_PORT][0] = MODE_BIP_IDLE;
    traffic_mode[QUIET_PORT][0] = MODE_BIP_IDLE;
    bip_flip_every[POLL_PORT][0] = 8'h03;
    bip_flip_every[QUIET_PORT][0] = 8'h03;
    write_ok(client_state_address(POLL_PORT, 0, 2), 32'h8000_0000);
    write_ok(client_state_address(QUIET_PORT, 0, 2), 32'h8000_0000);
    write_ok(OAM_SD_THRESHOLD, 32'd2);
    write_ok(OAM_SD_WINDOW, 32'd0);
    rounds(6);
    polled_window_expect(POLL_PORT, "windows of one round");
    for (int i = 0; i < 5; i++) begin
      poll_reads(8);
      polled_window_expect(POLL_PORT, $sformatf("windows of one round after %0d reads back to back", 8 * i + 8));
    end
    polled_window_expect(QUIET_PORT, "windows of one round, port not polled");
    write_ok(OAM_SD_THRESHOLD, 32'd511);
    write_ok(OAM_SD_WINDOW, 32'd20);
    rounds(2);
  endtask


  // RESTART BETWEEN VISITS
  // Clients 0 to 3 of one port have one slot each, slots 16 to 19, and send
  // data without CV, so at OAM_CV_TICK 0 each of their visits adds one tick.
  // The other slots have no client, so an access that lands early in a round
  // is taken at a lookup after the round's tick and before the clients'
  // slots. A restart there leaves the visit of the same round nothing to
  // count, so a read in round Q finds Q - R - 1 ticks after a restart in
  // round R.
  localparam int RESTART_PORT = 6;
  localparam int RESTART_SLOT = 16;
  localparam int RESTART_CLIENTS = 4;
  localparam int RESTART_SPACING = 8;  // rounds
  localparam int RESTART_SF_TICKS = 28;  // floor(3.5 x period 8)

  // An access is taken at the lookup six slots after the block that is
  // sampled at its landing edge, as a sweep of the landing over a round
  // showed. Landings at slots 0 to 4 give lookups of slots 6 to 10, five
  // slots clear of slot 0 and of the clients' slots.
  localparam int LANDING_FIRST = 0;
  localparam int LANDING_LAST = 4;

  // An access that lands in round round_min or later, with its round
  task automatic early_access(bit write, logic [15:0] address, logic [31:0] wdata, longint round_min,
                              output logic [31:0] rdata, output longint round);
    longint m, ahead;
    int slot;
    bit error;
    m = fab_fall_index($realtime + fab_period / 2.0 + 0.2);
    forever begin
      ahead = longint'(model.slot_now) + fall_core_edge(m) - 1 - cycle;
      slot = int'(ahead % CAL_SLOTS);
      round = model.round_now + ahead / CAL_SLOTS;
      if (round >= round_min && slot >= LANDING_FIRST && slot <= LANDING_LAST)
        break;
      m++;
    end
    access_at(m, write, address, wdata, rdata, error);
    if (error)
      fail($sformatf("%s of %h ended with ERROR", write ? "write" : "read", address));
  endtask

  // STATE_HIGH gives the timer and STATE_LOW the SF bit
  task automatic restart_state_expect(int k, longint restarted, longint round_min, int word);
    logic [31:0] data;
    longint round;
    int ticks;
    bit sf;
    early_access(1'b0, client_state_address(RESTART_PORT, k, word), 32'h0, round_min, data, round);
    ticks = int'(round - restarted - 1);
    sf = ticks >= RESTART_SF_TICKS;
    if (word == 1) begin
      $display("BENCH %s: port %0d client %0d timer %0d in round %0d after a restart in round %0d", test_name,
               RESTART_PORT, k, data[29:16], round, restarted);
      if (data[29:16] !== 14'(ticks))
        fail($sformatf("port %0d client %0d timer %0d in round %0d after a restart in round %0d, want %0d",
                       RESTART_PORT, k, data[29:16], round, restarted, ticks));
    end else begin
      $display("BENCH %s: port %0d client %0d sf %0b in round %0d after a restart in round %0d", test_name,
               RESTART_PORT, k, data[31], round, restarted);
      if (data[31] !== sf)
        fail($sformatf("port %0d client %0d sf %0b in round %0d after a restart in round %0d, want %0b",
                       RESTART_PORT, k, data[31], round, restarted, sf));
    end
  endtask

  task automatic test_oam_restart();
    longint restarted [RESTART_CLIENTS];
    longint start;
    logic [31:0] data;

    bring_up();
    traffic_all(MODE_TAGGED);
    oam_wait_clear();
    write_ok(OAM_CV_TICK, 32'd0);
    for (int k = 0; k < RESTART_CLIENTS; k++) begin
      set_client(RESTART_PORT, RESTART_SLOT + k, k);
      write_ok(client_state_address(RESTART_PORT, k, 2), 32'd8);
    end
    rounds(4);

    // restarts of clients 0 to 3, eight rounds apart
    start = model.round_now + 1;
    for (int k = 0; k < RESTART_CLIENTS; k++)
      early_access(1'b1, client_state_address(RESTART_PORT, k, 2), 32'h8000_0008, start + RESTART_SPACING * k,
                   data, restarted[k]);

    // SF comes at the visit of round R + 28, so clients 0 and 2 are read
    // in that round before it and clients 1 and 3 in the round after
    for (int k = 0; k < RESTART_CLIENTS; k++) begin
      restart_state_expect(k, restarted[k], restarted[k] + RESTART_SF_TICKS + k % 2, 0);
      restart_state_expect(k, restarted[k], 0, 1);
    end
    rounds(2);
  endtask


  // PROTECTION-PATH OAM RATES
  // Every marked slot of an idle path sends one APS block a multiframe and
  // one CV block every CV_PERIOD multiframes, at MF_LENGTH 1 too, where a
  // slot has one visit a multiframe
  localparam int RATE_PORT = 2;
  localparam int RATE_GROUP = 9;

  task automatic oam_count_expect(int q, int slots [$], int multiframes, int aps_want, int cv_want, string what);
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
      $display("BENCH %s: %s, port %0d slot %0d sent %0d APS and %0d CV blocks in %0d multiframes", test_name, what,
               q, slots[i], aps, cv, multiframes);
      if (aps < aps_want - 1 || aps > aps_want + 1 || cv < cv_want - 1 || cv > cv_want + 1)
        fail($sformatf("%s: port %0d slot %0d sent %0d APS and %0d CV blocks in %0d multiframes, want %0d and %0d",
                       what, q, slots[i], aps, cv, multiframes, aps_want, cv_want));
    end
  endtask

  task automatic test_prot_oam_rate();
    int slots [$];
    bring_up();
    engine_ready();
    traffic_all(MODE_TAGGED);
    slots = '{4, 13};
    foreach (slots[i]) begin
      model.set_protection(RATE_PORT, slots[i], RATE_GROUP);
      write_ok(prot_slot_address(RATE_PORT, slots[i]), 32'h1_0000 | 32'(RATE_GROUP));
    end
    rounds(4);

    // MF_LENGTH 1: APS and CV alternate at CV_PERIOD 1 and 2
    oam_count_expect(RATE_PORT, slots, 48, 24, 24, "MF_LENGTH 1, CV_PERIOD 1");
    write_ok(CV_PERIOD, 32'd2);
    rounds(4);
    oam_count_expect(RATE_PORT, slots, 48, 24, 24, "MF_LENGTH 1, CV_PERIOD 2");
    write_ok(CV_PERIOD, 32'd3);
    rounds(6);
    oam_count_expect(RATE_PORT, slots, 48, 32, 16, "MF_LENGTH 1, CV_PERIOD 3");
    write_ok(CV_PERIOD, 32'd1);

    // longer multiframes keep one of each
    set_multiframe(2);
    oam_count_expect(RATE_PORT, slots, 48, 48, 48, "MF_LENGTH 2, CV_PERIOD 1");
    set_multiframe(4);
    oam_count_expect(RATE_PORT, slots, 24, 24, 24, "MF_LENGTH 4, CV_PERIOD 1");
    write_ok(CV_PERIOD, 32'd3);
    oam_count_expect(RATE_PORT, slots, 24, 24, 8, "MF_LENGTH 4, CV_PERIOD 3");
    write_ok(CV_PERIOD, 32'd1);
    set_multiframe(1);
  endtask


  // PROTECTION-PATH OAM AT A MULTIFRAME START
  // Slots 9 to 15 of one egress port are marked and fed with data, so their
  // due flags stay set. The feed turns idle so that slot 9 + k first sends
  // OAM in cycle u + k, k = 0 to 6, where u is a multiframe start. A start
  // is first seen by the block that leaves in u + 5, so for k up to 4 that
  // block is the old multiframe's and the new one follows.
  localparam int START_PORT = 3;
  localparam int START_INPUT = 2;
  localparam int START_FIRST = 9;
  localparam int START_SLOTS = 7;
  localparam int START_GROUP = 9;
  localparam int START_SEEN = 5;

  function automatic string block_kind(block_t block);
    if (is_idle(block))
      return "idle";
    if (is_oam(block) && block_byte(block, 1) === OAM_APS)
      return "APS";
    if (is_oam(block) && block_byte(block, 1) === OAM_CV)
      return "CV";
    return "data";
  endfunction

  task automatic test_prot_oam_start();
    psw_maps maps;
    longint last_round;
    int t, first, aps, cv;
    string kinds;
    block_t blocks [$];
    longint visit_rounds [$];

    bring_up();
    engine_ready();
    traffic_all(MODE_TAGGED);
    set_multiframe(8);

    // feeds first, so no marked slot has sent OAM before
    maps = new(MAX_SLOTS);
    for (t = START_FIRST; t < START_FIRST + START_SLOTS; t++)
      maps.connect(START_INPUT, t, START_PORT, t, maps.find_slot(START_INPUT, t, START_PORT, 2));
    program_maps(maps, "feeds of the marked slots");
    wait_commit_effect();
    for (t = START_FIRST; t < START_FIRST + START_SLOTS; t++) begin
      model.set_protection(START_PORT, t, START_GROUP);
      write_ok(prot_slot_address(START_PORT, t), 32'h1_0000 | 32'(START_GROUP));
    end
    rounds(2 * mf_rounds);

    // idle from slot 9 of the round 60 cycles ahead of u, which meets the
    // egress 51 cycles later
    while (!(model.multiframe_round == mf_rounds - 3 && model.slot_now == 3))
      @(negedge clk_core);
    last_round = model.round_now + 2;
    for (t = START_FIRST; t < START_FIRST + START_SLOTS; t++)
      traffic_mode[START_INPUT][t] = MODE_IDLE;
    watch_start(START_PORT);
    rounds(14);
    watch_on = 0;

    for (int k = 0; k < START_SLOTS; k++) begin
      t = START_FIRST + k;
      watched_slot(t, blocks, visit_rounds);
      first = -1;
      for (int i = 0; i < blocks.size() && first < 0; i++)
        if (block_kind(blocks[i]) != "data")
          first = i;
      if (first < 0 || first + 9 > blocks.size()) begin
        fail($sformatf("bench: slot %0d of port %0d watched for %0d visits, first without data %0d", t, START_PORT,
                       blocks.size(), first));
        continue;
      end
      if (visit_rounds[first] != last_round)
        fail($sformatf("bench: slot %0d first idle in lookup round %0d, want %0d", t, visit_rounds[first],
                       last_round));
      kinds = "";
      for (int i = first; i < first + 9; i++)
        kinds = {kinds, " ", block_kind(blocks[i])};
      $display("BENCH %s: k = %0d, slot %0d from u + %0d:%s", test_name, k, t, k, kinds);

      // the block at u + k, then one APS and one CV block for the multiframe from u
      if (block_kind(blocks[first]) != "APS")
        fail($sformatf("k = %0d: slot %0d sent %s at u + %0d, want APS", k, t, block_kind(blocks[first]), k));
      aps = 0;
      cv = 0;
      for (int i = first + ((k < START_SEEN) ? 1 : 0); i < first + ((k < START_SEEN) ? 9 : 8); i++) begin
        aps += (block_kind(blocks[i]) == "APS");
        cv += (block_kind(blocks[i]) == "CV");
      end
      if (aps != 1 || cv != 1)
        fail($sformatf("k = %0d: slot %0d sent %0d APS and %0d CV blocks for the multiframe that starts at u (%s), want one of each",
                       k, t, aps, cv, kinds));
    end
    rounds(2);
  endtask


  // STROBE_MISSING WITHOUT A STROBE
  // Every multiframe start without its strobe sets IRQ_STATUS bit 1, from
  // power-up without any strobe and after a core reset with the strobe gone
  localparam int STROBE_NEVER = 1_000_000;

  task automatic strobe_missing_expect(string what);
    logic [31:0] status;
    read_ok(REG_IRQ_STATUS, status);
    if (status[IRQ_STROBE_MISSING] !== 1'b1 || status[IRQ_STROBE_ERROR] !== 1'b0)
      fail($sformatf("%s: IRQ_STATUS %h, want STROBE_MISSING set and STROBE_ERROR clear", what, status));
    write_ok(REG_IRQ_STATUS, 32'(1) << IRQ_STROBE_MISSING);
    rounds(8 + 4);
    read_ok(REG_IRQ_STATUS, status);
    if (status[IRQ_STROBE_MISSING] !== 1'b1)
      fail($sformatf("%s: IRQ_STATUS %h a multiframe after the clear, want STROBE_MISSING set", what, status));
  endtask

  task automatic test_strobe_missing();
    logic [31:0] status;

    // power-up, with the only strobe inside the reset
    strobes_to_skip = STROBE_NEVER;
    bring_up();
    rounds(4 * 8);
    strobe_missing_expect("no strobe since power-up");

    // strobes start: the first realigns without STROBE_ERROR
    strobes_to_skip = 0;
    rounds(4);
    write_ok(REG_IRQ_STATUS, 32'hf);
    rounds(4);
    read_expect(REG_IRQ_STATUS, 32'h0, 32'hf);

    // the strobe stops, then a core reset of 640 ps
    strobes_to_skip = STROBE_NEVER;
    rounds(4);
    irq_expect(IRQ_STROBE_MISSING, 1, "strobe stopped");
    core_reset_pulse();
    wait_core_ready();
    rounds(4 * 8);
    strobe_missing_expect("no strobe after a core reset");

    // strobes again, on a multiframe of one round
    restore_multiframe();
    strobes_to_skip = 0;
    rounds(4);
    write_ok(REG_IRQ_STATUS, 32'hf);
    rounds(4);
    read_ok(REG_IRQ_STATUS, status);
    if (status[3:0] !== 4'h0)
      fail($sformatf("strobes back after a core reset: IRQ_STATUS %h, want 0", status));
  endtask


  // REQUEST_COMMAND READ-BACK
  // The last command written, never a REQUEST_WORD read, and 0 after every
  // core reset from any power-up state
  task automatic test_request_command();
    bring_up();
    engine_ready();
    read_expect(REQUEST_COMMAND, 32'h0, 32'hffff_ffff);

    // a REQUEST_WORD read between the command and its read-back
    write_ok(REQUEST_COMMAND, 32'h0002_0500);
    read_expect(REQUEST_COMMAND, 32'h0002_0500, 32'hffff_ffff);
    read_expect(request_word_address(42, 3), 32'h0, 32'hffff_ffff);
    read_expect(REQUEST_COMMAND, 32'h0002_0500, 32'hffff_ffff);
    read_expect(request_word_address(0, 1), 32'h0000_0800, 32'h0000_0c00);
    write_ok(REQUEST_COMMAND, 32'h0003_0D2A);
    read_expect(request_word_address(7, 0), 32'h0, 32'hffff_ffff);
    read_expect(request_word_address(63, 2), 32'h0, 32'hffff_ffff);
    read_expect(REQUEST_COMMAND, 32'h0003_0D2A, 32'hffff_ffff);
    read_expect(request_word_address(42, 3), 32'h0000_0c00, 32'h0000_0c00);
    write_ok(REQUEST_COMMAND, 32'h0001_0E05);
    read_expect(request_word_address(5, 3), 32'h0004_0000, 32'h0004_0000);
    read_expect(REQUEST_COMMAND, 32'h0001_0E05, 32'hffff_ffff);

    // a core reset of 640 ps after a REQUEST_WORD read
    read_expect(request_word_address(42, 3), 32'h0000_0c00, 32'h0000_0c00);
    core_reset_pulse();
    wait_core_ready();
    engine_ready();
    read_expect(REQUEST_COMMAND, 32'h0, 32'hffff_ffff);
    read_expect(request_word_address(42, 3), 32'h0, 32'hffff_ffff);
    restore_multiframe();
    rounds(2);
  endtask


  // FAR-END APS WORDS
  // With N = 3, the far end counts LO and SF-P on member 0 and FS, SF, SD,
  // MS and WTR on members 1 to 3. Any other switching request is invalid,
  // and every other word is ignored, SD on member 0 among them, which is
  // what this block sends for its own SD-P.
  localparam int FAR_WORD_ROUNDS = 1500 / CAL_SLOTS;

  task automatic far_end_word_expect(logic [7:0] request_byte, bit invalid);
    logic [31:0] events, status, state;
    string what;
    what = $sformatf("far-end request byte %h", request_byte);
    far_end_aps(0, int'(request_byte[7:4]), int'(request_byte[3:0]), 0);
    rounds(2 * SWEEP_ROUNDS);
    read_expect(request_word_address(0, 3), {request_byte, 24'h0}, 32'hff00_0000);
    write_ok(ENG_EVENTS, 32'h2);
    write_ok(REG_IRQ_STATUS, 32'h1f);
    rounds(FAR_WORD_ROUNDS);
    read_ok(ENG_EVENTS, events);
    read_ok(REG_IRQ_STATUS, status);
    if (events[1] !== invalid || status[IRQ_FAR_END] !== invalid || ahb_irq !== invalid)
      fail($sformatf("%s: ENG_EVENTS %h, IRQ_STATUS %h and ahb_irq %b, want bit 1, FAR_END and ahb_irq %0b", what,
                     events, status, ahb_irq, invalid));
    read_ok(group_state_address(0), state);
    if (state[17:0] !== 18'h0)
      fail($sformatf("%s: group 0 state %h, want no request, bridge or selector", what, state));
  endtask

  task automatic test_far_end_words();
    logic [31:0] state;
    int polls;
    logic [7:0] ignored [$];
    logic [7:0] invalid [$];

    bring_up();
    engine_ready();
    traffic_all(MODE_TAGGED);
    protect_setup();
    for (int s = 0; s < CAL_SLOTS; s++)
      if (client_table[2][s] == 0) begin
        oam_client[2][s] = 0;
        traffic_mode[2][s] = MODE_OAM;
      end
    oam_reset_client(2, 0);

    // SD-P: CV every round and BIP errors over the threshold
    write_ok(OAM_CV_TICK, 32'd0);
    write_ok(OAM_SD_THRESHOLD, 32'd2);
    write_ok(OAM_SD_WINDOW, 32'd1);
    cv_every[2][0] = 1;
    bip_every = 6;
    write_ok(client_state_address(2, 0, 2), 32'h8000_0002);
    rounds(6);
    bip_flip_every[2][0] = 8'h0f;
    polls = 0;
    do begin
      read_ok(group_state_address(0), state);
      polls++;
    end while (state[7:0] !== 8'h90 && polls < 200);
    if (state[7:0] !== 8'h90)
      fail($sformatf("SD-P on the protection path: group 0 state %h, want request byte 90", state));

    // the errors end and the CV check is off: no request
    bip_flip_every[2][0] = 8'h00;
    write_ok(client_state_address(2, 0, 2), 32'h0);
    polls = 0;
    do begin
      read_ok(group_state_address(0), state);
      polls++;
    end while (state[15:0] !== 16'h0 && polls < 200);
    if (state[15:0] !== 16'h0)
      fail($sformatf("SD-P cleared: group 0 state %h, want 0", state));
    bip_every = 0;
    write_ok(OAM_SD_THRESHOLD, 32'd511);
    write_ok(REG_IRQ_MASK, 32'h1f);

    // SD on member 0 first, as this block's own SD-P comes back
    ignored = '{8'h90, 8'h00, 8'h40, 8'h21, 8'h23, 8'hf0, 8'he0, 8'hc1, 8'h30};
    invalid = '{8'h94, 8'hf1, 8'he2, 8'hd0, 8'hb0, 8'h70, 8'h50, 8'hd5, 8'hbf, 8'h9f};
    foreach (ignored[i])
      far_end_word_expect(ignored[i], 1'b0);
    foreach (invalid[i])
      far_end_word_expect(invalid[i], 1'b1);
    far_end_word_expect(8'h90, 1'b0);

    far_end_aps(0, 0, 0, 0);
    rounds(2 * SWEEP_ROUNDS);
    write_ok(ENG_EVENTS, 32'h7);
    write_ok(REG_IRQ_STATUS, 32'h1f);
    write_ok(REG_IRQ_MASK, 32'hf);
    for (int s = 0; s < CAL_SLOTS; s++)
      if (client_table[2][s] == 0)
        traffic_mode[2][s] = MODE_TAGGED;

    // The model drops a protection slot one cycle after the next part's
    // reset, while the egress may still send its OAM then, so the slots are
    // released here first
    foreach (groups[0].prot_slots[i]) begin
      write_ok(prot_slot_address(groups[0].prot_port, groups[0].prot_slots[i]), 32'h0);
      model.clear_protection_slot(groups[0].prot_port, groups[0].prot_slots[i]);
    end
    rounds(2);
  endtask


  // SHADOW READ-BACK
  // Every shadow word of every map, port and internal slot is written and
  // read back twice, the second pass with the complement of the first, so
  // each flop is seen at 0 and at 1. Neighbouring words take opposite
  // values to show a write that lands on the wrong slot. Ingress and egress
  // entries stay below 20, so the pair is 15 and 16.
  localparam string MAP_NAMES [3] = '{"ingress", "space", "egress"};

  function automatic logic [31:0] readback_value(int map, int port, int k, int pass);
    bit high;
    high = ((port + k + pass) % 2) == 1;
    if (map == 1)
      return high ? 32'hA : 32'h5;
    return high ? 32'd16 : 32'd15;
  endfunction

  task automatic test_shadow_readback();
    logic [31:0] value, want;
    longint start;

    bring_up();
    rounds(2);
    start = cycle;
    hold_acquire();

    for (int pass = 0; pass < 2; pass++) begin
      for (int map = 0; map < 3; map++)
        for (int port = 0; port < PORTS; port++)
          for (int k = 0; k < MAX_SLOTS; k++)
            shadow_write(map, port, k, readback_value(map, port, k, pass));

      for (int map = 0; map < 3; map++)
        for (int port = 0; port < PORTS; port++)
          for (int k = 0; k < MAX_SLOTS; k++) begin
            read_ok(map_address(SHADOW_BASE, map, port, k), value);
            want = readback_value(map, port, k, pass);
            if (value !== want)
              fail($sformatf("shadow read-back pass %0d: %s map port %0d slot %0d reads %h, want %h", pass,
                             MAP_NAMES[map], port, k, value, want));
          end
    end

    write_ok(REG_CONTROL, 32'h0);
    $display("BENCH %s: shadow read-back of %0d words twice in %0d cycles", test_name, 3 * PORTS * MAX_SLOTS,
             cycle - start);
    rounds(2);
  endtask


  // CORNER RUN
  // The tests above in one simulation, request_command first so that its
  // core reset is the first one after a random power-up state. A bring-up
  // resets the block but not the bench, so the bench's own state goes back
  // to its start values before every later test.
  string corner_order [$] = '{"request_command", "oam_polling", "oam_restart", "prot_oam_rate", "prot_oam_start",
                              "strobe_missing", "far_end_words", "shadow_readback"};

  function automatic void bench_state_clear();
    core_reset_bench();
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < CAL_SLOTS; s++) begin
        oam_client[p][s] = 0;
        oam_reset_client(p, s);
      end
    bip_every = 0;
    strobes_to_skip = 0;
    strobe_extra = 0;
    strobe_stuck = 0;
    watch_on = 0;
    measuring = 0;
    for (int g = 0; g < 64; g++) begin
      groups[g].count = 0;
      groups[g].prot_slots = {};
    end
  endfunction

  // +corners=NAME,NAME picks the tests and their order
  function automatic void corner_pick();
    string list, name;
    if (!$value$plusargs("corners=%s", list))
      return;
    corner_order = {};
    name = "";
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (name != "")
          corner_order.push_back(name);
        name = "";
      end else
        name = {name, string'(list[i])};
  endfunction

  task automatic test_corners();
    int errors_before;
    corner_pick();
    foreach (corner_order[i]) begin
      if (i > 0)
        bench_state_clear();
      watchdog_restart();
      errors_before = errors + model.errors;
      $display("BENCH %s: %s from cycle %0d", test_name, corner_order[i], cycle);
      case (corner_order[i])
        "request_command": test_request_command();
        "oam_polling": test_oam_polling();
        "oam_restart": test_oam_restart();
        "prot_oam_rate": test_prot_oam_rate();
        "prot_oam_start": test_prot_oam_start();
        "strobe_missing": test_strobe_missing();
        "far_end_words": test_far_end_words();
        "shadow_readback": test_shadow_readback();
        default: fail($sformatf("unknown corner test %s", corner_order[i]));
      endcase
      $display("BENCH %s: %s done at cycle %0d, %0d errors", test_name, corner_order[i], cycle,
               errors + model.errors - errors_before);
    end
  endtask
