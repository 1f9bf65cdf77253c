Asolo-PTB floorplan and clocking
================================

Asolo-PTB is laid out flat in IHP SG13G2 as one rectangle, long east-west, with
its 11 SRAMs along the west and south edges and the logic in corridors between
them and in a spine to the east. Record and table ports come in on the east
edge, the register port and test pins on the south edge, and the core clock on
the west edge near the northwest corner. The numbers below are the ones that
``flow/settings.tcl`` holds and ``scripts/fpcheck.tcl`` checks, for the
four-lane steppings. The six-lane derivative has three tile rows and figures
of its own (section Six-lane derivative).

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
     - 715,276 um2
     - ``synth_cells.txt``, 43,318 cells
   * - Final standard-cell area at RTL freeze, spares included, fill left out
     - 977,737 um2
     - ``final.log`` of run record 12
   * - Cell area for the outline (``cell_area_frozen``)
     - 977,737 um2
     -
   * - Macro footprints, 8 x 702.83 x 136.97 and 3 x 784.48 x 118.78
     - 1,049,675 um2
     -
   * - Core area, 977,737 / 0.52 + 1,049,675
     - 2.930 mm2
     -
   * - Core height at 1.5:1, then set by the macro stack on the row grid
     - 1402.38 um
     -
   * - Core width, core area over height
     - 2089.44 um
     - 1.49:1
   * - Die, core plus 10.08 um east and west and 11.34 um north and south
     - 2109.60 x 1425.06 um
     - 3.006 mm2

The outline was derived once, at RTL freeze, from the final standard-cell area
of the frozen RTL on the earlier outline (2040.48 x 1372.14 um, sized from an
estimate of 910,000 um2). It is fixed from then on, and the settings give the
core's width and height. The floorplan script places the reorder block at the
top of the core with corridors of ``lane_corridor``, and what is left above the
south band is the channel, 230.58 um high on this outline.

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
     - North and south tile rows, west to east, x = 0 and 808.80 um
   * - Descriptor, ``u_descriptor.u_desc_ram``
     - MX
     - Southwest corner, pins up
   * - Page buffer 0, ``u_table_writer.u_page0``
     - MX
     - Southeast, at the bottom, pins up
   * - Page buffer 1, ``u_table_writer.u_page1``
     - R0
     - Southeast, above the page corridor, pins down

The south band is two page buffers and their corridor: 2 x 118.78 + 90 um,
snapped to 328.86 um, with a page corridor of 91.3 um. A tile row is two 2P
macros and a corridor of 141.86 um. With four lanes there are two tile rows,
and the channel between them and the south band is 230.58 um high. That
channel takes the place of the south tile row that five or six lanes would
need, and holds logic across the full width, with only macro backs above and
below it. Each corridor holds 34 rows of cells for two lanes, 700 um long, and
its mouth has 337 Metal3 and 337 Metal5 tracks. The tile rows stand back to
back with an 11.34 um gap.

The gap between the two lanes of a tile row carries no cells. Below Metal5 it
is the only way north and south through the reorder block, because the SRAMs
block Metal1 to Metal4. Its width is set by the nets that cross it. On the
layout of run record 14, 231 nets crossed the south tile row's macros in the
60.48 um gap and another 41 along the west die edge, 272 in all. Metal2 (70%
free for routing) and Metal4 (90%) give 3.33 vertical tracks a micron, so
272 nets at 80% of those tracks need 102 um, and the gap is 105.6 um. The
reorder block therefore ends 1511.6 um from the west core edge, and the spine
east of it is 577.8 um wide. The plan's 1.43 mm was an estimate for three tile
rows, not a requirement.

The page corridor was widened from 60 um to 90 um, because the page buffers'
pins along it (data, bit masks and addresses of both macros) crowded its west
mouth on Metal3. The page buffers end 20.16 um short of the east core edge.
That strip carries the wires between the table writer's registers in the page
corridor and the spine above the south band.

Keep-outs
---------

Rows are cut 5 um around every macro, which is the halo. Hard placement
blockages cover the gap between the lanes of each tile row, the gaps between
tile rows and the east strip beside the page buffers, where no cell can be
reached from a corridor. No row lies under a blockage either, so the power
grid puts no rails and no via stacks there. Two columns of stacks had taken
19 of the 370 vertical tracks of the lane gap between the high-word macros
(run record 23).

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
       south band, so that no table wire passes the page buffers
   * - ``reg_clk``, ``rst_reg_n``, the ``reg_`` ports, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - South, between the descriptor and the page buffers, 20 um clear of each
   * - ``clk``
     - West, 15 um below the north tile row's low-word macros, 163 um from the
       northwest die corner
   * - ``rst_n``
     - West, 8 um below ``clk``

At detailed placement every port gets a buffer of its own
(``sg13g2_buf_4``, the driver that the constraints give the inputs), so that
no port meets logic directly. The clocks and the ports that functional mode
holds constant (``scan_en``, ``test_mode``) get none.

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

Sign-off's static IR analysis feeds each net only where the chip's TopMetal2
straps would cross the block's TopMetal1 straps, as the integration notes
state them: east-west every 200 um for each net, ``VDD`` from 50 um and ``VSS``
from 150 um above the die's south edge. ``make ir_sources`` writes these feed
points from the final DEF into ``signoff/asolo_ptb.sources.toml`` (generated,
not edited), and ``make signoff`` stops if the committed file differs from the
one that the final layout gives. It was seen to stop on a copy of the file
with one coordinate moved by 0.02 um.

Clocking
--------

``clk`` enters at the west end of the north corridor, about 2 mm from the east
port registers. Until the clock tree is built the constraints give port delays
against the ideal clock. After the tree they are sourced again with
``clock_tree_built`` set, and ``at_mean_arrival``, from the sign-off command's
constraint procedures, then refers every port delay to the register nearest
the mean clock arrival. The trunk from the clock pin runs east along the north
corridor, which has rows, to the register mass in the spine; no buffer can sit
over a macro.

Clock gates
-----------

Most registers load in few cycles. Release 1.0 gated only the four lanes and the
page buffers, so 89% of the block's power on the workload went to registers
clocked in cycles in which they held their value, and to the clock tree that
drove them. Every register bank below that loads in a small share of the
workload's cycles has its own ``ptb_clock_gate``. Where the gate is the only
condition for a load, the register has no load enable behind it.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - Bank
     - Registers at four lanes
     - Gate
     - Enable
   * - Prefetch FIFO entry, one a slot (``u_commit.g_fifo[L].slot``)
     - 28 x 64
     - ``u_commit.g_fifo[L].g_slot[S].u_slot_gate``
     - a push that lands on the slot
   * - Cached frame layout, one a word (``g_lane[L].u_lane.layout``)
     - 16 x 64
     - ``g_lane[L].u_lane.g_layout[W].u_layout_gate``
     - the restore of that word to that lane
   * - Reorder buffer capture register (``capture_data``)
     - 4 x 64
     - ``g_lane[L].u_rob.u_capture_gate``
     - the cycle in which the macros drive a word (``reading``)
   * - Reorder buffer head register (``head_data``)
     - 4 x 64
     - ``g_lane[L].u_rob.u_head_gate``
     - a captured word (``capture_valid``)
   * - Table writer skid entry (``skid``)
     - 4 x 66
     - ``u_table_writer.g_skid[E].u_skid_gate``
     - a word written to that entry
   * - Lane configuration and bit periods
     - 156
     - ``u_reg_port.u_lane_config_gate``
     - a write to 0x008 to 0x01F, or core reset
   * - Predicates
     - 536
     - ``u_reg_port.u_predicate_gate``
     - a write to 0x020 to 0x03F, or core reset
   * - Control, filter default and descriptor access words
     - 138
     - ``u_reg_port.u_control_gate``
     - any register write, descriptor read data, or core reset

