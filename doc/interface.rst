Asolo-PTB interface
===================

Asolo-PTB has three functional interfaces. The record input (``rec_``) and the
table output (``tbl_``) run on the core clock ``clk``. The register port
(``reg_``) runs on its own clock ``reg_clk``, which is asynchronous to ``clk``.
This page gives every port and register, and what you see at them, so that you
can build a model or a testbench from it alone. The behaviour of the units
behind the ports is in the specification. It covers the four-lane steppings
``asolo_ptb`` and ``asolo_ptb_b`` and the six-lane derivative ``asolo_ptb6``,
which has the same ports. ``LANES`` below is 4 in the steppings and 6 in the
derivative. The 150 MHz grade ``asolo_ptb_150`` has stepping C's ports,
registers and behaviour on a 6.6667 ns ``clk``, and wherever this page names
stepping C it names the grade as well.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 137.5 MHz (7.2727 ns); 150 MHz (6.6667 ns) in ``asolo_ptb_150``
   * - ``rst_n``
     - in
     - async
     - Core reset, active low, asserted asynchronously, released through a
       synchronizer
   * - ``rec_valid``
     - in
     - ``clk``
     - A beat is offered
   * - ``rec_ready``
     - out
     - ``clk``
     - The block accepts a beat at this edge; driven by a register
   * - ``rec_first``
     - in
     - ``clk``
     - The beat is the first of a segment
   * - ``rec_last``
     - in
     - ``clk``
     - The beat is the last of a segment
   * - ``rec_data[127:0]``
     - in
     - ``clk``
     - Eight samples of 16 channels; sample ``k`` (0 oldest) is
       ``rec_data[16k+15:16k]`` and channel ``c`` of it is bit ``16k+c``
   * - ``tbl_valid``
     - out
     - ``clk``
     - A table word is offered; driven by a register
   * - ``tbl_ready``
     - in
     - ``clk``
     - The receiver takes the word at this edge
   * - ``tbl_kind[1:0]``
     - out
     - ``clk``
     - Kind of the word (see Table output)
   * - ``tbl_data[63:0]``
     - out
     - ``clk``
     - Table word
   * - ``reg_clk``
     - in
     -
     - Register port clock, 50 MHz, asynchronous to ``clk``
   * - ``rst_reg_n``
     - in
     - async
     - Register port reset, active low
   * - ``reg_req``
     - in
     - ``reg_clk``
     - Request, four-phase level
   * - ``reg_we``
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read; held while ``reg_req`` is high
   * - ``reg_addr[9:0]``
     - in
     - ``reg_clk``
     - Word address; held while ``reg_req`` is high
   * - ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - Write data; held while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - ``reg_clk``
     - Acknowledge, four-phase level; driven by a register
   * - ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     -
     - Scan shift enable; 0 in functional operation
   * - ``test_mode``
     - in
     -
     - Test mode; 0 in functional operation. When 1, the reset
       synchronizers are bypassed
   * - ``scan_in[7:0]``
     - in
     -
     - Scan chain inputs; chains 0 to 6 are on ``clk``, chain 7 on ``reg_clk``
   * - ``scan_out[7:0]``
     - out
     -
     - Scan chain outputs

Every input and output of the record and table ports is registered at the east
edge of the block. No path runs from an input port to an output port.

Record input
------------

A beat is transferred at a rising edge of ``clk`` where ``rec_valid`` and
``rec_ready`` are both 1. ``rec_ready`` comes from a register and may fall while
``rec_valid`` is 1; the beat is then held by the sender. A beat that is offered
while ``rec_ready`` is 0 is not taken. ``rec_ready`` is 0 while ``rst_n`` is
asserted, while ``CTRL.ENABLE`` is 0, while a flush is in progress, and while
the block stalls (segment restore or a full reorder buffer).

