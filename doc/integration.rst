Integration notes
=================

Asolo-PTB is delivered as one hard block, ``asolo_ptb``, with its GDS, LEF,
Liberty views, netlist, SPEF and SDC for each mode. This page lists what you
must provide around it and what the block assumes of the chip.

The six-lane derivative ``asolo_ptb6`` has the same ports, pin order and edges,
clocks, resets, modes and port budgets, on a larger die. Section Six-lane
derivative gives what differs. Elsewhere the figures are the four-lane
block's.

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

``reg_req`` and its fields cross into ``clk`` inside the block. The delivered
SDC bounds ``reg_req`` to 20 ns and ``reg_we``, ``reg_addr`` and
``reg_wdata`` to two core periods less 0.82 ns (13.725 ns, or 12.513 ns on
the 150 MHz grade), each counted from the ``reg_clk`` edge with the 8 ns
input delay, because the core captures the fields two core periods after the
request arrives. The Liberty views hold no such exception, so keep these
bounds in the chip's constraints.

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
into ``build/asolo_ptb_b/handoff/``. It empties the folder first. The two
steppings have the same outline, pins and supply straps, and the same layers
below Metal1, so either fits the same place in the chip. Their timing models
differ on the paths that the change touches.

Run sign-off on the final layout before ``make handoff``. The target delivers
the parasitics that sign-off extracted and timed, and it stops if
``build/signoff/asolo_ptb/report.json`` (``asolo_ptb_b`` for stepping B) is
missing or was made on another ``final.def`` than the stepping's, or if the
run left no single extraction for a corner. ``make handoff-a`` writes stepping
A's views alone. You can point the target at another sign-off folder with
``HANDOFF_SIGNOFF`` (default ``build/signoff``).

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
     - The LEF check against the final DEF
   * - ``asolo_ptb.v``
     - Netlist without fill cells
     - The netlist check, an equivalence proof against the RTL
   * - ``asolo_ptb_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models of the functional mode, one corner each, each written
       in a session with only that corner and its delivered SPEF loaded,
       without the port drivers, which your own constraints give. Every
       arc carries the constraints' 5% derates.
     - The Liberty check against flat timing
   * - ``asolo_ptb_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Sign-off's extraction of the layout, the files that sign-off timed.
       The three files hold the same wires. Their ``*C_UNIT`` is 1.12 pF at
       the slow corner, 1 pF at the typical and 0.88 pF at the fast one,
       which is how sign-off scales capacitance, so your reader must honour
       the unit.
     - Timed with the constraints by the SDC check
   * - ``asolo_ptb_func_slow.sdc``, ``_func_typ.sdc``, ``_func_fast.sdc``,
       ``_shift_slow.sdc``, ``_shift_typ.sdc``, ``_shift_fast.sdc``
     - Constraints of each mode at each corner, as written by the timer on
       the built clock tree and that corner's delivered SPEF
     - The SDC check

Each port budget counts from the mean clock arrival at the block's
registers, and the SDC gives it as a ``-reference_pin`` on the register
whose clock arrives nearest that mean. That register differs from corner to
corner, so each corner has its own SDC, written in a session with only that
corner's libraries and SPEF, as sign-off reads the constraints. Use the SDC
of the corner that you time. On release 1.0 the best single register for all
three corners was 5.1 ps off the mean at the slow corner and 4.3 ps at the
fast one, and a session with all three corners wrote driving cells that name
the slow library, which the other corners cannot read. Each script prints the
reference registers and their distance from the mean.

The layout flow's own extraction is not delivered. Up to release 1.1 it read
the platform's via resistance of 2 ohms, a tenth of the kit's 20 ohms that
sign-off sets, and on release 1.0's final database it gave 1.99 MOhm over all
nets against 11.57 MOhm in sign-off's file. The flow now reads the kit's
figures (run record 22), and its extraction of that run's layout came within
0.4% of sign-off's resistance, but it still reads 2.1% more capacitance on the
same wires. Sign-off's files give you the wires that the block was signed off
on.

