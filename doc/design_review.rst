Design review
=============

The plan was reviewed before design work by readers who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it and reported faults that they could show.
A second reading of the plan added six cases (S1 to S6).
Each row gives the failing case, its severity, the fix that the plan now carries or the reason for none, and the test or run that covers it.
Test names are the runs of the testbench (Purine-PSW plan, section Verification). Where a run fails, the row says so.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Input 0 carries 20 clients and two groups bridge from it onto outputs that are busy on internal slots 20 to 38. The first bridge takes slot 39 and the second finds no slot free at both ends.
     - high
     - The member's own internal slot is tried first, shared at the output side. Otherwise a slot free at both ends is searched. The bound is stated (success while the input port reads at most one internal slot more than its connected ingress slots need, each pair of another unshared bridge and each further multicast read counting as one). A failed search changes nothing, raises an interrupt and records the group's status. The unplaceable case stays in the specification as the limit of non-blocking operation.
     - ``protect``
   * - R2
     - Software adds a connection in three writes, and between them the engine patches the same slot or a commit publishes half of the edit.
     - high
     - Software owns the shadow under a hold. Shadow writes are accepted only under the hold, else ERROR. No commit is sampled and no engine step starts while it is held. One engine patch is one atomic step, and a commit that falls due during a step waits for the next multiframe.
     - ``commit``
   * - R3
     - An unbridged protection path sends idle blocks, so the far end declares CV loss on it and blocks the group.
     - high
     - The egress generates CV and APS blocks in every outgoing protection slot in place of idle blocks, bridged or not, from a 64-entry APS copy in flops.
     - ``protect``
   * - R4
     - At m = 20 a group bridged to member A meets SF on member B, records B and then fails its search, so APS names B while the path carries A.
     - high
     - The bridged member and the APS word change only when the commit that carries the patch takes effect. A failed search changes neither.
     - ``protect``
   * - R5
     - A member of five slots gets one slot bridged, so the far end receives one block in five.
     - high
     - Members are named by port and client number, slot sets come from the client tables, and the patch pairs every slot of the member with the protection path's in calendar order.
     - ``protect``
   * - R6
     - A commit adds a connection with c < t, and a per-slot bank flag set in the new round makes the read of the previous round return a stale block.
     - high
     - Bank and valid flags are kept per entry at {round parity, t} and the valid half of a parity is cleared when its write round starts.
     - ``datapath``, and ``reset_random``, which fails on the fabric-reset miss but holds these checks
   * - R7
     - A control block and a data block with equal payloads leave equal 64-bit words, so the sync header is lost.
     - medium
     - The egress sync headers are kept in flops beside each bank.
     - ``workload``
   * - R8
     - An SF written into a request word between the engine's read and write-back is undone, and a software row write to a group in flight is lost.
     - high
     - The engine is the only user of both single-port RAMs. OAM events and software updates are queued and applied in reserved cycles or merged into the write-back of the group in flight.
     - ``protect`` for eight events to one group in one cycle and for row writes while the sweep runs. The run fails after the eight events, on the fail bit and APS word of the group whose step then fails. The engine pipeline model covers every phase of the frame
   * - R9
     - The active maps are clocked only by the commit, so after power-up random valid bits connect slots until the first commit.
     - high
     - The active maps' clock gates are enabled by the commit or by the core reset, and a core reset clears both copies.
     - ``reset_core``, and ``reset_random``, which fails on the fabric-reset miss but holds these checks
   * - R10
     - After an odd number of accesses a core reset clears only the core's toggles, so the core replays the held access.
     - high
     - A synchronized copy of the core reset clears the fabric side of the handshake and ends a pending access with ERROR, and the core leaves reset only after that copy has acted.
     - ``reset_core``
   * - R11
     - A commit launched from the strobe switches the maps mid-round, and a moved connection loses a block.
     - high
     - The commit is sampled at the multiframe boundary and takes effect one round later. A multiframe counter flags a missing strobe and keeps the commit on time. The cutoff is stated.
     - ``commit``
   * - R12
     - At 85,000 cells the sizing rule would pick m = 32 and give up strict non-blocking operation for a 5% estimate error.
     - medium
     - Superseded by S5: m stays at 40.
     - the plan, section Sizing

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A software commit is sampled with no hold and no patch running, and the engine starts a patch before the copy. The copy takes the patch's space entry without its egress entry, so the member's blocks land on egress slot 0 of the protection output for a whole multiframe. A hold and edit in the same window does the same.
     - high
     - From a commit's sample until the active maps have copied the shadow, no engine step starts and no hold is granted. The shadow is frozen in that window, so only whole edits and patches are published.
     - ``commit``, the engine pipeline model and the commit logic's assertions
   * - S2
     - The engine patches member A and requests a commit, and its group comes round again before the multiframe. The row still shows no bridge, so A is patched a second time on another internal slot, and a higher request on member B adds B's bridge as well. The commit publishes two sources for one egress slot.
     - high
     - Each group keeps a pending member and selector from a successful step until its commit is copied. No step is made while the pending state equals the wanted one, and a step for a new wanted state starts from the pending one, removing its patch in the same step.
     - ``protect``, the engine pipeline model
   * - S3
     - A local client on port 0 is carried on a working path on port 1 and protected on port 2. Named by port 1, the member's failure matches but the bridge takes port 1's failed signal. Named by port 0, the bridge is right but port 1's failure matches nothing. The select patch was not defined, so the old connection to the local output stays as a second source.
     - high
     - Each member names its local client and its working path separately. Failures are matched on the working path and the local client is bridged. The select patch replaces the working connection to the local output with the protection path, with its own slot search, in one step, and unselect reverses it.
     - ``protect``
   * - S4
     - On a port with all 20 slots in use, both ports of the OAM RAM are busy in every cycle. A software access to client state either waits for ever or takes a cycle and loses a block's BIP-8 update, and a write-back in flight can overwrite the new CV period.
     - high
     - A software access waits at its port and is applied within the read-modify-write of a visit, the client's own or a free or idle slot's. A client that gets no such visit within one round gets ERROR.
     - ``oam``
   * - S5
     - Synthesis at m = 40 gives 95,000 cells, the sizing rule picks m = 32, and the very first bridge of a single-slot client finds no slot free at both ends.
     - high
     - m stays at 40, the planned value. Synthesis at 40 gives about 121,000 cells, which is above the 110,000 that are known to fit one sign-off run on our machines. Each step of two in m saves only about 1,400 cells, so no m in range reaches the 81,000-cell estimate, and m = 20 would still give about 108,000. We keep strict non-blocking operation and reduce m only if a whole sign-off run is seen not to fit, and then only as far as needed.
     - the plan, section Sizing, and the read-back of m = 40 at the start of every run
   * - S6
     - A core reset alone clears both map copies, but the group row in RAM still shows member 2 bridged, so after software reloads its maps the engine makes no patch and the client stays down. After power-up the rows, CV periods and timers are random, and the first sweep can patch arbitrary connections.
     - high
     - After every core reset the OAM, group and request RAMs are written with an empty state before the monitors and the engine start. Accesses to them end with ERROR until the clear has ended, which OAM_STATUS and ENG_STATUS show.
     - ``protect``