Samples are numbered from the start of a record. The first beat of a record
carries samples 0 to 7, unless software has written ``STAMP``, and must have
``rec_first`` set, because the lanes take their set-up at that beat's
restore. A segment is a
run of beats from one with ``rec_first`` set to one with ``rec_last`` set; a
beat with both flags set is a segment of one beat. A beat without ``rec_first``
that follows a segment's last beat continues the record without a restore. A
beat with ``rec_first`` that follows a beat without ``rec_last`` starts a new
segment without a save. In stepping C and ``asolo_ptb6`` both decode as if
the beats were one segment, apart from the set-up that a restore takes and
the splits that its stall can bring. Steppings A and B can hang, repeat a
field or lose one with such beats (specification, section Record input
erratum).

Table output
------------

A word is transferred at a rising edge of ``clk`` where ``tbl_valid`` and
``tbl_ready`` are both 1. ``tbl_valid``, ``tbl_kind`` and ``tbl_data`` change
only after a transfer or while ``tbl_valid`` is 0. Each word is offered exactly
once, in the order below.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Kind
     - Word
     - ``tbl_data``
   * - 0
     - Row
     - A field: ``[63:32]`` start stamp, ``[31:0]`` payload (see Field format)
   * - 1
     - Page header
     - ``[63:32]`` start stamp of the page's first row, ``[31:16]`` page number
       within the record from 0, ``[15:9]`` 0, ``[8:0]`` rows in the page
       (1 to 256)
   * - 2
     - Index entry
     - ``[63:32]`` start stamp of the first row of a group of 64 rows,
       ``[31:0]`` its row number within the record from 0
   * - 3
     - Record end
     - ``[63:32]`` fields committed in the record (kept and dropped),
       ``[31:0]`` rows kept in the record

A page is drained as its header, then its rows in commit order, with an index
entry after the 64th, 128th, 192nd and 256th row of the page. A page that a
flush closes with fewer than 256 rows has index entries only after its full
groups of 64. A flush ends the record with one record end word, after the last
page. A flush that finds no row pending gives no page, only the record end
word.

Field format
------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Content
   * - ``[63:32]``
     - Start stamp: sample number of the event that opened the field
   * - ``[31]``
     - Split tail: this is the last piece of a field that was split
   * - ``[30:28]``
     - Lane number
   * - ``[27:24]``
     - Field index (descriptor number, 0 to 15)
   * - ``[23]``
     - Framing error
   * - ``[22]``
     - CRC error (also parity error in UART mode)
   * - ``[21]``
     - Continuation: more pieces of this field follow
   * - ``[20:0]``
     - Value, right-aligned; bits above the field length are 0. A field cut
       short holds the bits received so far, right-aligned

Rows appear in the order of their start stamps, compared as serial numbers (the
sign of the 32-bit difference). Equal stamps are ordered by lane number, lowest
first.

Register port
-------------

The register port uses a four-phase handshake. You set ``reg_we``, ``reg_addr``
and ``reg_wdata``, then raise ``reg_req``. The block performs the access in the
``clk`` domain and raises ``reg_ack``; for a read, ``reg_rdata`` is valid while
``reg_ack`` is 1. You then lower ``reg_req``, and the block lowers ``reg_ack``.
You may raise ``reg_req`` again at the first ``reg_clk`` edge after ``reg_ack``
is seen low. ``reg_we``, ``reg_addr`` and ``reg_wdata`` must be stable from the
edge where ``reg_req`` rises until ``reg_ack`` is high. An access takes about
three ``reg_clk`` cycles and three ``clk`` cycles each way. A descriptor
command also waits for a restore or save in progress, and set-up writes can be
held for a segment start (see Registers).

