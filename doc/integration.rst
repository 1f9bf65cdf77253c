Integration notes
=================

Asolo-PTB is delivered as one hard block, ``asolo_ptb``, with its GDS, LEF,
Liberty views, netlist, SPEF and SDC for each mode. This page lists what you
must provide around it and what the block assumes of the chip.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 7.2727 ns
     - From the clock block, entering at the northwest corner. The block's
       tree inserts at most 3.0 ns from the pin to any register or SRAM clock
       pin, with at most 0.6 ns of skew, to balance with the memory
       controller.
   * - ``reg_clk``
     - 20 ns
     - Asynchronous to ``clk``. Enters on the south edge.

In scan shift both clocks run at 20 ns. No clock is generated or divided inside
the block.

Resets
------

``rst_n`` and ``rst_reg_n`` are active low and may be asserted at any time,
asynchronously. Each is released inside the block through a two-stage
synchronizer on its own clock, so the clock must run for at least three
cycles after release before the first transfer. What each reset alone does is
given in the interface description, section Clocks and resets.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Ports
     - Budget outside the block
     - Reference
   * - ``rec_*``, ``tbl_*``
     - 3.3 ns in, 3.3 ns out
     - ``clk``, from the mean clock arrival at the block's port registers
   * - ``reg_*``
     - 8 ns in, 8 ns out
     - ``reg_clk``
   * - ``scan_*``, ``test_mode``
     - 8 ns in, 8 ns out
     - Either clock, in scan shift

Every record and table port is registered inside the block, at the east edge.
Inputs are characterized with an ``sg13g2_buf_4`` driver and outputs with a
10 fF load.

Pins
----

The record and table ports are on the east edge in the memory controller's
order, from north to south: ``rec_valid``, ``rec_ready``, ``rec_first``,
``rec_last``, ``rec_data[127]`` to ``rec_data[0]``, ``tbl_valid``,
``tbl_ready``, ``tbl_kind[1:0]``, ``tbl_data[63]`` to ``tbl_data[0]``. The
register port, the test ports and ``reg_clk`` are on the south edge. ``clk``
and ``rst_n`` are on the west edge within 0.2 mm of the northwest corner.

Power
-----

The block's supply pins are the TopMetal1 vertical straps, ``VDD`` and ``VSS``,
2.2 um wide at a pitch of 75.6 um for each net. Connect them from the chip's
TopMetal2 straps where those cross. TopMetal2 is left empty over the block.
Signals use Metal1 to Metal5 only.

The block's static IR drop is signed off with feeds only at those crossings,
for a chip grid of east-west TopMetal2 straps every 200 um for each net, the
first ``VDD`` strap 50 um and the first ``VSS`` strap 150 um above the die's
south edge. Your grid must cross the block at least that densely. A coarser
grid, or one that misses a strap, needs the analysis run again with its own
feed points (``scripts/ir_sources.py`` holds the pitch and offsets). The
chip's own drop adds to the block's.

Hand-off views
--------------

``make handoff`` writes each stepping's views from its final layout, stepping
A's into ``build/asolo_ptb/handoff/`` and stepping B's, named ``asolo_ptb_b``,
into ``build/asolo_ptb_b/handoff/``. The two steppings have the same outline,
pins and supply straps, and the same layers below Metal1, so either fits the
same place in the chip. Their timing models differ on the paths that the
change touches.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Contents
     - Checked by
   * - ``asolo_ptb.gds``
     - The layout, with the kit's cell and SRAM layouts merged in (names
       below are stepping A's; stepping B's begin ``asolo_ptb_b``)
     - A copy of the file that sign-off's DRC, LVS and IR items read, and
       for stepping B the base-layer comparison with stepping A's (run
       record 17)
   * - ``asolo_ptb.lef``
     - Abstract: pins on their layers, Metal1 to TopMetal1 blocked over the
       die where used
     - Not checked. The pins come from the same database as the GDS.
   * - ``asolo_ptb.v``
     - Netlist without fill cells
     - Not checked as a file. The scan flush and the four-state check run
       on a netlist written from the same database, and sign-off's
       equivalence item compares the layout's netlist with the RTL.
   * - ``asolo_ptb_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models of the functional mode, one corner each, each written
       in a session with only that corner loaded, without the port drivers,
       which your own constraints give
     - Not compared with flat timing. The clock-to-output of ``tbl_valid``
       at the least load reads 3.05 ns slow, 1.91 ns typical and 1.27 ns
       fast in stepping A's files (run record 17), so each file holds its own
       corner's delays.
   * - ``asolo_ptb_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics: the extraction's nominal capacitance at the typical corner,
       times 1.12 at the slow and 0.88 at the fast one, as sign-off takes them
     - The flow's final timing on these files came within 8 ps of sign-off's
       own extraction (run record 13)
   * - ``asolo_ptb_func.sdc``, ``asolo_ptb_shift.sdc``
     - Constraints of each mode as written by the timer on the built clock
       tree
     - Not checked. Sign-off reads the project's own constraint files.

Scan
----

Every flip-flop is a scan flip-flop, stitched in eight chains. Chains 0 to 6
are clocked by ``clk`` and chain 7 by ``reg_clk``. Set ``test_mode`` to 1 for
test; the reset synchronizers are then bypassed and ``rst_n`` and
``rst_reg_n`` act directly. Hold ``scan_en`` at 0 and ``test_mode`` at 0 in
functional operation.
