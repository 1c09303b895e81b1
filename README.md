# Purine-PSW

Purine-PSW is one switching slice of a metro slicing switch: a flat ASAP7 block that cross-connects eight calendar-aligned 100G MTN sections by 5G slot, 800 Gb/s in all.
It is a time-space-time switch with path OAM on every ingress client and a 1:N protection engine that bridges and selects clients by patching the connection maps.
The core runs at 1.5625 GHz (640 ps) at SS, 0.63 V, 100 C, and configuration is a 32-bit AHB-Lite slave on a 500 MHz fabric clock.
The block holds 42 SRAM macros and about 122,000 cells at the planned 40 internal slots.

![Routed layout: memory columns and clock tree, signal and supply wires hidden](runs/psw_layout.png)

The design is **not signed off**.
The figures below come from commit af7b350: flow run `run8` and the whole sign-off run `signoff3` on it (runs/runs.rst, runs/signoff3.rst, runs/signoff.csv), unless a row names another run.
Sign-off figures rest on the kit's typical-only memory views and are estimates where the memories take part.

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode and corner, extracted, 5% OCV | slack >= 0 | +15.5 ps (func, SS) | signoff3 |
| hold, every mode and corner | slack >= 0 | +5.2 ps (func, FF) | signoff3 |
| core clock | 640 ps at SS | met (setup above) | signoff3 |
| routing, DRC deck, LVS, slew, capacitance | clean | 0 router violations, DRC and LVS pass, electrical pass | signoff3 |
| static IR drop, 43.2 um bumps | at most 2% per rail | 1.33% worst rail (9.3 mV) at 156 mW | signoff3 |
| starting utilization | 62% | within 62 +- 2% (floorplan check) | run8 |
| outline | height 1.4 x width | core 196.6 x 274.3 um | run8 |
| clock insertion, flops and memory clock pins | at most 380 ps | 338.2 ps at SS (348.8 ps with the memories' internal arrivals) | run8 clock report |
| skew, with the memories' stated internal arrivals | at most 60 ps | 44.6 ps at SS, 51.3 ps at FF | run8 clock report |
| hold between memories and their flops, FF | slack >= 0 | +8.5 ps worst (into a 64x64) | run8 clock report |
| SLVT share | at most 25% of cells | 3.8% | run8 measure |
| hold buffers | under 7% of cell area | 1.7% | run8 measure |
| throughput | 8 blocks per cycle | 8.000 | bench workload |
| client latency, pin to pin | at most 92 cycles, unchanged across a commit | 70 | bench workload |
| cell count | about 81,000 (estimate) | 122,506 synthesized | run8 |

What is closed and what is open:

- The whole RTL is in at full size (m = 40), frozen at cc8f7d4, with all 42 macros behind wrappers. In the whole sign-off run `signoff3`, 24 checks pass: timing in both modes at every corner, clocks, electrical, crossings, equivalence and RTL match, placement, routing, grid, power, IR, DRC and LVS.
- That run used the bench as it stood at af7b350, so it failed bench, coverage and mutants on the `protect` run's early check, which 91b78f3 corrected. On the bench of acf2303 the CI run passes bench (13 of 13), mutants (26 of 30, and 18 of 20 in control logic) and coverage (98.8% of lines, 97.5% of branches).
- Gate-level simulation from two of four start states fails one fabric-reset check, and the scan shift and four-state reset simulations are not built. These stand in `signoff/pending` with their reasons.
- Synthesis gives about 122,000 cells against the 81,000 estimate. We keep m = 40 for strictly non-blocking operation (the plan, section Sizing). A whole sign-off run fits our machines at this size.

## Building and testing

The project needs the machine's `signoff` command for sign-off, and the tools named in tools/README.rst for synthesis, layout, simulation and equivalence.

    make ci          # the test command: function checks, the flow through detailed routing, equivalence, early sign-off
    make             # every stage to GDS, in build/
    make signoff     # the whole sign-off run, our own measurements, the clock report and the hand-off views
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