The register file keeps its load enables behind the gates. Its gates are also
open while the core is in reset, so each reset value is taken on a clock edge
as well, and a simulation that starts in reset sees it. The command pulses
``flush_start`` and ``stamp_load`` and the split counter stay on ``clk``.

A gate whose registers lie apart would need a tree of its own behind it, and
that tree, added to the path to the gate, made the gated registers 1.0 to
1.8 ns later than the rest. The detailed placement stage therefore splits
every gate (``flow/clock_gates.tcl``). It cuts the gate's registers into
groups of at most 32 that span at most 300 um in x and y together, and each
group into parts of at most 8 (the cells' fanout limit) that span at most
150 um, halving along the wider spread, and no group or part may have a box
that crosses an SRAM. Each part gets an ``sg13g2_buf_4`` at its middle that
drives it, and each group a copy of the gate, with the same enable and test
enable, at the middle of its buffers. The gate itself serves the first
group. Every gated register thus sits exactly one gate and one buffer below
a leaf of the root tree, but for the derivative's capture registers, which
sit up to three delay cells further down (section Capture clock delays). A gate whose copies and itself take more than eight
enable pins feeds them through a tree of ``sg13g2_buf_4`` and then
``sg13g2_buf_8`` buffers, grouped as the other trees are (section Scan), so
that the enable crosses a tile row once and not with every branch. Repair
may still take buffers out of it, because setup repair must reach the
enables. Each rule has a reason that a run showed (run record 19):

* Registers that the placer put far from the rest of their bank get a copy
  of their own, because a group that spanned 1,000 um had a clock slew of
  2 ns.
* The gate cell drives like the smallest buffer, and 3,003 register clock
  pins behind copies that drove their registers directly had edges over
  sign-off's 150 ps at the typical corner. The buffers keep them under it.
* A part with registers above and below an SRAM got a wire round the macro
  and a 161 ps edge.
* A copy for every part (1,057 copies) drew 42.8 and 44.1 mW on the
  workload on two layouts, and a copy for up to four parts (486 copies,
  1,139 buffers) 41.2 mW, with overflow at global route within the spread
  between runs.

Every new gate takes the ungated ``clk``, and no gate sits below another.
The split stops if a gate takes its clock from another gate. It was seen to
stop on a copy of the stitched layout with the first layout gate of lane 0
moved behind the lane's gate::

  clock gates: g_lane\[0\].u_lane.g_layout\[0\].u_layout_gate.u_cell takes its clock from gate g_lane\[0\].u_lane.u_clock_gate.u_cell

Each gate's test enable is ``scan_en``. In shift mode every gate and copy is
open, so every register shifts, and the scan flush runs through every chain.
The stitching traces each clock pin through the gates to its port, so gated
registers join the ``clk`` chains. The enables of the FIFO, layout, reorder
buffer and skid gates come from registers that the core reset sets (write
pointers, valid flags, the restore sequencer), and the register file's gates
are forced open in reset, so no gate enable is unknown once the reset has
acted. The four-state check fails if one is. Spare flops are connected to
``clk`` before the tree is built, so they hang on leaves of the root tree,
whose clock runs in every cycle. None sits behind a gate.

The enable of every gate is timed at the gate's clock pin by sign-off's
clock-gating checks at every corner. Every enable leaves a register through
at most a compare and an AND, and a copy's clock pin sits one stage above the
leaves, so the enable has most of the period.

Clock tree
----------

``flow/cts.tcl`` builds the ``clk`` tree in two parts. The trunk is a chain of
``sg13g2_buf_16`` cells placed by the script: the first 15 um inside the clock
pin, then one every 400 um along the north corridor at the pin's height, down
the spine 15 um east of the reorder block's halo, and west to the root buffer
``clk_root_buffer`` at the middle of the ``clk`` sinks. Each trunk cell goes
to the legal spot nearest its point, in its row beside a blockage or a spare
cell where one covers the point. Release 1.0 looked only at the point's own
x in each row, so the cell at the gap between the north tile row's macros
went 690 um south into the middle corridor and back, which cost about
0.5 ns of insertion. The trunk's cells and nets are ``dont_touch``, so later
repairs leave them alone.

Every sink of ``clk`` then hangs on ``clk_root``, the gate copies among
them, and the tree builder makes one balanced tree under it and one on
``reg_clk``. A leaf drives 8 sinks at most, because the cells' fanout limit
of 8 also binds clock nets, and its sinks span at most 100 um, under the
height of an SRAM, because a leaf with sinks above and below a page buffer
was routed round the macro and had a 290 ps edge. The builder counts the time through each gate
copy and its buffer, 0.3 to 0.4 ns at the slow corner, and gives the copies
an earlier place in the tree by that much. The SRAMs' views give no
insertion delay, so their clock pins are balanced at the pin, which is where
their Liberty arcs start. The tree is built with ``-no_tree_balance``,
because the builder otherwise delayed the gated registers by up to 0.48 ns
to spare hold cells.

The builder counted too much time through the page buffers' gate, whose
sinks are the two SRAM clock pins, so those pins came 0.16 ns before their
capture registers after the tree and 0.21 ns once routed. After the tree,
each SRAM clock pin behind a gate that comes more than 0.05 ns before the
mean of its capture registers gets ``sg13g2_buf_2`` delay cells in front of
it, one at a time, at most three. Both page buffers took two.

After the tree the constraints are read again with ``clock_tree_built`` set, and
the design is repaired at the slow, typical and fast corners: design rules,
then setup with a margin of 0.05 ns, then hold with a margin of 0.1 ns. Hold
into the SRAM inputs needs that margin, because the macros' hold times are up
to 1.0 ns at the slow corner. The SRAM inputs ask 0.1 ns more
(``sram_hold_margin``), because extraction took about 0.11 ns more hold slack
off them than the estimates did. The flow sets this as a hold uncertainty of
0.15 ns on the macros' clock pins, which replaces the clocks' own 0.05 ns
there, and the constraint files do not carry it. In the same way the register
port's registers ask 0.5 ns more setup (``reserve_margin``), here, at global
route and on the routed database, because stepping B's metal change puts
spare gates on their read and write paths. The filter's pass decision had
more than that already. ``make reserve_report`` measures both reserves on the
final layout at the slow corner on scaled extracted wires, and fails under
0.5 ns. It was seen to fail with its bar raised to 1.5 ns
(``RESERVE_LIMIT=1.5``).

``make clock_report`` runs ``scripts/clock_report.tcl`` once for each corner,
with only that corner's libraries read, on ``CLOCK_LAYOUT`` (by default the
final database). A routed layout is timed on its extracted wires, which the
script writes to a SPEF file and reads back, since the layout tool gives an
extraction to the timer only that way. It reports the late arrival at every ``clk`` sink, registers
and SRAM clock pins alike, and compares each SRAM clock pin with the mean
arrival of the registers that capture its outputs. It fails if any of these
limits is broken:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity, at every corner
     - Limit
   * - Latest arrival at a ``clk`` sink (insertion)
     - 3.0 ns
   * - Latest less earliest arrival over all ``clk`` sinks (skew)
     - 0.6 ns
   * - SRAM clock pin against the mean of its capture registers
     - 0.2 ns

