Purine-PSW interface
====================

The block is seen through eight 66-bit ingress and egress ports on ``clk_core``, a multiframe strobe, an AHB-Lite slave with an interrupt on ``clk_fab``, two resets and the scan ports.
The design behind it is in the plan (Purine-PSW plan).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 10 44

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 640 ps, root at the centre of the south edge
   * - ``clk_fab``
     - in
     - 1
     -
     - south
     - fabric clock, 2.0 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     -
     - south
     - core reset, active low, asynchronous assert
   * - ``rst_fab_n``
     - in
     - 1
     -
     - south
     - fabric reset and AHB-Lite bus reset, active low, asynchronous assert
   * - ``ing_block``
     - in
     - 528
     - ``clk_core``
     - west
     - one block per port every cycle, port p in bits 66p+65 to 66p
   * - ``mf_strobe``
     - in
     - 1
     - ``clk_core``
     - south
     - one cycle wide, high in the cycle in which slot 0 of a multiframe is at the ingress pins
   * - ``egr_block``
     - out
     - 528
     - ``clk_core``
     - east
     - one block per port every cycle, same packing
   * - ``ahb_hsel``, ``ahb_hready``, ``ahb_hwrite``
     - in
     - 1 each
     - ``clk_fab``
     - south
     - AHB-Lite address phase
   * - ``ahb_htrans[1]``
     - in
     - 1
     - ``clk_fab``
     - south
     - transfer type. Bit 0 is not a port, since a slave without bursts never reads it
   * - ``ahb_hsize``
     - in
     - 3
     - ``clk_fab``
     - south
     - only 3'b010 (32 bits) is legal
   * - ``ahb_haddr``
     - in
     - 16
     - ``clk_fab``
     - south
     - byte address
   * - ``ahb_hwdata``
     - in
     - 32
     - ``clk_fab``
     - south
     - write data
   * - ``ahb_hrdata``
     - out
     - 32
     - ``clk_fab``
     - south
     - read data, 0 for a write that ends OKAY
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each
     - ``clk_fab``
     - south
     - transfer done, ERROR response
   * - ``ahb_irq``
     - out
     - 1
     - ``clk_fab``
     - south
     - level, high while an unmasked bit 3:0 of IRQ_STATUS is set, or FAR_END is set and enabled. Low from the first rising edge of ``clk_fab`` after ``rst_fab_n`` falls, and the level again from the second ``clk_fab`` edge after the fabric reset ends
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift, also the SE of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17 each
     -
     - north
     - chains 0 to 15 on ``clk_core``, chain 16 on ``clk_fab``. ``scan_out`` is tied low in the RTL and driven once the chains are stitched

The timing budgets of the ports and the scan mode are given in the integration notes (Purine-PSW integration notes).

The ingress ports have no valid signal. Every cycle carries one block per port, and every egress port sends one block per cycle.
An egress slot that no connection feeds sends the idle block, or a path OAM block where it belongs to a protection path.
While the core is in reset the ingress blocks are discarded and every egress port sends the idle block.

Block format
------------

A block is 66 bits. Bits 1:0 are the sync header (2'b01 data, 2'b10 control) and bits 65:2 the payload, with payload byte i in bits 9+8i to 2+8i.
Byte 0 of a control block is its block type.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 10 18 14 10 14

   * - block
     - header
     - byte 0
     - byte 1
     - byte 2
     - byte 3
     - byte 4
     - bytes 5 to 7
   * - idle
     - 2'b10
     - 8'h1E
     - 0
     - 0
     - 0
     - 0
     - 0
   * - BIP
     - 2'b10
     - 8'h4B
     - 8'h01
     - BIP-8
     - 0
     - 8'hC0
     - 0
   * - CV
     - 2'b10
     - 8'h4B
     - 8'h02
     - client number at the sender, group number on a protection path
     - 0
     - 8'hC0
     - 0
   * - APS
     - 2'b10
     - 8'h4B
     - 8'h03
     - request (7:4), requested member (3:0)
     - bridged member (3:0)
     - 8'hC0
     - 0

A receiver recognizes a path OAM block by header 2'b10, byte 0 = 8'h4B and byte 4 = 8'hC0, and takes its type from byte 1. It checks no other byte.
BIP-8 bit i is the even parity of bit i of the eight payload bytes of every data block of the client since its previous BIP block. Control blocks, OAM blocks included, do not enter it.

