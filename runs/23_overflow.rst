Global-route overflow on the gated layout
=========================================

The release 1.1 layout ended global routing with 1,060 gcell edges over their
adjusted capacity, against 617 at release 1.0 (finding H4). This record takes
that overflow to its causes on the four-lane stepping A layout. Each attempt
was judged at global route (``make build/asolo_ptb/9_global_route.odb
THREADS=4``) and read with ``make congestion``, which gives the overflow by
region and direction, the tracks that each class of net could free there, the
nets in the most overfull gcells and a picture. The last attempt was taken to
GDS. The runs used 4 threads, but for one rebuild of the final layout on 8,
which gave the same DEF. The flow at commit ``2624f95`` rebuilt on 4 threads
gave the same global route as the cached release layout, with the same
congestion report, and that is the "before" here.

Two overflow figures
--------------------

The global router reports its overflow twice: after the first full route, and
after the incremental route that follows the repairs at global route. The
earlier records mixed the two. Release 1.0's 617 edges (976 tracks) is its
first route, and release 1.1's 1,060 its final route. Release 1.0 rebuilt here
at commit ``68d140d`` gave 600 edges (976 tracks) first and 307 edges (491
tracks) final. Both figures are given below, and the aim was to bring both
under 617.

Causes
------

Most of the overflow lay in the lane gap between the high-word macros of
lanes 2 and 3, where nets between the channel and the south corridor pass the
south tile row. The SRAMs block Metal2 to Metal4, so below Metal5 the gap and
the 10 um west die margin are the only ways north and south west of the spine.
Counted from the routing guides, 388 nets crossed the middle of that gap on
Metal2 and Metal4, where release 1.0 had 347. The gap's gcells there hold
about 351 vertical tracks, so every net over that costs an edge in each of the
19 gcell rows along the macros.

Four causes added to the crossing count or took capacity from it:

* The scan-enable tree grouped its pins by count across the whole die, so its
  level-2 and level-3 nets joined leaves in the channel to leaves in the
  south corridor. Sixteen of its nets crossed the gap. Spare flops took their
  scan enable from the leaf of their chain neighbour, which could lie across a
  tile row: ``scan_enable_tree_1_345_net`` ran from the north corridor to a
  spare flop in the channel.
* The reset tree cut its pins the same way, and six of its nets crossed the
  gap.
* The copies of one clock gate lie across the gate's whole bank (56 copies of
  lane 0's gate, from the channel to both corridors and the spine), and repair
  buffered their shared enable net without regard to the macros, up to seven
  buffers deep.
* The power grid drops a via stack from each TopMetal1 strap to every Metal1
  rail, and the lane gap and the strip east of the page buffers had rows under
  their blockages. In the gap two strap columns held 19 and 16 vertical
  tracks a gcell where the others held 25 or 26.

