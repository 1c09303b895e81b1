# Purine-PSW

Purine-PSW is one switching slice of a metro slicing switch: a flat ASAP7 block that cross-connects eight calendar-aligned 100G MTN sections by 5G slot, 800 Gb/s in all.
It is a time-space-time switch with path OAM on every ingress client and a 1:N protection engine that bridges and selects clients by patching the connection maps.
The core runs at 1.5625 GHz (640 ps) at SS, 0.63 V, 100 C, and configuration is a 32-bit AHB-Lite slave on a 500 MHz fabric clock.
The block holds 42 SRAM macros and about 122,000 cells at the planned 40 internal slots.

![Routed layout of release 1.4 (run50): memory columns and clock tree, signal and supply wires hidden](runs/psw_layout.png)

This is **release 1.4**, **signed off**: an all-layer revision of release 1.3 that mends nine faults found at the pins and in the reset crossings, with the outline, pins and memory places of 1.2 and 1.3 (run records rtl_mend1 and rtl_mend2, plan section Release 1.4, release note Purine-PSW release 1.4).
Flow run run50 is the layout of 1.4. `make signoff SIGNOFF_FLAGS=--record` on it, started at commit 05f342d, is sign-off run signoff20: **SIGNOFF PASS** in 9,157 s, with 29 checks passed and nothing pending, and its figures are the record in runs/signoff.csv (run record signoff20).
The later commits add two bench parts for surviving mutants (e26da73, 7a2d399), mend our own equivalence step of the metal-only trial (b42d572), and renew the series references and documents; none changes an input of the layout.
CI: `.ci/run` from a clean clone of b42d572 with an empty HOME passed (run54), with a final DEF equal to run50's; sign-off's function checks on the bench of 7a2d399 pass (ci55).

- Path OAM now counts every tick and window of a client whatever the state accesses, a protection path at MF_LENGTH 1 sends CV blocks, a multiframe start next to a slot's clear keeps its flag, STROBE_MISSING no longer waits for a first strobe, REQUEST_COMMAND reads back the last command (0 after reset), and the far end's SD on member 0 is ignored. Each has a part of the run `corners` that fails on the RTL of 1.3, and a planted fault in the sign-off configuration.
- The reset copies that cross the clock domains reach the crossing and the AHB-Lite slave through one flop of their own domain, so neither a fabric reset alone can replay an access nor a core reset alone leave HREADYOUT low. The crossing keeps its reply through a core reset, so a read that the core answered in time for the slave's first fabric edge ends OKAY with its true reply. The crossing testbench (`make cross`, in CI) fails on 1.3 and on the first layout of 1.4 (run48).
- The path OAM phase flops sit behind clock gates of the RTL, four clients a gate, which brings the workload power from 130.23 mW (run48) to 128.10 mW. Placement holds the nets between the pins and their buffers, so no later repair removes an input buffer.

The table comes from signoff20 and from our own checks on run50 in the same `make signoff` (make measure, clock_slew, clock_report, paths, series_cost, check_gating, check_spares, equiv, scan_flush, four_state_reset, footprint, views, abstract_check, port_slack, unit_map, power_record, metal_eco_case), unless a row names another run.
Sign-off figures rest on the kit's typical-only memory views and are estimates where the memories take part.