The APS word is {byte 3, byte 2}. Members are numbered 1 to 14, and member 0 is the null signal.
Request codes, highest first:

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - code
     - request
     - meaning
   * - 15
     - LO
     - lockout of protection
   * - 14
     - SF-P
     - signal fail on the protection path
   * - 13
     - FS
     - forced switch
   * - 11
     - SF
     - signal fail of a member's working path
   * - 9
     - SD
     - signal degrade of a member's working path, or of the protection path with member 0
   * - 7
     - MS
     - manual switch
   * - 5
     - WTR
     - wait to restore
   * - 4
     - EXER
     - exercise
   * - 2
     - RR
     - reverse request
   * - 0
     - NR
     - no request

The block sends APS blocks and CV blocks in the egress slots of every outgoing protection path, once a multiframe and once every CV_PERIOD multiframes, in place of idle blocks (the plan, section Protection-path OAM source). At MF_LENGTH 1 a slot has one visit a multiframe, and its APS and CV blocks alternate where both are due.

Configuration access
--------------------

Only single 32-bit transfers at word-aligned addresses are legal. Any other size or alignment ends with ERROR.
ERROR is the two-cycle response (``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high).
Every transfer has at least one wait state, because both sides of the slave are registered.
Addresses below 0x0100 are answered by the slave itself. Every other address crosses to the core, one access at a time.
Reply times of core targets are counted in core cycles from the cycle in which the crossing starts the access on ``clk_core``, which we call the access reaching the core. They include the register stage in front of each unit.

.. list-table:: Address map (byte addresses)
   :header-rows: 1
   :widths: 24 76

   * - range
     - contents
   * - 0x0000 to 0x00FF
     - fabric registers
   * - 0x0100 to 0x01FF
     - control: hold, commit, status, multiframe length, interrupts
   * - 0x2000 to 0x37FF
     - shadow connection maps
   * - 0x4000 to 0x57FF
     - active connection maps, read only
   * - 0x8000 to 0x9FFF
     - path OAM
   * - 0xA000 to 0xBFFF
     - protection engine
   * - all others
     - ERROR

Data phase in ``clk_fab`` cycles:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - transfer
     - data phase
   * - fabric register
     - 2
   * - illegal size or alignment at any address, illegal address in the fabric range, write to a read-only fabric register
     - 3, ERROR
   * - core target that answers L core cycles after the access reaches the core
     - 6 + floor(0.32 (L + 3 + f)), where f (0 to 1) is the phase of the two clocks, and one more for ERROR. That is 8 for L = 4 and 27 for L = 64
   * - core access while the core is in reset
     - 3, ERROR, or 4 where ``rst_core_n`` falls in the fabric cycle before the decode
   * - core access that no target answers within 127 core cycles
     - 48, ERROR. No address of the map leads to it

Each core target answers within the bound given with its registers below. An address that no target decodes ends with ERROR one core cycle after it reaches the core.

Registers
---------

The reset column gives the value after the reset of the register's own domain. Core registers are reset by the core reset, fabric registers by the fabric reset.
Access is RO (read only, a write ends with ERROR), RW, W1C (write 1 to clear, read gives the bits) or WO (reads 0).
Bits not listed read 0 and are ignored on write. A write that ends OKAY returns read data 0. The read data of an ERROR response is not defined.

Fabric registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 14 8 42

   * - address
     - name
     - bits
     - reset
     - access
     - behaviour
   * - 0x0000
     - ID
     - 31:0
     - 0x5053_5701
     - RO
     - constant
   * - 0x0004
     - FAB_STATUS
     - 0
     - 1
     - RO
     - core in reset, as seen on ``clk_fab``. Core accesses end with ERROR while it is 1
   * - 0x0008 to 0x00FC
     -
     -
     -
     -
     - ERROR on read and write

Control
~~~~~~~