The layout tool writes the clock-to-output arcs of a timing model without the
constraints' derates, although its setup and hold arcs include them.
``flow/handoff_model.tcl`` therefore scales the clock-to-output delay tables
by the late derate, 1.05, and the early ones, in the groups with an
``sdf_cond``, by the early derate, 0.95. The constraints derate every cell and
wire alike, so one factor on the whole arc is what flat timing gives. The
script reads the factors from the constraints and stops if any derate applies
to only some delays. Output transitions and the clock tree path groups, which
give the tree's insertion for your clock tree builder, stay as written.

Record input erratum
--------------------

Steppings A and B can hang, repeat a field or lose one when the record holds
beats outside a segment: a beat without ``rec_first`` after a beat with
``rec_last``, or a beat with ``rec_first`` after a beat without ``rec_last``.
The interface allows both. Stepping C and ``asolo_ptb6`` decode them as one
segment. Software tells the steppings apart by ``ID``: steppings A and B both
read 0x5054_4201, stepping B's metal change having left it as it was,
stepping C reads 0x5054_4203 and ``asolo_ptb6`` 0x5054_4213.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Fault
     - Failing case in steppings A and B
   * - Hang
     - A segment ends with ``rec_last``, and the memory controller goes on
       with beats without ``rec_first``. One lane's reorder buffer fills
       (one-bit SPI fields fill it in about 256 beats) while another lane
       holds a field open (a slow UART character). The record input holds
       the beat back and never takes it, and ``rec_ready`` stays 0.
   * - Stale restore
     - A UART character is open when a segment ends, ends among the beats
       that follow outside the segment and is written to the table. The next
       beat with ``rec_first`` restores the state saved at the segment's end,
       so the character is written a second time, stamped as before, after
       younger rows, and with bits of the new segment in its value. A field
       opened after the save is lost.
   * - Empty split
     - ``SPLITS`` counts a split that emits no piece, after a restore that
       left a lane with no open field

Avoid the faults by sending every beat inside a segment: the first beat of
a record, and every beat that follows a beat with ``rec_last``, carries
``rec_first``, and no beat with ``rec_first`` follows a beat without
``rec_last``. A record sent that way decodes as specified on every stepping.

A flush does not end the hang, because it first processes the beats already
taken, and these wait for room that no split makes. A core reset alone does
not end it either, if the memory controller offers its held beat again: that
beat is then taken without ``rec_first`` and outside a segment, which is the
hang's precondition again. Recover as follows:

#. Stop offering beats, drop the beat that the memory controller holds, and
   assert ``rst_n``.
#. After the reset, write the lane set-up, the predicates and ``FILTER``
   again, because the core reset clears them. The descriptor SRAM keeps the
   frame layouts.
#. Set ``CTRL.ENABLE`` and send the record again from its first beat, with
   ``rec_first``, and this time with every beat inside a segment, as the
   paragraph above says. Discard the table words that came before the
   reset.

The bench shows this recovery on stepping A, B and the derivative with the
fix off (run record 31). Sent again with the same flags, the record hangs
again at the same beat, because it is the same traffic. A core reset with
the held beat offered again takes that beat outside a segment, and the
lanes, which have not yet taken their set-up, give no rows for the rest of
the record.

Stepping C
----------

Stepping C, ``asolo_ptb_c``, is stepping B with the record input erratum
fixed, by a metal-only change on stepping B's routed database. It has the
outline, pins, supply straps and every layer below Metal1 of steppings A and
B, so it fits the same place in the chip. Software sees stepping B's
function, ``ID`` = 0x5054_4203, beats outside a segment decoded as part of
the segment before, and ``SPLITS`` equal to the pieces committed
(interface description, section Stepping C). ``make handoff-c`` writes its
views into ``build/asolo_ptb_c/handoff/``, named ``asolo_ptb_c``, after its
sign-off run, and ``make handoff_check-c`` runs the four checks on them.

150 MHz speed grade
-------------------

``asolo_ptb_150`` is the four-lane block with ``clk`` at 6.6667 ns
(150 MHz), for a record rate of 1.2 G samples a second. It replaces
``asolo_ptb``, ``asolo_ptb_b`` or ``asolo_ptb_c`` in the same place without
any change to the chip: the die of 2109.60 x 1425.06 um, the pins with their
order, edges, layers and positions, the supply straps on TopMetal1, signals
on Metal1 to Metal5 with TopMetal2 left to the chip, and the port budgets of
section Port timing. ``reg_clk`` and scan shift stay at 20 ns, and the tree
keeps within 3.0 ns of insertion and 0.6 ns of skew. Note that the 3.3 ns
budgets on ``rec_*`` and ``tbl_*`` are the same figures as at 137.5 MHz, so
the memory controller's side of those ports keeps its timing.

