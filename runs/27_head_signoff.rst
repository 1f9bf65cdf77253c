Four lanes on the corrected flow, and the derivative on its frozen outline
==========================================================================

Both four-lane steppings were rebuilt on the flow with the kit's wire and via
figures (run record 22), the trees kept on one side of the SRAMs and the rows
cut under the hard blockages (run record 23), the port buffers kept from
repair and the repair's changes routed again until clean (run record 26). The
layout was made from commit ``899b30f`` with 8 threads, and later commits
change no stage's input, so it is the layout of the commit that the README
names. ``make signoff-a`` and ``make signoff-b`` ran with
``SIGNOFF_FLAGS=--record``, and their figures are now in ``runs/signoff.csv``.

Four lanes
----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Stepping A
     - Stepping B
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Setup, slow corner (func)
     - +0.640 ns
     - +0.506 ns
     - +0.506 ns
   * - Hold, worst (shift, fast corner)
     - +0.085 ns
     - +0.068 ns
     - +0.068 ns
   * - Power on the workload, typical corner
     - 40.60 mW
     - 42.47 mW
     - 42.47 mW
   * - Clock latency, skew (sign-off)
     - not recorded, 0.455 ns
     - 2.267 ns, 0.312 ns
     - 2.267 ns, 0.312 ns
   * - Port-register skew
     - 0.250 ns
     - 0.186 ns
     - 0.186 ns
   * - IR drop
     - 0.10%
     - 0.10%
     - 0.10%
   * - Cell area
     - 997,800 um2
     - 1,007,582 um2
     - 1,007,582 um2
   * - Global-route overflow, first and final route
     - 1,037 and 1,060 gcell edges (run record 23)
     - 293 and 183 gcell edges
     - (stepping A's)

The overflow figures are those of ``make congestion``: the router's count of
gcell edges over the adjusted capacity after its first full route and after
the incremental route that follows the repairs, as in run record 23. An
earlier draft of this record gave 387 edges, which was the router's progress
line after its last rip-up pass of the first route, a different count. For
the derivative the final route ends with a count of edges that hold more wires
than free tracks and gives no count over the adjusted capacity; ``make
congestion`` failed to say so until it was taught both endings, and now fails
where an incremental route ends with neither (seen on a copy of the
derivative's route log with that line removed).

The project's checks on stepping A's final layout all passed: the scan flush
through all eight chains, the four-state reset check, the clock report
(insertion 2.196 to 2.522 ns at the slow corner, skew 0.326 ns, SRAM pins
within 0.107 ns), the spare check (2.16%, open as before), the floorplan check,
the stepping B reserve (1.128 ns on the register port, 1.874 ns on the pass
decision), the reset report (recovery +4.253 ns, removal +0.553 ns at the fast
corner), the scan-enable report (``scan_en`` hold +0.703 ns) and the IR feed
points. Stepping B used 9 spares, rerouted 29 nets, and every layer below
Metal1 equals stepping A's (``make base_layers``).

Setup margin fell from +0.640 to +0.506 ns and power rose by 1.87 mW, most of
it in the clock network (15.76 mW). Both stay inside their limits. Neither
cause was isolated here.

The hand-off views of both steppings were written, and their checks passed
the LEF, the netlist and the SDC but at first failed the Liberty view on one
arc, the same on both:

::

   liberty check: slow tbl inputs    hold    clk    2 arcs, worst tbl_ready rise: flat 1.5016, model 1.5302, +28.6 ps OFF
   liberty check: typ tbl inputs     hold    clk    2 arcs, worst tbl_ready rise: flat 0.9554, model 0.9731, +17.7 ps OFF
   liberty check: fast tbl inputs    hold    clk    2 arcs, worst tbl_ready rise: flat 0.6539, model 0.6674, +13.5 ps OFF

The cause was found by timing the earliest ``tbl_ready`` path at the slow
corner with the delivered netlist, SPEF and constraints in both timers. The
path is the same cell for cell, but one ``sg13g2_a22oi_1`` on it took
0.108 ns in the layout tool, which writes the model, against 0.137 ns in
OpenROAD, sign-off's timer. The layout tool times a gate's inputs that carry
one signal as switching together unless told otherwise (``tools/README.rst``);
flat timing in the layout tool read the same 1.5302 ns as the model. A model
written with that setting off read 1.5011 ns. The model writer now runs a
layout hook that turns it off (commits ``19cb8ff`` and ``8abbe8f``), and with
views written again the checks passed on both steppings:

::

   liberty check: slow tbl inputs    hold    clk    2 arcs, worst tbl_ready rise: flat 1.5016, model 1.5011, -0.5 ps ok
   liberty check: typ tbl inputs     hold    clk    2 arcs, worst tbl_ready rise: flat 0.9554, model 0.9550, -0.4 ps ok
   liberty check: fast tbl inputs    hold    clk    2 arcs, worst tbl_ready fall: flat 0.6721, model 0.6720, -0.1 ps ok
   liberty check: PASS every arc of every port group within 10 ps of flat timing
   handoff check: asolo_ptb LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 455 s
   handoff check: asolo_ptb_b LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 357 s

The flow's own stages keep the layout tool's default, so the layout did not
change.

Repeat from an empty build folder
---------------------------------

Both steppings were built again from an empty build folder at commit
``3aba9ff`` (8 threads), which changes no stage input since ``899b30f``, and
signed off without ``--record``. The flow's final figures repeated to the
last digit (setup +0.5044 ns at the slow corner), and sign-off's ``record``
item compared every recorded figure in ``runs/signoff.csv`` with the new run:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS asolo_ptb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS asolo_ptb_b: 31 passed; not applicable: rebuilt, levels, faults

The counts are one higher than those of the ``--record`` runs above, where
the ``record`` item writes the figures and is not applicable.

Correlation
-----------

``make correlation`` ran on stepping A's final layout against its whole
sign-off run (matched by the DEF's checksum):

::

   mode   corner check    flow ns  sign-off  diff ps  ends  largest ps  mean ps
   func   slow   setup    +0.5044   +0.5058     -1.4   200       -91.7     14.7
   func   slow   hold     +0.3669   +0.3798    -12.8   200       +17.2      4.2
   func   typ    setup    +2.3609   +2.3738    -12.9   200       -79.3      5.5
   func   typ    hold     +0.2202   +0.2193     +0.9   200        +9.4      2.5
   func   fast   setup    +2.8675   +2.8745     -7.0   200       -51.2      3.3
   func   fast   hold     +0.1178   +0.1228     -5.0   200        -5.6      1.5
   shift  slow   setup    +6.0070   +6.0332    -26.2   200       -38.4     14.7
   shift  slow   hold     +0.2526   +0.2508     +1.8   200       +17.2      4.2
   shift  typ    setup    +8.3360   +8.3493    -13.3   200       -20.9      6.5
   shift  typ    hold     +0.1283   +0.1273     +0.9   200        +9.4      2.5
   shift  fast   setup    +9.6268   +9.6319     -5.2   200       -10.4      3.9
   shift  fast   hold     +0.0682   +0.0676     +0.5   200        -5.6      1.5
   correlation: FAIL shift slow setup: worst outside the tolerance

Every figure is within the tolerances of the integration notes except the
worst setup slack in shift mode at the slow corner, 26.2 ps against 25 ps, on
paths with 6.0 ns of slack. It stands open in ``signoff/pending``. The check
now matches a whole sign-off run by its DEF's checksum. Given stepping B's run
for stepping A's layout, it failed as it must ("timed another DEF").

A probe then tried the hand-off fix's setting on the flow's side of the
correlation:
``scripts/correlation.tcl`` in a scratch copy with the layout tool's joint
timing of a gate's inputs turned off, on stepping A's final layout. Every one
of the twelve figures came out as before to 0.1 ps, shift setup at the slow
corner still 26.2 ps off, so that setting is not the cause of the miss.

The miss lies on the worst path itself, ``rst_n`` into the first stage of
the register port's core reset synchronizer, under its 20 ns maximum delay.
Timed on each side with the same constraints file, the path splits so:

::

   flow      input external delay 10.3958 (reference g_lane[1].u_lane.layout[5]$_DFF_P_/CLK)  arrival 13.6509  slack 6.0070
   sign-off  input external delay 10.3799 (reference u_reg_port.pred_b_q[2][9]$_DFFE_PP0P_/CLK) arrival 13.6252  slack 6.0332

The constraints refer the port's budget to the register nearest the mean clock
arrival, found when they are read. The two timers pick different registers,
and the flow's arrives 15.9 ps later. The rest, 9.8 ps, is the flow's
extraction on the 3.25 ns path through the reset tree (0.3%). The check is
left as it is, and the miss stays open with this cause.

Commit decision
---------------

``make decision_report`` (new) times the paths from the commit unit's
registers back into them at the slow corner, on the placed layout with ideal
clocks and estimated wires and on the final layout with the tree and the
extraction, against a margin of 5% of the period (0.364 ns, specification,
section Commit). It failed as it must with the margin raised to 2 ns.

::

   asolo_ptb   placed  decision slack 1.106 ns (15.2% of 7.2727 ns) from u_commit.g_fifo[0].stamp[3]$_DFFE_PP0P_/Q to u_commit.g_fifo[0].count[2]$_DFF_PP0_/D
   asolo_ptb   final   decision slack 1.245 ns (17.1% of 7.2727 ns) from u_commit.g_fifo[0].stamp[5]$_DFFE_PP0P_/Q to u_commit.g_fifo[0].count[2]$_DFF_PP0_/D
   asolo_ptb6  placed  decision slack 0.815 ns (11.2% of 7.2727 ns) from u_commit.g_fifo[5].stamp[5]$_DFFE_PP0P_/Q to u_commit.out_data[8]$_DFFE_PP_/D
   asolo_ptb6  final   decision slack 0.615 ns (8.5% of 7.2727 ns) from u_commit.g_fifo[0].stamp[2]$_DFFE_PP0P_/Q to u_commit.g_fifo[2].stamp[21]$_DFFE_PP0P_/D

The derivative's decision loses 0.2 ns from placement to the final layout,
where the unit spreads over the channel and the south band (design review
X1), and keeps 8.5% of the period.

Restore bound in the bench
--------------------------

The specification bounds the record input's wait for a restore at 12 cycles
a lane, and the bench printed the longest wait in normal traffic without
judging it. The ``stallflag`` part of ``split`` now fails above the bound.
``signoff run --only bench`` (own folders) passed at HEAD on stepping B and
the derivative, whose sign-off runs above used the bench before this check:

::

   stallflag: normal traffic: longest wait at the record input 38 cycles      (stepping B, bound 48)
   stallflag: normal traffic: longest wait at the record input 54 cycles      (six lanes, bound 72)

With the bound lowered to 8 cycles a lane in a scratch copy, the six-lane
bench failed: ``BENCH FAIL split: normal traffic: the record input waited 54
cycles, over the restore's 48``. Stepping A runs no ``stallflag``.

Stages redone after the hook change
-----------------------------------

Commit ``19cb8ff`` added the timing model's hook to ``tools/layout_hooks.tcl``,
which every late stage reads as an input, so the next make calls redid both
levels' stages from the clock tree on. No stage calls the new hook. Stepping
A's final DEF came out line for line as the one sign-off had timed, and the
derivative's differed only in the order in which the fence groups list their
members, with every placement and wire the same (the DEF's words, sorted,
are equal). The flow's final figures repeated (derivative setup +0.2433 ns,
hold +0.1131 ns at the fast corner).

Six lanes on the frozen outline
-------------------------------

The derivative was built from its frozen RTL on the frozen outline, core
2400.96 x 1697.22 um and die 2421.12 x 1719.90 um, with the flow of commit
``899b30f`` and 8 threads, every stage from synthesis to the GDS merge. Later
commits change no stage input of it. ``make signoff-6`` ran every project
check on its final layout and then ``signoff run signoff/asolo_ptb6.toml
--record``, both modes, with the bench, coverage and mutants at six lanes:

::

   SIGNOFF PASS asolo_ptb6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv`` (``asolo_ptb6`` rows). The ``record``
item is not applicable because the locked limits hold no recorded figures of
this level to compare with.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Figure
     - Frozen outline
     - Source
   * - Setup, func, slow corner
     - +0.251 ns (flow's own +0.243 ns)
     - sign-off, final stage
   * - Hold, worst mode and corner
     - +0.082 ns (shift, fast)
     - sign-off
   * - Hold, func, fast corner
     - +0.113 ns
     - sign-off
   * - Setup, shift, slow corner
     - +6.369 ns
     - sign-off
   * - Power on the workload, typical corner
     - 51.31 mW, clock network 18.65 mW, SRAMs 6.18 mW
     - sign-off
   * - Clock latency, skew (sign-off)
     - 2.516 ns, 0.332 ns
     - sign-off
   * - Port-register skew
     - 0.188 ns
     - sign-off
   * - IR drop
     - 0.104% (1.25 mV)
     - sign-off
   * - Die area
     - 4,164,084 um2 against the goal of 4,164,100 um2
     - sign-off goal
   * - Cell area, spares included
     - 1,377,385 um2, 52.2% of the free core
     - floorplan check
   * - Synthesized cells
     - 50,305 (bar 93,000)
     - sign-off size check
   * - Coverage, lines and branches
     - 99.31%, 98.16%
     - sign-off
   * - Mutants caught, all and control
     - 93.3%, 95.0%
     - sign-off
   * - Global-route overflow
     - 1,086 gcell edges after the first route; after the final route 120
       edges with more wires than free tracks
     - ``make congestion``
   * - Router violations, DRC, LVS, antennas
     - 0, 0, pass, 0
     - route log, sign-off

Project checks on the final layout (``make signoff-6``), all passed:

* scan flush: all eight chains shift their pattern through (1,583 to 1,584
  registers on ``clk``, 39 on ``reg_clk``, 11,125 scan flops);
* four-state check: no unknown control output after reset, 92 clock gate
  enables checked at six lanes;
* clock report: insertion 2.507 to 2.848 ns at the slow corner, skew
  0.342 ns, SRAM pins within 0.112 ns (typical 1.561 to 1.854 ns, fast 1.020
  to 1.291 ns). The insertion is under the 3.0 ns limit and over the first
  tree's aim of 2.7 ns (design review D2);
* spare check: 163 clusters of each kind, every kind within 96.1 um,
  2.15% of the cell area;
* floorplan check: outline as frozen, 1.41:1, 52.2%, 15 macros in three tile
  rows, channel 98.3 um, every pin on its edge, eight chains, none ending on a
  first stage;
* reset report: recovery +3.654 ns and removal +1.756 ns at the slow corner,
  removal +0.646 ns at the fast corner, one balanced tree of 507 buffers;
* scan-enable report: shift hold +0.692 ns at the fast corner on the tree's
  pins, +0.083 ns for the whole layout, no repair cell in the tree;
* IR feed points: ``signoff/asolo_ptb6.sources.toml`` matches the final
  layout (288 VDD and 257 VSS feed points).
* commit decision (added after the sign-off run, see above): +0.815 ns
  placed and +0.615 ns final against the 0.364 ns margin.

Global-route overflow by region (``scripts/congestion_regions.py`` on the
route stage's report, which lists 549 overflowed gcells after the repairs'
incremental route; tracks over capacity by direction):

::

   region                    edges  horizontal  vertical
   tile row 1 corridor           2           0         7
   tile row 2 lane gap          48           0        49
   tile row 2 corridor          21          21         5
   tile row 2 mouth              1           0         1
   channel                     207         634       115
   south band                   57          10        97
   spine                         6           0        11
   reorder block, rest         207           8       433

Every other region is clean. The channel and the south tile row carry the
overflow, where the southbound nets of all three rows meet the commit unit
that the placer put in the channel (design review X1). The detailed router
ended with no violation; in the first repair round the changed nets needed a
second routing call to clear one short (``route_changes``, run record 26).
The overflow is over release 1.0's 617 edges; it stands open.

``make congestion DESIGN=asolo_ptb6`` reads the same report by net class
(``runs/27_asolo_ptb6_congestion.png``, overflow in red over the macros in
grey, north up):

::

   congestion: region          gcells  horizontal  vertical  tracks
   congestion: lane gap            70          20        56      76
   congestion: west edge          197           0       436     436
   congestion: page west end      217         638       167     805
   congestion: east strip           6           0         7       7
   congestion: elsewhere           59          15        52      67
   congestion: tracks over capacity that each class's nets could free, by region
   congestion: region                data  clock tree gated clock gate enable scan enable  reset tree
   congestion: west edge              436         212           0          78           0           0
   congestion: page west end          805          65          17          55          54          35

Two places hold nine tenths of it. At the page buffers' west end, where the
channel meets the spine beside the south tile row's east macro, data nets
bound for the south band crowd the gap between the macros' corners. Along the
west edge, in the thin strip between the core's edge and the west macros below
the northmost one, the vertical tracks run over, and the clock tree's nets
share them.
Neither was changed in this run.

The hand-off views of the derivative were not written: they belong to its
release. The layout picture is ``doc/asolo_ptb6_layout.png``.

All three levels at one commit
------------------------------

After the changes above (the model hook, the decision report, the restore
bound in the bench), ``make signoff-a``, ``make signoff-b`` and ``make
signoff-6`` ran again at commit ``ea31ac2`` with 8 threads, without
``--record``, on the layouts already built. Every project check passed on
each, including the new decision report, both steppings' hand-off checks
passed all four views, and sign-off's ``record`` item found every recorded
figure equal. The derivative's run:

::

   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        16 of 16 items passed, 52 s
   PASS  slack        42 of 42 items passed, 219 s
   PASS  clocks       16 of 16 items passed, 385 s
   PASS  power        4 of 4 items passed, 421 s
   PASS  equiv        6 of 6 items passed, 422 s
   PASS  mutants      2 of 2 items passed, 450 s
   PASS  ir           2 of 2 items passed, 594 s
   PASS  lvs          11 of 11 items passed, 692 s
   PASS  drc          3 of 3 items passed, 713 s
   PASS  rtl          7 of 7 items passed, 1248 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS asolo_ptb6: 30 passed; not applicable: frozen, rebuilt, levels, faults

   SIGNOFF PASS asolo_ptb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   handoff check: asolo_ptb LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 294 s
   SIGNOFF PASS asolo_ptb_b: 31 passed; not applicable: rebuilt, levels, faults
   handoff check: asolo_ptb_b LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 294 s

CI (``.ci/run``) passed in a clean clone of commit ``1ef8c27`` with an empty
``HOME``.
