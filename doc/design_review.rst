Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and reported each fault they could show with its failing case. A
second reading of the plan later added cases S1 to S6. The table gives each
finding, its severity, the fix now in the specification, and the test or run
that covers it, with its state at the commit named in the README.

The bench runs named here passed at the commit that the README names. *Open*
means that the test or run does not exist yet or has not passed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - R1
     - A slow UART byte (80,000 samples) beside an SPI lane that ends a field
       every 8 beats fills the SPI buffer in about 2,100 beats; ending the UART
       field early gave a false framing error on every character.
     - Serious
     - The oldest open field is split: a piece with the continuation flag
       under the original stamp, the rest continues under the current sample.
       Specification, section Splits, states the ratio.
     - Bench run ``split`` passes; the commit protocol model passes. The
       split tail carries the whole value (S5), so the run checks that the
       tail holds every bit exactly once and each piece a prefix of it.
   * - R2
     - A record ends mid-field, the flush emits the field, and the next
       record's restore brings it back: duplicate row, wrong order, deadlock.
     - Serious
     - The flush ends open fields and clears every saved-state mark before it
       completes; a new record starts after the drain, and bounds restart.
     - Bench run ``segments`` passes; the commit protocol model passes.
   * - R3
     - With ``tbl_ready`` registered, the output stage advanced on last
       cycle's ready, losing or duplicating a word.
     - Serious
     - ``tbl_ready`` drives only the output register's load enable, with a
       skid buffer behind it; ``rec_ready`` comes from a register with a
       two-entry skid buffer.
     - Bench run ``backpressure`` passes. Sign-off timing of ``tbl_ready``
       passes in the slack check of run record 14.
   * - R4
     - A core reset alone while the acknowledge is in the ``reg_clk``
       synchronizer gives ``reg_ack`` for a write that the reset cleared, and
       the register reset alone clears request data the core still uses.
     - Serious
     - Each reset clears the other side's handshake through a synchronizer in
       that domain; data registers of the crossing have no reset; a request
       that meets a core reset waits for it.
     - Bench run ``resets`` passes. Sign-off crossings check passes, 13 of 13
       items (run record 14).
   * - R5
     - A UART start bit confirmed at mid-bit: the lane reported its position
       as its bound, a younger SPI field committed, then the UART field
       appeared with an older stamp.
     - Serious
     - The bound is the oldest sample that can still start a field, and a
       candidate start counts as an open field. Bounds never fall.
     - Bench run ``bound`` passes, with the commit unit's assertion that no
       bound falls; the commit pipeline model passes.
   * - R6
     - A full buffer at a segment boundary: the stall counter splits a field
       during the restore, which then reloads it, so it commits twice.
     - Serious
     - A split fires only while a segment is active and no restore or save is
       in progress.
     - Bench run ``split`` passes (a full buffer at a segment boundary);
       the commit protocol model passes.
   * - R7
     - I2C SCL stuck low for 2^31 samples: the serial comparison wraps and the
       table deadlocks.
     - Serious
     - A lane ends any field open for 2^30 samples, with the framing error
       flag.
     - Bench run ``ageout`` (``STAMP`` jump) passes. The commit unit asserts
       that the keys form one order with one oldest lane, which catches most
       but not every spread beyond 2^31; an exact age assertion is open,
       because the commit unit does not see the lanes' positions.
   * - R8
     - No north-south opening between the south band and the spine for about
       160 signals.
     - Serious
     - A full-width channel of about 50 um; the filter's last stage at the
       west mouth of the page-buffer corridor.
     - Floorplan check in CI passes on the placed layout. Global route:
       the channel takes 54% of its Metal3 and 53% of its Metal5 tracks, but
       global routing ends with overflow on about 1,650 gcell edges, which the
       detailed router clears (run record 14). No overflow: open.
   * - R9
     - Corridor mouths carry 270 to 300 signals on 326 to 404 tracks before
       straps.
     - Serious
     - The west lane's links run east on Metal5 over the east lane's macros;
       the clock trunk's buffers stay in the north corridor.
     - Track use at each corridor mouth, at every global route, in the
       floorplan description: 60% of Metal3 and 66% of Metal5 at the middle
       mouth (run record 14). Done
   * - R10
     - The unit estimates added up to 34,600 cells at six lanes.
     - Serious
     - Estimates corrected to 31,000 cells at six lanes.
     - Trial synthesis record: 61,687 cells at six lanes, 45,126 at four,
       so four lanes were chosen. Done
   * - R11
     - The macro read budget used 0.10 ns of setup, where the scan flop needs
       0.33 ns; enables need 0.31 to 0.97 ns of setup.
     - Minor
     - Budget corrected to 1.06 ns; each macro's clock within 0.2 ns of its
       capture registers.
     - Sign-off slack on extracted wires covers every macro read path and
       enable and passes; the clock report puts every SRAM clock pin within
       0.083 ns of its capture registers (run record 14). Done
   * - R12
     - The plan's 52% excludes the macros; sign-off's utilisation includes
       them (about 75%).
     - Minor
     - The frozen outline enters the limits as a die-area goal; the
       floorplan check measures the plan's figure.
     - Floorplan check script in CI passes; the frozen outline gives 52.1% on
       the final layout (run record 14). The die-area goal stands in each
       level's limits.
   * - R13
     - Sustained commits cannot stay at one a cycle, because a page drains as
       261 words.
     - Minor
     - The specification states the sustained rate.
     - Bench run ``sustained`` passes and prints ``commit_sustained_pct``
       98.08.
   * - R14
     - The throughput figures were open to an off-by-one and to counting
       another segment's restore.
     - Minor
     - Inclusive cycle counts; the beat rate is measured after the segment's
       own restore.
     - Bench runs ``workload`` (``beat_rate_pct`` 100) and ``burst``
       (``commit_burst_pct`` 100) pass.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - S1
     - A 2,400-baud UART candidate is validated only after 2,500 beats, while
       a fast SPI lane fills its buffer in 2,100. Only open fields were
       split, so nothing could move.
     - Serious
     - A candidate counts as an open field and can be split. A rejected,
       split candidate is closed by a piece with the framing error flag.
     - Bench run ``split`` passes (a 2,400-baud candidate beside a fast
       SPI lane); the commit protocol model passes.
   * - S2
     - A split made between segments is undone by the next restore, which
       brings back the state saved before it.
     - Serious
     - Splits fire only while a segment is active, and the restore is never
       held back by a full buffer, so no split happens between segments.
     - Bench run ``split`` passes; the commit protocol model, whose variant
       that splits between segments fails, passes.
   * - S3
     - After a core reset the first segment restores state saved in the
       cancelled record, or undefined state after power-up.
     - Serious
     - A saved-state mark a lane, cleared by reset and flush; a lane whose
       mark is clear starts idle.
     - Bench run ``segments`` passes (a core reset between records); the
       commit protocol model passes.
   * - S4
     - A field opened near the end of a record waits for an idle lane's
       bound that no later beat will raise, so the flush never completes.
     - Serious
     - A flushed lane reports a final bound, and the commit unit treats it
       as unable to hold anything back until the next record.
     - Bench run ``flushend`` passes; the commit protocol model passes.
   * - S5
     - A value predicate drops every piece of a split field, although the
       whole value matches, so the result depends on another lane's traffic.
     - Serious
     - Pieces pass every value test; the split tail carries the whole value
       and is judged on it.
     - Bench run ``filtersplit`` passes.
   * - S6
     - A reset of one domain asynchronously clears handshake registers of the
       other, running domain, corrupting a write in progress.
     - Serious
     - Each reset is captured in the other domain by a synchronizer,
       assertion and release, and applied as a synchronous clear held until
       both sides are idle.
     - Bench run ``resets`` passes (a register reset just before a
       descriptor write). Sign-off crossings check passes (run record 14).

