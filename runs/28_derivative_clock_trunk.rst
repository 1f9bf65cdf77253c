Derivative clock trunk down the lane gap, and the overflow's causes
===================================================================

The derivative's clock tree on the frozen outline came to 2.507 to 2.848 ns
of insertion at the slow corner (run record 27), over the first tree's aim of
2.7 ns (design review D2). Its root stood at the west edge of the spine in the
middle corridor's mouth, and the trunk ran east along the north corridor and
south down the spine to it. Traced on that layout with sign-off's slow
extraction, the root's output came 0.888 ns after the pin, and the tree
builder's first level stood 728 um back west at (866.9, 1016.8) um, the middle
of the sinks. The latest sink (``g_lane[4].u_lane.emission[64]``) was reached
through the root, west to that first level, south to the channel, east and
north again, about 2,860 um before the clock first branched.

Fix
---

``flow/cts.tcl`` can now turn the trunk south at the middle of the lane gap
(``clock_trunk_gap``, set for the derivative only). The trunk runs east along
the north corridor to x = 766 um and down the gap, and the root stands beside
the gap in the middle corridor at (844.8, 1069.7) um, next to the middle of the
sinks. The four-lane steppings keep their trunk: all their stages were redone
with the new scripts and gave the same final DEF, line for line, for both
steppings. The change departs from the plan's fix for D2, so it was reviewed
(design review, section Review of the derivative's clock trunk, K1 to K3).

Every derivative stage from global placement on was redone with 8 threads, and
``make signoff-6`` ran with ``SIGNOFF_FLAGS=--record``: **SIGNOFF PASS**, 29
checks, and every project check passed on the final layout.
``make signoff-a`` and ``make signoff-b`` ran at the same commit with
``--record``: SIGNOFF PASS (29 and 30 checks), every project check and all
four hand-off view checks passing on both steppings, and ``runs/signoff.csv``
unchanged for them. ``.ci/run`` passed in a clean clone of ``814deae`` with an
empty ``HOME``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, slow corner unless named
     - Root in the spine (run record 27)
     - Trunk down the lane gap
   * - Pin to root output, sign-off's extraction
     - 0.888 ns
     - 0.618 ns
   * - Insertion, clock tree stage (placement estimate)
     - 2.338 to 2.803 ns
     - 2.126 to 2.564 ns
   * - Insertion, final layout (``make clock_report``)
     - 2.507 to 2.848 ns
     - 2.228 to 2.588 ns
   * - Skew, own clock report; sign-off's
     - 0.342 ns; 0.332 ns
     - 0.360 ns; 0.355 ns
   * - SRAM clock pins against their capture registers
     - 0.112 ns
     - 0.144 ns
   * - Clock latency (sign-off)
     - 2.516 ns
     - 2.288 ns
   * - Setup, func; shift (sign-off)
     - +0.251 ns; +6.369 ns
     - +0.079 ns; +4.023 ns
   * - Hold, fast corner, func; shift (sign-off)
     - +0.113 ns; +0.082 ns
     - +0.099 ns; +0.099 ns
   * - Port-register skew (sign-off)
     - 0.188 ns
     - 0.178 ns
   * - Power on the workload, typical corner; clock network
     - 51.31 mW; 18.65 mW
     - 51.14 mW; 18.41 mW
   * - IR drop (sign-off)
     - 0.104%
     - 0.075%
   * - Commit decision, placed and final (``make decision_report``)
     - +0.815 ns, +0.615 ns
     - +0.815 ns, +0.710 ns
   * - Reset recovery, removal (reset report)
     - +3.654 ns, +1.756 ns
     - +3.133 ns, +2.011 ns
   * - ``scan_en`` hold, shift, fast corner (scan-enable report)
     - +0.692 ns
     - +0.762 ns
   * - Spares (spare check)
     - 2.15%, every kind within 96.1 um
     - 2.15%, every kind within 96.1 um
   * - Global-route overflow, first route; final route
     - 1,086 gcell edges; 120
     - 1,115 gcell edges; 126
   * - Cell area, utilization (floorplan check)
     - 1,377,385 um2, 52.2%
     - 1,377,975 um2, 52.2%

The trunk's last cell stands beside the gap in the north corridor, and its net
runs 483 um, routed, through the gap to the root. At the slow corner it brings
the root a 62 ps edge, 19 ps after the cell's output (finding K1).

The insertion now meets the aim, and the setup margin fell from +0.251 to
+0.079 ns. The worst path is a read of lane 2's low-word macro into its
capture register ``g_lane[2].u_rob.capture_data[3]``:

::

   2.5073 ^ g_lane[2].u_rob.u_low.u_macro/B_CLK
   8.0872 ^ g_lane[2].u_rob.u_low.u_macro/B_DOUT[3]
   8.8336 ^ g_lane[2].u_rob.capture_data[3]$_DFF_P_/D
   9.3873 ^ g_lane[2].u_rob.capture_data[3]$_DFF_P_/CLK
   0.0787   slack (MET)

The tree builder hung the macro's clock pin and its capture gate on different
branches from the root's first level down, so the 5% derates act on the whole
2.1 to 2.5 ns of both clock paths, and with them the macro's pin comes 0.39 ns
after the capture clock. The project's clock report, which compares the nominal
arrivals, puts that macro 0.122 ns after the mean of its 32 capture registers.
Hanging each reorder
macro's clock pins on the net that clocks its capture gate was tried at the
tree stage and not finished: one macro's capture registers sit behind gate
copies on more than one leaf, so no single net is common to them all (lane 0's
high-word macro came 0.168 ns after its registers on the commonest one), and the
script's first version stopped on a macro whose read data passes a repair
buffer. The layout keeps the tree as the builder made it.

The read path's 0.75 ns of wire comes from the capture register's place, in
the south tile row's corridor rather than beside lane 2's macro in the middle
one. Fencing each reorder macro's 32 capture registers into a band of three
rows along its pin edge was tried at global route and undone: the head
registers stayed beside the commit FIFOs, the 64 nets from capture to head of
every lane then crossed the macro rows, and global route overflowed on 3,058
edges (2,140 tracks in the lane gaps) with setup at -0.718 ns after repair.

In shift mode the worst path is the one from ``rst_n`` into the register
port's core reset synchronizer under its 20 ns bound.

Global-route overflow
---------------------

``make congestion DESIGN=asolo_ptb6`` on the new layout
(``runs/28_asolo_ptb6_congestion.png``):

::

   congestion: first route 1115 gcell edges over the adjusted capacity, 2389 tracks; final route 126 gcell edges with more wires than free tracks
   congestion: region          gcells  horizontal  vertical  tracks
   congestion: lane gap            47          11        38      49
   congestion: west edge          159           0       300     300
   congestion: page west end      220         672       148     820
   congestion: east strip           5           0         5       5
   congestion: elsewhere           62          17        49      66

The clock tree's nets at the west edge fell from 212 to 20 tracks over
capacity, and the region from 436 to 300 tracks. The overflow there lies in the
column of gcells between the die edge and the core edge, beside the west
macros of the middle and south tile rows, where nets pass from one corridor to
the next. The congestion report's nets and their pins show why. Each lane's
commit FIFO (546 registers) sits one tile row south of its lane: lane 0's in
the middle corridor, lane 2's in the channel, lane 4's in the south band. The
FIFO's slots load from the reorder buffer's head registers, so the placer puts
the heads beside the FIFO, and each lane's capture registers (beside its
macros) then reach its head registers across the macro stack below, together
with the head gate's enable. At the west end the shortest way round is the
die's margin.

A strip of 9.6 um without rows west of the reorder block, which moved every
reorder macro east, was tried at global route and undone: the west edge fell
only to 259 tracks, because the strip drew more of those nets, the total was
1,038 edges, and setup at global route fell from +0.102 to -0.269 ns with the
new placement.

The lane gaps use 36, 122 and 276 tracks on Metal2 and Metal4, north to
south, at the route stage, and the trunk adds one net to the north and middle
gaps.

The page buffers' west end is unchanged in kind: data nets of lanes 4 and 5,
whose cells spread from their corridor and the spine into the channel and the
south band, cross the channel's mouth between the south tile row's east macro
and the north page buffer, the only opening there. The detailed router ends
with no violation, as before. The overflow stays open with its best figure of
1,086 edges (run record 27).

Not run
-------

The hand-off views of the derivative were not written. The flow's own
correlation with sign-off was not measured on the derivative.
