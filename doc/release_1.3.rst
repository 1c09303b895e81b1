Purine-PSW release 1.3
======================

Release 1.3 is an all-layer revision of release 1.2.1. The function, ports, registers, outline, pins and memory places are those of 1.2.1, and the layout is built again from synthesis with every spare cell free.
It wins back the setup margin that later metal-only fixes need, and limits the transition on the clock tree to 60 ps.
From a clean clone with an empty build folder, ``make`` builds flow run run44, whose final DEF equals that of run43, the run that the records of 1.3 read. ``make signoff SIGNOFF_FLAGS=--record`` judged it as signoff15, and ``make release`` judged the same build folder at the release commit 3baf06d as signoff16, which ended SIGNOFF PASS with the release bars.

What changed
------------

* The head RTL is synthesized and laid out with no change list and no base layers from an older commit, so the fix of 1.2.1 is part of the netlist. All 4,494 spare cells are free, in the islands of 1.2.
* The floorplan places every signal pin where 1.2 had it, from a reference written from 1.2's abstract and DEF, and ``make footprint`` compares the abstract and the final DEF with it.
* Setup repair works to a margin of 35 ps in placement, after the tree, on global routes and in the ECO stage. The capture registers of the control classes carry 25 ps of extra clock uncertainty in the flow, and not in the sign-off constraints (plan, section Release 1.3).
* The constraints of both modes limit clock transition to 60 ps. Memory clock buffers and the nets that feed clock gates and leaf buffers have size floors, and the leaf balance delays an early leaf with a buffer ahead of its driver.
* ``make signoff`` reads the clock slew at each tree pin at SS, TT and FF in both modes and fails on a pin over 60 ps, and ``make paths`` fails on a control class under +55 ps. Each fails on its bad input in tests/cases.
* The metal-only stage mends a hold miss on the short path's branch, between its launch and the spare input that the change connects.
* RTL changes for timing: none, since repair reached both margins.

.. list-table:: Release 1.2.1 against 1.3
   :header-rows: 1

   * - figure
     - 1.2.1 (signoff14, run40)
     - 1.3 (signoff16, run44)
   * - workload power (mW)
     - 123.4
     - 126.3 mW
   * - setup, SS, func and shift (ps)
     - +17.3, +144.0
     - +45.6 ps, +70.2 ps
   * - setup of the control classes, SS, flow's extraction (ps): engine loop, maps and commit, crossing, gate enable
     - +41.9, +25.2, +47.3, +61.8 (run record paths2)
     - +92.5, +90.4, +72.9, +92.7
   * - hold, FF (ps)
     - +8.7
     - +8.5 ps (FF, into a memory write address)
   * - clock slew, worst tree pin at SS, TT and FF (ps)
     - 77.5 and 52.6 at SS and TT, register clock pins only (run record clock_slew1, on run39's tree)
     - 49.7, 38.9, 38.1
   * - insertion and skew at SS (ps)
     - 324.9, 51.7
     - 322.3, 46.3
   * - SLVT share, hold buffers
     - 5.3%, 2.1%
     - 5.8%, 2.7%
   * - utilization, start and final
     - 63.4%, 67.6%
     - 63.6%, 68.3%
   * - static IR drop, worst rail
     - 1.12% (7.9 mV)
     - 1.22% (8.5 mV)
   * - placed cells
     - 145,854
     - 150,392
   * - spare cells free
     - 4,467
     - 4,494
   * - mutants, all and in control logic
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20 (the same three survivors)
   * - coverage, lines and branches
     - 99.0%, 97.7%
     - 99.0% lines, 97.7% branches

The margins and the tree cost 0.5 points of SLVT share, 332 um2 of cell area and 2.9 mW, of which the clock takes 2.7 mW: delay buffers 0.36 to 2.48 mW (48 to 521 BUFx3), memory clock buffers 1.83 to 2.32 mW (all 42 now BUFx24), tree buffers 22.16 to 22.43 mW (953 to 1,389) and gates 2.06 to 1.82 mW (2,151 to 1,864), by the sign-off power of each instance (run record clock_slew2).
The abstract's pins and outline equal those of 1.2 (make footprint, and the abstract LEF is byte-equal to that of 1.2.1).

Open
----

* In the metal-only trial on the database of 1.3 (run record eco_trial3), the spare gate in series on a control path gives +36.1 ps at the engine's ``event_data[7]`` from +102.8 ps, so the spare XOR2 cost 66.7 ps, more than the 50 ps that the +55 ps margin was set for, and the hold repair on the short path's branch mended a miss of 0.3 ps under its 15 ps margin with a spare buffer on the branch (hold +27.6 ps, the end's setup kept).
* The trial's own configuration was not run whole, for lack of time after the record and release runs. Its own checks (equivalence with the patched RTL, spares, gating, clock report against the start's) pass in make signoff, and a series term needs a control end of about +80 ps, not +55 ps.
* The leaf balance's delay step, one BUFx3 of 9.9 to 26.9 ps, is not always smaller than its 18 ps window, so the balance had not settled after its six rounds.
* All 42 memory clock buffers end at BUFx24, the largest, and some memories still arrive up to 21 ps after their aim. The memories set the skew (46.3 ps against 36.3 ps for the registers alone). A memory that is late should move to an earlier tree net instead.
* Sign-off's hold at FF is +8.5 ps into a memory write address, under the flow's 10 ps margin, and rests on the memories' typical-only view.
* Shift-mode setup fell from +144.0 to +70.2 ps on the core reset's recovery path, which repair buffered with eight small cells, and sign-off reads one scan input port about 16 ps worse than the flow's extraction (run record paths3).
* Global routing lists 558 gcells over capacity against 288 in 1.2.1, with no router violation after detailed routing.
* The metal-only stage can't hold a touched net that already runs above M4 to M2-M4, and the router moves short pieces of touched nets (run record eco_branch1).
* As in 1.2.1: typical-only memory views, the reset bound outside the models, three mutants surviving with written reasons, and two bench weaknesses (plan, section Verification).
