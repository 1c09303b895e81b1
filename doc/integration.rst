Purine-PSW integration notes
============================

Purine-PSW is one of the four switching slices of the metro slicing switch chip.
Each slice is a flat hard block with 42 SRAM macros, a balanced clock tree of its own from the ``clk_core`` pin, and a small tree on ``clk_fab``.
The section shims abut it on the west (ingress) and on the east (egress), and configuration, the multiframe strobe, the clocks and the resets come in from the south.
What the ports carry and the registers are specified in the interface (Purine-PSW interface), and the design in the plan (Purine-PSW plan).

Outline and pins
----------------

The die is 200.88 x 278.64 um, with a core of 196.56 x 274.32 um and a margin of 2.16 um.
The outline and the pin regions have been held since the RTL freeze: the floorplan script states them as numbers and stops on a netlist that no longer fits, so a new synthesis or an ECO keeps them.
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

Band p of the west and east edges runs from y = 2.16 + 34.29 p to 36.45 + 34.29 p um, and its 66 pins keep 0.5 um clear of both ends.
The south pins other than the clock lie between x = 6.16 and 83.38 um, and ``clk_core`` is at x = 100.42 um.
The bands follow the data flow inside, so each port's shim faces its own buffers and banks.
A shim that serves port p should abut the block over band p.

Port timing
-----------

Each budget below is the share of the period that the logic outside takes: the sender's share for an input, the receiver's for an output.
Budgets are counted from the mean clock arrival at the block's registers, not from the edge at the clock pin, so the neighbours' clocks must reach their registers at the same time (section Clocks).
Hold is checked with an external delay of 0, so data from outside must not change before that clock edge.
Inside the block, the ECO stage keeps 10 ps of hold slack on the extracted wires (+10.0 ps worst at FF in flow run run39), since the chip's flat timing reads hold inside a block a few ps worse than the block alone.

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

The port slack that the chip sees is not fixed from one layout of the block to the next.
The budgets count from a reference register near the mean clock arrival, and that register's arrival moves with the tree: by about a ps with the wires of a metal-only fix, and by several ps between layouts (two registers picked from one layout of flow run run12 were 7.3 ps apart).
A later arrival takes that much setup slack from every input and hold slack from every output, and gives it to the others.
In flow run run39 the tightest groups are hold on the AHB-Lite inputs (10.5 ps at FF), hold on the scan inputs (15.3 ps) and on ``ing_block`` (17.0 ps), and setup on the scan inputs and outputs in the functional mode (28.3 and 39.2 ps at SS). Every other group keeps more than 30 ps.
The chip should therefore count on each group's margin less a few ps, and should time its own side of the AHB-Lite and scan inputs for hold with that in mind.
``make port_slack`` gives these figures for any build, and each release's run records list them.

Clocks
------

``clk_core`` (640 ps) drives one balanced tree from its pin to every flop and to the 82 clock pins of the 42 memories (a register file has a read and a write clock).
The specification caps insertion at 380 ps, so that the block matches the shims on the same chip tree, and skew at 60 ps, counted with each memory's internal clock arrival.
The tree feeds each memory clock pin early by the internal arrival stated for its type, so that the memory's effective arrival, pin arrival plus internal arrival, lines up with the flops.

The figures below are from the clock report (``make clock_report``) of flow run run39, with extracted wires and the 5% OCV derate of the constraints.
Each arrival is midway between early and late, so the derate does not count as skew, and counts from an edge at the clock port through the BUFx4 driver of the port budgets.
The tree is the same in both modes, and func and shift give the same figures.
Figures at the memories are estimates, because the kit gives the memories a typical view only (section Known limits).

