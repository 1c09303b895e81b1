signoff19: the whole sign-off run of release 1.4 on run48
=========================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on the build of run48 at commit 40dd160, beside the clean-clone CI run run49.
The whole run took 10,315 s and ended SIGNOFF FAIL, with 26 checks passed and three failed. Its rows were not committed to runs/signoff.csv, which keeps the record of 1.3.

::

  signoff 10315 s, exit 1, SIGNOFF FAIL psw (not signed off): 26 passed; failed: gatesim, electrical, goals;
      not applicable: frozen, antenna, rebuilt, levels, record
  FAIL  electrical   12 of 13 items passed
        port_buffers: 1 ports meet logic with no buffer or pad between: mf_strobe
  FAIL  gatesim      22 of 24 items passed
        synth/test=reset_core, final/test=reset_core: fails from seed3, ones:
        BENCH ERROR cycle 28119: read ended OKAY during core reset at offset 8 with 00000000
  FAIL  goals        4 of 5 items passed
        power_mw fail 130.23 (at most 130)
  PASS  faults       20 of 20 items passed

Passed: lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, sdc, constrained, exceptions, faults.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - signoff19
   * - setup, func, SS / TT / FF (ps)
     - +45.2 / +107.5 / +136.5
   * - setup, shift, SS (ps)
     - +148.3
   * - hold, worst, FF (ps)
     - +7.1 (into a memory's write data)
   * - workload power, typical corner (mW)
     - 130.23 (clock 31.18, leakage 5.68)
   * - static IR drop, VDD
     - 1.29% (9.0 mV)

Findings, not mended in this run:

- Power is 0.23 mW over the goal of 130 mW (1.3: 126.3 mW, clock 29.1 mW). The clock takes 2.1 mW more, and the new flops and the larger control margin the rest. Run47, on the first mend with the same margin, read 129.1 mW.
- ``mf_strobe`` reaches the calendar's pin register with no input buffer in run48. Why the flow's port buffering missed this port is not traced, and our own checks do not look for it.
- ``reset_core`` fails at gate level from a random start state (seed 3) and from all ones, on the synthesized and the final netlist alike, while it passes from a zero state in RTL and at gate level. A read cut by a core reset at the eighth of its fabric cycles ends OKAY with data 0 instead of ERROR. The cause is not traced. A likely one is the mend of the crossing: the slave sees the core reset one fabric edge later than in 1.3, and in that edge the acknowledge toggle that the core reset clears can match a request toggle of the same value, so the reply, cleared to 0, ends OKAY. The start state decides the toggles' values, which is why only a non-zero start shows it.