Control registers and map writes answer exactly 4 core cycles after the access reaches the core.
A write to a control register takes effect at the second rising edge of ``clk_core`` after the access reaches the core. An event that sets an IRQ_STATUS bit at that edge meets the write to it.

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 8 8 42

   * - address
     - name
     - bits
     - reset
     - access
     - behaviour
   * - 0x0100
     - CONTROL
     - 0 HOLD
     - 0
     - RW
     - 1 requests the shadow hold, 0 releases or withdraws it. Reads the request, not the grant
   * - 0x0100
     - CONTROL
     - 1 COMMIT
     - 0
     - WO
     - 1 requests a commit, in the same write as HOLD
   * - 0x0104
     - STATUS
     - 0 HOLD_GRANTED
     - 0
     - RO
     - shadow writes are accepted only while it is 1
   * - 0x0104
     - STATUS
     - 1 COMMIT_PENDING
     - 0
     - RO
     - requested and not yet sampled
   * - 0x0104
     - STATUS
     - 2 COMMIT_ARMED
     - 0
     - RO
     - sampled and not yet copied into the active maps
   * - 0x0104
     - STATUS
     - 3 ENGINE_BUSY
     - 0
     - RO
     - an engine step is running
   * - 0x0104
     - STATUS
     - 21:16
     - m
     - RO
     - INTERNAL_SLOTS (40). STATUS shows the state of the second cycle after the access reaches the core
   * - 0x0108
     - MF_LENGTH
     - 11:0
     - 8
     - RW
     - rounds of 20 cycles in a multiframe, 0 meaning 4096. The strobe must come every MF_LENGTH rounds. A shorter length ends the running multiframe at the end of the current round. The round counter takes a new length at the third rising edge of ``clk_core`` after the access reaches the core
   * - 0x010C
     - COMMIT_COUNT
     - 15:0
     - 0
     - RO
     - commits copied into the active maps, wrapping at 65,536
   * - 0x0110
     - IRQ_STATUS
     - 0 STROBE_ERROR
     - 0
     - W1C
     - a strobe off the calendar realigned it, set at the third rising edge of ``clk_core`` after the strobe is at the pins. The first strobe after a core reset does not set it
   * - 0x0110
     - IRQ_STATUS
     - 1 STROBE_MISSING
     - 0
     - W1C
     - a multiframe started without its strobe, from the first multiframe start after a core reset, set at the third rising edge after the multiframe start
   * - 0x0110
     - IRQ_STATUS
     - 2 ENGINE_FAIL
     - 0
     - W1C
     - an engine step failed
   * - 0x0110
     - IRQ_STATUS
     - 3 OAM
     - 0
     - W1C
     - a bit of OAM_OVERFLOW was set
   * - 0x0110
     - IRQ_STATUS
     - 4 FAR_END
     - 0
     - W1C
     - the engine found an invalid far-end APS word. Set by the decisions that set ENG_EVENTS bit 1, one core cycle after the edge at which each sets that bit
   * - 0x0114
     - IRQ_MASK
     - 3:0
     - 0xF
     - RW
     - 1 masks the IRQ_STATUS bit of the same position from ``ahb_irq``
   * - 0x0114
     - IRQ_MASK
     - 4 FAR_END_ENABLE
     - 0
     - RW
     - 1 passes FAR_END to ``ahb_irq``. Unlike bits 3:0 this bit enables, so IRQ_MASK reads 0xF after reset
   * - 0x0118 to 0x01FC
     -
     -
     -
     -
     - ERROR on read and write

IRQ_STATUS bits are sticky, and an event in the cycle of its clear wins.
``ahb_irq`` follows a change of IRQ_STATUS or IRQ_MASK, for bit 4 as for bits 3:0, at the second or third rising edge of ``clk_fab`` after the ``clk_core`` edge that follows the change, by the phase of the two clocks.

FAR_END and FAR_END_ENABLE are new in release 1.2.1. Software written for release 1.2 writes IRQ_MASK as whole values with bit 4 clear, so FAR_END never reaches ``ahb_irq`` for it, and its handler sees bits 3:0 as before. Such software should ignore IRQ_STATUS bit 4 on read and may leave it set.

Connection maps
~~~~~~~~~~~~~~~

Each map has a shadow and an active copy. The word for map x, port p and internal slot k is at

