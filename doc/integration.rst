Purine-PSW integration notes
============================

Purine-PSW is one of the four switching slices of the metro slicing switch chip.
Each slice is a flat hard block with 42 SRAM macros, a balanced clock tree of its own from the ``clk_core`` pin, and a small tree on ``clk_fab``.
The section shims abut it on the west (ingress) and on the east (egress), and configuration, the multiframe strobe, the clocks and the resets come in from the south.
What the ports carry and the registers are specified in the interface (Purine-PSW interface), and the design in the plan (Purine-PSW plan).

Outline and pins
----------------

The views of flow run run11 (commit 7ec04bd) give a die of 200.88 x 278.64 um.
Pins sit on the die edge, on M4 on the west and east edges and on M5 on the south and north edges.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - pins
     - edge
     - placement
   * - ``ing_block``
     - west
     - the 66 bits of port p in band p, one eighth of the height, port 0 at the south
   * - ``egr_block``
     - east
     - the 66 bits of port p in band p, as on the west edge
   * - ``clk_core``
     - south
     - centre of the edge
   * - ``ahb_*``, ``mf_strobe``, ``clk_fab``, ``rst_core_n``, ``rst_fab_n``
     - south
     - west of the engine's two memories, which sit at the centre of the south edge
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - anywhere along the edge

The bands follow the data flow inside, so each port's shim faces its own buffers and banks.
A shim that serves port p should abut the block over band p.

Port timing
-----------

Each budget below is the share of the period that the logic outside takes: the sender's share for an input, the receiver's for an output.
Budgets are counted from the mean clock arrival at the block's registers, not from the edge at the clock pin, so the neighbours' clocks must reach their registers at the same time (section Clocks).
Hold is checked with an external delay of 0, so data from outside must not change before that clock edge.
Inside the block, hold is repaired with 10 ps in hand (+7.9 ps worst at FF in flow run run11), since the chip's flat timing reads hold inside a block a few ps worse than the block alone.

.. list-table::
   :header-rows: 1
   :widths: 34 12 20 34

   * - ports
     - clock
     - budget
     - note
   * - ``ing_block``
     - ``clk_core``
     - input 224 ps
     - the section shims abut
   * - ``egr_block``
     - ``clk_core``
     - output 256 ps
     -
   * - ``mf_strobe``
     - ``clk_core``
     - input 288 ps
     - from chip timing
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hready``
     - ``clk_fab``
     - input 1.0 ns
     -
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq``
     - ``clk_fab``
     - output 1.1 ns
     -
   * - ``rst_core_n``
     - ``clk_core``
     - input 320 ps
     - release only, the wire inside is bounded to one more core period
   * - ``rst_fab_n``
     - ``clk_fab``
     - input 1.0 ns
     - as ``rst_core_n``
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_core``
     - 320 ps
     - in functional mode. In shift, 2.0 ns of the 10 ns period
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``clk_fab``
     - 1.0 ns
     - as above

The budgets assume a BUFx4 driver on every input, 5 fF on every output and 10 fF on the AHB-Lite outputs.
Every input meets a register after at most a few gates, and every output comes straight from a register, so the block's own share of each path is mostly wire.

Clocks
------

``clk_core`` (640 ps) drives one balanced tree from its pin to every flop and to the clock pins of all 42 memories.
The specification caps insertion at 380 ps so that the block matches the shims on the same chip tree.
The timing views state the latency from the root port to the clock pins:

.. list-table:: ``clk_core`` root-to-pin latency, rising edge
   :header-rows: 1
   :widths: 30 35 35

   * - corner
     - earliest pin (ps)
     - latest pin (ps)
   * - SS
     - 241.3
     - 349.9
   * - TT
     - 176.7
     - 261.3
   * - FF
     - 140.1
     - 212.0

These are figures of flow run run11 (commit 7ec04bd), with the 5% OCV derate (early on the earliest pin, late on the latest).
The earliest pins are memory clock pins, which the tree feeds early by each memory type's internal clock arrival (plan, section Clocking).
The Liberty models carry the latency as clock tree path arcs by input slew, so the chip tree can take the pin as one sink.

``clk_fab`` (2.0 ns) is asynchronous to ``clk_core`` and has its own small tree for the AHB-Lite slave, the fabric side of the crossing and the reset synchronizers.
The views state no latency for it.
Both clocks must run whenever a reset pin is low. In scan shift both run at 10 ns.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are active low. They assert asynchronously, and each is released through synchronizers in both clock domains.

* Each pin must be low for at least 640 ps, alone or together with the other. The release order is free.
* The fabric reset ends on the second or third rising edge of ``clk_fab`` after ``rst_fab_n`` rises, by the phase of the two clocks. The AHB-Lite master that shares ``rst_fab_n`` must present IDLE while it is low and start its first transfer after the third edge.
* A fabric reset alone leaves traffic, maps, path OAM and the engine running. A core reset alone leaves the fabric registers readable.

After a core reset, software brings the block up in this order:

#. Wait for FAB_STATUS bit 0 to read 0. Core accesses end with ERROR until then.
#. Wait for OAM_STATUS bit 0 and ENG_STATUS bit 0 to read 1, which shows that path OAM and the engine have cleared their memories. Until then client state and engine accesses end with ERROR.
#. Load the client tables, the engine's rows, member map and ``PROT_SLOT``, enable the sweep, write the shadow maps under the hold and commit. The egress ports send idle blocks until that commit takes effect.

Supply
------

VDD and VSS come in on vertical M9 straps that run over the whole height of the block, and the chip grid connects to them there.
M8 and M9 carry only the supply, and every signal stays on M1 to M7.
The bump pitch and pads are stated in the plan, section Power.

The block takes the whole static IR-drop limit of the specification (2% per rail), measured from its M9 straps.
The chip grid's own drop above the straps adds to it, so the two levels have to share the limit out between them.

Hand-off views
--------------

``make views`` writes the hand-off views from the routed database:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - the routed block merged with the kit's cell layouts. The kit has no layout for the memories, so they stay empty cells of their own names, for the chip to fill
   * - abstract LEF
     - outline, pins, supply straps and the blockage of every layer in use
   * - Liberty, SS, TT and FF
     - timing models of the routed netlist with its parasitics, one corner each, written from the functional constraints without their input drivers so that the chip counts its own. A report of the ``clk_core`` latency stands beside each
   * - netlist
     - the routed gate netlist, scan chains included
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - the functional constraints as the final stage applies them

The kit gives the memories a typical timing view only.
We use it at both corners with a 10% derate, so every figure that passes through a memory is an estimate: the Liberty arcs that start or end at a memory, setup and hold at the memory pins, and the latency and skew counted with the memories' internal clock arrivals.

Scan
----

The block has full scan with 17 chains, ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 15 are on ``clk_core`` and chain 16 on ``clk_fab``. They are stitched by location and cut to equal lengths, which gave 2,287 or 2,288 flops on each core chain and 95 on the fabric chain in the flow run at commit 387281c.

* ``scan_en`` high selects the scan input of every flop and opens every clock gate. It is held low in functional mode.
* The flops of the reset synchronizers are not scan flops, since the kit's scan flop has no asynchronous reset. Both reset pins are held high during scan test, because a low pin resets its domain in every capture cycle.
* In the RTL the scan outputs are tied low. The chains exist only in the netlist.
