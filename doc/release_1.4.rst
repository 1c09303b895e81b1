Purine-PSW release 1.4
======================

Release 1.4 is an all-layer revision of release 1.3 that mends nine faults found at the pins and in the reset crossings.
The ports, registers, outline, pins and memory places are those of 1.3, and the function differs only where a fault was (run record rtl_mend1, plan section Release 1.4).
The layout is built again from synthesis, with every spare cell free.
Flow run run48 is the release's layout. ``make signoff SIGNOFF_FLAGS=--record`` on it at commit 40dd160 is signoff19, which ended SIGNOFF FAIL on power (130.23 mW against 130), on an unbuffered input port and on one gate-level run from non-zero start states, so 1.4 is not signed off (run record signoff19). A clean clone of 718c9b8 builds the same final DEF (run49).

What changed
------------

* Path OAM counts every CV tick and SD window of a client whatever the state accesses. Each client keeps the phases of its last lookup in flops, and a visit given to an access leaves what it saw to the client's next visit.
* A protection path at MF_LENGTH 1 sends CV blocks, alternating with APS blocks where both are due, and a multiframe start between a slot's flag read and its clear keeps its flag.
* STROBE_MISSING is set from the first multiframe start after a core reset, so a core reset usually sets it.
* REQUEST_COMMAND reads back the last command, 0 after a core reset, whatever REQUEST_WORD reads come between. ROW_COMMAND's group field is reset too.
* The far end's SD on member 0 (its own SD-P) is ignored.
* A fabric reset alone no longer lets the core repeat the last access, and a core reset alone no longer leaves a waiting transfer with HREADYOUT low. A read decoded in the fabric cycle after ``rst_core_n`` falls ends ERROR in 4 cycles instead of 3.
* The flow's control margin is 40 ps (25 in 1.3) and covers every clock gate's enable. A memory clock buffer leaves a tree net that is over the slew aim at its largest driver.
* ``make cross`` runs the crossing testbench in CI and in ``make signoff``, and the sign-off configuration's fault list has seven more planted faults.

Software written for 1.3 should clear IRQ_STATUS bit 1 after a core reset before it waits for STROBE_MISSING, and should expect a CV block in place of some APS blocks on a protection path at MF_LENGTH 1.

.. list-table:: Release 1.3 against 1.4
   :header-rows: 1

   * - figure
     - 1.3 (signoff16, run44)
     - 1.4 (signoff19, run48)
   * - workload power (mW)
     - 126.3
     - 130.23, over the goal of 130
   * - setup, SS, func and shift (ps)
     - +45.6, +70.2
     - +45.2, +148.3 (signoff19's own timing)
   * - setup of the control classes, SS, flow's extraction (ps): engine loop, maps and commit, crossing, gate enable
     - +92.5, +90.4, +72.9, +92.7
     - +94.7, +87.8, +93.1, +103.8
   * - control ends under the series bar of the LVT XOR2
     - 2 (86.7 ps bar)
     - 1 (87.9 ps bar), ``u_maps.read_word[15]`` at +87.8 ps
   * - hold, FF (ps)
     - +8.5
     - +7.1, into a memory write data pin (signoff19's own timing)
   * - clock slew, worst tree pin at SS, TT and FF (ps)
     - 49.7, 38.9, 38.1
     - 50.9, 44.2, 43.1
   * - insertion and skew at SS (ps)
     - 322.3, 46.3
     - 328.4, 46.1
   * - SLVT share, hold buffers
     - 5.8%, 2.7%
     - 5.6%, 2.8%
   * - start utilization of the held core
     - 63.6%
     - 64.8%
   * - static IR drop, VDD
     - 1.22% (8.5 mV)
     - 1.29% (9.0 mV)
   * - cells, synthesized and placed
     - 118,399, 150,392
     - 122,470, 154,842
   * - mutants, all and in control logic
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20 (the same three survivors)
   * - coverage, lines and branches
     - 99.0%, 97.7%
     - 99.5%, 98.5%

Open
----

* Sign-off fails on three checks (run record signoff19): power 0.23 mW over the goal, ``mf_strobe`` with no input buffer, and gate-level ``reset_core`` from a random start state and from all ones, where a read cut by a core reset ends OKAY with data 0. runs/signoff.csv keeps the record of 1.3.
* One control end, ``u_maps.read_word[15]``, lies 0.1 ps under the LVT XOR2's series bar. A fix there takes any other kind.
* Sign-off's hold at FF is +7.1 ps into a memory write data pin, under the flow's 10 ps margin, and rests on the memories' typical-only view. The skew at FF, 53.5 ps, is set by memories that arrive late.
* The crossing testbench emulates the window of an asynchronous assertion at four flops by hand. A zero-delay simulation can't open it.
* The metal-only trial's own sign-off configuration was not run whole on 1.4, and its figures for 1.3 remain in runs/signoff.csv.
* As in 1.3: the leaf balance's delay step against its window, the memories' typical-only views, the reset bound outside the timing models, three mutant survivors with written reasons, and two bench weaknesses (plan, section Verification).
