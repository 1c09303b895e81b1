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
3. ``flow/metal_eco_timing.tcl`` times the result in each mode, with setup at SS and hold at FF, and fails on negative setup through the change.
   Every end that a touched path reaches under the hold margin (15 ps) gets a spare on the short path's own branch, as new lines of the list (``hold_changes.txt``, see Hold repair).
   The next round applies the list and these lines to the start database again, up to three rounds.
4. The GDS is merged as for the release.
5. ``flow/metal_eco_compare.py`` compares the start's DEF with the new one.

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
``make metal_eco_case``, after ``make eco_trial``, shows that the comparison fails on a copy of the trial's DEF with one cell moved by a site and one wire piece of an untouched net removed, that the stage refuses each faulty list in ``tests/cases/metal_eco`` on the trial's database, whose taken spares two of the lists name, and that the hold repair stops, with no line written, where every pin of a short path lacks the setup slack for a spare (``tests/cases/metal_eco_hold_tight.tcl``).

Trial change
------------

The trial in ``tests/cases/eco_trial`` shows the stage before a fix needs it. It started on run39 (run record eco_trial1), moved to the build of release 1.2.1 (eco_trial2), and now starts on the routed database of release 1.3 with every spare free (eco_trial3).
It is not released.
It holds the RTL patch, the change list, the map of its new register to a spare flop and the sign-off configuration.
``make eco_trial ECO_START=RELEASE`` applies the patch to a copy of the head RTL in ``TRIAL_BUILD`` (``build/eco_trial``), synthesizes it, runs the stage, and then runs the trial's own checks there: equivalence of the trial's netlist with the patched RTL (the spares that ``changes_applied.txt`` takes stay in the proof, and ``map.txt`` names the new register's spare flop), the spare check with those spares counted as used, the gating check, the clock report, and the clock report against the start's (``make clock_compare``, within 0.5 ps, which must also fail on the arrival that ``tests/cases/clock_moved.sh`` moves by 2 ps).
``make eco_trial_signoff`` runs its whole sign-off once.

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
A pin takes the spare only where the setup slack through it exceeds the spare's cost and a setup margin of 10 ps. The costs are 51 ps for a spare BUFx4 (eco_trial2) and 90 ps for a delay cell.
The end itself is the last place tried, on the same terms, and a miss with no such place stops the stage.
A delay cell is taken first where the setup slack there is at least 150 ps and the miss is 5 ps or more, and a buffer otherwise.
The nearest free spare of that kind to the pin is taken.

The hold margin is 15 ps, 5 ps above the flow's repair margin.
Sign-off's extraction reads hold on a new wire lower than the stage's own: on release 1.2.1 the stage read +11.2 ps into FAR_END's spare flop after a 21 um wire, and sign-off +8.7 ps (run record paths2), a gap of 2.5 ps.
Both read the same constraints with their 5% derates, so the gap is that of the extraction, and we take it to grow with the length of new wire.
Spares serve pins up to about 40 um away, so the margin keeps twice the measured gap, and an end that the stage leaves at the margin should keep the flow's 10 ps in sign-off's reading.
This rests on one measured path, and the trial's sign-off is the test of it.
``HOLD_MARGIN`` sets another margin for a trial run.

Sign-off of a fix
-----------------

``tests/cases/eco_trial/psw_eco_trial.toml`` includes the release's limits and bumps and repeats its modes, macros, scan and crossing entries.
Its files are the patched netlist and the stage's views, its design file is the patched copy's, written into the trial's folder by ``make eco_trial``, and its ``[frozen]`` table keeps the base layers, pins, outline and ports of the start and the mask layers above those that the change needs (V4 to M9 for the trial).
Its goals allow no cell added, removed, moved or resized and no more nets routed again than the list and its hold repair touch, and they keep the release's setup and power goals.
The fix of release 1.2.1 follows the same pattern: its change list and map are in ``eco/release_1.2.1``, and its configuration is the head's ``signoff/psw.toml`` (plan, section Release 1.2.1).
