Asolo-PTB units
===============

This page gives the units of the RTL, the signals between them and their cycle
timing. Every unit runs on ``clk`` unless stated, and every unit output listed
here comes from a register unless it is marked *comb*. Vectors that carry one
entry a lane are packed with lane 0 in the low bits. ``LANES`` is 4 in the
steppings and 6 in the derivative ``asolo_ptb6`` (the RTL takes 4 to 6).

Hierarchy
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Contents
   * - ``asolo_ptb``, ``asolo_ptb6``
     - Top: reset synchronizers, the units, scan ports. The two tops differ
       only in their parameters (``LANES``, ``ERROR_PASS``, ``STALL_FLAG``),
       which they pass down, and stepping B's top ``asolo_ptb_b`` is
       ``asolo_ptb`` renamed with both flags on
   * - ``ptb_record_in``
     - Port registers and skid buffer, sample count, channel selection, beat
       issue, stall count
   * - ``ptb_lane`` (one a lane)
     - Bit recovery, framing, CRC, field emission, bound, lane clock gate,
       one clock gate for each layout word
   * - ``ptb_rob`` (one a lane)
     - Two ``ptb_sram_2p_256x32``, write pointer, read controller on credits,
       capture and transport registers, each behind its own clock gate
   * - ``ptb_commit``
     - Prefetch FIFOs with one clock gate a slot, decision, output register
   * - ``ptb_filter``
     - Eight predicates in two stages, and with ``ERROR_PASS`` the bypass for
       error-flagged fields
   * - ``ptb_table_writer``
     - Two ``ptb_sram_1p_256x64`` page buffers behind one ``ptb_clock_gate``,
       drain sequencer, output skid buffer with one clock gate an entry, and
       port registers
   * - ``ptb_descriptor``
     - One ``ptb_sram_1p_256x64``, arbiter, restore, save and flush sequencer,
       saved-state marks
   * - ``ptb_reg_port``
     - Register port front-end on ``reg_clk``, handshake crossing, register
       file on ``clk`` behind three clock gates, and with ``STALL_FLAG`` the
       ``STALL_SEEN`` flag
   * - ``ptb_sram_2p_256x32``, ``ptb_sram_1p_256x64``
     - SRAM wrappers; BIST inputs tied off, ``A_DLY`` and ``B_DLY`` tied to 1,
       bit masks all ones
   * - ``ptb_clock_gate``
     - ``sg13g2_slgcp_1``; ports ``clk``, ``enable``, ``test_enable``,
       ``gated_clk``
   * - ``ptb_sync``
     - Synchronizer of ``STAGES`` (2 or 3) stages; ports ``clk``, ``rst_n``,
       ``d``, ``q``
   * - ``ptb_reset_sync``
     - Reset synchronizer with test bypass; ports ``clk``, ``rst_async_n``,
       ``test_mode``, ``rst_n``

Resets inside the units are asynchronous, active low, and come from the top's
reset synchronizers (``core_rst_n`` on ``clk``, ``reg_rst_n`` on ``reg_clk``).
Every unit with a clock gate takes ``scan_en`` for the gate's test enable.
The specification, section Clock gates, lists the gates and their enables.
Registers on data paths that need no reset (SRAM capture, transport, FIFO
storage) have none.

SRAM wrappers
-------------

``ptb_sram_2p_256x32``: ``clk_a``, ``write_a``, ``addr_a[7:0]``,
``wdata_a[31:0]`` (write port) and ``clk_b``, ``read_b``, ``addr_b[7:0]``,
``rdata_b[31:0]`` (read port). A read returns data after the next rising edge
of ``clk_b``; ``rdata_b`` holds until the next read.

``ptb_sram_1p_256x64``: ``clk``, ``enable``, ``write``, ``addr[7:0]``,
``wdata[63:0]``, ``rdata[63:0]``. A read (``enable`` and not ``write``) returns
data after the next edge.