Software sees stepping C's function, including the record input fix, so the
record input erratum of steppings A and B does not apply. ``ID`` reads
0x5054_4203, as in stepping C, and cannot tell the two grades apart. The
chip's own identification register must do that.

The grade's hand-off targets (README, section Using the repository) write its
GDS, LEF, Liberty model for each corner, netlist, SPEF and the SDC of each
mode and corner into ``build/asolo_ptb_150/handoff/``, named
``asolo_ptb_150``, after its sign-off run. Power on the workload at the
typical corner is budgeted at 52.5 mW, the four-lane block's budget, and
sign-off measured 44.46 mW, against 42.47 mW for stepping A at 137.5 MHz.
Sign-off read a mean clock latency of 2.613 ns at the slow corner, against
2.267 ns for stepping A, and the project's clock report 2.518 to 2.948 ns
over all ``clk`` sinks, so balance the memory controller against the
grade's own figures in the table below. Static IR drop is 0.16% (run record
38).

Six-lane derivative
-------------------

``asolo_ptb6`` is a hard block of its own with the four-lane block's ports,
pin order, edges and layers, its clocks, resets, modes, port budgets and
scan ports, and stepping C's function in its RTL (stepping B's two changes
and the record input fix), so it has one stepping.
``make handoff-6`` writes its views into ``build/asolo_ptb6/handoff/`` as the
steppings' are written, named ``asolo_ptb6``, after its sign-off run, and
``make handoff_check-6`` runs the same four checks on them.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Item
     - ``asolo_ptb``, ``asolo_ptb_b``, ``asolo_ptb_c``
     - ``asolo_ptb6``
     - ``asolo_ptb_150``
   * - Die
     - 2109.60 x 1425.06 um
     - 2421.12 x 1719.90 um
     - 2109.60 x 1425.06 um
   * - Pins
     - 200 on the east edge on Metal3, 97 on the south edge on Metal2,
       ``clk`` and ``rst_n`` on the west edge on Metal3
     - the same pins in the same order, on the same edges and layers, at
       the places that ``asolo_ptb6.lef`` gives
     - the same as the four-lane steppings
   * - Supply straps
     - TopMetal1, 2.2 um, 75.6 um pitch for each net
     - the same, over the wider die
     - the same as the four-lane steppings
   * - ``clk`` latency, mean arrival at the registers, slow corner
     - 2.267 ns (run record 27), 2.268 ns in stepping C
     - 2.218 ns
     - 2.613 ns, 1.644 ns at the typical corner and 1.100 ns at the fast one (run record 38)
   * - Power on the workload, typical corner
     - 42.47 mW (run record 27), the same in stepping C
     - 50.12 mW, 17.50 mW of it in the clock network
     - 44.46 mW (run record 38), 15.79 mW of it in the clock network
   * - Static IR drop per rail, with the feeds of section Power
     - 0.10%
     - 0.12%
     - 0.16%
   * - Lanes, registers
     - ``LANES`` = 4
     - ``LANES`` = 6, with the lane configuration, predicate lane masks and
       descriptor words of the interface description, section Six-lane
       derivative
     - ``LANES`` = 4
   * - Function
     - stepping A, stepping B with its two changes, or stepping C with the
       record input fix as well
     - stepping C's: error-flagged fields pass the filter, ``STATUS`` bit 2 is
       ``STALL_SEEN`` (interface description, section Stepping B), and beats
       outside a segment decode as one segment (section Stepping C)
     - stepping C's, in the RTL
   * - ``ID``
     - 0x5054_4201 in steppings A and B, 0x5054_4203 in stepping C
     - 0x5054_4213
     - 0x5054_4203

Balance the memory controller's clock against the latency of the corner you
time: the derivative's is 1.407 ns at the typical corner and 0.949 ns at the
fast one. The derivative's and stepping C's figures are from their sign-off
runs of run record 33 and 32, on the layouts of release 2.1 (run record 34).
The views of both passed all four checks on those layouts: the LEF, the
netlist proved equal to the RTL, the SDC against sign-off and every Liberty
arc against flat timing.