Reading of release 1.1
----------------------

The plan's section Clock gating was read before the gates were designed, with the power record of release 1.0 (run record power1) beside it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13
     - A shadow map entry is 4 or 5 bits with its own write enable, and the egress header and flag arrays are 1 or 2 bits an entry. Synthesis gates only registers that share an enable, 8 bits or more a gate, so these tables keep running clocks and the 130 mW target has no margin.
     - high
     - Tables with narrow entries are gated in the RTL through ``psw_clock_gate``, one gate per block of whole entries (16 to 40 flops), enabled by reset and by any load into the block (plan, section Clock gating). A gate whose flops lie in more than one leaf cluster gets a copy for each. The saving is counted table by table with the gates' own power.
     - the locked testbench at RTL and on the final netlist, ``make four_state_reset``, ``make scan_flush`` through every chain, and the saving by table in run record power2
   * - R14
     - The plan counted the maps' active words among the rarely changing flops without an enable, which gives more map flops than the maps hold and reads as if their clocks ran.
     - medium
     - The plan's counts by unit leave the active words out. Run record power1 shows that the 4,480 flops behind the 240 gates of 1.0 draw 0.004 uW each, against about 2 uW for a flop on a running clock, so those gates work.
     - the flops by unit, gated and ungated, in run records power1 and power2

