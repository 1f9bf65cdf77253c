Six-lane derivative, floorplan and global route
===============================================

The derivative was taken through placement and global route on the planned
floorplan (three tile rows of two lanes, the south band, the channel between
them and the spine east of the reorder block), first on the plan's figures and
then with one change a run, each judged at global route. Every run used 8
threads, the estimated outline until the freeze (run record 24) and the
four-lane flow's settings unless the table says otherwise.

Placed timing
-------------

On the plan's figures the placed layout met the clock with +0.380 ns at the
slow corner, with scan flops, clock gates, OCV and uncertainty (5% of the
period is 0.364 ns). The worst paths were the reorder macros' read data into
their capture registers (``g_lane[4].u_rob.capture_data``, +0.380 ns) and a
lane's emission register, so no long path asked for an RTL change. The commit
decision had more slack than these.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 5 45 14 36

   * - Run
     - Change
     - Overflow, gcell edges
     - Where, and what it showed
   * - A
     - Plan's figures: lane gaps of 105.6, 131.5 and 158.4 um by tile row
       (finding D1), channel 52.9 um, strip east of the page buffers
       20.2 um, core 2456.16 x 1651.86 um
     - 4,105
     - The channel's east end, where it meets the spine and the south tile
       row, up to 201% of the routable tracks, and the strip east of the page
       buffers. The detailed router diverged (6,728, 9,708 and 21,269
       violations in iterations 2 to 4, most of them Metal5 shorts there) and
       was stopped.
   * - B
     - Channel 98.3 um at the same area (core 2390.40 x 1697.22 um, 1.41:1),
       strip 40.3 um, routability-driven global placement
     - 2,788
     - Channel (315 markers), south band (406, mostly vertical) and south tile
       row's corridor (221). The south corridor's mouth used 104% of its
       Metal3 tracks. The lane gaps used at most 39% of their tracks.
   * - C
     - As B with every lane gap at 105.6 um
     - 3,742
     - The south row's gap overflowed (316 markers, 960 vertical tracks), so
       the gaps by tile row stay.
   * - D
     - As B, each tile row's lane registers held to a band across that row
       and a 300 um slice of the spine
     - stopped
     - The lanes packed the slice and pushed the commit unit into the south
       band; the first routes overflowed by 277,823 tracks.
   * - E
     - As B, every lane register held north of the channel
     - none
     - The placer closes a region to every other cell, so the rest of the
       logic had 138% of its rows (GPL-0301).
   * - F
     - As B, global placement limited to 40% in the channel and the south band
       between the SRAMs
     - 4,035
     - The lanes moved into the south tile row's corridor (1,072 markers).
   * - G
     - As B, each lane's frame layout registers fenced into its corridor
       (240 um beside the east end of its macros, 30 um clear of their pins)
     - 1,658
     - South row's gap (274 markers), corridor (354) and channel (273). Setup
       +0.078 ns at the slow corner at global route.

Cause
-----

The per-unit register positions of run B showed every lane's frame layout
registers in the south band, on the descriptor SRAM (lane 0's at 415, 200 um,
about 1,300 um south of its corridor), and each lane's framing logic spread
from there to its reorder macros and the record input. The layout registers
load only from the descriptor's 64-bit restore bus, which reaches all six
lanes, so the placer put them beside the bus's source. Every lane therefore
crossed the channel, and the channel and the south band carried most of the
block's wires. The four-lane layout had the same pull, but a 230 um band of
logic south of its two tile rows absorbed it.

Fencing the layout registers puts each lane back in its own tile row: the
lanes' registers now have their middle at the height of their corridors (lane
0 at 1,474 um, lanes 4 and 5 at 635 um). The restore bus is the one long link
left, and it is loaded once a segment. The commit unit moved into the space
that the lanes left in the south band and the channel. Its prefetch FIFOs take
the reorder buffers' heads from all three corridors, so it now sits about
700 um from the middle corridor's mouth rather than at it, which departs from
the plan (specification, section Floorplan of the derivative).

Run G was taken on through detailed routing (run record 26).

Not checked
-----------

The overflow by region comes from the global router's congestion report,
whose markers (1,367 in run B, against 2,788 edges in its summary) the
project's ``scripts/congestion_regions.py`` sums by floorplan region. Runs D
and E reached no global route, so they have no figures.
