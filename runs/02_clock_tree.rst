Clock tree trunk and gates
==========================

Three trees were built on the placed layout with spares (lane gap 10.08 um),
each from a trunk of ``sg13g2_buf_16`` along the north corridor and down the
spine to a root at the middle of the ``clk`` sinks (1430, 794 um).

The first tree hung every sink, the five clock gates included, on the root,
with buffers every 200 um. ``report_clock_latency`` at the slow corner read
1.920 ns at the earliest SRAM clock pin and 3.975 ns at the latest lane
register::

    [INFO CTS-0957] A tree is built to end up to 482 ps later than it could: paths into a later tree would miss hold.
      1.920         network latency g_lane[2].u_rob.u_high.u_macro/A_CLK
              3.975 network latency g_lane[0].u_lane.state[13]$_DFFE_PP0P_/CLK

The registers behind the lane gates got the gate and a tree of 599 sinks on
top of the root's five levels, and the builder delayed them further to spare
hold cells. The SRAMs came early because the tree balanced their internal
insertion delay. The second tree used ``-no_insertion_delay`` and
``-no_tree_balance`` and put the large gates on the net ahead of the root.
``scripts/clock_report.tcl`` then failed it::

    clock report: slow, 8227 sinks, insertion 2.233 to 2.993 ns, skew 0.760 ns, macros within 0.331 ns
    clock report: FAIL macro pin u_table_writer.u_page1.u_macro/A_CLK is +0.331 ns from its capture registers
    clock report: FAIL skew 0.760 ns over 0.6

The arrivals fell in three groups: 5,829 sinks on the root at 2.2 to 2.4 ns,
562 and 1,797 lane registers at 2.6 and 2.9 ns, and the page buffers at
2.68 ns behind their small gate. The third tree keeps the builder's trees and
then moves each gate's clock pin up the tree, to the earlier net whose arrival
is closest to the gap of its registers and that drives fewer than 8 pins. The
trunk buffers went to 400 um apart, which took two stages out of the
insertion.

.. list-table:: Slow corner, estimated wires
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Skew (ns)
     - SRAM gap (ns)
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - First
     - 1.920 to 3.975
     - 2.06
     - not measured
     - +0.116
     - +0.125
   * - Second
     - 2.233 to 2.993
     - 0.760
     - 0.331
     - +0.573
     - +0.118
   * - Third
     - 2.160 to 2.488
     - 0.328
     - 0.100
     - +0.644
     - +0.133

The third tree also met the limits at the typical (skew 0.306 ns) and fast
(0.276 ns) corners. Setup and hold are after the repairs of the tree stage,
hold with a margin of 0.1 ns. With the wider lane gap of run 03 the same
script gave 2.301 to 2.890 ns and a skew of 0.589 ns at the slow corner on
estimated wires, and 1.266 to 1.579 ns and 0.313 ns on the extracted routed
layout (run 04). The estimate reads the tree about 1 ns slower than
extraction.
