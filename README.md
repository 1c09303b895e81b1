# Purine-PSW

Purine-PSW is one switching slice of a metro slicing switch: a flat ASAP7 block that cross-connects eight calendar-aligned 100G MTN sections by 5G slot, 800 Gb/s in all.
It is a time-space-time switch with path OAM on every ingress client and a 1:N protection engine that bridges and selects clients by patching the connection maps.
The core runs at 1.5625 GHz (640 ps) at SS, 0.63 V, 100 C, and configuration is a 32-bit AHB-Lite slave on a 500 MHz fabric clock.
The block holds 42 SRAM macros and about 118,000 cells at the planned 40 internal slots.

![Routed layout of release 1.3 (run44): memory columns and clock tree, signal and supply wires hidden](runs/psw_layout.png)

This is **release 1.3**, and it is **signed off**. It is an all-layer revision of release 1.2.1 with the same function, outline, pins and memory places. The RTL of 1.2.1 is laid out again from synthesis with every spare cell free, with a setup margin that a later metal-only fix can spend, and with the clock tree held to a 60 ps transition limit (plan, section Release 1.3).
From a clean clone with an empty build folder, `make` builds flow run run44 (its final DEF equals run43's, the run that the records of 1.3 read). `make signoff SIGNOFF_FLAGS=--record` judged it as signoff15 (SIGNOFF PASS, every own check PASS), and `make release` judged the same build folder at the release commit 3baf06d as signoff16. The record of 3baf06d in runs/signoff.csv is still the release's.
After the release, the block's readiness for a metal-only fix was reworked without touching the layout (plan, section After the sign-off of 1.3, and the note Metal-only ECOs):

- A spare gate in series costs 41 to 75 ps at SS in the flow's extraction by kind, from the library at the islands' 9.5 um reach and checked against five terms routed on run44 (run record series_cost1, `make series_cost` and `make paths` at 660cbe6, and again in signoff17 at 30a506b). The series bar of the costliest logic kind, the LVT XOR2, is 86.7 ps: its cost, the stage's 10 ps margin and 1.3 ps of sign-off gap. On run44, 2 of 20,239 control ends are under it, the core reset synchronizer's recovery checks, which take no logic term. `make paths` fails on any other.
- The metal-only stage refuses a change that leaves a touched path under 10 ps of setup, and its hold repair uses the measured costs. A fix's sign-off configuration sets a setup goal of +10 ps, with every locked limit, while the release keeps +30 ps.
- The trial's configuration ran whole on the trial's database from run44 (run record eco_trial4). Its first whole run failed only the record check, since runs/signoff.csv had no row for it; the second, with `--record`, ended SIGNOFF PASS (29 passed, 5,752 s), and its rows are committed in 30a506b. At every pin of the trial, sign-off read setup 1.1 to 9.7 ps better than the flow and hold at most 1.3 ps worse.
- CI: `.ci/run` from a clean clone of 6984565 with an empty HOME passed in 2,946 s, beside the trial's sign-off (run45). Its final DEF equals run44's, so `make` at that commit still gives the layout of 1.3. Later commits are documents and records only.
- `make signoff` at 30a506b, on run45 and with the changed checks in it, ended SIGNOFF PASS with every own check PASS (signoff17, 5,994 s), its record check against the release's rows.

The table comes from signoff16 and its own checks unless a row names another run (run records signoff15, signoff16, paths3, setup_trace2, clock_slew2, power3, eco_trial3, series_cost1 and eco_trial4, the runs table and the sign-off record, all in runs/).
What changed is in the release note (Purine-PSW release 1.3), and what chip integration needs in the integration notes. Sign-off figures rest on the kit's typical-only memory views and are estimates where the memories take part.

| target | limit | 1.2.1 (signoff14, run40) | 1.3 (signoff16, run44) |
|---|---|---|---|
| workload power, typical corner | at most 130 mW | 123.4 mW (clock 26.4 mW) | 126.3 mW (clock 29.1 mW) |
| setup, every mode and corner, extracted, 5% OCV | slack >= 0, and at least +30 ps at SS from 1.3 | +17.3 ps (func, SS) | +45.6 ps (func, SS), +70.2 ps (shift, SS) |
| setup of the control classes, flow's extraction, SS | at least +55 ps from 1.3 | +25.2 ps (maps and commit, run record paths2) | +72.9 ps at worst (crossing; engine loop +92.5, maps and commit +90.4, gate enable +92.7) |
| control ends under the series bar of the costliest spare (LVT XOR2 in series, 86.7 ps), flow's extraction, SS | only the ends named for run44 (ours, from 1.3) | not measured | 2 of 20,239, the core reset synchronizer's recovery checks (make paths on run44 at 660cbe6, run record series_cost1; signoff17) |
| hold, every mode and corner, gating checks included | slack >= 0 | +8.7 ps (FF) | +8.5 ps (FF, into a memory write address) |
| routing, DRC deck, LVS, slew, capacitance | clean | 0 router violations, DRC and LVS pass, electrical pass | 0 router violations, DRC and LVS pass, electrical pass |
| clock transition at every tree pin, SS, TT and FF, both modes | at most 60 ps from 1.3 | 77.5 ps at SS at register clock pins, other pins not read (run record clock_slew1, on run39's tree, which run40 keeps) | 49.7 / 38.9 / 38.1 ps at SS / TT / FF, none over 60 (make clock_slew) |
| static IR drop, 43.2 um bumps | at most 2% per rail | 1.12% (7.9 mV) | 1.22% (8.5 mV) |
| die area, outline and pins, held since the freeze | at most 56,900 um2 | 55,973 um2 | 55,973 um2, outline, pins, rows and memory places equal to 1.2's (make footprint) |
| clock insertion, flops and memory clock pins | at most 380 ps | 324.9 / 244.0 / 199.1 ps at SS / TT / FF | 322.3 / 241.8 / 198.4 ps |
| skew, with the memories' stated internal arrivals | at most 60 ps | 51.7 / 47.5 / 45.1 ps | 46.3 / 45.7 / 47.3 ps |
| clock gates, levels to their flops | at most one buffer level | at most 1 (2,151 gates) | at most 1 (1,864 gates) |
| hold between memories and their flops | slack >= 0 | +13.4 ps (FF) | +10.1 ps (FF, into a 64x64) |
| SLVT share | at most 25% of cells | 5.3% | 5.8% |
| hold buffers | under 7% of cell area | 2.1% | 2.7% |
| scan shift through every chain | every chain as traced | 17 of 17 | 17 of 17 |
| control outputs after reset, four-state | none unknown | none unknown | none unknown |
| timing abstract against the flat block, SS and FF | within 5 ps (ours) | 2.5 ps | 2.8 ps |
| equivalence of the final netlist | proved | proved against the head RTL, in two steps | proved, in two steps |
| throughput | 8 blocks per cycle | 8.000 | 8.000 |
| client latency, pin to pin | at most 92 cycles, unchanged | 70 | 70 |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 (the same three survivors) |
| coverage | 90% of lines and branches | 99.0% lines, 97.7% branches | 99.0% lines, 97.7% branches |
| spare cells free | all, from 1.3 | 4,467 of 4,494 | 4,494 |
| spare reach, control units / elsewhere | 10 um / 20 um | 9.8 um / 10.5 um | 9.5 um / 9.8 um |
| cells | about 81,000 (estimate), at most 162,000 | 145,854 placed (the head RTL synthesizes to 118,399) | 118,399 synthesized, 150,392 placed |

What is closed and what is open:

- Closed: setup +45.6 ps at SS against the goal of +30 ps (path OAM's port 4 path that set 1.2.1's margin went from +12.1 to +88.4 ps, run record setup_trace2), the control classes at +72.9 ps or more against +55 ps in the flow's extraction, no clock tree pin over 60 ps at any corner or mode, and every target of 1.2.1 held, at 2.9 mW more power (2.7 mW of it in the clock).
- The metal-only trial on the database of 1.3 (run records eco_trial3 and eco_trial4) met: a spare XOR2 in series on the engine's `event_data[7]` left +36.1 ps in the flow and +45.9 ps at sign-off, and the stage mended the new register's hold miss on its own branch. The XOR2 cost 66.7 ps, more than the 50 ps that the +55 ps margin was set for. The series bar above replaces that assumption. The hold miss was only 0.3 ps deep.
- Open in the series costs: the model is checked against two XOR2 and three buffer terms only, and reads the XOR2s 7 ps low, which is added to every kind. An SLVT spare can lie further than the 9.5 um reach, and a driver weaker than the two measured ones would cost more (run record series_cost1).
- Open in the tree: the leaf balance's delay step (a BUFx3, 9.9 to 26.9 ps) is not always smaller than its 18 ps window, so the balance has not settled after six rounds, and all 42 memory clock buffers end at BUFx24 with some memories still up to 21 ps later than their aim, which sets the skew (46.3 ps, against 36.3 ps for the registers alone, run record clock_slew2).
- Sign-off's hold at FF, +8.5 ps into a memory write address, lies under the flow's 10 ps repair margin, and shift-mode setup fell from +144.0 to +70.2 ps on the core reset's recovery path, which repair buffered with eight small cells (run record paths3).
- As in earlier releases, the kit's memory views are typical only, the timing models can't carry the reset pins' release bound, and three mutants survive with written reasons. Two bench weaknesses are listed in the plan (section Verification).

Each earlier release is rebuilt by `make` in a clean clone of its commit with an empty build folder, and judged by `make signoff`, or by `make release` with the release bars that its sign-off run used. Each commit's record in runs/signoff.csv is its own.

| release | commit | flow run | sign-off run |
|---|---|---|---|
| 1.2.1 | 338ee4f | run40 | signoff14 |
| 1.2 | 7caafe1 | run39 | signoff12 |
| 1.1 | 77f8817 | run30 | signoff9 |
| 1.0 | 964d72a | run19 | signoff7 |

## Building and testing

The project needs the machine's `signoff` command for sign-off, and the tools named in tools/README.rst for synthesis, layout, simulation and equivalence.

    make ci          # the test command: function checks, the crossing's reset cases, the layout from
                     # synthesis through detailed routing with its checks, the final layout's checks,
                     # equivalence, series costs,
                     # paths by class with the series bar, the metal-only trial with the stage's
                     # refusal cases, early sign-off
    make             # the layout of the head RTL in build/psw, from synthesis to the final views
    make signoff     # the whole sign-off run and our own checks: the crossing's reset cases, measurements, clock report, clock slew
                     # at every tree pin, gating check, spare check, equivalence and its fault cases,
                     # scan flush, four-state reset, hand-off views, abstract check, footprint against
                     # 1.2, series costs, paths by class with the control classes' margin and the
                     # series bar, port slack by group, unit
                     # map, power record, the metal-only trial and the stage's refusal cases
                     # (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
    make power_record POWER_BEFORE=DIR   # the power of the last sign-off run against an earlier one
    make release     # make signoff with the release bars, on the same build
    make metal_eco ECO_CHANGES=LIST ECO_OUT=DIR   # a metal-only fix on the released build, with the
                                                  # fix's sign-off configuration in DIR/psw_fix.toml
    make eco_trial; make eco_trial_signoff        # the trial change of tests/cases and its sign-off
    make eco_trial_pins                           # the trial's pins, flow against sign-off's parasitics
    make views       # the hand-off folder: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF,
                     # both modes' SDC and a manifest against 1.2.1's views, with the read-back check
    tb/run.sh        # the testbench in Verilator
    make cross       # the crossing testbench's reset cases (tb/cross), in Verilator
    make model       # the Murphi protocol models (outside CI)

`build/` may be a link to a larger disk, with some 20 GB free for the copies that the sign-off run's fault checks make. Each stage keeps a hash of its inputs and reruns only when their content changes.
