  // ENGINE EVENTS AND THE FAR-END INTERRUPT
  localparam int KIND_FAIL = 0;
  localparam int KIND_FAR_END = 1;
  localparam int KIND_NO_MEMBER = 2;
  localparam int FAIL_GROUP = 5;
  localparam int NO_MEMBER_PORT = 6;
  localparam int NO_MEMBER_SLOT = 10;
  localparam int NO_MEMBER_CLIENT = 7;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_FAIL: return "failed step";
      KIND_FAR_END: return "invalid far-end word";
      default: return "OAM event without a member entry";
    endcase
  endfunction

  // ACCESS TIMING
  // The crossing starts an access on the second rising edge of clk_fab after
  // its address phase, and the core takes it at its next rising edge of
  // clk_core and a fixed number of cycles later. The bench counts time in
  // those core edges, so an access whose address phase starts on a chosen
  // falling edge of clk_fab lands in a known core cycle, up to one constant
  // per register. A scan over every phase of the two clocks showed that
  // reads and writes of ENG_EVENTS and IRQ_STATUS follow this count. The
  // clocks never have edges closer than 10 ps, so the count is exact.
  localparam int CROSS_FAB_EDGES = 2;

  // write effect in core edges after the access reaches the core
  localparam int CONTROL_WRITE_EDGES = 2;
  localparam int ENGINE_WRITE_EDGES = 4;

  function automatic longint core_edge_after(realtime t);
    return longint'($floor((t - core_period / 2.0) / core_period)) + 1;
  endfunction

  function automatic realtime core_edge_time(longint x);
    return core_period / 2.0 + core_period * real'(x);
  endfunction

  function automatic longint core_now();
    return core_edge_after($realtime);
  endfunction

  function automatic realtime fab_fall(longint m);
    return fab_phase + fab_period * real'(m);
  endfunction

  function automatic longint fab_fall_index(realtime t);
    return longint'($ceil((t - fab_phase) / fab_period));
  endfunction

  function automatic longint fall_core_edge(longint m);
    return core_edge_after(fab_fall(m) + fab_period / 2.0 + real'(CROSS_FAB_EDGES) * fab_period);
  endfunction

  // Falling edge of clk_fab whose access lands at core edge x, or -1 where
  // the edges step over it
  function automatic longint fall_for_edge(longint x);
    longint m;
    m = fab_fall_index($realtime + fab_period / 2.0);
    while (fall_core_edge(m) < x)
      m++;
    return (fall_core_edge(m) == x) ? m : -1;
  endfunction

  task automatic wait_core_edge(longint x);
    while (core_now() < x)
      @(negedge clk_core);
  endtask

  // One access whose address phase starts on falling edge m
  task automatic access_at(longint m, bit write, logic [15:0] address, logic [31:0] wdata,
                           output logic [31:0] rdata, output bit error);
    int ticket;
    if (ahb_completed != ahb_issued || $realtime > fab_fall(m) - fab_period / 2.0) begin
      fail($sformatf("bench: access to %h could not start on its edge", address));
      error = 1'b1;
      rdata = 'x;
      return;
    end
    #(fab_fall(m) - fab_period / 2.0 + 0.1 - $realtime);
    ticket = ahb_post(write, address, wdata);
    ahb_wait(ticket, rdata, error);
  endtask

  // The next access the master can start, with the core edge it lands at
  task automatic access_next(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                             output longint landed);
    longint m;
    bit error;
    m = fab_fall_index($realtime + fab_period / 2.0 + 0.2);
    landed = fall_core_edge(m);
    access_at(m, write, address, wdata, rdata, error);
    if (error)
      fail($sformatf("%s of %h ended with ERROR", write ? "write" : "read", address));
  endtask

  // EVENT TRAINS
  // Each kind of engine event is made to repeat at times the bench can
  // predict. An invalid far-end word is found at every visit of its group,
  // once a sweep of 512 cycles. A failed step repeats at the group's next
  // visit once its fail bit is cleared, so the bench clears it after each
  // event and measures the period, which includes the step. An OAM event for
  // a client without a member entry follows each APS change that the bench
  // sends, on a grid of 40 cycles that keeps both the calendar and the
  // engine's frame of eight cycles in phase.
  // An instance is named by the first core edge at which a read of the
  // watched register sees its bit.
  int ev_kind;
  logic [15:0] ev_address;  // watched register
  int ev_bit;
  longint ev_base;  // trains that run alone: first instance
  longint ev_period;
  longint ev_next;  // failed steps: next instance to use
  longint ev_grid;  // APS changes: a due time on the grid
  longint ev_offset;  // APS changes: from the due time to the instance
  int ev_last_kept;  // last edge at which the bit survived its clear
  longint far_end_edge;  // an edge at which FAR_END is set
  logic [15:0] ev_aps;
  localparam int EVENT_LEAD = 170;
  localparam int APS_GRID = 40;

  function automatic logic [31:0] kind_event_bit(int kind);
    return 32'(1) << kind;
  endfunction

  function automatic logic [31:0] kind_irq_bit(int kind);
    case (kind)
      KIND_FAIL: return 32'(1) << IRQ_ENGINE_FAIL;
      KIND_FAR_END: return 32'(1) << IRQ_FAR_END;
      default: return 32'h0;
    endcase
  endfunction

  // APS block due at core edge due, in the client's slot of that round
  task automatic aps_change_at(longint due);
    wait_core_edge(due);
    ev_aps = (ev_aps == 16'h1111) ? 16'h2222 : 16'h1111;
    aps_send[NO_MEMBER_PORT][NO_MEMBER_CLIENT] = ev_aps;
    aps_pending[NO_MEMBER_PORT][NO_MEMBER_CLIENT] = 1;
  endtask

  // The next instance that leaves lead core cycles from now. APS changes take
  // the first grid point from which an access can land delta edges from the
  // instance, since the grid and the fabric clock share a period of 200 cycles.
  task automatic instance_start(int lead, int delta, output longint seen);
    longint due;
    longint j;
    case (ev_kind)
      KIND_FAR_END: begin
        j = (core_now() + lead - ev_base + ev_period - 1) / ev_period;
        seen = ev_base + j * ev_period;
      end
      KIND_FAIL: begin
        seen = ev_base + ev_next * ev_period;
        ev_next++;
        if (seen - lead < core_now())
          fail($sformatf("bench: failed step at core edge %0d came before the bench was ready", seen));
      end
      default: begin
        due = grid_after(lead - ev_offset);
        for (int skip = 0; skip < 5; skip++)
          if (fall_for_edge(due + skip * APS_GRID + ev_offset + delta) >= 0) begin
            due += skip * APS_GRID;
            break;
          end
        seen = due + ev_offset;
        fork
          aps_change_at(due);
        join_none
      end
    endcase
  endtask

  // After the instance: a failed group may try again
  task automatic instance_end(longint seen);
    logic [31:0] unused;
    longint landed;
    wait_core_edge(seen + 2);
    if (ev_kind == KIND_FAIL)
      access_next(1'b1, FAIL_LOW, 32'(1) << FAIL_GROUP, unused, landed);
  endtask

  // Polls the watched register until the kind's next event shows, and gives
  // the last core edge of a read that missed it and the first that saw it
  task automatic poll_event(bit clear_first, output longint missed, output longint seen);
    logic [31:0] data;
    longint landed;
    int polls;
    missed = core_now();
    // a write lands at another constant than a read, so its bound is kept loose
    if (clear_first) begin
      access_next(1'b1, ev_address, 32'(1) << ev_bit, data, landed);
      missed = landed - 16;
    end
    seen = -1;
    polls = 0;
    while (seen < 0 && polls < 60) begin
      access_next(1'b0, ev_address, 32'h0, data, landed);
      if (data[ev_bit] === 1'b1)
        seen = landed;
      else
        missed = landed;
      polls++;
    end
    if (seen < 0)
      fail($sformatf("%s: no event within %0d polls", kind_name(ev_kind), polls));
  endtask

  // Grid point of the APS changes that leaves lead core cycles
  function automatic longint grid_after(longint lead);
    return ev_grid + ((core_now() + lead - ev_grid + APS_GRID - 1) / APS_GRID) * APS_GRID;
  endfunction

  // Finds where the train stands: polls bound a few instances, then one read
  // an instance narrows the first edge that sees it to a single edge. Edges
  // are counted from instance 0 for trains that run alone, and from the due
  // time for APS changes.
  task automatic locate_train(int instances);
    longint missed [$];
    longint seen [$];
    longint m, s, due, origin, span;
    longint low, high, target, landed, found, pick;
    logic [31:0] data;
    bit error;
    int tries;
    for (int n = 0; n < instances; n++) begin
      if (ev_kind == KIND_NO_MEMBER) begin
        access_next(1'b1, ev_address, 32'(1) << ev_bit, data, landed);
        due = grid_after(10);
        fork
          aps_change_at(due);
        join_none
        poll_event(0, m, s);
        missed.push_back(m - due);
        seen.push_back(s - due);
      end else begin
        poll_event(1, m, s);
        missed.push_back(m);
        seen.push_back(s);
        if (ev_kind == KIND_FAIL)
          access_next(1'b1, FAIL_LOW, 32'(1) << FAIL_GROUP, data, landed);
      end
      if (s < 0)
        return;
    end

    // failed steps repeat in whole frames of eight cycles
    span = seen[instances - 1] - seen[0];
    if (ev_kind == KIND_FAIL) begin
      ev_period = 8 * ((span / longint'(instances - 1) + 4) / 8);
      $display("BENCH %s: failed steps every %0d cycles", test_name, ev_period);
    end
    if (ev_kind == KIND_FAR_END && (span - 512 * (instances - 1) > 40 || span - 512 * (instances - 1) < -40))
      fail($sformatf("invalid far-end word: decisions %0d cycles apart over %0d visits, want one a sweep of 512",
                     span, instances - 1));

    // bounds common to every polled instance
    low = missed[0];
    high = seen[0];
    for (int n = 1; n < instances; n++) begin
      origin = (ev_kind == KIND_NO_MEMBER) ? 0 : n * ev_period;
      if (missed[n] - origin > low)
        low = missed[n] - origin;
      if (seen[n] - origin < high)
        high = seen[n] - origin;
    end
    if (low >= high) begin
      fail($sformatf("%s: polled instances do not repeat (bounds %0d to %0d)", kind_name(ev_kind), low, high));
      return;
    end

    // one read an instance, at an edge between the bounds
    ev_next = instances;
    tries = 0;
    while (high - low > 1 && tries < 80) begin
      tries++;
      if (ev_kind == KIND_FAIL) begin
        origin = ev_next * ev_period;
        ev_next++;
      end else if (ev_kind == KIND_FAR_END) begin
        origin = ((core_now() + EVENT_LEAD - low + ev_period - 1) / ev_period) * ev_period;
      end else begin
        origin = grid_after(EVENT_LEAD - low);
      end
      found = -1;
      pick = -1;
      for (int skip = 0; skip < ((ev_kind == KIND_NO_MEMBER) ? 5 : 1) && found < 0; skip++)
        for (target = low + 1; target < high; target++) begin
          m = fall_for_edge(origin + skip * APS_GRID + target);
          if (m >= 0 && (found < 0 || (target - (low + high) / 2) ** 2 < (found - (low + high) / 2) ** 2)) begin
            found = target;
            pick = m;
            due = origin + skip * APS_GRID;
          end
        end
      if (ev_kind == KIND_NO_MEMBER && found >= 0) begin
        origin = due;
        fork
          aps_change_at(origin);
        join_none
      end
      access_next(1'b1, ev_address, 32'(1) << ev_bit, data, landed);
      if (found >= 0) begin
        access_at(pick, 1'b0, ev_address, 32'h0, data, error);
        if (model.verbose)
          $display("[bench] %s: read at %0d edges from %0d (phase %0d) gives %h, bounds %0d to %0d", kind_name(ev_kind),
                   found, origin, pick % 8, data, low, high);
        if (error)
          fail($sformatf("read of %h ended with ERROR", ev_address));
        else if (data[ev_bit] === 1'b1)
          high = found;
        else
          low = found;
      end
      wait_core_edge(origin + high + 2);
      if (ev_kind == KIND_FAIL)
        access_next(1'b1, FAIL_LOW, 32'(1) << FAIL_GROUP, data, landed);
    end
    if (high - low > 1)
      fail($sformatf("%s: instance not narrowed to one edge (%0d to %0d)", kind_name(ev_kind), low, high));
    if (ev_kind == KIND_NO_MEMBER)
      ev_offset = high;
    else
      ev_base = high;
    $display("BENCH %s: %s located after %0d reads, cycle %0d", test_name, kind_name(ev_kind), tries, cycle);
  endtask

  // One write of data at delta core edges from the instance, with the
  // registers read before and after. Gives the event's own bit as read after.
  task automatic event_trial(logic [31:0] data, int delta, output bit kept, output bit done);
    longint seen, m, landed;
    logic [15:0] other;
    logic [31:0] read_before, read_after, other_after, unused, own, own_irq;
    bit error;
    own = 32'(1) << ev_bit;
    other = (ev_address == ENG_EVENTS) ? REG_IRQ_STATUS : ENG_EVENTS;
    own_irq = (ev_address == ENG_EVENTS) ? kind_irq_bit(ev_kind) : kind_event_bit(ev_kind);
    done = 0;
    kept = 0;
    instance_start(EVENT_LEAD, delta, seen);

    // the event's bits clear in both registers ahead of it
    access_next(1'b1, ev_address, own, unused, landed);
    if (own_irq != 0)
      access_next(1'b1, other, own_irq, unused, landed);
    access_next(1'b0, ev_address, 32'h0, read_before, landed);
    m = fall_for_edge(seen + delta);
    if (m < 0) begin
      instance_end(seen);
      return;
    end
    access_at(m, 1'b1, ev_address, data, unused, error);
    if (error)
      fail($sformatf("%s: write %h to %h ended with ERROR", kind_name(ev_kind), data, ev_address));
    wait_core_edge(seen + 1);
    access_next(1'b0, ev_address, 32'h0, read_after, landed);
    access_next(1'b0, other, 32'h0, other_after, landed);
    done = 1;
    kept = read_after[ev_bit];
    if (model.verbose)
      $display("[bench] %s: write %h at %0d edges from %0d (falling edge %0d, phase %0d): %h before, %h after",
               kind_name(ev_kind), data, delta, seen, m, m % 8, read_before, read_after);

    // the event's bit is checked by the caller where the data clears it
    if (!data[ev_bit] && read_after[ev_bit] !== 1'b1)
      fail($sformatf("%s: write %h to %h at %0d edges from the event left bit %0d clear (%h)", kind_name(ev_kind),
                     data, ev_address, delta, ev_bit, read_after));
    if (((read_after ^ (read_before & ~data)) & ~own & ((ev_address == ENG_EVENTS) ? 32'h7 : 32'h1f)) != 0)
      fail($sformatf("%s: write %h to %h at %0d edges: other bits %h before, %h after", kind_name(ev_kind), data,
                     ev_address, delta, read_before, read_after));
    if (ev_address == ENG_EVENTS && read_after[31:3] !== '0)
      fail($sformatf("ENG_EVENTS reads %h, bits 31:3 set", read_after));
    if (own_irq != 0 && (other_after & own_irq) == 0)
      fail($sformatf("%s: %h reads %h after the event, want bit %h", kind_name(ev_kind), other, other_after, own_irq));
    if (other == REG_IRQ_STATUS && (other_after & ~own_irq & 32'h14) != 0)
      fail($sformatf("%s: IRQ_STATUS reads %h, an interrupt of another event", kind_name(ev_kind), other_after));
    instance_end(seen);
  endtask

  // Writes of each data value over a window of edges around the instance.
  // The value that clears the event's own bit is searched first for the last
  // edge at which the bit survives it: the event's cycle is that edge by the
  // specification and the next by the fault of release 1.2, so a window from
  // one edge before to two after holds it in either case, for every value.
  task automatic event_sweep(logic [31:0] values [$], logic [31:0] clearing, string label);
    int low, high, middle, last_kept;
    bit kept, done;
    int pending_data [$];
    int pending_delta [$];
    bit outcome [int];
    int tries;

    // last edge at which the bit survives its own clear
    low = -30;
    high = 14;
    tries = 0;
    do begin
      event_trial(clearing, low, kept, done);
      tries++;
    end while (!done && tries < 40);
    if (!kept)
      fail($sformatf("%s: bit cleared by a write %0d edges ahead of the event", label, -low));
    tries = 0;
    do begin
      event_trial(clearing, high, kept, done);
      tries++;
    end while (!done && tries < 40);
    if (kept)
      fail($sformatf("%s: bit kept by a write %0d edges after the event", label, high));
    tries = 0;
    while (high - low > 1 && tries < 60) begin
      middle = (low + high) / 2;
      event_trial(clearing, middle, kept, done);
      tries++;
      if (!done) begin
        // the clocks step over that edge in this instance, so try a neighbour
        event_trial(clearing, middle + 1 < high ? middle + 1 : middle - 1, kept, done);
        if (!done)
          continue;
        middle = (middle + 1 < high) ? middle + 1 : middle - 1;
      end
      if (kept)
        low = middle;
      else
        high = middle;
    end
    last_kept = low;
    ev_last_kept = last_kept;

    // every value at every edge of the window
    foreach (values[i])
      for (int delta = last_kept - 1; delta <= last_kept + 2; delta++) begin
        pending_data.push_back(int'(values[i]));
        pending_delta.push_back(delta);
      end
    tries = 0;
    while (pending_data.size() > 0 && tries < 400) begin
      longint seen;
      int pick;
      tries++;
      // take the first entry whose edge the clocks reach in the coming instance
      pick = -1;
      for (int skip = 0; skip < ((ev_kind == KIND_NO_MEMBER) ? 5 : 1) && pick < 0; skip++) begin
        longint probe_seen;
        longint j;
        case (ev_kind)
          KIND_FAR_END: begin
            j = (core_now() + EVENT_LEAD - ev_base + ev_period - 1) / ev_period;
            probe_seen = ev_base + j * ev_period;
          end
          KIND_FAIL:
            probe_seen = ev_base + ev_next * ev_period;
          default:
            probe_seen = grid_after(EVENT_LEAD - ev_offset) + skip * APS_GRID + ev_offset;
        endcase
        foreach (pending_data[i])
          if (pick < 0 && fall_for_edge(probe_seen + pending_delta[i]) >= 0)
            pick = i;
      end
      if (pick < 0) begin
        event_trial(clearing, last_kept - 12, kept, done);
        continue;
      end
      event_trial(32'(pending_data[pick]), pending_delta[pick], kept, done);
      if (!done)
        continue;
      if (32'(pending_data[pick]) == clearing)
        outcome[pending_delta[pick]] = kept;
      pending_data.delete(pick);
      pending_delta.delete(pick);
    end
    if (pending_data.size() > 0)
      fail($sformatf("%s: %0d writes of the window never placed", label, pending_data.size()));

    // the clearing value keeps the bit up to the edge found and no further
    for (int delta = last_kept - 1; delta <= last_kept + 2; delta++)
      if (outcome.exists(delta) && outcome[delta] != (delta <= last_kept))
        fail($sformatf("%s: write %h at %0d edges %s the bit, against the edge found before", label, clearing, delta,
                       outcome[delta] ? "kept" : "cleared"));
    if (!outcome.exists(last_kept) || !outcome.exists(last_kept + 1) || !outcome[last_kept] || outcome[last_kept + 1])
      fail($sformatf("%s: the window missed the event's cycle", label));
    else
      foreach (values[i])
        $display("BENCH %s: %s, write %h at edges %0d to %0d, event's cycle within (bit kept to edge %0d)",
                 test_name, label, values[i], last_kept - 1, last_kept + 2, last_kept);
  endtask

  // FAR_END AT ITS OWN EDGE
  // The last ENG_EVENTS clear that bit 1 survives takes effect at the edge
  // at which the decision sets the bit, so FAR_END is due one edge later.
  // Edges are those of the bench, whose count may differ from the core's by a
  // constant of the crossing, and that constant cancels between the two
  // registers.
  function automatic longint far_end_offset(longint x);
    longint offset;
    offset = ((x - far_end_edge) % 512 + 512) % 512;
    return (offset > 256) ? offset - 512 : offset;
  endfunction

  // A clear of FAR_END that takes effect at its edge loses to the event, and
  // one that takes effect an edge later clears it. Runs on the located
  // instances of ENG_EVENTS bit 1.
  task automatic far_end_clear_trials();
    int delta, tries, errors_before;
    bit kept, done;
    string outcome [2];
    outcome = '{"cleared", "kept"};
    errors_before = errors;
    ev_address = REG_IRQ_STATUS;
    ev_bit = IRQ_FAR_END;
    delta = int'(far_end_edge - ev_base) - CONTROL_WRITE_EDGES;
    for (int later = 0; later < 2; later++) begin
      tries = 0;
      do begin
        event_trial(32'h10, delta + later, kept, done);
        tries++;
      end while (!done && tries < 40);
      if (!done)
        fail($sformatf("FAR_END: no instance took a clear at %0d edges", delta + later));
      else if (kept != (later == 0))
        fail($sformatf("FAR_END: a clear taking effect %0d edge(s) after ENG_EVENTS bit 1 is set %s it, want %s",
                       1 + later, outcome[kept], outcome[!kept]));
    end
    if (errors == errors_before)
      $display("BENCH %s: FAR_END due at edge %0d, kept by a clear taking effect there, cleared by one an edge later",
               test_name, far_end_edge);
  endtask

  // AHB_IRQ TIMING
  // ahb_irq follows a change of IRQ_STATUS or IRQ_MASK at core edge x by one
  // core cycle and two to three fabric cycles. The bench reads that as the
  // second or third rising edge of clk_fab after core edge x + 1, because
  // the count of core edges may differ from the core's own by a constant of
  // the crossing and a window of whole fabric cycles in time would depend on
  // it.
  realtime irq_delay_low;
  realtime irq_delay_high;
  int irq_changes;

  function automatic realtime irq_early(longint x);
    return core_edge_time(x) + core_period + fab_period;
  endfunction

  // First change of ahb_irq away from level before limit, or -1
  task automatic irq_change(bit level, realtime limit, output realtime changed);
    changed = -1;
    while (changed < 0 && $realtime < limit) begin
      @(ahb_irq or posedge clk_fab);
      if (ahb_irq !== level)
        changed = $realtime;
    end
  endtask

  function automatic void irq_follow(longint x, bit level, bit want, realtime changed, string what);
    realtime delay;
    delay = changed - core_edge_time(x);
    if (model.verbose)
      $display("[bench] %s: ahb_irq from %b at %0.3f ns, core edge %0d at %0.3f ns", what, level, changed, x,
               core_edge_time(x));
    if (level == want) begin
      if (changed >= 0)
        fail($sformatf("%s: ahb_irq left %b %0.3f ns after core edge %0d, want no change", what, level, delay, x));
      return;
    end
    if (changed < 0) begin
      fail($sformatf("%s: ahb_irq still %b %0.3f ns after core edge %0d", what, level, irq_early(x)
                     + 2.0 * fab_period - core_edge_time(x), x));
      return;
    end
    if (changed < irq_early(x) + 0.001 || changed > irq_early(x) + 2.0 * fab_period + 0.001)
      fail($sformatf("%s: ahb_irq changed %0.3f ns after the change at core edge %0d, want %0.3f to %0.3f ns",
                     what, delay, x, irq_early(x) - core_edge_time(x), irq_early(x) + 2.0 * fab_period
                     - core_edge_time(x)));
    if (irq_changes == 0 || delay < irq_delay_low)
      irq_delay_low = delay;
    if (irq_changes == 0 || delay > irq_delay_high)
      irq_delay_high = delay;
    irq_changes++;
  endfunction

  function automatic void irq_figures();
    if (irq_changes > 0)
      $display("BENCH %s: ahb_irq followed %0d changes by %0.3f to %0.3f ns", test_name, irq_changes, irq_delay_low,
               irq_delay_high);
  endfunction

  // ahb_irq rises after FAR_END is set and falls after each clear. The
  // sweep of 512 cycles steps 12 core cycles through the 25 of the clocks'
  // common period, so 25 visits meet every phase.
  task automatic far_end_irq_trials(int visits);
    longint set_edge, j;
    realtime changed;
    write_ok(REG_IRQ_MASK, 32'h1f);
    for (int n = 0; n < visits; n++) begin
      j = (core_now() + EVENT_LEAD - far_end_edge + 511) / 512;
      set_edge = far_end_edge + j * 512;
      irq_write(REG_IRQ_STATUS, 32'h10, 1'b0, "FAR_END cleared ahead of a visit");
      if (core_now() + 2 > set_edge) begin
        fail($sformatf("bench: FAR_END at core edge %0d came before the bench was ready", set_edge));
        continue;
      end
      irq_change(1'b0, irq_early(set_edge) + 6.0 * fab_period, changed);
      irq_follow(set_edge, 1'b0, 1'b1, changed, $sformatf("FAR_END set at core edge %0d", set_edge));
    end
    write_ok(REG_IRQ_MASK, 32'hf);
  endtask

  // SETTINGS OF EACH KIND
  task automatic far_end_on(int g, bit invalid);
    int pp, pc;
    pp = groups[g].prot_port;
    pc = groups[g].prot_client;
    for (int s = 0; s < CAL_SLOTS; s++)
      if (client_table[pp][s] == pc) begin
        oam_client[pp][s] = pc;
        traffic_mode[pp][s] = MODE_OAM;
      end
    if (invalid) begin
      oam_reset_client(pp, pc);
      bip_every = 0;
      far_end_aps(g, REQUEST_FS, 5, 5);
    end else begin
      far_end_aps(g, 0, 0, 0);
    end
  endtask

  // A group whose only member has no slot, so every step fails
  task automatic failing_group();
    small_group(FAIL_GROUP, 3, 9, 0, 19);
    groups[FAIL_GROUP].prot_slots = {};
    group_write(FAIL_GROUP, 0);
    request_command(FAIL_GROUP, 0, COMMAND_FS);
  endtask

  task automatic no_member_client();
    set_client(NO_MEMBER_PORT, NO_MEMBER_SLOT, NO_MEMBER_CLIENT);
    oam_client[NO_MEMBER_PORT][NO_MEMBER_SLOT] = NO_MEMBER_CLIENT;
    oam_reset_client(NO_MEMBER_PORT, NO_MEMBER_CLIENT);
    traffic_mode[NO_MEMBER_PORT][NO_MEMBER_SLOT] = MODE_OAM;
    ev_aps = 16'h1111;
  endtask

  // Waits until the engine has stopped raising the kind's events
  task automatic events_quiet(logic [31:0] bits, string what);
    rounds(2 * SWEEP_ROUNDS);
    write_ok(ENG_EVENTS, bits);
    rounds(SWEEP_ROUNDS);
    read_expect(ENG_EVENTS, 32'h0, bits);
    if (what != "")
      write_ok(REG_IRQ_STATUS, 32'h1f);
  endtask

  // RUN ENG_EVENTS
  task automatic test_eng_events();
    logic [31:0] values [$];
    bring_up();
    engine_ready();
    traffic_all(MODE_TAGGED);
    read_expect(ENG_EVENTS, 32'h0, 32'hffff_ffff);
    read_expect(REG_IRQ_STATUS, 32'h0, 32'h10);
    protect_setup();
    write_ok(REG_IRQ_STATUS, 32'h1f);

    // failed steps of a group without slots
    failing_group();
    ev_kind = KIND_FAIL;
    ev_address = ENG_EVENTS;
    ev_bit = 0;
    ev_period = 0;
    ev_next = 0;
    locate_train(12);
    values = '{32'h0, 32'h2, 32'h4, 32'h1};
    event_sweep(values, 32'h1, "ENG_EVENTS, failed step");
    request_command(FAIL_GROUP, 0, COMMAND_NONE);
    rounds(SWEEP_ROUNDS);
    write_ok(FAIL_LOW, 32'(1) << FAIL_GROUP);
    events_quiet(32'h1, "irq");

    // OAM events for a client without a member entry
    no_member_client();
    rounds(2);
    round_start();
    ev_grid = core_now() + 1;
    ev_kind = KIND_NO_MEMBER;
    ev_address = ENG_EVENTS;
    ev_bit = 2;
    locate_train(3);
    values = '{32'h0, 32'h1, 32'h2, 32'h4};
    event_sweep(values, 32'h4, "ENG_EVENTS, OAM event without a member entry");
    traffic_mode[NO_MEMBER_PORT][NO_MEMBER_SLOT] = MODE_TAGGED;
    events_quiet(32'h4, "");

    // invalid far-end word at every visit of group 0
    far_end_on(0, 1);
    rounds(2 * SWEEP_ROUNDS);
    ev_kind = KIND_FAR_END;
    ev_address = ENG_EVENTS;
    ev_bit = 1;
    ev_period = 512;
    locate_train(4);
    values = '{32'h0, 32'h1, 32'h4, 32'h2};
    event_sweep(values, 32'h2, "ENG_EVENTS, invalid far-end word");
    far_end_edge = ev_base + ev_last_kept + ENGINE_WRITE_EDGES + 1;
    far_end_clear_trials();

    // FAR_END: set by the same decisions, sticky, and it wins over its clear
    ev_address = REG_IRQ_STATUS;
    ev_bit = IRQ_FAR_END;
    locate_train(2);
    values = '{32'h0, 32'h0f, 32'h10};
    event_sweep(values, 32'h10, "IRQ_STATUS FAR_END");
    if (far_end_offset(ev_base + ev_last_kept + CONTROL_WRITE_EDGES) != 0)
      fail($sformatf("IRQ_STATUS FAR_END: the last clear it survives takes effect %0d edges from its predicted edge",
                     far_end_offset(ev_base + ev_last_kept + CONTROL_WRITE_EDGES)));

    // ahb_irq from FAR_END set and cleared, in every phase
    far_end_irq_trials(25);
    irq_figures();
    far_end_on(0, 0);
    rounds(2 * SWEEP_ROUNDS);
    write_ok(REG_IRQ_STATUS, 32'h10);
    write_ok(ENG_EVENTS, 32'h7);
    rounds(SWEEP_ROUNDS);
    read_expect(REG_IRQ_STATUS, 32'h0, 32'h1f);
    read_expect(ENG_EVENTS, 32'h0, 32'h7);
    far_end_on(0, 1);
    rounds(2 * SWEEP_ROUNDS);
    far_end_on(0, 0);
    rounds(2 * SWEEP_ROUNDS);
    write_ok(ENG_EVENTS, 32'h2);
    rounds(2 * SWEEP_ROUNDS);
    read_expect(ENG_EVENTS, 32'h0, 32'h2);
    read_expect(REG_IRQ_STATUS, 32'h10, 32'h1f);
    write_ok(REG_IRQ_STATUS, 32'h0f);
    read_expect(REG_IRQ_STATUS, 32'h10, 32'h1f);
    write_ok(REG_IRQ_STATUS, 32'hffff_ffef);
    read_expect(REG_IRQ_STATUS, 32'h10, 32'hffff_ffff);
    write_ok(REG_IRQ_STATUS, 32'h10);
    read_expect(REG_IRQ_STATUS, 32'h0, 32'h1f);
    rounds(SWEEP_ROUNDS);
    read_expect(REG_IRQ_STATUS, 32'h0, 32'h1f);
    rounds(2);
  endtask


  // RUN FAR_END_IRQ
  // A write to IRQ_STATUS or IRQ_MASK placed on a falling edge of clk_fab
  // (phase is that edge modulo 8, -1 for the next one), with ahb_irq timed
  // from the edge at which the write takes effect. It then holds.
  task automatic irq_write(logic [15:0] address, logic [31:0] data, bit want, string what, int phase = -1);
    bit level_before, error;
    longint m, landed;
    realtime changed;
    logic [31:0] unused;
    level_before = ahb_irq;
    m = fab_fall_index($realtime + fab_period / 2.0 + 0.2);
    while (phase >= 0 && m % 8 != phase)
      m++;
    landed = fall_core_edge(m);
    fork
      access_at(m, 1'b1, address, data, unused, error);
      irq_change(level_before, irq_early(landed + CONTROL_WRITE_EDGES) + 6.0 * fab_period, changed);
    join
    if (error)
      fail($sformatf("%s: write %h to %h ended with ERROR", what, data, address));
    irq_follow(landed + CONTROL_WRITE_EDGES, level_before, want, changed, what);
    repeat (8) begin
      @(negedge clk_fab);
      if (ahb_irq !== want)
        fail($sformatf("%s: ahb_irq changed to %b after settling", what, ahb_irq));
    end
  endtask

  // ahb_irq holds one level over a span of core cycles
  task automatic irq_hold(bit want, int cycles, string what);
    int wrong;
    wrong = 0;
    repeat (cycles) begin
      @(negedge clk_core);
      if (ahb_irq !== want)
        wrong++;
    end
    if (wrong > 0)
      fail($sformatf("%s: ahb_irq not %b in %0d of %0d cycles", what, want, wrong, cycles));
  endtask

  // Mask and enable as software writes them, read back
  task automatic irq_mask_values();
    logic [31:0] values [$];
    values = '{32'h1f, 32'h10, 32'hf, 32'hb, 32'he, 32'h0, 32'hffff_ffff, 32'h15, 32'hf};
    foreach (values[i]) begin
      write_ok(REG_IRQ_MASK, values[i]);
      read_expect(REG_IRQ_MASK, values[i] & 32'h1f, 32'hffff_ffff);
    end
  endtask

  // FAR_END, FAR_END_ENABLE and ENG_EVENTS set ahead of a reset
  task automatic far_end_state_set();
    write_ok(REG_IRQ_MASK, 32'h1f);
    rounds(2 * SWEEP_ROUNDS);
    read_expect(REG_IRQ_STATUS, 32'h10, 32'h10);
    read_expect(REG_IRQ_MASK, 32'h1f, 32'hffff_ffff);
    read_expect(ENG_EVENTS, 32'h2, 32'h2);
    irq_pin_expect(1'b1, "FAR_END enabled before the reset");
  endtask

  // Reset values of the new bits, after a read of IRQ_MASK in the first
  // fabric cycle after the resets end, which ends with ERROR or gives the
  // reset value. Bits 3:0 of IRQ_STATUS are left out, since the bench's
  // strobes realign the calendar of 8 rounds that a core reset restores.
  task automatic far_end_state_cleared(string what);
    logic [31:0] value;
    bit error;
    ahb_read(REG_IRQ_MASK, value, error);
    if (!error && value !== 32'hf)
      fail($sformatf("%s: IRQ_MASK read in the first fabric cycle after it gives %h, want 0xF", what, value));
    wait_core_ready();
    read_expect(REG_IRQ_MASK, 32'hf, 32'hffff_ffff);
    read_expect(REG_IRQ_STATUS, 32'h0, 32'h10);
    irq_pin_expect(1'b0, what);
    engine_ready();
    read_expect(ENG_EVENTS, 32'h0, 32'hffff_ffff);
  endtask

  task automatic test_far_end_irq();
    logic [31:0] value;
    bit error;

    // reset values at power-up, then every mask and enable value
    bring_up();
    read_expect(REG_IRQ_MASK, 32'hf, 32'hffff_ffff);
    read_expect(REG_IRQ_STATUS, 32'h0, 32'hffff_ffe0);
    read_expect(REG_IRQ_STATUS, 32'h0, 32'h10);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high after reset");
    irq_mask_values();
    engine_ready();
    traffic_all(MODE_TAGGED);
    read_expect(ENG_EVENTS, 32'h0, 32'hffff_ffff);
    protect_setup();
    write_ok(REG_IRQ_STATUS, 32'h1f);

    // FAR_END under each mask and enable, while the far end keeps sending an invalid word
    far_end_on(0, 1);
    rounds(2 * SWEEP_ROUNDS);
    read_expect(REG_IRQ_STATUS, 32'h10, 32'h1f);
    irq_hold(1'b0, 2 * 512, "FAR_END set, IRQ_MASK 0xF");
    irq_write(REG_IRQ_MASK, 32'h10, 1'b1, "FAR_END enabled by 0x10");
    irq_write(REG_IRQ_MASK, 32'hf, 1'b0, "FAR_END off by 0xF");
    irq_write(REG_IRQ_MASK, 32'h1f, 1'b1, "FAR_END enabled by 0x1F");
    irq_write(REG_IRQ_MASK, 32'hb, 1'b0, "FAR_END off by 0xB");
    irq_write(REG_IRQ_MASK, 32'h0, 1'b0, "FAR_END off by 0x0");
    irq_hold(1'b0, 2 * 512, "FAR_END set, IRQ_MASK 0x0");
    irq_write(REG_IRQ_MASK, 32'h1f, 1'b1, "FAR_END enabled again");

    // bit 4 off and on again in each phase of the two clocks
    for (int phase = 0; phase < 8; phase++) begin
      irq_write(REG_IRQ_MASK, 32'hf, 1'b0, $sformatf("FAR_END off in phase %0d", phase), phase);
      irq_write(REG_IRQ_MASK, 32'h1f, 1'b1, $sformatf("FAR_END enabled in phase %0d", phase), phase);
    end

    // its clear drops the level until the next decision raises it again
    write_ok(REG_IRQ_STATUS, 32'h10);
    rounds(2 * SWEEP_ROUNDS);
    irq_pin_expect(1'b1, "FAR_END set again by the next visit");

    // a valid far-end word: FAR_END stays until cleared
    far_end_on(0, 0);
    rounds(2 * SWEEP_ROUNDS);
    irq_hold(1'b1, 2 * 512, "FAR_END sticky");
    irq_write(REG_IRQ_STATUS, 32'hf, 1'b1, "IRQ_STATUS 0xF leaves FAR_END");
    irq_write(REG_IRQ_STATUS, 32'h10, 1'b0, "FAR_END cleared");
    irq_hold(1'b0, 2 * 512, "FAR_END cleared, far end valid");
    read_expect(REG_IRQ_STATUS, 32'h0, 32'h1f);

    // 1.2 software with a far-end fault present: an engine failure under
    // IRQ_MASK 0xB raises ahb_irq, its clear drops it, and FAR_END never does
    far_end_on(0, 1);
    write_ok(REG_IRQ_MASK, 32'hb);
    rounds(2 * SWEEP_ROUNDS);
    read_expect(REG_IRQ_STATUS, 32'h10, 32'h1f);
    irq_pin_expect(1'b0, "FAR_END under IRQ_MASK 0xB");
    failing_group();
    rounds(2 * SWEEP_ROUNDS);
    request_command(FAIL_GROUP, 0, COMMAND_NONE);
    irq_pin_expect(1'b1, "engine failure under IRQ_MASK 0xB");
    irq_expect(IRQ_ENGINE_FAIL, 1, "engine failure with the far end faulty");
    irq_pin_expect(1'b0, "engine failure cleared under IRQ_MASK 0xB");
    write_ok(FAIL_LOW, 32'(1) << FAIL_GROUP);
    irq_hold(1'b0, 2 * 512, "far end faulty, IRQ_MASK 0xB");
    write_ok(REG_IRQ_MASK, 32'he);
    irq_hold(1'b0, 512, "far end faulty, IRQ_MASK 0xE");
    write_ok(REG_IRQ_MASK, 32'hf);

    // RESETS
    // A fabric reset alone keeps every core register, the new bits included
    far_end_state_set();
    read_ok(IGNORED_REG, value);
    fab_reset_pulse();
    fab_reset_end(value);
    ahb_access(1'b0, REG_IRQ_MASK, 32'h0, value, error);
    if (error || value !== 32'h1f)
      fail($sformatf("IRQ_MASK read in the first cycle after a fabric reset: %h, error %0b, want 0x1F", value,
                     error));
    check_ignored_writes("fabric reset with FAR_END set");
    read_expect(REG_IRQ_STATUS, 32'h10, 32'h10);
    read_expect(ENG_EVENTS, 32'h2, 32'h2);
    irq_pin_expect(1'b1, "FAR_END enabled after a fabric reset alone");

    // a core reset alone clears them
    core_reset_assert();
    core_cycles(CORE_RESET_MIN);
    #(core_period / 4.0);
    rst_core_n = 1'b1;
    far_end_state_cleared("core reset alone");
    restore_multiframe();

    // both together, from the same state
    oam_wait_clear();
    protect_setup();
    far_end_on(0, 1);
    far_end_state_set();
    fork
      begin
        @(negedge clk_core);
        #(core_period / 4.0);
        rst_core_n = 1'b0;
        core_reset_bench();
        #(RESET_PIN_NS);
        rst_core_n = 1'b1;
      end
      begin
        @(negedge clk_fab);
        #(fab_period / 8.0);
        fab_reset_assert();
        #(RESET_PIN_NS);
        rst_fab_n = 1'b1;
        fab_reset_end(IGNORED_RESET);
      end
    join
    far_end_state_cleared("both resets");
    check_ignored_writes("both resets with FAR_END set");
    restore_multiframe();
    irq_figures();
    rounds(2);
  endtask

  // FAR-END FAULT FOR THE RUNS OF 1.2
  // Group 63 has one member and a protection path on port 7 whose far end
  // asks for member 5, so each visit finds an invalid word. The path has no
  // egress slots and no connection, so the datapath does not see it.
  task automatic far_end_fault_start();
    engine_ready();
    set_client(7, 17, 19);
    small_group(63, 6, 18, 0, 19);
    groups[63].prot_slots = {};
    group_write(63, 0);
    write_ok(ENG_CONTROL, 32'h1);
    far_end_on(63, 1);
    rounds(2 * SWEEP_ROUNDS);
    read_expect(ENG_EVENTS, 32'h2, 32'h2);
    $display("BENCH %s: far-end fault present", test_name);
  endtask

  // The fault is still present at the end of the run
  task automatic far_end_fault_check();
    write_ok(ENG_EVENTS, 32'h2);
    rounds(2 * SWEEP_ROUNDS);
    read_expect(ENG_EVENTS, 32'h2, 32'h2);
  endtask
