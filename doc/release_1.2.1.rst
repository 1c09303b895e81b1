Purine-PSW release 1.2.1
========================

Release 1.2.1 is the first functional fix made in metal alone. It keeps the base layers of release 1.2 (commit 7caafe1, flow run run39), and only M1 to M7 and V1 to V6 differ.
ENG_EVENTS now keeps an engine event that meets a write to it, and an invalid far-end APS word raises a new interrupt, FAR_END, which software enables with IRQ_MASK bit 4.
From a clean clone with an empty build folder, ``make`` builds the base layers of 1.2 at their commit in ``build/base``, whose final DEF equals run39's, and applies the change list of the fix (flow run run40). ``make signoff SIGNOFF_FLAGS=--record`` judged it as signoff13, whose faults check alone failed when the disk filled, and ``make release`` judged the same build folder at the release commit 338ee4f as signoff14. That run ended SIGNOFF PASS with the release bars and nothing pending, every figure within the record, and our own checks passing beside it.
A CI dry run of commit 602d060 (clean clone, empty HOME, ``.ci/run``) passed in 23 minutes, with a base DEF equal to run39's and a fixed DEF equal to run40's.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - register
     - release 1.2.1
   * - ENG_EVENTS (0xA008)
     - Each bit is set by its event, or kept unless its own data bit clears it. An event in the cycle of its clear wins. In 1.2 any write dropped an event of its cycle.
   * - IRQ_STATUS bit 4 (0x0110), FAR_END
     - W1C and sticky. Set one core cycle after each decision of the engine that sets ENG_EVENTS bit 1 (an invalid far-end APS word).
   * - IRQ_MASK bit 4 (0x0114), FAR_END_ENABLE
     - Reset 0. 1 passes FAR_END to ``ahb_irq``. Bits 3:0 mask as before, so IRQ_MASK reads 0xF after reset.

Software written for 1.2 writes IRQ_MASK with bit 4 clear, so FAR_END never reaches ``ahb_irq`` for it. It should ignore IRQ_STATUS bit 4 on read.
The interface specification now also gives the clock edge at which a register write takes effect, and when ``ahb_irq`` follows a change.

How it was made
---------------

* The RTL, bench, model and documents at head describe 1.2.1. The base layers come from commit 7caafe1, which make clones into the build folder, so later flow changes never move them.
* The change list (``eco/release_1.2.1``) takes 24 spare gates and 3 spare flops of run39 in six islands of the engine and the control registers, on the nets that 1.2's synthesis left, and routes 57 nets again (400 um of wire before, 797 um after). No cell is added, removed, moved or resized, and no clock net is touched. The spare flops keep their clock leaves and scan connections.
* The fixed netlist is proved equal to the head RTL synthesized, in two steps, with each taken flop paired with its register through the map kept with the change list (design review R19). A fault planted on a taken spare is refuted at ``cfg_rdata[4]``.
* The worst setup path through the change ends at ``cfg_rdata[4]`` with +25.2 ps at SS, and every group of the port budgets keeps its slack of 1.2 (run record port_slack1) within 0.08 ps.
* The bench has three new runs. ``eng_events`` and ``far_end_irq`` fail on the RTL of 1.2, and nine planted faults on the new lines each fail a run.

.. list-table:: Release 1.2 against 1.2.1
   :header-rows: 1

   * - figure
     - 1.2 (signoff11, run39)
     - 1.2.1 (signoff14, run40)
   * - workload power (mW)
     - 123.4
     - 123.4
   * - setup, func, SS (ps)
     - +17.3
     - +17.3
   * - hold, FF (ps)
     - +9.4
     - +8.7, into FAR_END's spare flop
   * - hold between memories and their flops, FF (ps)
     - +13.4
     - +13.4, into a 64x64
   * - routing, DRC, LVS, slew and capacitance
     - 0 router violations, DRC and LVS pass
     - 0 router violations, DRC and LVS pass, electrical pass
   * - insertion at SS, TT and FF (ps)
     - 324.9, 244.0, 199.1
     - 324.9, 244.0, 199.1
   * - skew at SS, TT and FF (ps)
     - 51.7, 47.5, 45.1
     - 51.7, 47.5, 45.1, every clock figure within 0.1 ps of 1.2's
   * - clock gates, levels to their flops
     - at most 1 (2,151 gates)
     - at most 1 (2,151 gates)
   * - static IR drop, worst rail
     - 1.12%
     - 1.12% (7.9 mV)
   * - die area (um2)
     - 55,973
     - 55,973, frozen against run39
   * - SLVT share, hold buffers
     - 5.3%, 2.1%
     - 5.3%, 2.1%
   * - scan chains shifting as traced
     - 17 of 17
     - 17 of 17, the three taken spare flops in place
   * - control outputs unknown after reset
     - none
     - none
   * - timing abstract against the flat block (ps)
     - 2.5
     - 2.5
   * - throughput, latency
     - 8.000 blocks per cycle, 70 cycles
     - 8.000 blocks per cycle, 70 cycles
   * - mutants, all and in control logic
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20, the same three survivors
   * - coverage, lines and branches
     - 98.8%, 97.6%
     - 99.0% lines, 97.7% branches
   * - spare cells free
     - 4,494
     - 4,467
   * - spare reach, control units and elsewhere (um)
     - 9.8, 10.5
     - 9.8, 10.5
   * - cells
     - 117,848 synthesized, 145,854 placed
     - 145,854 placed (the head RTL synthesizes to 118,399)

Hold fell on the new path from the far-end pulse's flop to FAR_END's flop, which the stage's extraction read as +11.2 ps against its margin of 10 ps, and sign-off as +8.7 ps.
The release note of 1.2 gave a spare reach of 9.4 um in the control units, a figure of an earlier run. The final layout of run39, which run40 keeps, gives 9.8 um (path OAM, run record eco_fix1).
Three questions left by 1.2 are answered in run records setup_trace1 (the setup lost in 1.2 is cell delay that repair to a margin of 0 left, not detours around islands), clock_slew1 (50.3 ps at TT at the register clock pins, from ICGx1 gate copies that the leaf balance of 1.2 shrank) and port_slack1.
The hand-off views are in ``build/psw/views``, and their manifest marks each view that differs from 1.2's.

Open
----

* The trial on the build of 1.2.1 (run record eco_trial2) shows a term on the maps unit's nearest-critical path only at the last gate's side input (+24.4 ps), and the stage's hold repair has still not run on a real database. Its whole sign-off run was not made.
* The stage routes every touched net again as a whole, so M6 and M7 change for the long nets that only gained a load, besides the new long nets (run record eco_fix1).
* The record run signoff13 failed its faults check when the fault copies of the project, which now holds the base build, filled the disk. A second record run was stopped for lack of time, so the whole run that passes is the release run, and the record figures come from signoff13, on the bench before its last case (commit f4be956).
* The bench cannot tell ``ahb_irq`` one core cycle late, or FAR_END set one edge late while its clear wins, from the specified behaviour (plan, section Verification).
* As in 1.2: typical-only memory views, the reset bound outside the models, three mutants surviving with written reasons, and the setup margin of 1.2 (run record setup_trace1).