* shadow: 0x2000 + 0x800 x + 0x100 p + 4 k,
* active: 0x4000 + 0x800 x + 0x100 p + 4 k.

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 10 8 40

   * - map x
     - name
     - index
     - bits
     - reset
     - behaviour
   * - 0
     - ingress
     - input port p, internal slot k
     - 4:0
     - 0
     - ingress slot s read for k, 0 to 19
   * - 1
     - space
     - output port p, internal slot k
     - 3, 2:0
     - 0
     - bit 3 valid, bits 2:0 input port. A connection carries blocks only while bit 3 is set
   * - 2
     - egress
     - output port p, internal slot k
     - 4:0
     - 0
     - egress slot t written for k, 0 to 19

Internal slot k (0 to m - 1) is carried in calendar cycle k/2 on lane k mod 2.
A connection from ingress port i, slot s to egress port p, slot t on internal slot k needs ingress[i][k] = s, space[p][k] = {1, i} and egress[p][k] = t. Several outputs may read one ingress entry (multicast).

* A shadow write is accepted only while HOLD_GRANTED is set. Without the grant, with k of m or more, or with a value of 20 or more in the ingress or egress map, it ends with ERROR and writes nothing. The space map takes any value.
* A write to the active copy ends with ERROR. Shadow reads need no hold.
* A read waits until the calendar reaches slot k/2 and returns the entry as the lookup of that cycle sees it, so a read of the active copy returns what the datapath uses. In the cycle of a copy it still returns the old entry. The answer comes 5 to 24 core cycles after the access reaches the core, up to one round later where a realignment skips the slot, or ERROR after 44 cycles if the calendar never reaches the slot (a strobe stuck high).
* Entries with k of m or more read as 0. Unused data bits are ignored on write and read as 0.
* A core reset clears both copies.

Path OAM
~~~~~~~~

Global and client table accesses answer 5 core cycles after the access reaches the core, client state accesses 10 to 29 cycles after.

.. list-table::
   :header-rows: 1
   :widths: 22 16 8 8 8 38

   * - address
     - name
     - bits
     - reset
     - access
     - behaviour
   * - 0x8000
     - OAM_STATUS
     - 0
     - 0
     - RO
     - the clear of client state after reset has ended
   * - 0x8004
     - OAM_OVERFLOW
     - 7:0
     - 0
     - W1C
     - bit p: an event of ingress port p was deferred because its queue was full. A deferral in the cycle of a clear leaves the bit set
   * - 0x8008
     - OAM_SD_THRESHOLD
     - 8:0
     - 511
     - RW
     - SD when the BIP-8 errors of a window exceed it. 511 turns SD off
   * - 0x800C
     - OAM_SD_WINDOW
     - 4:0
     - 20
     - RW
     - SD window of 2^value rounds (13.4 ms at reset). The first window after a change can be short
   * - 0x8010
     - OAM_CV_TICK
     - 4:0
     - 10
     - RW
     - CV tick of 2^value rounds (13.1 us at reset). The first tick after a change can be short
   * - 0x8400 + 0x80 p + 4 s
     - CLIENT_TABLE
     - 5, 4:0
     - 0
     - RW
     - ingress port p, calendar slot s: bit 5 valid, bits 4:0 client 0 to 19. A slot above 19, or a valid client above 19, ends with ERROR. Used from the next lookup of the slot
   * - 0x9000 + 0x200 p + 0x10 c
     - STATE_LOW
     - 31:0
     - 0
     - RO
     - bits 31:0 of the state of client c of port p
   * - 0x9004 + 0x200 p + 0x10 c
     - STATE_HIGH
     - 31:0
     - 0
     - RO
     - bits 63:32 of that state
   * - 0x9008 + 0x200 p + 0x10 c
     - CLIENT_CONTROL
     - 31, 11:0
     - 0
     - RW
     - write: bits 11:0 CV period in ticks (0 turns the CV check off), bit 31 restarts the monitor. Read: the period
   * - other addresses in 0x8000 to 0x9FFF
     -
     -
     -
     -
     - ERROR, as are client numbers above 19 and the fourth word of a client

The state of a client, as read through STATE_LOW and STATE_HIGH:

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - meaning
   * - 11:0
     - period
     - CV period in ticks, 0 for off
   * - 20:12
     - errors
     - BIP-8 bit errors in the current SD window, saturating at 511
   * - 28:21
     - acc
     - BIP-8 accumulated since the last BIP block
   * - 29
     - armed
     - a BIP block has been seen since the clear or restart
   * - 30
     - sd
     - reported signal degrade
   * - 31
     - sf
     - reported signal fail
   * - 47:32
     - aps
     - reported APS word
   * - 61:48
     - timer
     - ticks since the last CV block, saturating at 16,383
   * - 62, 63
     - phases
     - tick and window phase last counted

