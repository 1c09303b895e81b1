paths3: worst paths of the 1.3 candidate by class
=================================================

Release 1.3 lays out the head RTL from synthesis, with setup repair aiming at +35 ps in placement, after the tree, after routing and in the ECO stage, and 25 ps more at the capture registers of the control classes.
We ran ``make paths`` on its candidate database (flow run run43) with the flow's own extraction, in both modes, and compared it with release 1.2.1 (run40, run record paths2).
The classes are those of paths1. Every endpoint found a class in both modes (``PATH CLASSES: 0 failed``).

Sign-off's slack check on run43, run alone, gives +45.6 ps of setup at SS in the functional mode, +70.2 ps in the shift mode and +8.5 ps of hold at FF.
Release 1.2.1 had +17.3, +144.0 and +8.7 ps (signoff14).

Setup
-----

All ten worst functional endpoints at SS are still in path OAM, most of them now at the second stage's limit counters:

::

    Setup at scene slow, ten worst endpoints (run43, functional mode)
       40.8  path OAM   u_oam.g_port[1].u_port.c2_limit[12]/D   <-  u_oam.g_port[1].u_port.pick[1][2]/QN
       48.3  path OAM   u_oam.g_port[5].u_port.c2_limit[13]/D   <-  u_oam.g_port[5].u_port.pick[1][1]/QN
       50.0  path OAM   u_oam.g_port[2].u_port.c2_limit[11]/D   <-  u_oam.g_port[2].u_port.pick[1][3]/QN
       ...   (c2_limit of ports 1 to 5 and queue[*][7] of port 7 from c2_count[0], up to 53.3)

Sign-off names the same end first (+45.6 ps), 4.8 ps better than the flow, as in 1.2.1.
The ends that set the margin of run40 (port 4, ``c2_restart`` into ``ev_deferred`` and ``posted``) are no longer among the ten. Run record setup_trace2 traces the port 4 path in both layouts.

.. list-table:: Worst setup slack of each class at SS, functional mode, flow extraction (ps)
   :header-rows: 1

   * - class
     - run40 (1.2.1)
     - run43 (1.3)
   * - path OAM
     - 12.1
     - 40.8
   * - maps and commit
     - 25.2
     - 90.4
   * - scan
     - 28.3
     - 65.1
   * - engine loop
     - 41.9
     - 92.5
   * - crossing
     - 47.3
     - 72.9
   * - crossbar
     - 57.5
     - 57.7
   * - gate enable
     - 61.8
     - 92.7
   * - ports
     - 76.8
     - 114.5
   * - into a memory
     - 166.8
     - 132.8
   * - memory read
     - 254.2
     - 245.5
   * - spare flops
     - 348.2
     - no timed path

The spare flops have no timed path in run43, because no spare is taken.
The crossbar got no extra margin and stays at its 1.2.1 figure.
The paths into and out of the memories rest on their typical-only timing views, so those figures are estimates.

Control classes
---------------

Every control class clears the +55 ps margin at SS in both modes:

::

    PASS engine loop setup at scene slow in mode func: +92.5 ps, margin +55.0 ps
    PASS maps and commit setup at scene slow in mode func: +90.4 ps, margin +55.0 ps
    PASS crossing setup at scene slow in mode func: +72.9 ps, margin +55.0 ps
    PASS gate enable setup at scene slow in mode func: +92.7 ps, margin +55.0 ps

The crossing class is the closest, at +72.9 ps. Its worst path is no longer a configuration word (``u_oam.access_limit[13]`` at +47.3 ps in run40) but the recovery check of the core reset synchronizer (``u_reset.u_core.stage2_n`` RESETN from ``rst_core_n``).
In the shift mode the other three classes hold over 9.4 ns, and crossing is the same reset path at +72.9 ps.

The shift mode
--------------

The ten worst setup ends in the shift mode are all crossing, as in 1.2.1. The first two are the reset synchronizer's two stages:

::

    run40   145.5  crossing  u_reset.u_core.stage2_n/RESETN  <-  rst_core_n
    run43     72.9  crossing  u_reset.u_core.stage2_n/RESETN  <-  rst_core_n
    run43     73.3  crossing  u_reset.u_core.stage1_n/RESETN  <-  rst_core_n
    run43    299.2  crossing  u_ahb.ahb_hrdata[20]/D          <-  u_cross.resp_err/QN

This recovery path lost 72.6 ps, and it sets sign-off's shift figure (+144.0 to +70.2 ps on the same two ends).
The constraints on ``rst_core_n`` are those of 1.2.1, so the loss lies in the layout (see below).

Hold
----

.. list-table:: Worst hold slack of each class at FF, functional mode, flow extraction (ps)
   :header-rows: 1

   * - class
     - run40 (1.2.1)
     - run43 (1.3)
   * - scan
     - 10.0
     - 10.0
   * - into a memory
     - 13.4
     - 10.1
   * - crossing
     - 10.5
     - 10.2
   * - crossbar
     - 12.3
     - 12.5
   * - path OAM
     - 11.8
     - 13.0
   * - engine loop
     - 13.5
     - 13.6
   * - maps and commit
     - 12.1
     - 14.6
   * - ports
     - 17.0
     - 15.1
   * - gate enable
     - 48.6
     - 44.8
   * - memory read
     - 116.8
     - 125.6
   * - spare flops
     - 11.2
     - no timed path

Nine of the ten worst hold ends are scan inputs at 10.0 to 10.1 ps, the repair's margin. The tenth is a memory's write address (``u_datapath.g_egress[5].u_port.g_bank[0]`` ``waddr_in[1]`` from ``write_slot[1]``, 10.1 ps).
Sign-off's worst hold is that same memory pin at +8.5 ps, so the block's worst hold end is now an estimate on a typical-only view. In 1.2.1 it was FAR_END's spare flop (+8.7 ps).
The shift mode gives the same hold figures, since the clocks and extraction are the same.

The reset recovery path
-----------------------

We timed the recovery check alone in both layouts at SS in the functional mode, with the flow's corners and final SPEF.
The check is a max delay of 960 ps from the port delay of 320 ps, which counts from the registers' mean clock arrival, so the launch moves only with that mean.
The loss is in the reset net inside the block:

.. list-table:: Recovery check at ``u_reset.u_core.stage2_n`` from ``rst_core_n``, SS (ps)
   :header-rows: 1

   * - part
     - run40 (1.2.1)
     - run43 (1.3)
   * - launch, port delay after the mean arrival
     - 644.7
     - 651.6
   * - port to RESETN
     - 193.1
     - 260.0
   * - cells after the input buffer
     - 5
     - 9
   * - recovery time
     - 23.3
     - 24.5
   * - slack
     - 145.5
     - 72.9

In both layouts the reset passes an AND2 after its input buffer. Run40 then drives the synchronizer through three buffers from setup repair and one from slew repair.
R13c has eight small cells between the AND2 and the synchronizer (BUFx2, BUFx3 and one HB1xp67, three from setup repair and five from slew repair), 17.6 to 26.9 ps each.
The synchronizer is not further away: it lies 154 um above and 40 um beside the pin in run43, against 170 um and 48 um in run40.
Repair had no reason to touch this path, since it stays above the crossing class's flow aim of +60 ps. We leave it, because it still clears the +55 ps margin and the block-wide goal of +30 ps in both modes.

Not checked
-----------

* Sign-off on run43 ran the slack and power checks alone. Its other checks (clocks, electrical, DRC, LVS, IR and the rest) were not run on this database.
* The flow's extraction reads the worst setup path about 5 ps worse than sign-off's, but not every path. Sign-off's second worst functional path is a scan input (``scan_in[10]`` into ``u_oam.g_port[0].u_port.g_block[3].block_num[16]`` SI, +51.4 ps), which the flow reads at +67.4 ps when timed alone. Most of the 16 ps is the port's own delay (30.2 against 15.3 ps, on 14.6 against 11.2 fF of port net). We did not look into the extractions further, and the path clears +30 ps.
* We did not trace the crossbar's worst path (+57.7 ps), which lies 2.7 ps above the control margin although it is not a control class.
