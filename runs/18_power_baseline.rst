Power baseline of release 1.0
=============================

Release 1.0 draws 65.65 mW on the workload run at the typical corner, by
sign-off's power item of run record 17 (activity from the final netlist
simulated over the whole ``workload`` run). The goal for release 1.1 is
52.5 mW. This record splits that figure by group, unit and register bank
(``make power_breakdown POWER_TSV=...`` on that run's
``power/instances.tsv``), and gives how often each bank loads, how long each
clock gate is open and which SRAM accesses are wasted (``make load_share``,
the probe of ``tests/power/``, on the RTL of commit ``68d140d`` in the same
``workload`` run: 6,741 ``clk`` cycles, bench passed).

Where the power goes
--------------------

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - Registers (internal and output switching)
     - 40.97
   * - Clock network (trunk, tree buffers, clock gates)
     - 17.64
   * - SRAM macros
     - 4.47
   * - Other logic
     - 2.55
   * - Leakage
     - 0.01
   * - Total
     - 65.65

Nearly all register power is the clock pin's. An ungated register draws 5.4
to 5.9 uW whatever its data, and a lane register, behind a gate open 54% of
cycles, 3.0 to 3.4 uW.

.. list-table:: Registers by unit
   :header-rows: 1

   * - Unit
     - Registers
     - mW
   * - ``u_commit``
     - 2,331
     - 13.18
   * - ``u_reg_port``
     - 985
     - 5.63
   * - ``u_table_writer``
     - 857
     - 4.87
   * - ``u_record_in``
     - 646
     - 3.76
   * - four lanes (``u_lane``)
     - 2,428
     - 7.81
   * - four reorder buffers (``u_rob``)
     - 620
     - 3.41
   * - ``u_descriptor``
     - 198
     - 1.11
   * - ``u_filter``
     - 82
     - 0.47
   * - spare flops
     - 120
     - 0.71

.. list-table:: Largest register banks: power and the share of cycles in which they load
   :header-rows: 1

   * - Bank
     - Registers
     - mW
     - Loads in
   * - Prefetch FIFO slots, ``u_commit.g_fifo[*].slot``
     - 1,792
     - 10.16
     - lanes 0 and 3: slot 0 1.9% and 2.8%, slots 1 to 6 never; lanes 1
       and 2: 0.6% to 1.0% each slot
   * - Lane layout, ``g_lane[*].u_lane.layout``
     - 768
     - 2.39
     - 0.06% (clocked 54%)
   * - Skid buffer, ``u_table_writer.skid``
     - 264
     - 1.48
     - 4.2% each entry
   * - Reorder buffer capture, ``g_lane[*].u_rob.capture_data``
     - 256
     - 1.42
     - 1.9%, 5.3%, 6.2%, 2.8% (lanes 0 to 3)
   * - Reorder buffer head, ``g_lane[*].u_rob.head_data``
     - 256
     - 1.42
     - as the capture register
   * - Lane state, ``g_lane[*].u_lane.state``
     - 424
     - 1.42
     - 54% (the lane gate's)
   * - Predicates, ``u_reg_port.pred_*_q``
     - 536
     - 3.17
     - 0.01%
   * - Record input register, ``u_record_in.port_beat``
     - 130
     - 0.96
     - changes in 53%
   * - Lane configuration, ``u_reg_port.lane_cfg_q``, ``lane_bit_q``
     - 156
     - 0.90
     - 0.01%
   * - Record skid slots, ``u_record_in.slot0_beat``, ``slot1_beat``
     - 260
     - 1.29
     - 0.2% and 0.1%
   * - Prefetch FIFO heads, ``u_commit.g_fifo[*].payload``, ``stamp``
     - 256
     - 1.44
     - 63% to 99% (refilled whenever the head is free)
   * - Page buffer capture, ``u_table_writer.capture``
     - 128
     - 0.74
     - changes in 8.7% and 7.6%
   * - Descriptor read data and control words in ``u_reg_port``
     - 138
     - 0.75
     - 0.24% or less

Over all 8,409 register bits of the RTL, a bit changes in 9.6% of cycles.
Of the bits clocked in an average cycle, 6,025 of 7,177 do not load.

.. list-table:: Clock gates of release 1.0, share of ``clk`` cycles open
   :header-rows: 1

   * - Gate
     - Open
   * - ``g_lane[0..3].u_lane.u_clock_gate``
     - 54.1% each
   * - ``u_table_writer.u_page_gate``
     - 28.2%

The SRAMs draw 4.47 mW, 0.27 to 0.62 mW for each reorder macro according to
its lane's traffic. Every reorder buffer read reaches a commit (1,098 reads
for 1,098 fields), every page buffer read reaches the output, and no SRAM is
enabled without an access. The only wasted accesses are the descriptor's 8
writes of the last save, which the flush makes obsolete. Raising SRAM enables
only for used accesses therefore has nothing to gain.

Decision
--------

The banks that load in under 7% of cycles and draw 0.7 mW or more get clock
gates of their own: the prefetch FIFO slots, the layout words, the reorder
buffers' capture and head registers, the skid entries and the register file's
three groups. Together they draw 21.7 mW of register power at release 1.0,
and the clock tree below them draws part of the 17.64 mW. The prefetch FIFO
heads, the lane state and the record input register load too often to gain.
The record skid slots (1.29 mW) were left for later, because their next-value
logic shifts beats between slots and a gate on each needs that logic split.
The plan is in the specification, section Clock gates.

Not measured here: glitch power, which the activity from a simulation without
delays leaves out, and any other run or corner.