Reset behaviour of the handshake:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Outcome
   * - ``rst_reg_n`` asserted
     - ``reg_ack`` falls at once and stays 0 until ``rst_reg_n`` is released.
       The core side of the handshake is cleared to idle two or three ``clk``
       cycles later, synchronously, and held there until ``rst_reg_n`` has been
       released and seen in the ``clk`` domain. An access that the core side
       had already started completes in full inside the core; no access is
       ever performed in part. Its acknowledge is not shown. A write still
       held for a segment start (see Registers) is dropped unperformed.
   * - ``rst_n`` asserted
     - The core side is reset, however short the pulse. The register port
       side sees the reset at once: ``reg_ack`` falls at the next ``reg_clk``
       edge or stays 0, and no acknowledge is shown until that side has seen
       the reset end, three or four ``reg_clk`` cycles after the release. A
       request that is high during the core reset waits, and is performed
       after the reset ends, followed by ``reg_ack``. An access in progress
       when the reset asserted may be performed again after it; its earlier
       effect was cleared by the reset. A request whose acknowledge was
       already seen is never performed again, even if ``reg_req`` is still
       high when the reset ends. Every request is acknowledged once.
   * - First access after either reset
     - Performed normally. ``reg_req`` may rise at the first ``reg_clk`` edge
       after ``rst_reg_n`` is released. After ``rst_n`` the core performs it
       once the register port side has seen the reset end, three or four
       ``reg_clk`` cycles and two or three ``clk`` cycles after the release.

Registers
---------

Addresses are word addresses on ``reg_addr``. Addresses not listed read as 0 and
ignore writes. Every register is reset by ``rst_n``; the register port itself
holds none. Fields not listed read as 0.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 68

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - ``[31:8]`` 0x5054_42, the block. ``[7:4]`` lanes: 0 for four, 1 for
       more than four. ``[3:0]`` revision: 1 in steppings A and B, 3 where the record
       input fix is present (stepping C and ``asolo_ptb6``). Steppings A and B
       both read 0x5054_4201, stepping C and ``asolo_ptb_150`` 0x5054_4203
       and ``asolo_ptb6`` 0x5054_4213
   * - 0x001
     - ``CTRL``
     - RW
     - ``[0] ENABLE``: the record input accepts beats. Beats already taken
       are processed whatever its value. ``[1] FLUSH``: write 1
       to start a flush; reads 1 until the flush is complete. Writing 0 to
       ``FLUSH``, or 1 during a flush, has no effect
   * - 0x002
     - ``STATUS``
     - RO (bit 2 W1C in stepping B and ``asolo_ptb6``)
     - ``[0]`` flush in progress, ``[1]`` segment active (restored, and not yet
       saved or ended by a flush), ``[2]`` ``STALL_SEEN``: reads 0 in stepping
       A. In stepping B and ``asolo_ptb6`` it is set by a full reorder buffer
       and cleared by writing 1 (see Stepping B),
       ``[3]`` restore or save in progress, ``[4]`` table output holds words
       not yet taken
   * - 0x003
     - ``STAMP``
     - RW
     - Stamp of sample 0 of the next beat to be accepted. A write sets it.
       Each beat keeps the stamp it was given when it was taken, so the beats
       taken after a write count on from the written value, whatever beats
       are still held. Use it in test only, because moving it backwards
       breaks the ordering. Move it forward only, by less than 2^31, unless a
       flush follows the write before the next beat
   * - 0x004
     - ``SPLITS``
     - RW
     - Count of field splits since reset (wraps); any write clears it. In
       stepping C and ``asolo_ptb6`` every split emits one piece, so the count
       equals the pieces committed. Steppings A and B may also count a split
       that emits no piece (specification, section Record input erratum)
   * - 0x005
     - ``ROWS``
     - RO
     - Rows kept in the current record, 0 from its record end word on
   * - 0x006
     - ``FILTER``
     - RW
     - ``[0] DEFAULT_KEEP``: action for a field that no predicate matches
       (reset 1)
   * - 0x008 + i
     - ``LANE_CFG[i]``
     - RW
     - Lane ``i`` (0 to ``LANES`` - 1): ``[1:0] MODE`` (0 off, 1 UART,
       2 SPI, 3 I2C), ``[5:2] DATA_CH``, ``[9:6] CLOCK_CH``, ``[13:10] SELECT_CH``, ``[14]
       DATA_INV``, ``[15] CLOCK_INV``, ``[16] SELECT_INV``, ``[20:17]
       CHAR_BITS`` (UART character length less one, 4 to 15), ``[22:21]
       PARITY`` (0 none, 1 even, 2 odd, 3 none)
   * - 0x010 + i
     - ``LANE_BIT[i]``
     - RW
     - ``[15:0]`` UART bit period in samples, at least 8
   * - 0x020 + 4p
     - ``PRED_CTRL[p]``
     - RW
     - Predicate ``p`` (0 to 7): ``[0] ENABLE``, ``[1] KEEP`` (action when it
       matches: 1 keep, 0 drop), ``[2] RANGE`` (0 masked value, 1 range),
       ``[8:3] LANES`` (bit ``i`` selects lane ``i``, so bits 4 and 5
       select nothing at four lanes), ``[31:16] FIELDS`` (bit
       ``f`` selects field index ``f``)
   * - 0x021 + 4p
     - ``PRED_A[p]``
     - RW
     - ``[20:0]`` mask (masked value) or lower bound (range)
   * - 0x022 + 4p
     - ``PRED_B[p]``
     - RW
     - ``[20:0]`` value (masked value) or upper bound (range)
   * - 0x040
     - ``DESC_ADDR``
     - RW
     - ``[7:0]`` descriptor SRAM word address
   * - 0x041
     - ``DESC_WLO``
     - RW
     - Write data ``[31:0]``
   * - 0x042
     - ``DESC_WHI``
     - RW
     - Write data ``[63:32]``
   * - 0x043
     - ``DESC_CMD``
     - WO, reads 0
     - Write ``[0]`` = 1 to write ``DESC_WHI:DESC_WLO`` to the word at
       ``DESC_ADDR``, 0 to read it into ``DESC_RLO`` and ``DESC_RHI``. The
       acknowledge comes after the SRAM access
   * - 0x044
     - ``DESC_RLO``
     - RO
     - Read data ``[31:0]``
   * - 0x045
     - ``DESC_RHI``
     - RO
     - Read data ``[63:32]``