Checking the views
~~~~~~~~~~~~~~~~~~

``make handoff_check`` runs four checks on the views of both steppings, and
``make handoff_check-a`` or ``make handoff_check-b`` on one of them. Each
check prints its progress and a last line with PASS or FAIL. All four run to
their end, and the target fails if any of them failed. The single checks are
``handoff_lef-a``, ``handoff_netlist-a``, ``handoff_sdc-a`` and
``handoff_liberty-a``, and the same with ``-b``. The checks read only the
repository, the installed tools and the stepping's build folder
(``final.def``, ``stages/`` and ``handoff/``), together with sign-off's
report of the same layout. You can point them at another build, such as a
copy of a release, with these variables:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Variable
     - Default
   * - ``HANDOFF_A_BUILD``, ``HANDOFF_B_BUILD``
     - ``build/asolo_ptb``, ``build/asolo_ptb_b``
   * - ``HANDOFF_A_LIST``, ``HANDOFF_B_LIST``
     - ``rtl/files.f``, and ``build/asolo_ptb_b/files.f``, which make builds
       from the RTL and the patches in ``eco/``
   * - ``HANDOFF_A_REPORT``, ``HANDOFF_B_REPORT``
     - ``build/signoff/asolo_ptb/report.json``,
       ``build/signoff/asolo_ptb_b/report.json``
   * - ``HANDOFF_A_WORK``, ``HANDOFF_B_WORK``
     - ``handoff_check/`` in the build folder, for the logs
   * - ``HANDOFF_CHECK_THREADS``
     - 4

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Check
     - What it compares
     - Fails on
   * - LEF (``scripts/lef_check.py``)
     - The macro's name and size against the DEF's design and die. Every
       pin's name, direction, use, layers, shapes and die edge against the
       DEF's pins. An obstruction over the whole die on each layer from
       Metal1 to TopMetal1 that the layout draws on, counting wires, vias,
       pins and the layers of the placed cells. Nothing on TopVia2 or
       TopMetal2.
     - Any difference, an open area on a used layer, any shape on TopVia2
       or TopMetal2, a statement that it cannot read
   * - Netlist (``tools/``, see ``tools/README.rst``)
     - The delivered netlist against the RTL, by the equivalence tool, with
       ``scan_en`` held at 0 and ``scan_out`` left out of both. The copy
       that the tool reads turns the ``scan_out`` port into a wire and
       changes nothing else. The proof starts from both resets held for two
       rounds of both clocks, because the layout copies each clock gate and
       a copy's latch can power up unlike its gate's until the clock has
       run once. What happens within those rounds is not compared.
     - Anything but a proof
   * - SDC (``scripts/sdc_check.py``)
     - Each mode's SDC for one corner read on the delivered netlist with
       that corner's SPEF and libraries in a session of its own, clocks
       propagated, as sign-off times. The worst setup and hold slack
       against sign-off's figures for the same mode and corner.
     - A name that matches nothing (``STA-036x``, ``STA-0471``, ``not
       found``), a difference over 5 ps, a missing figure, or a report
       whose checksum of ``final.def`` is not the layout's
   * - Liberty (``scripts/liberty_check.py``)
     - Every arc of the ``rec_*``, ``tbl_*``, ``reg_*`` and scan ports in
       each corner's model against flat timing of the delivered netlist
       and SPEF at that corner, under that corner's delivered functional
       constraints without drivers, input delays or uncertainty.
       Clock-to-output, late and early, is taken at the 10 fF load that the
       constraints set.
       Setup and hold are taken at zero input slew, with each input
       launched on the clock that captures it.
     - An arc missing on either side, or a difference over 10 ps

The SDC and Liberty checks run OpenROAD's timer, the one that sign-off uses.
``tools/README.rst`` gives the reason the layout tool's timer is not used.
The Liberty check reads the model as a timer does: every ``rising_edge``
group counts for both the late and the early time, and an output's own pin
capacitance is added to the load.

