signoff20: the whole sign-off run of release 1.4 on run50
=========================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on the build of run50, started at commit 05f342d beside the clean-clone CI runs run51 and run52.
Commit aa8a3a8, made during the run, changes only a case of our spare check.
The sign-off run took 9,157 s and ended SIGNOFF PASS, with 29 checks passed and nothing pending, and renewed runs/signoff.csv.

::

  signoff 9157 s, exit 0, SIGNOFF PASS psw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  PASS  electrical   13 of 13 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  goals        5 of 5 items passed
  PASS  faults       20 of 20 items passed
  PASS  mutants      2 of 2 items passed
        note: survivor 1 (all): rtl/psw_oam_port.sv:299: 'op_restart_here && op_client == 5'(FIRST + k)' stuck at 0,
              in the logic of u_oam.g_port[6].u_port.gen_phase[0].group_owed_cv

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - signoff19 (run48)
     - signoff20 (run50)
   * - setup, func, SS / TT / FF (ps)
     - +45.2 / +107.5 / +136.5
     - +47.9 / +121.7 / +146.2
   * - setup, shift, SS (ps)
     - +148.3
     - +143.8
   * - hold, worst, FF (ps)
     - +7.1
     - +9.3 (into a shadow map flop's scan input)
   * - workload power, typical corner (mW)
     - 130.23 (clock 31.18)
     - 128.10 (clock 30.05, leakage 5.70)
   * - static IR drop, VDD
     - 1.29% (9.0 mV)
     - 1.15% (8.0 mV)
   * - mutants, all and in control logic
     - 27 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.5%, 98.5%
     - 99.5%, 98.4%
   * - cells, synthesized and placed
     - 122,470, 154,842
     - 122,551, 153,132

The three failures of signoff19 are gone (run record rtl_mend2).
The mutation run drew one new survivor in the gated phase flops of path OAM, a restart that drops a client's phases and owed boundaries, which no run checked.
Part ``oam_restart`` of ``corners`` was written for it and catches it (clean-clone CI run run54).
That part shifted the random draws of the parts after it, and an egress shadow bit stuck at 0, caught here by ``corners``, then survived. Part ``shadow_readback`` reads back every shadow word and catches it (plan, section Verification).