Lane configuration takes effect at the start of the next segment: the lanes and
the channel selection copy ``LANE_CFG`` and ``LANE_BIT``, and the restore reads
the layouts, when the restore for a beat with ``rec_first`` set begins. That is
within four cycles of the beat's acceptance, or later by up to four cycles a
lane (16 at four lanes, 24 at six) when the save of the segment before is still
running. It is later still while a beat taken before it has not been issued,
because that beat waits for reorder-buffer room or for its own restore: that
beat is decoded with the set-up before and must be issued, and saved if it ends
its segment, first. A write to ``LANE_CFG`` or ``LANE_BIT``, or a descriptor
write (``DESC_CMD`` = 1), is held, unperformed and unacknowledged, until the
restores of every beat with ``rec_first`` that was taken before the write
reached the core have begun. Beats with ``rec_first`` taken later do not hold
it. So a segment decodes with the set-up and layouts that stood when its first
beat was taken: a write whose acknowledge was seen before the beat was taken
applies to it, and one requested after the beat was taken does not. Held writes
wait as long as those restores are delayed by the beats ahead of them. No other
access, and no descriptor read, waits for a segment start. Write lane
configuration between segments.

Predicates and ``FILTER`` are used as they stand at the cycle in which a field
is judged. Write them while no field is flowing; a write during traffic applies
from some field on, and which field is not specified.

Descriptor SRAM
---------------

The descriptor SRAM holds 256 words of 64 bits. Lane ``i`` owns words ``8i`` to
``8i+7``: words ``8i`` to ``8i+3`` hold its frame layout (descriptor ``4w+k`` in
bits ``[16k+15:16k]`` of word ``8i+w``), words ``8i+4`` and ``8i+5`` its saved
decode state, and words ``8i+6`` and ``8i+7`` are free. The lanes use words 0
to 31 at four lanes and 0 to 47 at six, and the words above them, up to 255,
are free for software. The saved state has no format that software may rely
on.

