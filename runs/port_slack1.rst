port_slack1: port slack by budget group
=======================================

A shift of a ps in the register that the port budgets count from took a scan input path from +0.10 to -0.99 ps on run37 (run record eco_trial1).
The port slacks of a metal-only fix move by that shift alone, so we measure them by group before and after each fix.
``flow/port_slack.tcl`` reads a final database with its final SPEF in one mode (``MODE``), and gives the worst setup slack at SS and the worst hold slack at FF of each group of the port budgets, with the reference register's arrival that the input budgets read.
It runs as ``flow/path_classes.tcl`` does, with ``DATABASE``, ``SPEF``, ``MODE`` and ``REPORT``, and fails when a group matches no port or has no timed path. ``scan_en`` is held by case analysis in both modes and is listed as not timed, and the reset pins have no hold check.
On ``tests/cases/port_slack_empty.tcl``, which adds a group that names no port and asks ``scan_en`` for a setup path, it fails both and exits 1::

    FAIL no_port matches no input port
    FAIL scan_en has no timed setup path in mode func
    PORT SLACK: 2 failed

Release 1.2
-----------

Flow run run39, both modes, two threads each.

.. list-table:: Worst port slack of run39 by group (ps)
   :header-rows: 1

   * - group
     - ports
     - setup, func
     - setup, shift
     - hold, both modes
   * - ``ing_block``
     - 528
     - 76.8
     - 7660.8
     - 17.0
   * - ``mf_strobe``
     - 1
     - 108.5
     - 7756.5
     - 34.5
   * - AHB-Lite inputs
     - 55
     - 586.8
     - 7586.8
     - 10.5
   * - ``rst_core_n``
     - 1
     - 145.6
     - 145.6
     - not checked
   * - ``rst_fab_n``
     - 1
     - 478.2
     - 478.2
     - not checked
   * - ``scan_in[15:0]``
     - 16
     - 28.3
     - 7708.3
     - 15.3
   * - ``scan_in[16]``
     - 1
     - 612.8
     - 7612.8
     - 115.3
   * - ``egr_block``
     - 528
     - 127.7
     - 7743.7
     - 34.6
   * - AHB-Lite outputs
     - 35
     - 634.0
     - 7734.0
     - 53.2
   * - ``scan_out[15:0]``
     - 16
     - 39.2
     - 7719.2
     - 42.1
   * - ``scan_out[16]``
     - 1
     - 505.1
     - 7505.1
     - 180.0

Hold is the same in both modes, since both take an external delay of 0 on the same tree.
The reference arrivals read off the input paths are 321.43 ps (SS, late) and 168.41 ps (FF, early) for ``clk_core``, and 75.53 and 38.77 ps for ``clk_fab``.
The tightest margins are hold: 10.5 ps on the AHB-Lite inputs (into ``u_cross.wdata_hold[25]``), 15.3 ps on the scan inputs and 17.0 ps on ``ing_block``. In setup the core scan inputs (28.3 ps, func) and outputs (39.2 ps) are closest.
A later reference register lowers every input's setup slack and every output's hold slack by its shift, and raises the others by as much.

Not run
-------

* TT, which sign-off times too. The script takes setup at SS and hold at FF only.