Every ``rdata`` goes straight into a register of the instantiating unit, with
no logic between.

Record input to lanes
---------------------

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Signal
     - From
     - Meaning
   * - ``beat_valid``
     - record_in
     - A beat is presented to every lane this cycle
   * - ``beat_first``, ``beat_last``
     - record_in
     - The beat's segment flags
   * - ``beat_stamp[31:0]``
     - record_in
     - Stamp of the beat's sample 0
   * - ``lane_bits[LANES*24-1:0]``
     - record_in
     - For each lane ``{select[7:0], clock[7:0], data[7:0]}``, sample ``k``
       in bit ``k``, before inversion

``ptb_record_in`` accepts no beat while ``stop`` (from the sequencer) is 1 or
``enable`` is 0. It issues a beat when its head beat is valid,
``hold`` is 0 and ``room`` is 1, whatever ``enable`` is. A head beat with ``rec_first`` set is not
issued until the sequencer has restored the lanes: ``ptb_record_in`` raises
``seg_start_req`` (held) and waits for the one-cycle ``seg_start_ack``; it
copies the channel selects of ``lane_cfg`` when ``config_capture`` pulses.
``stall_full`` is 1 while a beat is waiting and ``room`` is 0, or a beat is
offered at the port that ``rec_ready`` shut for want of room alone
(``room_refused``), and ``stall_16`` is 1 once ``stall_full`` has lasted 16
cycles, and with ``RECORD_FIX`` on not in the cycle after a beat is issued.
Each held beat carries its own stamp. ``port_stamp`` is the stamp of the
beat in the port register, or of the next beat to be taken when that register
is empty, and ``stamp_next`` is the stamp of the next beat to be taken at the
port. ``stamp_load`` (with ``stamp_value``) sets the stamp of the next beat
taken, and the beats already held keep theirs. ``record_restart`` loads the
value last set by ``stamp_load`` (0 after reset). ``segment_starts`` counts
the held beats with ``rec_first`` that have not yet seen ``config_capture``.
``issued_last`` pulses when a beat with ``rec_last`` is issued.
``idle`` is 1 when no beat is held anywhere in the unit and ``stop`` has shut
the port, so no beat can arrive.

Lane
----

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Signal
     - Dir
     - Meaning
   * - ``beat_*``, ``bits[23:0]``
     - in
     - The beat, as above, this lane's 24 bits
   * - ``cfg[31:0]``, ``bit_period[15:0]``, ``config_capture``
     - in
     - ``LANE_CFG`` and ``LANE_BIT`` as written; copied when
       ``config_capture`` pulses, one cycle after the sequencer starts a
       restore
   * - ``restore_valid``, ``restore_lane[2:0]``, ``restore_word[2:0]``,
       ``restore_data[63:0]``
     - in
     - Restore bus: words 0 to 3 are the layout, 4 and 5 the state. State
       words come only when the saved-state mark is set. With ``RECORD_FIX``
       off, word 0 puts the lane's state to idle and words 4 and 5 load it;
       with it on, the bus loads the layout alone
   * - ``save_state[127:0]``
     - out
     - The lane's decode state, stable while no beat is presented; word 4 is
       ``[63:0]``, word 5 ``[127:64]``
   * - ``flush``
     - in
     - One-cycle pulse: end the open field, then report a final bound
   * - ``split``
     - in
     - One-cycle pulse: split the open field
   * - ``record_restart``, ``restart_stamp[31:0]``
     - in
     - One-cycle pulse: clear the final bound and set the lane's position
       (the stamp of the next sample it will process) to ``restart_stamp``,
       which is ``ptb_record_in``'s ``stamp_next``. The position is 0 after
       reset
   * - ``field_valid``, ``field_data[63:0]``
     - out
     - A field to the lane's reorder buffer, at most one a cycle
   * - ``bound_stamp[31:0]``, ``bound_open``, ``bound_final``,
       ``write_count[15:0]``
     - out
     - The bound, whether it is an open field's start, whether it is final,
       and the fields written up to and including this cycle's
       ``field_valid``. All four change together
   * - ``scan_en``
     - in
     - Test enable of the lane clock gate