Protocol model findings
-----------------------

The Murphi models of the commit protocol and pipeline found four faults in the
specification and the unit description as first written. Each is now settled,
and the models pass with the fix and fail without it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 45

   * - ID
     - Failing case
     - Severity
     - Fix
   * - M1
     - A flush that ends the open segment at once stops splits, so an accepted
       beat stalled behind a full buffer never issues.
     - Serious
     - The segment ends after the accepted beats have been processed; the
       sequencer keeps it active until ``lane_flush``.
   * - M2
     - The flush raised ``hold`` and then waited for the record input to go
       idle, which it never did with a beat inside.
     - Serious
     - ``stop`` refuses new beats for the whole flush; ``hold`` rises once the
       record input is idle.
   * - M3
     - A lane that went idle after its save let its bound fall at the next
       restore.
     - Serious
     - A lane keeps its state and bound after a save until the next restore
       or flush.
   * - M4
     - A final bound raised with the last ``field_valid`` let ``drained`` hold
       while the field was still in the lane's output register.
     - Serious
     - The sequencer waits for the lane pipeline and the reorder buffer write
       before it trusts ``drained``.

Review of the signed-off layout
-------------------------------

A review of the layout of run record 14, read for a production hand-off, found
the points below. Run record 16 gives the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - L1
     - Run records said that the SRAM pins carry no antenna values, so that
       antennas into the macros went unchecked. The kit's LEF gives them.
     - Minor
     - Records corrected. The ratios on all nets into SRAM inputs were read
       in the router and in sign-off's timer, and the kit's antenna deck ran
       on the GDS without diode credit. No net is over its rule.
     - Run records 16 and 17, sign-off's antenna item; closed
   * - L2
     - Global routing ended with overflow on 1,648 gcell edges, mostly
       where 272 nets crossed the reorder block in a 60.48 um lane gap and
       along the west die edge. Metal-only changes must find tracks there.
     - Serious
     - Lane gap sized from the crossing count (105.6 um), page corridor
       90 um, table pins above the south band. Overflow on 617 edges remains
       at the strip east of the page buffers and the west die edge.
     - Run records 16 and 17; open in ``signoff/pending``
   * - L3
     - The worst path ran through 1.38 ns and 1.69 ns data edges on long
       wires, because repair held only the cells' 2.5 ns limit.
     - Serious
     - Every repair holds data edges to 0.75 ns. Slowest edge 0.738 ns,
       worst setup +0.302 ns.
     - Run records 16 and 17; closed
   * - L4
     - The core reset reached its pins through up to 14 rebuffers in series,
       4.67 ns after the bypass at the slow corner.
     - Minor
     - A balanced tree of four levels built in the flow and kept from
       repair. Insertion 0.87 to 1.94 ns, recovery +3.94 ns.
     - ``make reset_report``, run records 16 and 17; closed
   * - L5
     - The README showed 43,318 cells against the requirements' 31,000
       with no explanation.
     - Minor
     - Planned size by unit in the specification, and both figures in the
       README's size row.
     - Specification, Planned size; closed

Review of the clock-gating plan
-------------------------------

