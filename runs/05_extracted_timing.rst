Timing on extracted wires
=========================

Run 04 read hold misses of up to -0.710 ns at the SRAM inputs in its final
report, while the hold repair in its ECO stage began at -0.167 ns. Neither
figure came from the routed wires. The layout tool keeps the result of
``extract_parasitics`` from the timer until it comes back through a SPEF file,
and says so in its log::

    [INFO RCX-0045] Extract 60691 nets, 1051053 pieces of metal, 1257655 ccs
    [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction
    route: slow setup 0.945 ns, hold -0.733 ns before the repair
    [WARNING EST-0328] no estimated parasitics. They are estimated from the placement now.
            0 |       0 |       0 |            0 |    +0.0% |  -0.167 |  -0.559 | g_lane\[0\].u_rob.u_low.u_macro/A_DIN[4]

The final report and the clock report therefore timed the layout with no wire
load at all, which makes data paths short against the SRAMs' hold times of up
to 1.02 ns, and the hold repair worked on placement estimates. Both views were
wrong, in opposite directions.

Run 04's routed database was timed again with the extraction brought in by
``write_spef`` and ``read_spef``, and a partial sign-off run (slack, clocks,
electrical) was made on its final DEF:

.. list-table:: Run 04's layout, slow corner unless noted
   :header-rows: 1

   * - View
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - No wires (run 04's final report)
     - +0.945
     - -0.710
   * - Placement estimate
     - -0.328
     - -0.046 (fast)
   * - Extracted, through SPEF, before the ECO
     - -2.437
     - +0.063
   * - Sign-off
     - -3.080, 338 ends
     - -0.014 (fast), 2 ends

Hold was nearly met. Setup was not, and sign-off also failed 123 pins on slew
(worst 4.535 ns), 87 on capacitance (worst 594 fF) and the port-register skew
of ``clk`` (0.666 ns against 0.5). The late paths ran through wires that went
far round the crowded corridor mouths: 326 nets were routed over three times
their span plus 200 um, 573 mm of wire more than their spans. One two-pin net
of 13 by 189 um had 3,139 um of wire and cost 0.94 ns on an ``sg13g2_inv_2``.
The global-route estimate had shown this (-3.012 ns), but the flow read it as
pessimism because the extracted figure it was compared with had no wires.

Fix
---

``time_extracted`` (``flow/corners.tcl``) extracts, writes the SPEF file and
reads it back, and the ECO stage, the final report and the clock report all
use it. The global-route stage now repairs setup after the design rules and
before hold, since its estimates show the detours. Hold repair before routing
asks 0.1 ns more at the SRAM inputs by a hold uncertainty on the macros' clock
pins, because extraction took about 0.11 ns more off these than the estimates
had. The ECO stage repairs design rules, setup and hold on the extracted
wires, puts a delay cell ahead of any SRAM input that ``repair_timing`` leaves
short, routes the changes and extracts again, for up to three rounds.

Result
------

The layout was rebuilt from synthesis on the RTL at 79c7185 (43,477 cells),
with the flow changes above, which were committed later with those of runs 06
and 07.
Synthesis ran again, and detailed routing took 79 s with no violation left. On
the extracted wires the ECO stage began at +0.350 ns setup and +0.006 ns hold
(fast), added 220 hold buffers and ended in one round.

.. list-table:: Final database, extracted
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Sign-off setup (ns)
     - Sign-off hold (ns)
   * - Slow
     - +0.350
     - +0.324
     - +0.113
     - +0.333
   * - Typical
     - +2.127
     - +0.190
     - +2.098
     - +0.189
   * - Fast
     - +2.664
     - +0.110
     - +2.691
     - +0.070

``make clock_report`` on the extracted wires read an insertion of 2.052 to
2.500 ns at the slow corner with a skew of 0.448 ns, and sign-off passed the
port-register skew (0.204 ns against 0.5). The partial sign-off run still
failed three items::

    fail setup/shift/slow_1p08V_125C: -0.60969 ns, scan_en to g_lane[2].u_rob.capture_data[47]$_DFF_P_/SCE; 74 of 25339 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 11 pins over; worst rebuffer5090/X 330.2 fF (at most 300)
    fail port_buffers: 65 ports meet logic with no buffer or pad between

The ``scan_en`` tree is a chain of about 40 small cells, because functional
mode holds ``scan_en`` at 0 and no repair times it. The scan flush also failed
on this database (chains 0 to 6 carried unknowns), which run 06 traces to the
chain lengths that the bench was given.

Unchecked: shift mode is not timed by the flow, and run 04's figures in the
table of runs are those of the view with no wires.