.. list-table:: ``clk_core`` insertion by group, func and shift, run39
   :header-rows: 1
   :widths: 8 24 9 11 12 12 12 12

   * - corner
     - group
     - clock pins
     - internal arrival (ps)
     - earliest (ps)
     - mean (ps)
     - latest (ps)
     - skew (ps)
   * - SS
     - flops
     - 36,929
     - 0
     - 280.9
     - 297.7
     - 324.9
     - 44.1
   * - SS
     - ``fakeregfile_64x64``
     - 64
     - 40
     - 247.4
     - 256.2
     - 289.0
     - 41.6
   * - SS
     - ``fakeregfile_128x64``
     - 16
     - 45
     - 246.4
     - 258.8
     - 287.6
     - 41.2
   * - SS
     - ``fakeram7_64x256``
     - 1
     - 70
     - 231.1
     - 231.1
     - 231.1
     - 0.0
   * - SS
     - ``fakeram7_256x32``
     - 1
     - 50
     - 239.2
     - 239.2
     - 239.2
     - 0.0
   * - TT
     - flops
     - 36,929
     - 0
     - 209.6
     - 223.6
     - 244.0
     - 34.3
   * - TT
     - ``fakeregfile_64x64``
     - 64
     - 40
     - 181.5
     - 190.1
     - 213.8
     - 32.3
   * - TT
     - ``fakeregfile_128x64``
     - 16
     - 45
     - 186.2
     - 193.6
     - 212.2
     - 26.0
   * - TT
     - ``fakeram7_64x256``
     - 1
     - 70
     - 172.5
     - 172.5
     - 172.5
     - 0.0
   * - TT
     - ``fakeram7_256x32``
     - 1
     - 50
     - 179.7
     - 179.7
     - 179.7
     - 0.0
   * - FF
     - flops
     - 36,929
     - 0
     - 169.8
     - 182.4
     - 199.1
     - 29.3
   * - FF
     - ``fakeregfile_64x64``
     - 64
     - 40
     - 144.9
     - 153.4
     - 171.7
     - 26.9
   * - FF
     - ``fakeregfile_128x64``
     - 16
     - 45
     - 150.3
     - 157.3
     - 169.9
     - 19.6
   * - FF
     - ``fakeram7_64x256``
     - 1
     - 70
     - 139.6
     - 139.6
     - 139.6
     - 0.0
   * - FF
     - ``fakeram7_256x32``
     - 1
     - 50
     - 146.7
     - 146.7
     - 146.7
     - 0.0

Over all groups the block gives:

.. list-table:: ``clk_core`` insertion and skew of the block, run39
   :header-rows: 1
   :widths: 16 28 32 24

   * - corner
     - insertion, latest pin (ps)
     - effective arrival (ps)
     - skew (ps)
   * - SS
     - 324.9
     - 280.9 to 332.6
     - 51.7
   * - TT
     - 244.0
     - 209.6 to 257.2
     - 47.5
   * - FF
     - 199.1
     - 169.8 to 214.9
     - 45.1

The earliest effective arrival is a flop at every corner, and the latest is a ``fakeregfile_128x64`` at every corner.
Hold between the memories and their neighbouring flops is closest at FF:

.. list-table:: Worst hold slack beside the memories, func and shift, run39 (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - memory type
     - into, SS
     - into, TT
     - into, FF
     - out of, SS
     - out of, TT
     - out of, FF
   * - ``fakeregfile_64x64``
     - 63.0
     - 32.6
     - 13.4
     - 91.5
     - 112.6
     - 123.0
   * - ``fakeregfile_128x64``
     - 70.9
     - 36.9
     - 15.6
     - 100.7
     - 118.2
     - 129.6
   * - ``fakeram7_64x256``
     - 100.4
     - 55.8
     - 30.3
     - 77.6
     - 102.4
     - 116.8
   * - ``fakeram7_256x32``
     - 96.0
     - 51.0
     - 23.9
     - 97.4
     - 121.0
     - 133.3

Behind 2,151 clock gates lie 20,566 of the flops (plan, section Clock gating).
Each gate drives its flops directly or through one buffer, and the tree balances the gated flops with the free ones, so the flops' figures above include them.
The gates' own clock pins and the delay from each gate to its flops are:

.. list-table:: Clock gates of ``clk_core``, func and shift, run39
   :header-rows: 1
   :widths: 10 30 12 12 12 12 12

   * - corner
     - group
     - pins
     - earliest (ps)
     - mean (ps)
     - latest (ps)
     - spread (ps)
   * - SS
     - gate clock pins
     - 2,151
     - 224.8
     - 265.5
     - 302.5
     - 77.7
   * - SS
     - gate to flop
     - 20,566
     - 15.9
     - 31.8
     - 80.6
     - 64.7
   * - TT
     - gate clock pins
     - 2,151
     - 169.1
     - 200.2
     - 227.7
     - 58.6
   * - TT
     - gate to flop
     - 20,566
     - 11.3
     - 22.7
     - 58.2
     - 46.8
   * - FF
     - gate clock pins
     - 2,151
     - 138.7
     - 164.1
     - 186.3
     - 47.6
   * - FF
     - gate to flop
     - 20,566
     - 8.7
     - 17.5
     - 45.7
     - 37.1

A gate's enable is timed as a setup and hold check at the gate, in both modes at SS and FF.

``clk_fab`` (2.0 ns) is asynchronous to ``clk_core``. Its own small tree reaches the 99 flops of the AHB-Lite slave, the fabric side of the crossing and the fabric reset synchronizers, three spare flops, and no memory. The specification sets no limit on it.

.. list-table:: ``clk_fab`` insertion and skew, func and shift, run39
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - corner
     - flops
     - earliest (ps)
     - mean (ps)
     - latest (ps)
     - skew (ps)
   * - SS
     - 102
     - 69.1
     - 70.2
     - 71.6
     - 2.5
   * - TT
     - 102
     - 51.7
     - 52.5
     - 53.7
     - 2.0
   * - FF
     - 102
     - 41.4
     - 42.4
     - 43.4
     - 2.1

The timing views state the ``clk_core`` latency from an ideal edge at the port, since the chip tree drives the pin, with the early arrival at the earliest pin and the late arrival at the latest.
Unlike the clock report above, no driver stands on the port, and the earliest pin takes the early derate and the latest the late one.
The earliest pin is a memory clock pin, the engine's group memory. The Liberty models carry the latency as clock tree path arcs by input slew, so the chip tree can take the pin as one sink.

.. list-table:: ``clk_core`` root-to-pin latency in the timing views of run39, rising edge (falling in brackets)
   :header-rows: 1
   :widths: 30 35 35

   * - corner
     - earliest pin (ps)
     - latest pin (ps)
   * - SS
     - 192.9 (199.6)
     - 323.6 (338.9)
   * - TT
     - 147.0 (152.4)
     - 246.3 (258.2)
   * - FF
     - 121.2 (125.9)
     - 203.5 (213.1)

Both clocks must run whenever a reset pin is low. In scan shift both run at 10 ns.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are active low. They assert asynchronously, and each is released through synchronizers in both clock domains.

* Each pin must be low for at least 640 ps, alone or together with the other. The release order is free.
* The fabric reset ends on the second or third rising edge of ``clk_fab`` after ``rst_fab_n`` rises, by the phase of the two clocks. The AHB-Lite master that shares ``rst_fab_n`` must present IDLE while it is low and start its first transfer after the third edge.
* A fabric reset alone leaves traffic, maps, path OAM and the engine running. A core reset alone leaves the fabric registers readable.
* Release is timed from each pin to its synchronizers by a maximum delay with no hold check. It counts the pin's budget (320 ps for ``rst_core_n``, 1.0 ns for ``rst_fab_n``) from the registers' mean clock arrival and takes no latency at the capture, so the wire inside gets one core period less that arrival: about 310 ps from ``rst_core_n`` and 570 ps from ``rst_fab_n`` at SS, and run39 keeps 145.6 ps of slack on the tighter one. The timing models can't state such a bound (section Known limits), so the chip must time the release up to the pins, within these budgets.

After a core reset, software brings the block up in this order:

#. Wait for FAB_STATUS bit 0 to read 0. Core accesses end with ERROR until then.
#. Wait for OAM_STATUS bit 0 and ENG_STATUS bit 0 to read 1, which shows that path OAM and the engine have cleared their memories. Until then client state and engine accesses end with ERROR.
#. Load the client tables, the engine's rows, member map and ``PROT_SLOT``, enable the sweep, write the shadow maps under the hold and commit. The egress ports send idle blocks until that commit takes effect.
#. Clear IRQ_STATUS bit 1 once the strobe is on time. Every multiframe start without its strobe sets it, from the first start after the core reset.

Supply
------

VDD and VSS come in on vertical M9 straps that run over the whole height of the block, and the chip grid connects to them there.
M8 and M9 carry only the supply, and every signal stays on M1 to M7.
The block is placed so that the chip's 43.2 um bump grid is centred on it, with VDD and VSS alternating as on a checkerboard. That gives it 18 VDD and 17 VSS bumps of 16 um, and each feeds every M9 strap of its own net that lies wholly under its pad.
With those bumps as the sources, sign-off reads a worst static drop of 1.12% (7.9 mV) at the workload's 123.4 mW in signoff11 (1.29% in releases 1.0 and 1.1).

The block takes the whole static IR-drop limit of the specification (2% per rail), measured from its M9 straps.
The chip grid's own drop above the straps adds to it, so the two levels have to share the limit out between them.

Hand-off views
--------------

``make views`` writes the hand-off views of the routed database into one folder, ``build/psw/views``.
They are built, not kept in the repository. The release's are those of flow run run39.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - content
   * - ``psw.gds``
     - the routed block merged with the kit's cell layouts. The kit has no layout for the memories, so they stay empty cells of their own names, for the chip to fill
   * - ``psw.lef``
     - the abstract: outline, pins, supply straps and the blockage of every layer in use
   * - ``psw_slow.lib``, ``psw_typ.lib``, ``psw_fast.lib``
     - timing models of the routed netlist with its parasitics at SS, TT and FF, each written in a session that holds its corner alone, from the functional constraints without their input drivers so that the chip counts its own
   * - ``psw_slow.latency.rpt`` and the like
     - the ``clk_core`` root-to-pin latency at each corner, from an ideal edge at the port
   * - ``psw.v``
     - the routed gate netlist, scan chains included
   * - ``psw.spef``
     - parasitics extracted from the final layout
   * - ``psw_func.sdc``, ``psw_shift.sdc``
     - each mode's constraints as the final stage applies them, written out whole, so that they source no other file. The port budgets name a reference register of the block, so they serve the block's own timing
   * - ``MANIFEST``
     - each file with its size and SHA-256, the commit and the flow run

Two checks run on the views, and each fails on a bad input of its own from tests/cases:

* Both SDC files are read back on the netlist alone, with the cells at TT, and must source nothing, read without error, match an object with every query and define both clocks.
* ``make abstract_check`` times the abstract LEF and the model of each corner as a black box in a small wrapper, with the functional constraints' budgets, and compares it port group by port group with the flat routed netlist and its SPEF at SS and FF. The worst input-to-register and register-to-output setup and hold slack of each group, and the earliest and latest ``clk_core`` and ``clk_fab`` latency, must agree within 5 ps. That tolerance covers the lumped load that the clock port's driver sees in the wrapper against the extracted port net (1.4 to 1.9 ps) and the models' interpolation between table points (up to about 2 ps). In run39 the largest difference is 2.5 ps (scan inputs, hold at SS). The reset pins are timed in both but not compared (section Known limits).

Scan
----

The block has full scan with 17 chains, ``scan_in[i]`` to ``scan_out[i]``, shifted at 10 ns (100 MHz) on both clocks with ``scan_en`` high.
Chains 0 to 15 are on ``clk_core`` and chain 16 on ``clk_fab``. They are stitched by location and cut to equal lengths: 2,307 or 2,308 flops on each core chain and 98 on the fabric chain in run39, the spare flops included.
The kit's scan flop has only an inverting output, so chains 0, 5, 10 and 16 give their input inverted and the others as sent.

* ``scan_en`` high selects the scan input of every flop and opens every clock gate (240 ICGs, whose SE pin is ``scan_en``). It is held low in functional mode.
* Of the 36,710 flops, the 10 of the five reset synchronizers are not on a chain, since the kit's scan flop has no asynchronous reset. Both reset pins are held high during scan test, because a low pin resets its domain in every capture cycle.
* In the RTL the scan outputs are tied low. The chains exist only in the netlist.
* ``make scan_flush`` shifts a stream through every chain of the routed netlist and checks each ``scan_out`` against the chain length and inversion traced from the netlist. All 17 chains pass in run39, with every clock gate's test enable on ``scan_en`` and every spare flop in its chain.

Spare cells and metal-only fixes
--------------------------------

The base layers hold 321 islands of spare cells, named ``spare_rRR_cCC_KIND`` (plan, section Spare cells).
Their inputs are tied within the island and their outputs are open, and their 321 flops are sinks of the running clock and sit in the scan chains, so they change nothing at the ports and draw about 1.0 mW of the workload power.
A functional fix after the base layers are committed is made in metal alone by the ECO stage (the note Metal-only ECOs), which keeps every other net's wires, and is judged by a sign-off configuration of its own.
The block's abstract and timing views are then written again from the fixed database, and the chip must take the new ones.
A fix that changes metal near the clock tree can move the port budgets' reference register by about a ps, so the chip should expect the port slack of a fixed block to move by that much.
A fix's own sign-off keeps every limit of the block with a setup goal of +10 ps inside the block, where the release holds +30 ps, because a fix spends the margin that the control paths keep for it. The chip should expect setup inside a fixed block to be that much closer to zero on the fix's own path.

Release 1.2.1 is such a fix on the base layers of release 1.2 (run40 on run39). Its views replace those of 1.2, and their manifest names each view that differs. The outline, pins, LEF pin shapes and ports are the same, the timing figures of this note hold for it within 0.1 ps, every port group's slack moved by 0.08 ps or less (run record eco_fix1), and the worst hold inside the block is +8.7 ps at FF, on the fix's own path. ``ahb_irq`` also rises for FAR_END once software sets IRQ_MASK bit 4.

Release 1.3
-----------

Release 1.3 is laid out again from the RTL of 1.2.1 (run43, and run44 from a clean clone with the same final DEF). Its outline, die, rows, pin shapes and memory places equal those of 1.2, which ``make footprint`` checks against a reference written from 1.2's abstract, so the chip's floorplan and pin plan stay.
Every other view is new, and the manifest of its hand-off folder names each view that differs from 1.2.1's. The tables of this note are of run39 and are not repeated for 1.3: its insertion at SS, TT and FF is 322.3, 241.8 and 198.4 ps and its skew with the memories' internal arrivals 46.3, 45.7 and 47.3 ps (make clock_report), and the latency reports of the hand-off give the figures that the chip tree balances to.

* Both modes' SDC now limit the transition on clock paths to 60 ps. The block meets it at every tree pin at SS, TT and FF (worst 49.7 ps at SS, run record clock_slew2), and the chip's tree should bring ``clk_core`` and ``clk_fab`` to the pins within it. From the constraints' BUFx4 driving cell the root pin reads 45.1 ps at SS.
* Setup inside the block has at least +30 ps at SS at sign-off, and the control classes at least +55 ps in the flow's own extraction (run record paths3), so that a later metal-only fix in series on a control path still meets. The worst hold inside the block stays near the flow's 10 ps margin (+8.5 ps at FF in sign-off's extraction, into a memory's write address).
* Every spare cell is free again, in the islands of 1.2.

Release 1.4
-----------

Release 1.4 mends nine faults of 1.3 in the RTL and is laid out again from synthesis (run50, and the clean-clone CI runs with the same final DEF). It is signed off (run record signoff20), and its views come from ``make views`` on run50. The outline, die, rows, pin shapes and memory places are those of 1.2 and 1.3.
Its insertion at SS, TT and FF is 329.5, 262.0 and 224.3 ps and its skew with the memories' internal arrivals 44.1, 48.9 and 52.4 ps (make clock_report on run50), and the latency reports of the hand-off give the figures that the chip tree balances to.

* FAB_STATUS bit 0 and the slave's view of the core reset follow the pin one ``clk_fab`` edge later than in 1.3, since the crossing now takes the core reset's copy through one fabric flop. A core access decoded in the fabric cycle after ``rst_core_n`` falls ends ERROR in 4 cycles, and one that the core answered in time for the first fabric edge after the fall ends OKAY with its reply.
* A core reset usually sets IRQ_STATUS bit 1 (STROBE_MISSING), which software clears after bring-up.
* Setup inside the block has at least +30 ps at SS at sign-off and the control classes at least +55 ps in the flow's own extraction, as in 1.3. The worst hold inside the block is +9.3 ps at FF in sign-off's extraction, into a shadow map flop's scan input.

Known limits
------------

* The kit gives the memories a typical timing view only. We use it at SS and FF with a 10% derate, so every figure that passes through a memory is an estimate: the Liberty arcs that start or end at a memory, setup and hold at the memory pins, and the latency and skew counted with the memories' internal clock arrivals. The internal arrivals (40 ps for ``fakeregfile_64x64``, 45 ps for ``fakeregfile_128x64``, 70 ps for ``fakeram7_64x256`` and 50 ps for ``fakeram7_256x32``) are the figures that the tree was balanced to. When real memory views exist, the chip must time again every path into and out of the memories at SS and FF (the tightest is +13.4 ps of hold into a ``fakeregfile_64x64`` at FF in run39), check the internal arrivals against the ones above, and take the block's timing models anew from the routed netlist.
* The reset pins are bounded by a maximum delay that counts no latency at the capture. A timing model can't state that: its arcs end at the synchronizers' clock with the latency inside, so the SS model of run39 reads 371.9 ps of slack from the reset pins where the flat block reads 145.6 ps. The chip must keep the release within the budgets of section Resets.
* The block's own output slack includes reconvergence credit between each output register and the register that the budgets count from, since both hang on the block's tree (up to 27 ps on ``egr_block`` at SS in run19). The models leave that credit out, as a chip path gets none, and the abstract check compares them with the flat block without it.
* The SDC files of the hand-off name a reference register inside the block for the port budgets, so a chip SDC takes the budgets from the port timing table above, not from these files.