The clock gates of release 1.1 change the clock structure, so the plan in
the specification (sections Clock gates and Clock tree) was reviewed by one
reviewer who had no part in it and was given only the requirements and the
plan. Run record 19 gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - C1
     - The first tree reached 2.993 ns, so a register one gate (about
       0.3 ns) below a leaf would break the 3.0 ns insertion limit, and
       skew of 0.516 ns left 84 ps for the gate. The plan's first trees
       had gated registers 1.0 to 1.8 ns late.
     - Serious
     - The trunk's cells find legal spots beside blockages, which took
       0.5 ns off the trunk. The tree builder counts the time through each
       gate copy, and SRAM clock pins behind a gate are aligned with their
       capture registers by delay cells.
     - ``make clock_report`` on the final layout at every corner
       (run record 19)
   * - C2
     - If a new gate took the lane's gated clock, its registers would sit
       two gates below a leaf, and the builder's advance would not reach
       them.
     - Serious
     - Every new gate takes the ungated ``clk``, so no gate sits below
       another. The gate split stops on a gate whose clock comes from
       another gate.
     - ``flow/clock_gates.tcl`` in every run; seen to stop on a layout
       with one gate moved behind another (run record 19)
   * - C3
     - Stepping B's sticky bit needs the core reset from a leaf of the
       reset tree with room for one more pin. Without one, the spare flop
       cannot be reset within the tree's four levels.
     - Serious
     - No change: stepping B's script takes the nearest reset leaf with
       fewer than eight pins and stops if none has room.
     - Stepping B rebuilt on the new layout, its equivalence and reset
       report (run record 21)
   * - C4
     - With ``test_mode`` at 1 and ``scan_en`` at 0 (capture), a gate
       whose enable is 0 gives its registers no capture clock.
     - Minor
     - No change. The gates take ``scan_en`` on their test enable, as the
       plan's scan mode says, so every gate is open in shift, where the
       scan flush runs through every chain. In capture the enables come
       from scan flops, so a pattern can open any gate.
     - ``make scan-shift`` on the final netlist (run record 19)
   * - C5
     - Some new enables leave mutants that change no output: the head
       gate stuck at 1 (the head copies the capture register, which holds
       its value), and the register file's gates stuck at 1 (their load
       enables stay behind the gates).
     - Minor
     - No change to the design. Sign-off's mutation check replaces a
       mutant that a proof shows changes no output, and counts one it
       cannot decide as a survivor, which then gets a better test or a
       proof of its own.
     - Sign-off's mutants item on the release run (run record 21)

Review of release 1.0
---------------------

A review of release 1.0 for chip integration found the points below. Run
record 20 gives the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - H1
     - The LEF, netlist, SDC and Liberty views that chip integration reads
       were not checked. Checked afterwards, the SDC put every port delay
       on a register 48 to 75 ps from the mean clock arrival, the SPEF had a
       quarter of sign-off's resistance (the flow's vias at 2 ohms), and the
       Liberty clock-to-output arcs left out the 5% derates, up to 0.21 ns.
     - Serious
     - A check for each view (``make handoff_check``). The constraints are
       written for each mode and corner with that corner's parasitics read,
       the SPEF delivered is sign-off's, and the models' clock-to-output
       tables carry the derates.
     - ``make handoff_check`` on both steppings' views; passed on release
       1.0's views rewritten, and on release 1.1's (run record 21)
   * - H2
     - The release was signed off by an ordinary sign-off run, so its
       release bars were never applied.
     - Minor
     - ``make signoff SIGNOFF_FLAGS=--release`` runs each level with the
       release bars.
     - Release run, run record 21
   * - H3
     - The thinnest hold, +0.020 ns in shift mode at the fast corner, was
       ``scan_en`` reaching eleven register port pins through one repair
       cell. The net had been buffered by timing-driven placement and
       repair, 1 to 24 cells deep.
     - Minor
     - A balanced tree of ten levels built at detailed placement and kept
       from repair, as the reset tree is. ``scan_en`` hold +0.588 ns at the
       fast corner; the layout's worst shift hold +0.085 ns, on other paths.
     - ``make scan_enable_report``; run record 20
   * - H4
     - Global-route overflow (617 gcell edges) must not grow on the gated
       layout.
     - Minor
     - Not met at release 1.1: 1,060 edges after the final route. Met
       after it: the flow's own trees keep their nets on one side of the
       SRAMs and no rows lie under the blockages, and global routing ends
       with 534 edges (489 after the first route). Setup margin at
       sign-off fell to +0.170 ns with the new placement.
     - Run records 19, 20 and 23

Review of release 1.1
---------------------

A review of release 1.1 found the points below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - E1
     - The flow's extraction did not match sign-off's. Every stage read the
       platform's RC settings, with 2 ohm vias where the kit gives 20, and
       the flow's routed worst setup differed from sign-off's by up to
       0.5 ns, in either direction. On release 1.1 the flow read +0.13 ns
       where sign-off read +0.64 ns.
     - Serious
     - ``flow/rc.tcl`` gives every stage and report the kit's layer and via
       figures from the technology LEF, and the estimates before routing
       scale them to what sign-off's extraction gives.
     - ``make correlation``: every mode and corner within its tolerances on
       the layout of run record 22. The flow's stages still read the
       constraints before their extraction, which moves their setup by up to
       51 ps (open, run record 22). On the layout of run record 27 eleven of
       twelve figures are within; shift setup at the slow corner is 26.2 ps
       off against 25 ps (open).
   * - E2
     - Global-route overflow grew to 1,060 gcell edges, from 617 at release
       1.0, from the enable nets of the gate copies and the scan-enable tree.
     - Minor
     - The flow's own trees (reset, scan enable, gate enables) group their
       pins by the side of the SRAMs they lie on, the placement is legalized
       before they are built, and no rows lie under the hard blockages.
       Overflow fell to 534 gcell edges (489 after the first route), and the
       detailed router ends clean. Sign-off setup fell from +0.640 to
       +0.170 ns with the new placement, still met.
     - Run record 23, on the four-lane layout; at HEAD 293 edges after the
       first route and 183 after the final one (run record 27)

