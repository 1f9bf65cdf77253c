Runs
====

Each run that decided something has a record here. Timing is at the slow
corner unless a record says otherwise. Hold is the worst over the corners.
Overflow counts global-route gcell edges, and DRC counts the detailed router's
violations. The global router counts its overflow after its first full route and
again after the incremental route that follows the repairs at global route, and
rows that give both name them. Release 1.0's 617 is a first route and release
1.1's 1,060 a final route (run record 23). Routed timing from run 05 on is read
on the extracted wires. Run 04's own row was read with no wires at all, and the
row after it gives the same layout as sign-off reads it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC count
     - Cell area (um2)
   * - 01 trial synthesis, four lanes
     - eeb4db6
     - synthesis
     - +0.04 (estimate)
     - 0
     -
     -
     -
     - 729,395
   * - Placed layout, 52.0% utilization
     - 07e138e
     - 6_detail_place
     - +0.636
     - 0
     - -0.70 (before repair)
     -
     -
     - 909,804
   * - 02 clock tree, third tree
     - a30cc1b
     - 8_cts
     - +0.644
     - 0
     - +0.100
     -
     -
     - not recorded
   * - 03 global route, lane gap 10.08 um
     - a30cc1b
     - 9_global_route (stopped)
     - +0.644 (tree)
     - 0
     - +0.100 (tree)
     - 18,627
     -
     -
   * - 03 global route, lane gap 60.48 um
     - 3cae42a
     - 9_global_route
     - +0.586 (tree)
     - 0
     - +0.096
     - 6,835
     -
     -
   * - 04 first routed layout
     - 3cae42a
     - final, GDS
     - +0.945
     - 0
     - -0.710
     - 6,835
     - 0
     - 1,004,330
   * - 04 layout on extracted wires, sign-off
     - 3cae42a
     - final
     - -3.080
     - -294.9
     - -0.014
     - 6,835
     - 0
     - 1,004,330
   * - 05 timing on extracted wires
     - 79c7185, flow edits
     - final, GDS
     - +0.350
     - 0
     - +0.110
     - not recorded
     - 0
     - 986,384
   * - 06 port buffers and shift repair
     - cac53a1, flow edits
     - final
     - +0.051
     - 0
     - +0.134
     - 3,106
     - 0
     - 982,303
   * - 07 sign-off margins and routed clock
     - 23e030d
     - final, GDS
     - +0.315
     - 0
     - +0.134
     - 3,106
     - 0
     - 977,737
   * - 12 whole sign-off, earlier outline, SIGNOFF PASS
     - 094c1ce
     - final, GDS, sign-off
     - +0.097 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 3,106
     - 0
     - 977,737
   * - 13 frozen outline, nominal repair
     - be0f400, flow edits
     - final, GDS
     - -0.013 (sign-off)
     - -0.013
     - -0.012 (sign-off)
     - 1,763
     - 0
     - 984,299
   * - 13 frozen outline, scaled corners
     - be0f400
     - final, GDS, sign-off
     - +0.036 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 1,763
     - 0
     - 985,081
   * - 14 frozen outline, SIGNOFF PASS
     - 0c083c5
     - final, GDS, sign-off
     - +0.079 (sign-off)
     - 0
     - +0.093 (sign-off)
     - 1,648
     - 0
     - 979,714
   * - 15 stepping B metal change, SIGNOFF PASS
     - 3fcc959
     - final, GDS, sign-off
     - +0.079 (sign-off)
     - 0
     - +0.092 (sign-off)
     - (stepping A's)
     - 0
     - 979,714
   * - 16 review findings: lane gap, reset tree, data edges
     - 6343ffb
     - global route (four floorplans), final
     - +0.359 at global route (kept floorplan)
     - 0
     - (see record)
     - 336 to 57,203 tracks by attempt
     -
     -
   * - 17 release 1.0, both steppings SIGNOFF PASS
     - 6343ffb
     - final, GDS, sign-off, hand-off
     - +0.302 (sign-off)
     - 0
     - +0.020 (sign-off)
     - 617
     - 0
     - 1,006,029
   * - 18 power baseline of release 1.0
     - 68d140d
     - sign-off's power item, load-share probe
     - +0.302 (sign-off)
     - 0
     - +0.020 (sign-off)
     - 617
     - 0
     - 1,006,029
   * - 19 gate copies driving their registers directly
     - 3f73a04, flow under way
     - final, sign-off items
     - +0.111 (sign-off)
     - 0
     - +0.007 (sign-off)
     - not recorded
     - 0
     - 989,450
   * - 19 a buffer behind each copy, SRAM pins aligned
     - 1d3cff1
     - final, GDS, sign-off
     - +0.594 (sign-off)
     - 0
     - +0.082 (sign-off)
     - 1,058
     - 0
     - 1,004,677
   * - 19 a copy for up to four buffers
     - bee4107 but the scan-enable leaf split
     - final, GDS, sign-off, stepping B
     - +0.160 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 939
     - 0
     - 997,338
   * - 20 review findings: hand-off views, scan enable
     - bee4107
     - final, GDS, sign-off, hand-off checks
     - +0.640 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 1,060
     - 0
     - 997,800
   * - 21 release 1.1, both steppings SIGNOFF PASS with the release bars
     - 5dca972
     - final, GDS, sign-off, hand-off, clean checkout
     - +0.640 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 1,060
     - 0
     - 997,800
   * - 22 the kit's wire and via figures, timing correlation
     - 7187a01
     - final, GDS, sign-off slack, clocks and electrical, stepping B
     - +0.583 (sign-off)
     - 0
     - +0.100 (sign-off)
     - 843
     - 0
     - 1,008,171
   * - 23 release 1.0 rebuilt, first and final route
     - 68d140d
     - 9_global_route
     - 
     - 
     - 
     - 600 first, 307 final (976, 491 tracks)
     - 
     - 
   * - 23 before: release 1.1 flow on 4 threads
     - 2624f95
     - 9_global_route
     - +0.629 (global route)
     - 0
     - +0.100 (global route)
     - 1,037 first, 1,060 final
     - 
     - 
   * - 23 trees on one side of the SRAMs
     - d79e6e0
     - 9_global_route
     - +0.535 (global route)
     - 0
     - +0.100 (global route)
     - 830 first, 707 final
     - 
     - 
   * - 23 legalized before the trees
     - 237b424
     - 9_global_route
     - +0.597 (global route)
     - 0
     - +0.095 (global route)
     - 733 first, 707 final
     - 
     - 
   * - 23 no rows under the blockages
     - 8526b27
     - final, GDS, sign-off items
     - +0.170 (sign-off)
     - 0
     - +0.103 (sign-off)
     - 489 first, 534 final
     - 0
     - 989,871
   * - 24 six-lane first synthesis
     - 2624f95
     - synthesis
     - +0.01 (estimate)
     - 0
     -
     -
     -
     - 899,819
   * - 25 six-lane A, plan's figures
     - 2624f95, flow edits
     - detailed route (stopped, diverging)
     - -0.105 (global route)
     -
     - -0.004 (global route)
     - 4,105
     - 21,269 at iteration 4
     -
   * - 25 six-lane B, 98 um channel, routability
     - 6b85413
     - 9_global_route
     - -0.221 (global route)
     -
     - +0.041 (global route)
     - 2,788
     -
     -
   * - 25 six-lane C, every gap 105.6 um
     - 6b85413, flow edits
     - 9_global_route
     - -0.052 (global route)
     -
     - +0.099 (global route)
     - 3,742
     -
     -
   * - 25 six-lane D and E, lane registers held by regions
     - flow edits
     - global placement
     -
     -
     -
     - D stopped at first routes (277,823 tracks); E did not place
     -
     -
   * - 25 six-lane F, density screen
     - flow edits
     - 9_global_route
     - +0.078 (global route)
     -
     -
     - 4,035
     -
     -
   * - 25 six-lane G, layout registers fenced
     - 129ab62
     - 9_global_route
     - +0.078 (global route)
     - 0
     - -0.025 (global route, fast)
     - 1,658
     -
     -
   * - 26 six-lane first pass, old RC
     - 129ab62
     - final, GDS, sign-off without bench
     - -0.082 (sign-off)
     - -0.082
     - not read
     - 1,658
     - 0
     - 1,357,026
   * - 26 six-lane first pass, kit RC
     - 42d4fdc
     - final, GDS, sign-off without bench
     - +0.144 (sign-off)
     - 0
     - +0.039 (sign-off)
     - 1,242
     - 0
     - 1,372,666
   * - 27 four lanes at HEAD, corrected flow
     - 899b30f
     - final, GDS, whole sign-off both steppings
     - +0.506 (sign-off)
     - 0
     - +0.068 (sign-off, shift, fast)
     - 293 first, 183 final
     - 0
     - 1,007,582
   * - 27 six-lane frozen outline
     - 899b30f
     - final, GDS, whole sign-off
     - +0.251 (sign-off)
     - 0
     - +0.082 (sign-off, shift, fast)
     - 1,086 first
     - 0
     - 1,377,385
   * - 28 six-lane, west strip 9.6 um (undone)
     - 814deae with the strip
     - 9_global_route
     - -0.269 (global route)
     - not read
     - +0.100 (global route, fast)
     - 1,038 first
     -
     - not read
   * - 28 six-lane, trunk down the lane gap
     - 814deae
     - final, GDS, whole sign-off
     - +0.079 (sign-off)
     - 0
     - +0.099 (sign-off, fast)
     - 1,115 first, 126 final
     - 0
     - 1,377,975
   * - 28 six-lane, capture registers fenced by their macros (undone)
     - 2c894cd with the fence
     - 9_global_route
     - -0.718 (global route)
     - not read
     - +0.019 (global route, fast)
     - 3,058 first
     -
     - not read
   * - 29 six-lane, FIFOs and heads fenced at the corridor mouths (undone)
     - fb40fd9 with the fence
     - 9_global_route
     - -0.590 (global route)
     - not read
     - not read
     - not converged
     - 
     - not read
   * - 29 six-lane, heads fenced at the mouths (undone)
     - fb40fd9 with the fence
     - 9_global_route
     - -1.099 (global route)
     - not read
     - not read
     - not converged
     - 
     - not read
   * - 29 six-lane, FIFOs, heads and capture registers in their corridors (undone)
     - fb40fd9 with the fence
     - 9_global_route
     - -25.05 (global route)
     - not read
     - not read
     - not converged
     - 
     - not read
   * - 29 six-lane, macro clocks on their capture leaves (undone)
     - fb40fd9 with the change
     - 9_global_route
     - -0.253 (global route)
     - not read
     - +0.100 (global route, fast)
     - 1,069 first
     - 
     - not read
   * - 29 six-lane, ties again after placement, scan enable unbuffered
     - 494c7dc
     - final
     - +0.201 (flow)
     - 0
     - +0.106 (flow, shift, fast)
     - 1,026 first, 115 final
     - 0
     - not read
   * - 29 six-lane, capture gates delayed 0.15 ns a copy (undone)
     - 494c7dc with the change
     - final
     - +0.417 (flow)
     - 0
     - +0.101 (flow, fast)
     - not read
     - 0
     - not read
   * - 29 six-lane, capture gates delayed 0.05 to 0.10 ns a macro
     - 9248015
     - final, GDS, sign-off
     - +0.357 (sign-off)
     - 0
     - +0.102 (sign-off, fast)
     - 1,040 first, 104 final
     - 0
     - 1,372,331
   * - 30 release 2.0, stepping A
     - f096f67
     - final, GDS, whole sign-off, hand-off views
     - +0.506 (sign-off)
     - 0
     - +0.068 (sign-off, shift, fast)
     - 293 first, 183 final
     - 0
     - 1,007,582
   * - 30 release 2.0, stepping B
     - f096f67
     - metal change, whole sign-off, hand-off views
     - +0.506 (sign-off)
     - 0
     - +0.068 (sign-off, shift, fast)
     - as stepping A
     - 0
     - 1,007,582
   * - 30 release 2.0, six lanes
     - f096f67
     - final, GDS, whole sign-off, hand-off views
     - +0.357 (sign-off)
     - 0
     - +0.102 (sign-off, fast)
     - 1,040 first, 104 final
     - 0
     - 1,372,331
   * - 31 record input fix: model, bench, review
     - c6cf90f to e2dbf77
     - RTL, protocol model, bench at every level
     -
     -
     -
     -
     -
     -
   * - 32 stepping C, metal change on stepping B
     - db8e7dc
     - metal change, whole sign-off (``--record``), hand-off views
     - +0.508 (sign-off)
     - 0
     - +0.068 (sign-off, shift, fast)
     - as stepping A
     - 0
     - 1,007,582
   * - 33 six lanes with the fix, no routed capture repair
     - 26a0de6
     - final, partial sign-off, clock report fails (0.206 ns)
     - +0.318 (sign-off)
     - 0
     - +0.100 (sign-off, fast)
     - 1,123 first, 90 final
     - 0
     - 1,338,614
   * - 33 six lanes with the fix
     - db8e7dc
     - final, GDS, whole sign-off (``--record``), hand-off views
     - +0.344 (sign-off)
     - 0
     - +0.102 (sign-off, fast)
     - 1,123 first, 90 final
     - 0
     - 1,338,906
   * - 34 release 2.1, steppings A and B
     - db8e7dc
     - final, GDS, whole sign-off, hand-off views
     - +0.506 (sign-off)
     - 0
     - +0.068 (sign-off, shift, fast)
     - 293 first, 183 final
     - 0
     - 1,007,582
   * - 34 release 2.1, stepping C
     - db8e7dc
     - metal change, whole sign-off, hand-off views
     - +0.508 (sign-off)
     - 0
     - +0.068 (sign-off, shift, fast)
     - as stepping A
     - 0
     - 1,007,582
   * - 34 release 2.1, six lanes
     - db8e7dc
     - final, GDS, whole sign-off, hand-off views
     - +0.344 (sign-off)
     - 0
     - +0.102 (sign-off, fast)
     - 1,123 first, 90 final
     - 0
     - 1,338,906
   * - 35 speed grade trial at 6.6667 ns, released flow
     - 18c8d6f
     - final, sign-off slack, clocks, electrical
     - +0.139 (sign-off)
     - 0
     - +0.062 (sign-off, shift, fast)
     - 85 first, 33 final
     - 0
     - 1,004,532
   * - 37 grade, read clocks on the tree's shared net
     - 0be81d9, flow edits
     - clock tree (stopped)
     -
     -
     -
     -
     -
     -
   * - 37 grade, read branches not lifted
     - 0be81d9, flow edits
     - final, clock report fails (3.001 ns)
     - +0.312
     - 0
     - +0.130 (fast)
     - not recorded
     - 0
     - 1,014,166
   * - 37 grade, read branches lifted
     - 0be81d9
     - final, GDS
     - +0.398
     - 0
     - +0.129 (fast)
     - 92 first, 16 final
     - 0
     - 1,016,519
   * - 37 grade, trunk buffers 450 um apart (kept out)
     - 0be81d9, settings edit
     - final
     - -0.130
     - -0.130
     - +0.129 (fast)
     - 164 first, 30 final
     - 0
     - 1,012,319
   * - 38 grade sign-off
     - 0be81d9
     - final, GDS, whole sign-off (``--record``), hand-off views
     - +0.393 (sign-off)
     - 0
     - +0.058 (sign-off, shift, fast)
     - 92 first, 16 final
     - 0
     - 1,016,519
   * - 36 the kit's extra DRC rules, every level
     - efcf137
     - drc with the extra rules on each final GDS
     -
     -
     -
     -
     - 0 markers on every level
     -
   * - 39 release 2.2, steppings A, B and C, six lanes
     - e21048a
     - final, GDS, whole sign-off, hand-off views
     - as run record 34
     - 0
     - as run record 34
     - as run record 34
     - 0
     - as run record 34
   * - 39 release 2.2, 150 MHz grade
     - e21048a
     - final, GDS, whole sign-off, hand-off views
     - +0.393 (sign-off)
     - 0
     - +0.058 (sign-off, shift, fast)
     - 92 first, 16 final
     - 0
     - 1,016,519
   * - 40 derivative correlation, release 2.2 layout
     - 41ff979
     - flow timing against sign-off on the final layout
     - +0.330 (flow), +0.344 (sign-off)
     -
     - +0.106 (flow, shift, fast)
     -
     -
     -
   * - 41 port repairs, stepping A
     - 466d7cc
     - final, GDS, whole sign-off with --record
     - +0.596 (sign-off)
     - 0
     - +0.073 (sign-off, shift, fast)
     - 259 first, 334 final
     - 0
     - 1,008,670
   * - 41 port repairs, steppings B and C
     - 466d7cc
     - metal change, whole sign-off with --record
     - +0.596 (sign-off, both)
     - 0
     - +0.073 (sign-off, shift, fast)
     - as stepping A
     - 0
     - 1,008,670
   * - 41 port repairs, six lanes
     - 846df8f
     - final, GDS, whole sign-off with --record
     - +0.142 (sign-off)
     - 0
     - +0.086 (sign-off, shift, fast)
     - 1,104 first, 159 final
     - 0
     - 1,354,410
   * - 41 port repairs, 150 MHz grade
     - 466d7cc
     - final, GDS, whole sign-off with --record
     - +0.197 (sign-off)
     - 0
     - +0.061 (sign-off, shift, fast)
     - 11 first, 9 final
     - 0
     - 998,276
   * - 42 short resets, STAMP, set-up writes, stepping A
     - 0a29407
     - final, GDS, whole sign-off with --record
     - +0.753 (sign-off)
     - 0
     - +0.059 (sign-off, shift, fast)
     - 354 first, 373 final
     - 0
     - 1,007,779
   * - 42 short resets, STAMP, set-up writes, steppings B and C
     - 0a29407
     - metal change, whole sign-off with --record
     - +0.743 (sign-off, both)
     - 0
     - +0.059 (sign-off, shift, fast)
     - as stepping A
     - 0
     - 1,007,779
   * - 42 short resets, STAMP, set-up writes, six lanes
     - 0a29407
     - final, GDS, whole sign-off with --record
     - +0.647 (sign-off)
     - 0
     - +0.069 (sign-off, shift, fast)
     - 1,336 first, 338 final
     - 0
     - 1,352,584
   * - 42 short resets, STAMP, set-up writes, 150 MHz grade
     - 0a29407
     - final, GDS, whole sign-off with --record
     - +0.132 (sign-off)
     - 0
     - +0.060 (sign-off, shift, fast)
     - 280 first, 280 final
     - 0
     - 1,013,426
   * - 42 release bars, every level, clean checkouts
     - 9b12bde
     - final, GDS, whole sign-off with --release, hand-off views
     - as the rows above
     - 0
     - as the rows above
     - as the rows above
     - 0
     - as the rows above
   * - 43 grade, first layout for the held set-up writes
     - 4c14222
     - final, GDS (routed repair round taken back)
     - +0.333 (flow)
     - 0
     - +0.057 (flow, fast)
     - 25 first, 111 final
     - 0
     - 1,001,957
   * - 43 six lanes, first layout for the held set-up writes
     - 4c14222
     - final, GDS (routed repair round taken back)
     - -0.087 (flow)
     - -0.087 (flow)
     - +0.072 (flow, fast)
     - 1,128 first, 153 final
     - 0
     - 1,346,151
   * - 43 six lanes, capture registers beside their macros (dropped)
     - 1b37ad0 with a trial setting
     - routed repair round 1, detailed route failed
     - +0.399 (flow, as routed)
     - 0
     - +0.049 (flow, fast, as routed)
     - 1,737 first
     - 495
     -
   * - 43 six lanes, slew guard
     - 1b37ad0
     - final, GDS; sign-off failed port_buffers on rst_reg_n
     - +0.157 (flow)
     - 0
     - +0.103 (flow, fast)
     - 1,128 first, 153 final
     - 0
     - 1,369,598
   * - 43 held set-up writes, stepping A
     - 13885a6
     - final, GDS, whole sign-off with --record
     - +0.391 (sign-off)
     - 0
     - +0.061 (sign-off, shift, fast)
     - 835 first, 710 final
     - 0
     - 1,014,587
   * - 43 held set-up writes, steppings B and C
     - 13885a6
     - metal change, whole sign-off with --record
     - +0.391, +0.390 (sign-off)
     - 0
     - +0.061 (sign-off, shift, fast)
     - as stepping A
     - 0
     - 1,014,587
   * - 43 held set-up writes, 150 MHz grade
     - 13885a6
     - final, GDS, whole sign-off with --record
     - +0.349 (sign-off)
     - 0
     - +0.061 (sign-off, shift, fast)
     - 25 first, 111 final
     - 0
     - 1,021,215
   * - 43 six lanes, lone port buffer kept
     - a6f7815
     - routed repair round 2, detailed route failed
     - +0.351 (flow, after round 1)
     - 0
     - +0.105 (flow, fast, after round 1)
     - 1,169 first, 218 final
     - 4
     -
   * - 43 held set-up writes, six lanes
     - a275dcb
     - final, GDS, whole sign-off with --record
     - +0.346 (sign-off)
     - 0
     - +0.107 (sign-off, shift, fast)
     - 1,169 first, 218 final
     - 0
     - 1,362,219
   * - 43 release bars, every level, clean checkouts
     - a6f7815; six lanes cb5ed59
     - final, GDS, whole sign-off with --release, hand-off views
     - as the rows above
     - 0
     - as the rows above
     - as the rows above
     - 0
     - as the rows above
