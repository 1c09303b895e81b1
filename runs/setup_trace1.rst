setup_trace1: the setup margin lost between release 1.1 and release 1.2
========================================================================

Sign-off gave +41.3 ps of setup at SS in the functional mode on release 1.1 (flow run run30, signoff9) and +17.3 ps on release 1.2 (flow run run39, signoff11), both in path OAM.
Both layouts come from the same synthesized netlist. The difference is the 321 spare islands and the clock and repair steps that came with them (run record spares1).
We traced the worst paths stage by stage in both layouts to find where the 24 ps went.

``flow/path_trace.tcl`` reads a final database with its final SPEF in the functional mode at SS, takes the worst setup path into ``u_oam.*`` and any named paths, and gives each stage with its place, its cell delay, the wire delay into it, its slew, fanout and load, the routed length of the driven net and the length of the hop from the driver's pin to the next cell's pin.
It names every spare island within 3 um of a hop and every island inside the path's box. Run30 has no islands, so its paths were read against the islands of run39 (``ISLANDS`` on run39's spare list), which shows what the islands would have met there.
It also gives the worst setup slack into each unit.
Both runs were made with two threads each, on the builds of the two releases.

The worst paths
---------------

The flow's extraction and sign-off's own differ by about 5 ps here, but both put the worst path at the second compute stage of path OAM.

.. list-table:: Worst setup path at SS, functional mode (ps)
   :header-rows: 1

   * - run
     - timing
     - slack
     - path
   * - run30
     - sign-off, signoff9
     - 41.3
     - port 1, ``c2_restart`` to ``posted``
   * - run30
     - final SPEF
     - 34.8
     - port 7, ``c2_bip_hit`` to ``ev_deferred``
   * - run39
     - sign-off, signoff11
     - 17.3
     - port 4, ``c2_restart`` to ``ev_deferred``
   * - run39
     - final SPEF
     - 12.1
     - port 4, ``c2_restart`` to ``ev_deferred``

Every unit lost margin, not only path OAM next to the islands:

.. list-table:: Worst setup slack into each unit, final SPEF, SS (ps)
   :header-rows: 1

   * - unit
     - run30
     - run39
   * - path OAM, ports 0 to 7
     - 41.5, 37.6, 38.9, 52.0, 56.4, 44.1, 36.9, 34.8
     - 37.8, 23.9, 32.1, 23.5, 12.1, 22.1, 27.2, 39.3
   * - engine
     - 51.1
     - 41.9
   * - maps and commit
     - 66.7
     - 30.8
   * - datapath
     - 44.5
     - 28.3

Port 4 fell furthest, by 44 ps, and six of the ten worst endpoints of run39 are in its second stage.
Ports 1 and 7, which set the worst path of run30, did as well or better in run39 on the same paths (37.6 to 39.2 ps and 34.8 to 39.3 ps).

Port 4 side by side
-------------------

Between the same start and end, ``u_oam.g_port[4].u_port.c2_restart`` to ``ev_deferred``, the slack fell from 69.9 to 12.1 ps.
The two layouts take different routes through the adder after ``_147969_``. Run30's worst leaves it at CON through ``_147973_`` and run39's at SN through a chain of majority cells from ``_192162_``.
Run30's route timed in run39 gives 14.9 ps, and run39's route timed in run30 gives 73.4 ps, so the loss is not a new route.

.. list-table:: Clock and data of the worst port 4 path (ps)
   :header-rows: 1

   * - part
     - run30
     - run39
     - change to slack
   * - launch clock at ``c2_restart``
     - 372.2
     - 328.1
     -
   * - capture clock at ``ev_deferred``
     - 312.0
     - 279.4
     -
   * - launch later than capture, less reconvergence credit
     - 60.2 less 25.4 is 34.8
     - 48.7 less 23.7 is 25.0
     - +9.8
   * - clock to Q and cells
     - 488.7
     - 556.6
     - -67.9
   * - wire
     - 3.1
     - 2.4
     - +0.7
   * - setup
     - 23.4
     - 23.9
     - -0.5
   * - slack
     - 69.9
     - 12.1
     - -57.8

The clock favours run39 by 9.8 ps. The whole loss is cell delay, and most of it sits in the first five stages, which both routes share:

