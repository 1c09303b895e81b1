eco_trial4: the trial signed off whole on release 1.3
====================================================

The trial change of ``tests/cases/eco_trial`` ran once more on the build of flow run run44 (release 1.3), and its own configuration was run whole, alone, as release 1.3's plan asked.
We ran ``make eco_trial ECO_START=<run44>`` with the stage of release 1.3, and then ``make eco_trial_signoff`` on that folder with seven jobs, in the configuration of commit 0c7e58e, whose setup goal is +10 ps.
The trial's final DEF equals the one that signoff16's ``make eco_trial`` made, and the stage of 660cbe6 (setup refusal under 10 ps, hold repair at the measured costs) gave the same DEF again in a folder of its own.
The change itself is that of eco_trial3: an LVT XOR2 in series on the engine's ``event_data[7]``, a spare flop holding ``ready_idle``, and a spare buffer put on the flop's branch by the hold repair.

Whole sign-off
--------------

The first whole run ended SIGNOFF FAIL after 5,201 s, on the record check alone: ``runs/signoff.csv has no row for psw_eco_trial: run once with --record, and commit it``.
Every other check passed (29 passed, antenna, rebuilt, levels and faults not applicable).
The trial's configuration had never been run whole, so the file held no figures for it.
This is no miss of the stage, and the configuration was not changed.
The second whole run, ``make eco_trial_signoff TRIAL_SIGNOFF_FLAGS=--record``, ended SIGNOFF PASS after 5,752 s: 29 passed, antenna, rebuilt, levels and faults not applicable, and record not applicable because the run wrote the configuration's 15 figures to ``runs/signoff.csv`` (commit 30a506b, rows ``psw_eco_trial``; the rows of ``psw`` stay those of release commit 3baf06d).
It ran beside the CI run of run45 for its first 50 minutes, which made it 551 s longer than the first.

.. list-table:: Checks of the trial's whole sign-off (second run)
   :header-rows: 1

   * - check
     - result
   * - lock
     - PASS, 1 of 1 items passed
   * - rebuilt
     - N/A, no [[rebuilt]] view is listed
   * - antenna
     - N/A, the kit has no antenna rules
   * - size
     - PASS, 2 of 2 items passed
   * - placement
     - PASS, 4 of 4 items passed
   * - design
     - PASS, 14 of 14 items passed
   * - structure
     - PASS, 6 of 6 items passed
   * - grid
     - PASS, 7 of 7 items passed
   * - bench
     - PASS, 16 of 16 items passed
   * - coverage
     - PASS, 3 of 3 items passed
   * - equiv
     - PASS, 6 of 6 items passed
   * - frozen
     - PASS, 14 of 14 items passed
   * - lvs
     - PASS, 7 of 7 items passed
   * - rtl
     - PASS, 6 of 6 items passed
   * - crossings
     - PASS, 9 of 9 items passed
   * - macros
     - PASS, 19 of 19 items passed
   * - power
     - PASS, 4 of 4 items passed
   * - electrical
     - PASS, 13 of 13 items passed
   * - parasitics
     - PASS, 3 of 3 items passed
   * - slack
     - PASS, 42 of 42 items passed
   * - corners
     - PASS, 11 of 11 items passed
   * - ir
     - PASS, 2 of 2 items passed
   * - routing
     - PASS, 5 of 5 items passed
   * - gatesim
     - PASS, 24 of 24 items passed
   * - drc
     - PASS, 3 of 3 items passed
   * - exceptions
     - PASS, 3 of 3 items passed
   * - clocks
     - PASS, 16 of 16 items passed
   * - constrained
     - PASS, 19 of 19 items passed
   * - sdc
     - PASS, 21 of 21 items passed
   * - mutants
     - PASS, 2 of 2 items passed
   * - levels
     - N/A, no macro is a hardened block with a gds and no netlist
   * - goals
     - PASS, 10 of 10 items passed
   * - faults
     - N/A, no [[fault]] is listed for this run
   * - record
     - N/A, 15 figures were written to runs/signoff.csv, not compared

Its goals, all met in both runs: no cell added, removed, moved or resized, 7 nets rerouted (at most 7), power 126.28 mW (at most 130), setup +45.6 ps (at least +10, the fix's goal).
The block-wide setup figure is the release's own path OAM end. The trial's end reads +45.9 ps in sign-off's setup report at SS.
Sign-off's hold at FF is +8.5 ps, the release's memory write address.

Pins of the list
----------------

SIGNOFF PASS does not show how close the trial's own pins came, since the block's worst figures are elsewhere.
``make eco_trial_pins`` times every connected input of the list at SS and FF in both modes, one corner per session, once on the flow's parasitics and once on those that the second whole run extracted (``parasitics/SS.spef`` and ``FF.spef`` of its output).
Sign-off's own reports name only the trial's end in setup at SS (+45.9 ps, one of its fifteen worst paths), so the other figures are our timing of the same layout on sign-off's parasitics with the committed constraints. At that end it reads +45.8 ps, 0.1 ps from sign-off's report.

.. list-table:: The trial's pins, setup at SS and hold at FF in the functional mode, ps (``reports/pins.rpt``; the shift mode's hold is the same)
   :header-rows: 1

   * - pin
     - net, wire
     - setup flow / sign-off
     - hold flow / sign-off
   * - ``u_engine.event_data[7]$_DFF_P_/D`` (the end)
     - ``eco_defect_flip``, 6.80 um
     - +36.1 / +45.8 (sign-off's report: +45.9)
     - +27.6 / +26.5
   * - ``spare_r09_c01_xor2/A`` (the flag)
     - ``_104477_``, 6.66 um
     - +36.1 / +45.8
     - +49.1 / +47.8
   * - ``spare_r09_c01_xor2/B`` (the term)
     - ``eco_hold_0``, 0.31 um
     - +421.1 / +423.5
     - +27.6 / +26.5
   * - ``spare_r09_c01_buf/A`` (hold repair)
     - the flop's scan output net, 1.57 um
     - +421.1 / +423.5
     - +27.6 / +26.5
   * - ``spare_r09_c01_flop/D``
     - ``_024924_``, 10.86 um
     - +446.8 / +447.9
     - +17.1 / +16.8

The flow's figures equal the stage's own reports, which load both corners at once.

Setup at sign-off reads 1.1 to 9.7 ps better than the flow at every pin, and hold 0.3 to 1.3 ps worse.
The largest gap in the unsafe direction is 1.3 ps, at the XOR2's A input on the flag's rerouted 6.7 um wire, well under the 5 ps that would be a miss to trace.
The spare flop's D, on the longest wire (10.9 um after its new branch), read 17.1 ps in the stage and 16.8 ps at sign-off, so the stage's hold margin of 15 ps held there by 1.8 ps.
The XOR2's second input and the end, behind the buffer of the hold repair, read 26.5 ps at sign-off.
The largest gap (1.3 ps) goes into the series bar of every spare kind (run record series_cost1).
The comparison failed, as it must, on a copy with one hold figure lowered by 6 ps.

What this does not show
-----------------------

* The trial has one term and three spares. The gaps of 0.3 to 1.3 ps come from wires of 0.3 to 10.9 um, and a fix with wires of 20 to 40 um may read more.
* The trial's function has no effect at the ports, so no testbench run shows its change. The locked testbench passes on the patched RTL in the whole run.