Review of the six-lane plan
---------------------------

The plan for the six-lane derivative was reviewed by a reviewer given only the
requirements and the plan. The floorplan and clocking document, section
Six-lane derivative, gives the fixes in full.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - D1
     - Below Metal5 a net from the north or middle corridor reaches the
       channel only through the lane gap of every tile row below its own, so
       a lower gap carries the southbound nets of the rows above as well. At
       release 1.1's rate of crossing nets the south gap needs about 158 um.
     - Serious
     - Each lane gap is sized from the nets that cross it at the first global
       route: 105.6, 131.52 and 158.4 um, north to south.
     - The route stage's net count and track use for every gap and mouth,
       and the overflow by region (``scripts/congestion_regions.py``), run
       record 25: no gap above 39% of its tracks, and a uniform 105.6 um
       overflowed the south gap. The south gap still holds 274 overflow
       markers after the fences (open). The floorplan check on the
       derivative's final layout passed (run record 27).
   * - D2
     - A clock root in the middle of the spine reaches the westmost sinks out
       and back across the reorder block, about 5.2 mm, for 2.8 to 3.0 ns of
       insertion against the 3.0 ns limit.
     - Medium
     - The root stands at the west edge of the spine in the middle
       corridor's mouth, fed by a designed trunk, and the first tree aims at
       2.7 ns at the slow corner.
     - ``make clock_report`` on every derivative layout, run records 26 to
       28. With the root in the spine the frozen outline's insertion was
       2.507 to 2.848 ns at the slow corner, over the aim. The trunk now runs
       down the lane gap to a root beside it in the middle corridor (section
       Review of the derivative's clock trunk): 2.228 to 2.588 ns, under the
       2.7 ns aim.
   * - D3
     - The size setting of 62,000 cells leaves little room over release
       1.0's trial synthesis at six lanes, 61,687 cells.
     - Not a fault
     - No change. Release 1.1's clock gates removed the gated banks' load
       multiplexers, and the first six-lane synthesis gave 50,305 cells.
     - Sign-off's size check on the derivative's layout: open. Synthesis
       gave 50,305 cells (run record 24).
   * - D4
     - With the height fixed by the macro stack, 52% utilization gives a core
       of about 1.39:1.
     - Low
     - 52% holds, spares included. The corridor and channel heights are
       designed figures and stay, and the ratio may lie between 1.4:1 and
       1.6:1 (specification, section RTL freeze and outline).
     - The floorplan check holds the frozen outline, 1.41:1, and passed on the
       derivative's final layout (run record 27).

Review of the derivative's floorplan
------------------------------------

The placer puts the derivative's commit unit in the channel and the south
band, not at the corridor mouths where the plan has it (specification, section
Floorplan of the derivative). A reviewer given only the requirements and the
plan reviewed this departure and the derivative's floorplan figures (lane
gaps, channel, strip, fences, clock root). Its findings, with the fix or the
reason for none:

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - X1
     - The commit unit sits about 700 um from the middle corridor's mouth and
       up to 1,176 um from the north lanes. The plan asks that the decision
       read only registers beside it and close at placement with margin,
       and the placer may move the unit with any netlist change.
     - Serious
     - The decision already reads only the commit unit's own registers: each
       FIFO's head and the report registers that take each lane's bound,
       count and flags a cycle after the lane drives them, which is the
       registered lag that the pipeline model has. The transport is a whole
       cycle from register to register. The unit is not held by a region,
       because the placer closes a region to every other cell and the unit's
       gates carry no name after synthesis, so a fence would part its
       registers from its logic.
     - Decision paths +0.873 ns at placement with ideal clocks (12% of the
       period) and the bound transport +5.56 ns (run record 26).
       ``make decision_report`` now reads the decision on every layout
       against a margin of 5% of the period: on the frozen outline +0.815 ns
       placed and +0.615 ns final (run record 27).
   * - X2
     - The gap widths do not follow from the counts: 225 nets use 51% of a
       105.6 um gap, and the released gap carried 272 nets and routed.
     - Medium
     - The widths are kept because a uniform 105.6 um made the south gap's
       region overflow (run C, 316 markers), where the gap meets the channel
       and the commit unit below it. On the frozen layout the gaps carry 37,
       157 and 260 nets on Metal2 and Metal4, north to south.
     - Route stage's gap counts and overflow by region, run records 25 and
       27. Open: the south gap's region still overflows at global route.
   * - X3
     - The ratio of 1.41:1 rests on the area estimate, the fence needs
       142 um of a 141.8 um corridor, and the channel doubled without a
       reason.
     - Medium
     - The frozen area of 1,372,666 um2 gives 1.41:1, inside 1.4:1 to 1.6:1
       (thin). The fence is 81.9 um tall inside the 141.86 um corridor, 30 um
       clear of each macro. The 52.9 um channel overflowed at up to 201% and
       the router diverged (run A), which is the channel's reason.
     - Floorplan check at the freeze; run records 25 and 26
   * - X4
     - The fence holds 196 flops where the layout has 256 bits, so its
       density is understated.
     - Not a fault
     - Synthesis keeps 192 of the 256 bits, the 12 that each descriptor
       uses, and the four clock gates: 62% of the fence.
     - Run record 25
   * - X5
     - A trunk run straight down the spine's staggered west edge crosses
       lane 3's macro.
     - Not a fault
     - The trunk turns south east of the easternmost macro edge (the south
       row's, plus the halo and 15 um), so it passes no macro.
     - ``make clock_report``, run record 27
   * - X6
     - The page buffers' west edge lies at 1565.60 um, not 1565.3 um.
     - Not a fault
     - The floorplan rounds the macro's width up to the site grid (784.80
       um), so the edge lies at 1565.28 um.
     - Floorplan check

