# Purine-PSW

Purine-PSW is one switching slice of a metro slicing switch: a flat ASAP7 block that cross-connects eight calendar-aligned 100G MTN sections by 5G slot, 800 Gb/s in all.
It is a time-space-time switch with path OAM on every ingress client and a 1:N protection engine that bridges and selects clients by patching the connection maps.
The core runs at 1.5625 GHz (640 ps) at SS, 0.63 V, 100 C, and configuration is a 32-bit AHB-Lite slave on a 500 MHz fabric clock.
The block holds 42 SRAM macros and about 122,000 cells at the planned 40 internal slots.

![Routed layout: memory columns and clock tree, signal and supply wires hidden](runs/psw_layout.png)

The design is **signed off**: the whole sign-off run `signoff5` ends SIGNOFF PASS (28 checks passed, six not applicable with their reasons, nothing pending), and our own checks pass beside it.
The figures below come from commit 44b849d: flow run `run12` and `make signoff` on it (runs/signoff5.rst, runs/runs.rst, runs/signoff.csv), unless a row names another run.
Sign-off figures rest on the kit's typical-only memory views and are estimates where the memories take part.

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode and corner, extracted, 5% OCV | slack >= 0 | +26.4 ps (func, SS) | signoff5 |
| hold, every mode and corner | slack >= 0 | +7.4 ps (func and shift, FF) | signoff5 |
| core clock | 640 ps at SS | met (setup above) | signoff5 |
| routing, DRC deck, LVS, slew, capacitance | clean | 0 router violations, DRC and LVS pass, electrical pass | signoff5 |
| static IR drop, 43.2 um bumps | at most 2% per rail | 1.28% worst rail (9.0 mV) at 154.3 mW | signoff5 |
| starting utilization | 62% | 63.0% (62 +- 2%) | run12 floorplan check |
| outline | height 1.4 x width | aspect 1.396, core 196.6 x 274.3 um | run12 floorplan check |
| clock insertion, flops and memory clock pins | at most 380 ps | 347.3 ps at SS, 257.1 at TT, 206.5 at FF | signoff5 clock report |
| skew, with the memories' stated internal arrivals | at most 60 ps | 42.7 / 47.4 / 50.3 ps at SS / TT / FF | signoff5 clock report |
| hold between memories and their flops, every corner and mode | slack >= 0 | +9.1 ps worst (FF, into a 64x64) | signoff5 clock report |
| SLVT share | at most 25% of cells | 6.8% | signoff5 measure |
| hold buffers | under 7% of cell area | 1.9% | signoff5 measure |
| scan shift through every chain | every chain as traced | 17 of 17 | signoff5 scan flush |
| control outputs after reset, four-state | none unknown | none unknown | signoff5 four-state reset |
| clock slew | only where the SDC limits it | the SDC sets no limit, so no own check; sign-off reads 35.5 ps | signoff5 |
| throughput | 8 blocks per cycle | 8.000 | signoff5 bench |
| client latency, pin to pin | at most 92 cycles, unchanged across a commit | 70 | signoff5 bench |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 20 of 20 | signoff5 |
| coverage | 90% of lines and branches | 98.8% lines, 97.5% branches | signoff5 |
| cell count | about 81,000 (estimate) | 122,232 synthesized, 143,886 placed | run12 |

What is closed and what is open:

- The whole RTL is in at full size (m = 40), with all 42 macros behind wrappers. It was frozen at cc8f7d4. One change followed, with its reason from a failing test: d78b624 clears the core end of the configuration handshake from the fabric reset, not its pin, after gate-level `reset_fab` failed from two start states (doc/plan.rst, section Resets).
- The gate-level runs, the scan flush and the four-state reset pass, so the pending list is empty.
- The flow repairs hold with 10 ps in hand, since a chip's flat timing reads hold inside a block a few ps worse. The block is flat, so the flat-timing script that a hierarchy needs does not apply.
- Three mutants survive with written reasons (plan, section Verification). Synthesis gives about 122,000 cells against the 81,000 estimate; we keep m = 40 for strictly non-blocking operation (the plan, section Sizing), and a whole sign-off run fits our machines at this size.
- The memory views of the kit are typical only, so every figure through a memory is an estimate.

## Building and testing

The project needs the machine's `signoff` command for sign-off, and the tools named in tools/README.rst for synthesis, layout, simulation and equivalence.

    make ci          # the test command: function checks, the flow through detailed routing, equivalence, early sign-off
    make             # every stage to GDS, in build/
    make signoff     # the whole sign-off run, our own measurements, the clock report, scan flush,
                     # four-state reset and the hand-off views (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
    make views       # GDS, abstract LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC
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
| flow/ | floorplan, grid, scan, placement, clock tree, routing, final views, checks and measurements |
| tools/ | what names the synthesis, layout, simulation and equivalence tools, with their versions |
| signoff/ | the sign-off configuration, the locked limits, the bumps and the pending list |
| doc/ | the plan, the interface specification, the integration notes and the design review |
| runs/ | the runs table, run records, the sign-off figures and the layout picture |
| tests/cases/ | bad inputs that our own checks must fail on |
