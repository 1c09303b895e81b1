Purine-PSW release 1.2.1
========================

Release 1.2.1 is the first functional fix made in metal alone. It keeps the base layers of release 1.2 (commit 7caafe1, flow run run39), and only M1 to M7 and V1 to V6 differ.
ENG_EVENTS now keeps an engine event that meets a write to it, and an invalid far-end APS word raises a new interrupt, FAR_END, which software enables with IRQ_MASK bit 4.
From a clean clone with an empty build folder, ``make`` builds the base layers of 1.2 at their commit in ``build/base``, whose final DEF equals run39's, and applies the change list of the fix (flow run run40). ``make signoff SIGNOFF_FLAGS=--record`` judged it as signoff13, whose faults check alone failed when the disk filled, and ``make release`` judged the same build folder at the release commit 338ee4f as signoff14.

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
* The change list (``eco/release_1.2.1``) takes 24 spare gates and 3 spare flops of run39 in six islands of the engine and the control registers, on the nets that 1.2's synthesis left, and routes 57 nets again. No cell is added, removed, moved or resized, and no clock net is touched. The spare flops keep their clock leaves and scan connections.
* The fixed netlist is proved equal to the head RTL synthesized, in two steps, with each taken flop paired with its register through the map kept with the change list (design review R19).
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
     - +8.7
   * - insertion and skew at SS (ps)
     - 324.9, 51.7
     - 324.9, 51.7
   * - static IR drop, worst rail
     - 1.12%
     - 1.12% (7.9 mV)
   * - spare cells free
     - 4,494
     - 4,467
   * - coverage, lines and branches
     - 98.8%, 97.6%
     - 99.0% lines, 97.7% branches

Hold fell on the new path from the far-end pulse's flop to FAR_END's flop, which the stage's extraction read as +11.2 ps against its margin of 10 ps, and sign-off as +8.7 ps.
The hand-off views are in ``build/psw/views``, and their manifest marks each view that differs from 1.2's.

Open
----

* The trial on the build of 1.2.1 (run record eco_trial2) shows a term on the maps unit's nearest-critical path only at the last gate's side input (+24.4 ps), and the stage's hold repair has still not run on a real database. Its whole sign-off run was not made.
* The stage routes every touched net again as a whole, so M6 and M7 change for the long nets that only gained a load, besides the new long nets (run record eco_fix1).
* The record run signoff13 failed its faults check when the fault copies of the project, which now holds the base build, filled the disk. A second record run was stopped for lack of time, so the whole run that passes is the release run, and the record figures come from signoff13, on the bench before its last case (commit f4be956).
* The bench cannot tell ``ahb_irq`` one core cycle late, or FAR_END set one edge late while its clear wins, from the specified behaviour (plan, section Verification).
* As in 1.2: typical-only memory views, the reset bound outside the models, three mutants surviving with written reasons, and the setup margin of 1.2 (run record setup_trace1).
