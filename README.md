# Purine-PSW

Purine-PSW is one switching slice of a metro slicing switch: a flat ASAP7 block that cross-connects eight calendar-aligned 100G MTN sections by 5G slot, 800 Gb/s in all.
It is a time-space-time switch with path OAM on every ingress client and a 1:N protection engine that bridges and selects clients by patching the connection maps.
The core runs at 1.5625 GHz (640 ps) at SS, 0.63 V, 100 C, and configuration is a 32-bit AHB-Lite slave on a 500 MHz fabric clock.
The block holds 42 SRAM macros and about 118,000 cells at the planned 40 internal slots.

![Routed layout: memory columns and clock tree, signal and supply wires hidden](runs/psw_layout.png)

This is **release 1.2**, and it is **signed off**. Release 1.2 is release 1.1 with 321 islands of spare cells in its base layers and a scripted metal-only ECO stage, so that a functional fix found after the base layers are committed needs new metal only. Function, ports, outline and pins are those of 1.1, and every target of 1.1 is held.
From a clean clone with an empty build folder, `make` builds flow run `run39` (commit abebe60), `make signoff SIGNOFF_FLAGS=--record` judged it as signoff11, and `make release` judged a byte copy of the same build folder as signoff12: SIGNOFF PASS with the release bars, nothing pending and every figure within the record, and our own checks pass beside it.
The release was judged at commit 7caafe1. The metal-only ECO stage, its trial and the run records landed after it and change no stage input, so `make` at the last commit rebuilds the same run39. The table below comes from signoff11 and signoff12 unless a row names another run (run records signoff11, signoff12, spares1 and eco_trial1, the runs table and the sign-off record, all in runs/).
What changed, what it cost and what is open is in the release note (Purine-PSW release 1.2), the ECO stage in the note Metal-only ECOs, and what chip integration needs in the integration notes.
Sign-off figures rest on the kit's typical-only memory views and are estimates where the memories take part.

