spares1: spare islands in the layout
====================================

Release 1.2 places 321 islands of spare cells before global placement (plan, section Spare cells).
These runs found what the islands did to the clock tree and how the tree was brought back within its limits.
All runs are at full size on the netlist of release 1.1, with eight threads unless the table says otherwise.
Clock figures are from ``make clock_report`` on the final database at SS, and WNS and hold are the final stage's own figures.
Each run overwrote the logs of the one before in the same build folder, so TNS and area were kept only where the table gives them.

Islands alone
-------------

run31 put the islands in with the tree settings of release 1.1.
The spare check passed, with every site within 10.45 um of an island and every control unit within 9.40 um, but the tree broke both clock limits:

::

    slow   registers             36929    319.7  344.7  384.8   65.1        0    319.7 to 384.8
    FAIL clk_core insertion at slow 384.8 ps at the clock pins, limit 380 ps
    FAIL clk_core skew at slow 65.1 ps with the internal arrivals, limit 60 ps

The builder's own tree read 332.0 to 359.8 ps against 325.6 to 344.4 ps in run29, over 36,929 sinks and 1,198 leaf buffers (1,005 in run29).
The latest flops sat in the north-west corner, behind leaves at the ingress input registers and the maps' shadow gates of port 1, with two spare flops of the islands on the north edge among them.
The earliest were the engine's small inferred gates, hung straight on a leaf buffer.
Raising the builder's skew limit from 30 to 55 ps gave the same tree, and a limit of 20 ps raised the latency to 395 to 416 ps, so the builder's limit could not mend it.

Two further faults came from our own scripts in this run: the spare check took the scan enable of 17 spare flops for off ``scan_en``, because a hold buffer of the shift repair stood between them, and the path classes had no class for the spare flops.
The check now follows hold buffers as well, and the spare flops have a class of their own.

Leaf balance
------------

After the tree, the clock stage now sizes each leaf driver by the mean arrival of its flops at SS on placement estimates: one size larger when late, one smaller when early, and a buffer in front of a driver that is early at its smallest size.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - insertion at SS (ps)
     - skew SS / TT / FF (ps)
     - deepest gate level
     - WNS (ps)
   * - run31
     - islands, tree as in 1.1
     - 384.8
     - 65.1 / 48.6 / 46.2
     - 1
     - +9.6
   * - run32
     - leaf sizing, late over 10 ps, early under 15 ps, four rounds
     - 379.4
     - 62.0 / 50.0 / 46.9
     - 1
     - +26.6
   * - run33
     - and a buffer in front of early drivers at their smallest size, five rounds
     - 375.3
     - 59.7 / 50.1 / 47.3
     - 2
     - +9.8
   * - run34
     - no such buffer behind a gate, 8 and 10 ps, six rounds
     - 382.6
     - 59.4 / 49.3 / 46.7
     - 1
     - +10.6
   * - run35
     - and three more rounds on global-route estimates in the route stage
     - 379.0
     - 58.0 / 48.6 / 45.9
     - 1
     - -0.05
   * - run36
     - BUFx16f at the root and in the buffer list, four threads
     - 331.1
     - 56.6 / 48.8 / 46.2
     - 1
     - +20.8
   * - run37
     - as run36, eight threads (commit 0678d79)
     - 334.3
     - 54.4 / 46.7 / 42.1
     - 1
     - +12.9
   * - run39
     - spare flops held after the port buffers, clean clone (commit abebe60)
     - 324.9
     - 51.7 at SS
     - 1
     - +12.1

The placement estimates moved by several ps from round to round, so sizing alone left the extremes within a few ps of both limits (run32 to run34).
In run33 a buffer went in front of a leaf buffer that a gate drives, which put two levels between that gate and its flops. The balance now adds such buffers only on nets that reach the root through buffers alone.
On global-route estimates (run35) the register arrivals read 344 to 411 ps against 322 to 379 ps once extracted, and each round changed about 1,300 drivers. That step was dropped.

The cause was the tree's own depth. BUFx16f at the root and among the builder's buffers (run36) took the builder's latency to 306.0 to 330.4 ps, about 26 ps earlier at every sink, and after the leaf balance the registers spread 291.8 to 334.3 ps in run37.
Skew is now set by two ingress copy-1 memories, whose clock pins arrive 27.7 ps after their aim because no tree net near them is early enough. Their effective arrival of 346.2 ps is the latest of all sinks, and the registers alone spread 42.5 ps.

Sign-off of run38, the clean clone of run37's commit (signoff10, stopped after 46 minutes), failed one item:

::

    FAIL  electrical   12 of 13 items passed, 1316 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[15]

Chain 15 ended on a spare flop, which placement held as don't-touch before it buffered the ports, so ``scan_out[15]`` kept no buffer.
Placement now holds the spare flops once the ports have their buffers.
Everything else that signoff10 reached had passed: slack in 42 of 42 items, structure, crossings, equivalence, the bench, LVS, grid, placement and power. It was stopped so that the fixed build could take its place.

run39, the clean clone of commit abebe60, carries these settings: insertion 324.9 ps and skew 51.7 ps at SS (registers alone 44.1 ps), and WNS +12.1 ps.

Sign-off's structure check
--------------------------

Sign-off's structure check judges the ports, not the cells. It found no constant output and no unread input in run36's netlist (run st2), so its list holds no entry for the spares.
An entry naming ``spare_r*`` under ``constant_output`` and ``unread_input`` was refused as matching no finding (run st3).

Equivalence
-----------

The spare flops have no partner in the synthesized netlist, so the register-by-register step ended undecided (exit 2, unmatched registers) on run37.
That step now takes the spare cells out of both netlists, each spare flop as a wire from its scan input to its scan output, since with ``scan_en`` at 0 they drive nothing that the proof sees. ``make equiv`` then proved run37's final netlist equal to the RTL in 523 s.
