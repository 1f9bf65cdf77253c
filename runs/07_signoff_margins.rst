Sign-off margins and the routed clock
=====================================

Run 06's last build missed sign-off setup by 0.091 ns on functional paths and
by 0.368 ns on the ``scan_en`` paths of shift mode, where this flow's
extraction had read +0.051 and +0.119 ns. The routed repair now aims at a
setup margin of 0.3 ns, the shift-mode repair at 0.6 ns, and design-rule repair
keeps 20% of each slew limit in hand. The RTL is that of cac53a1 (43,329
cells, 8,151 registers), which synthesis read when it ran again in run 06, and
is the same at 23e030d, from which the final database was built.

With these margins every slack item of the partial sign-off run passed, but
``make clock_report`` failed on the routed tree::

    clock report: slow, 8259 sinks, insertion 2.046 to 2.771 ns, skew 0.724 ns, macros within 0.243 ns
    clock report: FAIL macro pin g_lane[2].u_rob.u_high.u_macro/B_CLK is +0.243 ns from its capture registers
    clock report: FAIL skew 0.724 ns over 0.6

Sign-off failed the port-register skew of shift mode on the same registers
(0.640 ns against 0.6, lane 0 ``emission`` at 3.012 ns). The clock paths to
these sinks ran through nets that detour round the crowded mouths, as the
data paths do. The macro's ``B_CLK`` had a leaf of its own behind a 0.489 pF
net and came 0.393 ns after that leaf's driver::

     5    0.489    0.171    0.226    2.264 ^ clkbuf_7_25__f_clk_root/X (sg13g2_buf_16)
     1    0.005    0.043    0.393    2.657 ^ clkbuf_leaf_167_clk_root/X (sg13g2_buf_8)

The routed repair now first evens out the routed tree through the layout
tool's hook, which took the skew from 0.681 to 0.464 ns in two rounds (612 and
174 clock cells and connections changed). That left the macro's ``B_CLK``
0.341 ns late, so an SRAM clock pin that comes 0.1 ns or more after the other
clock pin of its macro is moved onto that pin's net. Here that moved one pin::

    eco: g_lane\[2\].u_rob.u_high.u_macro clock pins 2.399 and 2.738 ns apart, now on clknet_leaf_5_clk_root

The clock repair left sign-off with 6 slews and 12 loads over the cells'
Liberty limits (300 fF on an ``sg13g2_sdfrbpq_1`` output), which this
extraction had read lower, the worst load by 10% (297 fF for 331.5 fF). The
final report had counted loads against a flat 300 fF, which no sign-off item
uses, and now counts them against the Liberty limits. The routed repair keeps
15% of each load limit in hand, which buffered 18 nets and cleared the loads.
One slew of 2.628 ns remained (limit 2.507 ns), and a slew margin of 30% in
place of 20% cleared it with 25 buffers. Sign-off then found one load of the
``scan_en`` tree over its limit in shift mode (604.6 fF against 600), which
functional mode does not judge because it holds ``scan_en`` constant, so the
shift-mode repair now also repairs design rules with the same margins.

.. list-table:: Final database; sign-off on the slow corner unless noted
   :header-rows: 1

   * - Item
     - Margins alone
     - Clock repair
     - Load margin
     - Slew margin 30%, shift rules
   * - Extracted setup, slow (ns)
     - +0.310
     - +0.317
     - +0.316
     - +0.315
   * - Extracted hold, slow/typical/fast (ns)
     - +0.327 / +0.239 / +0.134
     - +0.372 / +0.233 / +0.134
     - +0.374 / +0.231 / +0.134
     - +0.376 / +0.231 / +0.134
   * - Sign-off setup, functional (ns)
     - +0.087
     - +0.134
     - +0.134
     - +0.133
   * - Sign-off hold, functional, fast (ns)
     - +0.085
     - +0.105
     - +0.119
     - +0.113
   * - Sign-off setup, shift (ns)
     - +0.304
     - +0.148
     - +0.090
     - +0.097
   * - Sign-off hold, shift, fast (ns)
     - +0.031
     - +0.086
     - +0.086
     - +0.086
   * - Clock skew, slow (ns)
     - 0.724
     - 0.486
     - 0.487
     - 0.486
   * - SRAM clock against capture registers (ns)
     - 0.243
     - 0.072
     - 0.071
     - 0.071
   * - Port-register skew, shift (ns, at most 0.6)
     - 0.640
     - 0.553
     - 0.554
     - 0.553
   * - Slews over the limit
     - 5 pins
     - 6 pins
     - 1 pin
     - none
   * - Loads over the limit
     - 11 pins
     - 12 pins
     - none
     - none

The last partial sign-off run (slack, clocks, electrical) passed all three
groups. Its worst setup was +0.097 ns (shift, slow) and its worst hold
+0.086 ns (shift, fast).

The router left no violation after the routed repair and the shift repair,
and ``check_antennas`` found no net over the rules. Global routing ended with
overflow on 3,106 gcell edges. The scan flush passes on every chain (1177 or
1178 registers on ``clk``, 39 on ``reg_clk``), the four-state check of the
netlist finds no unknown control output, and the spare check passes at 2.52%.

The floorplan check, which now reads the routed layers from the DEF, passes
every check on the final DEF but utilization. That check compares the cells
with the planned 52%, and the routed block holds 55.9% after the tree, the
repairs and the spares::

    fpcheck: FAIL utilization: 55.9% of 1750150 um2 (cells 977737 um2, plan 52%)

Unchecked: no KLayout DRC was run on the GDS. (Corrected in run record 16:
this record first said that antennas into the SRAMs stay unchecked for want of
antenna values in their LEF. The LEF gives them, and ``check_antennas`` judged
the nets into the SRAMs in this run too.)
