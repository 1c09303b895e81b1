setup_trace2: the setup margin won back in release 1.3
======================================================

Run record setup_trace1 found that release 1.2 lost its setup margin in cell sizes that repair left at a margin of 0, most of it on the second compute stage of path OAM in port 4.
Release 1.3 repairs setup to +35 ps in placement, after the tree, after routing and in the ECO stage.
We traced the same path, ``u_oam.g_port[4].u_port.c2_restart`` to ``ev_deferred``, in release 1.2.1 (flow run run40) and in the 1.3 candidate (flow run run43) with ``flow/path_trace.tcl``, at SS in the functional mode on each run's final SPEF, together with the worst setup path into each OAM port and each unit.
Both runs read their own spare islands from the database.

The two layouts come from different synthesized netlists. Run40 keeps the netlist of 1.2, and run43 is synthesized from the head RTL and restructured by its own repair, so instance names do not match between them. The stages are matched by their place in the path.

The port 4 path
---------------

The slack of this path went from +12.1 to +88.4 ps. Almost all of the gain is cell delay:

.. list-table:: Clock and data of the port 4 path (ps)
   :header-rows: 1

   * - part
     - run40 (1.2.1)
     - run43 (1.3)
     - change to slack
   * - launch clock at ``c2_restart``
     - 328.1
     - 324.0
     -
   * - capture clock at ``ev_deferred``
     - 279.4
     - 281.6
     -
   * - launch later than capture, less reconvergence credit
     - 48.7 less 23.7 is 25.0
     - 42.3 less 7.2 is 35.1
     - -10.1
   * - clock to Q and cells
     - 556.6
     - 480.2
     - +76.4
   * - wire
     - 2.4
     - 3.4
     - -1.0
   * - setup
     - 23.9
     - 12.9
     - +11.0
   * - slack
     - 12.1
     - 88.4
     - +76.3

The clock now costs 10.1 ps more, because the launch and capture flops share less of their tree (23.7 to 7.2 ps of credit).
The setup time fell with the sharper edge at ``ev_deferred`` (21.8 to 11.3 ps of data slew).

The first three stages are the same logic in both layouts, and repair sized them up:

.. list-table:: Shared stages of the port 4 path (ps, fF)
   :header-rows: 1

   * - stage
     - run40 cell
     - delay
     - run43 cell
     - delay
   * - ``c2_restart`` clock to Q
     - SDFHx1 LVT, 1.5 fF
     - 68.1
     - SDFHx4 LVT, 4.2 fF
     - 65.4
   * - inverter at fanout 10, about 8 fF
     - INVx1 SLVT, output slew 75.5
     - 33.4
     - INVx4 SLVT, output slew 23.8
     - 12.5
   * - OR4x1 SLVT
     - input slew 75.5
     - 47.1
     - input slew 23.8
     - 37.1
   * - sum
     -
     - 148.6
     -
     - 115.0

After the OR4 the two layouts take different logic to the end, 15 cells each.
Run40's tail holds the RVT and LVT adder cells that setup_trace1 named (``FAx1`` RVT, ``FAx1`` LVT at 71.6 ps to SN, ``MAJx2`` LVT at 40.6 ps).
Every cell of run43's tail is SLVT, and its slowest stage is 37.5 ps (``OA33x2``).

The path of run43 is 24.0 um of hops in a box of 3.5 x 17.0 um, against 17.1 um and 4.5 x 11.9 um in run40. Island r13_c01 lies inside the new box, beside its longest hop (11.8 um, ``AO32x2`` to ``INVx2``), and the wire still adds only 3.4 ps.

Worst setup into each unit
--------------------------

.. list-table:: Worst setup slack into each unit, final SPEF, SS, functional mode (ps)
   :header-rows: 1

   * - unit
     - run30 (1.1)
     - run40 (1.2.1)
     - run43 (1.3)
   * - path OAM, port 0
     - 41.5
     - 37.8
     - 60.6
   * - path OAM, port 1
     - 37.6
     - 23.9
     - 40.8
   * - path OAM, port 2
     - 38.9
     - 32.1
     - 50.0
   * - path OAM, port 3
     - 52.0
     - 23.5
     - 52.2
   * - path OAM, port 4
     - 56.4
     - 12.1
     - 51.0
   * - path OAM, port 5
     - 44.1
     - 22.1
     - 48.3
   * - path OAM, port 6
     - 36.9
     - 27.2
     - 58.2
   * - path OAM, port 7
     - 34.8
     - 39.3
     - 50.9
   * - engine
     - 51.1
     - 41.9
     - 91.6
   * - maps and commit
     - 66.7
     - 25.2
     - 81.2
   * - datapath
     - 44.5
     - 28.3
     - 57.7

The run30 column is from setup_trace1.
Every unit of run43 is at or above its 1.1 figure, except port 4, which is 5.4 ps below it.
The worst ends into the engine and the maps are now scan inputs (91.6 and 81.2 ps), and the worst into the datapath is the crossbar (``u_datapath.g_egress[7].u_port.aps_a9[11]``, 57.7 ps).

The new worst path
------------------

The block's worst path in run43 runs in port 1, from ``pick[1][2]`` to ``c2_limit[12]`` (+40.8 ps, and +45.6 ps in sign-off's extraction).
It is compact, with 15.3 um of hops inside a box of 6.4 x 5.2 um that holds island r04_c02.

::

    pin                                    cell             wire   cell   slew fanout   load
    u_oam.g_port[1].u_port.pick[1][2]/QN   SDFHx2 L                101.5   70.7     13  10.07
    _124305_/Y                             OA222x2 SL        2.0    35.6   18.2      1   1.00
    ...    (12 more SLVT stages, 14.4 to 34.5 ps each)
    _179370_/Y                             OR2x2 R           0.1    38.6   15.2      1   0.82
    _194388_/Y                             AO331x1 L         0.1    45.3   21.3      1   0.74
    cells 544.2 ps, wire 3.3 ps, hops 15.3 um, box 6.4 x 5.2 um at (22.3, 44.1)

Its launching flop drives 13 loads from an x2 and takes 101.5 ps, the largest stage of any traced path. Its last two cells are RVT and LVT.
At +40.8 ps it is above the +35 ps aim, so the last repair had no reason to size it further. The margin of 1.3 is the aim plus about 6 ps, not the remains of a path that nothing aimed at.

What the repair margin changed
------------------------------

* With repair aiming at +35 ps, each pass met a path that fell short of the aim and sized it. On the port 4 path that gave an x4 flop, an x4 inverter at fanout 10 and an SLVT tail, which took 76 ps of cell delay off it.
* The ten worst endpoints lie between +40.8 and +53.3 ps, against +12.1 to +24.7 ps in run40. The block's margin now sits at the aim in several ports at once, not at one port's leftover sizes.
* SLVT rose from 5.3% of 145,854 cells (run40) to 5.8% of 150,392 cells (run43), far inside the limit of 25%. The cell count grew by 4,538, most of them hold buffers (2.1% to 2.7% of cell area).
* No detour around an island appears here either. The wire of every traced path adds 3.3 to 3.4 ps in run43.

Not checked
-----------

* The trace uses the flow's final SPEF. Sign-off's extraction reads the worst path 4.8 ps better in run43.
* We did not trace the intermediate databases of run43, so which repair pass sized each cell is not known.
* Only path OAM was traced stage by stage. The gains of the engine (+50 ps) and the maps (+56 ps) come with their extra 25 ps of control margin and were not traced.
* Run40's worst path was not timed in run43's layout, nor run43's in run40's, since the netlists differ.
