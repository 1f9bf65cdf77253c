First whole sign-off pass
=========================

The layout of RTL commit ``cac53a1`` on the outline before the freeze
(2040.48 x 1372.14 um), built by the flow of commit ``094c1ce`` on a new
machine, was judged by a whole run of the sign-off command with the
register-port and reset crossings listed. It took under 9 minutes on 15 cores
(the drc check was the last to end, at 516 s). The build itself took 2.5
minutes on 8 threads and gave the same final figures as run record 11, cell
for cell (977,737 um2).

Every check passed::

    PASS  crossings    13 of 13 items passed, 98 s
    PASS  slack        42 of 42 items passed, 98 s
    PASS  lvs          11 of 11 items passed, 494 s
    PASS  drc          3 of 3 items passed, 516 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS asolo_ptb: 30 passed; not applicable: frozen, rebuilt, levels, faults

This is the first whole run that shows SIGNOFF PASS. Its figures lie within 2%
of ``runs/signoff.csv`` (the record check), so that file was not written
again. The layout is not the hand-off layout, because the outline was then
derived at RTL freeze from this run's final standard-cell area of 977,737 um2
(55.9% of the core less the macros). Run record 13 follows with the frozen
outline.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst (ns)
     - +0.097 (shift, slow); +0.133 (func, slow)
   * - Hold slack, worst (ns)
     - +0.086 (shift, fast); +0.113 (func, fast)
   * - Clock insertion, mean at slow (ns)
     - 2.45
   * - Sign-off clock skew, port-register skew (ns)
     - 0.692, 0.553
   * - Power on the workload (mW), IR drop (%)
     - 65.2, 0.11 (fed over every TopMetal1 pin shape)
   * - Lines, branches covered (%)
     - 99.2, 98.4
   * - Mutants caught, all and control (%)
     - 93.3, 100
   * - DRC, LVS, router violations
     - 0, pass, 0

The mutation check kept its two survivors: bit 4 of the commit unit's stamp
difference in ``second_older`` and ``u_core_reset.stage1_q`` stuck at 1. The
extra DRC rules were left out, as at a release of this size, and the metal
density rules were not checked.
