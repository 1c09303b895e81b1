clock_slew2: clock slew at every tree pin in release 1.3
========================================================

The tree of release 1.2 (which 1.2.1 kept) met sign-off's bar of 60 ps at the registers at TT, but run record clock_slew1 found 77.5 ps at SS there, and the memory clock pins and the tree's inner pins had never been read.
Release 1.3 limits the transition on both clock trees to 60 ps in the constraints (``set_max_transition -clock_path``, both modes) and builds the tree to meet it at SS.
Memory clock buffers start at BUFx16f or BUFx10 and are never made smaller, every tree net gets a slew floor of 50 ps from the clock stage's own estimate, and an early leaf is delayed by a buffer in front of its driver instead of a smaller driver.

``make clock_slew`` reads the slew at every pin of both trees (the root, buffer inputs and outputs, gate inputs and outputs, flop and memory clock pins) on the final layout with its final SPEF, at SS, TT and FF in both modes, and fails on any pin over 60 ps.
We ran it on the 1.3 candidate (flow run run43) and on the final database of release 1.2 (the base layers that run40 keeps), with the constraints of 1.3 in both cases.

Slew by pin kind
----------------

.. list-table:: Worst clk_core slew by pin kind, final SPEF (ps; pins over 60 ps in brackets)
   :header-rows: 1

   * - pin kind
     - pins 1.2 / 1.3
     - 1.2, SS
     - 1.3, SS
     - 1.2, TT
     - 1.3, TT
     - 1.2, FF
     - 1.3, FF
   * - root
     - 1 / 1
     - 43.5
     - 45.1
     - 29.7
     - 30.9
     - 22.2
     - 23.1
   * - buffer input
     - 1,037 / 1,946
     - 73.6 (27)
     - 48.1
     - 62.9 (3)
     - 38.9
     - 59.2
     - 38.1
   * - buffer output
     - 1,037 / 1,946
     - 165.1 (36)
     - 47.7
     - 109.6 (33)
     - 34.2
     - 79.6 (2)
     - 28.0
   * - gate input
     - 2,151 / 1,864
     - 61.5 (6)
     - 48.2
     - 50.1
     - 36.1
     - 46.2
     - 31.1
   * - gate output
     - 2,151 / 1,864
     - 77.4 (4)
     - 49.7
     - 52.5
     - 33.7
     - 39.9
     - 25.6
   * - register
     - 36,929 / 36,932
     - 77.5 (35)
     - 49.7
     - 52.6
     - 36.1
     - 40.0
     - 30.9
   * - memory
     - 82 / 82
     - 124.7 (66)
     - 37.6
     - 83.6 (4)
     - 30.0
     - 61.7 (4)
     - 26.3

The 1.2 tree has 174 pins over 60 ps at SS, 40 at TT and 6 at FF, and run43 has none at any corner.
Its worst pin is 49.7 ps at SS, an ICGx2 gate copy driving ten flops (``clone_2_u_maps_gen_port_7__u_egress_gen_shadow_4__u_gate_u_icg``, 7.55 fF, 16.1 um).
The worst register pin at TT, the pin kind that sign-off judges, went from 52.6 to 36.1 ps.
clk_fab stays under 31 ps in both trees at every corner.

The shift mode gives the same figures as the functional mode in both trees, at every corner and pin kind.

The 1.2 tree's misses are its memory buffers above all. Its memory clock buffers are BUFx4 to BUFx16f, and a register file's buffer drives both ``rclk`` and ``wclk`` (about 50 fF). The two BUFx4 give 165 ps at their outputs and 124.7 ps at the memory pins at SS.
In run43 every memory clock buffer is a BUFx24, and the worst memory pin is 37.6 ps at SS.

The root
--------

The constraints drive every input, the clock ports included, from a BUFx4 (``set_driving_cell`` in the common constraints), so the root's slew is the chip's driver into the block's port net and not a cell of the block.
In run43 that net carries 68.5 um of wire and 11.7 fF to the first tree buffer, which gives 45.1 ps at SS at the port and 48.1 ps at the buffer's input (30.9 and 23.1 ps at the port at TT and FF).
The root has 14.9 ps left to the limit at SS at the port and 11.9 ps at the first buffer. A heavier port net or a weaker driver at the chip level would use that up first, so the integration notes should state the driver that this figure assumes.

The leaf balance
----------------

The balance now delays an early leaf by a BUFx3 in front of its driver. A leaf counts as early more than 10 ps before the mean register arrival and as late more than 8 ps after it, so its window is 18 ps wide.
The clock stage log of run43 gives the step that each round's new buffers made, measured on placement estimates at SS:

::

    BALANCE round 1: delay step 20.4 ps on average, 13.3 to 26.9 ps over 148 leaves, window 18 ps
    BALANCE round 2: delay step 17.8 ps on average, 13.1 to 26.3 ps over 145 leaves, window 18 ps
    BALANCE round 3: delay step 17.4 ps on average, 9.9 to 23.9 ps over 100 leaves, window 18 ps
    BALANCE round 4: delay step 17.8 ps on average, 14.6 to 25.2 ps over 58 leaves, window 18 ps
    BALANCE round 5: delay step 18.8 ps on average, 14.0 to 25.9 ps over 37 leaves, window 18 ps