Reading of release 1.2
----------------------

The plan's section Spare cells and its metal-only ECO stage were read against the flow's scripts and run records of release 1.1 before the islands were placed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - A spare flop with its clock on a tie cell is traced by the scan stitch to no clock root and stops placement. Past that, 120 flops are on no chain, and timing finds them unclocked and their pins unconstrained.
     - high
     - Each spare flop is a sink of the running clock from the floorplan on, on a leaf that no gate drives and balanced by the tree, with its scan enable on ``scan_en`` and its scan pins in a chain. Only its data input is tied. The islands beside the AHB-Lite slave carry a ``clk_fab`` flop. The unit map names the spares.
     - the flow through routing in run39, ``make check`` (17 chains, no flop off a chain), ``make check_spares``, ``make scan_flush`` and sign-off's timing in both modes in signoff11
   * - R16
     - Skew at SS has 4.7 ps of margin. A spare flop hung on a leaf by a fix adds about 4 fF, which breaks 60 ps on a late leaf and takes hold from every flop on it, and a leaf behind a gate would give an added stage the wrong clock.
     - high
     - No fix touches a clock net (R15). The ECO stage keeps the wires of every net outside its change list and checks that it did, and the ECO's own configuration allows no cell added, removed, moved or resized and no more nets rerouted than the change list touches. The tree of 1.2 was judged after placement and after the tree stage, and its margin at SS is 8.3 ps in run39 (run record spares1).
     - the trial's sign-off run with its frozen figures and the clock report against the start (run record eco_trial1)
   * - R17
     - An AND term added from a NAND2 and an inverter of x1 drive 20 um away costs about 60 ps at SS, more than the worst path of path OAM has.
     - medium
     - A reach of 10 um in the engine, path OAM, configuration and the maps and 20 um elsewhere, which one grid meets everywhere at 9.5 um, x2 drive for NAND2, NOR2 and inverters, and SLVT islands among the engine's cells.
     - ``make check_spares`` (reach by unit). The trial's added term meets timing on a commit path 47 ps from the worst of the maps' commit logic, but 117 ps from the maps unit's worst, so the unit's nearest-critical path is not yet shown (run record eco_trial1)
   * - R18
     - A fix that holds the engine's row write-back while a pending flag is set puts a gated register into a gate's enable and fails the gating check.
     - medium
     - Such a term reaches the enable through a spare flop on the running clock, with the extra cycle in the RTL patch, or stands as a listed exception of the gating check with its check timed.
     - the trial's register stage into a gate's enable, through a spare flop (run record eco_trial1)

Reading of release 1.2.1
------------------------

