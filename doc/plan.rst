Purine-PSW plan
===============

Purine-PSW is one switching slice of a metro slicing switch chip, which carries four of them for 3.2 Tb/s.
It cross-connects eight frequency-locked, calendar-aligned 100G MTN sections by 5G slot, 800 Gb/s in all, and protects clients with up to 64 1:N groups.
It is a flat ASAP7 block with its own clock tree, and the core runs at 1.5625 GHz (640 ps), the 100GBASE-R block rate, at SS, 0.63 V and 100 C.
Configuration is AHB-Lite on a 500 MHz fabric clock that is asynchronous to the core.

The switch is time-space-time.
Each ingress port writes every block into its own buffers, and reads two blocks a cycle from the previous round in the order that the connection maps give.
An 8x8 crossbar moves those two lanes of every port to the output ports, and each egress port writes them into its banks and reads one block a cycle out in egress slot order.
Path OAM watches every ingress client, and the protection engine bridges and selects clients by patching the connection maps.

Ports, block format and registers are specified in the interface document (Purine-PSW interface).

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - ports
     - 8 ingress and 8 egress, one 66-bit block per port per cycle
   * - calendar slots per section
     - 20 slots of 5G
   * - internal slots, m = ``INTERNAL_SLOTS``
     - 40 (even, 20 to 40)
   * - protection groups
     - 64, each of up to 14 working members
   * - connection map bits
     - 4,480 per copy, 8,960 with active and shadow
   * - SRAM macros
     - 42 (32 ``fakeregfile_64x64``, 8 ``fakeregfile_128x64``, one ``fakeram7_64x256``, one ``fakeram7_256x32``)
   * - synthesis at m = 40
     - 122,345 cells, 36,707 of them flops, 30,701 um2 with the macros
   * - throughput
     - eight blocks in and eight out per cycle, for any m
   * - latency, pin to pin
     - 40 + (t - s) + 11 cycles, 32 to 70

Sizing
~~~~~~

Internal slot k is carried in calendar cycle k/2 on lane k mod 2, so m = 40 uses every lane-cycle of a round.
At m = 40 the switch is strictly non-blocking for unicast connections, and the engine never moves a live connection.
Below 40 it is rearrangeable only, and software must supply a map for each protection state.

We keep m = 40.
The first synthesis of the whole block at m = 40 is above the 110,000 cells that fit sign-off on one machine, but within the locked ceiling of 162,000 cells.
The maps are the part that scales with m. A trial synthesis of the maps unit alone gives 26,344 cells at m = 40 and 14,250 at m = 20, about 605 cells per internal slot.
Even the lowest m would therefore save only about 12,100 cells of maps, leave the block near 110,000 cells, and give up non-blocking operation, which is the function.
The run time of sign-off on one machine is carried as a risk instead.

The units synthesized alone at m = 40 (slow corner, no scan flops, macros as black boxes, LVT cells except in the engine, which was given all three flavours) give:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - cells
     - registers
     - scales with m
   * - datapath (interchanges and crossbar)
     - 41,663
     - 12,608
     - no
   * - path OAM, eight ports
     - 20,770
     - 6,050
     - no
   * - protection engine
     - 34,896
     - 7,998
     - search only
   * - maps, calendar, commit and control
     - 26,344
     - 9,563
     - yes
   * - AHB slave, crossing and reset control
     - 657
     - 196
     - no

Most of the engine's patch logic is the column multiplexers that read one internal slot of the shadow a cycle, so it also shrinks with m.
Most of the engine's flops are tables that must be read in any cycle: the member map (1,760), ``PROT_SLOT`` (1,120), the APS copy with the bridged, selected, pending and fail flags (1,280), and the row registers (1,024).
About 1,700 more are pipeline stages, one-hot selects and copies of controls, so that no control drives more than a few dozen pins.

Time base
---------

All eight sections share one calendar.
We name stage A the cycle in which the maps see calendar slot c (0 to 19) and the round parity P.
The block at the ingress pins in cycle n is slot c of stage A in the same cycle n, so ``mf_strobe`` in cycle n means that slot 0 of a multiframe is at the pins in cycle n.

* The calendar counter holds the slot, the round parity and the round within the multiframe. It counts from the core reset, with slot 0 in the first cycle after release.
* The strobe is registered at the pins and seen one cycle later, when the counter should read slot 1. If it reads another slot, the calendar realigns so that the strobe's cycle was slot 0, and the round counter restarts.
* A strobe on slot 0 of a round other than the first of a multiframe restarts the round counter and keeps the parity.
* Either realignment sets IRQ_STATUS bit 0, except for the first strobe after a core reset. A realigned round takes the parity opposite to the one at the strobe's cycle.
* The multiframe counter runs for MF_LENGTH rounds (8 at reset) and marks each multiframe start (``mf_start``, stage A of slot 0 in round 0) whether or not a strobe comes. A multiframe start without its strobe sets IRQ_STATUS bit 1, and the commit still happens on time. This holds from the first start after a core reset, before any strobe has come, so a core reset usually sets bit 1.
* The round counter wraps when it reaches MF_LENGTH - 1 or more, so a shorter length written in mid-multiframe ends the running multiframe at the end of the current round.
* A realigning strobe makes no ``mf_start`` for the multiframe that it starts, so a pending commit waits for the next one.
* A strobe one cycle early is seen in the cycle that the old count calls its multiframe start. That start still samples a pending commit and sets the OAM flags, and sets no STROBE_MISSING.

The latency of blocks in flight across a realignment is not defined.

Buffer addressing by round parity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ingress port writes the block of slot s into both copies of its buffer at row {P, s}.
In the next round the maps name, for each lane, the ingress slot to read, and both copies are read at {not P, s}.
A row is therefore never read in the cycle in which it is written, and the ingress residency is 20 + c - s cycles (1 to 39).
Egress banks are addressed in the same way, written at {P, t} and read in the next round at {not P, t}, with an egress residency of 20 + t - c (1 to 39).

Datapath
--------

The datapath takes the lookup results of the three maps at stage A+1 and delays each one locally to the stage that uses it.

.. list-table::
   :header-rows: 1
   :widths: 10 32 24 34

   * - cycle
     - register
     - placed
     - content
   * - n+1
     - input register
     - west edge
     - pin block, also read by path OAM
   * - n+2
     - write register
     - beside the ingress macros
     - block and row {P, s} of cycle n, written into both copies and the header flops
   * - A
     - slot one-hot
     - centre
     - calendar slot c, one copy per port
   * - A+1
     - lookup
     - centre
     - ingress slot per input lane, valid, input port and egress slot per output lane
   * - A+2
     - read address, one per copy
     - beside the ingress macros
     - {not P, ingress slot of the lane}
   * - A+3
     - header read register
     - beside the ingress macros
     - sync headers of both lanes
   * - A+4
     - buffer read register
     - beside the ingress macros
     - 2 x 66 bits per port
   * - A+5
     - transit register, select one-hot
     - between west band and centre
     - 8 x 132 bits
   * - A+6
     - crossbar output register
     - centre
     - one 8:1 select per output lane
   * - A+7
     - transit register
     - between centre and east band
     - 8 x 132 bits
   * - A+8
     - egress write register, read address
     - beside the egress banks
     - write at {P, t}, read at {not P, c}
   * - A+9
     - flag and header read register
     - beside the egress banks
     - valid, bank, headers, OAM due, group, APS word
   * - A+10
     - read data register
     - beside the egress banks
     - 66 bits of both banks
   * - A+11
     - output register
     - east edge
     - ``egr_block``

Latency
~~~~~~~

A block of ingress slot s is read at stage A = n + 20 + c - s, written into the egress bank at A+8, read again at A' = A + 20 + t - c and leaves the output register at A' + 11.

* Latency pin to pin is 40 + (t - s) + F cycles with F = 11, from 32 (s = 19, t = 0) to 70 (s = 0, t = 19), within the 92-cycle limit.
* F must stay at or under 14 cycles, and the space stage at or under 6. It is 4 (A+4 to A+8).
* The latency does not depend on the internal slot, so a rearrangement or a commit leaves the latency of a connection that keeps its s and t unchanged.

Throughput is eight blocks in and eight out per cycle for any m, because the two reads per ingress port, the two writes per egress port and the one read out are fixed. Lane-cycles from m upwards are idle.

Ingress interchange
~~~~~~~~~~~~~~~~~~~

* Copy 0 serves lane 0 (k = 2c) and copy 1 serves lane 1 (k = 2c + 1). The payload (bits 65:2) is kept in the macros.
* Both copies hold the same headers, so each port keeps one header array of 40 entries (two parities of 20 slots) with one read port per lane, between its two macros.
* While the core is in reset the write enable is low. A pin block of cycle n is discarded when the reset is high in cycle n+1.
* An ingress slot of 20 or more would read a row that is never written. The map registers refuse such a value.

Space stage
~~~~~~~~~~~

* Output lane (q, l) takes input lane (sel, l), where sel is the input port of the space map. An input lane can feed several outputs.
* The select is registered as a one-hot at A+5, so the crossbar output stage is an AND-OR of eight inputs.
* Every transit register stands at most half the die width from the one before.
* The space valid bit does not pass through the crossbar. The egress port delays it with the egress slot and uses it as the bank write enable.

Egress interchange
~~~~~~~~~~~~~~~~~~

* Lane 0 writes the even bank and lane 1 the odd bank at row {P, t}, where the lane's space entry is valid. Each bank has its own header array of 40 entries, because a control block and a data block can carry the same payload.
* Each entry {P, t} has a valid flag and a bank flag (even or odd), written with the row.
* In the cycle with c = 0 at the egress write register, every valid flag of parity P is cleared except those written in that cycle.
* Reads use row {not P, c} of both banks. The block of the bank that the flag names is sent if the entry is valid and the block is not the idle block. Otherwise the port sends the protection-path OAM block where one is due, else the idle block.
* Two internal slots that name one egress slot in one round leave the block of the higher internal slot (lane 1 within a cycle, the later cycle across cycles). This is the intended outcome of a make-before-break move, where both carry the same block.

Protection-path OAM source
~~~~~~~~~~~~~~~~~~~~~~~~~~

Egress slot t of port q belongs to the outgoing protection path of a group when its ``PROT_SLOT`` entry is valid.
There the egress sends CV and APS blocks in place of idle blocks, whether a member is bridged or not, so the far end never sees CV loss on an idle protection path.

* Every slot has an APS due flag and a CV due flag. Each multiframe start sets the APS flag of every slot, and every CV_PERIOD-th multiframe start sets the CV flag, starting with the first after reset. A period of 0 acts as 1.
* A multiframe start in cycle u is first seen by the slot whose block leaves in cycle u + 5.
* When a marked slot would send the idle block and a flag is set, it sends the CV block if the CV flag was already set at the slot's last OAM block, an APS block. Otherwise it sends the APS block if its APS flag is set, else the CV block. It clears the flag of the block sent.
* The flags are read two cycles before the clear, and a multiframe start in those two cycles or in the cycle of the clear keeps its flag set.
* Flags are kept per slot, so at MF_LENGTH 2 or more every marked slot of a path sends one APS block per multiframe. To send one per group, software marks one slot of the path.
* At MF_LENGTH 1 a slot has one visit a multiframe, so where both flags are due its APS and CV blocks alternate. CV_PERIOD 1 then gives one CV block every two multiframes.
* A slot that carries a valid non-idle block never sends OAM. A bridged member's own idle blocks on the path are replaced.
* The APS word comes from a 64-entry copy in flops that the engine keeps (section Protection engine). The CV block carries the group number, because the protection path has no client number at the sender.

``PROT_SLOT``, the group and the APS word are sampled when the slot is visited, and a change takes effect at its next visit.

Connection maps and commit
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - map
     - index
     - entry
   * - ingress
     - input port, internal slot
     - ingress slot s (5 bits)
   * - space
     - output port, internal slot
     - valid and input port (4 bits)
   * - egress
     - output port, internal slot
     - egress slot t (5 bits)

Each map has an active and a shadow copy in flops. Software and the engine write only the shadow, and the lookup reads only the active copy.
A connection carries blocks only while its space entry is valid.

Lookup
~~~~~~

The calendar slot is decoded to a one-hot a cycle early and registered once per port, to keep the fanout local.
For each port and lane the lookup is an AND-OR over the 20 entries of that lane, registered at A+1.
All three active maps are looked up for internal slot k in the same cycle, and each stage delays its result to meet the block.
A commit therefore switches every map between two lookups, and every block of a round is moved by one consistent map.

Commit
~~~~~~

A commit is requested by a software write of CONTROL with COMMIT set, or by the engine. Both set one pending flag.
Let S be a cycle with ``mf_start`` high. In S the pending request is sampled if no commit is armed, no hold is granted and no engine step is running. Otherwise it stays pending for the next multiframe.

.. list-table:: Commit sampled in cycle S
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - event
   * - S - 1
     - last cycle for the request, either the engine's pulse or the CONTROL write arriving at the maps unit through its bus stage (the write reached the core in S - 2). A request in S or later waits for the next multiframe, 20 x MF_LENGTH cycles on
   * - S
     - sample, in the cycle in which the strobe is at the pins. No engine step may start in S while a request is pending
   * - S+1 to S+19
     - armed. No step starts and no hold is granted
   * - S+16
     - the single source register is loaded
   * - S+17, S+18
     - the source register, then 8 copies of it (one a port)
   * - S+19
     - 24 copies (one a map and port) enable the 240 clock gates of the active words, one gate per four internal slots. ``commit_done`` is high, and the copy is the clock edge at the end of S+19
   * - S+20
     - first lookup of the new maps (c = 0 of the next round). Steps may start again, and a waiting hold is decided
   * - S+21
     - lookup results of the new maps. A hold that waited for the copy is granted

