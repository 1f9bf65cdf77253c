Frozen outline
==============

The outline was derived at RTL freeze from the final standard-cell area of run
record 12 (977,737 um2) at 52%, giving a core of 2089.44 x 1402.38 um. The extra
height went into the channel above the south band (260.82 um), because the
corridors were already at their 140 um limit. The first layout on it reached
52.3% and routed clean, but sign-off's slack check failed where the flow's own
timing read a margin:

.. code-block:: text

    fail setup/func/slow_1p08V_125C: -0.01284 ns (at least 0), u_reg_port.access_addr[0]$_DFFE_PP_/Q to u_reg_port.core_rdata_q[6]$_DFFE_PP_/D
    fail hold/func/fast_1p32V_m40C: -0.011614 ns (at least 0), g_lane[2].u_lane.field_data[49]$_DFFE_PP_/Q to g_lane[2].u_rob.u_high.u_macro/A_DIN[17]
    fail hold/shift/fast_1p32V_m40C: -0.011614 ns (at least 0), (the same path)

The flow had read +0.358 ns of setup and +0.021 ns of hold on that layout. The
setup path is the register read multiplexer: an ``a221oi_1`` and a ``nand4_1``
each drive about 50 fF of wire, with slews of 1.05 and 1.15 ns, and together take
2.1 ns. Sign-off's note says why it reads them slower: the kit's extraction
rules are nominal, and sign-off takes the slow corner's RC as their capacitance
times 1.12 and the fast corner's times 0.88. Timing the same database in the
flow with the SPEF file scaled the same way gave -0.020 ns of setup and
-0.005 ns of hold, within 8 ps of sign-off, where nominal capacitance had read
+0.358 and +0.021 ns.

The late stages and the clock report now time the slow and fast corners on
scaled copies of every extraction (``flow/spef_scale.py``), so the ECO repairs
what sign-off will see. The margins that had stood in for the difference came
down: setup 0.3 to 0.1 ns, shift setup 0.6 to 0.2 ns. A repair round that
leaves hold under 0.03 ns is now followed by another, because routing the
round's own buffers had taken up to 0.085 ns off the hold it reached. The next
layout passed the slack, clocks and electrical checks.

.. list-table:: Timing on the frozen outline
   :header-rows: 1

   * - Figure
     - First layout, nominal repair
     - Scaled corners
   * - Flow, setup at slow (ns)
     - +0.358
     - +0.106
   * - Flow, hold at fast (ns)
     - +0.021
     - +0.134
   * - Sign-off, worst setup (ns)
     - -0.013
     - +0.036
   * - Sign-off, worst hold (ns)
     - -0.012
     - +0.097

The whole sign-off run on that layout then failed one item, in crossings:

.. code-block:: text

    fail reset/rst_reg_n: rst_reg_n to u_reg_reset.stage1_q: stage 1 of 2 (u_reg_reset.stage1_q) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[7], u_reg_reset.stage2_q

Stitching by location had ended the ``reg_clk`` chain on the register reset
synchronizer's first stage. The stitching script keeps first stages off chain
ends, but found a reset synchronizer only by a reset port on its reset net,
and the port reaches it through its port buffer. It now follows buffers and
inverters back from the reset pin (not the test bypass multiplexer, which every
other register's reset passes too), and finds 83 such registers where it
found 79.
