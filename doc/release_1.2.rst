Purine-PSW release 1.2
======================

Release 1.2 is release 1.1 with spare cells in its base layers and a scripted stage that makes a functional fix in metal alone.
The block, outline, pins, ports and function are those of 1.1, and every target of 1.1 is held.
From a clean clone of commit abebe60 with an empty build folder, ``make`` builds flow run run39, and ``make signoff SIGNOFF_FLAGS=--record`` judged it as signoff11: SIGNOFF PASS with every goal and every own check passing.
``make release`` then judged a copy of the same build folder at the release commit 7caafe1 as signoff12.
The workload run, its mode, corner and window, and the bench's runs are those of 1.1, so the power of both releases compares.

What changed
------------

* 321 islands of 14 cells each sit on a staggered grid over the standard-cell area, placed and fixed before global placement: NAND2, NOR2 and inverters at x2, a BUFx4, a delay cell, an AOI22, an OAI22, an XOR2, a scan flop and a tie cell for each row (plan, section Spare cells). 70 islands among the engine's cells are SLVT. Every site lies within 10.5 um of an island, and every cell of the engine, path OAM, configuration and maps within 9.4 um.
* The spare flops are sinks of the running clock and sit in the scan chains, three of them on ``clk_fab``. Their data inputs and every spare gate input are held by the island's tie cells, and the gate outputs are open.
* The tree builder takes BUFx16f at the root and its upper levels, and the clock stage balances leaf drivers by their flops' arrival, because the islands had pushed insertion at SS to 384.8 ps and skew to 65.1 ps (run record spares1).
* ``make check_spares`` counts the spares by kind and place in the final layout against the list that placement writes, measures their reach by unit, and fails on the seven faults of tests/cases. CI and ``make signoff`` run it.
* The metal-only ECO stage (``make metal_eco``) applies a change list to a released routed database, routes only the touched nets, keeps every other net's wires, mends hold with spare delay cells and buffers, and writes the final views (note Metal-only ECOs). A trial change ran through it on run39 (run record eco_trial1) and is kept in tests/cases, not released.
* The equivalence proof takes the spare cells out of its register-by-register step. Each step now refutes a fault planted for it, naming the differing port (``make equiv_fault``, in ``make signoff``).
* The testbench, no longer locked, resets the engine with a bridge step pending and every group row in use, and four planted faults, each dropping one reset term of an engine gate's enable, now fail the ``protect`` run.

What it cost
------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (signoff9, run30)
     - 1.2 (signoff11, run39)
   * - workload power (mW)
     - 122.0
     - 123.4, of which the spares 1.01
   * - placed cells
     - 142,818
     - 145,854, of which 4,494 spare cells
   * - cell area (um2)
     - 23,929
     - 24,456, of which 580 in spare cells
   * - utilization, start and final
     - 62.3%, 66.7%
     - 63.4%, 67.6%
   * - setup, func, SS (ps)
     - +41.3
     - +17.3
   * - hold, FF (ps)
     - +9.6
     - +9.4
   * - insertion and skew at SS (ps)
     - 365.8, 55.3
     - 324.9, 51.7
   * - static IR drop, worst rail
     - 1.29%
     - 1.12%

The islands cost 1.1 points of utilization and 1.0 mW: the 321 spare flops draw 0.63 mW and their share of the tree 0.37 mW, and the gates leak 0.01 mW.
Setup at SS fell by 24 ps, on path OAM's worst path again. The islands changed the placement around it, and we did not trace the loss further. Hold, IR drop and every other target hold, and the faster upper tree left insertion and skew at SS lower than in 1.1.

Open
----

* The trial's added term meets timing on a commit path (148.2 ps before, 97.5 after), 47 ps from the worst path of the maps' commit logic but 117 ps from the maps unit's worst, so it does not show R17 on the unit's nearest-critical path.
* Setup at SS is +17.3 ps. A metal-only fix moves sign-off's reference register of the port budgets by about a ps (run record eco_trial1), which the port paths' margin must allow.
* The register-by-register step of equivalence needs a search in settled mode to refute a fault planted in the final netlist, since its strict job ends undecided there.
* As in 1.1: the kit's memory views are typical only, so every figure through a memory is an estimate; the timing models can't carry the reset pins' release bound; three mutants survive with written reasons, among them the inverted write clock of an ingress copy, which no test at the pins can see without delays.