A lane whose active ``MODE`` is 0 reports a final bound and emits nothing. A
lane accepts a beat every cycle. ``field_valid`` for a beat comes at most
three cycles after ``beat_valid``.

Reorder buffer
--------------

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Signal
     - Dir
     - Meaning
   * - ``field_valid``, ``field_data[63:0]``
     - in
     - From the lane; written at the write pointer. Low word macro holds
       ``[31:0]``, high word macro ``[63:32]``
   * - ``room``
     - out
     - At least 16 entries are free
   * - ``empty``
     - out
     - No entry stored and none in the read pipeline
   * - ``pop``
     - in
     - One-cycle credit from the commit unit
   * - ``head_valid``, ``head_data[63:0]``
     - out
     - A field for the prefetch FIFO, from the transport register

The read controller starts with 8 credits, one a prefetch FIFO entry, and
spends one for each read. It never reads an entry in the cycle in which it is
written.

Commit
------

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Signal
     - Dir
     - Meaning
   * - ``push_valid[LANES-1:0]``, ``push_data[LANES*64-1:0]``
     - in
     - From each reorder buffer's transport register
   * - ``pop[LANES-1:0]``
     - out
     - Credits back to the reorder buffers
   * - ``bound_stamp``, ``bound_open``, ``bound_final``, ``write_count``
     - in
     - Each lane's report, packed a lane
   * - ``out_valid``, ``out_data[63:0]``
     - out
     - The committed field
   * - ``out_ready``
     - in
     - The table writer's ``accept``; a field is committed only when it is 1
   * - ``wait_open[LANES-1:0]``
     - out
     - The oldest key is this lane's open-field bound and its FIFO is empty
   * - ``empty``
     - out
     - Every FIFO is empty and the output register holds nothing
   * - ``record_restart``
     - in
     - Restarts the bound checks for a new record

Filter and table writer
-----------------------

``ptb_filter`` takes ``in_valid`` and ``in_data`` from the commit unit and the
predicate registers, computes the eight matches into a register (stage 1),
and in stage 2 gives ``row_valid``, ``row_data[63:0]`` from registers and
``pass`` (*comb*, the priority decision). With ``ERROR_PASS`` set, ``pass`` is
the decision OR ``row_data[23]`` (framing error) OR ``row_data[22]`` (CRC
error). ``pass`` drives the page write and the row count of
``ptb_table_writer`` in the same cycle. The filter never stalls.

``ptb_table_writer`` raises ``accept`` while it can take every field that may
still arrive: the field in the filter's register, the one in the commit
output register, and the commits of the cycle in which ``accept`` falls and of
the next, because the commit unit registers ``accept`` before it decides. So
``accept`` must guarantee room for four more fields. ``flush_req`` (pulse)
closes the filling page once ``row_valid`` has been 0 for the filter's
pipeline depth, and ``flush_done`` pulses after the record end word has been
taken. ``rows[31:0]`` counts kept rows in the record, ``committed[31:0]``
every field it was given. ``pending`` is 1 while a word is held. ``scan_en``
goes to the page buffer clock gate.

Descriptor and sequencer
------------------------