.. list-table:: Shared stages of the port 4 path (ps, um)
   :header-rows: 1

   * - stage
     - run30 cell, place
     - delay
     - run39 cell, place
     - delay
   * - ``c2_restart`` clock to Q
     - SDFHx4 LVT, (11.5, 132.4)
     - 58.1
     - SDFHx1 LVT, (9.8, 134.6)
     - 68.1
   * - ``_147859_``, fanout 10, about 8.1 fF
     - INVx2 SLVT
     - 17.8
     - INVx1 SLVT
     - 33.4
   * - ``_147964_``
     - OR4x1 SLVT
     - 43.2
     - OR4x1 SLVT, input slew 75.5
     - 47.1
   * - ``_147966_`` to CON
     - FAx1 SLVT
     - 28.8
     - FAx1 RVT
     - 35.8
   * - ``_147967_``
     - INVx2 SLVT
     - 9.5
     - INVx1 SLVT
     - 15.4
   * - sum
     -
     - 157.4
     -
     - 199.8

Run39's own tail adds the slow cells that its route picks up: ``_147969_`` is FAx1 LVT (71.6 ps to SN), ``_192162_`` MAJx2 LVT (40.6 ps) and ``_192163_`` INVx1 RVT, where run30 has SLVT cells on the same instances.

Islands and wire
----------------

The port 4 path of run39 is short and compact: 17.1 um of hops in a box of 4.5 x 11.9 um at (9.8, 134.6), against 21.3 um and 3.2 x 14.3 um in run30.
No island lies inside its box. Island r13_c01 lies within 3 um of eight hops of run39's path, beside the adder, and of eleven of run30's. All the wires of run39's path add 2.4 ps.
The longest hop is 8.0 um, from ``_192170_`` to ``_192187_``, in both runs.
Ports 1 and 7 have longer paths (45 to 50 um of hops, with one hop of 23 to 47 um to the end flop) and have islands in their boxes (r06_c00 to r09_c01, r20_c00 to r24_c00), yet these paths kept or gained margin.
So we find no detour around an island on the paths that set the margin. The wire delay of every traced path is 2.4 to 5.6 ps in both runs.

Cause
-----

The flow repairs setup to a margin of 0 at every stage (placement, the clock stage, routing and the ECO stage). A path that is positive at each repair keeps whatever sizes and flavours it had, so the final slack of the worst path is what the last estimate missed, not a margin that anything aimed at.
In run39 the port 4 stage was positive at each repair and kept an x1 flop, an x1 inverter at fanout 10 and LVT and RVT adder cells, where run30 had been pushed to x4, x2 and SLVT.
The islands took sites (utilization 66.7 to 67.6%) and moved the placement, which changed which paths looked critical at each repair, and the leaf balance of 1.2 moved the clock arrivals. Neither adds wire or clock delay to the worst path. The loss is sizing left undone.
SLVT is 5.3% of cells in run39 against the 25% limit, so the flavour limit did not stop the repair.

What a base-layer release would change
--------------------------------------

Reasoning only, with no new layout:

* Repair with a setup margin. ``-setup_margin`` of about 30 ps at placement and after the clock stage would have upsized these stages (about 42 ps sits in five cells of port 4), at a cost in SLVT cells and area that the 25% limit allows. This is the change that would hold the margin from one layout to the next.
* Useful skew on the second stage's launching flops. ``c2_restart`` and ``c2_bip_hit`` arrive 41 to 60 ps after the flops that they feed, and 16 to 26 ps of that comes back as reconvergence credit. Run record paths1 found 135 ps of setup slack into ``c2_count`` of port 7. If the paths into ``c2_restart`` have as much (not timed here), clocking these flops 20 to 30 ps earlier would pay for most of the loss, once their hold and chain paths are checked.
* Island positions. Keeping islands out of the second stage of path OAM would change nothing on this path, since none lies in its box. Islands r13_c01, r05_c01 and r06_c00 sit inside the stage's clusters of ports 4 and 1, so moving them a column off would free the sites, but we expect little from that alone.
* Placement settings. Timing-driven placement with the margin above would keep the stage compact as it already is. We did not try it.

Not checked
-----------

* We did not time the intermediate databases of run39, so the claim that the port 4 path was positive at each repair is read from the repair's margin of 0 and the final sizes, not measured stage by stage.
* The traces use the flow's final SPEF. Sign-off's extraction gives 5 to 6 ps more slack on these paths, and its own worst path of run30 is port 1's (41.3 ps).
* Only path OAM was traced. The drops of 36 ps in the maps and 16 ps in the datapath were not.