A restart clears acc, armed, timer and errors and keeps sd, sf and the APS word.
A state access to a client that has no slot on a port whose every slot belongs to another client and carries no idle block, or where a realignment skips the client's visit, ends with ERROR after one round, 25 core cycles after it reaches the core.

Protection engine
~~~~~~~~~~~~~~~~~

Registers answer 6 core cycles after the access reaches the core, and a register write takes effect at the fourth rising edge of ``clk_core`` after it, so an event that sets an ENG_EVENTS bit at that edge meets a write to ENG_EVENTS. A ROW_COMMAND write answers after 7, because it checks its group's state from a flop. REQUEST_WORD reads and REQUEST_COMMAND writes wait for event slot B of the engine's frame and answer within 23 cycles.
Until the clear after a core reset has ended (ENG_STATUS bit 0), every access but a read of ENG_STATUS ends with ERROR.
Unlisted addresses in 0xA000 to 0xBFFF end with ERROR.

.. list-table::
   :header-rows: 1
   :widths: 20 16 10 10 8 36

   * - address
     - name
     - bits
     - reset
     - access
     - behaviour
   * - 0xA000
     - ENG_CONTROL
     - 0, 7:4
     - 0
     - RW
     - bit 0 sweep enable, bits 7:4 WTR_LOAD (wait-to-restore ticks, 0 releases at once)
   * - 0xA004
     - ENG_STATUS
     - 23:0
     - 0
     - RO
     - 0 clear done, 1 row command busy, 2 request access waiting, 3 step running, 13:8 last failed group, 23:16 failed steps (stops at 255)
   * - 0xA008
     - ENG_EVENTS
     - 2:0
     - 0
     - W1C
     - 0 a step failed, 1 invalid far-end APS word, 2 OAM event for a client with no member entry. A bit is kept unless a write's own data bit clears it, and an event in the cycle of its clear wins
   * - 0xA00C
     - WTR_PERIOD
     - 31:0
     - 91,552,733
     - RW
     - wait-to-restore tick of (value + 1) x 1024 core cycles, one minute at reset. Must exceed two sweeps
   * - 0xA010
     - ROW_COMMAND
     - 8, 5:0
     - 0
     - RW
     - write: bits 5:0 group, bit 8 set writes ROW_DATA into the group's row, clear reads the row into ROW_DATA. Read: bit 0 busy, bits 13:8 group
   * - 0xA014
     - REQUEST_COMMAND
     - 17:16, 11:8, 5:0
     - 0
     - RW
     - bits 5:0 group, 11:8 source, 17:16 value. Sources 0 to 13 (member source + 1): 0 none, 1 EXER, 2 MS, 3 FS. Source 14: bit 16 lockout. Source 15 ends with ERROR. Read: the last command
   * - 0xA018
     - FAIL_LOW
     - 31:0
     - 0
     - W1C
     - fail bits of groups 0 to 31
   * - 0xA01C
     - FAIL_HIGH
     - 31:0
     - 0
     - W1C
     - fail bits of groups 32 to 63
   * - 0xA020 + 4 i
     - ROW_DATA
     - 31:0
     - undefined
     - RW
     - row bits 32i+31 to 32i, i = 0 to 7
   * - 0xA040
     - CV_PERIOD
     - 7:0
     - 1
     - RW
     - multiframes between CV blocks on outgoing protection paths, 0 acting as 1. After a change, the first CV block comes within the longer of the two periods, and then every new period
   * - 0xA100 + 4 g
     - GROUP_STATE
     - 23:0
     - 0
     - RO
     - group g: 15:0 APS word sent, 16 selected, 17 pending, 21:18 pending bridge, 22 pending selector, 23 fail. Bits 22:18 are meaningful only while bit 17 is 1, and keep their last values after the patch is committed
   * - 0xA400 + 16 g + 4 w
     - REQUEST_WORD
     - 31:0
     - 0
     - RO
     - request word w of group g, byte b for source 4w + b
   * - 0xA800 + 0x80 p + 4 c
     - MEMBER_MAP
     - 16, 11:8, 5:0
     - 0 (bit 16)
     - RW
     - ingress port p, client c (0 to 19): bit 16 valid, 11:8 source, 5:0 group. c above 19 ends with ERROR. A core reset clears bit 16 only. Bits 11:8 and 5:0 keep their values, which are undefined at power-up
   * - 0xAC00 + 0x80 q + 4 t
     - PROT_SLOT
     - 16, 5:0
     - 0
     - RW
     - egress port q, slot t (0 to 19): bit 16 valid, 5:0 group of the outgoing protection path. t above 19 ends with ERROR