It was seen to fail on the first tree, which left the gates where the builder
put them::

    clock report: slow, 8227 sinks, insertion 2.233 to 2.993 ns, skew 0.760 ns, macros within 0.331 ns
    clock report: FAIL macro pin u_table_writer.u_page1.u_macro/A_CLK is +0.331 ns from its capture registers
    clock report: FAIL skew 0.760 ns over 0.6

Reset distribution
------------------

The synchronized core reset leaves ``u_core_reset`` through its test bypass
multiplexer and reaches 2,569 reset pins. At detailed placement the flow takes
out the buffers that synthesis put on it and builds a tree of its own
(``flow/reset_tree.tcl``). It cuts the pins first by the sides of the SRAMs
and then into groups of equal count across the longer side of their spread,
down to groups of eight (the cells' fanout limit), and puts a buffer on the
member nearest each group's centre. Every pin sees four levels: ``sg13g2_buf_4`` at the leaves, ``sg13g2_buf_8`` above them
and ``sg13g2_buf_16`` at the top, 385 buffers in all. The tree's cells and
nets are kept from repair, and only the net from the multiplexer to the top
buffer is left to it. ``make reset_report`` reads the final layout one corner
at a time and fails if the pins see different numbers of buffers or if
recovery or removal is missed. It follows a chain of single loads from the
multiplexer to the top buffer, where repair once put an inverter pair and a
buffer, and fails on an odd number of inverters there. It was seen to fail on
a copy of a final layout with the first of those inverters taken out::

  reset report: FAIL the reset reaches its tree through 1 inverters

On the layout of release 1.1 the release edge reaches the pins 0.95 to
1.91 ns after the inverter pair at the slow corner, with +3.69 ns of
recovery and +1.71 ns of removal slack (run record 21).

Spare cells
-----------

``flow/spares.tcl`` adds the spare cells after detailed placement, so that a
later metal-only change can use them. A cluster holds one cell of each kind
below, and three tie cells of its own that hold the gates' inputs and the
flop's data and reset, at most eight pins to a tie cell, the cells' fanout
limit. The spare tie cells stay free.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Kind
     - Cell
     - Inputs
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - D low, reset high, clock on ``clk``, in a scan chain
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - tied
   * - ``and_or``, ``or_and``
     - ``sg13g2_a21o_1``, ``sg13g2_o21ai_1``
     - tied
   * - ``inv``, ``buf``
     - ``sg13g2_inv_1``, ``sg13g2_buf_1``
     - tied
   * - ``mux2``, ``xor2``
     - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - tied
   * - ``tie_high``, ``tie_low``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - none

A cluster takes three rows and 17.28 um, 181.4 um2 in all, with the flop in the
middle row and the gates and spare tie cells centred above and below it, so
that no spare lies more than 6.7 um from the cluster's centre. Its cells are
placed ``FIRM`` and named ``spare_N_KIND``, and its tie nets
``spare_N_tied_high`` and ``spare_N_tied_lowM``, so that no net shares a name
with the spare tie cells. The gates and tie cells are ``dont_touch``. The flops
are not, because the tree builder refuses a sink under ``dont_touch``. Each
spare flop has its clock on ``clk`` before the tree is built, so the tree hangs
it on a leaf like any register. It is stitched in front of the nearest member
of a core scan chain, and the chains are filled in turn so that they stay
within one register of each other.

Clusters are placed so that every point of every row, where no hard blockage
lies, has every kind within 100 um, straight-line, cell centre to point. The
script aims at 91.3 um from a cluster's centre: the 100 um less the 6.7 um
spread and half the 4 um step between the row points that it covers. It takes
five regions from the macros (the band above the south memories, the gap
between them, the two corridors and the column east of the reorder block),
fits to each the staggered lattice that covers it with the fewest clusters,
and snaps each lattice point to a legal place within 30 um. A sweep then gives
each row point still out of reach a cluster at the place that covers most of
the uncovered points. On the frozen outline that took 108 clusters from the
lattices and 8 from the sweep, 116 in all, 21,047 um2, which is 2.15% of the
final cell area (run record 14). A hexagonal grid over the whole core had
taken 137 clusters, because its lines did not follow the edges that the
macros leave. The share stays above 2% because the reach binds. The registers
of ``u_filter``, ``u_table_writer``, ``u_record_in`` and ``u_reg_port``, which
a metal change will touch, all have every kind within 91 um, and 6 to 9
clusters within 200 um of the unit's middle.

The derivative's rows need at least 160 clusters, and at 181.4 um2 these took
2.34% of its cells. Its cluster leaves out the ``xor2`` and the ``buf``
(``flow/settings_asolo_ptb6.tcl``). With 16 tied inputs it needs two tie cells
and takes 152.4 um2, and the 2% then asks for 182 clusters, the 22 beyond the
covering going beside the units, the descriptor and the commit unit among
them. On the final layout of run record 33 that is 27,739 um2, 2.07% of the
cells, with every kind within 97.4 um. An ``xor2`` can be made from four
``nand2`` of the clusters around a change, and a buffer from two inverters.

``make spare_check SPARE_DEF=...`` runs ``scripts/spare_check.py`` on a DEF,
by default the final one. It measures the spares' share of the cell area
(fill excluded) and the distance from every row point, 2 um apart along the
middle of each row, to the nearest spare of each kind. It fails if the share
is under 2%, a kind that the level's flow settings place is missing, a spare gate drives a load, an input is open,
a spare net has the name of an instance, or any row point or register of the
four units lies more than 100 um from a kind. It was seen to fail on a copy of the spare stage's DEF without clusters
10 to 19::

    spare check: spares 22695 um2 of 933057 um2 of cells, 2.43%
    spare check: FAIL row point 1832.1 138.0 is 205.3 um from the nearest nand2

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
chain's last plain register moved to its end. A reset port reaches its reset
synchronizer through the port's buffer, so the search follows buffers and
inverters back from each reset pin, but not the test bypass multiplexer, which
every register's reset passes. A register whose reset comes from a register of
the other domain, as in the register port's three-stage view of the core reset,
counts as a first stage too. The spare stage then puts 16 or 17 spare flops
into each ``clk`` chain, which makes chains 0 to 6 1175 or 1176 registers
long. ``make scan-shift`` takes the lengths from the stitching log for
databases up to detailed placement, and from the spare stage's log for later
ones.

``scan_en`` drives the scan enable (``SCE``) of every scan flop and of every
clock gate and gate copy, 8,156 pins on release 1.0's placement, before the
gates were added. At detailed placement, right after the reset tree, the flow
takes out whatever repair has put on the net and builds a tree of its own
(``flow/scan_enable_tree.tcl``, settings in ``flow/scan_enable_settings.tcl``).
It cuts the pins into leaves of six neighbours across the longer side of their
spread, the leaves into groups of eight, and those into groups of eight again.
Above that each buffer drives two, until one buffer is left. At every level
the points are first split by the sides of each SRAM that their box crosses
(``flow/tree_groups.tcl``), so that no net joins the channel to a corridor
through the lane gap. Where the sides would need more than a quarter more
groups than a cut by count alone, the smallest side joins its nearest
neighbour, so only the few nets near the top of the tree cross a macro. A
chain then runs from that top buffer to the port, with a buffer at the port
inside the core and one every 500 um or less. Every other buffer is placed at
the centre of what it drives, and all are legalized with the rest of the
design. A leaf whose pins
spread over more than 200 um (half-perimeter) takes ``sg13g2_buf_8``. On
release 1.0's placement every pin sees ten buffers:

.. list-table::
   :header-rows: 1
   :widths: 25 15 35 25

   * - Level
     - Fanout
     - Cell
     - Buffers
   * - 1 (leaves)
     - 6
     - ``sg13g2_buf_4``, 24 wide ones ``sg13g2_buf_8``
     - 1,360
   * - 2
     - 8
     - ``sg13g2_buf_8``
     - 170
   * - 3
     - 8
     - ``sg13g2_buf_16``
     - 22
   * - 4 to 8
     - 2
     - ``sg13g2_buf_16``
     - 23
   * - 9 and 10, the chain to the port
     - 1
     - ``sg13g2_buf_16``
     - 2

The buffers are named ``scan_enable_tree_LEVEL_N``. They and the nets between
them are ``dont_touch``, so repair keeps off the tree. The leaf nets stay free
until the spare stage has hung each spare flop on the nearest leaf with room
on the flop's side of the SRAMs, because the layout tool refuses a connection
to a ``dont_touch`` net, and the spare stage then makes them ``dont_touch`` as
well: repair at global route had split nine leaves, which left their pins a
level deeper. A leaf with pins above and below page buffer 1 was routed round
the macro and had a 0.9 ns edge, and a spare flop on its chain neighbour's
leaf once pulled a leaf net across the south tile row. A leaf takes six pins
so that it stays within the cells' fanout limit of 8 after the spares, because
with leaves of seven two spare flops landed on one leaf.
The branches above the third level drive two buffers each. A first tree with
fanout 8 throughout, placed the same way, ran its top branches 1.4 to 2 mm and
gave 0.9 ns edges, over the flow's 0.75 ns, which repair can't mend on a
``dont_touch`` net. Functional mode holds ``scan_en`` at 0, so only the
shift-mode repair on the routed database times the tree, and with the hold the
tree gives, it should find nothing to add there.

Release 1.0 had no such tree. Its timing-driven global placement had already
buffered ``scan_en`` with 1,459 buffers and inverters when the scan chains were
stitched, so the stitching's own tree found four loads on the port and built
nothing. Later repairs added fanout, slew and hold cells, and in the final
layout the pins sat 1 to 24 cells from the port. Eleven register-port
registers beside the port hung one cell from it, and they set the thinnest
hold of the release, +0.020 ns in shift mode at the fast corner at sign-off
(+0.043 ns in the layout tool's timer on the release's fast extraction).
The port's minimum input delay refers to the mean clock arrival, and their
clock arrives 0.13 ns later, which one cell barely covers. The table gives
the detailed placement of release 1.0's stitched layout, run with the flow of
the release and with the tree, each timed in shift mode on ideal clocks and
estimated wires:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At placement, shift mode
     - Release 1.0 flow
     - With the tree
   * - Hold from ``scan_en``, fast corner
     - +0.072 ns
     - +0.911 ns
   * - Setup from ``scan_en``, slow corner
     - +4.499 ns
     - +7.571 ns
   * - Arrival after the port, fast corner
     - 0.02 to 2.54 ns
     - 0.86 to 2.19 ns
   * - Cells from the port to a pin
     - 0 to 22
     - 10
   * - Slowest edge in the tree, slow corner
     - 0.528 ns
     - 0.469 ns
   * - Cell area of the design
     - 919,023 um2
     - 935,320 um2

The clock tree adds the spread of clock arrival to this. In the release's
final layout the latest ``clk`` register took its clock 0.195 ns after the
reference of the input delays at the fast corner. Taken pin by pin with the
release's clock arrivals, hold from ``scan_en`` would be about +0.75 ns. That
is an estimate, since the tree has not yet been through the clock tree,
routing and the shift-mode repair.

``make scan_enable_report`` runs ``scripts/scan_enable_report.tcl`` once for
each corner on ``SCAN_ENABLE_LAYOUT``, by default the final database, in shift
mode, with one corner's libraries and that corner's extracted wires. For a
placed layout you give ``SCAN_ENABLE_SPEF=estimate``, and the layout is then
timed on ideal clocks and estimated wires. The script follows ``scan_en``
through every buffer, inverter and delay cell to the pins, and reports the
cells by type and origin, the levels, the arrival after the port, the slowest
edge in the tree, and the shift-mode hold and setup from ``scan_en`` with the
cells on the hold path. It fails if any of the following holds:

* a scan enable pin is not on ``scan_en``, or ``scan_en`` reaches a pin that
  is no scan enable,
* pins see different numbers of buffers from the port,
* there is no ``scan_enable_tree_*`` buffer, or another cell stands below the
  tree's top,
* a pin sees ``scan_en`` inverted,
* a net of the tree drives more than 8 pins,
* an edge in the tree is slower than the flow's data edge limit (0.75 ns),
* hold or setup from ``scan_en`` is missed or not found.

It was seen to fail on a copy of the placed layout in which one leaf buffer
was taken out and its six pins put on the level-2 net::

    scan enable report: fast pins 8156 of 8156 scan enables, cells 1576, levels 9 to 10, tree levels 9 to 10, widest net 13
    scan enable report: FAIL pins see different numbers of buffers, a net drives 13 pins, over 8

and on release 1.0's final layout::

    scan enable report: fast cells by origin rebuffer 1398 hold 4 fanout 93 load_slew 2
    scan enable report: fast shift hold slack 0.043 ns at u_reg_port.pred_fields_q[2][14]$_DFFE_PP0P_/SCE through hold28536
    scan enable report: FAIL pins see different numbers of buffers, no cell of the scan enable tree

Routing
-------

Signals and clocks are routed on Metal2 to Metal5. Metal1 carries only the
cells' pins and rails, and nothing but the supply grid uses TopMetal1. Global
routing takes 30% of Metal2's capacity, 25% of Metal3's and 10% of Metal4's
and Metal5's for the detailed router's pin access. The track use below is
counted from the routing guides across each corridor mouth, 10 um east of the
reorder block, and across the south channel halfway along the reorder block.
The global-route script finds the mouths and the channel from the macros'
places. Figures are from the final layout of run record 17.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Place
     - Metal1 (pins)
     - Metal3
     - Metal5
   * - North corridor mouth, 337 tracks
     - 96
     - 183 (54%)
     - 186 (55%)
   * - Middle corridor mouth, 337 tracks
     - 74
     - 190 (56%)
     - 184 (55%)
   * - South channel, 549 tracks
     - 164
     - 288 (52%)
     - 256 (47%)

Global routing still ends with overflow, on 534 gcell edges after its final
route (489 after the first), most of it on Metal2 and Metal4 in three places
(run record 23). Lane logic in the channel reaches the south corridor through
the lane gap between the high-word macros and along the west die edge, and
the table writer's registers in the page corridor reach the spine through the
strip east of the page buffers. ``make congestion`` gives the overflow by
region and the nets that cross the fullest gcells. ``route_allow_overflow``
lets the flow go on to detailed routing all the same, and the detailed router
closes it with no violation left. This misses the plan's aim of a global route
without overflow. Run records 16 and 23 list the attempts.

The cost of the overflow is in the detours. Global routing clears most of it
by taking nets round the crowded mouths, and the detailed router follows, so
some two-pin nets of 200 um end up with 2 to 3 mm of wire. The global-route
estimates show these detours, and extraction agrees with them to within about
0.6 ns of setup. Global routing with no rounds against congestion kept the
estimates 2.9 ns better, but the detailed router was still at 2,700
violations after six passes, where it is at about 500 after three with the
detours.

After global routing the design rules, setup (margin 0.05 ns) and hold are
repaired on the global routes, and antennas with ``sg13g2_antennanp`` diodes at
a 10% margin. Detailed routing is limited to 2400 s and runs on 8 threads.

``flow/eco.tcl`` times the routed database on its extraction. The extraction
rules are nominal, and sign-off takes the slow corner's wires at their
capacitance times 1.12 and the fast corner's times 0.88, so the flow times the
slow and fast corners on copies of the SPEF file scaled the same way
(``flow/spef_scale.py``). Timed at nominal capacitance, a weak cell driving a
long wire read up to 0.37 ns faster than sign-off read it (run record 13). The
layout tool's hook then evens out the routed clock tree, judging its rounds by
skew alone, because the repairs after it mend hold. Judged by slack, the one
round that took the skew from 0.545 to 0.516 ns had been undone for 0.19 ns of
hold, and the slow corner's skew ended at 0.618 ns (run record 14). An SRAM clock pin
that arrives 0.1 ns or more after the macro's other clock pin is moved onto that
pin's net. The database is then repaired at every corner: design rules with
30% of each slew limit and 15% of each load limit in hand, setup to a margin
of 0.1 ns, and hold with a margin of 0.1 ns. An SRAM input that hold repair
leaves short gets a delay cell (``sg13g2_dlygate4sd1_1`` to ``sd3_1``, the
shortest that covers the miss and that setup can carry) by ``insert_buffer
-load_pins``. The changed nets are routed again and the wires extracted again,
for up to two rounds. A round that leaves hold under 0.03 ns is followed by
another, because routing the repair's own buffers took up to 0.085 ns off the
hold that it had reached. The rounds end early once a round leaves setup
worse, because new nets in the crowded mouths can take detours that cost more
than the repair gained. ``flow/shift_eco.tcl`` then times the shift mode on its
own constraints and repairs its setup, to a margin of 0.2 ns, and its hold.
That is mostly the ``scan_en`` tree, which functional mode holds constant. It
writes ``11_shift_eco``. Filling uses ``sg13g2_fill_8`` to ``sg13g2_fill_1``
only, because decap cells break rule M1.b on this kit.

Every stage and report takes the wires' and vias' resistance and capacitance
from the kit's technology LEF through ``flow/rc.tcl``, which reads them as the
LEF is read, before any database. The layout tool keeps the values that a
session sets in the database's layers, and its extraction takes the vias'
resistance from there, so both the flow's extraction and sign-off's read 20
ohms on Via1 to Via4, 4 ohms on TopVia1 and 2.2 ohms on TopVia2. The wires
themselves are extracted by the kit's rules, so the LEF's wire figures serve
only the estimates before routing. Those take each layer's figures times the
ratio that sign-off's extraction gave on the routed wires of release 1.1's
layout (``make wire_fit``, run record 22):

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - Metal2 to Metal5, per um
     - Technology LEF
     - Sign-off's extraction
     - Factor
   * - Resistance
     - 0.515 ohm
     - 0.451 to 0.465 ohm
     - 0.89
   * - Capacitance, signal wires
     - 0.089 to 0.093 fF
     - 0.169 fF (710.4 pF on 4,210 mm)
     - 1.85
   * - Capacitance, clock wires
     - 0.089 to 0.093 fF
     - 0.126 fF (33.6 pF on 266 mm)
     - 1.39

The LEF's capacitance is that of a lone wire, and routed signal wires run
between neighbours on their own layer and cross others above and below. Clock
wires have fewer neighbours. The resistance comes from a fit over all 55,100
nets with each via layer's count, which returned 19.0 to 23.2 ohms a via.
Placement estimates take the mean of the four layers, and a session with
corners scales the slow and fast corners' capacitance by 1.12 and 0.88, as
their extractions are scaled. On the corrected flow's own layout the same fit
gave 0.857, 1.843 and 1.406.

``flow/final.tcl`` writes ``build/asolo_ptb/final.odb`` and ``final.def``, then
extracts the wires, reads them back through a SPEF file and reports each
corner in ``reports/final.summary.rpt``, with the slew, fanout and load
violations against the cells' Liberty limits. ``make gds`` merges the final DEF with the
kit's cell and SRAM layouts in KLayout (``flow/gds_merge.py``) into
``build/asolo_ptb/final.gds``. The LEF files are given by their full paths,
because the kit's technology file counts them from the DEF's folder and a miss
drops the vias with only a warning. The SRAMs' bit-cell edge cells are empty
in the kit's GDS and are the only cells allowed to be.

Floorplan check
---------------

``make fpcheck`` reads a DEF (``FPCHECK_DEF``, by default the placed one) and
prints one line for each check: the outline against the frozen core size,
aspect and utilization, macro count,
legality, positions and orientations, the south band and the channel, halos
and blockages, pin edges and order, the clock pin corner, layers, scan chains
and the scan enable tree. It exits non-zero if any check fails.

It was seen to fail on a copy of the placed DEF in which lane 3's low-word
macro was turned from N to S::

    fpcheck: FAIL reorder_block: lane 3 low word is R180, not R0
    fpcheck: FAILED, 1 checks

The reorder block may reach two macro widths plus the lane gap from the west
core edge. The outline check failed on the final DEF of the outline before the
freeze (run record 17)::

    fpcheck: FAIL outline: core 2040.48 x 1372.14 um, frozen at 2089.44 x 1402.38

Six-lane derivative
-------------------

``asolo_ptb6`` is laid out by the same flow, with ``flow/settings_asolo_ptb6.tcl``
read over the common settings. Pins, halos, power grid, clock gates, reset and
scan-enable trees, spares and scan follow the four-lane rules, and this section
gives what differs. Stepping B's changes are in the derivative's RTL, so the
flow keeps no setup reserve for a metal change (``reserve_margin`` is 0). Runs A to G below are those of run record 25, which chose the figures.

Tile rows
~~~~~~~~~

The 12 reorder macros stand in three tile rows of two lanes at the top of the
core, west to east: lanes 0 and 1 in the north row, 2 and 3 in the middle row,
4 and 5 in the south row. Each tile row is built as at four lanes, a low-word
macro (R0) and a high-word macro (MX) of 136.97 um around a 141.86 um
corridor. The south band is also as at four lanes, with the descriptor at the
southwest corner (MX) and the two page buffers at the southeast corner facing
each other around their 91.3 um corridor. The channel is what is left between
the south band and the south tile row, and the floorplan stops if it comes out
under 95 um.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Tile row, 2 x 136.97 + 141.86 on the 3.78 um row grid
     - 415.80 um
   * - Gap between tile rows
     - 11.34 um
   * - Reorder block, 3 x 415.80 + 2 x 11.34
     - 1270.08 um high
   * - Channel
     - 98.28 um
   * - South band, 2 x 118.78 + 90 snapped
     - 328.86 um
   * - East lane's macros from the west core edge, north to south
     - 808.80, 834.72 and 861.60 um
   * - East edge of the reorder block, south tile row
     - 1564.43 um, so the spine is 826 um wide there
   * - Strip east of the page buffers
     - 40.32 um

Lane gaps
~~~~~~~~~

Below Metal5 the lane gaps are the only way north and south through the
reorder block, because the SRAMs block Metal1 to Metal4. A net from the north
or middle corridor to the channel crosses the gap of every tile row below its
own, so each gap carries the southbound nets of its own row and of every row
above it (finding D1). The gaps therefore widen to the south. Each has a hard
placement blockage of its own.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Tile row
     - Lane gap
     - Nets across it, first global route
   * - North, lanes 0 and 1
     - 105.6 um
     - 64
   * - Middle, lanes 2 and 3
     - 131.52 um
     - 132
   * - South, lanes 4 and 5
     - 158.4 um
     - 225

The north gap keeps the four-lane width. Finding D1 scaled the nets that
crossed release 1.1's lane gap to about 158 um for the south gap, and the
middle one lies between the two. Each gap is then checked against the nets
that cross it at the first global route. The route stage prints the track use of every lane
gap (Metal2 and Metal4) and every corridor mouth (Metal3 and Metal5), and
``scripts/congestion_regions.py`` sums the global router's overflow markers by
region. With the gaps above, no gap used more than 39% of its tracks (run B).
With every gap at 105.6 um the south row's gap overflowed with 316 markers,
and the overflow of the whole block went from 2,788 to 3,742 gcell edges
(run C), so the gaps stay graded.

Channel and east strip
~~~~~~~~~~~~~~~~~~~~~~

The channel carries the register port, the descriptor's save and restore and
whatever the lanes place south of the reorder block. The strip east of the page
buffers carries the table writer's nets round the north page buffer. On the
plan's figures, with a 52.9 um channel, a 20.2 um strip and a core of
2456.16 x 1651.86 um, global route overflowed on 4,105 gcell edges, up to 201%
of the routable tracks where the channel meets the spine and the south tile
row, and the detailed router diverged (run A). The core was then made taller
at the same area, for a 98.28 um channel, the strip was widened to 40.32 um,
and global placement was made routability-driven (``placement_routability``),
so the placer also spreads cells out of regions that its own route estimate
finds crowded. That left 2,788 edges (run B).

Lane fences
~~~~~~~~~~~

Each lane's frame layout registers (``g_lane[i].u_lane.layout``) are fenced
into a box in the lane's own corridor, 240 um long, ending at the east end of
the lane's macros and 30 um clear of the macro edges above and below it, where
their pins are. The fence is exclusive, so no other cell is placed in it.

Left free, every lane's layout registers sat on the descriptor in the south
band, lane 0's about 1,300 um south of its corridor. They load only from the
descriptor's 64-bit restore bus, which reaches all six lanes, so the placer put
them beside its source, and each lane's framing logic followed them. Every
lane then crossed the channel, and the channel and the south band carried most
of the block's wires. The four-lane block has the same pull, but its 230 um
channel absorbs it. With the fences the lanes' registers have their middle at
the height of their own corridors, and overflow fell from 2,788 to 1,658 gcell
edges with setup met at global route, +0.078 ns at the slow corner (run G).
What is left lies in the south row's gap, its corridor and the channel. A band
for each tile row, every lane register held north of the channel, and a
density limit over the channel and the south band each did worse or did not
place (runs D to F).

The plan put the commit unit at the corridor mouths. The placer puts it in the
channel and the south band, in the room that the fenced lanes leave there,
about 700 um from the middle corridor's mouth, because its prefetch FIFOs take
the reorder buffers' heads from all three corridors (run record 25). The
specification, section Floorplan of the derivative, records this departure.

The FIFOs sit a tile row or more south of their lanes: lane 0's in the middle
corridor, lanes 2 to 5's in the channel and the south band. Each lane's head
registers follow its FIFO, so the 64 nets from the capture registers to the
heads cross the macro rows, through the lane gaps and the die's margin west of
the macros. Run record 29 tried to hold the FIFOs, their heads and the
capture registers at their own corridors or at the corridor mouths, by
regions found from the registers' names and the gates that drive only them
(synthesis keeps no module for one lane's FIFO). Every such attempt left
global routing worse, because the spine and the corridors have no room for
the FIFOs (about 42,000 um2 a lane at placement) beside the lanes' own logic
(about 71,000 um2 a lane), and the placer then moved whole units elsewhere.
The placement keeps the FIFOs where the placer puts them.

Two nets no longer steer the placement. Synthesis ties every constant input
to one tie cell of each kind, 8,621 loads on one and 2,679 on the other,
among them the reset pins of every register without a reset and the SRAMs'
mask pins. Timing-driven global placement buffered those two nets, and the
scan enable's 11,054 loads, into trees of about 4,300 cells by where the
registers stood midway, and the trees then held unrelated registers together.
Global placement now runs with the tie loads taken off and the scan enable
left unbuffered (``tie_group_size`` 8, ``hold_scan_enable`` 1). After it the
loads are tied again in groups of at most eight that lie together on one side
of the SRAMs, each with its own tie cell placed among them, 1,420 cells in
all, and the scan enable gets its tree at detailed placement as before. At
global route that alone took setup from +0.102 to +0.187 ns and the first
route's overflow from 1,115 to 1,026 gcell edges (run record 29).

Clock root and trunk
~~~~~~~~~~~~~~~~~~~~

``clk`` enters on the west edge in the north corridor, 15 um below the north
row's low-word macros and 163 um from the northwest die corner, as at four
lanes. The trunk runs east along the north corridor to the middle of the lane
gap and south down the gap to the root buffer, which stands beside the gap in
the middle corridor (``clock_trunk_gap`` 1, ``clock_root_row`` 1), next to
the middle of the ``clk`` sinks. The script places ``sg13g2_buf_16`` cells
every 400 um along that path from 15 um inside the pin. No cell stands in the
lane gap, so the last trunk cell stands in the north corridor beside the gap,
and its net runs 483 um, routed, through the gap to the root, across the north
row's high-word macro and the middle row's low-word macro. At the slow corner
it reaches the root with a 62 ps edge, 19 ps after the trunk cell's output,
and the root's output comes 0.618 ns after the pin, against 0.888 ns from the
root in the spine (run record 28). The tree builder makes
the tree below the root with its skew bounded at 0.15 ns.

The first trees had their root at the west edge of the spine in the middle
corridor's mouth, as finding D2 proposed, with the trunk east along the north
corridor and south down the spine's west edge. The tree builder then put its
first level at the middle of the sinks, 728 um back west in the middle
corridor, so the clock ran about 2,860 um before it first branched, and 0.89 ns
of the insertion lay ahead of the root. Down the lane gap that run is
1,430 um. The change was reviewed against the plan (design review, section
Review of the derivative's clock trunk). ``make clock_report`` measures the
tree on every derivative layout against the limits of section Clock tree.

.. list-table::
   :header-rows: 1
   :widths: 28 14 10 16 16 16

   * - ``clk`` tree, slow corner
     - Aim
     - Limit
     - First tree, root in the spine, run record 26
     - Frozen outline, root in the spine, run record 27
     - Frozen outline, trunk down the lane gap, run record 28
   * - Insertion
     - 2.7 ns
     - 3.0 ns
     - 2.580 to 2.917 ns
     - 2.507 to 2.848 ns
     - 2.228 to 2.588 ns
   * - Skew
     - 0.15 ns, the builder's bound
     - 0.6 ns
     - 0.338 ns
     - 0.342 ns
     - 0.360 ns
   * - SRAM clock pins against their capture registers
     - none
     - 0.2 ns
     - 0.161 ns
     - 0.112 ns
     - 0.144 ns

The tree with its trunk down the lane gap meets the aim of 2.7 ns.

Capture clock delays
~~~~~~~~~~~~~~~~~~~~

The tree builder gives each reorder macro a leaf of its own, and the macro's
clock pin and its capture gate copies part at the root's first level. The
early and late derates of 5% then act on both whole clock paths, about 2.1 to
2.5 ns each at the slow corner, and a read lost up to 0.39 ns of its 1.06 ns
budget to the clock. The worst read, lane 2's low-word macro into
``capture_data[3]``, kept +0.079 ns at sign-off (run record 28). Hanging each
macro's clock buffer on the leaf of its capture gate copies put the macro on
one branch with them, but those copies stand where the capture registers are,
up to a tile row away, and the long leaves took insertion to 3.18 ns (run
record 29).

After the tree, ``flow/cts.tcl`` therefore delays the capture gate copies of
each reorder macro until the mean clock arrival of the macro's capture
registers comes 0.05 to 0.10 ns after its clock pin (``clock_capture_lead``
and ``clock_capture_lead_max``), measured as the clock report measures it.
Round by round, at most three times, each copy that serves a macro short of
0.05 ns gets an ``sg13g2_buf_2`` in front of its clock pin, unless the cell,
worth about 0.09 ns at the slow corner shared over the macro's registers,
would take a macro that the copy serves past 0.10 ns. The cells are legalized
each round before the arrivals are read again, and they and their nets are
``dont_touch`` for the later repairs. The tree stage left the leads at
+0.058 to +0.114 ns. Routing and the routed tree's repair moved them by up to
0.155 ns, the large moves all towards the macro, and the ceiling keeps every
macro inside the report's 0.2 ns. The capture
registers' outputs have a whole cycle to the head registers, so the later
clock costs them nothing that binds. The four-lane steppings keep their tree.
The step departs from a balanced tree, so it was reviewed (design review,
section Review of the derivative's capture clock delays).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Reorder macro, slow corner, clock pin less the mean of its capture
       registers (``make clock_report``)
     - Trunk down the lane gap, run record 28
     - Capture gates delayed, run record 29
   * - Lane 0, low word; high word
     - -0.027; +0.011 ns
     - -0.098; -0.037 ns
   * - Lane 1, low word; high word
     - +0.014; +0.023 ns
     - -0.083; -0.116 ns
   * - Lane 2, low word; high word
     - +0.122; +0.023 ns
     - +0.074; +0.050 ns
   * - Lane 3, low word; high word
     - -0.035; -0.004 ns
     - -0.086; -0.039 ns
   * - Lane 4, low word; high word
     - +0.094; +0.144 ns
     - -0.105; +0.077 ns
   * - Lane 5, low word; high word
     - +0.037; +0.045 ns
     - -0.049; -0.035 ns
   * - ``clk`` skew over all sinks
     - 0.360 ns
     - 0.477 ns
   * - Setup, slow corner, final layout (flow's extraction)
     - +0.082 ns
     - +0.356 ns

With 0.15 ns and 0.10 ns as a floor alone, per copy, setup reached +0.417 and
+0.413 ns, but routing took two and three macros past 0.2 ns, and the clock
report failed (run record 29).

Outline before the freeze
~~~~~~~~~~~~~~~~~~~~~~~~~

Until the derivative's RTL freeze its outline is sized from an estimate of the
final cell area, with utilization defined as in section Outline. The estimate
is the first synthesis's cell area times the four-lane layout's ratio of final
to synthesized cell area (997,800 / 658,534 um2 = 1.515, run records 21 and
24). The macro stack sets the height, and the width follows from the area at
52%. At the freeze the frozen RTL's final cell area replaces the estimate, by
the rule in the specification, section RTL freeze and outline, and the frozen
figures fill the right column. The floorplan check compares a derivative DEF
with these settings when ``DESIGN=asolo_ptb6`` is given, and ``make signoff-6``
runs it on the final layout.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Quantity
     - Estimate
     - Frozen RTL
   * - Cells after synthesis, six lanes
     - 899,819 um2, 50,305 cells (run record 24)
     - the same RTL
   * - Final standard-cell area (``cell_area_frozen``)
     - 1,363,391 um2, 899,819 x 1.515
     - 1,372,666 um2, first full pass on the kit's RC (run record 26)
   * - Macro footprints, 12 x 702.83 x 136.97 and 3 x 784.48 x 118.78
     - 1,434,741 um2
     - 1,434,741 um2
   * - Core area, cells / 0.52 + macros
     - 4.057 mm2
     - 4.074 mm2
   * - Core height, 1270.08 + 98.28 + 328.86
     - 1697.22 um
     - 1697.22 um
   * - Core width, core area over height on the site grid
     - 2390.40 um, 1.41:1
     - 2400.96 um, 1.41:1
   * - Die, core plus 10.08 um east and west and 11.34 um north and south
     - 2410.56 x 1719.90 um, 4.146 mm2
     - 2421.12 x 1719.90 um, 4.164 mm2

150 MHz speed grade
-------------------

``asolo_ptb_150`` is laid out by the same flow on stepping A's frozen outline,
with ``flow/settings_asolo_ptb_150.tcl`` read over the common settings. Pins,
macros, halos, corridors, power grid, trunk, reset and scan-enable trees,
spares and scan are stepping A's. Stepping B's changes are in the grade's RTL,
so no setup is kept back for a metal change. Three things differ: the reads'
clock structure, the capture registers' placement, and the late stages' timing.
Each is off in the other levels.

The grade's final layout holds 1,016,519 um2 of cells, 54.1% of the core
less the macros by the floorplan check's definition, against stepping A's
1,007,582 um2 (53.6%) at release 2.1 (run record 38). The 8,937 um2 more are
the repair that the shorter period asks for, the extra gate copies and the
read clock structure's 39 cells.

Read budget
~~~~~~~~~~~

At 6.6667 ns a read of a two-port reorder macro has 6.6667 - 0.22 - 0.33 -
5.59 = 0.53 ns for its wire, the macro's output load, the clock difference
between the macro and its capture register, and the derates on the clock
paths that the two do not share (the one-port reads have about 0.64 ns).
With the released tree a macro's clock pin and its capture registers part at
the root's first level, because the tree builder gives the macros leaves of
their own. The 5% derates then act on about 2.4 ns of clock on each side,
and a read loses 0.2 to 0.25 ns of the 0.53 ns before its wire. On the trial
layout one capture register also stood 314 um from its macro (run record 35).

Capture registers
~~~~~~~~~~~~~~~~~

Before the first legalization every register that takes a macro's read
data, through buffers or inverters, and lies more than ``capture_reach``
(40 um) from the pin that drives it is put just outside that pin on the
corridor's side of the macro. The macro's output delay rises by about
2.2 ns/pF at the slow corner, so 40 um of wire costs about 0.03 ns. The
clock gates are then split with each macro's capture registers apart from
the other macro's (``clock_gate_macro_groups``). A macro's 32 read pins span
its whole width, so each macro gets two gate copies, or more where the split
by span asks for them.

Read branches
~~~~~~~~~~~~~

Before the tree, each reorder macro gets a branch buffer
(``sg13g2_buf_8``, ``<macro>_read_branch``) at its read clock pin,
which drives that pin and the macro's capture gate copies, and which the
tree reaches as one sink. After the tree:

1. Each branch buffer whose capture registers come more than 0.1 ns after
   the mean of every ``clk`` register is hung a level higher, while that
   level has room under the fanout limit of 8 and its buffer brings them
   nearer the mean. The tree builder balances a branch buffer as if its
   sinks stood at its input, and without this the latest capture register
   reached 3.001 ns.
2. ``sg13g2_buf_2`` cells, at most four, go ahead of the macro's read clock
   pin until it comes within half a cell of ``clock_read_gap`` (-0.10 ns)
   from the mean of its capture registers, which sit a gate copy and a
   buffer below the branch. The delay cells and their nets are
   ``dont_touch``. The branch buffers are not, and on the layout of run
   record 38 every one is still the ``sg13g2_buf_8`` that the stage placed.
3. The tree stage stops with an error if the latest ``clk`` sink comes
   after 3.0 ns, or the largest capture lead plus the other registers'
   spread exceeds 0.6 ns, because routing moved these by up to 0.03 ns and
   the clock report otherwise meets them only on the final layout. With
   its insertion limit set to 2.9 ns in a scratch copy it stopped the
   grade's tree stage (``the latest clk sink at 2.923 ns is over 2.9 ns``).

A macro's read and its capture registers then part below the branch buffer,
and only the gate copy, its buffer and the delay cells are derated apart. The
macro's write clock pin is hung on the tree. On the routed database, a
macro whose two clock pins arrive 0.1 ns or more apart has its later pin
moved onto the earlier pin's net, as in the released levels, but a read
clock pin is never moved off its branch. The designed lead is 0.1 ns, so a
write clock pin that lands at or after its capture registers joins the read
branch: on the layout of run record 38 five of the eight macros have both
clock pins on the last delay cell's net. Their write inputs keep at least
4.080 ns of setup at the slow corner and 0.195 ns of hold at the fast one.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Clock report rule, every corner
     - Released levels
     - Grade
   * - Reorder macro read clock pin (``B_CLK``) less the mean of its capture
       registers
     - within 0.2 ns
     - -0.10 ns, within 0.10 ns
   * - Every other SRAM clock pin
     - within 0.2 ns
     - within 0.2 ns
   * - Capture lead plus the spread of the other ``clk`` sinks
     - none
     - at most 0.6 ns
   * - Insertion, skew over all ``clk`` sinks
     - 3.0 ns, 0.6 ns
     - 3.0 ns, 0.6 ns

The 0.1 ns lead is what four delay cells leave. Landing the pin level with
its capture registers would take six, and would give the reads 0.1 ns less
for nothing that the following paths need, since a capture register's output
has a whole cycle to the head register. ``make clock_report`` applies the
grade's rules (``CLOCK_MACRO_GAPS`` in the Makefile). On the layout of run
record 37 the pins landed 0.144 to 0.166 ns before their capture registers at
the tree, the lead reached 0.125 ns at the slow corner after routing, and
insertion was 2.518 to 2.948 ns with a skew of 0.431 ns.

Timing in the late stages
~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets refer to the register whose clock arrives nearest the mean,
which the constraints pick when they are read. The released flow reads them
before its extraction, so its late stages time the ports against another
register than sign-off does. The grade's routed stages read the constraints
again once each extraction is in (``constraints_after_extraction``), as
sign-off does.
