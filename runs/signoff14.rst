signoff14: release 1.2.1
========================

``make release`` judged flow run run40 at the release commit 338ee4f, with the release bars and seven cores, on the build folder of the clean clone that signoff13 had judged (the base layers of 1.2 built at 7caafe1 in ``build/base``, and the fix applied to them).
The clone was brought from f4be956 to 338ee4f, which adds the bench's last case, the fault list's last two entries, documents and signoff13's record, and no stage input changed, so make rebuilt nothing.
The sign-off run took 71 minutes (4,239 s).

::

    PASS  frozen       8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 21 (all): rtl/psw_ram_1r1w_64x64.sv:13: ... inverted at pin wclk of u_datapath.g_ingress[5].u_port.g_copy[1].u_ram.u_macro
            note: survivor 29 (all): rtl/psw_engine.sv:764: u_engine.slot_b_software inverted
    PASS  slack        42 of 42 items passed
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       13 of 13 items passed, 508 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS psw: 31 passed; not applicable: antenna, rebuilt, levels

Its report has ``release = true`` and nothing pending.
The frozen check finds no cell added, removed, moved or resized against run39's final DEF, the base layers, pins, outline and ports unchanged, V7, M8, V8 and M9 unchanged, and 57 nets rerouted, the change list's count.
Figures: workload power 123.4 mW, setup +17.3 ps (func, SS), +144.0 ps (shift, SS), hold +8.7 ps (FF, into FAR_END's spare flop, +9.4 ps in 1.2), static IR drop 1.12% (7.9 mV), 8.000 blocks per cycle and 70 cycles of latency, mutants 27 of 30 and 20 of 20 (the survivors of 1.2), coverage 99.0% of lines and 97.7% of branches, 0 router and DRC violations, LVS clean.
The thirteen faults (the four engine faults of 1.2 and nine on the lines of 1.2.1) each fail the bench, and every figure lies within the record of signoff13.