``ptb_descriptor`` owns the descriptor SRAM, the saved-state marks and the
sequencer for restore, save and flush.

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Signal
     - Dir
     - Meaning
   * - ``seg_start_req``, ``seg_start_ack``
     - in, out
     - Restore handshake with ``ptb_record_in``
   * - ``issued_last``
     - in
     - From ``ptb_record_in``; the save starts after the lanes have processed
       that beat (fixed delay of the lane pipeline)
   * - ``hold``, ``stop``
     - out
     - ``hold`` stops beat issue (restore, save, or a flush once the record
       input is idle); ``stop`` stops beat acceptance during a flush
   * - ``restore_*``
     - out
     - Restore bus to every lane
   * - ``save_state[LANES*128-1:0]``
     - in
     - From the lanes
   * - ``lane_flush``, ``record_restart``
     - out
     - Pulses to the lanes, and ``record_restart`` also to record_in and
       commit
   * - ``split[LANES-1:0]``
     - out
     - ``wait_open & {LANES{stall_16}}`` while no restore or save is in
       progress, and with ``RECORD_FIX`` off only while a segment is active,
       one pulse, then at least 16 cycles before the next
   * - ``flush_start``, ``flush_busy``
     - in, out
     - From and to the register file
   * - ``tw_flush_req``, ``tw_flush_done``
     - out, in
     - To and from the table writer
   * - ``drained``
     - in
     - record_in idle, every ``rob.empty``, ``commit.empty``, every lane's
       ``bound_final``
   * - ``sw_req``, ``sw_we``, ``sw_addr[7:0]``, ``sw_wdata[63:0]``,
       ``sw_ack``, ``sw_rdata[63:0]``
     - in, out
     - Software access from the register file; ``sw_req`` held until the
       one-cycle ``sw_ack``
   * - ``segment_active``, ``busy``
     - out
     - For ``STATUS``

Flush sequence: raise ``stop``, which holds ``rec_ready`` at 0 while the beats
already accepted still issue (with any restore or save they need), wait for
``ptb_record_in`` to be idle and the lane pipeline to empty, raise ``hold``,
pulse ``lane_flush``, clear every mark, wait
for the lane pipeline and the reorder buffer write (a lane raises
``bound_final`` in the cycle of its last ``field_valid``, one cycle before its
reorder buffer shows the field) and then for ``drained``, pulse ``tw_flush_req``, wait for ``tw_flush_done``, pulse
``record_restart``, release ``hold``, clear ``flush_busy``.

Register file
-------------

``ptb_reg_port`` holds every register of the interface description on
``clk`` and gives them to the units as ``ctrl_enable``, ``lane_cfg[LANES*32]``,
``lane_bit[LANES*16]``, ``pred_ctrl[8*32]``, ``pred_a[8*21]``,
``pred_b[8*21]``, ``default_keep``, ``flush_start`` (pulse), ``stamp_load``
and ``stamp_value``. It counts ``split`` pulses into ``SPLITS`` and reads
``stamp_next``, ``rows``, ``flush_busy``, ``segment_active``, ``busy`` and
``tbl_pending`` for its read-only registers. With ``STALL_FLAG`` set it also
reads ``stall_full`` from ``ptb_record_in``, which sets ``STALL_SEEN``. A write
of 1 to ``STATUS[2]`` clears the flag, and a stall in the same cycle wins.
Without ``STALL_FLAG`` the flag reads 0.

The register port side sees the core reset through ``u_core_reset_sync``, a
three-stage chain on ``reg_clk`` that the core reset clears at once, so
``core_up`` is 0 from the reset's assertion until three ``reg_clk`` edges after
its release and ``reg_ack`` shows no acknowledge meanwhile. ``answered_q``
marks a request whose acknowledge was shown, while ``reg_req`` stays high. The
core side takes a request only once it sees ``core_up`` (``core_up_seen``) and
while the mark, synchronized into ``clk`` and held until the request falls
(``answered_hold``), is 0, so a core reset never takes an acknowledged request
again. When it takes a request, the core copies ``segment_starts``, less one if
``config_capture`` is 1 in that cycle, into ``starts_ahead``, which counts down
at each later ``config_capture``. Writes to ``LANE_CFG`` and ``LANE_BIT`` and
descriptor writes wait in the access state, unperformed, while
``starts_ahead`` is not 0 (``setup_hold``), and are dropped there if the
register port is reset. A descriptor command left running by a register port reset finishes
alone, and the next access waits for ``sw_req`` to fall.
