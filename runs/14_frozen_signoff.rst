Sign-off on the frozen outline
==============================

Three changes followed run record 13 before the whole sign-off run on the
frozen outline: spares nearer the 2% share, a routed clock repair judged by
skew, and a setup reserve for stepping B in the register port. Two other
attempts were made and dropped. The layout was built by the flow of this
record's commit from RTL ``cac53a1``.

Spares
------

The hexagonal grid over the whole core needed 137 clusters of 192.3 um2 on the
frozen outline (2.87% at the spare stage), because its lines do not follow the
edges that the macros leave, and a sweep added 42 clusters along them. The
spare stage now fits a staggered lattice to each of five regions that it takes
from the macros, and packs a cluster into 17.28 um with the smallest drive of
each gate, so that every spare lies within 6.7 um of the cluster's centre and
the aim is 91.3 um. The tie cells still hold eight pins each, the cells'
fanout limit, so a cluster keeps three. 116 clusters of 181.4 um2 cover every
row point, 2.15% of the final cell area (against 2.52% before). An attempt to
let the spare tie cells hold the inputs as well, which gave 1.97%, failed the
project's spare check, which keeps the spare tie cells free, and was undone.

Dropped attempts
----------------

On one build a register of lane 2 that writes the lane's SRAM sat in the
channel below the macro, so its wire detoured 1.5 mm round the macro to the
pin, with a slew of 1.23 ns against the SRAM pin's 0.6 ns. Pulling such
registers into their corridor after global placement cured that but turned
the detours round: sign-off then read slews up to 3.18 ns (limit 2.51 ns) on
nets from the corridor to lane logic left in the channel, where the flow read
1.62 ns, and the routed skew rose to 0.618 ns at the slow corner. Widening the
corridors to 200 um, so that less lane logic lands in the channel, left the
detailed router stuck at five Metal5 spacing violations. Both were undone;
the final layout has neither.

The global route's tightest spot on the final layout is at the east edge of
the west lanes' macros, beside the lane gap. Widening the gap from 60.48 um to
90.72, 120.96 and 151.2 um, judged at global route, left 1,701, 507 and 370
overflowed gcell edges (1,648 now). The two wider gaps would take the reorder
block to 1,527 and 1,557 um from the west edge, past the plan's 1.43 mm and the
floorplan check's 1,470 um, so the gap stays and the overflow stays open.
A placement density of 0.56 in place of 0.62, and routability-driven global
placement, left 1,943 and 1,779 edges, with the tightest spot beside the lane
gap in both, so neither was kept.

Clock tree and reserve
----------------------

The hook that evens out the routed clock tree had undone its only round on one
build, which took the skew from 0.545 to 0.516 ns but lost 0.19 ns of hold.
It now judges rounds by skew, since the repairs after it mend hold. The
register port's registers ask 0.5 ns more setup in every repair, because
stepping B's change puts spare gates on their read and write paths; without
that reserve the first stepping B layout missed setup by 0.81 ns.

Whole sign-off run
------------------

A whole run on a layout with the new spares, the stitching fix and the skew
judge but without the reserve also gave SIGNOFF PASS (setup +0.100 ns, hold
+0.115 ns). The run below is on the final layout, with the reserve.

.. code-block:: text

    PASS  slack        42 of 42 items passed, 110 s
    PASS  crossings    13 of 13 items passed, 109 s
    PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 191 points of power.sources; VSS at the 198 points of power.sources
    SIGNOFF PASS asolo_ptb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run was recorded with ``--record`` into ``runs/signoff.csv``. Sign-off's
own clock figures were a mean insertion of 2.37 ns, a skew of 0.285 ns over
the registers and a port-register skew of 0.159 ns. The project's own checks
on the same layout all passed: scan flush through
every chain, the four-state reset check, the clock report at every corner,
the spare check, the floorplan check, the stepping B reserve and the IR feed
points.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Run record 12 (earlier outline)
     - This run
   * - Die (um)
     - 2060.64 x 1394.82
     - 2109.60 x 1425.06
   * - Utilization as planned, fpcheck
     - 55.9%
     - 52.1%
   * - Setup slack, worst (ns)
     - +0.097 (shift)
     - +0.079 (func, slow); +2.269 (shift, slow)
   * - Hold slack, worst (ns)
     - +0.086
     - +0.093 (func and shift, fast)
   * - Own clock report at slow: insertion, skew (ns)
     - 2.45 (sign-off mean), 0.486
     - 2.262 to 2.511, 0.249
   * - Spares
     - 2.52%
     - 2.15%, every kind within 95.5 um
   * - IR drop (%)
     - 0.11, fed over every TopMetal1 pin
     - 0.12, fed at the chip's strap crossings
   * - Power (mW)
     - 65.2
     - 65.7
   * - Stepping B reserve, worst (ns)
     - not measured
     - 0.609 (register port), 1.688 (pass decision)
   * - Global route overflow (gcell edges)
     - 3,106
     - 1,648
