Asolo-PTB floorplan and clocking
================================

Asolo-PTB is laid out flat in IHP SG13G2 as one rectangle, long east-west, with
its 15 SRAMs along the west and south edges and the logic in corridors between
them and in a spine to the east. Record and table ports come in on the east
edge, the register port and test pins on the south edge, and the core clock on
the west edge near the northwest corner. The numbers below are the ones that
``flow/settings.tcl`` holds and ``scripts/fpcheck.tcl`` checks.

Outline
-------

Utilization here is the placed standard-cell area, spare cells included and
fill excluded, over the core area less the macro footprints. The target is 52%.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Value
     - Source
   * - Cells after synthesis, four lanes
     - 729,395 um2
     - ``synth_cells.txt``, 45,126 cells
   * - Scan twins, 8,118 flops at 14.5 um2 each
     - 117,700 um2
     - ``sdfrbpq_1`` less ``dfrbpq_1``
   * - Clock tree, repair and 2% spares, about 7%
     - 63,000 um2
     -
   * - Cell area for the outline (``cell_area_estimate``)
     - 910,000 um2
     -
   * - Macro footprints, 8 x 702.83 x 136.97 and 3 x 784.48 x 118.78
     - 1,049,675 um2
     -
   * - Core area, 910,000 / 0.52 + 1,049,675
     - 2.800 mm2
     -
   * - Core height at 1.5:1, then snapped to the row grid
     - 1372.14 um
     -
   * - Core width, core area over height
     - 2040.48 um
     - 1.49:1

The planning estimate of 0.75 to 0.86 mm2 gave a core of about 2.1 by 1.4 mm.
The outline now follows the synthesized area at four lanes. To move it, change
``cell_area_estimate``; the floorplan script derives everything else from it
and from the number of lanes that it finds. The die is the core plus 10.08 um
east and west and 11.34 um north and south, on the site and row grid.

Macros
------

Macros are found by master and by a pattern on their instance path, never by a
full name: the lane number from ``g_lane[i]``, the word from ``u_low`` or
``u_high``, and ``u_descriptor``, ``u_page0`` and ``u_page1``. The pins of both
macro types lie on the bottom edge of the LEF, so R0 puts the pins down and MX
puts them up.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Macros
     - Orientation
     - Place (core coordinates)
   * - Lane low word, ``u_rob.u_low``
     - R0
     - Above its corridor, pins down
   * - Lane high word, ``u_rob.u_high``
     - MX
     - Below its corridor, pins up
   * - Lanes 0 and 1, then 2 and 3
     -
     - North and south tile rows, west to east, x = 0 and 712.8 um
   * - Descriptor, ``u_descriptor.u_desc_ram``
     - MX
     - Southwest corner, pins up
   * - Page buffer 0, ``u_table_writer.u_page0``
     - MX
     - Southeast, at the bottom, pins up
   * - Page buffer 1, ``u_table_writer.u_page1``
     - R0
     - Southeast, above the page corridor, pins down

The south band is two page buffers and their corridor: 2 x 118.78 + 60 um,
snapped to 298.62 um, with a page corridor of 61.1 um. A tile row is two 2P
macros and a corridor. With four lanes there are two tile rows, and the least
stack (corridors of 80 um, a channel of 50 um) is 1068 um high. The 298 um left
to the 1.5:1 height first widen both corridors, up to 140 um (141.86 um after
snapping), and the rest widens the channel to 230.6 um. That channel takes the
place of the south tile row that five or six lanes would need, and holds logic
across the full width, with only macro backs above and below it. Each corridor
holds 34 rows of cells for two lanes, 700 um long, and its mouth has about 330
Metal3 and 330 Metal5 tracks. The tile rows stand back to back with an 11.34 um
gap, and the two lanes of a row with a 10.08 um gap, so the reorder block ends
1416.2 um from the west core edge. The spine east of it is 624 um wide.

The page buffers end 20.16 um short of the east core edge. That strip carries
the table pins' wires north and south past the page buffers, which block
Metal1 to Metal4.

Keep-outs
---------