Review of the derivative's clock trunk
--------------------------------------

The derivative's trunk now runs down the lane gap to a root beside it in the
middle corridor, where finding D2 had put the root at the west edge of the
spine (floorplan and clocking document, section Clock root and trunk). A
reviewer given only the requirements, the plan and the change reviewed it
before the routed figures existed. Its findings, with the fix or the reason
for none:

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - K1
     - The last trunk cell stands beside the gap in the north corridor, so
       its net to the root runs about 460 to 566 um, over the 400 um step of
       the trunk, and about 285 um of it crosses macros where no cell can
       stand.
     - Low
     - No cell added. The routed net is 483 um, and at the slow corner it
       brings the root a 62 ps edge, 19 ps after the trunk cell's output.
     - Run record 28
   * - K2
     - The plan and finding D2 put the root in the spine, and finding D1 sized
       the lane gaps for the southbound nets without a clock trunk.
     - Low
     - The floorplan and clocking document states the new root and trunk, and
       D2's entry above names it. The trunk is one net in the north and middle
       gaps, beside 36 and 122 tracks that other nets use there on Metal2 and
       Metal4 (route stage, run record 28).
     - Route stage's track use in the gaps, run record 28
   * - K3
     - The clock's run before its first branch shrinks from about 2,860 to
       1,430 um, worth 0.6 to 0.8 ns at 0.43 to 0.54 ns/mm, but insertion at
       the tree stage fell by only 0.24 ns.
     - Not a fault
     - None. The root's output now comes 0.618 ns after the pin, 0.27 ns
       earlier than before, and the tree below the root, which the builder
       balances, is no shorter. The latest sinks are read in the clock report.
     - ``make clock_report``, run record 28

The reviewer recomputed insertion to the farthest sinks (east ports, page
buffers, both west corners) at 0.54 to 0.56 ns/mm and found each under
2.7 ns, the east ports' 3.75 ns budgets, the register port and skew, and found
no fault. It could not check clock slew, hold at the fast corner or routed
slack, which were not given to it. Those are in run record 28.


Review of the derivative for hand-off
-------------------------------------

A reading of the derivative's layout of run record 28 as a hand-off found the
points below. Run record 29 gives the runs and the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - H1
     - Each lane's commit FIFO sits a tile row or more south of its lane, the
       head registers follow it, and the capture registers drift towards
       them. The worst read, lane 2's low-word macro into
       ``capture_data[3]``, carried 0.75 ns of wire and kept +0.079 ns, and
       the die's west margin overflowed by 300 tracks.
     - Serious
     - Synthesis keeps no module for one lane's FIFO (``tools/README.rst``),
       so regions found the FIFOs, heads and capture registers by register
       name and by the gates that drive only them. Held at the corridor
       mouths, in their own corridors, or with the commit decision at the
       middle mouth, each left global routing worse (setup -0.59 to -25 ns,
       or no converged route), because the spine and corridors lack room for
       the FIFOs beside the lanes' logic. Capture bands with heads in their
       own corridors sent the FIFOs' 384 nets across the macro rows. Kept:
       global placement without the tie and scan-enable trees, which had held
       unrelated registers together, and the capture clock delays of H2.
     - Run record 29: setup +0.356 ns on the final layout (aim +0.5 ns, not
       met), first route 1,040 edges. The FIFOs' place stays open
       (``signoff/pending``).
   * - H2
     - A macro's clock pin and its capture gate copies part at the root's
       first level, so the derates act on both whole clock paths (0.39 ns on
       the worst read).
     - Serious
     - Hanging each macro's clock buffer on its capture copies' leaf took
       insertion to 3.18 ns, because the copies stand where the capture
       registers are. The capture gate copies are delayed instead until each
       macro's capture registers clock 0.05 to 0.10 ns after its pin
       (floorplan and clocking document, section Capture clock delays),
       reviewed as Q1 to Q6 below.
     - Run record 29: all twelve macros before and after; every macro within
       0.116 ns of its capture registers at the slow corner, setup +0.356 ns.
   * - H3
     - The page buffers' west end overflows by 820 tracks, where lanes 4 and 5
       cross the channel's mouth into the south band.
     - Medium
     - No change of its own. With the changes of H1 and H2 it carries 683
       tracks. Its nets are the FIFOs' traffic from the channel and the south
       band to the spine, so it shares H1's cause.
     - Run record 29; open with H1
   * - H4
     - The flow's correlation with sign-off was not measured on the
       derivative.
     - Medium
     - ``make correlation`` on the derivative: every mode and corner within
       the tolerances but the typical and fast corners' setup in functional
       mode, 70 to 112 ps on output ports, where the flow's timer takes the
       port reference register's clock with the early derate and credits the
       common path, and sign-off's takes it with the late derate. On the
       kept layout one slow-corner endpoint of lane 4 also differs by
       105.2 ps against 100 ps, cause not isolated. On release 2.2's layout
       that endpoint is within, and ``tbl_valid`` at the typical corner
       (108.0 ps) and the shift-mode worst slack at the slow corner (27.2 ps
       against 25 ps) are out.
     - Run records 29 and 40, ``signoff/pending``
   * - H5
     - The lane-4 split mutant survived, with a monitor's note that a split
       never reaches a lane without an open field.
     - Medium
     - A split does reach a closed field: a lane holds its bound over a
       restore, and beats outside a segment can leave it showing a field
       that the restored state no longer has. The last ``segments`` record
       reaches that case, passes on the RTL and fails with the mutation made
       by hand. It also shows that such a split emits no piece, and that the
       input hangs if the buffer fills while a beat outside a segment waits.
     - Bench ``segments``; mutation check in run record 29. The hang is open
       (README).

