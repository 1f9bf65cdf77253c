Six-lane derivative, first synthesis
====================================

The derivative ``asolo_ptb6`` was synthesized from ``rtl/files6.f`` at
``LANES`` = 6, with stepping B's two changes on, at 7.2727 ns with the
slow-corner library and the LEF views, every register kept (``make synth
DESIGN=asolo_ptb6``, commit ``2624f95``). The four-lane column is release 1.1's
RTL built the same way.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Six lanes, cells
     - Six lanes, um2
     - Four lanes, cells
     - Four lanes, um2
   * - Lanes (all)
     - 23,627
     - 359,999
     - 15,652
     - 238,649
   * - Reorder buffers (all)
     - 1,682
     - 52,990
     - 1,093
     - 35,131
   * - Commit unit
     - 10,100
     - 232,729
     - 6,282
     - 152,412
   * - Record input
     - 4,713
     - 72,984
     - 3,781
     - 60,623
   * - Register port
     - 4,852
     - 85,710
     - 4,448
     - 78,632
   * - Table writer
     - 2,740
     - 58,832
     - 2,759
     - 58,758
   * - Filter
     - 1,392
     - 16,852
     - 1,421
     - 16,972
   * - Descriptor
     - 1,187
     - 19,471
     - 981
     - 17,103
   * - Top and reset synchronizers
     - 12
     - 254
     - 12
     - 254
   * - Total
     - 50,305
     - 899,819
     - 36,429
     - 658,534

Synthesis counted 10,962 registers and estimated the clock as met with
0.01 ns to spare (its own estimate of wires, tree and port buffers). Its
worst estimated path ran inside a lane, from the transport register of the
lane's channel bits to its decode state.

The plan's size setting for the derivative is 62,000 cells, twice the
six-lane estimate of 31,000. The synthesized count of 50,305 lies under it,
so the sign-off bar of 1.5 times the setting (93,000) leaves room for the
scan, tree, hold and spare cells that the layout adds. The trial synthesis of
release 1.0 gave 61,687 cells at six lanes. Release 1.1's clock gates removed
the load multiplexers of the gated banks, which took 11,382 cells off at six
lanes (the four-lane count fell from 43,318 to 36,429 in the same way). The
per-lane growth from four to six lanes is 1.50 for the lanes and 1.61 for the
commit unit, whose prefetch FIFOs grow with the lane count and whose decision
compares every pair of heads.

Outline before the freeze
-------------------------

The four-lane layout ended with 1.515 times its synthesized cell area
(997,800 um2 against 658,534 um2, run record 21). The same ratio gives
1,363,391 um2 of final cells at six lanes. At 52% of the core less the
1,434,741 um2 of the 15 macros, that asks for 4.057 mm2 of core. The flow
takes that estimate until the RTL freeze (specification, section RTL freeze
and outline).