The round that enters the ingress pins in S to S+19 is the first one that the new maps carry, and the change reaches the egress pins 51 cycles after S for egress slot 0.
Every block of a round is therefore moved by one map version, and a connection that keeps its s and t keeps its latency.
The engine takes its pending state as bridged in the cycle after ``commit_done``.

The active flops behind a gate have no enable and no reset, so the commit fans out to 240 gate enables rather than 4,480 flop enables.
Synthesis must keep the replicated registers apart, because they are equal by construction.
A realignment of the calendar between S and S+16 moves the copy to the first slot 16 of the new count, so it still falls between two rounds. A realignment after S+16 leaves the copy at S+19.

A core reset loads the same source register, so the gates open and the active words take the cleared shadow.
The core reset must be high for at least 5 cycles for this, after which the space valid bits of the lookup are 0 in every cycle until the first commit, from any start state. The reset controller makes it at least 5 cycles long.
The gates stay open for three cycles after release. No write can reach the active words in that time, because the earliest engine write lands after the last reset copy and a hold takes two cycles to be granted.

Shadow hold
~~~~~~~~~~~

The shadow has one owner at a time.
Software writes HOLD = 1, waits for HOLD_GRANTED, writes the shadow words, and ends with one CONTROL write of HOLD = 0 and COMMIT = 1. That write releases the hold and sets the request at the same edge.

* A hold request is granted when no commit is armed, no engine step runs and no sample takes place in that cycle. HOLD_GRANTED is set in the cycle after.
* No engine step starts from the cycle in which HOLD reads 1, so a step started in the cycle before shows as running by the time the grant is decided.
* While a hold is granted no commit is sampled, and a pending request stays pending.
* Shadow writes are accepted only while the hold is granted. Any other shadow write ends with ERROR and changes nothing. Shadow reads need no hold.
* A release without COMMIT leaves the edit in the shadow, and the next commit from either source publishes it.

No engine step starts while a hold is requested or granted, while a commit is armed, or in the sample cycle with a request pending.
From the sample of a commit until its copy the shadow is therefore frozen, and the copy publishes only whole edits and whole patches.

Engine writes to the shadow
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine writes one shadow entry a cycle, only while its step is running.
A write in cycle Y is registered at the end of Y, lands in the shadow at the end of Y+1, and shows on the shadow export from Y+2.
Software and engine writes share that register. They cannot meet, because a granted hold requires that no step runs and keeps steps from starting. Should they meet, the engine's write is taken.

Map reads
~~~~~~~~~

A map read waits for the cycle in which the calendar reaches k/2 and takes the entry from the lane AND-OR of that cycle, the one that serves the lookup.
A read of the active copy therefore returns the entry that the datapath used in that cycle. In the cycle of ``commit_done`` that is still the old entry.
A realignment can skip the cycle once. The answer comes 5 to 24 core cycles after the access reaches the core, up to one round later where a realignment skips the slot, or ERROR after 44 cycles if the calendar never reaches the slot (a strobe stuck high).

Path OAM
--------

One monitor per ingress port works on the block in the input register.
A per-slot client table in flops names the client of each calendar slot (up to 20 clients per port).
Client c of port p keeps its state in row c of the port's 1R1W 128x64 RAM.
Every block of a client is one visit that reads, updates and writes back its row, and the result of a visit is forwarded to a later visit of the same row.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - cycle
     - register
     - content
   * - n
     - client table entry
     - each port reads its table with the calendar slot of cycle n, so the entry meets its block
   * - n+1
     - input register, client table entry
     - block decode, payload parity
   * - n+2
     - read address, beside the RAM
     - row, visit flags, parity, bytes 2 and 3
   * - n+3
     - macro output
     - forwarding selects against the four older visits
   * - n+4
     - read data register, beside the RAM
     - first compute stage: accumulator, error count, CV timer, period, ticks
   * - n+5
     - second stage
     - error sum, SD, SF, APS, event decision and queue write
   * - n+6
     - write address and data, beside the RAM
     - row written at the end of the cycle
   * - n+7, n+8
     - write history
     - the last two rows written

The read of a visit samples at the end of n+2 and its write-back lands at the end of n+6, so four older visits are still in flight.
The first compute stage takes each field from the visit one cycle ahead, else the write register, else the two history registers, else the RAM. The second stage takes its fields from the result of the visit one cycle ahead, at the edge that writes it back, else from what the first stage took.
Visits of one row in consecutive cycles therefore give the same result as visits far apart.

Client state
~~~~~~~~~~~~

A round counter counts calendar rounds of 20 cycles (12.8 ns).
A CV tick is 2^OAM_CV_TICK rounds and an SD window 2^OAM_SD_WINDOW rounds. Each client keeps, in flops beside the RAM, the phase of both that the last lookup of its slots saw, so a client counts every tick and window once, at its first visit after it, whatever its number of slots.
A lookup whose visit goes to a software access keeps the tick and window boundaries that it saw as owed, and the client's next visit counts them.
Two accesses reach the core at least 25 core cycles apart (8 fabric cycles of the shortest data phase), so they never take two visits of one client in a row, and one owed boundary of each kind is enough.
Where two or more windows have passed since the last visit, the last of them held no block of the client, so the window that this visit closes starts from zero errors.
A restart drops what is owed. Bits 62 and 63 of the row hold the phases of the last visit.
On each visit, in this order:

* A data block adds its payload parity to the accumulator.
* A BIP block, if the row is armed, adds popcount(accumulator XOR byte 2) to the error count. The accumulator is cleared and the row armed. The first BIP block after a clear or restart only arms the check.
* A CV block clears the timer, and a tick boundary at that visit is not counted. At other visits each tick boundary counted increments the timer.
* A window boundary sets sd to (errors > OAM_SD_THRESHOLD) and restarts the error count.
* sf becomes (period != 0 and timer >= floor(3.5 x period)). SF is reported at the first visit after 3.5 periods without a CV block, to within one tick, and cleared at the first visit after a CV block.
* An APS block sets the APS word to {byte 3, byte 2}.

A change of sd, sf or the APS word against the row's reported values posts one event that carries all of them.
A client without slots keeps its state, a reported SF included.
Byte 2 of a CV block is not checked, so CV does not detect a misconnected path that carries CV blocks. A restart keeps a reported SD until the next window boundary.

Events and queues
~~~~~~~~~~~~~~~~~

An event is 25 bits: client (4:0), sd (5), sf (6), defect change (7), APS change (8) and the APS word (24:9).
Each event carries the whole reported state, so the engine applies it without history.
Each port has a queue of four events with a valid and ready handshake.

A change that finds its queue full is not written back. The row keeps the previously reported values, so the client's next visit finds the change again.
SF is retried at every visit (at most 20 cycles apart), SD from the next window and an APS change at the next APS block.
A deferral sets the port's bit in OAM_OVERFLOW and raises an interrupt when that bit sets. No change is lost without notice, but a condition that ends before its retry is not reported.

Software access to client state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fully loaded port uses both RAM ports in every cycle, so software takes a visit rather than a RAM cycle.
A state access waits at its port, with its fields in one register shared by all ports, and is applied within the read-modify-write of the first visit that is one of:

* a visit of the client itself, where the access is applied first and the block after it,
* a slot that has no client,
* a slot carrying an idle block, whose own client then skips that visit. An idle block is a visit like any other, which counts the tick and window boundaries and updates sf, and a visit skipped for an access leaves those boundaries to the client's next visit.

A read returns the row as written by that visit. A write sets the period and, with bit 31, restarts the monitor.
If no such visit comes within one round, the access ends with ERROR. This happens only for a client without slots on a port whose slots all belong to other clients and carry no idle block, or where a realignment skips the client's visit.

Clear after reset
~~~~~~~~~~~~~~~~~

While the core is in reset and for 128 cycles after, the monitors write the empty state (all zero) into rows 0 to 127 of all eight RAMs, one row a cycle.
No visit is made in that time and client state accesses end with ERROR. OAM_STATUS bit 0 shows the end.
The client tables are reset to empty. After the clear every CV check is off (period 0), SD is off (threshold 511) and no event is queued.

Protection engine
-----------------

The engine runs up to 64 1:N groups of up to 14 working members.
It sweeps the groups in turn. For each group it reads the group row and four request words, arbitrates sixteen requests in a pipelined compare and writes the row back.
Where the wanted bridge or selector differs from the one in the shadow, it patches the shadow in one atomic step and requests a commit.
The bridged member, the selector and the APS bridged field change only when the active maps copy the shadow that holds the patch.

The engine is the only user of its two single-port RAMs, the 64x256 group table and the 256x32 request table.
Both have their address, data and enable in flops beside the macro and their read data registered beside it.

Groups and members
~~~~~~~~~~~~~~~~~~

Ports are bidirectional pairs, so a client or path on ingress port p leaves on egress port p.
Each member names two things separately:

* its local client (port and client number), whose blocks are bridged onto the protection path and whose egress slots the selector feeds,
* its working path (port and client number), where path OAM detects the failures that the member's requests come from.

The protection path is named by its port and its client number at the ingress. Its egress slots are the ``PROT_SLOT`` entries that name the group.
Member numbers follow APS. Member 0 is the null signal and member i (1 to 14) is row entry i - 1.
Slot sets come from the client tables at the time of a step, so a member of any number of slots is covered.
The member map (160 entries in flops) turns an event's port and client into a group and a source.

The bridged member, the selector and the pending state are kept in flops beside the APS copy rather than in the row, because a commit changes them for every group in one cycle.
Group g has request words 4g to 4g+3, and byte b of word w is source 4w + b. Sources 0 to 13 are the members, 14 is the protection path and 15 the far end.
Row and request byte layouts are in the interface document.

Arbitration
~~~~~~~~~~~

Each source gives an 8-bit key {request code, 15 - member}. The larger key wins, so a higher request wins and, between equal requests, the lower member.

* A member gives SF or SD from path OAM and FS, MS or EXER from a software command, whichever code is highest.
* The protection path gives LO (lockout command) or SF-P for member 0. SD-P counts as SD of member 0.
* The far end counts only with LO or SF-P on member 0, or FS, SF, SD, MS or WTR on a member 1 to N. LO or SF-P on a member other than 0, and FS, SF, MS or WTR on a member outside 1 to N, and SD above N, set ENG_EVENTS bit 1. Every other word, SD on member 0 included, is ignored.
* A member above N gives no key.

The keys of a word are formed as the word is registered, and the far end's key is kept apart.
Stage 1 takes one word a cycle and keeps the best key of its four bytes, and each word's best joins a running best of the group in the next cycle.
While word 3 passes stage 1, the far end's key is compared with its bytes, with the best of word 2 and with the running best of words 0 and 1.
Stage 2 adds word 3 to the running best and picks the far end's key or the local one.
The far end wins only when its key is larger than every local key, so this end wins a tie.

From the top request the visit derives:

* the wanted bridge W, the member of FS, SF, SD, MS or WTR, else 0,
* the wanted selector, set when W is not 0 and the far end's bridged member equals W,
* the request byte of the APS copy, written at the visit. It is the top request when this end wins, RR with the far end's member when the far end wins on a member, and NR with member 0 when it wins on member 0.

Wait-to-restore
~~~~~~~~~~~~~~~

When the previous top request was this end's SF or SD, the new one is below WTR and the group carries a bridge, the timer is loaded with WTR_LOAD and the group requests WTR of its bridged member.
While it runs, source 14 bids WTR of the group's bridge (the pending one while a step waits for its commit) when it has no request of its own.
It loses one tick at a visit where the row's epoch bit differs from the time base's. It is cleared when a request above WTR wins, from either end, and the bridge is released at the visit where it reaches 0.
The time base toggles its epoch every (WTR_PERIOD + 1) x 1024 cycles, one minute at reset, so the wait lasts WTR_LOAD periods to within one period and one sweep, counted with the steps that stop it.
WTR_PERIOD must exceed two such sweeps, and WTR_LOAD = 0 releases at once.

Port schedule and sweep
~~~~~~~~~~~~~~~~~~~~~~~

A free-running frame of eight cycles shares the two RAMs. A group is read in one frame and decided and written back in the next.

.. list-table::
   :header-rows: 1
   :widths: 10 28 22 40

   * - phase
     - request table
     - group table
     - pipeline
   * - 0
     - event slot A read
     -
     - stage 1, word 2 of the previous group
   * - 1
     - sweep read, word 0
     - sweep read
     - stage 1, word 3 of the previous group, and the far end's compare
   * - 2
     - sweep read, word 1
     -
     - stage 2, and the base of the group picked
   * - 3
     - event slot A write
     -
     - decision. Row, base and fail flag of the group captured
   * - 4
     - event slot B read
     -
     - step start, and stage 1 of word 0
   * - 5
     - sweep read, word 2
     - write-back of the previous group
     - stage 1, word 1
   * - 6
     - sweep read, word 3
     - software row access
     -
   * - 7
     - event slot B write
     -
     -