Review of the derivative's capture clock delays
-----------------------------------------------

The delays of H2 depart from a balanced tree, so a reviewer given only the
requirements, the plan and the change reviewed a first version that raised
each gate copy to a floor alone. Its findings, with the fix:

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - Q1
     - With a floor and no ceiling a copy can end one cell (0.055 to 0.11 ns)
       past the floor, and routing then takes the macro past the clock
       report's 0.2 ns. At floors of 0.15 and 0.10 ns the report failed.
     - Serious
     - Each macro is held between 0.05 and 0.10 ns: no cell is added that
       would take a macro that the copy serves past the ceiling.
     - ``make clock_report`` on the final layout, run record 29
   * - Q2
     - The step measured each copy against the later macro that it reads,
       where the report measures each macro against all its capture
       registers, so a copy shared by both words could leave one past 0.2 ns.
     - Serious
     - The step measures each macro as the report does and moves it by the
       share of its registers behind each copy.
     - As Q1
   * - Q3
     - Two other settings, the tie groups and the unbuffered scan enable, came
       with the change, so its figures can't be credited to it alone.
     - Medium
     - They are a change of their own, with their own run at global route and
       to the final layout (run record 29) and their own commit.
     - Run record 29
   * - Q4
     - The delay cells were timed before they were legalized, all at one spot.
     - Low
     - Each round legalizes its cells before the arrivals are read again.
     - Tree stage log, run record 29
   * - Q5
     - Later repairs and the routed tree's repair could resize the delay cells
       and undo the leads.
     - Low
     - The cells and their nets are ``dont_touch``. Routing and the routed
       tree's repair still moved the leads by up to 0.155 ns, all the large
       moves towards the macro, so no macro neared the 0.2 ns limit.
     - As Q1
   * - Q6
     - The floorplan and clocking document says that every gated register
       sits one gate and one buffer below a leaf.
     - Low
     - The document now gives the capture registers' delay cells.
     - Floorplan and clocking document

The reviewer found the write port and the SRAM inputs' hold untouched, the
capture-to-head path's loss (at most three cells, about 0.33 ns of a 7.27 ns
cycle) and the port reference's shift (about 12 ps) harmless, and power
negligible. It could not check hold into the capture registers at the fast
corner or in scan shift, which the repairs and sign-off cover (run record 29).

Review of the record input fix
------------------------------

The record input could hang, and a restore could repeat a field, with beats
outside a segment (specification, section Record input erratum). A reviewer
given the requirements, the plan and release 2.0 reviewed the plan for the
fix and for stepping C before the specification was changed. Its four
findings all changed the plan:

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - C1
     - The hang's cause is wider than the split rule. After a save the lanes
       go on decoding beats outside the segment, and the next beat with
       ``rec_first`` restores the older saved words. A UART character saved
       open at sample 1,000 ends outside the segment and commits at stamp
       1,000, rows up to about 2,700 follow, and a restore at sample 2,704
       reopens it, so a second row stamped 1,000 commits after them. Were
       the segment term only dropped from the split rule, a split outside a
       segment would emit a piece whose tail such a restore loses.
     - Serious
     - A restore never writes a lane's decode state, and a split fires
       whenever no save or restore is in progress. The erratum of steppings
       A and B lists the repeated field beside the hang.
     - Bench ``segments`` at all four levels; protocol model, old-rule
       copies find the hang, the repeated field and a lost one, the new
       rules pass (run record 31)
   * - C2
     - The bench already had the twelve runs that sign-off takes. A hang
       run kept on steppings A and B would hide every other check of its
       run and fail the mutant and netlist runs. CI's four-lane bench is
       stepping A's, so the fix would be checked nowhere in CI.
     - Serious
     - The records join ``segments``. The bench checks each level against
       its own specification through ``DUT_RECORD_FIX``: the erratum and
       its recovery on steppings A and B, the exact outcome on stepping C
       and the derivative. Stepping C's bench runs in CI.
     - Run record 31: the exact check failed through its watchdog on the
       unfixed RTL at both lane counts, and passes at every level
   * - C3
     - Under ``--release`` nothing may be open, ``make signoff`` ran every
       level with one set of flags, stepping A first, and a failure there
       stopped make before stepping C was judged. Stepping C had no figures
       in the run record, and ``--record`` is refused beside
       ``--release``.
     - Serious
     - Every level whose figures moved was recorded by a ``--record`` run
       of its own on its layout, committed before the release run.
       ``make signoff`` runs each level to its own verdict and prints all
       four.
     - The release run, run record 34
   * - C4
     - A flush does not end the hang, because it first processes the beats
       already taken, which wait for room that only a split outside a
       segment could make. A core reset alone leaves the memory controller
       holding its beat, which is then taken without ``rec_first`` outside
       a segment, the hang's precondition again.
     - Serious
     - The integration notes (section Record input erratum) state that a
       flush does not recover and give the recovery that the bench shows to
       work: a core reset with the held beat dropped, set-up written again,
       and the record sent again from a beat with ``rec_first``.
     - Bench ``segments`` on stepping A, run record 31

Review of the fix
~~~~~~~~~~~~~~~~~

