Global route overflow and the lane gap
======================================

The first global route of the tree's layout, with the closing notes'
adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), stopped with
overflow on 18,627 gcell edges::

    Metal2          161049         82290           51.10%             0 / 12 / 8095
    Metal3          280263        149621           53.39%             6 /  0 / 4022
    Metal4          460423        159783           34.70%             0 /  3 / 4999
    Metal5          724383        233802           32.28%             3 /  0 / 1511
    [WARNING GRT-1285] 882 nets must cross the edge of the area from (0.0, 669.6) to (1418.4, 820.8) um,
      but at these settings the router counts 503 tracks across it, so the route can't finish.

The area is the middle corridor. The lanes' registers are spread over the
channel and both corridors, and the SRAMs block Metal1 to Metal4, so a net
between the channel and a corridor must go east to the spine or through the
10.08 um gap between the lanes of a tile row. The worst gcells lay over the
lane 2 and lane 3 high-word macros, at the channel's top rows.

Lower adjustments helped but did not close it. Widening the lane gap opens a
routing channel of 60 um on Metal2 and Metal4 through both tile rows, for
50 um of spine width.

.. list-table::
   :header-rows: 1

   * - Lane gap (um)
     - Layers
     - Adjustments M1/M2/M3/M4/M5
     - Overflow (edges)
   * - 10.08
     - Metal2-Metal5
     - -/0.65/0.5/0.15/0.15
     - 18,627
   * - 10.08
     - Metal2-Metal5
     - -/0.3/0.25/0.1/0.1
     - 11,758
   * - 10.08
     - Metal1-Metal5
     - 0.6/0.2/0.2/0.05/0.05
     - 8,582
   * - 60.48
     - Metal2-Metal5
     - -/0.3/0.25/0.1/0.1
     - 6,835

The flow keeps Metal2 to Metal5, the lower adjustments and the gap of
60.48 um. The placed setup slack stayed at +0.67 ns and the spare cover took
128 clusters in place of 129. The remaining overflow lies at the channel's top
rows beside the lane gap. It needs the lanes' logic held to their corridors,
which was not tried. ``route_allow_overflow`` lets the flow go on, and run 04
shows that the detailed router closes it.

Track use across the mouths, from the routing guides (tracks of the mouth's
height):

.. list-table::
   :header-rows: 1

   * - Place
     - Metal3
     - Metal5
   * - North corridor mouth
     - 196 of 306
     - 194 of 306
   * - Middle corridor mouth
     - 266 of 305
     - 262 of 305
   * - South channel
     - 354 of 513
     - 350 of 513