* One group a frame, so a sweep of 64 groups takes 512 cycles (328 ns) while no step runs. No group is in flight twice.
* The sweep never writes a request word, and the two read-modify-writes of a frame do not overlap, so no update is lost and none needs merging. An update written before a sweep read is seen by that visit, a later one by the next.
* The row write-back carries the whole row, because the RAM has no write mask. A software row access waits while its group is between its sweep read and its write-back, or in a step.
* A step stops the sweep. The reads already issued for the next group are dropped, and that group is read again in the first frame after the step.

Events
~~~~~~

Slot A takes an OAM event at phase 3. Slot B takes software at phase 2 when software is waiting and no OAM event was offered, else an OAM event at phase 7.
The ready signal names one port, round robin from the port after the last one taken, among those valid two cycles before.
The engine keeps no queue of its own. Each port's queue of four is in path OAM.

* Two events a frame, one every four cycles over all ports.
* An event is written into its request word 8 cycles after it is taken.
* A defect change writes bits 1:0 of the source's byte. An APS change on the protection path writes the far end's bridged member and byte 2 into word 3. An APS change on a working path is ignored.
* An event whose port and client have no valid member entry writes nothing and sets ENG_EVENTS bit 2.

Steps
~~~~~

A visit starts at most one step. The step is chosen at the decision (phase 3) and starts in the next cycle, but only when the commit logic allows patches in that cycle, the sweep is enabled and no row write for the group was waiting at the decision.
The step compares the wanted bridge and selector with the base, which is the pending state while a step waits for its commit and the committed state otherwise. It takes the first of these that applies:

#. Unselect, when the base selects a member that is no longer wanted with the selector on. The local output goes back to the working path.
#. Bridge, when the base bridge differs from W. The old bridge is taken off the protection output and W's local client is bridged, in one step.
#. Select, when the far end carries W and the base does not select it. The local output takes the protection path.

A switch from member A to member B therefore takes up to three visits, and every state between them is complete.
No egress slot ever has two sources, and no selector takes a path that this end has not asked the far end to carry.

Pending state
~~~~~~~~~~~~~

A successful step records its result as pending (member and selector) in the cycle after it ends, and requests a commit in the same cycle.
While the pending state equals the wanted one, no step is made. When the wanted state changes before the commit, the next step starts from the pending state, so the pending patch is removed in the same step that writes the new one.
In the cycle after ``commit_done`` every group with a pending state takes it as bridged and selected, and the APS bridged field follows.
No step runs between a commit's sample and its copy, so every pending step is carried by the next copy.

Bridge patch
~~~~~~~~~~~~

The local client's ingress slots are paired with the group's protection egress slots in calendar order, lowest with lowest.
For each pair, in that order, one scan of the m internal slots looks for:

#. an internal slot where the local port already reads that ingress slot for a live connection and the protection output is free (shared at the output side),
#. else the lowest internal slot free at the protection output where the local port is unread or reads the same slot.

Entries of the group's old bridge count as free, and slots planned for earlier pairs as taken.
The step fails when the client has no slot, has more slots than the protection path, or a pair finds no slot.

Limit of non-blocking operation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At m = 40 the search always succeeds while the local input port reads at most one internal slot more than its connected ingress slots need. Each pair of another bridge that could not share, and each further read of one ingress slot for multicast, is such a read.
With more such reads from one port the search can fail. Software can provision groups so that sharing always succeeds.
Where the search fails, the engine changes nothing and raises an interrupt, and software commits the map that it keeps for that protection state. The engine never moves a live connection.

Select patch
~~~~~~~~~~~~

The select patch replaces the working connection to the member's local output.
It finds the output's entries that take the working path's client, whose egress slots are the targets, and pairs them in calendar order with the protection client's ingress slots.
Each pair keeps its old internal slot where the new source port is unread or reads the same slot there. Otherwise it takes the lowest slot free at the local output where the new source port is unread or reads the same slot. Old entries not reused are cleared.
The targets' old entries count as free, and slots planned for earlier pairs as taken.
Unselect is the same patch with the two sources exchanged. A select or unselect that finds no entry to replace, or a protection client with fewer slots than the targets, fails.

Atomicity and failure
~~~~~~~~~~~~~~~~~~~~~

Every pair is planned before the first write, and the shadow is not read again inside the step, so a step writes its whole patch or nothing.
A failed step writes nothing, leaves the pending, bridged and APS state as they were, sets the group's fail bit and ENG_EVENTS bit 0, records the group and the count in ENG_STATUS and raises IRQ_STATUS bit 2.
A group whose fail bit is set makes no step while its wanted bridge and selector stay those of its previous visit. A change of them, or clearing the fail bit, lets it try again. A step that succeeds clears the group's fail bit.

Each scan of the m internal slots takes m + 5 cycles, because the column read at every port, the pick of the step's ports and the outcome are registered.
A step lasts 12 + p(m + 11) cycles for p pairs, plus m + 5 for the scan of the old entries when it removes a bridge or replaces a selector, and m + 1 more when that scan finds entries to clear, which a select or unselect always does.
At m = 40 that is 267 cycles for a 5-slot bridge, 353 for a 5-slot select, 98 for the removal of a bridge and at most 1,118 cycles (716 ns).
From an OAM event to the start of its step takes at most one sweep and 22 cycles while no other step runs.

Initialization after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every core reset starts a clear of both RAMs, one request word a cycle and, for the first 64 cycles, one row a cycle, all zero.
It ends 256 cycles after the core reset ends, shown by ENG_STATUS bit 0. Until then no sweep runs, no event is taken, and every access but a read of ENG_STATUS ends with ERROR.
A zero row is a group that is off, and a zero word holds no request.
The APS copy, the bridged, selected, pending and fail flags, the valid bits of the member map and ``PROT_SLOT``, and the registers take their reset values with the core reset.

Not built
~~~~~~~~~

* Non-revertive operation, unidirectional switching, hold-off timers and DNR.
* Answers to a far-end EXER or RR, and a mismatch (failure of protocol) timer. Invalid far-end words only set ENG_EVENTS bit 1.
* Deriving the member map from the rows. Software keeps it.
* Removing the patch of a group that is turned off or rewritten. Software removes it with its own map.
* Checking that ``PROT_SLOT`` and the member map change only while their group has no bridge, selector or pending state.

Protocol models
~~~~~~~~~~~~~~~

The APS protocol between two ends and the engine's read, arbitrate and write pipeline were model-checked in Murphi before the engine's RTL was written.
``make model`` runs both models and seven altered copies, each of which must fail. The whole run takes about three minutes on four threads.

.. list-table::
   :header-rows: 1
   :widths: 14 44 14 10 18

   * - model
     - size
     - states
     - time
     - result
   * - APS protocol
     - two ends, one group, two members, four failures and repairs, searches that may fail
     - 3,177,284
     - 113 s
     - no error
   * - engine pipeline
     - two groups of two members, two OAM ports with queues of two, two events, one row write, one software hold and edit, cycle by cycle
     - 903,682
     - 14 s
     - no error

With three events the engine model reached 11,132,466 states in 231 s without error. The default is two, to stay well inside five minutes.

The protocol model checks that no end sends a word that no state can produce, that an RR names a member that the other end requested, that two settled ends agree on the bridge and select what both bridge, that a selector on a member that the far end does not carry lasts only while a word or a step is outstanding, that APS names the bridge in force, and that agreement can always be reached.
It leaves out SD, MS, FS, LO and EXER (other priorities with the same mechanics), more than two members, slots and the search itself, and the timing of APS periods and commits. The wire carries the latest word only.

The engine model holds the eight-cycle frame, both RAMs with their read latency, the queues, both event slots, the sweep's read and decide stages, the row write-back, the step, the pending, bridged and APS flops, the row command, the hold, and the commit from sample to copy.
It checks one bridge per group in the shadow, that the active maps only ever copy whole steps and edits, that no step runs under a hold or a sampled commit, that APS and the bridged member name the active bridge, that no event and no row write is lost, and that the queues drain and every pending step reaches the active maps.
It leaves out the four request words (one word a group), the compare tree (the lowest failed member wins), the far end, wait-to-restore, the selector, the search (a step is two writes and may fail) and the step's length, software commands in slot B, and the multiframe (a strobe may come in any cycle).
It takes the decision and the step start in one cycle. The RTL registers the decision at phase 3 and starts the step at phase 4, where the hold and the commit are sampled. The base can change in between only by a copy, which leaves it equal.

.. list-table:: Altered copies
   :header-rows: 1
   :widths: 45 55

   * - change
     - caught by
   * - select without the far end's bridge
     - misconnection only in transit
   * - base taken from the committed state, without the pending record
     - one bridge per group in the shadow
   * - step started after a commit was sampled
     - no engine step under a hold or a sampled commit
   * - row write not held for a group in flight
     - no row write lost
   * - sweep writes its request word back
     - no event lost
   * - APS bridged field changed by the step
     - APS names the bridge in force
   * - hold granted while a commit is sampled
     - active maps hold only whole patches and edits

Decisions taken from the models:

* The wire shows only the latest word, so the far end can change twice within one APS period and a receiver can see a member bridged that it never saw requested. The receiver accepts any bridged field and uses it only for its selector.
* A wait-to-restore started while a far-end SF-P was winning later sent WTR for the null signal. The WTR bid now names the bridged member and is cleared by any request above WTR, from either end.
* When the far end moves its bridge between members, this end's selector delivers the new member's blocks to the old member's client until its own unselect step is committed. The window is the far end's APS period, one sweep, the step and the wait for the commit. The selector is therefore removed before the bridge is changed, and a step never selects a member that the far end does not report as bridged.

Configuration and crossings
---------------------------

The AHB-Lite slave and the fabric registers run on ``clk_fab``.
The slave is registered on both sides, so every transfer has at least one wait state. It answers the fabric registers itself and hands every other access to a request and acknowledge crossing.

* One access crosses at a time. The slave holds the address and write flag until the access ends, and the crossing loads the write data into a fabric flop when it starts.
* The fabric side inverts a request toggle, which reaches the core through a two-stage synchronizer. The core side then loads address, data and write flag into its own flops and drives the core configuration bus.
* The bus reaches three units (maps and control registers, path OAM, engine), each through a register stage of its own. Each unit decodes its own range and answers once, and the top level answers an address that no unit decodes with ERROR in the next cycle.
* The crossing ends the access on the first answer, or with ERROR 127 core cycles after the request. Every unit must answer within 64 core cycles, so that a late answer is never taken for the next access's.
* The core side stores the read data and error in core flops and sets the acknowledge toggle, which reaches the fabric through a two-stage synchronizer.
* An answer that comes while no access is open is ignored.

Every multi-bit value that crosses is stable for at least one destination cycle before it is sampled, because its toggle is launched in the same cycle or later and passes two synchronizer stages.
The constraints bound these paths to one core period (640 ps) in both directions, with clock latency ignored and hold not checked between the clocks.
The interrupt level from the control registers reaches ``ahb_irq`` through a two-stage synchronizer.

A unit's register stage is one flop in each direction, placed beside the unit, because the crossing's address flops cannot reach the read selects of all three units within one cycle.
Every core access therefore takes two cycles more than the unit's own answer. The interface counts every reply from the cycle in which the crossing starts the access.

Resets
~~~~~~

Each reset pin goes to two reset synchronizers, one in each domain. A domain's own reset is released two of its cycles after the other domain's copy of its pin is released.
The core reset's copy in the fabric domain clears the fabric end of the crossing. The core end of the crossing is cleared under a fabric reset by a third synchronizer in the core domain, fed by the fabric reset itself, not by the pin.
It stays asserted until two core edges after the fabric reset ends, so the fabric end has cleared its request toggle on a fabric edge and that value has crossed before the core end runs again. A new request changes its toggle two fabric edges after the fabric reset ends at the earliest.
The copies that cross are asserted asynchronously, so an edge close to the assertion could see a copy at one flop of the crossing and not at the next, leaving a half-cleared handshake that starts a core access or keeps the slave waiting. The crossing and the slave therefore take each copy from one more flop of their own domain, and every load sees it at the same edge. The core end also takes no new request while its copy is asserted.
The slave thus sees a core reset at the second fabric edge after the pin falls. An acknowledge that has crossed by the first one still ends its access OKAY, so the core reset leaves the reply registers alone, and that access returns the reply of the access that the core finished.
A copy of the pin alone, as first built, could be released before the first fabric edge of a short pulse: the core end then replayed the last request and answered the next access with its stale reply. Run ``reset_fab`` found it from two of four random start states at gate level and from the same start state in RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 34

   * - reset
     - domain
     - asserted
     - released
   * - core reset
     - ``clk_core``
     - with ``rst_core_n`` low, asynchronously
     - at the second ``clk_core`` edge after its fabric copy is released
   * - core reset copy (holds the core reset)
     - ``clk_fab``
     - with ``rst_core_n`` low, asynchronously
     - at the second ``clk_fab`` edge after ``rst_core_n`` rises
   * - its flop for the slave and the fabric end of the handshake
     - ``clk_fab``
     - at the first ``clk_fab`` edge after the copy
     - at the third ``clk_fab`` edge after ``rst_core_n`` rises
   * - fabric reset
     - ``clk_fab``
     - with ``rst_fab_n`` low, asynchronously
     - at the second ``clk_fab`` edge after its core pin copy is released
   * - fabric pin copy (holds the fabric reset)
     - ``clk_core``
     - with ``rst_fab_n`` low, asynchronously
     - at the second ``clk_core`` edge after ``rst_fab_n`` rises
   * - fabric reset copy
     - ``clk_core``
     - with the fabric reset, asynchronously
     - at the second ``clk_core`` edge after the fabric reset is released
   * - its flop for the core end of the handshake
     - ``clk_core``
     - at the first ``clk_core`` edge after the copy
     - at the third ``clk_core`` edge after the fabric reset is released

