Derivative with the record input fix
====================================

The derivative's RTL took the record input fix (``RECORD_FIX`` = 1, run
record 31), and its layout was built again on its frozen outline with its
flow. The fix removes the lanes' restore write-back, so synthesis gave 48,527
cells against 50,305 and the final layout 1,338,906 um2 of cells against
1,372,331. Three things changed in the flow with it: the spare cluster, a
repair of the capture clocks on the routed database, and the spare check's
list of kinds.

Spares
------

With stepping A's cluster of 181.4 um2, the 163 clusters that keep every
spare type within 100 um of every row point took 2.34% of the cells at the
spare stage. The derivative's cluster leaves out the xor2 and the buffer, so
its 16 tied inputs need two tie cells and it takes 152.4 um2. The 2% then
asks for 182 clusters, and the 22 beyond the covering go beside the units,
the descriptor and the commit unit among them. The first attempt failed
(``spares: no room near the units``), because four units give only sixteen
places. The spare check now takes the kinds from the level's flow settings.

.. code-block:: text

    spares: cluster 152.4 um2 with 2 tie cells, cells 1232781 um2, 182 clusters wanted, 22 for the units
    spare check: spares 27739 um2 of 1338906 um2 of cells, 2.07%
    spare check: inv        182      97.4  10.1 708.8
    spare check: all checks passed

Capture clocks
--------------

The first final layout failed the clock report at the typical corner:

.. code-block:: text

    clock report: FAIL macro pin g_lane[4].u_rob.u_low.u_macro/A_CLK is +0.205 ns from its capture registers
    macro g_lane[4].u_rob.u_low.u_macro/B_CLK 2.585, 32 capture registers 2.272 to 2.602, mean 2.388, gap +0.196

The tree stage had left every macro's capture registers 0.057 to 0.105 ns
after it. The routed tree's repair, which evens out skew alone, then put lane
4's low-word macro on a late leaf, and the worst read at sign-off was that
macro's, +0.318 ns. Lane 4's low-word capture registers sit in the channel,
south of the lane's high-word macro and about 290 um from their pins, drawn
towards the commit FIFOs. The repair on the routed database now puts delay
cells ahead of the capture gate copies of any macro whose registers clock more
than 0.1 ns before it (``flow/capture_clock.tcl``). Raising every macro back
to the tree's 0.05 ns took 46 cells and skew to 0.691 ns at the slow corner,
and a first limited version 0.624 ns, so no copy's registers may now pass
the latest register of the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run record 29)
     - Fix, no routed repair
     - Fix, routed repair
   * - Sign-off setup, slow corner
     - +0.357 ns (lane 5 low word)
     - +0.318 ns (lane 4 low word)
     - +0.344 ns (lane 4 low word)
   * - Macros against their capture registers (clock report)
     - 0.116 ns
     - 0.206 ns, fails
     - 0.131 ns
   * - Skew, slow corner (clock report)
     - 0.477 ns
     - 0.453 ns
     - 0.457 ns
   * - Insertion, slow corner
     - 2.104 to 2.581 ns
     - 2.158 to 2.611 ns
     - 2.154 to 2.611 ns

The read margin fell by 13 ps. On the worst read the capture register of
lane 4's bit 28 clocks 0.49 ns before the macro pin, through a gate copy in
the channel that the routed repair could not delay without passing the
tree's latest register. This is the cause of the pending ``read_margin``
row, now at lane 4: the capture registers follow the commit FIFOs south.

Overflow
--------

``make congestion`` on the first global route gave 1,123 gcell edges and
2,295 tracks, against 1,040 and 1,994 at release 2.0, and 90 edges on the
final route against 104 (``runs/33_asolo_ptb6_congestion.png``). By region
(``scripts/congestion_regions.py``) the channel holds 664 tracks over, the
reorder block's west part 617, the south row's corridor 173 and its lane gap
61. It stays in ``signoff/pending``.

Sign-off
--------

The ``--record`` run on this layout gave SIGNOFF PASS with 29 checks:

.. code-block:: text

    figures: synth_cells=48527 cell_area_um2=1.3389e+06 wire_length_um=6.0838e+06 power_mw=50.121
      setup_slack_ns=0.34367 hold_slack_ns=0.10192
    SIGNOFF PASS asolo_ptb6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - This layout
   * - Setup, functional and shift, slow corner
     - +0.357, +4.871 ns
     - +0.344, +4.899 ns
   * - Hold, fast corner
     - +0.102 ns
     - +0.102 ns
   * - Power on the workload, clock network
     - 51.26 mW, 18.63 mW
     - 50.12 mW, 17.50 mW
   * - Clock latency, skew, port skew (sign-off)
     - 2.207, 0.467, 0.251 ns
     - 2.218, 0.431, 0.251 ns
   * - Static IR drop
     - 0.09%
     - 0.12%
   * - Mutants, all and control
     - 93%, 100%
     - 93%, 95% (one control mutant, unreachable with the fix, ``tb/README.rst``)
   * - Commit decision, placed and final
     - +0.936 ns final
     - +0.964, +0.880 ns
   * - Core reset recovery, removal, slow corner
     - +3.301, +2.006 ns
     - +3.415, +1.737 ns
   * - Utilization as the plan defines it
     - 52.2%
     - 50.7%

The derivative's correlation with the flow was not measured again on this
layout.
