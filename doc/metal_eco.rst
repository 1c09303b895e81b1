Metal-only ECOs
===============

From release 1.2 the layout carries islands of spare cells, so that a functional fix found after the base layers are committed can be made in metal alone.
A fix is a change list applied by a scripted stage to a released build.
The stage connects spare cells into the logic, routes only the nets that the list touches, and writes the same final views as the release.
It never places, moves, resizes or removes a cell, and every net outside the list keeps its wires.
The RTL of the fix is a patch that make applies to a copy of ``rtl/``, which is synthesized again as ``make synth`` does, and the fix is judged by a sign-off configuration of its own with the release's limits, a ``[frozen]`` table and its own goals.

Running the stage
-----------------

``make metal_eco ECO_CHANGES=LIST ECO_OUT=FOLDER`` applies a list to the build given by ``ECO_START`` (``build/psw`` by default), which ``make final`` must have built.
No release target runs it.
The output folder is laid out as a build: ``final.odb``, ``final/psw.{def,v,spef,sdc,gds}``, ``reports/`` and ``logs/``, so the project's own checks can be pointed at it with ``BUILD=FOLDER``.

The steps are in ``flow/metal_eco.sh``:

1. Slack through every pin of the list on the start database, in both modes (``reports/timing_before_*.rpt``).
2. ``flow/metal_eco.tcl`` checks the whole list against the start database, applies it, routes the touched nets and writes the views.
3. ``flow/metal_eco_timing.tcl`` times the result in each mode, with setup at SS and hold at FF, and refuses the change when any path through its pins keeps less than the setup margin of 10 ps.
   Every end that a touched path reaches under the hold margin (15 ps) gets a spare on the short path's own branch, as new lines of the list (``hold_changes.txt``, see Hold repair).
   The next round applies the list and these lines to the start database again, up to three rounds.
4. The GDS is merged as for the release.
5. ``flow/metal_eco_compare.py`` compares the start's DEF with the new one.

``make metal_eco`` then writes the fix's sign-off configuration, ``psw_fix.toml``, into the output folder (see Sign-off of a fix).
``reports/metal_eco.rpt`` gathers the spares taken with their distances to the pins that they serve, the touched nets with their lengths, the slack through each pin before and after, the ends of the hold repair with their slack, the comparison's verdict and the run time of each step.

Change list
-----------