.. list-table:: Each reset alone and together
   :header-rows: 1
   :widths: 14 14 72

   * - pin
     - minimum low
     - effect
   * - ``rst_core_n``
     - 640 ps
     - The whole core is reset, with traffic, maps, engine and OAM. A core access that waits ends with ERROR as soon as the flop of the fabric copy rises, and an access decoded meanwhile ends with ERROR without crossing. The fabric side of the handshake is cleared by the copy, so no access is replayed. The fabric registers stay readable. The OAM and engine RAMs are cleared after release (128 and 256 cycles).
   * - ``rst_fab_n``
     - 640 ps
     - The slave and the fabric side of the handshake are reset. Traffic, maps, engine and OAM keep running. The core side of the handshake is cleared by the copy. A core access already open runs to its end and its reply is dropped, and a new request is taken only after it.
   * - both
     - 640 ps
     - Both domains are reset. The pins can be released in either order.

A pin has to be low only long enough for the asynchronous clear of both its synchronizers, because the release is stretched inside.
The core reset then lasts at least 3.28 ns (5 core cycles), which covers the 5 cycles that the maps need to clear both copies, and each domain's copy has acted on at least one of its edges before either domain is released.
Both clocks must run during a reset.
Every unit uses synchronous resets from these two outputs, and only the reset synchronizers clear asynchronously. Such a reset can reach a unit's flops at different edges while it is asserted, which is harmless because every flop of the unit is cleared one edge later and the reset lasts several edges. The crossing is the exception, since its two ends are cleared by different resets, and it uses the flops above.
SRAM contents are unknown at power-up and are not cleared by reset. The OAM and engine RAMs are cleared by their own logic after every core reset, and the interchange buffers need no clear because a valid flag never names a row written before the reset.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 20 8 16 34

   * - role
     - macro
     - count
     - size (um)
     - place
   * - ingress buffer, two copies per port
     - ``fakeregfile_64x64``
     - 16
     - 8.36 x 28.0
     - west band, two columns, port p in band p
   * - egress bank, even and odd per port
     - ``fakeregfile_64x64``
     - 16
     - 8.36 x 28.0
     - east band, two columns
   * - OAM client state, per port
     - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - west band, two staggered columns (even and odd ports)
   * - group table
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - south centre, beside the engine
   * - request table
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - south centre, beside the engine

The macros take 11,645 um2.
Each sits behind a wrapper of our own (1R1W with full-word writes for the register files, single port for the two RAMs), and the testbench and sign-off use our own simulation models with the LEF's pins, because the kit ships models with other ports for these.
Read data appears after the read cycle and is registered beside the macro in the cycle after that, since a read takes 218 ps plus the 10% derate. Address and data come from flops beside the macro, for its 50 ps setup and hold.
A read and a write of one address in the same cycle return the old data.
The kit gives these macros a typical view only, so they carry a 10% derate, and every figure that rests on them is an estimate.
Clock gates (ICGs with SE on ``scan_en``) and synchronizers are behind wrappers as well.

Floorplan
---------

The core area is (standard-cell area + 11,645 um2 of macros) / 0.62, with the height 1.4 times the width.
The cell area is taken from the synthesized netlist with every flop counted at the size of its scan twin, since the swap follows.
The first synthesis has 18,800 um2 of cells, and the scan swap adds 0.073 um2 to each of 34,745 flops, about 21,330 um2 in all. The core is then about 53,200 um2, or 194.8 x 272.2 um on the site grid.

The outline has been held since the RTL freeze, because the chip floorplan relies on it and on the pin places.
The frozen netlist has 21,976 um2 of cells at their scan twins' size, which gives a core of 196.56 x 274.32 um and a die of 200.88 x 278.64 um (55,973 um2) with a margin of 2.16 um.
The floorplan script states the core, the die, the band edges of the pins and the clock pin as numbers, with this computation beside them.
A later netlist that fills less than 60% or more than 64% of that core stops the floorplan, instead of moving the outline. With the spares and taps the start may fill up to 65%, as release 1.4 does (64.8%, routed with no overflow and no violation in run48).

Ports stack south to north in bands of height/8 (about 34 um), port 0 at the south, so each port's pins, buffers and banks share one band.

* The west band holds the input registers in a 14.5 um pin channel, then the OAM column pair, then the ingress column pair facing the centre. Each pair shares a 10.8 um channel between its columns, and the two pairs stand back to back. The band is about 70 um wide.
* The east band holds the egress column pair, even banks west and odd banks east, and the output registers in a 14.5 um pin channel. It is about 42 um wide.
* The centre holds the maps, their lookup and the crossbar pipeline, with transit registers between the bands and the centre.
* The south centre holds the AHB slave, the crossing and the engine. The engine's two RAMs sit on the core edge and face each other across a 12.96 um channel that holds the clock root.

Macro pins (all on the M4 edge) face the logic that drives them, with a channel beside each column for the pin registers and hold buffers.
A strip of 2 um beyond each macro's halo stays free of cells for the router to fan the pins out on M4.
Macros abut the core edge where rows beside them would be under 14 um, since such rows get no taps.
Signals route on M1 to M7.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 16 84

   * - edge
     - pins
   * - west
     - ``ing_block``, each port's 66 bits in its own band
   * - east
     - ``egr_block``, each port's 66 bits in its own band
   * - south
     - ``clk_core`` at the centre on M5, the AHB-Lite signals, ``mf_strobe``, ``clk_fab``, ``rst_core_n`` and ``rst_fab_n`` west of the engine's tables
   * - north
     - ``scan_en``, ``scan_in``, ``scan_out``

Placement by unit
~~~~~~~~~~~~~~~~~

``make unit_map`` gives every cell of the final layout a unit.
Flops, clock gates and memories keep their unit in their names. Every other cell takes the unit that most of the named cells on its nets have, round by round, and a cell that drives a clock net counts as clock tree.
In run19 (the same placement as every run since run12) 39,612 cells are named, 1,041 are clock buffers, 100,276 took their unit by majority and 2,913 broke a tie, and none is left without a unit.

.. figure:: ../runs/psw_placement.png

   Cells of run19 by unit, with the memories outlined and the port bands marked on both edges.

The inner box holds 90% of a unit's cells, with 5% trimmed on each side, since repair buffers stray far from their unit.

.. list-table:: Units of run19 against the plan (inner box in um)
   :header-rows: 1
   :widths: 18 30 10 10 16 16

   * - unit
     - planned
     - cells
     - area (um2)
     - x
     - y
   * - ingress ports
     - west band, each port in its band
     - 12,510
     - 1,775
     - 2.9 to 102.7
     - 23.1 to 267.2
   * - path OAM
     - west band, each port in its band
     - 22,331
     - 3,826
     - 6.2 to 90.6
     - 37.4 to 237.2
   * - crossbar
     - centre, transit registers between bands and centre
     - 12,448
     - 2,124
     - 74.3 to 168.9
     - 99.2 to 177.3
   * - maps and commit
     - centre
     - 33,573
     - 6,065
     - 33.6 to 151.8
     - 191.0 to 270.4
   * - egress ports
     - east band, each port in its band
     - 22,495
     - 3,558
     - 147.4 to 197.7
     - 18.0 to 254.7
   * - engine
     - south centre
     - 37,795
     - 5,978
     - 57.4 to 152.3
     - 18.2 to 175.4
   * - AHB slave, crossing, resets
     - south centre, west of the engine's tables
     - 1,607
     - 247
     - 32.0 to 94.0
     - 3.6 to 158.9
   * - clock tree
     - from the south root to every band
     - 1,041
     - 199
     - 9.2 to 189.7
     - 22.3 to 258.3

What the picture shows about the data flow:

* The west-to-east order holds. The ingress logic stands around its memory columns, the crossbar between them and the egress columns, and the egress logic keeps to the east band.
* The bands hold the port logic only in part. Of each port's named cells, 53% to 98% of the ingress, 35% to 81% of the OAM and 66% to 84% of the egress stand in their own band. The ingress cells outside it are mostly the buffer read registers, which stand between the columns and the crossbar.
* The crossbar fills bands 2 to 5, so the blocks of ports 0, 1, 6 and 7 travel up to about 100 um north or south through it.
* The maps do not sit between the bands that read them. They fill bands 5 to 7, north of the crossbar, and each port's tables stand there in no order of ports, so the lookups of the southern ports cross 100 to 200 um.
* The engine, the largest unit with 26% of the cells, spreads from its two tables on the south edge up to band 5, over the space that the plan gave the maps.

None of this costs timing at 640 ps. In run19 the worst setup paths lie inside path OAM (+26.4 ps), and the worst of the maps (+59.5 ps), the engine (+55.4 ps) and the crossbar (+53.8 ps) lie inside each unit (run record paths1).

The last global route uses at most 73.7% of a gcell's tracks, in the engine logic west of the egress columns, and 8.8% to 29.7% of each layer from M2 to M7.
The router's congestion report lists 661 gcells over its adjusted capacity (75% of the tracks, 50% on M4), every one with free tracks left, along the pin edges of the ingress memories of ports 3 to 5 and of the engine's request table.

.. figure:: ../runs/psw_congestion.png

   Tracks in use by the last global route of run19, in the busier direction of each gcell, with the gcells over the adjusted capacity in blue.

A next floorplan would keep the outline, the memory columns and the pins, and the order of the centre from south to north (engine, crossbar, maps), which the placer chose.
The engine, the maps and the crossbar fill 67% of the centre beside the engine's tables, so there is no room for another arrangement.
Two changes would pay if a later change tightens the lookups or the routing: a region that keeps the map tables in the order of the ports, so that the lookups of the southern ports leave from the south side of the maps, and a wider free strip at the pin edges of the ingress memories of ports 3 to 5, where the router first runs short of horizontal tracks.

Clocking
--------

``clk_core`` drives one balanced tree from its root at the centre of the south edge to every flop and to all 82 macro clock pins.
We state an internal clock arrival for each macro type and bring each macro clock pin that much ahead of the mean register arrival, so that skew counted inside the macros stays within 60 ps and insertion within 380 ps.
Clocking the macros early also buys hold at their inputs and setup at their outputs.

.. list-table:: Internal clock arrival per macro type
   :header-rows: 1
   :widths: 26 14 18 18 18

   * - macro
     - height (um)
     - spine at 0.5 ps/um (ps)
     - driver stages (ps)
     - stated arrival (ps)
   * - ``fakeregfile_64x64``
     - 28.0
     - 14
     - 25
     - 40
   * - ``fakeregfile_128x64``
     - 33.6
     - 17
     - 25
     - 45
   * - ``fakeram7_256x32``
     - 42.0
     - 21
     - 25
     - 50
   * - ``fakeram7_64x256``
     - 46.8
     - 23
     - 45
     - 70

The basis is one internal clock driver of about 25 ps and the clock spine over the macro's height at about 0.5 ps/um, rounded up to 5 ps.
The 64x256 drives 256 bit columns and takes a second driver stage of about 20 ps.
The kit gives these macros a typical view only, so the arrivals are estimates.
Insertion from the south root is expected at about 330 to 360 ps.

The tree builder takes BUFx16f for the root and its upper levels, beside BUFx4 to BUFx12, and builds to the constraints' 60 ps limit on clock transition.
The clock stage then holds every tree net to 50 ps on its own estimate at SS, which leaves room for the routed wires: a driver with a pin over that aim becomes larger, up to BUFx24 for buffers.
Each memory gets its own buffer beside its clock pins, a BUFx16f for a register file's two pins and a BUFx10 for a single pin, and is never made smaller than that.
After the memories, the stage balances each leaf driver (a leaf buffer or a gate) by the mean arrival of its flops at SS on placement estimates, for up to six rounds.
A driver whose flops arrive more than 8 ps after the mean register arrival becomes one size larger (its own driver, where it is the largest size).
One whose flops arrive more than 10 ps before the mean is delayed by a BUFx3 ahead of it, never by sizing it down, and a leaf behind a gate has its gate delayed instead, so that no gate has two buffer levels between it and its flops.
In release 1.2 an early driver was made smaller, which took the slew at the register clock pins to 77.5 ps at SS (run record clock_slew1); section Release 1.3 gives the change.

``clk_fab`` has its own small tree for the slave, the crossing's fabric side and the reset synchronizers.
The two clocks are asynchronous, and the paths between them are bounded as stated in section Configuration and crossings.

Timing budgets:

* SRAM read, 218 ps plus the 10% derate, so read data is registered beside the macro.
* SRAM setup and hold, 50 ps each, so address and data come from flops beside the macro.
* Crossbar, four cycles of the six allowed. Each cycle crosses at most half the die width or one output's select.
* Commit, one source register replicated in two stages to the clock gates, four cycles ahead of the copy.
* Map lookup, the slot one-hot decoded a cycle early, then an AND-OR over 20 entries a lane.
* Engine loop, read, two-stage arbitration and write-back pipelined in the eight-cycle frame.
* Ports, input and output registers at the pins, and AHB registered both ways.