The copies and trees were also built on the global placement before it was
legalized. Thirteen registers that the placer had left over an SRAM or in the
tile gap (lane 2's capture registers among them) were legalized after the
trees to either side of a macro, and took their leaf, part buffer and copy
nets along the west die edge.

.. code-block:: text

    congestion: region          gcells  horizontal  vertical  tracks
    congestion: lane gap           433         220       802    1022
    congestion: west edge           86           0       249     249
    congestion: page west end      116          51       123     174
    congestion: east strip          89           2       356     358
    congestion: lane gap crossed by clknet_8_45__f_clk_root (clock tree, 32), reset_tree_2_73_net
    (reset tree, 31), clknet_leaf_123_clk_root (clock tree, 30), scan_enable_tree_2_1551_net (scan
    enable, 29), scan_enable_tree_2_1546_net (scan enable, 29), clknet_1_1_0_clk_root (clock tree, 28)

.. image:: 23_congestion_before.png
   :width: 500

Attempts
--------

1. **Trees on one side of the SRAMs** (``d79e6e0``). The reset, scan-enable
   and new gate-enable trees split their pins by the sides of each SRAM that
   a group's box crosses before cutting them by count, and join the smallest
   side to its nearest neighbour only where the sides would need more than a
   quarter more groups than a cut by count. The copies of a gate with more
   than eight enable pins take the enable through such a tree of
   ``sg13g2_buf_4`` and ``sg13g2_buf_8``. The tree is left free for setup
   repair, which took out 22 of its 52 buffers again at detailed placement. A
   spare flop takes scan enable from the nearest leaf with room on its own
   side. The lane gap fell from 1,022 to 475 tracks and the page buffers' west
   end from 174 to 16. The first run of this attempt fell back to a cut by
   count at the top levels, which left level-3 scan-enable nets across the gap,
   and built a scan-enable tree of 22 levels before the level rule above was
   added. Only the run with the rule is in the tables.
2. **Legalize first** (``237b424``). The detailed placement stage legalizes
   before it splits the gates and builds the trees. First-route overflow fell
   from 830 to 733 edges, but the final route stayed at 707 edges: the lane
   gap fell to 337 tracks and the west edge rose from 153 to 315, as the
   router moved crossing nets from the gap to the die edge.
3. **No rows under the blockages** (``8526b27``). The floorplan cuts the rows
   under the hard blockages (223 row pieces in the lane gap, 87 in the east
   strip), so the grid puts no rails and no via stacks there. The gap's
   vertical capacity at the middle of the high-word macros rose from 351 to
   370 tracks and the east strip's strap column from 16 to 25 a gcell. The
   global placement moved with the new rows (its estimated worst slack went
   from -1.31 to -1.20 ns), and 379 nets crossed the gap.

A region adjustment can't give the gap the Metal2 tracks that pin access
reserves elsewhere: in this router it only takes capacity away, and an
adjustment of 0.3 on Metal2 in the gap lowered the layer's derated resources
from 349,802 to 343,488 tracks. Run record 16 saw the same with 0.

.. list-table:: Overflow at global route, by attempt
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Before
     - Attempt 1
     - Attempt 2
     - Attempt 3
   * - First route, gcell edges (tracks)
     - 600 (976)
     - 1,037 (1,916)
     - 830 (1,393)
     - 733 (1,240)
     - 489 (1,034)
   * - Final route, gcell edges (tracks)
     - 307 (491)
     - 1,060 (1,850)
     - 707 (1,041)
     - 707 (1,084)
     - 534 (681)
   * - First route, tracks over on Metal2, 3, 4, 5
     - 735, 9, 225, 7
     - 1,281, 124, 421, 90
     - 922, 32, 399, 40
     - 858, 32, 318, 32
     - 747, 40, 220, 27
   * - Final route, lane gap, tracks (horizontal, vertical)
     - 25 (1, 24)
     - 1,022 (220, 802)
     - 475 (79, 396)
     - 337 (50, 287)
     - 244 (55, 189)
   * - West die edge
     - 156 (0, 156)
     - 249 (0, 249)
     - 153 (0, 153)
     - 315 (0, 315)
     - 200 (0, 200)
   * - Page buffers' west end
     - 24 (21, 3)
     - 174 (51, 123)
     - 16 (13, 3)
     - 21 (19, 2)
     - 10 (8, 2)
   * - Strip east of the page buffers
     - 272 (0, 272)
     - 358 (2, 356)
     - 394 (0, 394)
     - 404 (1, 403)
     - 209 (1, 208)
   * - Elsewhere
     - 14
     - 47
     - 3
     - 7
     - 18
   * - Setup at global route, slow (ns)
     - 
     - +0.629
     - +0.535
     - +0.597
     - +0.535
   * - Hold at global route, fast (ns)
     - 
     - +0.100
     - +0.100
     - +0.095
     - +0.093

The regions come from the macros, as ``make congestion`` draws them: the lane
gap with the corridor mouths west of it and the west die edge both reach
100 um below the reorder block. The layer figures are the first route's,
because the incremental route prints no table by layer.

After attempt 3 the flow's own trees free at most 58 tracks in the lane gap
and 40 along the west edge, and the clock tree 72 and 95. What remains is the
data between the channel and the corridors, and the table writer's data
between the page corridor and the spine through the east strip.

.. image:: 23_congestion_after.png
   :width: 500

The final layout
----------------

Attempt 3 went to GDS with ``make gds THREADS=4``. The detailed router began
with 2,404 violations (2,765 before) and ended with none after seven passes
(eight before), in 19 s. The project's checks and sign-off's slack, clocks,
electrical, power and IR items were run on the final layout, each sign-off run
with its own ``--out`` folder. In the "before" column the project's checks
were run here on the release 1.1 layout, and sign-off's figures are those of
run record 21. To tell the trees' share from the placement's, attempt 2 was
also built to GDS, from an export of its commit outside the work tree, and
timed by sign-off's slack and power items.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Attempt 2
     - Attempt 3
   * - Setup slack, func, slow (sign-off)
     - +0.640 ns
     - +0.662 ns
     - +0.170 ns
   * - Hold slack, worst (sign-off)
     - +0.085 ns
     - +0.081 ns
     - +0.103 ns
   * - Power on the workload, typical (sign-off)
     - 40.60 mW
     - 41.48 mW
     - 41.19 mW
   * - Setup and hold, slow and fast (flow)
     - +0.629, +0.124 ns
     - +0.665, +0.117 ns
     - +0.103, +0.135 ns

.. list-table:: Project checks and the other sign-off items, attempt 3
   :header-rows: 1

   * - Figure
     - Before
     - Attempt 3
   * - Setup slack, shift, slow (sign-off)
     - +5.773 ns
     - +5.038 ns
   * - Hold slack, func and shift, fast (sign-off)
     - +0.098, +0.085 ns
     - +0.110, +0.103 ns
   * - Clock insertion and skew, slow (clock report)
     - 2.190 to 2.563 ns, 0.373 ns
     - 2.285 to 2.565 ns, 0.280 ns
   * - SRAM clock pins against capture registers, slow
     - 0.080 ns
     - 0.087 ns
   * - Clock skew (sign-off), port skew
     - 0.455, 0.250 ns
     - 0.326, 0.178 ns
   * - ``scan_en`` hold, fast (scan-enable report)
     - +0.588 ns, ten buffers to every pin
     - +0.575 ns, ten buffers to every pin
   * - Core reset recovery and removal, slow
     - +3.693, +1.708 ns
     - +4.588, +1.376 ns
   * - Stepping B reserve, register port and pass decision
     - 1.073, 1.107 ns
     - 0.836, 1.050 ns
   * - Static IR drop, VDD (sign-off)
     - 0.10%
     - 0.098%
   * - Spares, worst reach
     - 21,773 um2, 2.18%, 94.2 um
     - 21,773 um2, 2.20%, 94.2 um
   * - Cell area
     - 997,800 um2
     - 989,871 um2

Every check passed: ``make clock_report``, ``make scan_enable_report``,
``make spare_check SPARE_DEF=build/asolo_ptb/final.def``, ``make
reset_report``, ``make reserve_report``, ``make fpcheck`` on the final DEF,
and sign-off's slack, clocks, electrical, power and IR items. The spare
clusters are the same as before, and their share rose only because the cell
area fell.

Not met and not checked
-----------------------

The final layout keeps timing and every clock target, but with less margin in
places than the release 1.1 layout. Setup at sign-off fell from +0.640 to
+0.170 ns, on lane 0's path from ``transport_bits[13]`` in the channel to
``state[4]`` in the south corridor through the lane gap, which no tree
touches. Attempt 2, with the same trees on the release placement, kept
+0.662 ns, so the loss follows the placement that attempt 3's new rows moved.
``scan_en`` hold, the reset removal and the register port's reserve also came
out lower. Taking the rails and via stacks out of the cell-free strips after
global placement, so that the placement stays as it was, was not tried,
because the three attempts were spent.

The power rose by 0.6 mW in attempt 3 and 0.9 mW in attempt 2, in the tree
builder's buffers (10.80 and 11.02 against 10.03 mW), while the gates, copies
and their buffers drew the same as before and the enable buffers that repair
left draw 0.01 mW. Why the clock tree draws more was not found. Keeping the
enable trees from repair was not tried either.

``make ci-flow THREADS=4`` passed on the new placement: the constraint
checks, the floorplan check of the stitched layout, the equivalence of the
stitched netlist with the RTL (exit 0) and the spare check. Not run on this
layout: the whole sign-off, stepping B and its checks, the hand-off views, the
scan flush and the four-state check. The six-lane top was not built with the
changed flow. The IR feed
points changed, because the grid no longer draws the two TopMetal1 strap
pieces over the east strip. ``make ir_sources`` wrote the file again, and
sign-off's IR item read a drop of 0.098% on VDD (0.10% before).