| target | limit | 1.3 (signoff16, run44) | 1.4 (signoff20, run50) |
|---|---|---|---|
| workload power, typical corner | at most 130 mW | 126.3 mW (clock 29.1 mW) | 128.1 mW (clock 30.0 mW) |
| setup, every mode and corner, extracted, 5% OCV | slack >= 0, and at least +30 ps at SS from 1.3 | +45.6 ps (func, SS), +70.2 ps (shift, SS) | +47.9 ps (func, SS, from `scan_in[14]`), +143.8 ps (shift, SS) |
| setup of the control classes, flow's extraction, SS | at least +55 ps from 1.3 | +72.9 ps at worst (crossing; engine loop +92.5, maps and commit +90.4, gate enable +92.7) | +95.8 ps at worst (maps and commit; engine loop +107.7, crossing +112.3, gate enable +99.9) |
| control ends under the series bar of the costliest spare (LVT XOR2 in series), flow's extraction, SS | only the ends named for the release's run (ours, from 1.3) | 2 of 20,239 under 86.7 ps, the core reset synchronizer's recovery checks | none of 20,246 under 87.8 ps (runs/series_ends_run50.txt names none) |
| hold, every mode and corner, gating checks included | slack >= 0 | +8.5 ps (FF, into a memory write address) | +9.3 ps (FF, into a shadow map flop's scan input) |
| routing, DRC deck, LVS, slew, capacitance | clean | 0 router violations, DRC and LVS pass, electrical pass | 0 router violations, DRC and LVS pass, electrical pass (every input meets a buffer) |
| clock transition at every tree pin, SS, TT and FF, both modes | at most 60 ps from 1.3 | 49.7 / 38.9 / 38.1 ps | 51.5 / 37.7 / 34.7 ps, none over 60 |
| static IR drop, 43.2 um bumps | at most 2% per rail | 1.22% (8.5 mV) | 1.15% (8.0 mV) |
| die area, outline and pins, held since the freeze | at most 56,900 um2 | 55,973 um2, equal to 1.2's (make footprint) | 55,973 um2, equal to 1.2's (make footprint) |
| clock insertion, flops and memory clock pins | at most 380 ps | 322.3 / 241.8 / 198.4 ps | 329.5 / 262.0 / 224.3 ps at SS / TT / FF |
| skew, with the memories' stated internal arrivals | at most 60 ps | 46.3 / 45.7 / 47.3 ps | 44.1 / 48.9 / 52.4 ps |
| clock gates, levels to their flops | at most one buffer level | at most 1 (1,864 gates) | at most 1 (1,857 gates) |
| SLVT share | at most 25% of cells | 5.8% | 6.5% |
| hold buffers | under 7% of cell area | 2.7% | 2.4% |
| scan shift through every chain | every chain as traced | 17 of 17 | 17 of 17 |
| control outputs after reset, four-state | none unknown | none unknown | none unknown |
| equivalence of the final netlist | proved | proved, in two steps | proved, in two steps |
| throughput | 8 blocks per cycle | 8.000 | 8.000 |
| client latency, pin to pin | at most 92 cycles, unchanged | 70 | 70 |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 20 of 20 | 27 of 30, 20 of 20, the three survivors of 1.3 with their written reasons (sign-off's function checks ci55 at 7a2d399; signoff20 read 26 of 30 before parts `oam_restart` and `shadow_readback`) |
| coverage | 90% of lines and branches | 99.0% lines, 97.7% branches | 99.5% lines, 98.4% branches |
| spare cells free | all, from 1.3 | 4,494 | 4,494 |
| spare reach, control units / elsewhere | 10 um / 20 um | 9.5 um / 9.8 um | 9.9 um / 10.5 um |
| cells | about 81,000 (estimate), at most 162,000 | 118,399 synthesized, 150,392 placed | 122,551 synthesized, 153,132 placed |
| start utilization of the held core | 60 to 65% with spares and taps (ours) | 63.6% | 64.8% (the netlist alone 63.0%) |

What is closed and what is open:

- Closed: the nine faults of 1.3, each with a run that fails on 1.3 and passes on 1.4, and the three failures of the first layout of 1.4 (run48, signoff19): power, the unbuffered `mf_strobe` and the gate-level `reset_core` from non-zero start states, each traced to its cause and mended (run record rtl_mend2). Every timing target of 1.3 holds.
- The metal-only trial on run50 (make eco_trial, in CI): the spare XOR2 in series on the engine's `event_data[7]`, with its equivalence, spare, gating and clock checks. Its own sign-off configuration was not run whole on 1.4.
- At MF_LENGTH 1 a marked slot has one visit a multiframe, so its APS and CV blocks alternate where both are due. A read decoded in the fabric cycle after `rst_core_n` falls ends ERROR in 4 cycles, and one that the core answered in time for the first fabric edge ends OKAY with its reply.
- The crossing testbench puts back four flops by hand at the first edge, since a zero-delay simulation can't open the window itself.
- `make release`, the release bars' run, was not made on 1.4; signoff20 is a whole record run with nothing pending.
- The model stops expecting a marked slot's OAM one cycle after a reset while the egress can still send it, so `corners` unmarks its slots before a reset (a bench weakness, plan section Verification).
- Still open from 1.3: the leaf balance's delay step against its window, memory clock buffers at their largest size with the memories setting the skew (52.4 ps at FF), hold at FF under the flow's 10 ps margin at sign-off (+9.3 ps), typical-only memory views, the reset bound outside the timing models, three mutant survivors and two bench weaknesses (plan, section Verification).

Each earlier release is rebuilt by `make` in a clean clone of its commit with an empty build folder, and judged by `make signoff`, or by `make release` with the release bars that its sign-off run used. Each commit's record in runs/signoff.csv is its own.

| release | commit | flow run | sign-off run |
|---|---|---|---|
| 1.4 | 7a2d399 | run50 | signoff20 |
| 1.3 | 3baf06d | run44 | signoff16 |
| 1.2.1 | 338ee4f | run40 | signoff14 |
| 1.2 | 7caafe1 | run39 | signoff12 |
| 1.1 | 77f8817 | run30 | signoff9 |
| 1.0 | 964d72a | run19 | signoff7 |

The metal-only change of 1.2.1 (eco/release_1.2.1) stays in the tree, outside the build and CI. It runs at its release commit 338ee4f, on the base that commit builds from 7caafe1.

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