LVT is the base flavour for flops and the clock tree. SLVT is kept to 25% of cells, and RVT and HB cells serve hold.
Hold buffers must stay under 7% of the cell area. Hold into the macros at the fast corner, where the macro input pins each need about 50 ps, is where we expect most of them.
Our own scripts measure utilization, insertion delay, skew with the macro arrivals, SLVT share and hold-buffer area, since sign-off does not.
Each is also run against far lower limits in tests/cases (the floorplan check for utilization and aspect, ``make measure`` and ``make clock_report`` for the rest), and its target fails unless that run fails.

Power
-----

The supply mesh is on M8 and M9, which carry no signals: 1.6 um straps at a 5.4 um pitch for each rail.
It joins the M1 and M2 rails through straps on M7 (0.544 um, 10.8 um pitch), M6 (0.288 um, 10.8 um) and M5 (0.12 um, 2.7 um).
The M5 pitch is set by the 10.8 um channels between paired memories, where the pin registers, hold buffers and the memories' clock buffers draw the most current of any cells, so that three straps cross every channel.
Each memory has a grid of its own that carries its current straight up to the M8 mesh: M5 straps at 2.16 um over its M4 rails, and M6 and M7 straps at 4.32 um.
The straps take about 14% of the M5 tracks and 15% of the M7 tracks.

The IR sources are the chip's bumps.
We place the block so that the chip's 43.2 um bump grid is centred on it, with VDD and VSS alternating as on a checkerboard, which gives it 18 VDD and 17 VSS bumps.
Each bump is a 16 um pad, and it feeds every M9 strap of its own net that lies wholly under the pad, at points 2 um apart.
``flow/bumps.py`` derives these feed points from the final layout's M9 straps and writes them into the sign-off configuration (``make bumps``).

Static IR drop must stay at or under 2% of the supply on each rail. The block is flat, so the whole budget is ours.
We take 1.2 mW for each ``fakeregfile_64x64`` and 0.5 mW for each of the other macros, and the cells' power from the activity of the sustained workload run.
The kit's memory views carry placeholder energies of their own (8.5 mW for each 64x64 at our clock), so sign-off reads copies without them, and each memory counts once.
At the typical corner (0.7 V) sign-off gives:

.. list-table::
   :header-rows: 1

   * - rail
     - worst static drop
     - at
   * - VDD
     - 1.33% (9.3 mV)
     - ``memory_clock_17`` (62.4, 30.5)
   * - VSS
     - 1.12% (7.8 mV)
     - ``memory_clock_36`` (26.4, 103.1)

The worst nodes are the memories' clock buffers in the pair channels. The memories' own pins see at most 4.1 mV, and the workload draws 156 mW in all. The run is recorded in ir1.

Clock gating
------------

The clock takes about 85% of the cell power of release 1.0 (run record power1).
A flop that never changes still draws about 2 uW in its clock pin, and 16,196 flops with an enable change in fewer than 2% of the workload's cycles.
Release 1.1 stops their clocks with the kit's latch-based gate (``ICGx2``, LVT), whose test enable is on ``scan_en`` so that every flop shifts in ``shift``.

* Synthesis infers a gate wherever 8 or more register bits share one enable, with at most 40 bits a gate. It puts none behind a gate of the RTL.
* Tables whose entries are narrower are gated in the RTL through ``psw_clock_gate``, one gate per block of whole entries (16 to 40 flops). A block's enable covers the load conditions of its entries, reset included, so every flop loads exactly as before. The entry enables stay behind the gate.
* Not gated: the reset synchronizers, the crossing (both sides) and the AHB-Lite slave on ``clk_fab``, the registers that drive a gate's enable, and the busy datapath pipeline. The synthesis step finds the enable registers in a first run and keeps them off the gates in the second.
* A flop with a synchronous reset is gated only with that reset in its enable.
* A gate whose flops lie in more than one leaf cluster gets a copy for each: the tree builder copies most, and the clock stage copies the gate for every further leaf buffer that the builder leaves behind it. Each gate then drives one cluster at most one buffer level deep. Gated and ungated leaves are balanced in one tree, within the 60 ps skew and 380 ps insertion of section Clocking.
* The gating check at each enable is timed like any setup and hold check, in both modes at both corners.

The RTL gates by table:

.. list-table::
   :header-rows: 1
   :widths: 30 20 10 14 8 28

   * - table
     - entries x bits
     - flops
     - entries (flops) a gate
     - gates
     - enable
   * - maps, ingress shadow
     - 8 x 40 x 5
     - 1,600
     - 8 (40)
     - 40
     - core reset, or a shadow write at a slot of the block
   * - maps, egress shadow
     - 8 x 40 x 5
     - 1,600
     - 8 (40)
     - 40
     - as above
   * - maps, space shadow
     - 8 x 40 x 4
     - 1,280
     - 10 (40)
     - 32
     - as above
   * - egress header, ``entry_valid``, ``entry_bank``
     - 8 x 2 x 20 x 6
     - 1,920
     - 5 (30)
     - 64
     - core reset, a hit of either lane on an entry of the block, or the start of the parity's write round
   * - egress ``aps_due``, ``cv_due``
     - 8 x 20 x 2
     - 320
     - 20 (40)
     - 8
     - core reset, a set of either flag, or a clear in any slot
   * - ingress header
     - 8 x 2 x 20 x 2
     - 640
     - 10 (20)
     - 32
     - a header write at a slot of the block
   * - path OAM, ``client_valid`` and ``client_num``
     - 8 x 20 x 6
     - 960
     - 5 (30)
     - 32
     - core reset, or a table write at a slot of the block
   * - path OAM, tick and window phases and owed boundaries
     - 8 x 20 x 4
     - 640
     - 4 (16)
     - 40
     - core reset, a lookup of a client of the block, or a pending restart of one
   * - engine, ``prot_valid`` and ``prot_group``
     - 8 x 20 x 7
     - 1,120
     - 5 (35)
     - 32
     - core reset, or a protection write at the port
   * - engine, ``member_valid``
     - 8 x 20 x 1
     - 160
     - 20 (20)
     - 8
     - core reset, or a member write at the port
   * - engine, ``aps_request_q``
     - 64 x 8
     - 512
     - 4 (32)
     - 16
     - core reset, or the APS write while the decided group lies in the block
   * - engine, ``bridged`` and ``selected``
     - 64 x 5
     - 320
     - 8 (40)
     - 8
     - core reset, or a commit
   * - engine, ``pend_bridge`` and ``pend_select``
     - 64 x 5
     - 320
     - 8 (40)
     - 8
     - core reset, or the end of a good step in the eighth
   * - engine, ``pend_valid`` and ``fail``
     - 64 x 2
     - 128
     - 16 (32)
     - 4
     - core reset, a commit, the end of any step, or a fail clear in the block
   * - engine, ``row_wdata``
     - 8 x 32
     - 256
     - 1 (32)
     - 8
     - row data reset, the word's write-back or copy strobes, and the row fields strobe on the top word
   * - patch, ``old_k`` and ``target_mask``
     - 20 x 7
     - 140
     - 5 (35)
     - 4
     - the mask load, or an old-scan hit in the block
   * - patch, ``plan_slot`` and ``plan_own``
     - 20 x 7
     - 140
     - 5 (35)
     - 4
     - the plan store at a pair of the block
   * - patch, ``freed`` and ``claimed``
     - 40 x 2
     - 80
     - 20 (40)
     - 2
     - the mask load, an old hit or a plan store in the block
   * - patch, ``source_left`` and ``target_left``
     - 20 x 2
     - 40
     - 20 (40)
     - 1
     - a load or clear of the left masks, or an old-scan hit

