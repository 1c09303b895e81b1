eco_trial2: the metal-only trial on the build of release 1.2.1
===============================================================

The trial change of ``tests/cases/eco_trial`` now starts from the build of release 1.2.1, which is run39's base layers with the fix's change list applied.
We ran ``make eco_trial THREADS=4`` with ``ECO_START`` on the build folder of release 1.2.1.
The fix takes 27 spares, among them the inverter of island r15_c09 that the first trial used, so the list was written again.
The change is not released.

The trial makes two changes:

* A term on the maps unit's nearest-critical path. A map response clears bit 4 of ``cfg_rdata`` when a commit was armed in the cycle before it (``armed_seen``, a register of ``commit_armed`` on the running clock).
* The register stage into a clock gate's enable from the first trial (R18), unchanged. Port 0's ingress map loads active groups 0 and 1 in the cycle after a write into their shadow block, through ``follow_write`` in a spare flop.

The first trial's term on ``write_valid`` is dropped. Its path had 148 ps of setup slack, so it showed nothing that the new term does not, and its inverter served its load from 74.4 um.

The read word path
------------------

On the build of 1.2.1 the worst setup end into the maps unit is ``u_maps.u_ctrl_regs.cfg_rdata[4]``, from ``u_maps.read_word[39]`` at +25.2 ps (func, SS).
On run39 the read word path had +30.8 ps (run record eco_trial1). The fix's bit 4 of the read word put its OAI22 and inverter on this path, so its last stages now run through island r15_c09.
Bits 0 to 3 of the response have 79.9 to 152.5 ps.

The path ends in the NOR2 ``_200086_``, whose other input is the inverse of the response enable (``_094874_``, from the inverter ``_175197_``).
We put the term on that input. An OAI22 of the response enable with the QN outputs of ``respond_map`` and of the flop that holds ``armed_seen`` drives it, so bit 4 is cleared exactly when ``respond_map`` and ``armed_seen`` are both set.
The read word path keeps its gates, and the term's own path joins it at its last gate.
An AND in series after the NOR2 would cost two more stages, because the spare mix has no AND or OR and the fix's inverter ahead of the NOR2 can't be freed. At the delays of the path's own inverter and NOR2 (25.9 and 23.1 ps) that would be about 49 ps, which the path does not have. This figure is an estimate and was not run.

.. list-table:: Setup slack of the read word path into ``cfg_rdata[4]`` (func, SS, ps)
   :header-rows: 1

   * - path
     - before
     - after
   * - ``read_word[39]`` to ``cfg_rdata[4]``, through ``_200086_/B``
     - 25.2
     - 24.4
   * - the term, through ``_200086_/A``
     - 212.9 (response enable alone)
     - 141.4

R17 asks that a term on a path within 100 ps of its unit's worst setup slack meets timing.
The term meets timing on the maps unit's worst end, and that end loses 0.8 ps.
It does so because the term enters at the last gate's side input, and not as a stage in series, so the trial shows R17's reach for that case only.

Spares and nets
---------------

The stage took four spares and touched 14 nets, five of them tie or scan output nets of the two islands, in one round.
The nearest OAI22 and spare flops to the response logic (islands r13_c09, r14_c08 and r15_c09) are taken by release 1.2.1. Island r14_c10 is the nearest with both free, and its two cells are 2.1 um apart.
Three spares serve pins beyond the 10 um reach of the maps' control logic, and the change list gives the reasons.

.. list-table:: Spares taken, distances from the stage report
   :header-rows: 1

   * - spare
     - cell
     - distance to the pins it serves (um)
   * - ``spare_r14_c10_flop``
     - SDFHx1, LVT
     - 15.6 from ``_135316_`` (``commit_armed``), 2.1 to the OAI22
   * - ``spare_r14_c10_oai22``
     - OAI22x1, LVT
     - 21.3 from the response enable, 19.6 from ``respond_map``, 22.1 to ``_200086_``
   * - ``spare_r21_c03_flop``
     - SDFHx1, LVT
     - 7.3 from the shadow block's enable, 1.2 to the NAND2
   * - ``spare_r21_c03_nand2_a``
     - NAND2x2, LVT
     - 31.4 from ``copy_enable[0]``, 2.5 to 10.5 to the five gates' enables

``copy_enable[0]`` lies about 25 um from the five gates wherever the NAND2 sits, so the NAND2 sits beside the gates and the long wire is the one from ``copy_enable[0]``, on a path with 327 ps of setup slack.

The route had no DRC or antenna violation around the change.
The comparison of the two DEF files found every cell with its master and place and other wires on exactly the 14 nets of the list.

Slack through the touched pins
------------------------------

Setup at SS and hold at FF, from the stage's extraction in this run's stage report (ps).
In the shift mode every setup slack is above 9.5 ns and every hold slack is as in the functional mode.