Rows are cut 5 um around every macro, which is the halo. Hard placement
blockages cover the gap between the lanes of each tile row, the gaps between
tile rows and the east strip beside the page buffers, where no cell can be
reached from a corridor.

Pins
----

Signal pins use Metal3 on the east and west edges and Metal2 on the south
edge. No signal is routed above Metal5.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Place
   * - ``rec_valid``, ``rec_ready``, ``rec_first``, ``rec_last``,
       ``rec_data[127]`` to ``rec_data[0]``
     - East, north to south, from 40 um below the core top down to the top of
       the southmost tile row
   * - ``tbl_valid``, ``tbl_ready``, ``tbl_kind[1:0]``, ``tbl_data[63]`` to
       ``tbl_data[0]``
     - East, north to south, below the record pins, down to 10 um above the
       lower page buffer, beside the page corridor's mouth
   * - ``reg_clk``, ``rst_reg_n``, the ``reg_`` ports, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - South, between the descriptor and the page buffers, 20 um clear of each
   * - ``clk``
     - West, 15 um below the north tile row's low-word macros, 163 um from the
       northwest die corner
   * - ``rst_n``
     - West, 8 um below ``clk``

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Layer
     - Shapes
     - Use
   * - Metal1
     - 0.44 um rails on every row
     - Cells
   * - Metal5
     - 2.0 um straps, VDD and VSS 2 um apart, every 45.36 um, over each SRAM
     - Cross the SRAMs' Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``
   * - TopMetal1
     - 2.2 um straps every 75.6 um, north-south
     - The block's supply pins; joined to Metal1 and Metal5
   * - TopMetal2
     - none
     - Left to the chip

``VDD!`` covers only the lowest 38.8 um (1P) or 47.0 um (2P) of the macro, or the
top of it when mirrored. The first VDD strap sits 10 um from the macro's
bottom edge and the pitch is 45.36 um, so a VDD strap crosses ``VDD!`` in
either orientation, and every VDDARRAY! and VSS! pin is crossed too. The two
straps take 4 um of every 45.36 um, so 91% of the Metal5 tracks over the
macros stay free for the east-west links of the west lanes. Metal5 straps
only over the macros, not over the cell rows, because core straps on Metal5
beside the Metal1-to-TopMetal1 via stacks left channels that the grid
generator could not repair. The grid script stops if any SRAM supply pin has
no net, and ``check_power_grid`` must pass on VDD and VSS.

Clocking
--------

``clk`` enters at the west end of the north corridor, about 2 mm from the
east port registers. Until the clock tree is built the constraints give port
delays against the ideal clock. After the tree they are sourced again with
``clock_tree_built`` set, and the sign-off helper then refers every port delay
to the register nearest the mean clock arrival. The trunk from the clock pin
runs east along the north corridor, which has rows, to the register mass in
the spine; no buffer can sit over a macro.

``reg_clk`` enters on the south edge with the register port, so its few
registers sit near the south pins, and the handshake crosses to ``clk`` in the
register port logic there. Scan chains 0 to 6 hold the ``clk`` registers and
chain 7 the ``reg_clk`` registers.

Scan
----

Every flop is swapped for its scan twin after the floorplan and before the
power grid, because the grid makes later swaps fail on this kit. After global
placement the flops of each domain are ordered along 40 um bands, alternating
in direction, and cut into seven equal ``clk`` chains and one ``reg_clk``
chain. A chain whose last register takes data or reset from another domain or
an asynchronous port, as the first stage of a synchronizer does, gets the
chain's last plain register moved to its end. ``scan_en`` reaches every scan
enable and the clock gates' test enables through a buffer tree of fanout 8 at
most.

Floorplan check
---------------

``make fpcheck`` reads a DEF (``FPCHECK_DEF``, by default the placed one) and
prints one line for each check: outline and utilization, macro count,
legality, positions and orientations, the south band and the channel, halos
and blockages, pin edges and order, the clock pin corner, layers, scan chains
and the scan enable tree. It exits non-zero if any check fails.

It was seen to fail on a copy of the placed DEF in which lane 3's low-word
macro was turned from N to S::

    fpcheck: FAIL reorder_block: lane 3 low word is R180, not R0
    fpcheck: FAILED, 1 checks