The fix was reviewed by one reviewer given the requirements, the plan, the
release as it stood and the specification and RTL changes. The change script
on stepping B's database had been written by then and was not part of the
review. The reviewer built the six-lane top with the fix and ran the bench,
a random run of 400 records with beats outside segments, ``rec_first`` after
a beat without ``rec_last``, fast and slow lanes and ``tbl_ready`` from 3% to
100% (about 4,900 splits), and a monitor on every lane's split. That random
run gave no error of order, repetition or loss. With the fix off it hung the
record input. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - F1
     - ``SPLITS`` can count a split that emits no piece. When room returns
       and a beat issues, the stall count still reads 16 for one cycle, and
       the split reaches the lane with the beat, which takes priority. In 43
       of the 400 random records ``SPLITS`` read one more than the pieces.
       The same path exists inside a segment in steppings A and B.
     - Medium
     - With ``RECORD_FIX`` a beat issued in the cycle before holds the split
       back (``ptb_record_in``), one spare multiplexer in stepping C. The
       erratum lists the path for steppings A and B.
     - Bench, ``SPLITS`` against the pieces on stepping C and the
       derivative (run record 31)
   * - F2
     - The specification's window for a restore or save in progress did not
       match the RTL, which lets a split be decided in the cycle in which a
       restore starts and in the cycle in which its last word is presented.
       Both are harmless, because the restore keeps the decode state.
     - Minor
     - The specification gives the window as the RTL has it.
     - Specification, section Splits
   * - F3
     - The interface description said that beats outside a segment decode
       exactly as one segment, but the restore takes the set-up again and
       its stall moves the splits.
     - Minor
     - The interface description says so.
     - Interface description, section Record input
   * - F4
     - The integration notes had no erratum section, and the units
       description, the core reset's row and the specification's normal
       operation still described the old restore.
     - Minor
     - All four now describe both.
     - Integration notes, section Record input erratum; units description
   * - F5
     - A record that begins with a beat without ``rec_first`` decodes its
       first segment's first sample against the last sample taken before in
       stepping C, where steppings A and B start the lane idle.
     - Minor
     - The interface description requires the first beat of a record to
       carry ``rec_first``.
     - Interface description, section Record input
   * - F6
     - ``ID[7:4]`` reads 1 for five lanes, which the field's description did
       not cover.
     - Minor
     - The field reads 1 for more than four lanes.
     - Interface description, section Registers

The reviewer found the rest to hold: no restore replaces state that a lane
advanced after its save, the held bound never falls, a split is blocked
during a save or restore and between a ``rec_last`` issue and its save, a
flush while a beat outside a segment waits completes once a split drains the
buffer, a stalled table output is never split, and no cheaper correct fix
was found. Restore word 0 clocks both layout word 0 and the idle load, so the
idle has to be removed in each lane.

Review of the speed grade
-------------------------

The plan for the speed grade was first written at 160 MHz and was reviewed by
one reviewer who had no part in it, given the requirements, the plan, the
project at release 2.1 and the timing models of the macros and cells. At
6.25 ns a macro read had 0.11 ns, where release 2.1's reads used 0.62 ns and
no lead within the clock limits could make up the rest, and the commit
decision and the lane loop fell short too, so the grade was set at 150 MHz.
Its five findings, S1 to S5 (not the second reading's S1 to S6 above), all
changed the plan:

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - S1
     - The read budget took 0.1 ns of capture setup, where the scan flop
       needs 0.33 ns (R11), and the macro's unloaded clock-to-output, where
       the two-port macro gives 5.32 ns at a 0.107 ns edge and 10 fF, and
       5.59 ns derated. At 6.25 ns a read then has 6.25 - 0.22 - 0.33 -
       5.59 = 0.11 ns, against the 0.62 ns that release 2.1's reads used
       (+0.506 ns at 7.2727 ns). A lead alone would need 0.52 to 0.57 ns.
       The skew limit leaves 0.27 ns over release 2.1's spread of
       0.326 ns, and delaying the capture registers would take the latest
       to 3.04 ns, over the 3.0 ns limit.
     - Serious
     - 150 MHz, where a two-port read has 0.53 ns and a one-port read about
       0.64 ns. Capture registers lie within 40 um of their macro pins, each
       macro's capture registers have gate copies of their own, and a
       branch buffer at each reorder macro drives its read clock pin and
       those copies (floorplan and clocking document, section 150 MHz speed
       grade). Delay cells ahead of the pin leave a lead of 0.10 ns, within
       0.6 ns with the other sinks' spread and 3.0 ns of insertion. The
       0.2 ns rule becomes each macro kind's designed relation with a
       tolerance.
     - ``make path_classes`` and ``make clock_report``. Run record 35, on
       the released tree: two-port reads +0.132 ns final. Run records 37
       and 38: two-port reads +0.505 ns, one-port +0.398 ns, sign-off setup
       +0.393 ns; every read clock pin within 0.109 ns of its designed gap,
       lead and spread 0.556 ns, insertion 2.948 ns at most: closed
   * - S2
     - The specification holds the commit decision to 5% of the period,
       placed and final. At 6.25 ns that is 0.3125 ns, and release 2.1's
       +1.106 ns placed and +1.245 ns final become +0.083 and +0.222 ns,
       failing both. The plan said only that the decision stays one cycle.
     - Serious
     - The bar is stated: 0.333 ns at 150 MHz, where the scaled figures are
       about +0.50 and +0.64 ns. If the decision falls under it, the
       comparisons for the next cycle's candidates are registered a cycle
       ahead and the commit pipeline model is run again. Not needed so far.
     - ``make decision_report``: +0.787 ns placed and +1.013 ns final in
       run record 35, +0.813 and +1.037 ns on the grade's layout (run
       record 38): closed
   * - S3
     - Copies of the 128-bit beat register for each lane draw about 0.96 mW
       each at 137.5 MHz. Three at 160 MHz take 3.35 mW, more than the
       3.08 mW left under 52.5 mW after clock scaling, and they fix no
       measured path, because the record input already selects each lane's
       bits beside its input register.
     - Serious
     - A copy (about 1.1 mW at 150 MHz) is made only where a placed path
       needs it, and none is. Each change of the grade states its power at
       150 MHz, and together they stay within the 6.17 mW left.
     - Beat to the lanes +1.772 ns final in run record 35 and +1.830 ns
       on the grade's layout (``make path_classes``). Sign-off's power
       check: 44.46 mW, of which the read clock structure's 39 cells draw
       0.34 mW (``make power_breakdown``, run record 38): closed
   * - S4
     - The plan had ``tbl_ready`` reach the page buffers' read side and
       allowed it to be registered. It drives only the load enable of the 70
       output registers, and registered it breaks the handshake: with
       ``tbl_ready`` high at two edges a word is taken twice, and if it
       drops a word that was never taken is lost (R3).
     - Serious
     - ``tbl_ready`` stays on the load enable. Its path from the port buffer
       through the enable tree is budgeted inside the 3.15 ns that the
       3.3 ns budget leaves at 150 MHz.
     - ``tbl_ready`` +0.617 ns final in run record 35 and +0.592 ns on the
       grade's layout. Sign-off's port timing and the bench's back-pressure
       run (``+test=backpressure``) pass, run record 38: closed
   * - S5
     - The lane's decode-state loop was missing from the plan. The state is
       updated from itself every beat, so no register fits in the loop
       without losing a beat a cycle. The trial synthesis put the latest
       path there (+0.04 ns estimated), and on stepping A's layout a state
       endpoint was among sign-off's 200 worst near +0.583 ns, which is
       -0.44 ns at 6.25 ns and about -0.02 ns at 6.6667 ns.
     - Serious
     - The loop stands with the other limits in the specification. If a
       layout fails it, work that depends only on the beat moves ahead of
       the transport register, keeping one beat a cycle. Not needed so far.
     - ``make path_classes``, lane decode state: +0.670 ns placed and
       +0.694 ns final in run record 35, +0.623 ns on the grade's layout
       (run record 38): closed

