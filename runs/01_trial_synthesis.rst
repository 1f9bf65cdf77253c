Trial synthesis and lane count
==============================

The first synthesis of the full RTL ran at six lanes, at 7.2727 ns with the
slow-corner library and the LEF views (no wire-load model), with every
register kept. Synthesis was then repeated at five and four lanes from the same
RTL with only the top's ``LANES`` changed.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Six lanes
     - Five lanes
     - Four lanes
   * - Lanes (all)
     - 28,174
     - 24,022
     - 19,444
   * - Reorder buffers (all)
     - 1,652
     - 1,374
     - 1,102
   * - Commit unit
     - 16,382
     - 13,380
     - 10,508
   * - Record input
     - 4,740
     - 4,250
     - 3,842
   * - Register port
     - 4,807
     - 4,626
     - 4,449
   * - Table writer
     - 3,325
     - 3,378
     - 3,391
   * - Filter
     - 1,404
     - 1,383
     - 1,407
   * - Descriptor
     - 1,191
     - 1,103
     - 971
   * - Top and reset synchronizers
     - 12
     - 12
     - 12
   * - Total
     - 61,687
     - 53,528
     - 45,126
   * - Registers
     - 11,086
     - 9,515
     - 8,118
   * - Standard-cell area (um2)
     - 1,000,355
     - 861,646
     - 729,395

Synthesis estimated the clock as met with 0.07 ns (six lanes), 0.05 ns (five)
and 0.04 ns (four) to spare; the latest path runs inside a lane, from its decode
state to its emission register.

Every unit came out above its planning estimate, most of all the commit unit
(10,508 cells at four lanes against 3,300 planned). Its prefetch FIFOs alone
hold 2,048 flip-flops at four lanes, with their read multiplexers, which the
estimate did not count. A lane holds 596 registers, of which 256 are its
cached frame layout.

Decision
--------

The lane count is chosen to come nearest 31,000 cells. Four lanes give 45,126
cells, the nearest of the three, so ``LANES`` is 4: eight reorder macros, one
descriptor SRAM and two page buffers, 11 SRAMs in all. The reorder block keeps
two tile rows (lanes 0 and 1 north, lanes 2 and 3 south).

The commit rate of one field a cycle and every throughput goal are unchanged.
The synthesized cell count at four lanes lies well inside the sign-off size
limit (at most 1.5 times the planned 62,000 cells).
