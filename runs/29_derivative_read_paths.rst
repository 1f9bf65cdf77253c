Derivative read paths, placement nets and capture clock delays
==============================================================

The derivative's layout of run record 28 kept +0.079 ns of setup on a read of
lane 2's low-word macro, and its global route overflowed at the die's west
margin and at the page buffers' west end. This record follows the five
findings of the design review's section Review of the derivative for hand-off
(H1 to H5). Every layout run below started from the floorplan of commit
``fb40fd9`` with 8 threads, unless a row names 6, and was judged at global
route first. Setup is the slow corner's, after the repair at global route
unless a column says otherwise.

Correlation (H4)
----------------

``make correlation DESIGN=asolo_ptb6 CORRELATION_SIGNOFF=build/signoff/asolo_ptb6``
on the final layout of run record 28:

::

   mode   corner check    flow ns  sign-off  diff ps  ends  largest ps  mean ps  largest at
   func   slow   setup    +0.0821   +0.0787     +3.4   200       -23.8      6.4  g_lane[3].u_rob.capture_data[58]$_DFF_P_/D
   func   typ    setup    +2.1341   +2.2158    -81.7   200      -112.3      8.2  tbl_valid  OFF: worst, largest
   func   fast   setup    +2.6999   +2.7702    -70.4   200       -70.4      4.9  scan_out[4]  OFF: worst
   shift  slow   setup    +3.9997   +4.0231    -23.5   200       -33.5      8.2  u_reg_port.u_control_gate.u_cell_copy_1/GATE
   correlation: FAILED, 2 problems

Every hold figure and both modes at the slow corner, where the closure runs
below are judged, lie within the integration notes' tolerances. The two
misses are output ports, 52 to 112 ps, with the flow the more pessimistic.
Forcing sign-off's own reference register (``u_reg_port.pred_b_q[4][17]``,
from its effective constraints) into the flow's session left ``scan_out[4]``
at +2.105 ns against sign-off's +2.216 ns, so the choice of register is not
the cause. The two timers take that register's clock differently at an
output's setup check: sign-off with the late derate and no reconvergence
credit (1.5105 ns to the pin at the typical corner), the flow's timer with the
early derate and 0.037 ns of credit for the common path (1.367 ns). The
difference is 10% of the reference's latency less the credit, which fits the
misses at both corners. The row stays in ``signoff/pending``.

On the kept layout below, against its own sign-off run, the worst figures of
every mode and corner but the same two output-port misses (-121.8 and
-66.7 ps) lie within tolerance, and one more item misses: at the slow corner
the largest endpoint difference is -105.2 ps, against 100 ps, on
``g_lane[4].u_lane.state[27]``, with the flow again the more pessimistic. The
endpoints over 40 ps are all lane 4 and 5 registers whose logic stands at the
page buffers' west end, where the nets detour. Their cause was not isolated.

Placement of the FIFOs, heads and capture registers (H1, H3)
-------------------------------------------------------------

Synthesis keeps no module for one lane's FIFO (``tools/README.rst``), so the
regions below found their cells by register name (``u_commit.g_fifo[L].slot``
and ``g_slot``, ``g_lane[L].u_rob.head_data``) and by the gates that drive
only one lane's members (228 gates). Where the layout lay between the runs, a
run of the placement alone read its wire length and where each unit's
registers stood.

.. list-table::
   :header-rows: 1
   :widths: 38 16 16 30

   * - Run
     - Setup
     - First route
     - What happened
   * - Layout of run record 28
     - +0.102 ns
     - 1,115 edges
     - FIFOs of lanes 0 and 2 to 5 a row or more south, heads beside them
   * - FIFOs and heads fenced at each row's corridor mouth (exclusive,
       260 um, 63% full)
     - -0.590 ns
     - not converged (1,193 edges short)
     - wire 9.68 against 7.88 m; the lanes moved west and the register port
       into the south band
   * - Heads fenced at the mouths (110 um)
     - -1.099 ns
     - not converged (1,252)
     - FIFOs moved into the spine, lane 0's logic spread over three rows
   * - FIFOs, heads and capture registers fenced in their own corridor
     - -25.05 ns
     - not converged (half the die)
     - the lanes lost their corridors
   * - FIFOs and heads held in their own row's corridor, others allowed
     - -2.888 ns before repair
     - not converged (53% of the die)
     - stopped; the capture registers went to the channel
   * - Capture registers in three-row bands at their pins, heads towards the
       lane gap, tie and scan changes below (6 threads)
     - -1.815 ns before repair
     - not converged (5,268)
     - the FIFOs went to the south band and their nets crossed lane 4's macro
   * - Commit decision held at the middle corridor's mouth (placement only)
     - -8.67 ns placed
     -
     - wire 5.84 against 4.90 m; FIFOs and capture registers into the spine

The capture registers sit anywhere between their macro's pins and the heads,
because for the placer the wire from pin to register weighs what the wire from
register to head does. Their gate, and the reorder buffer's read control that
drives its enable, follow the commit decision, which lies south beside the
filter. Holding the FIFOs near their lanes took room that the spine and the
corridors do not have beside the lanes' own logic (about 42,000 and
71,000 um2 a lane at placement), and the placer moved whole units to make it.
None of these was kept.

