# Purine-PSW

Purine-PSW is one switching slice of a metro slicing switch: a flat ASAP7 block that cross-connects eight calendar-aligned 100G MTN sections by 5G slot, 800 Gb/s in all.
It is a time-space-time switch with path OAM on every ingress client and a 1:N protection engine that bridges and selects clients by patching the connection maps.
The core runs at 1.5625 GHz (640 ps) at SS, 0.63 V, 100 C, and configuration is a 32-bit AHB-Lite slave on a 500 MHz fabric clock.
The block holds 42 SRAM macros and about 118,000 cells at the planned 40 internal slots.

![Routed layout of release 1.2.1: memory columns and clock tree, signal and supply wires hidden](runs/psw_layout.png)

This is **release 1.2.1**, and it is **signed off**. Release 1.2.1 is the first functional fix made in metal alone: on the base layers of release 1.2, unchanged, new wires and 27 spare cells make ENG_EVENTS keep an event that meets a write to it, and raise a new interrupt, FAR_END (IRQ_STATUS bit 4), when the engine finds an invalid far-end APS word. Software enables FAR_END with IRQ_MASK bit 4, which resets to 0, so software written for 1.2 sees the block as before (interface specification, section Registers).
From a clean clone with an empty build folder, `make` builds the base layers of release 1.2 at its commit 7caafe1 in `build/base` (their final DEF equals run39's) and applies the fix's change list (`eco/release_1.2.1`) with the metal-only ECO stage: flow run `run40`. `make release` judged that build folder at the release commit 338ee4f as signoff14: SIGNOFF PASS with the release bars, the base layers and every layer above M7 frozen against run39, no cell added, removed, moved or resized, 57 nets rerouted, every figure within the record, and our own checks pass beside it. The record comes from `make signoff SIGNOFF_FLAGS=--record` on the same build (signoff13), whose faults check alone failed, stopped by a full disk, so 1.2.1 has one whole sign-off run that passes, the release run.
A CI dry run of 602d060 (clean clone, empty HOME, `.ci/run`) passed in 23 minutes, with a base DEF equal to run39's and a fixed DEF equal to run40's; later commits change documents only.
The table below comes from signoff14 unless a row names another run (run records eco_fix1, signoff13 and signoff14, the runs table and the sign-off record, all in runs/).
What changed and what is open is in the release note (Purine-PSW release 1.2.1), the fix in the plan (section Release 1.2.1), the ECO stage in the note Metal-only ECOs, and what chip integration needs in the integration notes.
Sign-off figures rest on the kit's typical-only memory views and are estimates where the memories take part.

| target | limit | 1.2 (signoff11, run39) | 1.2.1 (signoff14, run40) |
|---|---|---|---|
| workload power, typical corner | at most 130 mW | 123.4 mW | 123.4 mW |
| setup, every mode and corner, extracted, 5% OCV | slack >= 0 | +17.3 ps (func, SS) | +17.3 ps (func, SS) |
| hold, every mode and corner, gating checks included | slack >= 0 | +9.4 ps (FF) | +8.7 ps (FF, into FAR_END's spare flop) |
| routing, DRC deck, LVS, slew, capacitance | clean | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass, electrical pass |
| static IR drop, 43.2 um bumps | at most 2% per rail | 1.12% (7.9 mV) | 1.12% (7.9 mV) |
| die area, outline and pins, held since the freeze | at most 56,900 um2 | 55,973 um2 | 55,973 um2, frozen against run39 |
| base layers of 1.2 | unchanged | | no cell added, removed, moved or resized; masks M1 to M7 and V1 to V6 differ, all others as in 1.2 |
| clock insertion, flops and memory clock pins | at most 380 ps | 324.9 / 244.0 / 199.1 ps | 324.9 / 244.0 / 199.1 ps at SS / TT / FF |
| skew, with the memories' stated internal arrivals | at most 60 ps | 51.7 / 47.5 / 45.1 ps | 51.7 / 47.5 / 45.1 ps at SS / TT / FF, every clock figure within 0.1 ps of 1.2's |
| clock gates, levels to their flops | at most one buffer level | at most 1 (2,151 gates) | at most 1 (2,151 gates) |
| hold between memories and their flops | slack >= 0 | +13.4 ps (FF) | +13.4 ps (FF, into a 64x64) |
| SLVT share | at most 25% of cells | 5.3% | 5.3% |
| hold buffers | under 7% of cell area | 2.1% | 2.1% |
| scan shift through every chain | every chain as traced | 17 of 17 | 17 of 17, the three taken spare flops in place |
| control outputs after reset, four-state | none unknown | none unknown | none unknown |
| timing abstract against the flat block, SS and FF | within 5 ps (ours) | 2.5 ps | 2.5 ps |
| equivalence of the final netlist | proved | proved, in two steps | proved against the head RTL, in two steps, each taken spare flop paired with its register through the map; a fault on a taken spare is refuted at `cfg_rdata[4]` |
| throughput | 8 blocks per cycle | 8.000 | 8.000 |
| client latency, pin to pin | at most 92 cycles, unchanged | 70 | 70 |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 (the same three survivors) |
| planted faults on the fix's lines | each fails the bench | | 9 of 9 |
| coverage | 90% of lines and branches | 98.8%, 97.6% | 99.0% lines, 97.7% branches |
| spare reach, control units / elsewhere | 10 um / 20 um | 9.8 um / 10.5 um (release 1.2 gave 9.4 here, a figure of an earlier run) | the same; distances of the taken spares in eco_fix1 |
| cells | about 81,000 (estimate), at most 162,000 | 117,848 synthesized, 145,854 placed | 145,854 placed (the head RTL synthesizes to 118,399 cells) |

What the fix took and changed (run record eco_fix1):

| | 1.2 | 1.2.1 |
|---|---|---|
| spare cells taken | none | 24 gates and 3 flops in 6 islands of the engine and the control registers |
| spare cells left | 4,494 in 321 islands | 4,467 |
| nets rerouted | | 57, 400 um of wire before and 797 um after |
| masks that differ from 1.2 | | M1 (via pads) to M7 and V1 to V6 |
| worst setup through the change | | +25.2 ps at SS, into `cfg_rdata[4]` |
| port slack by group | run record port_slack1 | every group within 0.08 ps of 1.2's |
| software | IRQ_STATUS 3:0, IRQ_MASK 3:0 | IRQ_STATUS bit 4 FAR_END and IRQ_MASK bit 4 FAR_END_ENABLE (reset 0); software for 1.2 writes bit 4 as 0 and should ignore IRQ_STATUS bit 4 |

What is closed and what is open:

- The fix holds every target of 1.2. Hold at FF fell from +9.4 to +8.7 ps on the new path from the far-end pulse flop to FAR_END's flop, 21 um apart, which the stage's own extraction had read as +11.2 ps.
- The record run signoff13 failed only its faults check: the fault copies of the project, which now holds the base build, filled the disk. Old build folders were deleted. A second record run was stopped for lack of time, so the record is signoff13's and the release run signoff14 is the whole run that passes.
- The trial now runs on the build of 1.2.1 (run record eco_trial2). Its term on the maps unit's nearest-critical path meets timing (+24.4 ps) only at the last gate's side input, and no touched path needed the stage's hold repair, which has run only on a scratch copy. Its whole sign-off run was not made.
- The review findings of 1.2 are answered in run records setup_trace1 (the 24 ps of setup lost in 1.2 are cell delay that repair to a margin of 0 left, not detours around islands), clock_slew1 (50.3 ps at TT, from ICGx1 gate copies that the leaf balance of 1.2 shrank) and port_slack1.
- As before: the memory views of the kit are typical only, the timing models can't carry the reset pins' release bound, and three mutants survive with written reasons. Two bench weaknesses are listed in the plan (section Verification): `ahb_irq` one core cycle late stays inside its window, and FAR_END set one edge late while its clear wins can't be told apart by single clear writes.

Release 1.2 stays buildable from its own commit: check out 7caafe1 in a clean clone, then `make` and `make release` rebuild flow run run39 and judge it as signoff12 did. Release 1.1 likewise from 77f8817 (run30, signoff9), and release 1.0 from 964d72a (run19, signoff7). Each commit's record in runs/signoff.csv is its own.

## Building and testing

The project needs the machine's `signoff` command for sign-off, and the tools named in tools/README.rst for synthesis, layout, simulation and equivalence.

    make ci          # the test command: function checks at head, the base layers of 1.2 through detailed
                     # routing with their checks, the fix on them with its checks and the stage's
                     # refusal cases, equivalence, early sign-off
    make             # release 1.2.1 in build/psw: the base layers of 1.2 built at 7caafe1 in build/base,
                     # the fix's change list applied by the metal-only stage, and the head RTL synthesized
    make base        # the base layers of release 1.2 alone
    make signoff     # the whole sign-off run and our own checks: measurements, clock report and its
                     # comparison with 1.2's, gating check, spare check, equivalence and its fault cases,
                     # scan flush, four-state reset, hand-off views, abstract check, paths by class,
                     # port slack by group, unit map, power record, the stage's refusal cases
                     # (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
    make power_record POWER_BEFORE=DIR   # the power of the last sign-off run against an earlier one
    make release     # make signoff with the release bars, on the same build
    make metal_eco ECO_CHANGES=LIST ECO_OUT=DIR   # a further metal-only fix on the released build
    make eco_trial; make eco_trial_signoff        # the trial change of tests/cases and its sign-off
    make views       # the hand-off folder: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF,
                     # both modes' SDC and a manifest, with the read-back check of the SDC
    tb/run.sh        # the testbench in Verilator
    make model       # the Murphi protocol models (outside CI)

`build/` may be a link to a larger disk, with some 20 GB free for the copies that the sign-off run's fault checks make. Each stage keeps a hash of its inputs and reruns only when their content changes.

## Where things are

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file, top `psw` |
| sim/ | simulation models of the four memory macros and the clock-gate cell |
| model/ | the reference model of the testbench and the Murphi protocol models |
| tb/ | the self-checking top-level testbench |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, ECO, metal-only ECO, final views, checks and measurements |
| eco/ | the change list of release 1.2.1 and the map of its new registers to spare flops |
| tools/ | what names the synthesis, layout, simulation and equivalence tools, with their versions |
| signoff/ | the sign-off configuration, the locked limits, the bumps and the pending list |
| doc/ | the plan, the interface specification, the integration notes, the design review and the release notes |
| runs/ | the runs table, run records, the sign-off figures and the layout pictures |
| tests/cases/ | bad inputs that our own checks must fail on |
