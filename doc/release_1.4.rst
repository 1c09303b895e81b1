Purine-PSW release 1.4
======================

Release 1.4 is an all-layer revision of release 1.3 that mends nine faults found at the pins and in the reset crossings.
The ports, registers, outline, pins and memory places are those of 1.3, and the function differs only where a fault was (run record rtl_mend1, plan section Release 1.4).
The layout is built again from synthesis, with every spare cell free.
Flow run run50 is the release's layout. ``make signoff SIGNOFF_FLAGS=--record`` on it, started at commit 05f342d, is signoff20: SIGNOFF PASS, with 29 checks passed and nothing pending (run record signoff20). Clean clones build the same final DEF. The first layout, run48, failed sign-off on power, an unbuffered input and one gate-level run from non-zero start states (signoff19), and the mends of those three are part of the release (run record rtl_mend2).

What changed
------------

* Path OAM counts every CV tick and SD window of a client whatever the state accesses. Each client keeps the phases of its last lookup in flops, and a visit given to an access leaves what it saw to the client's next visit.
* A protection path at MF_LENGTH 1 sends CV blocks, alternating with APS blocks where both are due, and a multiframe start between a slot's flag read and its clear keeps its flag.
* STROBE_MISSING is set from the first multiframe start after a core reset, so a core reset usually sets it.
* REQUEST_COMMAND reads back the last command, 0 after a core reset, whatever REQUEST_WORD reads come between. ROW_COMMAND's group field is reset too.
* The far end's SD on member 0 (its own SD-P) is ignored.
* A fabric reset alone no longer lets the core repeat the last access, and a core reset alone no longer leaves a waiting transfer with HREADYOUT low. A read decoded in the fabric cycle after ``rst_core_n`` falls ends ERROR in 4 cycles instead of 3, and a read that the core answered in time for the first fabric edge after the fall ends OKAY with its reply.
* The tick and window phases of path OAM's clients sit behind clock gates of the RTL, four clients a gate. Placement holds the nets between the pins and their buffers.
* The flow's control margin is 40 ps (25 in 1.3) and covers every clock gate's enable. A memory clock buffer leaves a tree net that is over the slew aim at its largest driver.
* ``make cross`` runs the crossing testbench in CI and in ``make signoff``, and the sign-off configuration's fault list has seven more planted faults.

Software written for 1.3 should clear IRQ_STATUS bit 1 after a core reset before it waits for STROBE_MISSING, and should expect a CV block in place of some APS blocks on a protection path at MF_LENGTH 1.

.. list-table:: Release 1.3 against 1.4
   :header-rows: 1

   * - figure
     - 1.3 (signoff16, run44)
     - 1.4 (signoff20, run50)
   * - workload power (mW)
     - 126.3
     - 128.1
   * - setup, SS, func and shift (ps)
     - +45.6, +70.2
     - +47.9, +143.8
   * - setup of the control classes, SS, flow's extraction (ps): engine loop, maps and commit, crossing, gate enable
     - +92.5, +90.4, +72.9, +92.7
     - +107.7, +95.8, +112.3, +99.9
   * - control ends under the series bar of the LVT XOR2
     - 2 (86.7 ps bar)
     - none (87.8 ps bar)
   * - hold, FF (ps)
     - +8.5
     - +9.3, into a shadow map flop's scan input
   * - clock slew, worst tree pin at SS, TT and FF (ps)
     - 49.7, 38.9, 38.1
     - 51.5, 37.7, 34.7
   * - insertion and skew at SS (ps)
     - 322.3, 46.3
     - 329.5, 44.1
   * - SLVT share, hold buffers
     - 5.8%, 2.7%
     - 6.5%, 2.4%
   * - start utilization of the held core
     - 63.6%
     - 64.8%
   * - static IR drop, VDD
     - 1.22% (8.5 mV)
     - 1.15% (8.0 mV)
   * - cells, synthesized and placed
     - 118,399, 150,392
     - 122,551, 153,132
   * - mutants, all and in control logic
     - 27 of 30, 20 of 20
     - 26 of 30, 20 of 20 in signoff20, before the bench part written for its new survivor
   * - coverage, lines and branches
     - 99.0%, 97.7%
     - 99.5%, 98.4%

Open
----

* Sign-off's hold at FF is +9.3 ps, under the flow's 10 ps margin, and the figures through the memories rest on their typical-only view. The skew at FF, 52.4 ps, is set by memories that arrive late.
* The crossing testbench emulates the window of an asynchronous assertion at four flops by hand. A zero-delay simulation can't open it.
* ``make release`` was not run on 1.4, and the metal-only trial's own sign-off configuration was not run whole on 1.4. Its figures for 1.3 remain in runs/signoff.csv.
* As in 1.3: the leaf balance's delay step against its window, the memories' typical-only views, the reset bound outside the timing models, the mutant survivors with written reasons, and two bench weaknesses (plan, section Verification).