The placement alone showed another pull. Synthesis ties every constant input
to one tie cell of each kind (8,621 and 2,679 loads), and timing-driven
placement buffered those nets and the scan enable (11,054 loads) into about
4,300 cells by where the registers stood midway. Those trees held unrelated
registers together. Placed with the tie loads taken off and tied again after
it, eight to a cell, and the scan enable unbuffered, the wire fell from 4.90
to 4.55 m:

.. list-table::
   :header-rows: 1
   :widths: 38 16 16 30

   * - Run
     - Setup
     - First route
     - Final layout
   * - Ties made again after placement
     - -0.222 ns
     - 1,693 edges
     -
   * - Ties made again and scan enable unbuffered (kept, commit ``494c7dc``)
     - +0.187 ns
     - 1,026 edges, 2,218 tracks
     - +0.201 ns, but the commit decision at +0.201 ns, under its 0.364 ns
       margin

Clock (H2)
----------

Hanging each reorder macro's clock buffer on the leaf of its capture gate
copies that carried most of its registers put the macro on one branch with
them, but the copies stand where the capture registers are, and the long
leaves took insertion to 3.176 ns and skew to 1.196 ns on placement
estimates, with setup at -0.253 ns at global route. Delaying the capture gate
copies instead:

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 27

   * - Run
     - Tree stage
     - Global route
     - Final
     - Clock report, slow corner
   * - Copies delayed to 0.15 ns, no other change
     - +0.612 ns
     - -1.490 ns
     - -0.375 ns
     - a repair round left setup worse and was kept
   * - 0.15 ns per copy, with the placement change
     - +0.591 ns
     - +0.344 ns
     - +0.417 ns
     - fails, two macros at 0.224 and 0.245 ns
   * - 0.10 ns per copy
     - +0.584 ns
     - +0.058 ns
     - +0.413 ns
     - fails, three at 0.200 to 0.205 ns
   * - 0.05 ns per copy
     - +0.515 ns
     - +0.151 ns
     - -0.247 ns
     - a repair round took +0.350 to -0.260 ns and was kept
   * - 0.05 to 0.10 ns per macro, cells legalized and held, worse rounds
       taken back (kept, commit ``9248015``)
     - +0.612 ns
     - +0.205 ns
     - +0.356 ns
     - passes, every macro within 0.116 ns, skew 0.477 ns

The reviewer of the first version (design review, Q1 to Q6) showed that a
floor alone lets one cell and the routing take a macro past the clock
report's 0.2 ns, as the runs did, and that the step must measure each macro
as the report does. The kept step does both, legalizes its cells each round
and marks them ``dont_touch``. Its tree stage put the twelve macros' capture
registers +0.058 to +0.114 ns after their pins (clock report on the tree
stage's estimates). Routing and the routed tree's repair moved them by up to
0.155 ns, all the large moves towards the macro (lanes 2 and 4), so the read
paths of those macros lost part of the gain. The repair on the routed database now takes a round back, where the
layout tool can, when it leaves setup worse (``eco_take_back``), after one
round had taken setup from +0.350 to -0.260 ns and kept it.

The kept layout, built again in the main tree, gave the same final DEF as the
run above, line for line. Both four-lane steppings were redone with the new
scripts and gave the same final DEFs as before, line for line.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, slow corner unless named
     - Run record 28
     - Kept layout
   * - Setup, final layout (flow's extraction)
     - +0.082 ns
     - +0.356 ns
   * - Worst path
     - lane 2's low-word read
     - lane 4's high-word read
   * - Commit decision, final (``make decision_report``)
     - +0.710 ns
     - +0.936 ns
   * - Insertion; skew (``make clock_report``)
     - 2.228 to 2.588 ns; 0.360 ns
     - 2.104 to 2.581 ns; 0.477 ns
   * - SRAM clock pins against their capture registers
     - 0.144 ns
     - 0.116 ns
   * - First route, gcell edges and tracks; final route
     - 1,115, 2,389; 126
     - 1,040, 1,994; 104
   * - Tracks over: lane gaps, west edge, page west end
     - 49, 300, 820
     - 193, 782, 683
   * - Cell area
     - 1,377,975 um2
     - 1,372,331 um2

The twelve macros' figures before and after stand in the floorplan and
clocking document, section Capture clock delays. The read margin stays under
the aim of +0.5 ns, and the overflow moved rather than fell: the page buffers'
west end carries less and the west edge more, where the clock gates' enables
could free 334 of its 782 tracks (``runs/29_asolo_ptb6_congestion.png``). The FIFOs' place, the cause of both,
is unchanged, so both stay listed in ``signoff/pending``.

Bench (H5)
----------

The lane-4 split mutant changes a lane's state when a split finds no open
field. A SymbiYosys run on ``ptb_lane`` alone at lane 4, with what the
descriptor and commit unit give as assumptions, failed its base case at
step 16: a lane holds its bound over a restore, so a bound left open by beats
outside a segment still shows after the restore has loaded a state with no
open field, and a stall then splits that lane. The last ``segments`` record
(``tb/README.rst``) reaches the case, passes on the RTL at both lane counts
and both steppings, and fails with the mutation made by hand:

::

   BENCH FAIL segments: ... state word 36 saved as 0000000000400000 after an idle segment, first saved as 0000000000000000

It also shows that such a split counts in ``SPLITS`` and emits no piece, and
that with three more fast fields the record input hangs for good, because no
split fires outside a segment. Neither is changed here.

Not run
-------

Sign-off was not run on the experiments. The mutation check on the new bench
and sign-off on the kept layout are in the release run (run record 30).