| target | limit | 1.1 (signoff9, run30) | 1.2 (signoff11, run39) |
|---|---|---|---|
| workload power, typical corner | at most 130 mW | 122.0 mW | 123.4 mW |
| setup, every mode and corner, extracted, 5% OCV | slack >= 0 | +41.3 ps (func, SS) | +17.3 ps (func, SS) |
| hold, every mode and corner, gating checks included | slack >= 0 | +9.6 ps (FF) | +9.4 ps (FF) |
| core clock | 640 ps at SS | met | met (setup above) |
| routing, DRC deck, LVS, slew, capacitance | clean | clean | 0 router violations, DRC and LVS pass, electrical pass |
| static IR drop, 43.2 um bumps | at most 2% per rail | 1.29% (9.0 mV) | 1.12% (7.9 mV) |
| die area, held since the freeze | at most 56,900 um2 | 55,973 um2 | 55,973 um2 (200.88 x 278.64 um) |
| clock insertion, flops and memory clock pins | at most 380 ps | 365.8 / 263.6 / 206.3 ps | 324.9 / 244.0 / 199.1 ps at SS / TT / FF |
| skew, with the memories' stated internal arrivals | at most 60 ps | 55.3 / 47.5 / 51.2 ps | 51.7 / 47.5 / 45.1 ps at SS / TT / FF |
| clock gates, levels to their flops | at most one buffer level | at most 1 (2,190 gates) | at most 1 (2,151 gates) |
| hold between memories and their flops | slack >= 0 | +12.6 ps (FF) | +13.4 ps (FF, into a 64x64) |
| SLVT share | at most 25% of cells | 5.6% | 5.3% |
| hold buffers | under 7% of cell area | 2.2% | 2.1% |
| scan shift through every chain | every chain as traced | 17 of 17 | 17 of 17, spare flops in |
| control outputs after reset, four-state | none unknown | none unknown | none unknown |
| timing abstract against the flat block, SS and FF | within 5 ps (ours) | 4.3 ps | 2.5 ps |
| equivalence of the final netlist | proved | proved, in two steps | proved, in two steps (`make equiv` in the CI dry run of b3a4171, whose final DEF equals run39's), each step refuting its planted fault (signoff11 `equiv_fault`) |
| throughput | 8 blocks per cycle | 8.000 | 8.000 |
| client latency, pin to pin | at most 92 cycles, unchanged | 70 | 70 |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| coverage | 90% of lines and branches | 98.8%, 97.6% | 98.8% lines, 97.6% branches |
| spare reach, control units / elsewhere | 10 um / 20 um | no spares | 9.4 um / 10.5 um |
| cells | about 81,000 (estimate), at most 162,000 | 117,848 synthesized, 142,818 placed | 117,848 synthesized, 145,854 placed |

What the spares cost (signoff11 against signoff9, and the floorplan check):

| | 1.1 | 1.2 | spares' share |
|---|---|---|---|
| cells placed | 142,818 | 145,854 | 4,494 spare cells in 321 islands |
| cell area | 23,929 um2 | 24,456 um2 | 580 um2 of spare cells |
| utilization, start / final | 62.3% / 66.7% | 63.4% / 67.6% | 1.1 points at the start |
| workload power | 122.0 mW | 123.4 mW | 1.01 mW (flops 0.63, their clock 0.37) |

The metal-only ECO stage was proved on a trial change applied to run39 (run record eco_trial1): a term added to the shadow write's control condition, two spare gates, and a register stage on a spare flop of the running clock into the enables of five clock gates, the first way of design review R18. The stage took four spares and touched 12 nets, kept every other net's wires and every cell in place (checked from the two DEF files), needed no hold repair, and left the clock report as it was. The trial's own sign-off configuration passed frozen (no cell added, removed, moved or resized, 12 nets rerouted, base layers, pins, outline and ports unchanged), equivalence against the patched RTL synthesized again, rtl, structure, slack in both modes at every corner, electrical, clocks, constraints and exceptions, routing, DRC and LVS. The added term meets timing (97.5 ps) on a commit path 47 ps from the worst of the maps' commit logic, but 117 ps from the maps unit's worst, so the trial does not show the reach of design review R17 on the unit's nearest-critical path. The trial is kept in tests/cases and is not released.

What is closed and what is open:

- Release 1.2 holds every target of 1.1. The spares cost 1.1 points of utilization and 1.0 mW, and setup at SS fell from +41.3 to +17.3 ps, on path OAM's worst path again (run record spares1).
- The islands first broke insertion and skew at SS (384.8 and 65.1 ps). BUFx16f in the tree's upper levels and a balance of the leaf drivers brought them to 324.9 and 51.7 ps, so the skew margin at SS is 8.3 ps (4.7 in 1.1).
- The testbench, no longer locked, now sees the four enable terms of the engine's gates that 1.1 only read-checked: each dropped term fails the `protect` run (four planted faults, check faults of sign-off).
- Each step of the equivalence proof refutes its own planted fault and names the port. The second step needs a follow-up search in settled mode to refute, since its strict job ends undecided on a faulty final netlist.
- The surviving mutant "write clock of one ingress buffer copy inverted" was tried once more. It cannot be seen at the pins in any simulation without delays, since no row is read at the edge where it is written (plan, section Verification), so its written reason stands, as do the other two survivors'.
- As before: the memory views of the kit are typical only, so every figure through a memory is an estimate, and the timing models can't carry the reset pins' release bound, which the integration notes give as a budget.

Release 1.1 stays buildable from its own commit: check out 77f8817 in a clean clone, then `make` and `make release` rebuild flow run run30 and judge it as signoff9 did. Release 1.0 likewise from 964d72a (run19, signoff7). Each commit's record in runs/signoff.csv is its own.

## Building and testing

The project needs the machine's `signoff` command for sign-off, and the tools named in tools/README.rst for synthesis, layout, simulation and equivalence.

    make ci          # the test command: function checks, the flow through detailed routing, equivalence, early sign-off
    make             # every stage to GDS, in build/
    make signoff     # the whole sign-off run and our own checks: measurements, clock report, gating check,
                     # spare check, equivalence fault cases, scan flush, four-state reset, hand-off views,
                     # abstract check, paths by class, unit map, power record
                     # (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
    make power_record POWER_BEFORE=DIR   # the power of the last sign-off run against an earlier one
    make release     # make signoff with the release bars, on the same build
    make metal_eco ECO_CHANGES=LIST ECO_OUT=DIR   # a metal-only fix on the released build
    make eco_trial; make eco_trial_signoff        # the trial change of tests/cases and its sign-off
    make views       # the hand-off folder: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF,
                     # both modes' SDC and a manifest, with the read-back check of the SDC
    tb/run.sh        # the testbench in Verilator
    make model       # the Murphi protocol models (outside CI)

`build/` may be a link to a larger disk. Each stage keeps a hash of its inputs and reruns only when their content changes.

## Where things are

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file, top `psw` |
| sim/ | simulation models of the four memory macros and the clock-gate cell |
| model/ | the reference model of the testbench and the Murphi protocol models |
| tb/ | the self-checking top-level testbench |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, ECO, final views, checks and measurements |
| tools/ | what names the synthesis, layout, simulation and equivalence tools, with their versions |
| signoff/ | the sign-off configuration, the locked limits, the bumps and the pending list |
| doc/ | the plan, the interface specification, the integration notes, the design review and the release notes |
| runs/ | the runs table, run records, the sign-off figures and the layout pictures |
| tests/cases/ | bad inputs that our own checks must fail on |
