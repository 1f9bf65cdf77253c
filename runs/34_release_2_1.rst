Release 2.1
===========

Release 2.1 holds four levels: steppings A and B as at release 2.0, stepping
C with the record input fix by a metal change on stepping B's routed
database, and the six-lane derivative with the fix in its RTL, each with its
hand-off views. The release run cloned commit ``db8e7dc`` into a new folder,
linked its build folder to an empty one, and ran, with an empty ``HOME`` and
the session's environment otherwise::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

It started at 01:23 and ended after 6,277 s (1 h 45 min) on 8
threads, with exit status 0. ``make signoff`` ran the levels in turn, each to
its own verdict: every level built to GDS, the project's layout checks, the
base-layer comparisons of steppings B and C, the sign-off command at the
release bars, and each level's hand-off views with their four checks.

Every level's figures had been recorded before, because the sign-off command
refuses ``--record`` beside ``--release``: the bench figures of steppings A
and B with ``--only bench,mutants,coverage --record``, and stepping C and the
derivative in whole ``--record`` runs on the same layouts (run records 32 and
33). The record item then compared every level with the record and passed.
In the clean checkout the lock item is not applicable, because no locked
limits stand beside it; it passed in the working tree's runs.

Every final DEF of the release run equals the working tree's, line for line:
stepping A md5 ``da34965e`` and stepping B ``db31dd95`` as at release 2.0,
stepping C ``551f3342`` and the derivative ``a791f6ff``.

.. code-block:: text

   SIGNOFF PASS asolo_ptb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   handoff check: asolo_ptb LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 277 s
   SIGNOFF PASS asolo_ptb_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   handoff check: asolo_ptb_b LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 274 s
   base layers: every one of 10 layers below Metal1 matches
   SIGNOFF PASS asolo_ptb_c: 30 passed; not applicable: lock, rebuilt, levels, faults
   handoff check: asolo_ptb_c LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 293 s
   SIGNOFF PASS asolo_ptb6: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   handoff check: asolo_ptb6 LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 445 s
   make signoff: level a passed in 1575 s
   make signoff: level b passed in 1297 s
   make signoff: level c passed in 1276 s
   make signoff: level 6 passed in 2129 s

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure, sign-off unless named
     - ``asolo_ptb``
     - ``asolo_ptb_b``
     - ``asolo_ptb_c``
     - ``asolo_ptb6``
   * - Setup, slow corner, func; shift
     - +0.506; +6.033 ns
     - +0.506; +6.033 ns
     - +0.508; +6.032 ns
     - +0.344; +4.899 ns
   * - Hold, fast corner, func; shift
     - +0.123; +0.068 ns
     - +0.123; +0.068 ns
     - +0.123; +0.068 ns
     - +0.102; +0.102 ns
   * - Power on the workload, typical corner; clock network
     - 42.47; 15.76 mW
     - 42.47; 15.76 mW
     - 42.47; 15.76 mW
     - 50.12; 17.50 mW
   * - Clock latency; skew; port-register skew
     - 2.267; 0.312; 0.186 ns
     - 2.267; 0.312; 0.186 ns
     - 2.268; 0.310; 0.186 ns
     - 2.218; 0.431; 0.251 ns
   * - Static IR drop
     - 0.10%
     - 0.10%
     - 0.10%
     - 0.12%
   * - Lines, branches covered
     - 99.2%, 98.1%
     - 99.3%, 98.4%
     - 99.3%, 98.1%
     - 99.3%, 98.1%
   * - Mutants caught, all; control
     - 93%; 100%
     - 93%; 100%
     - 93%; 100%
     - 93%; 95%
   * - Synthesized cells; cell area
     - 36,429; 1,007,582 um2
     - 36,922; 1,007,582 um2
     - 35,857; 1,007,582 um2
     - 48,527; 1,338,906 um2
   * - Own clock report, slow corner: insertion; skew
     - 2.196 to 2.522; 0.326 ns
     - 2.196 to 2.522; 0.326 ns
     - 2.198 to 2.522; 0.323 ns
     - 2.154 to 2.611; 0.457 ns
   * - Spare check
     - 2.16%
     - not run
     - not run
     - 2.07%
   * - Commit decision, placed; final
     - +1.106; +1.245 ns
     -
     -
     - +0.964; +0.880 ns

The spare check is not run on steppings B and C, whose changes use spares,
as its rule that every spare stays free no longer holds. Stepping C's spares
left free are in run record 32. The derivative's control mutant figure holds
the lane-4 split arm that the fix leaves unreachable (``tb/README.rst``).

CI (``.ci/run``) passed in a clean clone of ``db8e7dc`` with an empty
``HOME`` in 671 s.

Not run: the kit's extra DRC rules, as at every release; the derivative's
correlation with the flow on its new layout; the protocol models, which stay
outside CI and ``make signoff`` (run record 31 gives their results at this
commit's model files).