Software and the lanes' save and restore meet on the SRAM's one port:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Software access while a restore or save is in progress
     - The access waits until the restore or save is complete, then is
       performed. ``reg_ack`` comes after it.
   * - Restore or save due while a software access is in progress
     - The software access completes first (one cycle); the restore or save
       follows.
   * - Software writes a lane's layout words during a segment
     - The lane keeps the layout it copied at the segment's start; the new
       layout applies from the next segment.
   * - Software writes a lane's state words
     - The next save overwrites them. In steppings A and B a restore uses them
       only if the lane's state is marked saved; stepping C and ``asolo_ptb6``
       never restore them (see Segment save and restore in the
       specification).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - What it does alone
   * - ``rst_n``
     - Resets every register on ``clk``: the record input (``rec_ready`` 0),
       the lanes, reorder buffer pointers, the commit unit, the filter, the
       table writer (``tbl_valid`` 0), the register file and the core side of
       the register handshake. Clears every lane's saved-state mark, and every
       lane starts the first segment after it idle. SRAM contents are kept.
       The register port side of the handshake is cleared as the table above
       says.
   * - ``rst_reg_n``
     - Resets the register port side of the handshake (``reg_ack`` 0). Clears
       the core side of the handshake as above. Changes no register, field or
       table word.

Scan
----

In test mode (``test_mode`` = 1) the reset synchronizers pass the reset ports
straight through. With ``scan_en`` = 1 every register shifts from ``scan_in`` to
``scan_out`` of its chain on the rising edge of its clock. Chains 0 to 6 hold
the ``clk`` registers and chain 7 the ``reg_clk`` registers; their lengths are
in the integration notes.

Stepping B
----------

Stepping B changes two things that software sees. Everything else is as in
stepping A. The six-lane derivative has both changes as well.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Stepping B
   * - ``STATUS[2]``, ``STALL_SEEN``
     - Set to 1 at the second clock edge after any cycle in which the record
       input holds a beat back because a lane's reorder buffer has no room for
       it, whether the beat is inside the block or offered at the port while
       ``rec_ready`` is 0 for that reason (the stall is registered first).
       It stays 1 until software writes ``STATUS`` with bit 2 set, which
       clears it. Writing 0 to bit 2 leaves it as it is, and the other bits of
       ``STATUS`` ignore writes. When a clearing write and a new stall meet in
       one cycle, the flag stays 1, so no stall goes unseen. ``rst_n`` clears
       it. A stall on the table output sets it only once it has filled a
       reorder buffer and that buffer holds the record input back.
   * - Error-flagged fields
     - A field whose framing error or CRC error flag is set is kept and
       written to the table, whatever the predicates and
       ``FILTER.DEFAULT_KEEP`` decide. It counts in ``ROWS`` like any kept
       field.

Stepping C
----------

Stepping C has stepping B's two changes and fixes the record input erratum of
steppings A and B. Everything else is as in stepping B. The six-lane
derivative has the fix as well.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Stepping C
   * - ``ID``
     - 0x5054_4203
   * - Beats outside a segment
     - Decoded as if they were part of the segment before. A full reorder
       buffer behind such a beat is relieved by a split, as inside a segment
   * - Restore
     - Takes the layout and the lane set-up, and keeps every lane's decode
       state and open field. The state words that a save wrote are not read
       back into the lanes
   * - ``SPLITS``
     - Equals the pieces committed, because every split emits one

Six-lane derivative
-------------------

``asolo_ptb6`` has the ports, pins, clocks, resets, modes and scan ports of the
four-lane block, and ``ID`` reads 0x5054_4213. Software sees these differences
from the four-lane steppings:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - ``asolo_ptb6``
   * - ``LANE_CFG[i]``, ``LANE_BIT[i]``
     - Lanes 0 to 5, at 0x008 to 0x00D and 0x010 to 0x015
   * - ``PRED_CTRL[p].LANES``
     - Bits 4 and 5 select lanes 4 and 5
   * - Descriptor SRAM
     - Lanes 4 and 5 own words 32 to 39 and 40 to 47, and words 48 to 255 are
       free for software
   * - Row lane number, ``[30:28]``
     - 0 to 5
   * - ``STATUS[2]``, ``STALL_SEEN``, and error-flagged fields
     - As in stepping B (section Stepping B)
   * - Beats outside a segment, ``SPLITS``
     - As in stepping C (section Stepping C)
