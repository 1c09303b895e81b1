eco_branch1: hold repair on the branch and kept wires in the metal-only stage
============================================================================

The metal-only stage had two faults that eco_trial2 and eco_fix1 showed.
Its hold repair put a spare in front of the failing end, so the spare sat on the long path into that end too (one spare buffer took 51 ps of setup from the read word into ``cfg_rdata[4]``).
Its route removed the whole wire of every touched net, so a net that only gained a load came back with new upper segments, and the fix of release 1.2.1 changed the masks of M1 to M7 and V1 to V6.

We changed the stage as described in the note Metal-only ECOs (sections Keeping the other wires and Hold repair) and ran it on the base layers of release 1.2, which make builds at commit 7caafe1 (the same final DEF as run39), with every spare free.
Three lists were applied, with ``make metal_eco THREADS=4``:

* the trial list of ``tests/cases/eco_trial``;
* a development list: the trial list and a term on the engine's reply table, through a spare flop, an inverter and a NAND2 into the side input of the last gate of ``u_engine.reply_table[1]`` (``_199955_/B``), an end with +53.8 ps of setup at SS that a spare buffer could not take;
* the change list of release 1.2.1.

The development list has no RTL patch and is not kept in the repository.
For comparison the stage as it was ran the trial list, and the development list at the raised hold margin described below.

Kept wires
----------

Metal taken off and added on the touched nets, from the comparison of each run's DEF with the base's (segments joined into runs on each line, as the note describes).
For release 1.2.1 the old stage's figures are those of the fixed DEF that make builds, which equals run40's.

.. list-table::
   :header-rows: 1

   * - list
     - stage
     - nets touched
     - wire off (um)
     - wire on (um)
     - nets that lost no pin but lost metal
     - mask layers that differ
   * - trial
     - old
     - 14
     - 128.6
     - 245.2
     - 6
     - M1 to M7, V1 to V6
   * - trial
     - new
     - 14
     - 12.8
     - 132.8
     - 4
     - M1 to M6, V1 to V5
   * - release 1.2.1
     - old
     - 57
     - 281.3
     - 678.2
     - 13
     - M1 to M7, V1 to V6
   * - release 1.2.1
     - new
     - 58
     - 34.1
     - 429.5
     - 8
     - M1 to M7, V1 to V6

The wire still taken off is that of the branches to the pins that left their nets (the five gate enables of ``net21047`` in the trial give 6.9 um of it) and short pieces that the router moved to make way.
The nets that lost no pin but lost metal lost 0.4 to 2.5 um each, or 6.7 um for one net of the fix of 1.2.1 (``_017787_``, on M5).
The router does this by itself, and the stage has no command that forbids it.

In the trial, 10 of the 14 touched nets were held to M2 to M4.
The other four already had wire above M4, and two of them took upper layers for their new branch: ``_033684_`` (from ``copy_enable[0]``, whose wire reaches M7) and ``_055133_`` (``commit_armed``, M5) took 19.9 um of M6 and four V5 vias.
These two branches are the reason that M5, M6, V4 and V5 change. M1 changes by the pads of new V1 vias.
In the fix of 1.2.1, M6, M7, V5 and V6 change only by one stack of vias from the M7 segment of ``net20405`` down to its new load (1.6 um of new wire), and M5 by 12.1 um on four nets whose wire already reached M5.
The old stage had taken 99 um off M7 and put 91 um back.

Every route had no DRC or antenna violation around the change and no wiring fault in the block, and every comparison found the same cells, port pins and supply wires and other wires on the listed nets alone.

Hold repair on the branch
-------------------------

At the stage's margin of 15 ps no end of the trial or the development list missed hold. The shortest new paths were +31.3 ps into ``cfg_rdata[4]`` and +28.5 ps into ``reply_table[1]``, both from a spare flop through one spare gate.
To run the repair on the real database, we applied the development list once more with ``HOLD_MARGIN=35``, with the new stage and with the old one.

.. list-table:: Setup at SS and hold at FF in the functional mode (ps), the shift mode's hold being the same
   :header-rows: 1

   * - end
     - base, setup / hold
     - with the change, before repair
     - old stage, spare at the end
     - new stage, spare on the branch
   * - ``u_engine.reply_table[1]$_DFFE_PP_/D``
     - 53.8 / 64.2
     - 18.8 / 28.5
     - -18.2 / 47.1, stage stopped
     - 21.5 / 61.8
   * - ``u_maps.u_ctrl_regs.cfg_rdata[4]$_SDFF_PP0_/D``
     - 115.4 / 29.7
     - 114.5 / 29.7, and 31.3 through the term
     - 64.3 / 49.0
     - 114.5 / 29.7, and 42.6 through the term

The new stage took ``spare_r07_c09_delay`` in front of ``spare_r07_c09_nand2_a/B`` (466.4 ps of setup there) and ``spare_r14_c10_buf`` in front of ``spare_r14_c10_oai22/B2`` (418.4 ps), and needed two rounds.
The end of ``reply_table[1]`` could not have taken either spare, and the old stage's buffer there ended at -18.2 ps.
``cfg_rdata[4]`` keeps its own hold path of +29.7 ps, which no change touches, so only the old stage's spare at the end lifted it.

The fix of release 1.2.1 at the margin of 15 ps met the repair as well.
FAR_END's spare flop read +13.3 ps after the first round, and the stage took ``spare_r13_c09_buf`` in front of ``spare_r13_c09_aoi22/B1``, the input that the far-end pulse reaches over its 21 um wire, which left that end at +27.7 ps of hold and +181.4 ps of setup.
The worst setup through that change was +31.9 ps at ``_200086_/B`` (+25.2 ps in run40).
This build takes a 28th spare and other wires than run40, so it is not the release.

The proof and the spare check named the spares taken from the fix's own list, so a spare of the hold repair was dropped from the proof, and its net left undriven.
On this build the register-by-register step of equivalence then ended with exit 3.
Both now take the list as applied, hold repair included (``changes_applied.txt`` in the build). Equivalence then proved both steps (20 s and 7 s), and the spare check passed with 28 spares in use.

Refusals
--------

``make metal_eco_case`` on the new build of the fix of 1.2.1 refused the seven faulty lists with their messages and wrote nothing, and the comparison failed on the planted DEF with one moved cell and one cut wire of an untouched net.
Its new case gives the spares a cost of 1,000 ps at a margin of 35 ps. The hold repair stopped on FAR_END's spare flop with "no pin on the short path into spare_r13_c09_flop/D has the setup slack for a spare" and wrote no line.

What was not run
----------------

* No hold miss at the real margin was found on release 1.2, so the repair ran only at 35 ps here.
* The stage's stop when no pin of a short path has the setup slack for a spare was seen only with the planted costs.
* The lists were not signed off, and the figures are the stage's own extraction.
* The costs of 51 and 90 ps are single estimates. Each round times the result again and stops on negative setup.