.. list-table:: Register arrivals in the balance rounds of run43, placement estimates, SS (ps)
   :header-rows: 1

   * - round
     - earliest
     - latest
     - spread
     - made larger for arrival
     - delayed
   * - 0
     - 285.5
     - 334.4
     - 48.9
     - 178
     - 148
   * - 1
     - 294.8
     - 333.1
     - 38.3
     - 141
     - 145
   * - 2
     - 295.8
     - 332.5
     - 36.7
     - 78
     - 100
   * - 3
     - 299.9
     - 332.3
     - 32.4
     - 49
     - 58
   * - 4
     - 298.0
     - 332.1
     - 34.1
     - 34
     - 37
   * - 5
     - 299.6
     - 332.1
     - 32.5
     - 18
     - 33

The average step is about the window, but single steps reach 26.9 ps, half as much again.
A leaf up to 18 ps early that takes such a step lands beyond the late edge, and the next round makes its driver larger.
The balance therefore stops moving after round 3 at a spread of about 33 ps, and its sixth round still changes 51 drivers, so it ends on its round count and not because every leaf is inside the window.
Of the 521 delay buffers, 495 feed a clock gate, 25 a leaf buffer and one another delay buffer, so only one leaf has two in series.
No round had to make a driver larger for slew.

The routed tree of run43 gives 36.3 ps of register skew at SS, from 44.1 ps in 1.2.1, so the balance did its work. The plan asks for a step small enough for the window, and single steps are not. A faster delay cell (the same BUFx3 in a faster flavour, for example) would give a smaller step, but we did not try it.

Clock cells
-----------

We counted the clock cells of both trees in the final DEFs (run40 for 1.2.1, run43 for 1.3). The tree buffers include the 6 of clk_fab.

.. list-table:: Clock cells by kind
   :header-rows: 1

   * - kind
     - run40 (1.2.1)
     - run43 (1.3)
     - sizes in run43
   * - tree buffers (``clkbuf_*``)
     - 953
     - 1,389
     - 572 BUFx4, 246 BUFx8, 117 BUFx6f, 166 BUFx12, 17 BUFx10, 266 BUFx16f, 5 BUFx24
   * - delay buffers (``clock_delay_*``)
     - 48
     - 521
     - all BUFx3
   * - memory buffers (``memory_clock_*``)
     - 42
     - 42
     - all BUFx24
   * - gates and gate copies (ICG)
     - 2,151
     - 1,864
     - 743 ICGx2, 531 ICGx3, 280 ICGx8DC, 174 ICGx1, 136 others

The tree builder of run43 made 1,384 buffers for clk_core (948 in 1.2), with a path depth of 7 to 10 levels.
It also made fewer gate copies (997 against 1,280), so the gate count fell by 287.
The 48 delay buffers of 1.2.1 came from the earlier balance and are of several sizes.
There are 174 ICGx1 gates (112 in 1.2.1). None is over the limit, and the worst ICGx1 net drives 5 flops at 49.1 ps at SS.

Insertion and skew
------------------

.. list-table:: clk_core insertion and skew, functional mode, final SPEF (ps)
   :header-rows: 1

   * - corner
     - insertion, run40
     - insertion, run43
     - skew with memory arrivals, run40
     - skew with memory arrivals, run43
   * - SS
     - 324.9
     - 322.3
     - 51.7
     - 46.3
   * - TT
     - 244.0
     - 241.8
     - 47.5
     - 45.7
   * - FF
     - 199.1
     - 198.4
     - 45.1
     - 47.3

Insertion is the latest clock pin arrival, against the limit of 380 ps, and skew is the spread of arrivals with each memory's internal arrival added, against 60 ps.
In run43 the registers alone span 36.3 ps at SS, and the memories widen it to 46.3 ps. The latest 64x64 file arrives at 332.4 ps with its internal 40 ps, 10.1 ps after the latest register (322.3 ps).
Every memory buffer ended at BUFx24, the largest size, and the clock stage log still puts 40 of the 42 memories 2.3 to 21.3 ps after their aim, so sizing cannot bring them earlier any more.
The deepest buffer level between a gate and its flops is 1 in both runs.

Clock power
-----------

Sign-off's workload power (TT, functional mode, the same workload in both runs) gives 26.41 mW of clock power in 1.2.1 (signoff14) and 29.06 mW in run43, and 123.40 against 126.28 mW in all, within the limit of 130 mW.
We summed the per-instance power of each run's clock cells by kind. The sums equal sign-off's clock figures.

.. list-table:: Clock power by kind, workload at TT (mW)
   :header-rows: 1

   * - kind
     - 1.2.1 (signoff14)
     - run43
     - change
   * - tree buffers
     - 22.16
     - 22.43
     - +0.27
   * - delay buffers
     - 0.36
     - 2.48
     - +2.12
   * - memory buffers
     - 1.83
     - 2.32
     - +0.49
   * - gates
     - 2.06
     - 1.82
     - -0.24
   * - clock
     - 26.41
     - 29.06
     - +2.65

The clock takes 2.65 mW of the 2.88 mW that total power rose by. Most of it is the 521 delay buffers.
The tree buffers cost about the same in both runs although run43 has 436 more of them, since its tree uses 572 BUFx4 where that of 1.2.1 used mostly BUFx8.
The totals include the memories' power, which rests on their own views and the limits' stated figures, so they are estimates. The clock figures do not include it.

Not checked
-----------

* Sign-off's clocks check was not run on run43, so its register slew figure at TT (50.3 ps for 1.2.1) has no 1.3 counterpart yet.
* The memories' timing views are typical only, so their clock pin loads at SS and FF, and the skew that counts their internal arrivals, are estimates.
* The 1.2 tree was read with the constraints of 1.3. They differ from those of 1.2 only by the clock-path transition limit, which does not change a slew.
* The delay step is measured by the clock stage on placement estimates. We did not measure it on the routed tree.
* Whether a faster delay cell would let the balance converge was not tried.
