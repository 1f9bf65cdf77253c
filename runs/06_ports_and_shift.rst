Port buffers, shift repair and the load bound
=============================================

Run 05 left three sign-off items open: 65 ports that met logic with no buffer,
the ``scan_en`` paths of shift mode (-0.610 ns) and 11 loads over 300 fF. Its
scan flush had also failed. This run covers three builds on the flow of run
05. Synthesis ran again for the first of them and read the RTL as cac53a1
commits it (43,329 cells, 8,151 registers), since the lane and table-writer
fix landed at that moment. The flow changes were committed with those of run
07.

Scan flush
----------

The flush found no marker on chains 0 to 6::

    scan: chain 0 shows x ahead of its marker, 1 shifts after it went in
    scan:     0      clk      0   1158  no arrival

It passes on the stitched database and fails from the spare stage on. The spare
stage puts 18 or 19 spare flops into each ``clk`` chain (1177 or 1178
registers), but ``make scan-shift`` still took the lengths from the stitching
log, so the bench filled the chains 19 registers short and read their unknown
start as a fault. ``make scan-shift`` now takes the lengths from the spare
stage's log for later databases, and the flush passes on the final one. The
spare tie nets were also renamed (``spare_N_tied_high``), because the
simulator warned that ``spare_N_tie_high`` named both a net and an instance.
``scripts/spare_check.py`` now fails on such a pair, as it did on a copy of
run 04's DEF with one net renamed::

    spare check: FAIL net spare_0_tie_high has the name of an instance

Builds
------

The first build bounded every load at 300 fF from detailed placement on and
put an ``sg13g2_buf_1`` on every port. Global routing then needed 286 more
repair buffers, and the routed repair went the wrong way in each round, as the
new nets took detours round the mouths::

    eco: slow setup -0.607 ns, hold 0.268 ns before the repair
    eco: slow setup -1.538 ns, hold 0.332 ns after round 1
    eco: slow setup -3.002 ns, hold 0.340 ns after round 3

Its shift stage also read the functional constraints under the shift ones
(-9.279 ns on ``rst_n``). The stage now loads the database with the shift
constraints alone.

The second build kept the bound to the routed database and used
``sg13g2_buf_4`` at the ports. The routed repair buffered 436 nets for load
and lost setup again (-0.071 to -0.763 ns), so the round guard stopped it.
The third build leaves the bound out of every repair, and the final report
only counts loads against it.

.. list-table:: Sign-off, slow corner unless noted
   :header-rows: 1

   * - Item
     - Run 05
     - Third build
   * - Functional setup (ns)
     - +0.113
     - -0.091, 2 ends
   * - Functional hold, fast (ns)
     - +0.070
     - +0.085
   * - Shift setup (ns)
     - -0.610, 74 ends
     - -0.368, 65 ends
   * - Shift hold, fast (ns)
     - +0.017
     - +0.030
   * - Port buffers
     - 65 ports without
     - pass
   * - Port-register skew, shift (ns, at most 0.6)
     - pass
     - 0.628, 6 registers
   * - Loads over 300 fF
     - 11 pins
     - 11 pins
   * - Slews over 2.507 ns
     - none
     - 5 pins

Sign-off read setup 0.14 ns worse on the functional paths than this
extraction (+0.051 ns here) and 0.5 ns worse on the ``scan_en`` tree
(+0.119 ns here). Run 07 puts margins for both into the routed repair.

Unchecked: the loads over 300 fF and the slews over 2.507 ns have no repair,
because the one tried cost more setup than it saved.
