rtl_mend1: nine faults of release 1.3 mended in the RTL of 1.4
==============================================================

Nine faults were found in release 1.3 at the pins and in the reset crossings, each checked against the interface and the plan.
Release 1.4 mends them in the RTL (commits 5853413 and 4c61bda) and is laid out again from synthesis.
Each fault has a run of the top-level testbench, or for the two crossing faults a case of the crossing testbench, that fails on the RTL of 1.3 and passes on that of 1.4.
The runs were made in Verilator with the RTL of 1.3 (2cc25f1) and with that of 5853413, each with the testbench of f5d151f and 1cb2c0a, and the whole testbench again on the RTL of 4c61bda (20 runs, 52.5 s of runs, none failed).

Faults, causes and mends
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 32 30 20

   * - fault
     - cause in 1.3
     - mend in 1.4
     - run
   * - 1. State reads at OAM_CV_TICK 0 lose a client's CV ticks, and CV loss under polling never raises SF
     - Each RAM row kept one phase bit. A visit given to an access and the client's next visit lay two tick boundaries apart, so the bit had flipped twice and nothing was counted. The SD window phase was kept in the same way.
     - Each client keeps the phases of its last lookup in flops, and a lookup given to an access keeps what it saw as owed, one tick and one window boundary, which the next visit counts. A window that passed with no counted visit closes with zero errors.
     - ``oam_polling``
   * - 2. At MF_LENGTH 1 an idle protection path sends no CV block
     - A slot with both flags sent APS first, and each multiframe start set APS again.
     - A CV flag that was already set at the slot's last OAM block, an APS block, goes first.
     - ``prot_oam_rate``
   * - 3. A slot whose OAM block leaves at u + 3 or u + 4 loses the APS flag that start u set
     - The flags were read at A+8 and cleared at A+10, and a set between the two was overwritten.
     - A start in the two cycles after the read, or in the cycle of the clear, keeps its flag.
     - ``prot_oam_start``
   * - 4. No STROBE_MISSING after a core reset until a first strobe
     - The calendar gated it with the lock flag, which only a strobe sets.
     - The gate is gone.
     - ``strobe_missing``
   * - 5. REQUEST_COMMAND reads a power-up value after the core reset
     - The fields that it reads back had no reset.
     - The read-back has registers of its own with the core reset. ROW_COMMAND's group field, read back in the same way, now has its reset too.
     - ``request_command`` (zero and two random start states)
   * - 6. A REQUEST_WORD read changes the REQUEST_COMMAND read-back
     - The read loaded its group and word into the same fields.
     - The read-back registers take only a REQUEST_COMMAND write.
     - ``request_command``
   * - 7. The far end's SD on member 0 sets ENG_EVENTS bit 1 and FAR_END
     - The far-end decode counted SD on member 0 as invalid.
     - SD on member 0 gives no key and no event.
     - ``far_end_words``
   * - 8. A fabric reset alone can make the core repeat the last access
     - The core's copy of the fabric reset is asserted asynchronously and cleared the request synchronizer, ``req_seen`` and the acknowledge toggle as synchronous data, while the pick-up fired on any mismatch.
     - The copy reaches the crossing through one core flop, so every load sees it at one edge, and no request is picked up while it is asserted.
     - ``tb/cross`` cases ``f8_req_seen`` and ``f8_req_sync``
   * - 9. A core reset alone during an access can leave HREADYOUT low for good
     - The fabric's copy of the core reset is asserted asynchronously and reached ``pending``, the slave's state and HRESP as synchronous data.
     - The copy reaches the slave and the crossing's fabric end through one fabric flop.
     - ``tb/cross`` cases ``f9_state`` and ``f9_hresp``

The sign-off crossing entry of the two pin copies had no ``to`` and so covered every load. It now names the four reset synchronizer flops that its reason covers.

Failing lines on the RTL of 1.3
-------------------------------

::

  oam_polling     forty reads back to back: port 4 client 0 timer 4 after 80 to 84 rounds without CV
                  forty reads back to back: port 4 client 0 without SF after 80 rounds without CV
                  windows of one round after 8 reads back to back: sd 1, want at most 2 and no SD
  prot_oam_rate   MF_LENGTH 1, CV_PERIOD 1: port 2 slot 4 sent 48 APS and 0 CV blocks in 48 multiframes, want 24 and 24
  prot_oam_start  k = 3: slot 12 sent 0 APS and 1 CV blocks for the multiframe that starts at u (APS CV idle ...)
  strobe_missing  no strobe after a core reset: IRQ_STATUS 00000000, want STROBE_MISSING set
  request_command read of a014 gave 00000b1d, want 00000000   (random start state, seed 3)
                  read of a014 gave 00020c2a, want 00020500   (after a REQUEST_WORD read)
  far_end_words   far-end request byte 90: ENG_EVENTS 00000002, IRQ_STATUS 00000010 and ahb_irq 1, want bit 1, FAR_END and ahb_irq 0
  f8_req_seen     after the fabric reset: 1 core accesses with no AHB transfer (write 0x0110 data 0x00000004)
  f9_state        read of STATUS still waits 495 fabric cycles after rst_core_n fell, HREADYOUT 0 HRESP 1
  f9_hresp        read of STATUS cut by the core reset ended RESP_OKAY with data 0x00000000, expected ERROR

Every run passes on the RTL of 1.4, and so do all earlier runs unchanged (20 runs, 70.2 s of runs), with the crossing testbench's ten cases (about 37 s with its build).
The window cases write back a flop 1 ps after the first edge that follows the pin's fall. On 1.4 that write is a no-op, since no load has seen the copy yet.

Behaviour that the documents of 1.4 state anew
----------------------------------------------

- At MF_LENGTH 1 a marked slot has one visit a multiframe. One CV block every CV_PERIOD multiframes together with the APS blocks can't be met at CV_PERIOD 1, so APS and CV blocks alternate there (24 of each per slot in 48 multiframes). At CV_PERIOD 2 and 3 the slot sends one CV block every CV_PERIOD multiframes and APS blocks in the others.
- Because a CV flag that waited behind an APS block goes first, a slot whose first OAM block leaves at u + 0 to u + 4 sends APS, CV, APS, not APS, APS, CV. Each multiframe still gets one APS and one CV block.
- A read decoded in the fabric cycle after ``rst_core_n`` falls ends ERROR in 4 cycles, one more than before, since the slave sees the core reset through its flop. The interface's data phase table says so.
- The first mend let a client owe up to three ticks and kept its visit from an access at a fourth. A run written to reach that guard from the pins could not: two accesses reach the core at least 25 core cycles apart, so a back-to-back poll takes every second visit of a one-slot client (one read every 39.9 to 40.3 core cycles), and a client never owes more than one boundary of each kind. The guard and the wider counts were taken out, and no access is refused for them.

Cost
----

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (2cc25f1)
     - 1.4 (RTL of 4c61bda)
   * - synthesized cell area, scan flops at their scan size
     - 21,675.8 um2
     - 22,368.1 um2
   * - share of the held core with the memories
     - 61.8%
     - 63.1% (the floorplan's window is 62 +- 2%)

Most of the increase is path OAM: 20 clients of four bits in each of the eight ports, and six bits more through three pipeline stages of each visit.
A first version that kept fourteen owed bits for each client came to 65.9%, and one with six bits a client to 63.5%.

Not run
-------

The bench cannot open the crossing's window itself, since a zero-delay simulation has no path difference. Its cases put the flop back by hand, and cover only the four flops named above.
