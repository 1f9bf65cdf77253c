Speed grade sign-off
====================

The grade's layout of run record 37 (commit ``0be81d9``) was signed off
with its figures recorded, then its hand-off views were written and
checked. ``make signoff-150 THREADS=8 SIGNOFF_FLAGS=--record`` ran the
project's layout checks, ``make path_classes`` on the final layout, the
sign-off command with ``--record``, ``make handoff-150`` and ``make
handoff_check-150``:

.. code-block:: text

    scan: every chain shifts its pattern through
    xcheck: no unknown control output after reset
    clock report: slow, 8252 sinks, insertion 2.518 to 2.948 ns, skew 0.431 ns, macros within 0.109 ns of their designed gaps
    spare check: spares 21773 um2 of 1016519 um2 of cells, 2.14%
    fpcheck: PASS utilization: 54.1% of 1880514 um2 (cells 1016519 um2, plan 52%)
    decision report: decision slack 1.037 ns (15.6% of 6.6667 ns) from u_commit.g_fifo[2].stamp[4]$_DFFE_PP0P_/Q to u_commit.out_data[56]$_DFFE_PP_/D
    PASS  power        4 of 4 items passed, 324 s
    PASS  rtl          7 of 7 items passed, 845 s
    figures: ... power_mw=44.456 period_ns=6.6667 setup_slack_ns=0.39331 hold_slack_ns=0.058195 ...
    SIGNOFF PASS asolo_ptb_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    handoff check: asolo_ptb_150 LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 327 s

The record check has nothing to compare on a first record, so it is not
applicable here. ``make correlation DESIGN=asolo_ptb_150
CORRELATION_SIGNOFF=build/signoff/asolo_ptb_150`` then compared the flow's
routed timing with this run's in every mode and corner, and passed. Because
the grade's late stages read the constraints again after their extraction,
the functional typical corner differs by 7.5 ps on the worst slack, where
release 2.1's stepping A was off by up to 51 ps in the flow's order:

.. code-block:: text

    func   slow   setup    +0.3976   +0.3933     +4.3   200        +7.1      2.7  u_table_writer.capture[108]$_DFF_P_/D
    func   typ    setup    +1.5818   +1.5892     -7.5   200       -83.8      5.6  scan_out[5]
    shift  slow   setup    +6.5081   +6.5176     -9.5   200       -37.8      9.4  u_reg_port.u_predicate_gate.u_cell_copy_29/GATE
    correlation: PASS, every mode and corner within the tolerances

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Figure
     - Limit
     - Grade (this run)
   * - Setup, func slow; shift slow (sign-off)
     - 0 ns
     - +0.393 ns; +6.518 ns
   * - Hold, func fast; shift fast (sign-off)
     - 0 ns
     - +0.128 ns; +0.058 ns
   * - Power on the workload, typical corner (sign-off)
     - 52.5 mW
     - 44.46 mW
   * - Insertion and skew over all ``clk`` sinks, slow corner (clock report)
     - 3.0 ns, 0.6 ns
     - 2.518 to 2.948 ns, 0.431 ns
   * - Reorder read clock pins against their capture registers, slow
     - -0.10 +- 0.10 ns
     - within 0.109 ns of the designed gap of every macro
   * - Capture lead plus the other sinks' spread, slow
     - 0.6 ns
     - 0.556 ns
   * - Sign-off clock latency, skew, port-register skew
     - none, none, 2% or 300 ps
     - 2.613 ns, 0.420 ns, 0.235 ns
   * - Static IR drop (sign-off)
     - 2%
     - 0.16%
   * - Commit decision, placed and final (``make decision_report``)
     - 0.333 ns
     - +0.813 ns, +1.037 ns
   * - Utilization on stepping A's outline (floorplan check)
     - 52% at freeze, reported
     - 54.1%
   * - Spare share, worst reach (spare check)
     - 2%, 100 um
     - 2.14%, 94.2 um (open, as steppings A to C)
   * - Global-route overflow, first and final route
     - no growth over 617
     - 92, 16 gcell edges
   * - Coverage, lines and branches; mutants, all and control
     - 90%; 85%, 70%
     - 99.3%, 98.1%; 93%, 100%
   * - Synthesized cells; final cell area
     - 1.5 x 62,000
     - 36,072; 1,016,519 um2

Power by group (``make power_breakdown``) is 21.16 mW in registers, 13.48 mW
in the clock, 5.17 mW in logic and 4.63 mW in the SRAMs. Release 2.1's
42.47 mW scaled to 150 MHz is 46.33 mW, so the grade stays 1.87 mW below
that and 8.04 mW below the budget. Its own cells, the eight read branch
buffers and 31 delay cells, draw 0.34 mW. No copy of the beat register was
made, because no placed path asked for one (run record 35).

The spare share of 2.14% is over the 2%, as on steppings A to C, because
the grade keeps their cluster and their 120 clusters on the same outline.
It stands in the pending list with the others. The final layout keeps one
data edge of 1.461 ns on a repair buffer chain at the east edge, over the
flow's own 0.75 ns limit and inside the cells' 2.5 ns, which the electrical
check passes.

Not run here: the kit's extra DRC rules, which run once in run record 36.