The group row (256 bits, written through ROW_DATA and ROW_COMMAND):

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - bits
     - field
     - meaning
   * - 16i+15 to 16i
     - member i+1, i = 0 to 13
     - 2:0 local port, 7:3 local client, 10:8 working port, 15:11 working client
   * - 226:224
     - protection port
     -
   * - 231:227
     - protection client
     - client number of the protection path at its ingress port
   * - 235:232
     - member count N
     - members 1 to N take part, 0 turns the group off. A group with N = 0 makes no step, but its words are still arbitrated, and a far-end switching request sets ENG_EVENTS bit 1
   * - 239:236
     - wait-to-restore timer
     - state, written as 0
   * - 254:240
     - last request, last target, tick epoch
     - state, written as 0
   * - 255
     - zero
     -

A row write replaces the whole row, so software writes the state fields as 0.

The request bytes (REQUEST_WORD):

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - source
     - bits
   * - 0 to 13, member source + 1
     - 0 SD, 1 SF (from path OAM), 3:2 command (0 none, 1 EXER, 2 MS, 3 FS)
   * - 14, protection path
     - 0 SD-P, 1 SF-P (from path OAM), 2 lockout, 7:4 far end's bridged member
   * - 15, far end
     - APS byte 2 as received

Software keeps MEMBER_MAP consistent with the rows. The working path of member i is source i - 1, and the protection path is source 14.
It changes PROT_SLOT and MEMBER_MAP entries of a group only while the group has no bridge, selector or pending state. The hardware does not check this.

Where requests meet
-------------------

Datapath and maps
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - two internal slots on one egress slot in one round
     - the egress slot carries the block of the higher internal slot. Within one cycle lane 1 wins, and a later cycle overwrites an earlier one. This is the intended outcome of a make-before-break move, where both carry the same block
   * - AHB shadow write against an engine patch
     - they never meet. A shadow write needs the granted hold, the hold is granted only while no step runs, and no step starts while a hold is requested or granted. A hold request waits for a running step to end
   * - commit request against the sample
     - a request whose write reaches the core by the second-to-last cycle of a multiframe (calendar slot 18 of its last round) is sampled at the next multiframe start, because the write arrives at the maps unit a cycle later. One that reaches the core in the last cycle or later waits for the following multiframe. An engine request must be raised by the last cycle. COMMIT_ARMED and COMMIT_COUNT show which
   * - commit request while the hold is granted
     - pending until the hold is released, then sampled at the next multiframe start
   * - CONTROL write of HOLD = 1 and COMMIT = 1
     - the request is sampled at the first multiframe start without a granted hold, which can come before the grant
   * - commit request while a commit is armed
     - stays pending and is sampled at the next multiframe start
   * - hold released without COMMIT
     - the edit stays in the shadow, and the next commit from software or the engine publishes it
   * - commit due while an engine step runs
     - waits for the next multiframe start, so no half patch is published
   * - hold request or engine step between a commit's sample and its copy, or in the sample cycle
     - no step starts until the copy has been made. The hold is granted 21 cycles after the sample, one cycle after the first lookup of the new maps
   * - hold request while an engine step runs
     - granted in the cycle after the step ends
   * - software and engine commit requests before one sample
     - one commit carries both
   * - map read in the cycle of a copy
     - returns the old active entry
   * - interrupt event and its W1C in one cycle
     - the event wins and the bit stays set

