clock_slew1: clock slew at the registers in release 1.2
=======================================================

Sign-off's clock slew figure rose from 26.6 ps on release 1.1 (flow run run30, signoff9) to 50.3 ps on release 1.2 (flow run run39, signoff11).
Sign-off takes it in its clocks check, item slew/MODE/TT: the worst slew at a register's clock pin at the typical corner, against its own bar of 60 ps for ASAP7. Memory clock pins are not counted.

::

    signoff9   slew/func/TT  26.607 ps (at most 60), u_datapath.g_egress[7].u_port.bank_data[120]$_DFF_P_/CLK; 0 of 36710 pins over
    signoff11  slew/func/TT  50.309 ps (at most 60), u_maps.gen_port[3].u_egress.gen_group[1].word[5]$_DFF_P_/CLK; 0 of 37031 pins over

The shift mode gives the same lines. Run39 has 321 more register pins, the spare flops.

Limits
------

* Sign-off's clocks check, 60 ps at TT at register clock pins. This is the only bar on clock slew, and the one the figure is judged against.
* The constraints set no ``set_max_transition``, for data or clock paths, and the limits file sets no slew key.
* The kit's Liberty gives 320 ps (``default_max_transition``), which sign-off's electrical check judges on every pin. Its worst in signoff11 is 239.4 ps at SS, on a gate's SE pin.

Measurement
-----------

``flow/clock_slew.tcl`` reads a final database with its final SPEF at one corner (``CORNERS``) and takes the slew at every register clock pin. It lists the worst nets by their worst pin, with the driver, fanout, load, routed length, box and the spare cells inside the box, and the worst pin by driver cell.
We ran it on run30 and run39 at TT and SS in the functional mode, two threads each.

.. list-table:: Register clock pin slew, final SPEF (ps)
   :header-rows: 1

   * - run, corner
     - pins
     - worst
     - over 40
     - over 50
     - over 60
   * - run30, TT
     - 36,710
     - 27.5
     - 0
     - 0
     - 0
   * - run39, TT
     - 37,031
     - 52.6
     - 43
     - 10
     - 0
   * - run30, SS
     - 36,710
     - 39.6
     - 0
     - 0
     - 0
   * - run39, SS
     - 37,031
     - 77.5
     - 286
     - 81
     - 35

The worst pin at TT is the pin that sign-off names, 2.3 ps above sign-off's own extraction.
Every pin over 40 ps at TT hangs on an ICGx1:

::

    driver   pins  worst  over 40     (run39, TT)
    ICGx1     516   52.6       43
    ICGx2    3844   28.2        0
    ICGx3    8620   27.4        0
    BUFx8   12561   27.0        0

    slew  driver                                                      cell   fanout  load  route  box   spares
    52.6  clone_1_u_maps_gen_port_3__u_egress_gen_group_1__u_gate_u_icg  ICGx1      10  6.42    8.6  2x3       9
    49.6  clone_2_u_maps_gen_port_3__u_egress_gen_shadow_0__u_gate_u_icg ICGx1      10  6.05    7.2  2x3       0
    44.6  clone_2_clockgate__196                                         ICGx1       8  5.42    7.9  4x3       1
    43.6  clone_3_u_engine_gen_aps_4__u_gate_u_icg                       ICGx1       7  5.29   10.1  1x7       6
    40.2  clone_2_u_maps_gen_port_0__u_egress_gen_group_7__u_gate_u_icg  ICGx1       8  4.79    4.2  2x2       0

In run30 ICGx1 drove 153 register pins at 26.3 ps at worst, and the worst nets were BUFx8 leaves and ICGx3 gates at about 27 ps.

Cause
-----

The worst nets are short (4 to 10 um of wire in boxes of a few um) and carry 7 to 10 flops, so the load is mostly the flops' clock pins. Fanout and wire are those of run30. The driver is what changed.
The gate copy that drives the worst pin is an ICGx3 in run30 and an ICGx1 in run39, and the final netlist holds 112 ICGx1 against 54 in run30.
The leaf balance that release 1.2 added to the clock stage (run record spares1) sizes a leaf driver one step down when its flops arrive more than 10 ps before the mean register arrival, and the gate sizes are among its steps. In run39 it made 99 drivers smaller over five rounds (51, 30, 12, 4 and 2, clock stage log).
An ICGx1 into 7 to 10 flops gives 37 to 53 ps at TT and up to 78 ps at SS. The balance judges arrival only and never the slew it leaves.
The islands act through the balance. They pulled leaf clusters out and made the builder's tree uneven (spares1), and the balance delayed the early leaves by shrinking their drivers. Spare cells lie inside the boxes of two of the five worst nets, but those nets are no longer than the others.

What would bring it back
------------------------

Reasoning only:

* Stop the balance at ICGx2 for a gate with more than about five flops, and delay such a leaf with a buffer in front of its gate instead. The gate's input is on the free-running tree, which the balance already allows for such a buffer.
* Or let the balance check the slew after each step down and undo a step that takes a register pin above about 40 ps at TT.
* A clock-path ``set_max_transition`` in the constraints would make the flow repair it, but then the project must measure the clock slew at every corner and mode itself and fail on it, and build the tree to meet it at SS (35 pins of run39 are over 60 ps there).

The figure passes in 1.2 with 9.7 ps to spare at sign-off. A metal-only fix does not change it, since it touches no clock net or cell.

Not checked
-----------

* The slew at the tree's inner pins (buffers and gate inputs) was not listed, only at the registers, as sign-off does.
* The shift mode was not run here. Sign-off gives the same figure in both modes.
* Which balance round made the ICGx1 of the worst net was not traced. The clock stage log gives counts per round, not names.
