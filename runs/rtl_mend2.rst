rtl_mend2: the three sign-off failures of run48 mended
=====================================================

Sign-off run signoff19 of the first layout of 1.4 (run48) failed on three checks.
Each was traced to its cause, mended at that cause, and laid out again from synthesis as run50 (commits 06afd93, cbfb048, 203dde6).

Read cut by a core reset ends OKAY with data 0
----------------------------------------------

The mend of the reset crossing gives the slave the core reset through a one-flop fabric copy, so the slave sees it at the second fabric edge after ``rst_core_n`` falls, one edge later than in 1.3.
The core reset cleared the crossing's reply registers at the next core edge.
A read whose acknowledge had crossed by the first fabric edge was then taken at that edge with the reply already cleared, and ended OKAY with data 0.
The start state sets the phase of the access against the reset pulses, which is why only some start states showed it.
The same run fails in RTL from the same start states, so the gate-level netlists were not at fault:

::

  reset_core, RTL of 4c61bda, +verilator+rand+reset+2 +verilator+seed+3 (and +verilator+rand+reset+1):
  BENCH ERROR cycle 28119: read ended OKAY during core reset at offset 8 with 00000000
  seeds 4, 5 and 6 and the zero start: BENCH PASS

The reply registers now change only when the core finishes an access, and the core reset leaves them alone.
The fabric reads them only on an acknowledge, which always follows their write, so they need no reset.
A read answered in time for the first fabric edge ends OKAY with its true reply, and any later one ends ERROR.
Interface, section Resets, now says so.
Run ``reset_core`` starts from the random state of seed 3, and the crossing testbench has two cases that drop ``rst_core_n`` in that window, 20 ps after the fabric edge that synchronized the acknowledge and 20 ps before the last core edge ahead of the edge that takes it.
Both fail on the RTL of 4c61bda and pass on 06afd93:

::

  core_answered        FAIL  ERROR 67040 ps: read of 0x0118 answered before the core reset ended OKAY with 0x00000000, expected 0x3c5a96e1 or ERROR
  core_answered_late   FAIL  ERROR 67040 ps: read of 0x0118 answered before the core reset ended OKAY with 0x00000000, expected 0x3c5a96e1 or ERROR

The crossing testbench's fabric clock first rose at 1,040 ps, so every eighth fabric edge met a core edge, against its own comment.
It now rises first at 40 ps, which keeps every fabric edge at least 40 ps from a core edge.
With that change its four window cases still fail on the RTL of 1.3, and all twelve cases pass on 1.4.

mf_strobe without an input buffer
---------------------------------

Placement buffers every input, and its timing repair resized the buffer of ``mf_strobe`` (``rebuffer12054``, HB1xp67).
The timing repair after the clock tree then removed it, since ``mf_strobe`` has an input delay of 288 ps of the 640 ps period, and the pin met the calendar's AND gate directly in the routed layout.
The nets between the pins and their buffers are now dont_touch from placement on.
Timing repair removes no buffer next to such a net, and can still resize it.
In run50 ``mf_strobe`` reaches a buffer after placement, the clock tree and the final stage.

Workload power over the goal
----------------------------

``flow/power_record.py`` on signoff19's workload run gave 130.23 mW, 3.95 mW over 1.3:

.. list-table::
   :header-rows: 1

   * - kind (mW)
     - 1.3 (signoff16)
     - 1.4 (signoff19, run48)
   * - flops
     - 39.24
     - 40.82
   * - clock tree
     - 27.24
     - 29.38
   * - clock gates
     - 1.82
     - 1.80
   * - logic
     - 7.76
     - 7.90
   * - hold buffers
     - 0.82
     - 0.84
   * - memories
     - 49.41
     - 49.48

The four new tables of path OAM (the tick and window phases and the owed boundaries, 640 flops) ran on the free clock and cost 1.25 mW in their clock pins.
Each client's bits had an enable of their own, four bits wide, below the eight bits at which synthesis puts in a gate.
Four clients now share a gate of the RTL, opened by a lookup or a pending restart of a client of the group and by the reset, so each gate passes about one edge in five.
The rest of the rise is the clock tree (352 upper-tree buffers against 258 in 1.3, and 338 more leaf buffers), which this change does not touch.

Result
------

Run50 is laid out from synthesis with the three mends, and ``make signoff SIGNOFF_FLAGS=--record`` on it is signoff20, SIGNOFF PASS (run record signoff20).
``flow/power_record.py`` on its workload run gives:

.. list-table::
   :header-rows: 1

   * - kind (mW)
     - run48 (signoff19)
     - run50 (signoff20)
   * - flops
     - 40.82
     - 39.96
   * - clock tree (leaf buffers, upper tree)
     - 29.38 (1,984, 352)
     - 28.12 (1,442, 332)
   * - clock gates (gates)
     - 1.80 (1,806)
     - 1.93 (1,857)
   * - logic
     - 7.90
     - 7.95
   * - hold buffers
     - 0.84
     - 0.73
   * - memories
     - 49.48
     - 49.41
   * - total
     - 130.23
     - 128.10

The four phase tables now draw 0.23 mW against 1.25 mW.
The tree also came out with 542 fewer leaf buffers and 20 fewer upper-tree buffers. 640 sinks moved behind 40 gates, and we did not trace how much of the change that explains.
Other figures of run50 against run48: flow setup +43.7 ps (+37.5), sign-off setup +47.9 ps (+45.2), sign-off hold +9.3 ps at FF (+7.1), control classes +95.8 ps at worst (+87.8), no control end under the series bar (one).

Not run
-------

The crossing's new cases cover the window at the acknowledge's crossing edge, at two points of the fabric cycle. The start states of the whole-chip bench other than zero, all ones and seeds 1 to 3 were not tried at gate level.