Together these are 11,536 flops behind 343 gates, beside the maps' 240 gates of the active copy.
At about 2 uW a flop against a few uW a gate, we expect them to save about 21 mW.
Four of the engine's enables are wider than the load condition of their entries (the protection table, ``bridged``, the pending state and the patch's old scan), because the exact term comes from a register that synthesis gates.
They open their gates in a few more cycles, and the entry conditions behind the gates keep the function.
A few quiet tables have no enable and load every cycle (path OAM's ``previous_aps``, ``previous_errors``, ``c2_rx``, ``c2_limit``, and the egress stage registers ``aps_a9``, ``oam_field_a10``, ``group_a8`` and ``group_a9``). They stay on the free clock, since an enable would change what they hold.

Spare cells
-----------

Release 1.2 puts spare cells into the base layers, so that a functional fix found after they are committed can be made in metal alone.
The cells sit in islands on a regular grid and are placed and fixed after the memories and taps, before global placement.
Each island holds one set, in two rows, with a tie cell for each row that holds that row's inputs.

.. list-table:: One island
   :header-rows: 1
   :widths: 20 10 12 58

   * - cell
     - count
     - flavour
     - reason
   * - ``NAND2x2``
     - 2
     - LVT or SLVT
     - the AND and OR terms of a control condition, with x2 drive so that a fix 10 um away does not need a second stage
   * - ``NOR2x2``
     - 2
     - LVT or SLVT
     - the same for terms of the other polarity
   * - ``INVx2``
     - 2
     - LVT or SLVT
     - polarity, and the inverted output of the scan flop
   * - ``BUFx4``
     - 1
     - LVT or SLVT
     - a fix that drives a long net or several loads, and hold padding
   * - ``HB4xp67``
     - 1
     - LVT or SLVT
     - hold padding of a fix whose new path is short, the kit's longest delay cell
   * - ``AOI22x1``
     - 1
     - LVT or SLVT
     - a select or two product terms in one stage (the kit has no 2-input multiplexer)
   * - ``OAI22x1``
     - 1
     - LVT or SLVT
     - two sum terms in one stage
   * - ``XOR2x2``
     - 1
     - LVT or SLVT
     - a compare or a parity bit
   * - ``SDFHx1``
     - 1
     - LVT
     - an added register stage, the scan flop that the design uses, LVT like every flop
   * - ``TIELOx1``
     - 2
     - LVT
     - one for each row. One tie for all 29 inputs would load it with about 30 fF, over the 23 fF limit

The gates of an island are SLVT where the engine has more cells within 10 um of it than any other unit, since the engine's critical paths are the ones that use SLVT. The choice is made after the first global placement, by the same unit patterns as the unit map. In run39 it made 70 of the 321 islands SLVT.
A set is 14 cells and 1.81 um2.

Every spare input is tied through its row's tie cell, never to a rail, so that a fix cuts and adds metal only. Gate outputs are left open.
The spare flop is a sink of the running clock from the start: its clock pin is on ``clk_core`` in the netlist, so the tree builder hangs it on a leaf that no gate drives and balances it like any flop. Its scan enable is on ``scan_en`` and the stitch puts it into a chain by location, so only its data input is tied.
An island with 8 or more cells of the AHB-Lite slave within 10 um takes a ``clk_fab`` flop instead, on that domain's chain (three islands in run39).
The spare gates, tie cells and tie nets are don't-touch from the floorplan on, so repair, the tree stage and the ECO stage leave them alone. The flops are don't-touch too, except while the tree builder rewires the sinks' clock pins.

Grid and reach
~~~~~~~~~~~~~~

A fix term 20 um away on x1 cells costs about 60 ps at SS, more than most control paths have, so the reach of the spares is set by unit.
We measure reach as the distance in x plus y from a cell to the nearest island, since that is the length of the fix's wire.

.. list-table:: Reach by unit
   :header-rows: 1
   :widths: 50 15 35

   * - units
     - reach
     - reason
   * - engine, path OAM, configuration, maps (the commit logic sits in every map table)
     - 10 um
     - control paths with the least slack
   * - ingress, crossbar, egress, clock tree and the rest, and the sites that only fill uses
     - 20 um
     - datapath, where a fix is rare and its paths have slack

The control units cover most of the core, so one grid serves all of it at the shorter reach.
Islands stand every 19.44 um along a grid row, with rows 9.72 um apart and each row shifted by half a pitch, which puts every open site within 9.5 um of an island.
A grid place inside a memory is dropped. Where the core's edges and the memories leave sites farther than 9.5 um, chiefly the channels between a pair's pin edges, further islands go at the worst place, one at a time.
Islands keep off the memories' pin-access strips (3.27 um from a pin edge) and the trunk of the clock tree, a column 6 um wide from the clock pin to mid-height.
Each island is named by its grid place (``spare_r07_c12``), and each added island by the free grid place nearest it.

This gives 321 islands (267 on the grid and 54 added) and 4,494 cells, 580 um2 or 1.1 points of the core's utilization, which the floorplan check's window for the start with every cell counted, 60 to 65%, allows for.
The running flops cost about 2.3 uW each, about 0.7 mW in all.

``make check_spares`` reads the final layout against the list that placement writes. It counts the spares by kind and place and fails on a missing, moved, resized or swapped spare, a spare input off its tie net, a gate output connected, a spare flop that is not clocked from a free-running leaf or not on a chain, and a reach over its bar. It also fails on the faults that tests/cases plants, each under its own item.

A fix takes spares through the metal-only ECO stage, which routes only the nets that its change list touches and keeps every other wire, and is judged by a sign-off configuration of its own with a frozen start (note Metal-only ECOs). A trial change, kept in tests/cases and not released, ran through it on run39 (run record eco_trial1).

Release 1.2.1
-------------

Release 1.2.1 is the first functional fix made in metal alone, on the base layers of release 1.2 (commit 7caafe1, flow run run39).

Change request:

* ENG_EVENTS keeps an event that arrives in the cycle of a write to it. In 1.2 the W1C write followed the set terms, so any write dropped an event of its cycle. Each bit is now set by its event, or kept unless its own data bit clears it, and an event in the cycle of its clear wins.
* IRQ_STATUS bit 4, FAR_END, W1C and sticky, is set one core cycle after each decision of the engine that finds an invalid far-end APS word, the decisions that set ENG_EVENTS bit 1.
* IRQ_MASK bit 4, FAR_END_ENABLE, reset 0, passes FAR_END to ``ahb_irq``. Bits 3:0 keep their masking sense, so IRQ_MASK reads 0xF after reset and every value that 1.2 software writes leaves FAR_END off.
* Nothing else changes.

In the RTL the engine's event flags take their set terms after the write, and the far-end decision is registered as ``irq_far_end``, as the failed step is as ``irq_engine_fail``. The control registers gain ``far_end`` and ``far_end_enable``, their write terms, bit 4 of the read word at both addresses and one more term into the D of ``core_irq``.

Logic and spares
~~~~~~~~~~~~~~~~

The change list (``eco/release_1.2.1``) builds this logic from 24 spare gates and 3 spare flops of run39, on the nets that synthesis of 1.2 left, with a map from each new register to its spare flop.

.. list-table:: What the fix takes
   :header-rows: 1
   :widths: 30 20 50

   * - function
     - islands
     - spares
   * - ENG_EVENTS bits 0 to 2, the far-end term
     - r07_c09, r06_c08
     - 3 NAND2, 2 NOR2 (one as an inverter), 4 inverters, 1 OAI22
   * - ``irq_far_end``
     - r11_c09
     - the flop, halfway between the engine and the control registers, as ``irq_engine_fail`` sits
   * - ``far_end``, ``far_end_enable`` and their terms
     - r13_c09, r14_c08
     - 2 flops, 4 inverters, 2 AOI22, 1 OAI22, 1 NOR2
   * - ``core_irq`` term
     - r13_c09
     - 2 NAND2 (one as an inverter), 1 OAI22
   * - read word bit 4
     - r15_c09
     - 1 AOI22, 1 OAI22, 1 inverter

A spare is chosen by its distance to the pins that it serves. Each old next-state net keeps a load, so no gate is left driving nothing.
Two kinds of term run farther than the control units' reach of 10 um. The pulse from the engine to the control registers crosses 60 um, as the engine's other interrupt does, and the islands nearest the control registers hold one AOI22 and one OAI22 each, so the read word's term comes from the island 20 um north. The record of the stage run gives each distance and the slack through each touched pin.

Source and build
~~~~~~~~~~~~~~~~

* rtl/, tb/, model/ and doc/ describe release 1.2.1. make builds the base layers of release 1.2 at its commit in a clone under the build folder, with the thread counts of the release, and its final DEF equals run39's. The metal-only stage then applies the change list to that build's routed database. Later changes to the flow never move the base.
* Equivalence strips only the spares that stay free and renames each taken spare flop after the register that it holds. The head's synthesis keeps one register with its data on a tie cell (``u_engine.member_live[15]``, since a member count never exceeds 15) that the synthesis of 1.2 dropped, and the register-by-register step takes it as its tied value.
* No cell is added, removed, moved or resized, and no clock net is touched. The spare flops keep their scan connections, so every chain keeps its length and order.
* The stage routes every touched net again as a whole, so the masks of M1 to M7 and V1 to V6 change. M8, M9, V7 and V8 stay as they were.

Sign-off
~~~~~~~~

The sign-off configuration of 1.2.1 (``signoff/psw.toml`` at its release commit 338ee4f) has the release's limits and bumps, a frozen start on the final DEF of the base build (base layers, pins, outline, ports and the layers above M7), goals of no cell added, removed, moved or resized, at most the 57 nets that the change list touches routed again, and workload power of at most 130 mW.
Our own checks run on the fixed build as for 1.2, with the clock report against that of the base build, the spare check with the taken spares counted as used, and the port slack by group.

Release 1.3
-----------

Release 1.3 is an all-layer revision of release 1.2.1.
We lay out the RTL of 1.2.1 again from synthesis on, with no change list and no base layers from an older commit. The fix of 1.2.1 is then part of the netlist, and all spare cells are free.
The function is that of 1.2.1, cycle for cycle at the ports and registers, and the testbench and reference model of 1.2.1 pass unchanged.
The RTL changes only where a report shows a path that repair can't bring to its margin, and such a change keeps the behaviour at the ports and registers and the latency of 70 cycles.

The footprint of 1.2 is kept for the chip's floorplan: the outline, die, core, rows, pin places and edges, and the memory places.
The pins of the head netlist would move under the region-based pin placer, so the floorplan places each signal pin where release 1.2 had it, from a reference written from 1.2's abstract and final DEF (``flow/footprint_1.2.txt``, by ``flow/footprint.py``). ``make footprint`` compares the abstract's outline and pin shapes, the die, core, rows and memory places with that reference, and fails on any difference.
The spare islands keep their places, their mix and their reach (10 um in the control units, 20 um elsewhere).
The revision also wins back the setup margin that 1.2 lost, and puts a transition limit on the clock tree.

Setup margins
~~~~~~~~~~~~~

Setup at SS fell from +41.3 ps in 1.1 to +17.3 ps in 1.2 on the same netlist (signoff9 and signoff11).
Run record setup_trace1 traced the loss to cell delay that repair left at a margin of 0, with x1 cells on path OAM's second stage, and found no detour around the islands.
We hold two margins.

The block-wide margin is a worst setup slack of at least +30 ps at SS at sign-off, in both modes, and it is a goal of the sign-off configuration.
It covers the 5 ps by which the flow's extraction reads worse than sign-off's, and the error that the memories' typical-only views leave in paths through a memory.
It is also below what the netlist reached before the islands (+41.3 ps in 1.1).

The control classes are where a metal-only fix goes: engine loop, maps and commit (with the configuration registers), crossing, and gate enable.
They hold at least +55 ps at SS in the flow's extraction, because that is the view by which the metal-only stage judges a fix.
A spare gate in series on a control path costs about 30 to 50 ps at SS. In eco_trial2 one spare BUFx4 6.4 um from its load took 51 ps at ``cfg_rdata[4]`` (+24.4 to -26.8 ps), and the fix of 1.2.1 took 90 ps from bit 4 of the read word (+115.4 to +25.2 ps).
At +30 ps at sign-off the stage would see about +25 ps, and only a term at a last gate's side input would fit, as it already does at +17 ps.
At +55 ps a term of about 50 ps in series still meets. A change as large as that of 1.2.1 still needs a path with more slack, or a side input.

.. list-table:: Worst setup slack of the control classes at SS, flow's extraction (ps)
   :header-rows: 1

   * - class
     - 1.2.1 (run40, run record paths2)
     - 1.3 bar
   * - engine loop
     - +41.9
     - +55
   * - maps and commit
     - +25.2
     - +55
   * - crossing
     - +47.3
     - +55
   * - gate enable
     - +61.8
     - +55

``make paths`` reports each class, and in ``make signoff`` it fails when a control class is under +55 ps.
Path OAM's second stage is the block's worst path and keeps the block-wide margin only. A fix there must enter at a side input, or through a spare flop with an extra cycle in the RTL patch.

Repair works to these margins, since a margin of 0 is what lost them in 1.2:

* Setup repair works to a margin of 35 ps in placement, after the tree, on global routes and in the ECO stage on the extracted wires. That is the +30 ps goal and the 5 ps by which the flow's extraction reads worse than sign-off's.
* The capture registers of the control classes get 25 ps of extra setup uncertainty in the layout scripts, so repair aims at +60 ps there, 5 ps above the bar. These are the registers of the engine, the maps and the crossing, and every register captured from a crossing register (about 21,800 clock pins), and ``clk_fab``. The extra uncertainty is not in the sign-off constraints, which keep the specification's.
  Clock-gate enables get none, because an uncertainty on a gate's clock pin reaches every flop behind the gate. They held +92.7 ps in run43 without it.
* No RTL change was needed: repair reached both margins in run43 (run record paths3).
* Upsizing and buffering come first. SLVT stays within 25% of cells (5.3% in 1.2.1) and workload power within 130 mW (123.4 mW in 1.2.1).

Hold must stay non-negative at FF in both modes, with the flow's repair margin of 10 ps, and hold buffers under 7% of cell area.

Clock transition
~~~~~~~~~~~~~~~~

The constraints of both modes limit the transition on clock paths to 60 ps, about a tenth of the 640 ps period.
In 1.2 the leaf balance delayed early leaves by shrinking 99 leaf drivers, gate copies among them, and the slew at the register clock pins rose from 26.6 to 50.3 ps at TT and from 39.6 to 77.5 ps at SS (run record clock_slew1).
Sign-off reads only the register clock pins, at TT.

The router's timer reads the limit at the tree's pins too, so the ECO stage counts a clock pin within 5% of it as a slew violation that its repair can't mend, and the tree is built with room below it. The constraint also states the intent for integration, and our own script is the check.
It reads the slew at each pin of the tree (the root, buffers, clock gates, and the flop and memory clock pins) at SS, TT and FF in both modes on the final layout, and ``make signoff`` fails on any pin over 60 ps. It must also fail on its bad input in tests/cases.
The clock stage prints the same figure from its estimate, to show a miss before routing.

The tree is built to meet the limit at SS:

* Memory clock buffers get a size floor: a BUFx16f for a register file's two pins and a BUFx10 for a single pin, never made smaller afterwards. A register file's ``rclk`` and ``wclk`` are 25 fF each. On one buffer the pair is about 50 fF, which a BUFx8 drives at about 83 ps at SS, and a BUFx4 into one pin gives about 77 ps. Each memory clock pin therefore gets a buffer to itself, or the pair a larger shared one.
* Nets that feed clock gates and leaf buffers get a floor too: the clock stage upsizes the driver of every tree net with a pin over 50 ps on its own estimate at SS, up to BUFx24 for buffers. Inner nets of 38 to 48 fF on a BUFx8 give 65 to 80 ps at SS.
* An early leaf or memory is delayed by a buffer ahead of its driver, and its driver is not sized down. A delay step (a BUFx3) should be smaller than the balance's window of 18 ps (10 ps early to 8 ps late, section Clocking), or a leaf jumps from early to late. In run43 the step is 17.8 ps on average but 9.9 to 26.9 ps for single leaves, so some leaves overshoot and are pulled back by a larger driver, and the balance has not settled after its six rounds (run record clock_slew2).

The clock power that the floors and delay buffers add counts within 130 mW.
Insertion at most 380 ps and skew at most 60 ps with the memories' stated arrivals still hold, with each gate at most one buffer level ahead of its flops.

Metal-only ECOs on 1.3
~~~~~~~~~~~~~~~~~~~~~~

The metal-only stage and its checks carry over to the new base (note Metal-only ECOs).
Up to 1.2.1 the stage mended a hold miss with a spare buffer in front of the failing end, which then sits on all paths into that end.
In eco_trial2's run with a hold margin of 35 ps, such a buffer took hold at ``cfg_rdata[4]`` from 29.1 to 50.7 ps and setup from +24.4 to -26.8 ps, and the stage stopped.
A term at a last gate's side input makes this kind of short path into a near-critical end.

On 1.3 the hold spare goes on the short path's branch, between its launch and the spare input that the change connects. The long paths into the same end then keep their setup.
A spare at the end itself is used only where the end's setup slack exceeds the spare's cost and the margin.

The trial change runs on the routed database of 1.3 with spares chosen by distance, and its configuration is run once whole. It has two parts:

* one spare gate in series on a control path at the control classes' margin, which must meet timing,
* one term whose short path needs hold repair at an end whose setup slack could not take a buffer, to run the repair on a real database.

Sign-off of 1.3
~~~~~~~~~~~~~~~

The configuration of 1.3 has the locked limits and bumps, and goals of setup slack at least +30 ps and workload power at most 130 mW.
One whole ``signoff run`` with ``--record`` must end SIGNOFF PASS, and then the same with ``--release`` on the same build. Its fault checks copy the project and its build, and the build folder needs room for them.
Our own checks run as for 1.2, with the clock slew check and the control classes' margin added.

After the sign-off of 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

The trial of 1.3 measured what a spare gate in series costs: an LVT XOR2 took 66.7 ps at ``event_data[7]`` and an SLVT XOR2 51.0 ps at ``reply_table[1]``, both at SS in the flow's extraction, more than the 30 to 50 ps that the control classes' +55 ps was set for.
The layout of 1.3 stays, because every control class holds +72.9 ps or more. The rule for where a term in series fits changes, and so do the stage's and a fix's setup margins (note Metal-only ECOs).

* The series cost of each spare kind is derived from the library at the control units' reach of 9.5 um in the flow's extraction, and checked against five terms that the stage routed on run44. The model reads the XOR2 terms up to 7.5 ps low, so that much is added to every kind. The costliest logic kind is the LVT XOR2 at 75.4 ps, the costliest spare the LVT delay cell at 111.2 ps.
* The series bar of a kind is its cost, the stage's setup margin of 10 ps and the largest amount by which sign-off read a new wire's end worse than the flow in the trial's whole sign-off (1.3 ps). The LVT XOR2's bar is 86.7 ps.
* On run44, 2 of the 20,239 control ends are under that bar, the recovery checks of the core reset synchronizer, which take no logic term. ``make paths`` keeps its +55 ps check, against which 1.3 was signed off, and also fails when an end under the bar is not one of those two.
* The stage refuses a change that leaves a touched path under 10 ps of setup in the flow's extraction, and its hold repair takes the measured costs.
* A fix keeps a setup goal of +10 ps at sign-off instead of the release's +30 ps, with every locked limit. The +30 ps is an all-layer release's margin for the extraction gap, the memories' typical-only views and the netlist's reach. A fix spends the control classes' margin and touches no memory path, which holds +132 ps or more in 1.3.
* The trial's configuration runs once whole on the database of run44, and its record sets sign-off's setup and hold at every pin of the list beside the stage's figures. A gap over 5 ps in the unsafe direction is a miss to trace and to mend in the stage.

Still open in the layout of 1.3, for a later all-layer revision: the leaf balance's delay step (9.9 to 26.9 ps) against its 18 ps window, every memory clock buffer at BUFx24 with memories still up to 21 ps late, the core reset's recovery path through eight small repair cells, and sign-off's hold of +8.5 ps at a memory write address under the flow's 10 ps margin.

Release 1.4
-----------

Release 1.4 is an all-layer revision of release 1.3 that mends nine faults found at the pins and in the reset crossings (run record rtl_mend1).
The footprint of 1.2 stays, with the outline, die, core, rows, pins and memory places, and so do the spare islands and the release bars of 1.3.
The function changes only where a fault was:

* Path OAM counts every tick and window of a client whatever the state accesses, from the phases of each client's last lookup kept in flops (section Client state).
* The protection-path OAM source sends a CV flag that waited behind an APS block first, and a multiframe start between a slot's flag read and its clear keeps its flag (section Protection-path OAM source).
* STROBE_MISSING is set from the first multiframe start after a core reset, before any strobe (section Time base).
* REQUEST_COMMAND reads back the last command from registers of its own, which the core reset clears and a REQUEST_WORD read does not load. ROW_COMMAND's group field is reset as well.
* The far end's SD on member 0 is ignored (section Arbitration).
* The reset copies that cross are asserted asynchronously and reach the crossing and the slave through one flop of their own domain (section Resets).

The new flops take the synthesized cell area from 21,676 to 22,368 um2 (61.8% to 63.1% of the held core), most of it path OAM.
Two changes to the layout came from the first runs of the mended RTL.
The control margin of the flow goes from 25 to 40 ps and covers the clock input of every clock gate, since run46 left twelve control ends under the 86.7 ps series bar, datapath gate enables from +70.0 ps among them, which the margin did not reach.
A memory clock buffer leaves a tree net that is over the slew aim with its driver at the largest size, since run48 at first hung three memories on one long upper net and read 62.1 ps at two buffer inputs after routing.
The first layout, run48, failed sign-off on three checks, and each was mended at its cause before run50, the release's layout (run record rtl_mend2).
The crossing's reply registers keep their value through a core reset, since the slave sees the reset one fabric edge after the pin and may still take a crossed acknowledge in that edge (section Resets).
The tick and window phases of path OAM sit behind clock gates of the RTL, four clients a gate, and the workload power went from 130.23 mW in run48 to 128.10 mW in run50 (section Clock gating).
Placement holds the nets between the pins and their buffers, since the timing repair after the clock tree had removed the buffer of ``mf_strobe``.
The latency of 70 cycles and the throughput of eight blocks a cycle are unchanged.

Test
----

Every flop but those of the reset synchronizers is a scan flop, because the kit's scan flop has no asynchronous reset, and the datapath uses synchronous resets for the same reason.
Flops are swapped for their scan twins after the floorplan, and the chains are stitched by location after global placement, per clock domain.

* 16 chains on ``clk_core`` and one on ``clk_fab``, cut to equal lengths along a snake of horizontal stripes.
* No chain ends on a synchronizer's first stage. Such a flop moves to the head of its chain.
* Clock gates are ICGs with SE tied to ``scan_en``.
* In scan shift both clocks run at 10 ns.

The floorplan and scan check holds every scan flop to one chain and no chain end to a synchronizer's first stage.
Two gate-level runs of the final netlist in the simulator cover what sign-off does not, from X, with the kit's cell models and without timing. ``make signoff`` runs both. Each also runs on a faulty copy of the netlist made by an edit in tests/cases, and its target fails unless the real netlist passes and the copy fails.

* ``make scan_flush`` traces every chain in the netlist from ``scan_out[i]`` back to ``scan_in[i]`` through scan flops, buffers and inverters, and fails if a scan flop is on no chain or on two. The scan flop has only an inverting output, so the trace also gives each chain's inversion. With ``scan_en`` high, both reset pins high and both clocks at 10 ns, every chain takes its own pseudo-random stream for the longest chain's length plus 256 cycles. Each ``scan_out`` must give exactly its stream, delayed by the chain's length and inverted where the chain inverts, with no unknown bit. In the faulty copy one flop has its scan enable tied low, so its chain still traces but breaks in shift.
* ``make four_state_reset`` holds ``scan_en`` low, sends idle blocks on every ingress port and the strobe once a multiframe, and leaves the AHB-Lite bus idle. Both pins are low for 16 core cycles and are released 10 ns apart, once in each order. ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq`` and the sync headers of every egress port must be known from the third ``clk_fab`` edge after ``rst_fab_n`` rises and from the ninth ``clk_core`` edge after ``rst_core_n`` rises, until 640 core cycles after the later release, which covers the clears of the OAM and engine memories. The run also reports whether all of ``egr_block`` and ``ahb_hrdata`` are known and whether the egress sends idle blocks. In the faulty copy the slave's ``state[0]`` flop loses its reset. The slave's output flops are not used for this, because the idle state writes them in every cycle and a lost reset there cannot be seen at the pins.

.. list-table:: Gate-level runs on the final netlist of flow run run12 (make signoff, commit 44b849d)
   :header-rows: 1
   :widths: 20 50 30

   * - run
     - result
     - faulty copy
   * - ``scan_flush``
     - all 17 chains shift as traced: 2,287 or 2,288 flops on each core chain, 95 on the fabric chain
     - chain 0 fails, with every compared bit unknown
   * - ``four_state_reset``
     - every watched output known from the first clock edge on, in both release orders, and every egress port sends idle blocks. No unknown value was found that the gate models alone would cause
     - ``ahb_hreadyout`` and ``ahb_hresp`` unknown through the whole window, and later ``ahb_irq`` and every egress port

Each target takes about 15 s, with both netlists and the compile.

Verification
------------

The RTL is frozen at commit cc8f7d4. A later change to it needs a reason from a report, a review or a failing test. Changes since the freeze:

* The core end of the configuration handshake is cleared from the fabric reset, not from its pin (section Resets). Reason: run ``reset_fab`` failed at gate level in the whole sign-off run ``signoff3``, and in RTL from the same random start state.

The block is checked at its pins by one self-checking testbench, written from the specification by someone other than the RTL's authors.
It drives all eight ingress ports with a block in every cycle and the multiframe strobe, programs the block through AHB-Lite as software does, and compares all 66 bits of every egress block in every cycle with a reference model.
Nothing in the testbench reads or forces a signal inside the design, and no parameter is overridden.

The reference model is a SystemVerilog package.
It follows the calendar from the strobes at the pins, keeps the recent ingress blocks and every map version that software committed, and derives the expected block of each egress slot from the time base alone.
Where several internal slots name one egress slot in a round, the highest wins.
It compares a whole egress round at a time. Where a commit request ends close to its cutoff, a round must match exactly one of the two map versions, and once the new one is seen the old one is a failure.
A core reset empties the model's maps, and from the cycle after its assertion the egress must show the idle block until the first commit after release.

Tagged client blocks carry their ingress cycle, port and slot, so the testbench checks every latency against 40 + (t - s) + 11 and checks that it is unchanged across every commit.
The testbench has a watchdog of 400 us of simulated time, and a run passes only when the model saw no mismatch, every directed check held and at least one whole round was compared.
The cases column names the rows of the design review (Design review) that a run covers.
Each run starts with both resets low for a few cycles of their own clocks, a read of the ID register, the core released before the first access to it and a multiframe of one round.
The design's assertions are turned off at time 0 and on again once both pins have been low together for four core and two fabric cycles. From a random start state an assertion can fail before the resets have acted (``enables_agree`` did so at time 0 from 6 of 16 starts), and from then on the assertions' own reset disable covers the reset.
Every later reset pulse holds its pin low for the minimum of 640 ps, at a random phase of both clocks where the run says so.
The testbench's AHB-Lite master shares ``rst_fab_n``. It drives IDLE from the assertion and drops the transfer that the reset cuts.

After every fabric reset the testbench starts two writes to OAM_SD_WINDOW whose address phases end on the second and third rising edges of ``clk_fab`` after ``rst_fab_n`` rises. Both must end OKAY, the first without effect and the second without effect or with its effect once. The next access starts in the first fabric cycle after the third edge and must complete once.

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 56 14 16

   * - run
     - what it covers
     - cases
     - status
   * - ``workload``
     - All 8 ports and 20 slots loaded with 5-slot, 2-slot and 1-slot clients, including ingress slot 0 to egress slot 19, and one port with data and control blocks of equal payloads. Group 0 protects two 5-slot clients with a protection path on port 7, with member 2 bridged by a forced switch before the measurement. In mid-run a commit moves half the clients onto new internal slots, and a forced switch moves the bridge to member 1. Prints the blocks per cycle and the largest latency, and gives the activity for power.
     - R7
     - passes, 8.000 blocks a cycle, 70 cycles
   * - ``datapath``
     - Equal payloads with different headers, random maps with multicast, two and three internal slots on one egress slot, connections added with c < t and c > t, moved between lanes, bridged make-before-break and broken, full maps on the highest and the lowest internal slots, and the empty map.
     - R6, R7
     - passes
   * - ``commit``
     - Shadow writes without the hold, out of range, beyond m and to the active maps. Commit requests reaching the core in each of the last eight cycles before a sample. A missing strobe with a commit pending, early and late strobes with their interrupt bits, and a hold requested between a commit's sample and its copy. A map read while the strobe is stuck high. The active ingress and egress maps read back after a commit, ``ahb_irq`` under IRQ_MASK, and the ERROR of an undecoded address within 12 fabric cycles.
     - R2, R11, S1
     - passes
   * - ``reset_core``
     - From a random start state (seed 3), a core reset alone in mid-traffic with accesses during it, an access in the first fabric cycle after it, every active valid bit cleared, and a core reset of 640 ps in each of 14 fabric cycles of a write and of a read after odd and even access counts, with no replay.
     - R9, R10
     - passes
   * - ``reset_fab``
     - A fabric reset alone in mid-traffic with every egress block checked, a read of the ID register and a write in the first fabric cycle after it ends, and a fabric reset in each of 14 cycles of a write and of a read, with no replay and no misattributed reply. In each cycle the pulse starts at every eighth of the fabric period, 10 ps late, with the request toggle high at the pulse (for offsets 0 to 5 also low), 322 pulses in all. Every pulse is followed by the two writes in the second and third fabric cycles.
     -
     - passes
   * - ``reset_random``
     - Both resets in a random order and overlap, from a random map, random traffic and an access in flight, then the two writes in the second and third fabric cycles, an access in the first fabric cycle after the fabric reset ends, every active valid bit and the shadow cleared, and a new map that carries traffic. Seeds 1 and 2, one after the other in one run.
     - R6, R9
     - passes
   * - ``oam``
     - Client tables, BIP-8 error counts, CV loss and its clear, APS words, SD over a short window, forwarding for clients with slot gaps of 1 to 4, software access on a fully loaded port and to a client without slots, restart, and the OAM registers with the clear of OVERFLOW and the addresses between the OAM tables.
     - S4
     - passes
   * - ``protect``
     - ROW_DATA and MEMBER_MAP entries of every port read back. CV and APS on an idle protection path, and their counts over 12 multiframes of 4 rounds with CV_PERIOD 1 and 3, on that path and on a second one of port 7. Forced bridges of 1-slot, 5-slot and 2-slot members and their release. MS below FS, EXER and lockout (also of a group without members), a row write to a bridged group, and a far-end request on a member above N. A 1-slot bridge that shares internal slot 24, and a 2-slot bridge whose second pair shares it after the first pair has claimed another slot, both with the shadow read back. A higher request while a patch waits for its commit. The far end's bridged field selecting the protection path, and the release of both ends with the selector first, in group 0 and again in group 62 over a second path. Three bridges from one fully loaded input (two shared, one that cannot be placed) and one found by the search in group 35, which then refuses a row write. A core reset with a member bridged, a move of the bridge pending and a fail bit set, after which every group state, both fail registers, the member and protection entries of every group in use and two group rows read as on a fresh block, then the same request again. Eight SF events to one group in one cycle and the failed step of that group, whose protection path has no slots. Wait-to-restore after an SF, and an SF of a client without a member entry.
     - R1, R3, R4, R5, R8, S2, S3, S6
     - passes
   * - ``commit +far_end_fault``
     - The ``commit`` run with a group whose far end keeps sending an invalid APS word, so that FAR_END is raised at every visit of the group, while the interrupt checks of release 1.2 run unchanged with IRQ_MASK written as 1.2 software writes it (0xF, 0xB, 0xE).
     - R21
     - passes
   * - ``eng_events``
     - Writes of 0x0, 0x1, 0x2 and 0x4 to ENG_EVENTS placed on the core edges around each kind of engine event (failed step, invalid far-end word, OAM event without a member entry), with ENG_EVENTS and IRQ_STATUS read after each. From the last write that a flag survives and the write-effect edges of the interface, the edge at which FAR_END is set, a clear of FAR_END at that edge (kept) and one edge later (cleared), and ``ahb_irq`` after each change in all 25 phases of the two clocks.
     - R20
     - passes
   * - ``far_end_irq``
     - IRQ_MASK after reset (0xF) and after writes of 0x1F, 0x10, 0xF and 0xB, ``ahb_irq`` with FAR_END enabled and masked in each of 8 phases, an engine failure under mask 0xB with a far-end fault, and the core reset, the fabric reset and both, with an access in the first cycle after each.
     - R21
     - passes
   * - ``corners``
     - From a random start state (Verilator's, seed 3), one after another, each from its own reset: REQUEST_COMMAND after the core reset and after REQUEST_WORD reads of other groups and words; state reads of a client without slots taken at a one-slot client's idle blocks at OAM_CV_TICK 0, eight three rounds apart and forty back to back, with the client's timer and SF against the rounds since its last CV block, SF onset and SD windows of one round under polling, and a port that is never polled; restarts of four one-slot clients without CV on port 6, each taken at a slot without a client after the round's tick and before the clients' slots, with the timer and SF read against the rounds since the restart; APS and CV blocks of each marked slot over 48 multiframes at MF_LENGTH 1, 2 and 4 and CV_PERIOD 1, 2 and 3; marked slots whose first OAM block leaves at u + 0 to u + 6 of a multiframe start u, each getting one APS and one CV block for the multiframe that starts at u; IRQ_STATUS bit 1 with no strobe since power-up and with none after a core reset; a group that sends its own SD-P, then nine far-end words that must be ignored (SD on member 0 among them) and ten that set ENG_EVENTS bit 1, FAR_END and ``ahb_irq``; every shadow word of the three maps, eight ports and 40 internal slots written under the hold and read back, once with a pattern and once with its complement.
     -
     - passes

The bench places an access on a chosen core edge from the pins alone: the crossing starts an access on the second rising edge of ``clk_fab`` after its address phase, and the interface gives the edge at which each unit's write takes effect.
``eng_events`` and ``far_end_irq`` fail on the RTL of release 1.2 (a write of 0x0, 0x2 or 0x4 in the cycle of a failed step leaves ENG_EVENTS bit 0 clear, IRQ_STATUS has no bit 4 and IRQ_MASK reads 0xF after a write of 0x1F). Nine planted faults on the new lines of 1.2.1 each fail at least one run (``tests/cases/release121_*.patch``, the fault list of the sign-off configuration).
Two weaknesses remain. ``ahb_irq`` one core cycle late stays inside its window, and FAR_END set one edge late while its clear wins can't be told from the specified behaviour by single clear writes.

Each of the parts of ``corners`` written for the faults of 1.3 fails on the RTL of release 1.3 and passes on that of 1.4 (run record rtl_mend1). Part ``oam_restart`` was written for a surviving mutant of 1.4, a restart taken at another client's lookup that left a client's phases and owed boundaries, and fails on a copy of the RTL with that branch removed (six errors, the timer one tick high and SF one tick early).
Run ``reset_core`` starts from a random state, where a read cut by a core reset at its eighth fabric cycle ended OKAY with data 0 on the first RTL of 1.4 (commit 4c61bda, also in sign-off's gate-level runs of run48, run record signoff19), since the core reset cleared the reply while the acknowledge had already crossed. It passes since the reply stays. Sign-off takes at most 12 runs, so they share one simulation, and each part still runs alone by ``+test=NAME``. Seven planted faults, each putting back one of the seven faults of 1.3 that they cover, are in the fault list of the sign-off configuration (``tests/cases/release14_*.patch``).
The two reset-crossing faults are covered by a testbench of their own (``tb/cross``, ``make cross``). It builds the reset controller, the AHB-Lite slave and the crossing as the top level wires them, and emulates the window of an asynchronously asserted reset copy by putting back, at the first clock edge after the pin falls, the flop that the window would leave behind (the request synchronizer or ``req_seen`` for a fabric reset, the slave's state or HRESP for a core reset). Its four window cases fail on the RTL of 1.3 (a core access with no AHB transfer, a read left in WAIT, and an OKAY with stale data). Two more cases drop ``rst_core_n`` after a read's acknowledge has crossed and before the fabric edge that takes it, and fail on commit 4c61bda (OKAY with 0x00000000). All twelve cases pass on 1.4.

The first nine runs pass in Verilator (24 s together on a loaded machine, 20.6 s in sign-off, with 4.8 s for ``reset_fab`` and 5.5 s for ``protect``) and in the simulator, so no miss is listed.
Runs ``reset_fab`` and ``workload`` also pass from 16 random start states in Verilator and 8 in the simulator, with no assertion failing.
In the simulator a run fails on the simulator's own exit status as well as on its last line, since an assertion that fails there prints an error and the run goes on. A design copy with an assertion that always fails was seen to fail so.
The group's fail bit and APS word are read one sweep, the decision and the longest step after its SF events have reached the request words, and the working paths stay without CV until then.

Run ``reset_fab`` places its pulses by rule, not by draw.
The two clocks return to the same phase every eight fabric cycles (25 core cycles), so the run waits for the fabric cycle whose phase to the core clock it wants, and that phase is the offset plus the eighth, modulo 8.
Offsets 0 to 7, and again 6 to 13, therefore meet every eighth at every core phase, for a write and for a read.
A fabric reset clears the request toggle, and only a high toggle can be replayed, so the master counts the transfers that crossed since the last clear and adds a read where the count would leave the toggle low at the pulse.
From offset 6 on the access's own request has left, and for offsets 0 to 5 both counts are run.
Against the RTL before the handshake fix (commit 43fad9a) the run fails from seed 1 and a zero start state, at offset 6, eighth 4 and phase 2 of a write and of a read, where the read after the pulse takes the stale reply 0.
That fault needs a pulse that starts between a rising edge of ``clk_fab`` and the next core edge, in the one fabric cycle of eight where that core edge comes only 70 ps later.
Random eighths had met it only in the time step of the edge itself, where the order of events decides, which is why it showed from some start states only.

Mutants and coverage are measured by the sign-off command, which needs every run to pass. With the clock gates of release 1.1 in the RTL, the whole sign-off run signoff8 gives:

* mutants: 27 of 30 caught over all modules and 20 of 20 in control logic, against bars of 26 and 14 (26 and 18 before the tests for the survivors below), as in release 1.0,
* coverage: 98.8% of lines and 97.6% of branches, against 90% (98.8% and 97.5% in release 1.0).

The testbench was not changed for 1.1. An enable of an RTL gate that lost one of its terms was caught by the runs of 1.1 in 18 of 22 trials on the engine's gates. The four that passed every run drop a reset term from the enables of ``pend_valid`` and ``fail``, ``pend_bridge`` and ``pend_select`` and ``member_valid``, or the row data reset from ``row_wdata``.
Run ``protect`` now checks what each of them leaves behind a core reset, and each is a fault of the sign-off configuration that must fail the bench (a patch in tests/cases).
The row data reset shows only when the engine's row register holds data at the reset, which it takes from the last group visited, so the run first writes a row into every group that it has not set up.

Surviving mutants:

* The write clock of one ingress buffer copy inverted. The write address and every read address of a copy are registered at one edge from the same round parity, the write address with the parity and the read addresses with its inverse, so no row is ever read at the edge at which it is written. The inverted clock writes the same address and data at the falling edge half a cycle before that edge, since the write register has held them from the rising edge before. Only a read of the same row at that edge could tell the two apart, and the earliest read of a row comes one cycle after its write (slot 19 read in slot 0 of the next round). In zero-delay simulation, at RTL and at gate level, the mutant is therefore equal to the design at every pin in every cycle, for any input, and a copy of the RTL with this change passes every run in Verilator. In silicon it leaves half a period for the path from the write register to the macro, which is a matter for timing analysis and not for a testbench.
* The parity of a round realigned by an off-calendar strobe inverted. It changes only blocks in flight across the realignment, whose latency is not defined.
* The software flag of event slot B inverted. The flag is written at phase 2 of every frame and read only at phase 6, and with its output inverted its own hold path inverts it in each of the four cycles between, so every read sees the written value and no input can tell it from the design. The sign-off proof does not finish in its time on this design. A copy of the RTL with this change passes ``protect`` in the simulator.

The inverted member-map write enable of port 5 survived until ``protect`` read back an entry of client 2 on every port, which it now does, so it is caught.
Five more are caught since:

* internal slot 24 always claimed in the patch search, by the 2-slot bridge whose second pair shares slot 24 after the first pair has claimed another, through the shadow read back,
* the pending-select condition at the end of a step stuck for group 62, by the select of group 62, whose committed state then lacks the selector,
* the bridged term of the row-write busy check lost for group 35, by the row write to bridged group 35, which must end with ERROR,
* the restart branch of path OAM's phase flops stuck at 0, drawn in signoff20, by part ``oam_restart`` of ``corners``,
* bit 1 of an egress shadow word of port 3 stuck at 0, caught in signoff20 by ``corners`` and missed once part ``oam_restart`` shifted the random draws of the parts after it, since no run read back every shadow word, by part ``shadow_readback``, which writes and reads back every shadow word of every map twice, the second time with the complement.

The units were also checked alone before the top-level runs.
The maps unit has its own testbench in both simulators with a model of both map copies. It covers the strobe cases (aligned, early by 5 and by 1, on slot 0 of another round, missing, stuck high), commit requests from both sources in each of the last eight cycles before the sample and in it, the hold and step cases, an engine step asked for in the sample cycle, range errors, every register, a shorter MF_LENGTH, and resets of 5 cycles with loaded maps and from a random start. A reset of 4 cycles fails it, as expected.
The maps RTL carries assertions, disabled during the core reset:

* no copy while a hold is granted, and never a granted hold while a commit is armed,
* no engine step allowed while a commit is armed,
* all 24 copy enables equal in every cycle,
* engine shadow writes only inside a step, never under a granted hold or while armed, never beside a software write, and always in range,
* no configuration request while a reply is open.

Cases not covered at the pins:

* An SF posted at each phase of the engine's frame around its group's sweep reads, and a row write in each cycle of the group's read-to-write-back window (R8 in full), because the testbench cannot see the frame's phase. The engine model covers the ordering.
* A step due in each cycle around a commit sample (S1 for the engine). The engine model and the commit logic's assertions cover it.
* Lockout, manual switch and exercise against SF, SD and far-end requests, wait-to-restore cut by a higher request, a far-end word that changes twice within one APS period, and a far-end switch between two members.
* An OAM queue overflow, and a BIP-8 count above 511.
* SF-P and SD-P on the protection path, a far-end LO or SF-P, and a far-end request that wins (RR in the APS word).
* The failed-step count at 255, and the upper halves of the OAM round counter and of the wait-to-restore tick counter, which take too long.
* A transfer that starts in the fabric cycle in which ``rst_fab_n`` rises. The ignored writes start in the second and third cycles only.

Weaknesses:

* The write whose address phase ends on the third ``clk_fab`` edge after ``rst_fab_n`` rises may be ignored or complete, by the phase of the clocks, so the testbench accepts both. It completed after 162 of the 322 pulses of ``reset_fab`` in both simulators, where the core copy of the fabric pin was released before the first ``clk_fab`` edge.

* On a protection path the model accepts the idle block, a CV block of the group or any APS block in place of an idle block, without the exact multiframe phase of each. The ``protect`` run checks that APS blocks come and what they say once a group has settled.
* The exact multiframe of a commit near its cutoff is not predicted. The model allows both and checks that every round matches one map.
* The testbench predicts the engine's choice of internal slots from the search order in section Bridge patch and reads back the shadow after a bridge, so a different valid choice would be reported.
* Run ``reset_fab`` starts its pulses on a grid of eighths of the fabric period at eight core phases. A hazard window narrower than that grid elsewhere in the cycle would be missed, as the one of the fixed fault was by random eighths.
* The count that sets the request toggle in ``reset_fab`` holds only while every access of the run to the core ends OKAY, and it takes the request of an access to have left by its fourth fabric cycle. A slower slave would leave offsets 6 to 13 with the toggle low.
* The model stops expecting a marked slot's OAM blocks in the cycle after a reset starts, while the egress can still send one in the next cycle or two, and then reports a mismatch. Part ``far_end_words`` of ``corners`` therefore unmarks its slots before the next part resets the block. A test that resets the block while a marked slot sends OAM would need the model mended first.
* The latency of blocks in flight across a realigned calendar is not checked, because it is not defined.
