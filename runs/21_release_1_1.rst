Release 1.1
===========

A clean checkout of commit ``5dca972`` was built with ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``: both steppings from the RTL to GDS, every project
check on each final layout, ``signoff run --release`` on each level, and the
hand-off views with their checks. The figures recorded by the ``--record``
runs of run record 20 were compared by each release run. The make run took
46 minutes in all.

Stepping A
----------

.. code-block:: text

    signoff run signoff/asolo_ptb.toml --release
    PASS  clocks       16 of 16 items passed, 230 s
    PASS  power        4 of 4 items passed, 290 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=40.595 setup_slack_ns=0.64004 hold_slack_ns=0.084511 ...
    SIGNOFF PASS asolo_ptb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    handoff check: asolo_ptb LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 281 s

Stepping B
----------

.. code-block:: text

    signoff run signoff/asolo_ptb_b.toml --release
    PASS  frozen       6 of 6 items passed, 208 s
    PASS  clocks       16 of 16 items passed, 229 s
    PASS  power        4 of 4 items passed, 292 s
    PASS  equiv        6 of 6 items passed, 327 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=40.598 setup_slack_ns=0.64004 hold_slack_ns=0.084511 ...
    SIGNOFF PASS asolo_ptb_b: 31 passed; not applicable: rebuilt, levels, faults
    handoff check: asolo_ptb_b LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 258 s

Stepping B reconnects nine placed spare cells of stepping A's final layout,
adds and moves no cell, and its layers below Metal1 equal stepping A's (the
frozen and base-layer checks below).

.. list-table:: Project checks on the final layouts
   :header-rows: 1

   * - Check
     - Result
   * - Scan flush, stepping A
     - every chain (1176 registers on ``clk``, 39 on ``reg_clk``) shifts its
       pattern through
   * - Four-state reset check, both steppings
     - no unknown control output, and no unknown enable in 91,392 samples
       of the 64 clock gates
   * - Clock report, stepping A and B
     - slow 2.190 to 2.563 ns, skew 0.373 ns; typical skew 0.248 ns; fast
       skew 0.185 ns; SRAM pins within 0.080 ns (slow) of their registers
   * - Spare check
     - 2.18% (open, over 2%), every kind within 94.2 um of every row point
   * - Floorplan check, both steppings
     - all pass, 53.1% of the free core area, outline equal to the frozen one
   * - Stepping B reserve
     - 1.566 ns page write, 1.666 ns row count, 1.107 ns any path from the
       filter, 1.073 ns register port
   * - Reset report
     - 385 buffers, four levels on every path; slow recovery +3.693 ns,
       removal +1.708 ns
   * - Scan enable report
     - ten buffers to every pin, no repair cell; ``scan_en`` hold +0.588 ns
       at the fast corner
   * - IR feed points
     - the committed file matches the final layout's
   * - Base layers, stepping B against A
     - every one of 10 layers below Metal1 matches
   * - Stepping B's metal change
     - 9 spares used, 28 nets routed again; slow setup +0.629 ns, fast hold
       +0.125 ns in the layout tool
   * - Hand-off checks, both steppings
     - LEF, netlist, SDC and Liberty pass
   * - Global-route overflow
     - 1,060 gcell edges, 1,850 tracks (open, was 617); no router violation

Power before and after
----------------------

Sign-off's power item on the ``workload`` run at the typical corner, release
1.0 (run record 17) against release 1.1 (this run, stepping A), by sign-off's
own groups and by ``make power_breakdown``:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0 (mW)
     - Release 1.1 (mW)
   * - Sequential (registers)
     - 40.98
     - 19.70
   * - Clock network
     - 17.64
     - 13.74
   * - SRAM macros
     - 4.47
     - 4.47
   * - Combinational
     - 2.56
     - 2.68
   * - Leakage
     - 0.01
     - 0.01
   * - Total
     - 65.65
     - 40.60

The clock network now holds 550 gates and copies (1.74 mW) and their 1,139
buffers (1.96 mW), and its tree buffers draw 10.03 mW against 17.62 mW. The
scan-enable tree, held at 0, draws nothing that shows.

.. list-table:: The gated banks
   :header-rows: 1

   * - Bank
     - Registers
     - Release 1.0 (mW)
     - Release 1.1 (mW)
     - Gates open (``make load_share``)
   * - Prefetch FIFO slots
     - 1,792
     - 10.16
     - 0.13
     - 0 to 2.8% a slot
   * - Lane layout words
     - 768
     - 2.39
     - 0.01
     - 0.06%
   * - Reorder buffer capture and head
     - 512
     - 2.84
     - 0.16
     - 1.9% to 6.2%
   * - Skid entries
     - 264
     - 1.48
     - 0.11
     - 4.2% an entry
   * - Register file (three groups)
     - 830
     - 4.87
     - 0.04
     - 0.5% to 1.8%, reset included

The largest register banks left are the lane state (1.42 mW, behind the lane
gates, open 54%), the record input register (0.97 mW, loads with every
beat), and the prefetch FIFO heads (1.44 mW, refilled whenever free).