The SDC check allows 5 ps. The delivered views reproduce every figure of
sign-off's to 0.2 ps (see the results), so a larger difference comes from the
views. The Liberty check allows 10 ps. Input arcs are read at zero slew, the
first point of every table, so they need no interpolation. The models were
written by the layout tool, whose delay calculation differs from the timer's
by up to 8.2 ps on the register port's slow input edges at the slow corner.
Output arcs are interpolated between load points, which misses flat timing by
at most 2.9 ps.

Results on the corrected flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run record 27 wrote both steppings' views from the layouts of the corrected
flow, after their sign-off runs, and ran their checks. The LEF, the netlist and
the SDC passed on both. The Liberty views first failed on the ``tbl_ready``
hold arc, where the model asked 28.6 ps more hold than flat timing at the slow
corner. The model writer's timer takes the inputs of a gate that carry one
signal as switching together, where sign-off's timer takes them one by one, and
one gate on that path read 29 ps faster for it. The model is now written
with that turned off, and every arc of both steppings is within 10 ps of flat
timing at every corner (worst ``tbl_ready`` hold: model 1.5011 ns, flat
1.5016 ns at the slow corner).

Results on release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The release run of run record 21 ran ``make handoff`` and
``make handoff_check`` on both steppings' views of release 1.1, each after
that stepping's sign-off run. Every check passed on both: stepping A's LEF
with 301 pins, its netlist proved in 43 s, every SDC figure within 5 ps of
sign-off and every Liberty arc within 10 ps of flat timing, in 281 s on 4
threads.

Results on release 1.0
~~~~~~~~~~~~~~~~~~~~~~

The hand-off check ran twice on release 1.0's stepping A layout, each time
with the RTL of the release commit and sign-off's report of the release
layout. The first run checked the views as the release delivered them, and
failed the SDC and Liberty checks. The second run checked views written by
the current ``make handoff`` scripts from a copy of the release layout and
sign-off's extraction of it, and passed all four checks in 290 s on 4
threads. Stepping B's views were checked only in the first run, with every
figure within 1 ps of stepping A's.

The LEF matches the final DEF. Its 301 pins are 200 on the east edge and 2 on
the west edge on Metal3, 97 on the south edge on Metal2, and ``VDD`` and
``VSS`` on TopMetal1 inside the die. The size is 2109.6 x 1425.06 um. Each of
Metal1 to TopMetal1 is used by the layout and blocked by one obstruction over
the whole die, and nothing lies on TopVia2 or TopMetal2. The netlist was
proved equal to the RTL, with the 11 SRAMs compared at their pins and the 5
antenna diodes, which only load their nets, let off.

Every name in every SDC file matched an object of the netlist. The worst
slacks differ from sign-off's as follows (in ns, difference in ps):

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 16 16 14 16 16

   * - Mode
     - Corner
     - Setup, sign-off
     - Release views
     - Current views
     - Hold, sign-off
     - Release views
     - Current views
   * - func
     - slow
     - +0.3020
     - +0.2569 (-45.1)
     - +0.3020 (+0.0)
     - +0.3837
     - +0.3877 (+3.9)
     - +0.3837 (+0.0)
   * - func
     - typ
     - +2.1260
     - +2.0587 (-67.3)
     - +2.1262 (+0.2)
     - +0.2299
     - +0.2360 (+6.1)
     - +0.2299 (+0.0)
   * - func
     - fast
     - +2.7210
     - +2.6873 (-33.6)
     - +2.7208 (-0.2)
     - +0.1081
     - +0.1372 (+29.0)
     - +0.1081 (+0.0)
   * - shift
     - slow
     - +2.8259
     - +2.7944 (-31.6)
     - +2.8261 (+0.2)
     - +0.2063
     - +0.2934 (+87.1)
     - +0.2061 (-0.2)
   * - shift
     - typ
     - +6.2269
     - +6.2465 (+19.7)
     - +6.2271 (+0.2)
     - +0.0878
     - +0.1587 (+71.0)
     - +0.0876 (-0.2)
   * - shift
     - fast
     - +8.2388
     - +8.2863 (+47.5)
     - +8.2386 (-0.2)
     - +0.0197
     - +0.0805 (+60.8)
     - +0.0199 (+0.2)