The plan's section Release 1.2.1 was read once more against the RTL, bench, equivalence script and ECO stage of release 1.2, with cases worked through it. The section was then rewritten with the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R19
     - The equivalence script deletes every spare cell and leaves each spare flop as a wire from its scan input to its scan output. The three flops and the gates that the fix takes vanish, ``core_irq`` and bit 4 of the read word lose their new terms, and the synthesized netlist's three new registers stand without partner, so the proof fails or ends undecided.
     - high
     - The register-by-register step strips only the spares that stay free, and renames each taken spare flop after the register that it holds, through a map kept with the change list (``eco/release_1.2.1``).
     - ``make equiv`` on the fixed build, and the ``spare`` case of ``make equiv_fault`` (a taken AOI22 turned into an OAI22), which the proof refutes at the port
   * - R20
     - The W1C line of ENG_EVENTS follows the set terms, so a write of 0x1 that clears a failed step in the cycle of a far-end decision leaves bit 1 clear, while the same decision would set FAR_END. The event is lost for good once the far end sends a valid word.
     - medium
     - The change request includes the priority fix: each ENG_EVENTS bit is set by its event, or kept unless its own data bit clears it, and an event in the cycle of its clear wins. FAR_END is set by the same decisions. The interface has a row for an ENG_EVENTS write meeting an engine event.
     - the bench's ENG_EVENTS cases (writes of 0x0, 0x1, 0x2 and 0x4 in the cycle of each kind of event), which fail on the RTL of 1.2
   * - R21
     - Software for 1.2 writes IRQ_MASK as whole values (0xF, 0xB). A mask bit 4 set at reset would be cleared by each such write, and an invalid far-end word, found again at every visit of its group, would raise ``ahb_irq`` for a cause that the old handler does not know.
     - medium
     - Bit 4 of IRQ_MASK enables (FAR_END_ENABLE, reset 0), so every value that 1.2 software writes leaves FAR_END off, and IRQ_MASK reads 0xF after reset.
     - the bench's interrupt cases of 1.2 run unchanged with a far-end fault present, and the new cases that enable bit 4
   * - R22
     - The trial's make target copies rtl/ alone and applies the patch there, while sign-off runs the repository's bench and model, so a fix's bench and model changes find no file, and new tests would fail in CI on the RTL of 1.2.
     - medium
     - rtl/, tb/, model/ and doc/ describe release 1.2.1. make builds the base layers of 1.2 at the release commit in a clone under the build folder, so that later flow changes never move them, and applies the fix's change list to that build's routed database.
     - a clean clone builds the base (its final DEF equals run39's), applies the fix and signs it off, and the fixed netlist is proved equal to the head RTL synthesized (run record release_1.2.1)

Reading of release 1.3
----------------------

The plan's section Release 1.3 was read against the run records of 1.2 and 1.2.1, the clock and metal-only stages and the kit's Liberty, with cases worked through it. The section was then rewritten with the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R23
     - A block-wide margin of +30 ps at sign-off reads about +25 ps in the flow's extraction, the view by which the metal-only stage judges a fix. A spare gate in series costs 30 to 50 ps at SS (51 ps for a BUFx4 6.4 um from its load in eco_trial2, 90 ps for the fix of 1.2.1 at bit 4 of the read word), so every term in series still fails, and only a side-input term fits, as it already does at +17 ps.
     - high
     - The block-wide margin stays at +30 ps for its own reasons (the 5 ps extraction gap, the typical-only memory views, and the +41.3 ps that the netlist reached before the islands). The control classes (engine loop, maps and commit, crossing, gate enable) hold at least +55 ps at SS in the flow's extraction, and ``make paths`` fails on a miss. Path OAM's second stage keeps the block-wide margin, and a fix there enters at a side input or through a spare flop.
     - the setup goal of signoff15 and signoff16, ``make paths`` on run43 in ``make signoff`` (control classes +72.9 to +92.7 ps, run record paths3), and the trial's spare XOR2 in series on the engine's ``event_data[7]``, which meets at +36.1 ps (run record eco_trial3). That XOR2 cost 66.7 ps, more than the 50 ps that the margin was set for, which eco_trial3 lists as a finding.
   * - R24
     - The metal-only stage mends a hold miss with a spare buffer in front of the end, which puts it on all paths into that end. With a hold margin of 35 ps in eco_trial2, hold at ``cfg_rdata[4]`` went from 29.1 to 50.7 ps and setup from +24.4 to -26.8 ps, and the stage stopped. A side-input term makes this kind of short path into a near-critical end.
     - medium
     - The hold spare goes on the short path's branch, between its launch and the spare input that the change connects. A spare at the end is used only where the end's setup slack exceeds the spare's cost and the margin.
     - the trial on 1.3 (run record eco_trial3): the new register's short path missed the stage's 15 ps by 0.3 ps at an end with 36.4 ps of setup, and the stage put a spare buffer ahead of the XOR2's input on that branch (hold +27.6 ps, setup at the end kept at +36.1 ps)
   * - R25
     - A register file's ``rclk`` and ``wclk`` (25 fF each) hang on one buffer of about 50 fF load, which a BUFx8 drives at about 83 ps at SS, and inner tree nets of 38 to 48 fF on a BUFx8 give 65 to 80 ps. The leaf balance judges arrival only, and no run had read memory clock pins or inner pins.
     - high
     - Memory clock buffers get a size floor (a buffer per pin, or a larger shared one), and nets feeding clock gates and leaf buffers get floors too. Early leaves and memories are delayed by a buffer ahead of their driver, not by sizing it down. The clock stage prints the slew from its estimate before routing.
     - our clock slew check at each tree pin at SS, TT and FF in both modes in ``make signoff`` (run43: worst 49.7 ps at SS, run record clock_slew2; signoff15 and signoff16), and its failure on the memory clock buffer that tests/cases/clock_slew_fault.tcl swaps for a BUFx2

Reading of release 1.3 after its sign-off
-----------------------------------------

The trial of 1.3 (run record eco_trial3) was read against the control classes' margin, the metal-only stage and the trial's configuration, with the cases below worked through them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R26
     - An LVT XOR2 in series cost 66.7 ps on ``event_data[7]`` and an SLVT XOR2 51.0 ps on ``reply_table[1]``, so a control end at the classes' +55 ps would end near -12 ps.
     - high
     - The series cost of every spare kind is derived from the library at the islands' reach in the flow's extraction and checked against the measured terms. Each kind gets a series bar (cost, the stage's 10 ps margin and the trial's sign-off gap), and the control ends under the costliest logic kind's bar are named in the note Metal-only ECOs. The released ends are all at +72.9 ps or more, so the layout of 1.3 stays.
     - ``make series_cost`` on run44 (XOR2 LVT 75.4 ps, bar 86.7 ps, run record series_cost1) and the count that ``make paths`` prints on run44 (2 of 20,239 control ends under the bar, both recovery checks of the core reset synchronizer)
   * - R27
     - The stage stops only on negative setup, and the trial's configuration keeps the release's +30 ps goal. An LVT XOR2 in series at the maps' worst end (+90.4 ps) would leave about +15 ps in the flow, which the stage accepts and a +30 ps goal fails.
     - high
     - The stage refuses a change that leaves a touched path under its 10 ps margin in the flow's extraction, and its hold repair takes each spare kind's cost from the series table. A fix's configuration keeps the locked limits with a setup goal of +10 ps and its reason, and the release's keeps +30 ps.
     - the refusal case ``tests/cases/metal_eco_series_tight.txt`` in ``make metal_eco_case`` (a spare buffer that leaves +4.2 ps, refused), the trial's configuration, and the fix configuration that ``make metal_eco`` writes
   * - R28
     - The trial's new-wire hold ends read +27.6 and +17.1 ps in the flow, and sign-off fails hold only below 0 with the block's worst (+8.5 ps) elsewhere, so a gap of 5 to 17 ps on those ends would still give SIGNOFF PASS.
     - medium
     - The record of the trial's whole sign-off sets sign-off's setup and hold at every end and spare input of the list beside the stage's figures and each wire's length, and a gap over 5 ps in the unsafe direction is a miss to trace.
     - ``make eco_trial_pins`` after the trial's whole sign-off (run record eco_trial4: largest unsafe gap 1.3 ps, a hold figure), which fails on a copy with one hold figure lowered by 6 ps
   * - R29
     - A later layout could hold a control end at +56 ps, pass the +55 ps check and take a 66.7 ps term to -10.7 ps, while a printed count changes unnoticed.
     - medium
     - ``make paths`` fails when a control end under the series bar is not among those named for run44 in a generated reference (``runs/series_ends_run44.txt``).
     - the case ``tests/cases/series_ends_unnamed.tcl``, which leaves one named end out of the reference, in ``make paths`` within ``make ci``