Path OAM
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - event of a port whose queue of 4 is full, even with a pop in the same cycle
     - refused and retried at the client's next visit, with the port's OAM_OVERFLOW bit set, and IRQ_STATUS bit 3 when the port's OAM_OVERFLOW bit sets. SF is retried at every visit, SD from the next window, an APS change at the next APS block. A condition that ends before the retry is not reported
   * - software state access and a block of the same client
     - taken within the same visit, the access first and the block after it
   * - visits of one client in consecutive slots or up to four apart
     - as if made one after the other
   * - client table write and a lookup of that slot in one cycle
     - the lookup uses the old entry

Protection engine
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - OAM event and the sweep's read of the same request word
     - the visit sees the word before or after the event, by the frame's phase. The event is never lost and is seen by the next visit at the latest
   * - two OAM events, or an event and a software command, on one word
     - applied in turn, each as a whole read-modify-write. Both survive
   * - software command and an OAM event for the same event slot
     - the OAM event goes first, and software waits at most one further frame of 8 cycles
   * - row write to a group between its sweep read and write-back, or in a step
     - waits until the write-back or step is over, then replaces the row. No step starts for a group whose row write waits
   * - row write to a group that has a bridge, a selector, a pending state or a running step
     - ERROR, nothing written
   * - row command or ROW_DATA write while a row command is busy
     - ERROR
   * - step start and commit sample in one cycle
     - the step waits for the group's next visit
   * - failed step
     - the shadow, the APS word and the bridged member stay as they were. ENG_EVENTS bit 0, the group's fail bit and IRQ_STATUS bit 2 are set
   * - ENG_EVENTS write and an engine event (failed step, invalid far-end word, OAM event without a member entry) in one cycle
     - the event's bit is set whatever the written data. Bits that the data clears and no event sets are cleared, the others are kept. An invalid far-end word also sets FAR_END one cycle later
   * - higher request while a patch waits for its commit
     - the next step starts from the pending patch and removes it in the same step that writes the new one

Resets
~~~~~~

The pins need to be low for 640 ps, alone or together, and can be released in either order. Both clocks must run during a reset.
Inside, the core reset lasts 2.64 to 5.28 ns after ``rst_core_n`` rises. The fabric reset ends on the second or third rising edge of ``clk_fab`` after ``rst_fab_n`` rises, by the phase of the two clocks, since the fabric side waits for the core's copy of the fabric reset (two core cycles) and then for its own two synchronizer stages. A master that shares the reset starts its first transfer after the third edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - access
     - outcome
   * - core access while the core is in reset, or waiting for the core when its reset is asserted
     - ERROR from the second rising edge of ``clk_fab`` after ``rst_core_n`` falls. An access that the core answered in time for the first edge ends OKAY with its reply. A write that was waiting may have taken effect, but the reset clears its target. Nothing is replayed after release
   * - fabric register access during a core reset
     - completes normally
   * - access in the first fabric cycle after ``rst_core_n`` rises
     - ERROR, because FAB_STATUS bit 0 is still 1 when the slave decodes it. Software waits for FAB_STATUS bit 0 = 0
   * - access after FAB_STATUS bit 0 falls
     - completes once. Control and map registers behave normally from then on
   * - client state access within 128 core cycles after the core reset ends
     - ERROR, while the OAM RAMs are cleared. OAM_STATUS bit 0 shows the end
   * - engine access within 256 core cycles after the core reset ends
     - ERROR, except a read of ENG_STATUS, while the engine's RAMs are cleared. ENG_STATUS bit 0 shows the end
   * - transfer while ``rst_fab_n`` is low
     - ignored. The master presents only IDLE during the bus reset
   * - fabric reset during a core access
     - the core completes the access and its reply is dropped. A write cut this way may have taken effect. No later access gets its reply
   * - transfer whose address phase ends on the first or second rising edge of ``clk_fab`` after ``rst_fab_n`` rises
     - ignored, and ends OKAY with no effect, because the slave is still in reset and AHB-Lite has HREADYOUT high during reset
   * - transfer whose address phase ends on the third edge
     - ignored or completed once, by the phase of the two clocks
   * - transfer whose address phase ends on the fourth edge or later (the first cycle after the fabric reset has surely ended)
     - completes once
   * - ingress blocks during a core reset
     - discarded. The egress sends the idle block from the cycle after the reset is first seen until connections are committed, and OAM blocks only in slots that PROT_SLOT marks again after release, from the first multiframe start after release
