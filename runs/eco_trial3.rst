eco_trial3: the metal-only trial on release 1.3
================================================

The trial change of ``tests/cases/eco_trial`` now starts from the routed database of release 1.3 (flow run run43), in which every spare is free.
We ran ``make eco_trial THREADS=4 ECO_START=<run43>`` and then ``make metal_eco_case`` with the same folders.
The change is not released, and its sign-off was not run.

The trial has one term, in the engine loop.
The defect change flag of the picked OAM event, ``event_data[7]``, is inverted in the cycle after port 3's ready pulse.
A spare XOR2 goes in series between the OR4 ``_185308_`` that forms the flag and the register, and a spare flop holds ``ready_idle``, the register of ``!oam_ev_ready[3]``, whose QN drives the XOR2's other input.
No event is picked in the cycle that the term acts in, since ready pulses are four cycles apart, so the ports see no change.
The term shows two things that no earlier trial did: a spare gate in series on a control path, and a new short path that misses the hold margin at an end whose setup can't take a spare.

Spares and nets
---------------

The stage took three spares, all from island r09_c01, the nearest island to ``event_data[7]`` with a free XOR2 and flop.
At FF the flop's clock arrives at 173.4 ps on its early edge and the register's at 203.6 ps on its late one, and their tree paths part at the second level, so only 9.7 ps return as reconvergence credit. That is what makes the new path short.
Distances are from the stage report.

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - distance to the pins it serves (um)
   * - ``spare_r09_c01_flop``
     - SDFHx1, LVT
     - 5.6 from ``oam_ev_ready[3]``, 1.3 to the buffer
   * - ``spare_r09_c01_xor2``
     - XOR2x2, LVT
     - 6.9 from ``_185308_``, 6.2 to ``event_data[7]``
   * - ``spare_r09_c01_buf`` (hold repair)
     - BUFx4, LVT
     - 1.3 from the flop, 0.3 to the XOR2

Seven nets were routed again, all held to M2 to M4: the flag's old net ``_104477_``, the new nets ``eco_defect_flip`` and ``eco_hold_0``, ``oam_ev_ready[3]``'s QN net ``_024924_``, the spare flop's scan output net and the island's two tie nets.
The route had no DRC or antenna violation around the change and no wiring fault, and the comparison of the two DEF files found every cell with its master and place and other wires on the listed nets alone.
Two nets that lost no pin had kept parts moved by the router, 1.33 um on ``_024924_`` and 0.11 um on the scan output net.

.. list-table:: Mask layers that change, from ``reports/compare.rpt``
   :header-rows: 1

   * - layers
     - reason
   * - M2, M3, M4
     - the new branches: 2.5, 16.0 and 3.6 um added, 1.3, 1.1 and 0.4 um taken off
   * - V1, V2, V3
     - vias of those branches, and the pin vias of the three spares
   * - M1
     - the pads of the new V1 vias alone (no M1 wire)

V4 to M9 are unchanged, and the trial's sign-off configuration freezes them.

Slack
-----

Setup at SS and hold at FF, in the flow's extraction, from the stage's reports (ps).
Before is run43, round 1 is the change alone, and after is the final round with the hold repair.

.. list-table::
   :header-rows: 1

   * - pin
     - mode
     - setup before / round 1 / after
     - hold before / round 1 / after
   * - ``event_data[7]/D``
     - func
     - 102.8 / 36.4 / 36.1
     - 36.3 / 14.7 / 27.6
   * - ``event_data[7]/D``
     - shift
     - 9462.8 / 9396.4 / 9396.1
     - 36.3 / 14.7 / 27.6
   * - ``spare_r09_c01_xor2/A`` (the flag)
     - func
     - tied / 36.4 / 36.1
     - tied / 49.0 / 49.1
   * - ``spare_r09_c01_xor2/B`` (the term)
     - func
     - tied / 449.1 / 421.1
     - tied / 14.7 / 27.6
   * - ``spare_r09_c01_flop/D``
     - func
     - tied / 446.9 / 446.8
     - tied / 17.1 / 17.1

The XOR2 in series cost 66.7 ps of setup at ``event_data[7]``, and the end keeps +36.1 ps.

Hold repair
-----------

The first round found ``event_data[7]/D`` at 14.7 ps in both modes, under the 15 ps margin, on the path from the spare flop through the XOR2's B input.

::

   # hold of round 1 at u_engine.event_data[7]$_DFF_P_/D, 14.7 ps in mode func, buf in front of
     spare_r09_c01_xor2/B (449.1 ps setup), spare 0.3 um away

The stage walked that path from its launch, found the XOR2's B input as the first pin that the list connects, with 449.1 ps of setup there, and put ``spare_r09_c01_buf`` in front of it.
It took a buffer rather than a delay cell because the miss was under 5 ps.
The end itself had 36.4 ps of setup, below the 61 ps that a buffer there needs (51 ps and the 10 ps margin), so the repair in front of the end would have been refused.
The second round applied the list with the repair to the start database again: hold at the end rose to 27.6 ps and setup stayed at +36.1 ps, because the buffer sits on the term's branch only.

Checks
------

* Equivalence of the trial's netlist with the patched RTL: the RTL step 22 s and the register-by-register step 7 s, both exit 0.
  Synthesis of the patched RTL inferred 276 clock gates against the release's 278 (``commit_count`` and ``u_oam.rounds`` went ungated), which renumbered the gates, and the register-by-register step first ended with 1,005 registers without partner.
  It now takes the library gates as enables after a metal-only change.
  The spare flop first held ``oam_ev_ready[3]`` through its QN net, inverted against the synthesized register, which equivalence refuted at ``ready_seen`` and ``event_data[7]``. The RTL register is therefore ``ready_idle``, the inverse, which the spare flop holds as it is wired.
* Spare check: every item passes, with 3 spares counted as used.
* Gating check: every item passes (1,864 gates, none of 1,722 enable registers behind a gate).
* Clock report: insertion 322.3 ps and skew 46.3 ps at SS, and both modes match run43's line for line (no figure moved).
  The comparison failed on the arrival that ``tests/cases/clock_moved.sh`` moves by 2 ps.
* The testbench on the patched RTL, in a part run of the trial's configuration (``--only design,bench``): both pass, with 8 blocks per cycle and a latency of 70 cycles.
* ``make metal_eco_case`` on the trial's database refused the seven faulty lists, stopped the hold repair at a margin of 35 ps with "no pin on the short path into spare_r09_c01_flop/D has the setup slack for a spare" and no line written, and failed the comparison on the planted DEF with one moved cell and one cut wire.

What was not met or not run
---------------------------

* The XOR2 cost 66.7 ps in series, more than the 50 ps for which the control classes keep +55 ps. On an end at exactly +55 ps the same term would end at about -12 ps.
  A scratch run put the SLVT XOR2 of island r09_c11 in series into ``reply_table[1]``, the engine loop's worst end, and took it from +92.5 to +41.5 ps (51.0 ps). That list is not kept.
* The term's end, at +36.1 ps, is now the worst setup end of the block in the flow's extraction (run43's worst is +40.8 ps in path OAM).
* The hold miss is 0.3 ps under the margin. A database rebuilt from the same netlist may place the spare flop's leaf otherwise and not miss, and then the repair does not run.
* The term has no effect at the ports. This keeps the locked testbench passing, but no run of the testbench shows a change, and the new register and XOR2 serve only the trial.
* The trial's whole sign-off was not run, so the 15 ps margin against sign-off's extraction of the new wire is not yet checked.
