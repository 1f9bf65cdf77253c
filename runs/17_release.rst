Release 1.0
===========

Both steppings were rebuilt with the changes of run record 16: stepping A by
the flow of commit ``6343ffb`` from the frozen RTL (``cac53a1``), and stepping
B by its metal change on that layout. The project's own checks ran on both
final layouts, and ``signoff run`` ran on each level with ``--record``. The
figures below come from these runs.

Stepping A
----------

.. code-block:: text

    PASS  slack        42 of 42 items passed, 164 s
    PASS  clocks       16 of 16 items passed, 313 s
    PASS  antenna      1 of 1 items passed, 62 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... die_area_um2=3.0063e+06 cell_area_um2=1.006e+06 power_mw=65.648
             setup_slack_ns=0.30201 hold_slack_ns=0.019686 ...
    SIGNOFF PASS asolo_ptb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The die-area goal of the limits (at most 3,006,400 um2) reads 3,006,307 um2.
The worst setup path is an SRAM read into its capture register (+0.302 ns,
lane 2's low word ``B_DOUT[14]``). The worst hold is in shift mode at the fast
corner, from ``scan_en`` to a scan enable pin in the register port
(+0.020 ns, against +0.093 ns on the layout of run record 14). It is met, but
it is thin.

.. list-table:: Project checks on the final layout
   :header-rows: 1

   * - Check
     - Result
   * - Scan flush
     - every chain (1176 registers on ``clk``, 39 on ``reg_clk``) shifts its
       pattern through
   * - Four-state reset check
     - no unknown control output
   * - Clock report
     - slow 2.351 to 2.617 ns, skew 0.265 ns; typical skew 0.188 ns; fast
       skew 0.130 ns; macros within 0.087 ns (slow) of their registers
   * - Spare check
     - 2.16%, every kind within 94.2 um of every row point
   * - Floorplan check
     - all pass, 53.5% of the free core area, outline equal to the frozen one
   * - Stepping B reserve
     - 1.676 ns page write, 1.597 ns row count, 1.422 ns any path from the
       filter, 1.014 ns register port
   * - Reset report
     - 385 buffers, four levels on every path; slow recovery +3.942 ns,
       removal +1.376 ns
   * - IR feed points
     - the committed file matches the final layout's
   * - Router and sign-off antenna reading of the nets into SRAM inputs
     - highest 277.7 on Metal5 against 28,272; nearest its rule 176.0 on
       Metal4 against 200 (run record 16)
   * - Kit's antenna deck without diode credit, on the GDS
     - 0 results

On the first layout of the new floorplan, sign-off's IR check stopped on a
feed point that lay on no VSS wire (TopMetal1 at 729.8, 950.0 um). The feed
points were written again with ``make ir_sources``: two points at x = 729.8 um
went and one at x = 2097.6 um came.

The new floorplan item ``outline`` was seen to fail on the final DEF of the
outline before the freeze (``core 2040.48 x 1372.14 um, frozen at 2089.44 x
1402.38``). The reset report was seen to fail on the global-placement database
read with the final wires (``pins see different numbers of buffers, recovery
missed, removal missed``).

Stepping B
----------

The change points were found again on the new layout. The nine spares lie 40
to 135 um from their taps, and the flag's reset comes from a leaf of the
reset tree 7.6 um away.

.. code-block:: text

    stepping B: 9 spares used, 27 nets routed again
    stepping B: slow setup 0.256 ns, hold 0.335 ns
    stepping B: fast setup 2.714 ns, hold 0.113 ns
    PASS  frozen       6 of 6 items passed, 253 s
    figures: ... setup_slack_ns=0.30095 hold_slack_ns=0.019115 ...
    SIGNOFF PASS asolo_ptb_b: 30 passed; not applicable: rebuilt, levels, faults, record

The base-layer comparison found all 10 layers below Metal1 equal to stepping
A's GDS, and the four-state check, the clock report and the floorplan check
passed on stepping B.

Hand-off
--------

``make handoff`` wrote every view of both steppings: GDS, LEF, netlist, SPEF
at three corners, Liberty at three corners (one session a corner) and the SDC
of each mode. Stepping A's ``tbl_valid`` clock-to-output at the least load
reads 3.05 ns (slow), 1.91 ns (typical) and 1.27 ns (fast) in the three
Liberty files.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Run record 14
     - This run
   * - Setup slack, worst (ns)
     - +0.079 (func, slow)
     - +0.302 (func, slow)
   * - Hold slack, worst (ns)
     - +0.093
     - +0.020 (shift, fast); +0.108 (func, fast)
   * - Recovery slack, sign-off, slow (ns)
     - +1.357
     - +3.599
   * - Slowest data edge (ns)
     - 1.810
     - 0.738
   * - Global route overflow (gcell edges)
     - 1,648
     - 617
   * - Cell area (um2)
     - 979,714
     - 1,006,029
   * - Spares
     - 2.15%
     - 2.16%
   * - Power (mW)
     - 65.7
     - 65.6
   * - IR drop, VDD (%)
     - 0.12
     - 0.13

Clean checkout
--------------

``make signoff`` ran in a fresh clone of commit ``68d140d``, with an empty
build folder and 8 threads. It rebuilt both steppings from the RTL to GDS, ran
every project check and the sign-off command on both levels, and took
1,435 s.

.. code-block:: text

    scan: every chain shifts its pattern through
    xcheck: no unknown control output after reset
    clock report: slow, 8251 sinks, insertion 2.351 to 2.617 ns, skew 0.266 ns, macros within 0.087 ns
    spare check: all checks passed
    fpcheck: all checks passed
    reserve report: every path keeps the reserve
    reset report: the tree is balanced and meets recovery and removal
    ir sources: signoff/asolo_ptb.sources.toml matches the final layout
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS asolo_ptb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    base layers: every one of 10 layers below Metal1 matches
    SIGNOFF PASS asolo_ptb_b: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check compared each level's figures with those recorded above and
found all 18 equal within their tolerance: the same setup (+0.30201 ns) and
hold (+0.019686 ns) slack for stepping A, and the same for stepping B. The lock
check had no lock to compare against outside the working tree. It passed in the
runs above (2 of 2 items), with the limits in ``signoff/`` equal to the locked
ones. The own clock report read 0.266 ns of slow skew here and 0.265 ns in the
working tree.

Not run
-------

The kit's extra DRC rules were left out, as before. The Liberty models were
not compared with flat timing, and the LEF and SDC views were not checked.
