First whole sign-off run
========================

The first routed layout (run 04, built from RTL commit ``07e138e``) was judged
by a whole run of the sign-off command, with the kit's extra DRC rules still
in. The RTL had moved on by then (the lane's I2C rule and the table writer's
page end), so the checks that compare the layout with the RTL or run the
current bench on its netlist were expected to fail. The run took 49 minutes,
most of it in the extra DRC rules on one core.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Check
     - Verdict
     - Figures or first lines
   * - lock, design, size, bench, coverage
     - pass
     - 45,126 synthesized cells; lines 98.8%, branches 98.0%
   * - placement, macros, grid, antenna, routing
     - pass
     - 0 router violations, 4.94 m of wire; sign-off utilisation 73.4%
   * - drc, lvs
     - pass
     - 0 DRC markers with the extra rules; every pin and port on its net
   * - corners, sdc, constrained, exceptions, goals
     - pass
     -
   * - slack
     - fail
     - ``setup/func/slow``: -3.080 ns, 338 endpoints, from
       ``g_lane[2].u_lane.transport_stamp[3]`` to ``emission[62]``;
       ``hold/func/fast``: -0.014 ns at ``u_page1`` ``A_DIN[54]``
   * - electrical
     - fail
     - slow corner: 123 pins over slew (worst 4.535 ns), 87 over capacitance
       (worst 594 fF)
   * - clocks
     - fail
     - port-register skew of ``clk`` 0.666 ns (at most 0.5) in func and 0.675
       ns (at most 0.6) in shift; insertion 2.28 ns mean, skew 0.86 ns
   * - parasitics
     - fail
     - 128 spare tie nets without parasitics
   * - rtl, equiv, structure, crossings, power, ir
     - error
     - the netlist could not be read: a spare tie cell and a net had the same
       name (``spare_0_tie_high``)
   * - gatesim
     - fail
     - the current bench on the older netlist (expected), and the final
       netlist unreadable as above
   * - mutants
     - fail
     - 22 of 30 caught with the bench of that time
   * - record
     - error
     - no row in ``runs/signoff.csv`` yet

Diagnosis and fixes
-------------------

The setup, slew and capacitance misses come from wires that detour round the
crowded corridor mouths, which the flow's own final report did not see because
its extraction never reached the timer; the extracted-timing record gives the
cause and the flow's fix. The spare tie nets are now named apart from their
cells. The mutants were answered with better tests (28 of 30 and 20 of 20
caught since). The layout is rebuilt from the current RTL, and the whole run is
repeated on it.

DRC, LVS, antenna and routing passed on the first layout, so the floorplan,
power grid, pins and GDS merge hold.
