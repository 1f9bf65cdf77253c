Review findings on the signed-off layout
========================================

A review of the layout of run record 14 for a production hand-off found five
points: an antenna claim that no run supported, the global-route overflow, a
slew-limited worst path, a reset network built by repair, and a planned size
that read as an unexplained miss. Each was taken to its cause below. The RTL is
unchanged (still the freeze at ``cac53a1``). "Before" is the layout of run
record 14, "after" the release layout of run record 17, both read at the slow
corner with capacitance scaled as sign-off scales it unless a line says
otherwise.

Antennas into the SRAMs
-----------------------

Run records 04 and 07 said that the SRAM pins carry no antenna values, so that
antennas into the macros went unchecked. That was wrong: the kit's LEF gives a
gate area and a maximum cumulative ratio on every input pin of both macros
(``A_ADDR[0]`` of the 2P macro: 0.20085 um2 on Metal2, 44.56), and
``check_antennas`` reads them. Both records are corrected.

``check_antennas -verbose`` was run on every net that drives an SRAM input, in
the router and in the timer that sign-off's antenna item uses. The highest
cumulative ratios sit on Metal3 and Metal5, where the driver's diffusion is
already joined and the rule allows 14,136 to 28,272. The ratio closest to its
rule is on Metal4, where the rule is 200.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Before
     - After
   * - Nets into SRAM inputs
     - 3,224
     - 3,222
   * - Highest ratio, router (sign-off's timer)
     - 301.1 (280.4) on Metal3, ``net16565`` into lane 3's high word
       ``A_DIN[15]``, rule 14,136
     - 277.7 (257.0) on Metal5, ``net18178`` into lane 3's high word
       ``A_DIN[11]``, rule 28,272
   * - Nearest its rule, router (sign-off's timer)
     - 154.5 on Metal4 against 200, ``net3619`` into lane 1's high word
       ``B_ADDR[7]``
     - 176.0 (165.8) on Metal4 against 200, ``net12684`` into page buffer 0
       ``A_DIN[60]``
   * - Nets over their rule, router and sign-off
     - 0
     - 0
   * - Kit's antenna deck without diode credit, on the GDS
     - 0 results (11 min)
     - 0 results (11 min)

The ratios above leave out the metal inside the macro, which the LEF's maximum
ratio of 44.56 stands for, and 176.0 plus 44.56 would pass 200. The GDS check
settles this, because the merged GDS holds the macros' own layout and their
gates. The kit's antenna deck, with the credit for diodes taken out as the
layout tool's notes describe, found nothing on either layout. No net needed a
fix.

Global-route overflow
---------------------

On the layout of run record 14, 231 nets crossed the south tile row's macros
north to south in the 60.48 um lane gap and 41 more along the west die edge,
where the 10 um die margin is the only other way past the macros below Metal5.
They were lane logic left in the channel writing its macros in the corridors,
and the prefetch FIFO of lane 2, which the placer had put half into the north
corridor, away from its capture registers. Two smaller spots sat at the page
corridor's west mouth and in the 20 um strip east of the page buffers.

Four attempts were judged at global route. Overflow here is the global
router's final congestion total, in tracks.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Layout
     - Overflow (tracks)
     - Setup at global route (ns)
     - Kept
   * - Run record 14
     - 2,863
     - (not comparable)
     - before
   * - Fences keep each lane's cells in its corridor, corridors 210 um
     - 57,203
     - +0.207
     - no: the lanes' links to the descriptor and register port in the south
       then all crossed the reorder block
   * - Lane gap 105.6 um from the 272 crossing nets, page corridor 90 um,
       table pins above the south band
     - 336
     - +0.359
     - yes
   * - The same with fences for each lane's reorder buffer and FIFO
     - 15,109
     - -0.506
     - no: fenced corridors shut out the lane logic that writes the macros
   * - The same as the kept layout with a 40 um strip east of the page
       buffers
     - 2,820
     - +0.071
     - no: the placement moved and the gap filled again

After the release run one more idea was judged at global route on the release
placement: giving the cell-free strips (the gaps, the strip east of the page
buffers and the die margins) every track, with a region adjustment of 0 on
each layer. The router's total capacity fell from 2,138,886 to 2,057,009
tracks instead, and overflow rose to a congestion total of 6,189 tracks, so it
was dropped and is not in the flow.

The kept gap comes from the crossing count: Metal2 and Metal4 have 3.33 free
vertical tracks a micron with the global router's adjustments, and 272 nets at
80% of them need 102 um. The floorplan document gives the derivation. With the
reset tree below in place, the release layout's first global route ends with
a congestion total of 976 tracks (2,863 before) on 617 gcell edges (1,648
before), in two spots: the strip
east of the page buffers, which the table writer's registers in the page
corridor use to reach the spine, and the west die edge, which lane 2's FIFO
still uses from the north corridor. The detailed router clears both with no
violation. The overflow stays open in ``signoff/pending`` with these causes.

Slew-limited worst path
-----------------------

The worst path of run record 14 ran from ``u_descriptor.seq_state[2]`` to
``u_descriptor.ram_wdata_q[23]``. The repair had met the cells' own limit of
2.5 ns and nothing tighter, so a ``sg13g2_buf_2`` drove 436 fF with a 1.38 ns
edge and a ``sg13g2_nand4_1`` drove 89 fF to the far register with a 1.69 ns
edge. The path ends in the multiplexer that picks the lane whose state is
saved, whose inputs come from lanes spread across the channel, while the
descriptor's write register sits beside its SRAM in the southwest corner. The
delay cell on that endpoint (``hold21255``) came from hold repair.

Every repair stage now holds data edges to 0.75 ns, about a tenth of the clock
period (``max_data_transition`` in the flow's settings), and the final stage
reports the slowest edge. Cell area rose from 979,714 to 1,006,029 um2
(2.7%) with this limit, the reset tree and the floorplan changes together.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Slowest data edge (flow, slow corner)
     - 1.810 ns at ``rebuffer6880/X``
     - 0.738 ns at ``load_slew28532/X``
   * - Outputs with data edges over 0.75 ns
     - 1,579
     - 0
   * - Worst five ``clk`` setup slacks (sign-off, ns)
     - +0.079, +0.301, +0.405, +0.439, +0.460
     - +0.302, +0.347, +0.401, +0.462, +0.543
   * - Worst setup path (sign-off)
     - ``u_descriptor.seq_state[2]`` to ``ram_wdata_q[23]``
     - lane 2's low-word macro ``B_DOUT[14]`` to its capture register

The worst path is now an SRAM read into its capture register, which the plan
budgets at 1.06 ns for wire and clock lateness.

Reset distribution
------------------

The synchronized core reset reached its 2,569 pins through 603 buffers that
synthesis and repair had strung up, 3 to 14 in series. The detailed placement
stage now removes them and builds a tree behind the synchronizer's test bypass
(``flow/reset_tree.tcl``): the pins are cut into equal groups across the longer
side of their spread, each buffer drives up to 8 (the cells' fanout limit) and
sits on the member nearest its group's centre, and every pin sees four levels
(``sg13g2_buf_4`` at the leaves, ``buf_8`` above, ``buf_16`` at the top). The
tree's cells and nets are kept from repair, which on the first build strung
rebuffers along its branches to 24 levels and cut recovery slack to +0.43 ns.
Only the net from the bypass to the top buffer is left to repair.
``make reset_report`` gives the figures, one corner a session on the final
wires.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - Insertion (ns), before and after
     - Recovery slack (ns), before and after
     - Removal slack (ns), before and after
   * - Slow
     - 0.445 to 4.674; 0.867 to 1.943
     - +1.347; +3.942
     - +1.071; +1.376
   * - Typical
     - 0.275 to 2.822; 0.531 to 1.249
     - +3.600; +5.136
     - +0.637; +0.787
   * - Fast
     - 0.180 to 1.736; 0.336 to 0.849
     - +4.909; +5.791
     - +0.402; +0.458

Insertion counts from the bypass multiplexer's output to each reset pin. The
tree holds 385 buffers in 4 levels against 603 in 3 to 14. Sign-off's worst
recovery slack at the slow corner went from +1.357 to +3.599 ns.

Planned size
------------

The specification now has a section on the planned size, which compares the
requirements' estimate (31,000 cells at six lanes, 24,600 at four from the unit
estimates) with the frozen RTL's synthesis at four lanes (43,318 cells) unit by
unit. The README's size row names both. The design was neither padded nor cut.

Not run
-------

The antenna ratios were read on the two layouts named and not on stepping B,
whose nine reconnected spares are checked by sign-off's antenna item. The
fences and the wider east strip were each judged on one placement only.