The release's SDC had two faults. Its core port delays counted from
``spare_8_flop/CLK``, which the script had picked in a session without
parasitics, where that register's clock arrived at the mean. On sign-off's
extraction it arrives 74.5, 57.5 and 48.4 ps after the mean at the slow,
typical and fast corners. Its SPEF was the layout flow's extraction, with
about a quarter of sign-off's resistance (2.9 against 11.6 MOhm over the
61,099 nets, 5.7 times less on the median net) and capacitance within 2%, so
the clock reached the registers 132 ps earlier on the mean at the slow corner.
The current views refer each corner's ports to a register within 0.1 ps of
that corner's mean, and carry sign-off's extraction.

The models' worst differences from flat timing (in ps) are these:

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Corner
     - Setup and hold, release
     - Setup and hold, current
     - Clock to output late, release
     - Clock to output late, current
     - Clock to output early, release
     - Clock to output early, current
   * - slow
     - +9.6
     - +8.2 (``reg_wdata[23]`` hold)
     - -213.9 (``scan_out[5]``)
     - +2.9 (``scan_out[4]``)
     - +217.9 (``scan_out[5]``)
     - +2.0 (``scan_out[4]``)
   * - typ
     - +3.9
     - +4.4 (``reg_wdata[23]`` hold)
     - -131.6
     - +2.3 (``scan_out[3]``)
     - +132.4
     - -1.1 (``scan_out[6]``)
   * - fast
     - +2.1
     - +2.0 (``reg_wdata[22]`` hold)
     - -84.5
     - +1.4 (``scan_out[6]``)
     - +85.3
     - +0.8 (``scan_out[3]``)

The release's clock-to-output arcs were the block's delays without the 5%
derates, in the late and the early groups alike, so they were up to 214 ps
optimistic for setup and 218 ps for hold at the slow corner. The current
models carry the derates on every arc.

In the passing run the LEF check took 2 s, the netlist check about 10 s, the
SDC check 17 to 18 s for each of its six sessions, and the Liberty check 57 to
64 s for each corner. ``make handoff`` took 25 s on 4 threads for stepping A,
with its six constraint sessions and three model sessions.

Each check was seen to fail on a damaged copy of a view, made outside the
repository. The LEF check ran on a copy of the release LEF with ``rec_ready``
moved down by one pin width, the Metal4 obstruction removed and an
obstruction added on TopMetal2::

    lef check: FAIL pin rec_ready: 1 shapes only in the LEF and 1 only in the layout, for example Metal3 [2108.6, 1370.58, 2109.6, 1370.78]
    lef check: FAIL obstruction on TopMetal2, which the chip's straps need
    lef check: FAIL Metal4 is used by the layout but 3006306.576 um2 of the die is open on it
    lef check: FAILED, 3 problems

The netlist check ran on a copy of the release netlist in which the
``nand2`` cell ``_35956_`` was made a ``nor2``. The difference showed at a
page buffer's enable::

    netlist check: differs at u_table_writer.u_page0.u_macro.A_MEN
    netlist check: FAIL no proof, status 1 after 33 s, log .../damaged/netlist/proof.log

The SDC check ran on a copy of the current functional SDC of the slow corner
whose load on ``tbl_valid`` names ``tbl_valid_q``, and once on the release
views with a report path that did not exist::

    sdc check: [WARNING STA-0366] port 'tbl_valid_q' not found.
    sdc check: FAIL asolo_ptb_func_slow.sdc names 1 objects that the netlist lacks
    sdc check: FAIL cannot read sign-off's figures from missing_report.json: [Errno 2] No such file or directory: 'missing_report.json'

The Liberty check failed on the release models' clock-to-output arcs (above),
and on a copy of the release's slow model whose setup of ``rec_valid`` at
zero slew was raised by 50 ps::

    liberty check: slow rec inputs    setup                  clk      262 arcs, worst rec_valid rise: flat -0.9812, model -0.9323, +48.9 ps OFF
    liberty check: FAIL 437 arcs missing or off by more than 10 ps

``make handoff`` was seen to stop before it touched the views folder when
the sign-off report was missing, when it was stepping B's report, and when
the sign-off folder held no extraction::

    handoff: .../asolo_ptb/report.json is missing, so there are no sign-off parasitics to deliver
    handoff: .../asolo_ptb/report.json was not made on .../final.def, run sign-off on this layout first
    handoff: no single slow extraction in .../asolo_ptb/parasitics