The reviewer did not read release 2.1's slack on the lane loop itself or on
the ``tbl_ready`` path. The trial of run record 35 gives both.

Review of the grade's read clock structure
------------------------------------------

The grade's read clock structure departs from a balanced tree, so it went to
one reviewer who had no part in it, with the floorplan and clocking
document, the specification, the flow scripts, run records 37 and 38, the
reorder buffer's RTL, the macro's timing views and the signed-off layout.
The reviewer hunted faults in the structure, at mode changes and in the
released levels, and found four. None breaks timing on the signed-off
layout.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - G1
     - The document said that the write clock pin stays on the tree. The
       routed repair moves the later of a macro's two clock pins onto the
       earlier pin's net when they arrive 0.1 ns or more apart, and the
       designed lead is also 0.1 ns, so five of the eight write clock pins
       joined the last delay cell's net (lane 0 high, 2.859 against
       2.741 ns). The clock report's 0.2 ns rule on ``A_CLK`` passes either
       way.
     - Medium
     - The floorplan and clocking document describes the join. The write
       inputs of those macros keep at least 4.080 ns of setup at the slow
       corner and 0.195 ns of hold at the fast one on sign-off's
       extraction, so the layout stays as signed off.
     - Run record 38 and the reviewer's timing on sign-off's extraction:
       closed in the document
   * - G2
     - The repair's guard that keeps a read clock pin on its branch matched
       net names of the form ``*_read_branch_*``, but every read clock pin
       sits on a ``*_read_delay_N_net``, so the guard never matched. A
       detour of 0.136 ns on lane 1 high's read clock would have moved it
       onto the write pin's leaf, parting the read's clock paths at the
       tree's third level (read +0.615 to about +0.520 ns), with the clock
       report still passing.
     - Medium, latent
     - The guard now looks at the cell that drives the later pin's net
       (a read delay cell or branch buffer) and leaves that pin alone. On
       the signed-off layout only write pins had moved, and the grade
       rebuilds to the same final DEF (md5 ``514472b8``).
     - Rebuild of the grade from its tree stage with the new guard, run
       record 39: closed
   * - G3
     - No stage checked the 3.0 ns insertion limit or the lead plus spread
       before the final layout, and a lift is refused whenever the level
       above already holds 8 loads, as tree levels often do. Run record 37's
       second layout reached 3.001 ns and was caught only after routing.
     - Low
     - The tree stage stops with an error if the latest ``clk`` sink comes
       after 3.0 ns or the largest capture lead plus the other registers'
       spread exceeds 0.6 ns. On the signed-off layout it reads 2.923 ns and
       0.148 plus 0.328 ns at the tree.
     - The grade's tree stage: closed
   * - G4
     - The document said that the branch buffers are ``dont_touch``; only
       the delay cells and their nets are.
     - Low
     - The document now says so. On the signed-off layout every branch
       buffer is still the ``sg13g2_buf_8`` that the tree stage placed.
     - ``final.def`` of run record 38: closed in the document

The reviewer found no fault in four further cases. The macro's views hold
no timing between its two clock pins and its datasheet does no collision
handling, but the reorder buffer never reads an address in the cycle it is
written: the pointers' low bits are equal only with 256 entries stored, and
the 16 entries of room keep the buffer from that. Hold at the fast corner at
the structure's endpoints is +0.146 ns or more. Scan shift uses the same tree
with the gates open, with at least 13.8 ns of setup. Every new step is off in
the released levels, whose final DEFs hold none of its cells. The typical
corner, the lanes' pipeline depth against the 16 entries of room, and the
macros in scan capture were not checked.