One change a line.
Everything after ``#`` is a comment, and blank lines are ignored.
Cells and pins are named as in timing reports, without escapes (``u_maps.write_valid$_SDFF_PP0_/D``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - line
     - meaning
   * - ``take SPARE``
     - takes a free spare cell (``spare_rRR_cCC_KIND``) for use by the lines below it
   * - ``net NAME``
     - a new net
   * - ``disconnect INSTANCE/PIN``
     - takes the pin off its net
   * - ``connect INSTANCE/PIN NET``
     - puts an open pin on a net; a net written as ``INSTANCE/PIN`` is the net of that pin in the start database

A pin must be disconnected before it is connected elsewhere, including a spare's input on its tie net.
The stage refuses the whole list, before it changes anything, when:

* a cell or pin does not exist, or a taken cell is not a spare;
* a spare is already in use, that is, a gate input or the flop's data input is no longer on one of its island's tie nets, or a gate output drives a net;
* a spare's pin is used without a ``take`` line, or a spare is taken twice;
* a line would add, place, move, resize, swap or remove a cell (``add``, ``place``, ``move``, ``resize``, ``swap``, ``remove``);
* a pin or net of the list is on a clock net or a supply net;
* a taken spare keeps an input open, or a touched net would have other than one driver and at least one load.

Spare cells and their tie nets are ``dont_touch``.
The stage lifts the mark from each cell and net of the list while it edits them, and sets it again before routing.

Keeping the other wires
-----------------------

The router loads the wires that are already in the design and may move them to make way, the clock tree's too.
On the routed database of release 1.1 (run29), 20 pairs of two-pin nets near the clock root swapped their loads, and one neighbouring net that no change touched came back with other wires.
The stage therefore holds every net outside the list during the route.
Each such net is made special for the route, every shape of its wire becomes a special wire, and its own wire is put aside.
Global routing runs incrementally (``global_route -start_incremental`` before the edits, ``-end_incremental`` after) and detailed routing follows.
The held nets then get their own wires back and lose the special wires.
The same swap of loads held this way left every other net as it was, with no router DRC violation.

A touched net keeps its wire into the route.
The incremental global route takes off the branches to the pins that left the net, and the detailed route goes on from the rest and adds a branch to each new pin, so a new load is tapped from the nearest part of the net's wire.
The stage that built release 1.2.1 removed the whole wire of every touched net, which moved upper segments of long nets that only gained a load.

A fix should change only the layers that its new connections need.
New nets, and touched nets whose wire lies within M2 to M4, are held to M2 to M4 by the router's own range of layers for a net (``ECO_NET_LAYERS`` in ``tools/``), which covers the few tens of microns that a spare serves in the control units.
A touched net with wire above M4 keeps the full range, because a range can make the router route the net anew, and that would take off its upper segments.
Its new branch may then take M5 or above, or a stack of vias down from its upper segment.

The router may still move a short piece of a touched net to make way for a new branch.
The comparison counts such nets (below), and the run record lists them.

The routed area is checked again with every net in its own wires: ``drt::check_drc`` over the box of the touched nets with 5 um around it, ``check_antennas``, a wire on every touched net that has pins, and the router's own check of the block's wiring (``ECO_WIRING_CHECK`` in ``tools/``) for opens and for dead ends that a branch cut back from a pin could leave.
Any violation fails the stage.

``flow/metal_eco_compare.py`` then proves the rest from the two DEF files, independently of the router session:

* the same cells with the same masters, places and orientations;
* the same port pins and the same supply wiring;
* every net whose pins or wires differ is a net of the list, as applied with its hold repair, where the nets of a list are those named in it and those that its pins were on at the start;
* every touched net with pins has wires.

Wires are compared as pieces (wire segments, vias and patches), so that a net whose paths the writer orders differently still compares equal.
The count of nets with other wires is the figure that the fix's sign-off bounds as ``nets_rerouted``.

For each touched net the comparison also gives the metal taken off and added, in microns of wire and in vias and patches, with the layers that it lies on.
Segments on one line of one layer are first joined into runs, so that a segment which the router split where a branch starts counts as the same metal.
A net that lost no pin but lost metal is marked as having kept parts moved.
The sums by layer give the mask layers that differ. A via counts on its cut layer and on both metals.
``make metal_eco_case``, after ``make eco_trial``, shows that the comparison fails on a copy of the trial's DEF with one cell moved by a site and one wire piece of an untouched net removed, that the stage refuses each faulty list in ``tests/cases/metal_eco`` on the trial's database, whose taken spares two of the lists name, that the hold repair stops, with no line written, where every pin of a short path lacks the setup slack for a spare (``tests/cases/metal_eco_hold_tight.tcl``), and that the stage refuses on the release a spare buffer in series that leaves its end +4.2 ps (``tests/cases/metal_eco_series_tight.txt``).

Trial change
------------

The trial in ``tests/cases/eco_trial`` shows the stage before a fix needs it. It started on run39 (run record eco_trial1), moved to the build of release 1.2.1 (eco_trial2), and now starts on the routed database of release 1.3 with every spare free (eco_trial3).
It is not released.
It holds the RTL patch, the change list, the map of its new register to a spare flop and the sign-off configuration.
``make eco_trial ECO_START=RELEASE`` applies the patch to a copy of the head RTL in ``TRIAL_BUILD`` (``build/eco_trial``), synthesizes it, runs the stage, and then runs the trial's own checks there: equivalence of the trial's netlist with the patched RTL (the spares that ``changes_applied.txt`` takes stay in the proof, and ``map.txt`` names the new register's spare flop), the spare check with those spares counted as used, the gating check, the clock report, and the clock report against the start's (``make clock_compare``, within 0.5 ps, which must also fail on the arrival that ``tests/cases/clock_moved.sh`` moves by 2 ps).
``make eco_trial_signoff`` runs its whole sign-off once, and ``make eco_trial_pins`` then times every connected input of the list on the flow's parasitics and on those that sign-off extracted, one corner per session, and fails on a figure that sign-off reads more than 5 ps worse.
On the trial from run44 the whole run, with ``--record`` since the configuration had no record yet, ended SIGNOFF PASS, and sign-off read hold at most 1.3 ps worse and setup 1.1 to 9.7 ps better than the flow at every pin (run record eco_trial4).

The patch puts one term into the engine loop.
The defect change flag of the picked OAM event (``event_data[7]``, +102.8 ps of setup at SS) is inverted in the cycle after port 3's ready pulse, from a register of ``!oam_ev_ready[3]`` (``ready_idle``).
No event is picked in that cycle, because ready pulses are four cycles apart, so the ports see no change and the locked testbench still holds.
A spare XOR2 goes in series between the OR4 that forms the flag and the register, which is the case that the control classes' margin is kept for, and a spare flop holds ``ready_idle``.
The new short path from that flop through the XOR2 misses the hold margin at an end whose setup after the XOR2 is below the cost of a spare buffer, so the stage's repair runs on the real database and puts its buffer on the branch, in front of the XOR2's second input.

Hold repair
-----------

A fix that enters at a last gate's side input makes a short path into an end that also has a long path, often a near-critical one.
A spare in front of the end would sit on both, and in eco_trial2 one spare buffer there took 51 ps of setup from the read word into ``cfg_rdata[4]``.
The stage therefore mends a miss on the short path's own branch.
It walks the worst hold path into the end from its launch and takes the first pin that the list connects (a spare's input, or the pin that a new net reaches), so the spare sits between the launch and that pin and delays only the paths of the new connection.
A pin takes the spare only where the setup slack through it exceeds the spare's series cost and the setup margin of 10 ps. The costs are those of the series table below, of the costlier flavour: 54.8 ps for a spare BUFx4 and 111.2 ps for a delay cell.
The end itself is the last place tried, on the same terms, and a miss with no such place stops the stage.
A delay cell is taken first where the setup slack there is at least 150 ps and the miss is 5 ps or more, and a buffer otherwise.
The nearest free spare of that kind to the pin is taken.

The hold margin is 15 ps, 5 ps above the flow's repair margin.
Sign-off's extraction reads hold on a new wire lower than the stage's own: on release 1.2.1 the stage read +11.2 ps into FAR_END's spare flop after a 21 um wire, and sign-off +8.7 ps (run record paths2), a gap of 2.5 ps.
Both read the same constraints with their 5% derates, so the gap is that of the extraction, and we take it to grow with the length of new wire.
Spares serve pins up to about 40 um away, so the margin keeps twice the measured gap, and an end that the stage leaves at the margin should keep the flow's 10 ps in sign-off's reading.
The trial's whole sign-off tested it: at every pin of the trial, sign-off's extraction read hold at most 1.3 ps lower than the stage's (run record eco_trial4).
``HOLD_MARGIN`` sets another margin for a trial run.

Series cost and bar
-------------------

A spare gate in series costs its own delay, the delay of two new wires to and from its island, and the extra load on the driver.
``make series_cost`` derives the cost of each spare kind at SS in the flow's extraction (``flow/series_cost.tcl``, with ``flow/series_wire.py``).
It fits the resistance and capacitance per micron of M2 to M4 wire to the two-pin nets of the released layout (0.169 fF and 30.5 ohm per micron on run44), and times a launch flop, a driver, the spare and a capture flop from the slow Liberty, with each wire 9.5 um long, the worst reach of the control units' islands.
Every input of the spare is tried, its other inputs switching, with the two weak drivers of the measured terms (OR4x1 and AO221x1), and the worst is kept.
The same model, set to the geometry of five terms that the stage routed on run44, reads 1.7 ps high to 7.5 ps low, the XOR2 terms being the ones read low. The largest shortfall (7.5 ps) is added to every kind.

The bar of a kind is its cost, the stage's setup margin of 10 ps, and the largest amount by which sign-off read a new wire's end worse than the flow in the trial's whole sign-off (1.3 ps, run record eco_trial4).

.. list-table:: Series cost and bar at SS, ps (run record series_cost1, ``flow/series_cost.txt``)
   :header-rows: 1

   * - kind
     - LVT cost / bar
     - SLVT cost / bar
   * - XOR2x2
     - 75.4 / 86.7
     - 67.4 / 78.7
   * - OAI22x1
     - 69.9 / 81.2
     - 65.3 / 76.6
   * - AOI22x1
     - 69.8 / 81.1
     - 64.8 / 76.1
   * - NAND2x2
     - 57.9 / 69.2
     - 55.0 / 66.3
   * - NOR2x2
     - 56.6 / 67.9
     - 53.0 / 64.3
   * - BUFx4
     - 54.8 / 66.1
     - 48.7 / 60.0
   * - INVx2
     - 44.3 / 55.6
     - 41.2 / 52.5
   * - HB4xp67 (hold only)
     - 111.2 / 122.5
     - 92.3 / 103.6

The table is a generated file, and ``make series_cost`` fails when the layout gives another.
The stage's hold repair reads it, and ``make paths`` counts the control ends against the bar of the costliest logic kind, the LVT XOR2 (86.7 ps).
The delay cell is left out of that bar, because it is never a logic term and the hold repair checks its cost at each pin.

On run44 two of the 20,239 control ends are under the bar, both in the crossing class:

.. list-table:: Control ends at SS in the flow's extraction on run44, functional mode
   :header-rows: 1

   * - class
     - ends
     - under 86.7 ps
     - worst end
   * - engine loop
     - 8,292
     - 0
     - +92.5 ps, ``reply_table[1]``
   * - maps and commit
     - 9,551
     - 0
     - +90.4 ps, ``read_word[16]``
   * - configuration and crossing
     - 532
     - 2
     - +72.9 ps, ``u_reset.u_core.stage2_n`` (RESETN), and +73.3 ps, ``stage1_n`` (RESETN)
   * - gate enable
     - 1,864
     - 0
     - +92.7 ps, an ingress parity gate

The two ends are the recovery checks of the core reset synchronizer, on the path from ``rst_core_n`` through eight small repair cells, and take no logic term.
A fix at an end under the bar takes a cheaper kind (an INVx2 at 55.6 ps, a BUFx4 at 66.1 ps), enters at a last gate's side input so that the term is off the long path, or goes through a spare flop with an extra cycle in the RTL patch, as for path OAM's second stage.
``make paths`` fails when an end under the bar is not among the two named for run44 (``runs/series_ends_run44.txt``, the list that it wrote on run44).

Sign-off of a fix
-----------------

A fix keeps 10 ps of setup at sign-off, the stage's own margin, in place of the release's +30 ps.
The release's margin covers what an all-layer layout can't yet see: the gap between the flow's and sign-off's extraction, the memories' typical-only views and the netlist's reach.
A metal-only fix spends the margin that the control classes kept for it, and touches no memory path, which holds +132 ps or more in release 1.3.

``make metal_eco`` writes the fix's configuration into its folder as ``psw_fix.toml``, from ``signoff/psw_fix.toml.in``, with the count of nets that the stage's comparison found rerouted.
It includes the release's limits and bumps and repeats its modes, macros, scan and crossing entries.
Its files are the fix's netlist and the stage's views, so the folder must also hold the fix's synthesized netlist and the memories' views, as ``make eco_trial`` builds them.
Its ``[frozen]`` table keeps the base layers, pins, outline and ports of the start and the mask layers from V4 up.
Its goals allow no cell added, removed, moved or resized and no more nets routed again than the list and its hold repair touch, keep the release's power goal, and set the setup goal to +10 ps.
The trial's configuration, ``tests/cases/eco_trial/psw_eco_trial.toml``, is the same with the trial's folders and seven nets.
The release's own configuration, ``signoff/psw.toml``, keeps +30 ps.
The fix of release 1.2.1 predates this and was signed off by the head's ``signoff/psw.toml`` (plan, section Release 1.2.1).