.. list-table::
   :header-rows: 1

   * - pin
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``_200086_/A``
     - 212.9
     - 141.4
     - 63.7
     - 29.1
   * - ``spare_r14_c10_oai22`` inputs
     - tied
     - 141.4 to 422.9
     - tied
     - 29.1 to 94.8
   * - ``spare_r14_c10_flop/D``
     - tied
     - 279.7
     - tied
     - 97.0
   * - ``spare_r21_c03_flop/D``
     - tied
     - 145.3
     - tied
     - 102.2
   * - ``spare_r21_c03_nand2_a`` inputs
     - tied
     - 326.9 to 382.0
     - tied
     - 52.4 to 78.2
   * - enables of the five gates of groups 0 and 1
     - 294.5 to 299.6
     - 326.9 to 332.6
     - 96.8 to 99.5
     - 52.4 to 72.3

Hold repair
-----------

No end of a touched path came under the 10 ps margin, so the stage ran one round and wrote no hold lines.
The shortest new path runs from the spare flop through the OAI22 and ``_200086_`` into ``cfg_rdata[4]``, with 29.1 ps.
The trial therefore does not show the hold rounds on the real database.

The reason is the flop's clock-to-output delay at FF against the skew that neighbouring flops see.
``commit_armed``'s QN, with 15 fF on it, switches 61.8 ps after its clock, while the spare flops of islands r14_c10 and r15_c09 sit on leaves about 7 ps earlier than the response flops.
Over the 7,121 pairs of a maps flop and a free spare flop within 8 um of it, the spare flop's clock is at most 16.8 ps later than the maps flop's at FF, and the maps flop's at most 11.6 ps later than a ``clk_core`` spare flop's, before the reconvergence credit.
A miss between neighbouring flops through one spare gate therefore needs a pair near the largest skew with a lightly loaded QN. The trial's functions offered no such pair, and we did not build one for the purpose.

To see the hold rounds work on the real database, we ran the same list once more with the margin raised to 35 ps (``HOLD_MARGIN=35 make metal_eco``, into ``build/eco_trial2_hold35``).
This run is not the trial.
The first round found ``cfg_rdata[4]/D`` at 29.1 ps and took ``spare_r13_c09_buf`` (BUFx4, 6.4 um away) in front of it.
The second round applied the list with that repair to the start database again and routed it. Hold at that end rose to 50.7 ps, but setup on the read word path fell from +24.4 to -26.8 ps, and the stage stopped, as it must, on negative setup through the change.
One spare buffer in series at this end thus costs 51.2 ps at SS, twice what the path has. This measures the case that R17 warns of on the maps unit's worst path, and it shows that the stage's repair in front of the end can't serve an end with short setup slack. A repair at the short path's own entry (here the OAI22's B2 input) would leave the read word alone.

Clock and gating
----------------

``make check_gating`` on the trial's database passes every item, with 1,723 registers driving gate enables and none of them behind a gate.
``make clock_report`` gives the start's reports in both modes line for line (insertion 324.9 ps and skew 51.7 ps at SS).

Sign-off in part
----------------

We ran frozen, goals and the timing group with ``-j 4`` and ``-D start=`` on the build of 1.2.1, in ``build/signoff/trial_part`` (42.5 minutes beside another sign-off run).
That run still had the first trial's bound of 12 rerouted nets, so its goals check failed on 14. We raised the bound to the trial's 14 and ran frozen and goals again in ``build/signoff/trial_goals``, equivalence alone in ``build/signoff/trial_equiv``, and rtl, structure and crossings in ``build/signoff/trial_logic``.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - run, lines
   * - frozen
     - PASS, 4 of 4
     - trial_part. Cells added, removed, moved and resized 0, nets rerouted 14
   * - goals of the trial
     - the trial's 5 of 5 pass, 3 errors
     - trial_goals. Nets rerouted 14, at most 14. The limits' goals on the bench and the die area measured nothing in a partial run and stand as errors there, as in eco_trial1
   * - equiv, against the patched RTL synthesized again
     - PASS, 6 of 6
     - trial_equiv, 96 s. With ``scan_en`` at 0 and the scan outputs left out
   * - rtl, structure, crossings
     - PASS, 6 of 6, 6 of 6 and 9 of 9
     - trial_logic
   * - slack, both modes, SS, TT and FF
     - PASS, 42 of 42
     - trial_part. Setup +17.3 ps (func, SS, ``u_oam.g_port[4].u_port.ev_deferred``), hold +8.7 ps (FF, ``spare_r13_c09_flop``)
   * - electrical, parasitics, corners
     - PASS, 13 of 13, 3 of 3 and 11 of 11
     - trial_part
   * - clocks, sdc, constrained, exceptions
     - PASS, 16 of 16, 21 of 21, 19 of 19 and 3 of 3
     - trial_part

The worst setup end is path OAM's, as in the release.
The worst hold end is ``spare_r13_c09_flop``, which holds FAR_END for release 1.2.1 and which the trial does not touch. The stage's extraction gives it 11.2 ps on both the build of 1.2.1 and the trial's.

What failed or was not run
--------------------------

* The trial itself does not exercise the hold repair. The run with a 35 ps margin exercised it and ended on negative setup, as above.
* The trial's whole sign-off was not run, so routing, antennas, DRC, LVS, power and IR are unchecked for this list in sign-off. The stage's own route check found no DRC or antenna violation around the change.
* The trial's term is not a stage in series on the read word path. The 49 ps figure for an AND there is an estimate, and the 51.2 ps of a spare buffer there is from the run with a 35 ps margin.