Timing correlation
------------------

The layout flow repairs setup and hold, and keeps stepping B's setup reserve,
on its own extraction and timer, while the block is signed off on sign-off's.
``make correlation`` compares the two on one routed layout. Run sign-off's
slack check on the layout first, into a folder of its own, and then the
target with the ``THREADS`` that built the layout, because the stages' stamps
hold it and another value makes the flow rebuild the layout::

   signoff run signoff/asolo_ptb.toml --only slack --out build/signoff/a_slack -j 4
   make correlation THREADS=4

For each mode and corner, ``scripts/correlation.tcl`` loads the layout in the
layout tool with that corner's libraries and the flow's own extraction of the
corner (``final.spef``, ``final_slow.spef`` or ``final_fast.spef``), and then
the mode's constraints. It takes sign-off's worst setup and hold slack and its
slack at every endpoint from ``timing/MODE/CORNER/sta.tsv`` in sign-off's
folder, and the flow's slack at sign-off's 200 worst endpoints of each side.
``scripts/correlation.py`` then prints one line for each mode, corner and
check, with the flow's worst slack, sign-off's, their difference, and the
largest and mean difference over the 200 endpoints. A difference is the
flow's slack less sign-off's. The target fails if any figure is outside these
tolerances:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Setup
     - Hold
   * - Worst slack
     - 25 ps
     - 25 ps
   * - Largest difference on the 200 worst endpoints
     - 100 ps
     - 30 ps
   * - Mean difference on the 200 worst endpoints
     - 20 ps
     - 10 ps

The routed repair aims for 0.1 ns of setup and of hold slack, and it ends its
rounds once hold reaches 0.03 ns. An endpoint that the flow reads more than
that far from sign-off can therefore pass the flow and fail sign-off, so no
endpoint may differ by more than 100 ps on setup or 30 ps on hold. The worst
slack, which the reports and the reserve guard read, is held under the
smallest of those margins. A wrong layer or via figure moves all paths the
same way and shows in the mean: the platform's via values gave a mean of
33 ps on functional setup at the slow corner and about 0.5 ns in shift mode,
and the kit's values leave it under 13 ps everywhere.

The target also fails if the sign-off folder holds no finished run, if that
run read another DEF than the one beside the layout or is older than it, if a
figure is missing or a line can't be read, or if the flow times no path to
one of the endpoints. You can point it at another layout and run with these
variables:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Default
   * - ``CORRELATION_LAYOUT``
     - ``build/asolo_ptb/final.odb``, with the flow's SPEF files beside it
   * - ``CORRELATION_SIGNOFF``
     - ``build/signoff/a_slack``
   * - ``CORRELATION_OUT``
     - ``build/asolo_ptb/reports/correlation``, one report and log for each
       mode and corner

Three differences are known. The check leaves out the first, and the other
two stay inside the tolerances. The constraints refer the port budgets to the
register whose clock arrives nearest the mean, which they find when they are
read. The check reads them after the parasitics, as sign-off does, but the
flow's own stages read them before the extraction. Read in the flow's order,
the layout of run record 22 was off by up to 51 ps on the worst setup at the
typical corner and 42 ps at the fast one, with means up to 44 ps, and within
8.1 ps at the slow corner, where setup binds. The layout tool's timer reads up
to 94 ps less setup than sign-off's on outputs whose budget counts from a
register's clock (``scan_out``), which the two timers take differently
(the tools' notes, section Hand-off timing). Its extraction reads 2.1%
more capacitance than sign-off's, so the longest paths at the slow corner
read up to 75 ps less setup in the flow, and hold up to 16 ps more.

On the layout of run record 22 every figure was within the tolerances. On
release 1.1's layout, extracted with the platform's via values, the target
failed in both modes. It was also seen to fail on a sign-off folder that did
not exist and on one made on another layout. Run record 22 gives the tables.

Scan
----

Every flip-flop is a scan flip-flop, stitched in eight chains. Chains 0 to 6
are clocked by ``clk`` and chain 7 by ``reg_clk``. Set ``test_mode`` to 1 for
test; the reset synchronizers are then bypassed and ``rst_n`` and
``rst_reg_n`` act directly. Hold ``scan_en`` at 0 and ``test_mode`` at 0 in
functional operation.
