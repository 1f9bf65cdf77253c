Six-lane derivative, first full pass and RTL freeze
===================================================

The derivative was taken to GDS on the fenced floorplan of run record 25
(run G), on the estimated outline of 2390.40 x 1697.22 um, twice: first with
the flow's old RC settings (pass 1, commit ``129ab62``) and then with the
kit's wire and via figures of run record 22 (pass 2, commit ``42d4fdc``).
Both passes ran every stage from the scan swap to the GDS merge, with 8
threads. Sign-off ran every group that does not need the six-lane bench
(size, logic, layout, decks and timing, both modes, ``--only`` with its own
folder). The bench at six lanes landed after both passes, so the function
checks, power and IR waited for the frozen layout.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Pass 1, old RC
     - Pass 2, kit RC
     - Source
   * - Global-route overflow, gcell edges
     - 1,658
     - 1,242
     - route log
   * - Router violations at the end
     - 0
     - 0
     - route log
   * - Setup, func, slow corner
     - -0.082 ns (one endpoint)
     - +0.144 ns
     - sign-off
   * - Hold, worst mode and corner
     - not read
     - +0.039 ns (shift, fast)
     - sign-off
   * - Clock latency, skew (sign-off)
     - not read
     - 2.615 ns, 0.329 ns
     - sign-off
   * - Clock insertion at the slow corner
     - not run
     - 2.580 to 2.917 ns, skew 0.338 ns, SRAM pins within 0.161 ns
     - ``make clock_report``
   * - Cell area, spares included
     - 1,357,026 um2
     - 1,372,666 um2 (52.3%)
     - flow, floorplan check
   * - Spare cells
     - not run
     - 2.05%, worst 96.1 um
     - ``make spare_check``
   * - DRC, LVS, routing
     - pass, pass, pass
     - pass, pass, pass
     - sign-off
   * - Failed sign-off items
     - slack, electrical
     - electrical
     - sign-off

Pass 1 missed setup by 0.082 ns on one reorder macro read path
(``g_lane[3].u_rob.u_high.u_macro/B_DOUT[18]`` to its capture register). The
flow had read +0.116 ns there with its 2 ohm vias, which is the error of run
record 22. Pass 2, repaired on the kit's figures, met it with +0.144 ns.

Both passes failed ``electrical:port_buffers`` on ``rst_reg_n``: setup repair
at detailed placement had taken the port's buffer into its own rebuffering,
and the repair after the clock tree removed it, so the port reached the two
synchronizer flops directly. Every port buffer is now kept from repair at the
stage that inserts it (``flow/detail_place.tcl``), which reported 294 port
buffers kept on the frozen layout.

Pass 2's other project checks passed on its final layout: the reset report
(recovery +2.455 ns and removal +0.747 ns, worst corners), the scan-enable
report (``scan_en`` hold +0.797 ns at the fast corner, ten levels to 11,881
pins) and the floorplan check, except for the outline, which the freeze then
moved. The commit decision's own paths (from the commit unit's registers to
its pop, output and FIFO registers) had +0.873 ns at placement with ideal
clocks, 12% of the period, and the lanes' bound reports into the commit unit's
report registers +5.56 ns.

RTL freeze
----------

The derivative's RTL is frozen at commit ``2624f95``, the last change to
``rtl/``. Its outline was derived from pass 2's final cell area:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Final standard-cell area, spares included, pass 2
     - 1,372,666 um2
   * - Macro footprints, 15 macros
     - 1,434,741 um2
   * - Core, 1,372,666 / 0.52 + 1,434,741
     - 4,074,483 um2
   * - Core height, from the macro stack
     - 1697.22 um (449 rows)
   * - Core width, on the site grid
     - 2400.96 um
   * - Die
     - 2421.12 x 1719.90 um, 4,164,084 um2
   * - Aspect ratio of the core
     - 1.41:1

The die-area goal of 4,164,100 um2 stands in the derivative's sign-off
configuration. The locked limits file does not carry it yet.

Not checked
-----------

The scan flush and the four-state check were not run on these passes, because
the six-lane bench, which gives them their top and lane count, landed later.
Power and IR need the six-lane workload run, and were left for the frozen
layout (run record 27).
