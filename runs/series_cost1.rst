series_cost1: what a spare gate in series costs on release 1.3
==============================================================

Release 1.3's trial put an LVT XOR2 in series on the engine's ``event_data[7]`` and lost 66.7 ps of setup at SS (run record eco_trial3), more than the 30 to 50 ps that the control classes' +55 ps was set for.
We derived the series cost of every spare kind of the islands, checked it against terms that the metal-only stage routed on the released database, and counted the control ends under the resulting bar.
Everything here ran on the build of flow run run44 (release 1.3) with ``make series_cost``, ``make paths`` and ``make metal_eco``, at commit 660cbe6.

Measured terms
--------------

Five terms were routed by the stage on run44 and timed in the flow's extraction.
Each list is kept in tests/cases: the trial, ``series_terms/reply_table_xor2.txt``, ``series_terms/oam1_buffer.txt``, ``series_terms/oam2_buffer.txt`` and ``metal_eco_series_tight.txt``.
The stage's figures are the setup slack at the end before and after.

.. list-table:: Terms in series on run44, setup at SS, flow's extraction
   :header-rows: 1

   * - end
     - spare
     - wires (um)
     - before / after (ps)
     - cost (ps)
   * - ``u_engine.event_data[7]``
     - XOR2x2 LVT, r09_c01
     - 6.66 and 6.80
     - +102.8 / +36.1
     - 66.7
   * - ``u_engine.reply_table[1]``
     - XOR2x2 SLVT, r09_c11
     - 8.04 and 4.95
     - +92.5 / +41.5
     - 51.0
   * - ``u_oam.g_port[1].u_port.c2_limit[12]``
     - BUFx4 LVT, r04_c02
     - 6.03 and 6.41
     - +40.8 / -2.9
     - 43.7
   * - ``u_oam.g_port[5].u_port.c2_limit[13]``
     - BUFx4 LVT, r18_c02
     - 8.66 and 8.26
     - +48.3 / +4.2
     - 44.1
   * - ``u_oam.g_port[2].u_port.c2_limit[11]``
     - BUFx4 LVT, r06_c02
     - 2.88 and 2.91
     - +50.0 / +17.4
     - 32.6

The XOR2's cost depends on its other input.
With ``reply_table[1]``'s XOR2 second input left on the island's low tie, the timer takes only the arcs of that state, and the term cost 37.9 ps (+92.5 to +54.6 ps). With the second input on the island's spare flop, as a real term has it, both arcs count and the cost is 51.0 ps, which is the figure of eco_trial3.
The model below therefore lets every other input of a spare switch.

Model
-----

``flow/series_wire.py`` fits wire resistance and capacitance per micron to the 14,822 two-pin nets of run44 that lie on M2 to M4 and are at least 3 um long, from the final DEF and the flow's SPEF: 0.169 fF and 30.5 ohm per micron, with 55 ohm fixed for the pin vias.
``flow/series_cost.tcl`` builds a netlist of launch flop, driver, spare and capture flop for each kind, input and driver, with each wire a pi of the fitted values, and times it from the slow Liberty against the same netlist without the spare.

::

    Measured terms against the same geometry
      case            spare                  original  first second  model measured   gap
      measured_event  XOR2x2_ASAP7_75t_L       0.22   6.66   6.80    59.8     66.7    6.9
      measured_reply  XOR2x2_ASAP7_75t_SL      3.92   8.04   4.95    43.5     51.0    7.5
      measured_oam1   BUFx4_ASAP7_75t_L        0.49   6.03   6.41    40.2     43.7    3.5
      measured_oam5   BUFx4_ASAP7_75t_L        0.61   8.66   8.26    42.7     44.1    1.4
      measured_oam2   BUFx4_ASAP7_75t_L        0.18   2.88   2.91    34.3     32.6   -1.7

The model reads the buffers within 3.5 ps and the XOR2s 7 ps low. We did not trace the XOR2 shortfall further. The largest shortfall, 7.5 ps, is added to every kind, which makes the buffers' costs 4 to 9 ps pessimistic.
At the reach of 9.5 um on both wires (the worst reach of the control units, path OAM's in the spare check on run44) and with the worse of the two measured drivers, OR4x1 and AO221x1, the costs and bars are those of ``flow/series_cost.txt`` and of the note Metal-only ECOs:

::

    kind                   input  driver                    model     cost      bar
    XOR2x2_ASAP7_75t_L     B      OR4x1_ASAP7_75t_L          68.0     75.4     86.7
    OAI22x1_ASAP7_75t_L    B2     OR4x1_ASAP7_75t_L          62.4     69.9     81.2
    AOI22x1_ASAP7_75t_L    A2     OR4x1_ASAP7_75t_L          62.3     69.8     81.1
    NAND2x2_ASAP7_75t_L    A      OR4x1_ASAP7_75t_L          50.4     57.9     69.2
    BUFx4_ASAP7_75t_L      A      OR4x1_ASAP7_75t_L          47.4     54.8     66.1
    INVx2_ASAP7_75t_L      A      OR4x1_ASAP7_75t_L          36.8     44.3     55.6
    HB4xp67_ASAP7_75t_L    A      OR4x1_ASAP7_75t_L         103.7    111.2    122.5

The bar adds the stage's 10 ps margin and 1.3 ps, the largest amount by which sign-off read a pin of the trial worse than the flow (run record eco_trial4, a hold figure; sign-off read every setup figure better).

Control ends under the bar
--------------------------

``make paths`` on run44 counts each control class's capture ends by their worst setup slack at SS in the functional mode, against the LVT XOR2's bar of 86.7 ps:

::

    Control ends under the series bar of 86.7 ps (XOR2x2_ASAP7_75t_L) at scene slow
      engine loop        8292 ends,    0 under the bar
      maps and commit    9551 ends,    0 under the bar
      crossing            532 ends,    2 under the bar
      gate enable        1864 ends,    0 under the bar
        72.9  crossing         u_reset.u_core.stage2_n$_DFF_PN0_/RESETN
        73.3  crossing         u_reset.u_core.stage1_n$_DFF_PN0_/RESETN
    PASS 2 control ends under the series bar of 86.7 ps in mode func, all among the 2 named for run44

The shift mode names the same two ends, whose recovery check does not depend on the mode.
Both are the core reset synchronizer's, fed from ``rst_core_n`` through eight small repair cells, and take no logic term. A fix there would take an INVx2 (bar 55.6 ps) or a spare flop.
The next ends are the maps' ``read_word[16]`` at +90.4 ps and the engine's ``reply_table[1]`` at +92.5 ps, 3.7 and 5.8 ps above the bar.
The list is kept as ``runs/series_ends_run44.txt``, and ``make paths`` failed, as it must, on the case that leaves its first end out.

What this leaves open
---------------------

* The model is checked against two XOR2 terms and three buffer terms only. The NAND2, NOR2, INV, AOI22, OAI22 and delay cell costs have no measured term.
* The reach is the worst distance from a cell to its nearest island of either flavour. The SLVT islands are fewer, so an SLVT spare can lie further away than 9.5 um, and its cost in the table is then low.
* The driver is one of two weak cells of the measured terms. A weaker driver on a long original wire would cost more.
