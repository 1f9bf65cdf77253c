Speed grade trial at 6.6667 ns
==============================

The 150 MHz grade ``asolo_ptb_150`` was first laid out with release 2.1's
RTL and the record input fix on (``LANES`` = 4, ``ERROR_PASS``,
``STALL_FLAG`` and ``RECORD_FIX`` at 1), with ``clk`` at 6.6667 ns and the
released flow unchanged, on stepping A's outline. Scan flops, clock gates,
OCV and uncertainty were in, as in every layout. Commit ``18c8d6f``,
``make DESIGN=asolo_ptb_150 THREADS=8 final``.

Synthesis gave 36,072 cells and estimated the lanes' decode-state loop as
the latest path, with 0.02 ns to spare:

.. code-block:: text

    Note: [FLOW-046] the latest path runs from g_lane[2].u_lane.state[0]$_DFFE_PP0P_/Q to g_lane[2].u_lane.state[31]$_DFFE_PP0P_/D

Setup by path class
-------------------

``make path_classes`` gives the worst setup slack of each class at the slow
corner and its count of failing endpoints. Placed timing is on estimated
wires with ideal clocks, the tree's on estimated wires with the built tree,
and the final layout's on the flow's extraction. No class failed at any
stage, so no RTL change was made for the grade.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class (endpoints)
     - Placed
     - After the tree
     - Final
   * - Two-port reorder reads (256)
     - +0.333
     - +0.174
     - +0.132
   * - One-port reads, descriptor and page buffers (192)
     - +0.498
     - +0.412
     - +0.314
   * - Two-port macro inputs, enables among them (400)
     - +3.414
     - +2.057
     - +1.888
   * - One-port macro inputs (225)
     - +2.265
     - +0.987
     - +0.915
   * - Commit decision (``make decision_report``)
     - +0.787
     - +0.809
     - +1.013
   * - Lanes' decode state (424)
     - +0.670
     - +0.655
     - +0.694
   * - Record input's beat to the lanes (549)
     - +2.373
     - +2.125
     - +1.772
   * - ``tbl_ready`` (70)
     - +1.123
     - +0.898
     - +0.617
   * - Record inputs (131)
     - +2.312
     - +1.848
     - +1.661
   * - Table and record outputs (68)
     - +2.004
     - +1.780
     - +1.965
   * - ``reg_clk`` to ``clk`` (45), ``clk`` to ``reg_clk`` (34)
     - +11.108, +4.608
     - +10.734, +4.708
     - +10.733, +4.641

The commit decision kept 11.8% of the period placed and 15.2% final, over
its bar of 5% (0.333 ns), so its comparisons stay in one cycle. The lane
loop kept +0.670 ns placed, so nothing moved ahead of the transport
register. No path needed a copy of the beat register.

Sign-off's slack, clocks and electrical checks passed on the trial layout
(``signoff run signoff/asolo_ptb_150.toml --only slack,clocks,electrical
--out build/signoff/g150_slack``):

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 78 s
    PASS  slack        42 of 42 items passed, 78 s
    PASS  clocks       16 of 16 items passed, 195 s
    figures: period_ns=6.6667 setup_slack_ns=0.13919 hold_slack_ns=0.062258

The clock report passed at every corner, at the slow one with insertion
2.483 to 2.836 ns, skew 0.352 ns and every SRAM within 0.134 ns of its
capture registers. The first global route overflowed on 92 gcell edges
(release 1.0: 617).

The worst read
--------------

The worst path of the layout was lane 2's low-word macro into
``capture_data[13]``. The capture register stood 314 um from the macro's
pins, where the global placer, which sees ideal clocks, had drawn it, and
repair had put two inverters on the wire. The other capture registers stood
12 to 29 um from their pins (median). The macro's clock pin and the
register's gate copy parted at the root's first level, because the tree
builder gives the macros leaves of their own, so the 5% derates acted on
about 2.4 ns of clock on each side and the common path earned 0.095 ns of
credit:

.. code-block:: text

     0.125    2.603 ^ clkbuf_leaf_308_clk_root/X (sg13g2_buf_2)
     5.598    8.202 ^ g_lane[2].u_rob.u_low.u_macro/B_DOUT[13] (RM_IHPSG13_2P_256x32_c2_bm_bist)
     0.089    8.453 ^ g_lane[2].u_rob.capture_data[13]$_DFF_P_/D (sg13g2_sdfrbpq_2)
     0.188    9.080 ^ g_lane[2].u_rob.u_capture_gate.u_cell_copy_4_drive_1/X (sg13g2_buf_4)
     0.095    8.956   clock reconvergence pessimism
     0.132   slack (MET)

Release 2.1's reads, scaled to the new clock, were expected to fail by about
0.09 ns. The trial kept +0.139 ns at sign-off, because its own repair worked
against the shorter period, but on a margin of 2% of the period. The reads
therefore got the designed clock structure of run record 37.

Not run on the trial: power, IR drop, DRC, LVS, the scan flush, the spare
and floorplan checks, equivalence and the hand-off views.
