First routed layout
===================

The flow ran from synthesis to the GDS with the lane gap of 60.48 um, the
third clock tree of run 02 and the routing settings of run 03. Global routing
ended with overflow on 6,835 edges, which ``route_allow_overflow`` let through.
Detailed routing went from 5,782 violations in its first pass to none in 158 s
on 8 threads, and ``check_antennas`` found no net over the rules.

.. list-table:: Stage run times (8 threads)
   :header-rows: 1

   * - Stage
     - Seconds
   * - Synthesis through detailed placement
     - about 50
   * - 7_spares
     - 2
   * - 8_cts
     - 44
   * - 9_global_route
     - 36
   * - 10_detail_route
     - 158
   * - 11_eco
     - 14
   * - 12_fill, final
     - 7
   * - GDS merge
     - 8

.. list-table:: Extracted routed timing
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold ends failing
   * - Slow
     - +0.945
     - 0
     - -0.710
     - 232
   * - Typical
     - +2.332
     - 0
     - -0.447
     - 194
   * - Fast
     - +2.807
     - 0
     - -0.299
     - 236

.. list-table:: Clock, extracted, from ``make clock_report``
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Skew (ns)
     - SRAM gap (ns)
   * - Slow
     - 1.266 to 1.579
     - 0.313
     - 0.110
   * - Typical
     - 0.802 to 1.000
     - 0.198
     - 0.070
   * - Fast
     - 0.555 to 0.685
     - 0.130
     - 0.045

Cell area is 1,004,330 um2 with the spares and without fill. The spare check
passes on ``final.def``: 24,618 um2 (2.45% of the cells), every kind within
98.4 um of every row point.

Every failing hold end is an SRAM input, mostly ``A_DIN`` of the page buffers
and the descriptor, and of the lane 0 reorder macros::

    u_table_writer.u_page0.u_macro  A_DIN[29]  required 2.35  arrival 1.62  slack -0.73  (slow)
    g_lane[0].u_rob.u_low.u_macro  A_DIN[15]  required 2.37  arrival 1.70  slack -0.67  (slow)

The SRAMs' hold time is up to 1.02 ns at the slow corner. The tree stage met
hold at every corner on estimated wires (+0.100 ns at the fast corner), and
so did the global route stage. On extracted wires ``flow/eco.tcl`` ran the hold
repair again, but the repair's own table began at -0.167 ns and added only 33
cells, and the extracted timing of the final database is unchanged::

    route: slow setup 0.945 ns, hold -0.733 ns before the repair
    [INFO RSZ-0032] Inserted 33 hold buffers.

These figures were read with no wires at all, because the extraction never
reached the timer. Run 05 times this layout again on its extracted wires.

Unfinished: the hold misses at the SRAM inputs need delay cells put in by
``insert_buffer -load_pins`` on each failing pin in the ECO stage, checked on
extracted wires; setup leaves 0.94 ns for them at the slow corner. The global
overflow is not closed at global route. No KLayout DRC was run on the GDS.
(Corrected in run record 16: this record first said that the SRAMs' pins
carry no antenna values, which is wrong. Their LEF gives a gate area on every
input, and ``check_antennas`` reads it.)
