Runs
====

Each row is one run of the flow at full size (m = 40, eight threads).
Setup and hold slack are the flow's own figures at the last stage reached, with placement or global-route parasitics, or extracted wires from run13 on (the final stage), at SS for setup and FF for hold.
Area is the standard-cell area with the memories, from the placer.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - place1
     - working tree at 11:15, RTL as in 2692e16 with the maps unit
     - placement
     - -153.9
     - -6,220
     - not run
     - not run
     - not run
     - 34,270
     - place1.rst
   * - route1
     - working tree at 11:30, RTL between 28ad93d and bbbc8a5
     - final
     - +51.6
     - 0
     - +5.5
     - none
     - 0 (1,360 at first, see route1.rst)
     - 35,900
     - route1.rst
   * - run2
     - bbbc8a5
     - final
     - +29.0
     - 0
     - +3.3
     - none
     - 0
     - 35,700
     -
   * - run3
     - 85a0c1c
     - final
     - +27.2
     - 0
     - +5.4
     - none
     - 0
     - 35,691
     - signoff1.rst
   * - run4
     - cc8f7d4
     - final
     - +10.4
     - 0
     - +5.2
     - none
     - 0
     - 35,800
     - signoff2 (slew, IR)
   * - b2
     - working tree after 61e00a9, new grid
     - final
     - +11.1
     - 0
     - +5.7
     - none
     - 0
     - not read
     - ir1.rst
   * - run7
     - route stage of run6 with the scan enable slew repair
     - final
     - +10.8
     - 0
     - +5.8
     - none
     - 0
     - 35,677
     -
   * - run8
     - af7b350
     - final
     - +10.8
     - 0
     - +5.8
     - none
     - 0
     - 35,677
     - signoff3 (runs/signoff.csv)
   * - run9
     - d78b624 (reset fix)
     - final
     - +33.7
     - 0
     - +5.7
     - none
     - 0
     - 35,768
     - gs9 (gate-level runs only)
   * - run10
     - d78b624 with a hold margin of 10 ps
     - final
     - +26.8
     - 0
     - +7.9
     - none
     - 0
     - 35,797
     -
   * - run11
     - 7ec04bd (the same layout as run10)
     - final
     - +26.8
     - 0
     - +7.9
     - none
     - 0
     - 35,797
     - signoff4
   * - run12
     - 44b849d
     - final
     - +26.8
     - 0
     - +7.9
     - none
     - 0
     - 35,797
     - signoff5 (runs/signoff.csv)
   * - run13
     - cb0fb6e, outline and pins as numbers
     - final (ECO)
     - +26.7
     - 0
     - +10.1
     - none
     - 0
     - 35,799
     - every database up to route equal to run12's; eco1.rst
   * - run14
     - f0c2c2b with no route margins, first ECO
     - final (ECO)
     - +26.1
     - 0
     - +10.1
     - none
     - 0
     - 35,789
     - superseded by run16
   * - run15
     - d827a60, route margins hold 10 and slew 15/30
     - final (ECO)
     - +26.7
     - 0
     - +10.1
     - none
     - 0
     - 35,799
     - eco1.rst
   * - run16
     - d827a60 with no route margins
     - final (ECO)
     - +26.1
     - 0
     - +10.1
     - none
     - 0
     - 35,789
     - eco1.rst
   * - run17
     - 339ea77 working tree, hand-off checks
     - final (ECO)
     - +26.7
     - 0
     - +10.1
     - none
     - 0
     - 35,799
     - first run of the views, abstract check, paths and unit map
   * - run18
     - 8f685d5, route slew margins only
     - final (ECO)
     - +26.4
     - 0
     - +10.1
     - none
     - 0
     - 35,791
     - eco1.rst
   * - run19
     - f09c30b, clean clone
     - final (ECO)
     - +26.4
     - 0
     - +10.1
     - none
     - 0
     - 35,791
     - signoff6, signoff7 (release 1.0); same databases as run18
   * - run20
     - 807eba9, gates inferred by synthesis
     - final (ECO)
     - +26.8
     - 0
     - +10.0
     - none
     - 0
     - 35,519
     - gating1.rst
   * - run21
     - run20 with gate copies by the tree builder and the memory-net guard
     - final (ECO)
     - +12.8
     - 0
     - +10.0
     - none
     - 0
     - 35,511
     - gating1.rst
   * - run22
     - RTL gates of maps, datapath and path OAM, enable registers kept ungated, SE on scan_en
     - final (ECO)
     - +11.5
     - 0
     - +10.1
     - none
     - 0
     - 35,873
     - gating1.rst
   * - run24
     - 18ed57e, engine gates, gates split at 50 um before the tree
     - final (ECO)
     - +13.1
     - 0
     - +10.1
     - none
     - 0
     - 35,993
     - gating1.rst; insertion 415 ps
   * - run25
     - run24 without the split
     - final (ECO)
     - +31.5
     - 0
     - +10.1
     - none
     - 0
     - 35,940
     - gating1.rst
   * - run26
     - run24 with the split at 100 um
     - final (ECO)
     - +27.3
     - 0
     - +10.1
     - none
     - 0
     - 35,929
     - gating1.rst
   * - run27
     - no split, no placement before the tree
     - final (ECO)
     - +40.7
     - 0
     - +10.1
     - none
     - 0
     - 35,950
     - gating1.rst; one gate two levels deep
   * - run28
     - gate copies for further clusters, at the leaf buffers
     - final (ECO)
     - +11.2
     - 0
     - +10.1
     - none
     - 0
     - 35,871
     - gating1.rst; skew 81 ps
   * - run29
     - gate copies beside the gate
     - final (ECO)
     - +34.8
     - 0
     - +10.1
     - none
     - 0
     - 35,948
     - gating1.rst
   * - run30
     - 309277c, clean clone; databases equal to run29
     - final (ECO)
     - +34.8
     - 0
     - +10.1
     - none
     - 0
     - 35,948
     - signoff8, signoff9 (release 1.1)
   * - run31
     - spare islands, tree as in 1.1
     - final (ECO)
     - +9.6
     - 0
     - +10.1
     - none
     - 0
     - not kept
     - spares1.rst; insertion 384.8, skew 65.1 ps
   * - run32
     - leaf balance on placement estimates
     - final (ECO)
     - +26.6
     - 0
     - +10.0
     - none
     - 0
     - not kept
     - spares1.rst; skew 62.0 ps
   * - run33
     - and delay buffers at early drivers
     - final (ECO)
     - +9.8
     - 0
     - +10.0
     - none
     - 0
     - not kept
     - spares1.rst; a gate two levels deep
   * - run34
     - delay buffers only on free-running nets
     - final (ECO)
     - +10.6
     - 0
     - +10.0
     - none
     - 0
     - not kept
     - spares1.rst; insertion 382.6 ps
   * - run35
     - and balance on global-route estimates
     - final (ECO)
     - -0.05
     - not kept
     - +10.1
     - none
     - 0
     - not kept
     - spares1.rst; dropped
   * - run36
     - BUFx16f at the root and in the tree, four threads
     - final (ECO)
     - +20.8
     - 0
     - +10.0
     - none
     - 0
     - not kept
     - spares1.rst
   * - run37
     - 0678d79, as run36 at eight threads
     - final (ECO)
     - +12.9
     - 0
     - +10.1
     - none
     - 0
     - 36,583
     - spares1.rst, signoff10
   * - run38
     - 0678d79, clean clone; databases equal to run37
     - final (ECO)
     - +12.9
     - 0
     - +10.1
     - none
     - 0
     - 36,583
     - spares1.rst, signoff10 (stopped: a scan port without a buffer)
   * - run39
     - abebe60, clean clone; spare flops held after the port buffers
     - final (ECO)
     - +12.1
     - 0
     - +10.0
     - none
     - 0
     - 36,475
     - spares1.rst, signoff11, signoff12 (release 1.2)
   * - eco_trial1
     - the trial change applied to run39 by the metal-only ECO stage (not released)
     - final (metal-only ECO)
     - +17.3 (sign-off)
     - 0
     - +9.4 (sign-off)
     - none
     - 0
     - 36,475
     - eco_trial1.rst
   * - run40
     - clean clone of f4be956: the base layers of 1.2 built at 7caafe1 (final DEF equal to run39's) and the change list of 1.2.1 applied by the metal-only stage
     - final (metal-only ECO)
     - +17.3 (sign-off)
     - 0
     - +8.7 (sign-off)
     - none
     - 0
     - 36,475
     - eco_fix1.rst, signoff13, signoff14 (release 1.2.1)
   * - eco_trial2
     - the trial change applied to run40 by the metal-only stage (not released)
     - final (metal-only ECO)
     - +17.3 (sign-off, part)
     - 0
     - +8.7 (sign-off, part)
     - none
     - 0
     - 36,475
     - eco_trial2.rst
   * - run41
     - head RTL laid out from synthesis (1.3), repair to a 35 ps setup margin with 25 ps more on the control classes' registers; later written over in part by a rerun at four threads
     - final
     - +38.5
     - 0
     - +10.1
     - none
     - 0
     - not kept
     - paths by class: control classes at least +76 ps; pins moved under the region placer, so the footprint check failed
   * - run42
     - run41 with every signal pin placed where release 1.2 had it
     - final
     - +43.2
     - 0
     - +10.0
     - none
     - 0
     - not kept
     - footprint passes; sign-off slack alone +36.8 ps at SS (a scan input), instance power 0.8 mW above signoff14's
   * - run43
     - run42 with the clock tree held to a 60 ps transition limit (slew floors, memory buffer floors, early leaves delayed by a buffer)
     - final
     - +40.8
     - 0
     - +10.0
     - none
     - 0
     - 36,807
     - paths3.rst, setup_trace2.rst, clock_slew2.rst, eco_trial3.rst; sign-off slack and power alone: +45.6 ps, 126.3 mW
   * - run44
     - clean clone of 28499e0, release 1.3: final DEF equal to run43's
     - final
     - +40.8
     - 0
     - +10.0
     - none
     - 0
     - 36,807
     - signoff15, signoff16 (release 1.3)
   * - eco_trial3
     - the trial change applied to run43 by the metal-only stage (not released)
     - final (metal-only ECO)
     - +36.1
     - 0
     - +27.6 at the trial's end (block not read)
     - none
     - 0
     - 36,807 (no cell added)
     - eco_trial3.rst
   * - eco_trial4
     - the trial change applied to run44 by the metal-only stage, signed off whole in its own configuration (not released)
     - final (metal-only ECO)
     - +36.1
     - 0
     - +27.6 at the trial's end (block not read)
     - none
     - 0
     - 36,807 (no cell added)
     - eco_trial4.rst; pins against sign-off's parasitics, largest unsafe gap 1.3 ps
   * - run45
     - clean clone of 6984565 with an empty HOME, .ci/run (CI, 2,946 s beside the trial's sign-off): final DEF equal to run44's
     - final
     - +40.8
     - 0
     - +10.0
     - none
     - 0
     - 36,807
     - series_cost1.rst (series costs, control ends under the bar); signoff17 (make signoff at 30a506b, SIGNOFF PASS, every own check PASS)
   * - run46
     - working checkout at 5853413, the first mend of the nine faults of 1.3 (two owed bits and an access guard in path OAM), control margin 25 ps
     - final
     - +48.1
     - 0
     - +10.0
     - none
     - 0
     - 37,639
     - rtl_mend1.rst; sign-off slack alone +53.2 ps setup, +9.3 ps hold; 12 control ends under the series bar (maps +85.4, gate enable +70.0)
   * - run47
     - working checkout at 4b981af, the RTL of run46, control margin 40 ps on control registers and every clock gate
     - final
     - +51.2
     - 0
     - +10.0
     - none
     - 0
     - 37,853
     - control classes +102.9 ps or more, no end under the series bar; sign-off slack and power alone +53.9 ps, hold +7.8 ps, 129.1 mW; not released, since the RTL changed again
   * - run48
     - working checkout at 711df54, RTL of 4c61bda (one owed boundary, no guard), control margin 40 ps, memory buffers off crowded tree nets; the first try from the same placement stopped in the ECO stage on five clock slews of up to 62.1 ps
     - final
     - +37.5
     - 0
     - +10.0
     - none
     - 0
     - 37,517
     - rtl_mend1.rst; release 1.4 candidate, one control end 0.1 ps under the series bar
   * - run49
     - clean clone of 718c9b8 with an empty HOME, .ci/run (CI, 4,971 s beside the sign-off of run48, at nice 10): final DEF equal to run48's
     - final
     - +37.5
     - 0
     - +10.0
     - none
     - 0
     - 37,517
     - function checks (mutants 27 of 30 and 20 of 20, coverage 99.5% lines and 98.5% branches), crossing cases, the layout's checks, equivalence, series costs, paths, the metal-only trial and its refusal cases, early sign-off: all passed
   * - run50
     - working checkout at 06afd93 with the placement change of 203dde6: reply kept through a core reset, path OAM phase flops behind clock gates, pin nets dont_touch
     - final
     - +43.7
     - 0
     - +10.1
     - none
     - 0
     - 37,405
     - rtl_mend2.rst; signoff20 (make signoff --record, SIGNOFF PASS), release 1.4
   * - run51
     - clean clone of 05f342d with an empty HOME, .ci/run (CI, beside signoff20, at nice 10): final DEF equal to run50's
     - final
     - +43.7
     - 0
     - +10.1
     - none
     - 0
     - 37,405
     - stopped in the floorplan and placement checks: the spare check's case stopped on the scan_en net, now dont_touch (mended in aa8a3a8)
   * - run52
     - clean clone of aa8a3a8 with an empty HOME, .ci/run (CI, beside signoff20, at nice 10): final DEF equal to run50's
     - final
     - +43.7
     - 0
     - +10.1
     - none
     - 0
     - 37,405
     - stopped in make series_cost: the costs of run50 differ by up to 0.1 ps from flow/series_cost.txt of run48 (renewed in af10823)
   * - run53
     - clean clone of ec7c56d with an empty HOME, .ci/run (CI, beside our own checks of signoff20)
     - not reached
     - 
     - 
     - 
     - 
     - 
     - 
     - stopped by hand in the function checks, once the trial's equivalence was seen to fail in make signoff (mended in b42d572); a stray stop also ended one mutant's run
   * - run54
     - clean clone of b42d572 with an empty HOME, .ci/run (CI, beside the sign-off function checks ci55): final DEF equal to run50's
     - final
     - +43.7
     - 0
     - +10.1
     - none
     - 0
     - 37,405
     - function checks (mutants 26 of 30 and 20 of 20, the restart mutant caught), crossing cases, the layout's checks, equivalence, series costs, paths, the metal-only trial (equivalence proved register by register) and its refusal cases, early sign-off: all passed, .ci/run exit 0 in about 4757 s
