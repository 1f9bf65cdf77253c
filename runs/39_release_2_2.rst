Release 2.2
===========

Release 2.2 holds five levels: steppings A, B and C and the six-lane
derivative as at release 2.1, and the 150 MHz speed grade ``asolo_ptb_150``,
each with its hand-off views. The release run cloned commit ``e21048a`` into a
new folder, linked its build folder to an empty one, and ran, with an empty
``HOME`` and the session's environment otherwise::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

It ended after 9,206 s (2 h 33 min) on 8 threads, with exit status 0. The
kit's extra DRC runs of run record 36 and a CI run shared the machine for
part of it, so the times are longer than release 2.1's. ``make signoff`` ran
the levels in turn, each to its own verdict: every level built to GDS, the
project's layout checks, the base-layer comparisons of steppings B and C, the
sign-off command at the release bars, and each level's hand-off views with
their four checks.

.. code-block:: text

   SIGNOFF PASS asolo_ptb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   handoff check: asolo_ptb LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 352 s
   SIGNOFF PASS asolo_ptb_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   handoff check: asolo_ptb_b LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 360 s
   base layers: every one of 10 layers below Metal1 matches
   SIGNOFF PASS asolo_ptb_c: 30 passed; not applicable: lock, rebuilt, levels, faults
   handoff check: asolo_ptb_c LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 367 s
   SIGNOFF PASS asolo_ptb6: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   handoff check: asolo_ptb6 LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 459 s
   SIGNOFF PASS asolo_ptb_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   handoff check: asolo_ptb_150 LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 315 s
   make signoff: level a passed in 1725 s
   make signoff: level b passed in 1751 s
   make signoff: level c passed in 1561 s
   make signoff: level 6 passed in 2720 s
   make signoff: level 150 passed in 1449 s
   release run: exit 0 after 9206 s

The grade's figures had been recorded in its own ``--record`` run on the same
layout (run record 38), and the other levels' figures do not move, so the
record item compared every level with the record and passed. In the clean
checkout the lock item is not applicable, because no locked limits stand
beside it. It passed in the working tree's runs.

Every final DEF of the release run equals the working tree's, line for line:
stepping A md5 ``da34965e``, stepping B ``db31dd95``, stepping C ``551f3342``
and the derivative ``a791f6ff``, as at release 2.1, and the grade
``514472b8``. The flow's changes for the grade (the read clock structure,
the gate copies by macro, the capture registers' reach and the constraints
read after extraction) are off in the released levels, and before the release
run steppings A, B and C and the derivative had also been rebuilt in a
separate checkout of ``0be81d9`` to the same DEFs.

Every project check passed at every level: the scan flush through every
chain, the four-state check, the clock report, the spare and floorplan
checks, the reset and scan-enable reports, the supply feed points, the
commit decision and, on stepping A, the stepping B reserve. The grade's
figures are those of run record 38. The README's status table gives every
level's.

Commits after ``e21048a`` are documents, the extra DRC configurations, which
``make signoff`` does not read, and two flow changes that the review of the
grade's read clock structure asked for (design review, section Review of the
grade's read clock structure): the routed repair's guard that keeps a read
clock pin on its branch now looks at the pin's driving cell (G2), and the
tree stage stops if the latest ``clk`` sink or the capture lead plus spread
already breaks its limit (G3). Neither moves a layout. In a separate checkout
the grade rebuilt from its tree stage to the same final DEF (``514472b8``),
with the tree stage reading 2.923 ns for the latest sink and 0.148 plus
0.328 ns for the lead and spread, stepping A rebuilt from synthesis to
``da34965e`` and the derivative from synthesis to ``a791f6ff``. Stepping A's and the derivative's routed repairs join no clock
pins, and the new tree-stage step is off in the released levels.

Not run in the release: the kit's extra DRC rules, which the release bars
leave out and which ran once in run record 36; ``make correlation``, which
ran on the grade in run record 38.
