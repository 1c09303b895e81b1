eco_trial1: the metal-only stage on the trial change
=====================================================

The trial change of ``tests/cases/eco_trial`` was applied by ``make eco_trial`` to run39, the routed database of release 1.2 (``ECO_START`` on run39's build folder).
It drops a shadow write while a commit is armed, and loads the first two active groups of port 0's ingress map in the cycle after a write into their shadow block, through a spare flop on the running clock.
That flop is the plan's first way for a term into a gate's enable: a register on the running clock, with the extra cycle in the RTL patch (R18).
The change is not released.

A first run of the stage and its sign-off on an earlier build (run37's layout, before the last clock and placement changes) found two faults of the layout, both mended before run39: each island's tie cell and tie net had one name, which a netlist can't hold, so sign-off's netlist checks stopped, and ``scan_out[15]`` had no buffer (run record spares1).
Its change list named the hold buffers of that build in front of two gates' enables. In run39 the enable net of groups 0 and 1 also feeds the port's other groups, so the list now moves the enables of the five gates of groups 0 and 1 (two of the RTL and three copies) to the new net.

The stage
---------

The list has 34 changes: four spares taken and 12 nets touched, two of them tie nets.
The stage held 145,866 other nets as special wires while it routed, and needed one round, since no touched path came under 10 ps of hold.
The route had no DRC or antenna violation around the change, and the comparison of the two DEF files found the same cells in the same places and other wires on exactly the 12 nets of the list.

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - distance to the pins it serves (um)
   * - ``spare_r15_c09_nand2_a``
     - NAND2x2, LVT
     - 3.5 from the old D's driver, 20.2 from ``commit_armed``, 1.5 to the inverter
   * - ``spare_r15_c09_inv_a``
     - INVx2, LVT
     - 74.4 to ``write_valid``
   * - ``spare_r21_c03_flop``
     - SDFHx1, LVT
     - 7.3 from the shadow block's enable, 1.2 to the NAND
   * - ``spare_r21_c03_nand2_a``
     - NAND2x2, LVT
     - 31.4 from ``copy_enable[0]``, 2.5 to 10.5 to the five gates' enables

Slack through the touched pins in the functional mode, at SS for setup and FF for hold, from the stage's extraction (ps):

.. list-table::
   :header-rows: 1

   * - pin
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``u_maps.write_valid$_SDFF_PP0_/D``
     - 148.2
     - 97.5
     - 71.0
     - 89.1
   * - ``spare_r21_c03_flop/D``
     - tied
     - 145.3
     - tied
     - 102.2
   * - enables of the five gates of groups 0 and 1
     - 294.5 to 299.6
     - 327.8 to 333.6
     - 96.8 to 99.5
     - 52.1 to 71.9

The added term's path had 148.2 ps before the change, 47 ps above the worst path of the maps' commit logic (``u_maps.u_commit.done_pipe[0]``, 100.9 ps) and 117 ps above the maps unit's worst, the lookup's read word (30.8 ps).
It meets timing with 97.5 ps after the change.
Measured against the whole maps unit, the term lies further than the 100 ps that the trial asks for, so on run39 the trial shows R17's reach on a commit path but not on the maps' nearest-critical path.

``make check_gating`` on the trial's database passes every item, with one more register driving a gate's enable (1,723, the spare flop), none of them behind a gate.
``make clock_report`` gives the start's report in both modes, line for line.

The stage took about three minutes (timing before 10 and 9 s, route 28 s, timing after, GDS merge 12 s, comparison 14 s), and the synthesis of the patched copy about 35 s.
``make metal_eco_case`` on the same start refused each of the seven faulty lists with its message and wrote nothing, and the comparison failed on a copy of the trial's DEF with one cell moved and one wire piece of an untouched net removed.

Sign-off
--------

The trial's configuration (``tests/cases/eco_trial/psw_eco_trial.toml``) includes the release's limits and bumps, keeps the base layers, pins, outline and ports of run39 with ``[frozen]``, and allows no cell added, removed, moved or resized and at most 12 nets rerouted.
Its checks ran in three parts with ``-D start=`` on run39's build folder, since one run beside the release's sign-off would not fit in memory: trial_logic, trial_timing and trial_layout.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - run, lines
   * - frozen
     - PASS, 4 of 4
     - trial_logic: base layers, pins, outline and ports 0 changes; cells added, removed, moved and resized 0, nets rerouted 12
   * - goals of the trial
     - PASS, 5 of 5
     - trial_logic. The limits' goals on the bench and the die area measured nothing in that part and stand as errors there
   * - equiv, against the patched RTL synthesized again
     - PASS, 6 of 6
     - trial_logic
   * - rtl, structure
     - PASS, 6 of 6 each
     - trial_logic
   * - slack, both modes, SS, TT and FF
     - PASS, 42 of 42
     - trial_timing: setup +17.3 ps (func, SS, path OAM as in the release), hold +9.4 ps (FF), as in signoff11
   * - electrical, parasitics, corners
     - PASS
     - trial_timing
   * - routing, DRC, LVS
     - PASS, 5 of 5, 3 of 3 and 7 of 7
     - trial_layout
   * - clocks, sdc, constrained, exceptions
     - PASS, 16 of 16, 21 of 21, 19 of 19 and 3 of 3
     - trial_timing, after 73 minutes beside a CI dry run
Every check that the trial asks for passes: frozen, equivalence, structure, timing in both modes at both corners, routing, DRC and LVS. The touched paths keep their margins, and the slack of the whole block is the release's, so the metal-only change cost no timing.
In the first run on run37's layout, the port-budget reference register moved by about a ps with the new wires, which took a scan input path from +0.10 to -0.99 ps there. On run39 every port path passes.
