Speed grade read clock structure
================================

The trial of run record 35 met 6.6667 ns with the worst read at +0.132 ns
on the flow's extraction. The read's clock paths parted at the root's first
level, and one capture register stood 314 um from its macro. The grade's
flow now builds the reads' clocks and places their capture registers by
design (``flow/read_clocks.tcl``, settings in
``flow/settings_asolo_ptb_150.tcl``, off in the released levels). Three
layouts led to it, each from the same synthesis.

Capture registers by reach
--------------------------

Before the first legalization, every register that takes a macro's read
data and lies more than 40 um from the pin that drives it is put just
outside that pin, on the corridor's side of the macro. A read keeps about
0.5 ns for its wire, the macro's output load and the clock, and 40 um of
wire adds about 0.03 ns to the macro's clock-to-output (2.2 ns/pF at the
slow corner). 68 of 384 capture registers were moved:

.. code-block:: text

    capture registers: 68 of 384 placed back within 40 um of their macro pins

Each macro's capture registers now get gate copies of their own
(``clock_gate_macro_groups``), because the copies of a lane's gate had
served both of its macros. A macro's 32 read pins span its whole 700 um
width, so two copies serve each macro, and six serve lane 3's low word.

Clock structure
---------------

First, after the tree was built, each macro's read clock pin was hung on the
deepest net shared by all of its gate copies. Those copies sat on leaves up
to 700 um apart, so the shared net was at the root's first or second level,
and even four delay cells left the pins 0.32 to 1.14 ns before their capture
registers:

.. code-block:: text

    read clocks: g_lane\[3\].u_rob.u_low.u_macro on clk_root, 0 levels above the first net common to its 3 gate copies, 4 delay cells, -1.138 ns from its capture registers

Second, a branch buffer (``sg13g2_buf_8``) was placed at each macro's read
clock pin before the tree, driving the pin and the macro's gate copies, so
the tree reaches the macro and its capture registers through one sink. Four
``sg13g2_buf_2`` cells ahead of the pin land it 0.14 to 0.17 ns before the
mean of its capture registers, which sit a gate copy and a buffer below the
branch. Setup rose to +0.312 ns and the worst two-port read to +0.500 ns, but
the tree builder balances a branch buffer as if its sinks stood at its
input, so the capture registers came 0.22 to 0.24 ns after the register mean
and the clock report failed at the slow corner:

.. code-block:: text

    clock report: FAIL capture lead and the other sinks' spread 0.604 ns over 0.6
    clock report: FAIL insertion 3.001 ns over 3.0

Third, after the tree each branch buffer is hung one or two levels higher
while the level above has room under the fanout limit of 8 and its buffer
brings the capture registers nearer the register mean. The leads and the
reads stay as they were, and insertion and skew come back inside their
limits.

.. code-block:: text

    read clocks: g_lane\[0\].u_rob.u_low.u_macro capture registers +0.239 ns from the register mean, branch 2 levels higher, about -0.075 ns
    read clocks: 8 read clock pins with 31 delay cells, -0.166 to -0.144 ns from their capture registers
    clock report: capture lead up to 0.125 ns, other sinks spread 0.431 ns, together 0.556 ns
    clock report: slow, 8252 sinks, insertion 2.518 to 2.948 ns, skew 0.431 ns, macros within 0.109 ns of their designed gaps

The clock report's 0.2 ns rule became each macro kind's designed gap: a
two-port macro's read clock pin 0.10 ns before the mean of its capture
registers, within 0.10 ns, and every other SRAM clock pin within 0.2 ns of
its capture registers, as released. The capture lead up to 0.125 ns plus
the spread of the other sinks stays within 0.6 ns, and the latest register
within 3.0 ns.

Results
-------

.. list-table:: Slow corner, flow's extraction (``make path_classes``, ``make clock_report``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Trial (run 35)
     - Branches, not lifted
     - Branches lifted
   * - Setup, worst path
     - +0.132 ns
     - +0.312 ns
     - +0.398 ns
   * - Two-port reads
     - +0.132 ns
     - +0.500 ns
     - +0.505 ns
   * - One-port reads
     - +0.314 ns
     - +0.373 ns
     - +0.398 ns
   * - Lanes' decode state
     - +0.694 ns
     - +0.788 ns
     - +0.623 ns
   * - ``tbl_ready``
     - +0.617 ns
     - +0.812 ns
     - +0.592 ns
   * - Commit decision
     - +1.013 ns
     - +1.041 ns
     - +1.037 ns
   * - Insertion
     - 2.483 to 2.836 ns
     - 2.571 to 3.001 ns
     - 2.518 to 2.948 ns
   * - Skew
     - 0.352 ns
     - 0.430 ns
     - 0.431 ns
   * - Cell area, final
     - 1,004,532 um2
     - 1,014,166 um2
     - 1,016,519 um2

The worst path is now a page buffer read into ``u_table_writer.capture``,
whose clock pin is kept within 0.2 ns of its capture registers as released.
The branch buffers and the 31 delay cells draw power that sign-off's power
check measures with the rest (run record 38). The final layout keeps one data
edge of 1.461 ns, over the flow's own 0.75 ns limit and under the cells'
2.5 ns, which sign-off's electrical check judges.

The first global route of the lifted layout overflowed on 92 gcell edges and
the final one on 16 (``make congestion``), against release 1.0's 617.

A fourth layout, kept out, spaced the trunk buffers 450 um apart instead of
400. The grade's sinks lie 70 um further west than stepping A's, so its
trunk had taken a sixth ``sg13g2_buf_16``, and without it insertion fell to
2.207 to 2.621 ns with a skew of 0.415 ns. The routed repair, however, left a
table writer path into ``read_word[18]`` at -0.130 ns through a repair
buffer driving 0.42 pF, and the first global route overflowed on 164 edges,
so the trunk stays as it was and the latest register keeps 52 ps under the
3.0 ns limit.
