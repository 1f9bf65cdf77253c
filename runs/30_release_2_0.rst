Release 2.0
===========

Release 2.0 holds all three levels: the four-lane steppings ``asolo_ptb`` and
``asolo_ptb_b`` on the corrected flow, and the six-lane derivative
``asolo_ptb6``, each with its hand-off views. The release run cloned commit
``f096f67`` into a new folder with no build folder and ran, with an empty
``HOME`` and only ``PATH`` and ``TERM`` set::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

It started at 18:21 and ended after 6,125 s (1 h 42 min) on 8 threads, with
exit status 0. It built
every level to GDS, ran the project's layout checks on each final layout,
stepping B's base-layer comparison, the sign-off command at the release bars,
and wrote and checked each level's hand-off views.

The sign-off command refuses ``--record`` beside ``--release`` ("CI and
releases compare figures with the record; write it in a run of your own"), so
the derivative's figures, which its new layout had moved, were recorded first
by ``signoff run signoff/asolo_ptb6.toml --record`` on the same layout in the
working tree (SIGNOFF PASS, 29 checks, run record 29), and committed. The
release run's record item then compared every level with the record and
passed. In the clean checkout the lock item is not applicable, because no
locked limits stand beside it; it passed in the working tree's runs.

Every final DEF of the release run equals the one built in the working tree,
line for line: stepping A and B as at commit ``814deae``, and the derivative
as in run record 29.

::

   SIGNOFF PASS asolo_ptb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   handoff check: asolo_ptb LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 346 s
   SIGNOFF PASS asolo_ptb_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   handoff check: asolo_ptb_b LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 351 s
   SIGNOFF PASS asolo_ptb6: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   handoff check: asolo_ptb6 LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 457 s

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure, sign-off unless named
     - ``asolo_ptb``
     - ``asolo_ptb_b``
     - ``asolo_ptb6``
   * - Setup, slow corner, func; shift
     - +0.506; +6.033 ns
     - +0.506; +6.033 ns
     - +0.357; +4.871 ns
   * - Hold, fast corner, func; shift
     - +0.123; +0.068 ns
     - +0.123; +0.068 ns
     - +0.102; +0.102 ns
   * - Power on the workload, typical corner; clock network
     - 42.47; 15.76 mW
     - 42.47; 15.76 mW
     - 51.26; 18.63 mW
   * - Clock latency; skew; port-register skew
     - 2.267; 0.312; 0.186 ns
     - 2.267; 0.312; 0.186 ns
     - 2.207; 0.467; 0.251 ns
   * - Static IR drop per rail
     - 0.10%
     - 0.10%
     - 0.09%
   * - Coverage, lines and branches
     - 99.2%, 98.1%
     - 99.3%, 98.4%
     - 99.3%, 98.4%
   * - Mutants caught, all and control
     - 93%, 100%
     - 93%, 100%
     - 93%, 100%
   * - Synthesized cells; cell area
     - 36,429; 1,007,582 um2
     - 36,922; 1,007,582 um2
     - 50,305; 1,372,331 um2
   * - Die area
     - 3,006,307 um2
     - 3,006,307 um2
     - 4,164,084 um2

The project's layout checks passed, each as its level's target runs it. On
stepping A and the derivative: scan flush through every chain, the
four-state reset check, clock report, spare check, floorplan check, reset
and scan-enable reports, IR feed points and the commit decision, and on
stepping A its setup reserve. On stepping B: every one of the 10 layers
below Metal1 equal to stepping A's, the four-state check of its RTL, clock
report and floorplan check. The spare share,
2.16% at both lane counts, passes the spare check's own limits and stays in
``signoff/pending`` against the 2% of the requirements.

The four-lane coverage rose with the bench's new ``segments`` record (branches
97.9% to 98.1% at A, 98.2% to 98.4% at B), and every other four-lane figure
equals run record 27's. The layout pictures in ``doc/`` are of these layouts.

Not run
-------

``make correlation`` was not run on the release run's folders; on the same
layouts it stands in run records 27 and 29. The kit's extra DRC rules were
not run, as at the earlier releases.
