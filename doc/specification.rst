Asolo-PTB specification
=======================

Asolo-PTB decodes serial buses from oscilloscope records that have already been
captured, and writes a table of the decoded fields. The memory controller
streams a record in as 128-bit beats of eight samples of 16 logic channels.
Every decoder lane sees every beat. Each lane frames the fields of one bus and
writes them, stamped with their start sample, into its own reorder buffer. The
commit unit merges the buffers into start-stamp order, the filter keeps or drops
each field, and the table writer drains rows, page headers and index entries to
the memory controller. Software configures the block through a 32-bit register
port on its own clock.

The block is one flat level in IHP SG13G2 and runs at 137.5 MHz. The two
released steppings, ``asolo_ptb`` (stepping A) and ``asolo_ptb_b`` (stepping
B), have four lanes and 11 SRAM macros. The derivative ``asolo_ptb6`` has six
lanes and 15 macros (section Six-lane derivative). The speed grade
``asolo_ptb_150`` runs the four-lane block at 150 MHz (section 150 MHz speed
grade). The ports and registers are in the interface description; this page
gives the behaviour behind them, the pipeline, the floorplan and the
clocking.

Normal operation
----------------

You configure each lane (``LANE_CFG``, ``LANE_BIT``), write each lane's frame
layout into its descriptor words, set the predicates, and set ``CTRL.ENABLE``.
The memory controller then streams the record as one or more segments. At the
first beat of a segment every lane restores its frame layout and its saved
decode state from the descriptor SRAM. After the last beat of a segment every
lane saves its decode state. Steppings A and B take the decode state back
from the saved words at the next restore. Stepping C and ``asolo_ptb6`` keep
it in the lanes over the restore, and the saved words only show software what
the save wrote (section Segment save and restore). The memory controller may
interleave other work between segments.

At the end of the record you write ``CTRL.FLUSH``. The flush ends every pending
field, marks every lane's saved state as idle, drains the reorder buffers, the
commit unit, the filter and the page buffers, emits the record end word and
restarts the sample count at 0 (or at the value last written to ``STAMP``). The
next record may start after ``CTRL.FLUSH`` reads 0.

One beat enters a cycle while no stall applies. Fields commit at up to one a
cycle.

Sizes and parameters
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Lanes (``LANES``)
     - 4 in both steppings, 6 in ``asolo_ptb6`` (see Lane count)
   * - Samples a beat, channels
     - 8, 16
   * - Reorder buffer
     - 256 fields of 64 bits a lane (two 256x32 two-port macros)
   * - Commit prefetch FIFO
     - 8 fields a lane
   * - Page buffers
     - two of 256 rows of 64 bits
   * - Field descriptors
     - 16 a lane, 16 bits each
   * - Stamp
     - 32 bits, serial-number comparison
   * - Age limit of a pending field
     - 2^30 samples

Lane count
----------

The RTL takes ``LANES`` from 4 to 6 and was first synthesized at six lanes. For
the released steppings the rule was to come nearest the planned 31,000 cells.
The trial synthesis of release 1.0 gave 61,687 cells at six lanes, 53,528 at
five and 45,126 at four, so both steppings have four lanes and 11 SRAMs. The
derivative ``asolo_ptb6`` is built at six lanes, with 15 SRAMs, and its size is
set on its own (section Six-lane derivative). The commit rate of one field a
cycle does not depend on the lane count. The run records give the counts by
unit.

Planned size
------------

The requirements estimate about 31,000 cells at six lanes, from unit estimates
that come to 24,600 at four. The planned size of the four-lane steppings is the
frozen RTL's synthesis at four lanes, 43,318 cells (715,276 um2). The table
compares them by unit. Neither figure counts the port, repair, clock, reset and
hold buffers or the spare cells that the layout adds. The six-lane derivative
has a size setting of its own, 62,000 cells (section Six-lane derivative).

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Unit
     - Estimate, four lanes
     - Frozen RTL
     - Where the difference lies
   * - Lanes (four)
     - 10,800
     - 17,693
     - The cached frame layout, 256 registers a lane, and the decode state
       that is saved and restored
   * - Reorder buffers (four)
     - 2,000
     - 1,095
     - Capture registers only, with the storage in the macros
   * - Commit unit
     - 3,300
     - 10,474
     - The prefetch FIFOs (2,048 registers) and their read multiplexers, which
       the estimate left out
   * - Record input
     - 2,300
     - 3,797
     - The skid buffer and the channel selection for each lane
   * - Register port
     - 1,600
     - 4,466
     - The predicate, lane and page registers held on ``clk``
   * - Table writer
     - 1,400
     - 3,391
     - The four-word output skid buffer of 66 bits, and the header and index
       words
   * - Filter
     - 2,800
     - 1,406
     - The eight predicates, each a 21-bit masked compare or range check,
       came out smaller than estimated
   * - Descriptor
     - 400
     - 984
     - The save, restore and flush sequencer, its 64-bit data registers and the
       write multiplexer over the lanes
   * - Top and reset synchronizers
     - 0
     - 12
     -
   * - Total
     - 24,600
     - 43,318
     -

Lanes
-----

Each lane sees three channels of the beat, chosen by ``LANE_CFG``: data, clock
and select. ``DATA_INV``, ``CLOCK_INV`` and ``SELECT_INV`` invert them before
decoding. Before the first sample after ``rst_n`` or a flush, each line of a
lane counts as high after inversion. Across a restore, the lane goes on from
the last sample it saw. A lane finds at most one bit a beat, so every bus must
give at least eight samples between two bits. The lane decodes one of three
bus modes.

UART (``MODE`` = 1)
   The data channel idles high. A falling edge (a high sample followed by a low
   one) opens a candidate character at the low sample. The lane checks the line
   half a bit later (``LANE_BIT`` / 2 samples, rounded down, after the edge). A
   high line rejects the candidate, and the lane looks for the next falling
   edge from the sample after that check (the edge's low sample may be the
   first sample looked at). Otherwise the character's bits are sampled
   every ``LANE_BIT`` samples after that check: ``CHAR_BITS`` + 1 data bits,
   least significant first on the wire, then a parity bit when ``PARITY`` is 1
   or 2, then the stop bit. A low stop bit sets the framing error flag, and a
   parity mismatch sets the CRC error flag, of the character's last field.
   The lane looks for the next falling edge the same way from the sample
   after the stop bit's sampling point.

SPI (``MODE`` = 2)
   A frame lasts while the select channel is low. Each rising edge of the clock
   channel (a low sample followed by a high one) while select is low gives one
   bit, the data channel's value at the high sample. The frame opens at the
   first low sample of select and ends at the first high one. Select must stay
   high for at least eight samples between frames.

I2C (``MODE`` = 3)
   The clock channel is SCL, the data channel SDA. A START (SDA falls while
   SCL is high) opens a frame; a STOP (SDA rises while SCL is high) ends it; a
   repeated START ends the frame and opens a new one at the same sample. A
   START or STOP needs SCL high at both samples of the SDA edge. Each
   SCL pulse inside a frame that ends with SCL falling gives one bit, the value
   of SDA at the pulse's first high sample. The bit is taken at the falling
   edge (the first low sample), so the SCL pulse that precedes a STOP or a
   repeated START gives no bit. Acknowledge bits are ordinary bits: describe
   them in the frame layout.

A lane with ``MODE`` = 0 emits nothing and never holds the commit unit back.

Frame layout
~~~~~~~~~~~~

A frame's bits are cut into fields by the lane's 16 field descriptors:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - ``[4:0]``
     - Field length in bits, 1 to 21; 0 acts as 1 and values above 21 act as 21
   * - ``[5]``
     - MSB first: the first bit received is the value's most significant bit.
       Otherwise the first bit received is bit 0
   * - ``[6]``
     - CRC check: the field holds a CRC-8 of the frame's earlier bits
   * - ``[7]``
     - Last: after this field the layout continues at the descriptor in
       ``[11:8]``
   * - ``[11:8]``
     - Loop target, used when ``[7]`` is set
   * - ``[15:12]``
     - Reserved, 0

A frame starts at descriptor 0. After descriptor ``d`` the next field uses
descriptor ``d`` + 1, or the loop target where ``d`` has the last flag, and 0
after 15. In UART mode each character is one frame.

The CRC is CRC-8 with polynomial x^8 + x^2 + x + 1, initial value 0, fed with
every bit of the frame in received order except the bits of CRC check fields:
``crc = {crc[6:0], 1'b0} ^ ((bit ^ crc[7]) ? 8'h07 : 8'h00)``. A CRC check
field's value, assembled as its descriptor says, must equal the CRC register as
it stood at the field's first bit; otherwise its CRC error flag is set. The CRC
register restarts at 0 after each CRC check field and at each frame start.

Fields
~~~~~~

The first field of a frame opens at the frame's start event: the falling edge
in UART mode, the first low sample of select in SPI mode, the START in I2C
mode. Every later field opens at its first bit, at the sample where that bit
is taken (the high sample of an SPI clock edge, the UART sampling point, the
falling edge of SCL). The field's start stamp is the sample number where it
opened.

A field ends, and is emitted, when its last bit is received, with one
exception: in UART mode the field that holds the last data bit ends at the
stop bit, so that it carries the parity and stop results. A frame that ends
while a field is open emits that field with the bits received so far, and sets
its framing error flag if it has fewer bits than its length. A frame that ends
before any bit emits its first field with no bits and the framing error flag.
A rejected UART candidate emits nothing, unless it was split (see Splits), in
which case it emits a closing piece with no value and the framing error flag.

A lane ends a field that has been open for 2^30 samples or more when it
processes a beat (the beat's first stamp less the field's start stamp), with
the framing error flag set, and returns to searching for a frame start. The
rest of that beat is ignored by the lane. This keeps
every live stamp within 2^31 samples of the others.

A beat may hold more than one frame event, such as a STOP and the next START
or a short SPI select pulse, and the lane handles them in sample order. A lane
emits at most one field a beat. Traffic that would end two fields in one beat
(a STOP that ends an open field followed by a whole empty frame, for example)
breaks the spacing rules above; the lane then emits the first field and drops
the second.

Bound
~~~~~

Each lane reports a bound to the commit unit every cycle, with the number of
fields it has written (16 bits, wrapping). The bound is the oldest sample that
can still become the start stamp of a field from this lane:

- the start stamp of the open field (a UART candidate counts as an open field);
- otherwise the stamp of the next sample the lane will process.

The detection latency of every mode is therefore zero samples. A lane's bound
never falls within a record. After a flush has ended a lane's open field and
the lane has written its last field, the lane reports its bound as final: the
commit unit then treats it, while its buffer is empty, as unable to hold
anything back, until the next record starts.

Commit
------

The commit unit keeps a prefetch FIFO for each lane, filled from the lane's
reorder buffer on credits. In each cycle it forms a key for each lane: the
stamp of the FIFO's head if the FIFO is not empty; otherwise the lane's last
reported bound. A lane whose FIFO is empty is blocking when the number of
fields it has delivered to the FIFO differs from the write count that came
with its bound (a field is in flight), and is transparent when its bound is
final or its ``MODE`` is 0. The unit picks the oldest key among the lanes that
are not transparent, ties going to the lower lane. If that lane's FIFO holds
the key, and no lane is blocking, the head is committed and popped. Otherwise
nothing commits in that cycle.

The decision reads only registers beside it: the heads, the bounds with their
counts, and the table writer's ``accept``. One stamp comparison for each pair of
lanes (six at four lanes, fifteen at six) runs in parallel.

The decision has no pipeline stage to give, so it must keep a margin: at least
5% of the period (0.364 ns) of setup slack at the slow corner on its paths
from the commit unit's registers back into them, both at placement with ideal
clocks and estimated wires and on the final layout with its clock tree and
extraction. ``make decision_report`` reads both.

Splits
~~~~~~

A full reorder buffer stalls the record input. The input counts as stalled by
a full buffer while a beat inside it waits for room, and while a beat is offered
at the port and ``rec_ready`` is 0 for want of room alone, so a stall that
begins while no beat is held counts too. When the input has been stalled
by a full buffer for 16 consecutive cycles, no restore or save is in progress,
and the oldest key belongs to a lane whose FIFO is empty and whose bound is an
open field's start, that lane splits the field. It emits
a piece carrying the value received so far, under the field's start stamp,
with the continuation flag set. The piece carries no error flags. The open
field keeps its bits, its value and its framing state, and its start stamp
becomes the stamp of the next sample
the lane will process. When the field later ends, it is emitted with the split
tail flag set and with its whole value. Every stored field is older than the
next sample, so the order holds. Each split counts in ``SPLITS``.

A restore or save is in progress, for this rule, while the sequencer is not
idle, and from the issue of a beat with ``rec_last`` set until the sequencer
starts its save. A split decided in the cycle in which a restore starts, or in
the cycle in which the last restore word is presented, reaches the lane with
that restore's set-up or after its last word. A split therefore also fires
between segments, while a beat outside a segment waits for room. Because a
restore never replaces a lane's decode state (section Segment save and
restore), the state that a split has moved on is kept.

The stall count lags the issue of a beat by two registers, so a split can be
decided in the cycle after room appeared and a beat was issued. The split
then reaches the lane together with that beat, which takes priority, and
emits nothing. In stepping C and ``asolo_ptb6`` a beat issued in the cycle
before holds the split back, so every split emits exactly one piece and
``SPLITS`` equals the pieces committed, kept or dropped by the filter.

Steppings A and B split only while a segment is active, that is from the end
of its restore to its last beat. There, a full buffer behind a beat outside a
segment hangs the record input (section Record input erratum).

A lane's open field is split when the other lanes together end more fields
during it than the reorder buffers and pipelines hold. For one fast lane
beside one slow lane, a field of the slow lane lasting ``T`` samples beside a
fast lane that ends one field every ``F`` samples is split when ``T / F``
exceeds about 270 (256 in the buffer, 8 in the prefetch FIFO and the fields in
the pipeline), and then about once every further 256 fast fields.

Filter
------

Eight predicates judge each committed field. Predicate ``p`` matches a field
when ``PRED_CTRL[p].ENABLE`` is 1, the lane bit and the field index bit of the
field are set in ``LANES`` and ``FIELDS``, and its value test holds: for a
masked value, ``(value & PRED_A) == (PRED_B & PRED_A)``; for a range,
``PRED_A <= value <= PRED_B`` (unsigned). A piece with the continuation flag
set passes every value test, because its value is only partial; the split
tail then carries the whole value and is judged on it. The field is kept or
dropped by the action of the lowest-numbered predicate that matches, or by
``FILTER.DEFAULT_KEEP`` when none matches.

The pass decision drives the page write and the row count in the same cycle.
Stepping A keeps at least 0.5 ns of setup slack on that path, for stepping B.
``make reserve_report`` measures the worst setup slack from the filter's
registers to the page buffers' inputs, to the row count and to anything else
at the slow corner on the extracted wires, and fails under 0.5 ns.

In stepping B and in ``asolo_ptb6`` a field whose framing error flag or CRC
error flag is set is kept whatever the predicates decide: the pass decision is
the stepping A decision OR either error flag of the same field. The bypass term
sits on the decision itself, so it drives the page write, the row count and the
page buffer's clock gate in the same cycle, as the decision does. The
derivative has the term in its RTL and needs no setup reserve for it.

Table writer
------------

Kept fields fill two page buffers in turn. A page is closed when it holds 256
rows or when a flush closes it. A closed page drains as the table output says
(header, rows, an index entry after every 64 rows), while the other page
fills. If both pages are closed, the commit unit stops until a page is free. A
full page of 256 rows drains as 261 words at one word a cycle.

Segment save and restore
------------------------

Each lane has a saved-state mark, cleared by ``rst_n`` and by a flush, and set
when a save of that lane completes. When the record input accepts a beat with
``rec_first`` set, it holds the beat and restores every lane: it reads the
lane's four layout words and, if the mark is set, its two state words. The
lane takes its layout and its ``LANE_CFG`` and ``LANE_BIT`` set-up. It keeps
its decode state, its open field and its bound as they are, whatever the mark
and the state words say, because the lanes' registers already hold the state
that the last beat and the last split left. A restore therefore never
replaces state that a lane advanced after its save, and the state words only
show software what the last save wrote. This holds in stepping C and
``asolo_ptb6``. The restore reads one word a
cycle, at most six a lane, which is 24 words at four lanes and 36 at six. It
holds the record input for at most 48 cycles at four lanes and 72 at six,
counted from the beat's acceptance or from the end of the restore or save that
it waits for, a bound that the testbench holds in normal traffic. A full
reorder buffer never holds back the restore of a beat at the head of the
record input. A beat with ``rec_first`` taken behind a beat that waits for
room is restored once that beat is issued, because the lanes hold one copy of
the set-up, which the beat ahead still needs. Writes to ``LANE_CFG`` and
``LANE_BIT`` and descriptor writes that arrive meanwhile wait for the restore
to begin (interface, section Registers), so the segment still takes the
set-up that stood at its first beat's acceptance.

After the lanes have processed a beat with ``rec_last`` set, every lane writes
its two state words, and its mark is set. A lane keeps its decode state and
its bound after the save, so its bound never falls between segments. The
save takes two writes a lane (8 at four lanes, 12 at six), and the record
input issues no beat to the lanes until it is complete.

Beats between segments are decoded as any other beat, with the set-up that
the last restore took. Until the first restore after ``rst_n`` every lane is
off, so beats taken before it are counted but not decoded. A beat without
``rec_first`` that follows a segment's last beat continues the record without
a restore, and the lanes go on from their state. A beat with ``rec_first``
that follows a beat without ``rec_last`` starts a segment with no save before
it: the restore runs as above, and every lane goes on from its state, so no
field is lost, repeated or reordered. In both cases the rows are those of the
same samples sent as one segment, apart from pieces of splits and set-up
written between segments.

Record input erratum
~~~~~~~~~~~~~~~~~~~~

Steppings A and B restore each lane's decode state as the saved words say: a
lane whose mark is set takes its two state words, and a lane whose mark is
clear starts the segment idle. With beats outside a segment, or with a beat
with ``rec_first`` that follows a beat without ``rec_last``, this goes wrong
in three ways. The integration notes give the cases to avoid and the
recovery.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Fault
     - What happens in steppings A and B
   * - Hang
     - A reorder buffer fills while a beat outside a segment waits at the
       record input, and the oldest key is another lane's open field. No split
       may fire outside a segment, so the commit unit waits on that field,
       the buffer never drains and the input never takes the beat. A flush
       does not end the hang, because it first processes the beats already
       accepted. Only ``rst_n`` does.
   * - Stale restore
     - A field that is open at a save and ends among later beats outside the
       segment is committed under its start stamp. The next restore gives the
       lane its saved words again, with the field open, so the field is
       emitted a second time, with its old stamp and with bits of the new
       segment in its value, after rows younger than it. A UART candidate
       that was rejected after the save comes back the same way, and can
       commit after another lane's row at its stamp. A field that a lane
       opened after its save is lost with no row, whether its mark is set
       (the saved words replace it) or clear (the lane starts idle).
   * - Empty split
     - A lane holds its bound over the restore, until its first beat. If the
       restored state has no open field and the stall splits that lane under
       the held bound, the split counts in ``SPLITS`` and emits no piece. A
       split that reaches a lane together with a beat, in the cycle after
       the stall ended, also counts and emits nothing. This one can happen
       inside a segment too.

The fault appears only with such beats. A record whose beats all lie inside
segments, each segment from a beat with ``rec_first`` to one with
``rec_last``, decodes as specified in both steppings.

Flush and record start
----------------------

Writing ``CTRL.FLUSH`` = 1 stops the record input at once. Beats already
accepted, including one that ``rec_ready`` still lets in as the flush begins,
are processed first, whatever ``CTRL.ENABLE`` is, with any restore or save they
need, and a split can still fire while they wait. A segment left open by the memory controller
then ends without a save. Every lane then ends its open field (with the
framing error flag, or a closing piece for a split UART candidate, or nothing
for an unsplit one), clears its saved-state mark and reports a final bound.
The reorder buffers, the commit unit and the filter drain, the table writer
closes its filling page, drains it and emits the record end word. The sample
count then restarts at ``STAMP``'s written value (0 after reset), the bounds
restart, and ``CTRL.FLUSH`` reads 0.

Throughput
----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Goal
     - Definition
   * - ``beat_rate_pct``
     - 100
     - 100 times the beats accepted, divided by the cycles from the first beat
       accepted after a segment's own restore to that segment's last beat, for
       the longest segment of the workload run, with no reorder buffer full and
       the table output always ready. Cycles are counted inclusively.
   * - ``commit_burst_pct``
     - 100
     - 100 times 128 divided by the cycles from the first to the 128th of 128
       consecutive commits, taken from a page boundary with every lane holding
       at least 32 committable fields and the table output always ready.
   * - ``commit_sustained_pct``
     - recorded
     - The same over at least 768 commits; the page drain bounds it at 256/261
       (98.1%).

RTL freeze and outline
----------------------

The RTL is frozen at commit ``cac53a1``, the last change to ``rtl/``. From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test, and a run record in ``runs/`` that gives it. The outline was derived at
the freeze from the final standard-cell area of the frozen RTL, spares included
and fill left out, at 52% utilization as the floorplan defines it, and stays
fixed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Final standard-cell area at the freeze
     - 977,737 um2 (run record 12)
   * - Macro footprints, 11 macros
     - 1,049,675 um2
   * - Core, 977,737 / 0.52 + 1,049,675
     - 2089.44 x 1402.38 um (2.930 mm2)
   * - Die width
     - 2109.60 um
   * - Die height
     - 1425.06 um
   * - Die area
     - 3.006 mm2
   * - Aspect ratio of the die
     - 1.48:1, long east-west

The six-lane derivative has an RTL freeze of its own. Its RTL is frozen at
commit ``2624f95``, the last change to ``rtl/``, and its outline was derived at
the freeze (commit ``87e20ef``) by the same rule:

* The cell area is the final standard-cell area of the frozen RTL, spares
  included and fill left out, at 52% utilization.
* The core height stays 1697.22 um, because the tile rows, the channel and the
  south band that make it up are designed figures.
* The width follows from the area, and the core must lie between 1.4:1 and
  1.6:1.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Six lanes
   * - Final standard-cell area of the first full pass, spares included
       (run record 26)
     - 1,372,666 um2
   * - Macro footprints, 12 x 702.83 x 136.97 and 3 x 784.48 x 118.78 um
     - 1,434,741 um2
   * - Core area, 1,372,666 / 0.52 + 1,434,741
     - 4.074 mm2
   * - Core height, tile rows 1270.08 + channel 98.28 + south band 328.86
     - 1697.22 um
   * - Core width, 4.074 mm2 / 1697.22 um, on the site grid
     - 2400.96 um
   * - Core aspect ratio
     - 1.41:1
   * - Die, core plus 10.08 um east and west and 11.34 um north and south
     - 2421.12 x 1719.90 um
   * - Die area, the derivative's die-area goal
     - 4.164 mm2 (goal at most 4,164,100 um2)

The floorplan check holds the frozen core, and on the final layout of run
record 27 the cells took 1,377,385 um2, 52.2% of the free core. Its die-area
goal of at most 4,164,100 um2 stands in the derivative's limits, and
sign-off read 4,164,084 um2.

Stepping B
----------

Stepping B is a metal-only respin of stepping A. Both steppings ship. It carries
two changes, which the interface description gives as software sees them:

* A field with its framing error or CRC error flag set passes the filter
  whatever the predicates say (section Filter).
* ``STATUS[2]`` (``STALL_SEEN``) records that a full reorder buffer held the
  record input back. The record input's registered stall flag, which is high
  in each cycle after one in which a beat waits for a lane's reorder buffer,
  sets it. Software clears it by writing 1, and a set in the same cycle wins.

Each change is made by a script on stepping A's routed database that
reconnects placed spare cells only. No instance is added or moved, and every
layer below Metal1, contacts included, is the same as in stepping A's GDS.

The RTL holds both changes behind parameters: ``ERROR_PASS`` of ``ptb_filter``
and ``STALL_FLAG`` of ``ptb_reg_port``. The four-lane top ``asolo_ptb`` has both
off. The stepping B RTL is the same RTL with the patch in ``eco/``, which renames
the top ``asolo_ptb_b`` and turns both on. The change is proved equivalent to
that RTL and signed off at the same limits as stepping A.

Stepping C
----------

Stepping C, ``asolo_ptb_c``, is a metal-only respin of stepping B that fixes
the record input erratum. It keeps both of stepping B's changes and adds the
fix, which software sees as the rules above: a split may fire between
segments, a restore keeps every lane's decode state, and every split emits
one piece. ``ID`` reads 0x5054_4203, so software can tell it from steppings
A and B, which read 0x5054_4201.

The RTL holds the fix behind the parameter ``RECORD_FIX`` of ``ptb_lane``,
``ptb_descriptor``, ``ptb_record_in`` and ``ptb_reg_port``, off in
``asolo_ptb`` and ``asolo_ptb_b``. In ``ptb_descriptor`` it drops the segment
term of the split rule. In ``ptb_lane`` it drops the branch that writes the
decode state from the restore words. In ``ptb_record_in`` it holds the split
count back in the cycle after an issue, and in ``ptb_reg_port`` it sets
``ID[1]``. The first two remove logic, so on stepping B's routed database the
change holds the removed terms at their constant values through placed spare
tie cells. The count and ``ID[1]`` take one spare gate each. The stepping C RTL is stepping B's with the
patch in ``eco/stepping_c/``, which renames the top ``asolo_ptb_c`` and turns
``RECORD_FIX`` on. The change is proved equivalent to that RTL and signed off
at the same limits as stepping B.

Six-lane derivative
-------------------

``asolo_ptb6`` is the four-lane top with ``LANES`` = 6, both of stepping B's
changes on (``ERROR_PASS`` = 1, ``STALL_FLAG`` = 1) and the record input fix
(``RECORD_FIX`` = 1, section Stepping C). It has one stepping and no metal
change. Its ports, pin order and edges, clocks, resets, modes and scan ports
are those of the four-lane block, and ``ID`` reads 0x5054_4213. The
interface description, section Six-lane derivative, lists what software sees
differently: the registers of lanes 4 and 5, the ``LANES`` bits of the
predicates, the descriptor words of lanes 4 and 5, stepping B's two
changes and the record input fix.

The commit rate is one field a cycle, as at four lanes (section Commit). On the
derivative's first placement the worst paths were a reorder macro's read data into its capture
registers and a lane's emission register, at +0.380 ns at the slow corner, and
the commit decision had more slack than these (run record 25). The throughput
goals are the four-lane block's.

Size
~~~~

The size setting is 62,000 cells, twice the requirements' six-lane estimate of
31,000. Sign-off holds the layout to 1.5 times the setting, 93,000 cells. The
first synthesis at six lanes gave 50,305 cells and 899,819 um2, with 10,962
registers (run record 24). The trial synthesis of release 1.0 had given 61,687
cells at six lanes, before release 1.1's clock gates removed the load
multiplexers of the gated banks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Six lanes, cells
     - Six lanes, um2
     - Four lanes, cells
   * - Lanes (all)
     - 23,627
     - 359,999
     - 15,652
   * - Reorder buffers (all)
     - 1,682
     - 52,990
     - 1,093
   * - Commit unit
     - 10,100
     - 232,729
     - 6,282
   * - Record input
     - 4,713
     - 72,984
     - 3,781
   * - Register port
     - 4,852
     - 85,710
     - 4,448
   * - Table writer
     - 2,740
     - 58,832
     - 2,759
   * - Filter
     - 1,392
     - 16,852
     - 1,421
   * - Descriptor
     - 1,187
     - 19,471
     - 981
   * - Top and reset synchronizers
     - 12
     - 254
     - 12
   * - Total
     - 50,305
     - 899,819
     - 36,429

The four-lane column is release 1.1's RTL synthesized the same way. From four
to six lanes the lanes grow by 1.50 and the commit unit by 1.61, because its
prefetch FIFOs grow with the lane count and its decision compares every pair
of heads.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the four-lane plan, with the reorder macros along the west
edge, the south band of the descriptor and page buffers, and the logic in the
corridors, the channel and the spine. A third tile row holds lanes 4 and 5,
and the channel above the south band is narrower. The floorplan and clocking
document, section Six-lane derivative, gives the figures and their derivation.

The plan put the commit unit at the corridor mouths, between the reorder
buffers' heads. The placer puts it in the channel and the south band instead,
about 700 um from the middle corridor's mouth (run record 25). This departs
from the plan, and its review is answered in the design review, section Review
of the derivative's floorplan (X1 to X6). Holding the FIFOs at their own
corridors or mouths by region made global routing worse in every form tried,
so they stay where the placer puts them (design review H1, run record 29).

Files and build
~~~~~~~~~~~~~~~

The derivative is built from ``rtl/files6.f``. Its design description is
``designs/asolo_ptb6.json``, and its sign-off configuration
``signoff/asolo_ptb6.toml`` reads ``signoff/asolo_ptb6.limits.toml``. Together
they give the four-lane levels' clocks, modes, port budgets, layers, IR limit
and throughput goals, and no power goal. The layout flow reads
``flow/settings_asolo_ptb6.tcl`` after the common settings.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``make DESIGN=asolo_ptb6 gds``
     - The derivative's layout to GDS, in ``build/asolo_ptb6/``
   * - ``make signoff-6``
     - The project's layout checks on the derivative's final layout, then the
       sign-off command with ``signoff/asolo_ptb6.toml``, then its hand-off
       views and their checks
   * - ``make handoff-6``, ``make handoff_check-6``
     - The derivative's hand-off views in ``build/asolo_ptb6/handoff/``, after
       its sign-off run, and their four checks (integration notes, section
       Six-lane derivative)
   * - ``make signoff``
     - Steppings A, B and C and the derivative, each to its own verdict

150 MHz speed grade
-------------------

``asolo_ptb_150`` is the four-lane block with its core clock at 150 MHz
(6.6667 ns) instead of 137.5 MHz, so a record streams at 1.2 G samples a
second. It is a level of its own, not a metal change. Its top sets
``LANES`` = 4 and ``ERROR_PASS``, ``STALL_FLAG`` and ``RECORD_FIX`` to 1, so
its function is stepping C's, written in the RTL, and ``ID`` reads
0x5054_4203 as in stepping C. Synthesis gave 36,072 cells (run record 35).

Only the core clock changes. The other clocks, uncertainties, modes, ports,
pin order and positions, port budgets, clock limits, spares, IR limit and
layers are the four-lane block's, on stepping A's frozen outline of
2109.60 x 1425.06 um. Utilization may rise above 52% only by the cells that
the grade needs, and the figure is reported. Power on the workload at the
typical corner must stay within 52.5 mW. Release 2.1's 42.47 mW scaled to
150 MHz is 46.33 mW, so the grade's changes may add 6.17 mW together, and
each states its own. ``constraints/func_150.sdc`` sets ``core_period`` to
6.6667 ns before it reads ``constraints/func.sdc``, and the maximum delays of
the reset ports and of the ``clk`` to ``reg_clk`` crossing follow it. Build
the grade with ``DESIGN=asolo_ptb_150`` on any layout target. Its flow's
late stages read the constraints again once the extraction is in, as
sign-off does, while the released levels keep their flow and their final
DEFs.

Every path with less than 0.606 ns of setup slack at 7.2727 ns fails at
6.6667 ns unless it changes, and the SRAM reads limit the period. The
two-port macro's clock-to-output at the slow corner, a 0.107 ns edge and
10 fF is 5.32 ns, 5.59 ns with the 5% late derate. On the trial layout the
worst read had its capture register 314 um from the macro's pins, and the
two clock paths parted at the root's first level, so the derates acted on
about 2.4 ns of each. The reads therefore get a clock structure of their own
(floorplan and clocking document, section 150 MHz speed grade). Capture
registers lie within 40 um of the macro pin that drives them, and a branch
buffer at each reorder macro drives its read clock pin and its capture gate
copies, so that the two clock paths part below it. The clock report's
0.2 ns rule becomes each macro kind's designed relation with its tolerance.
A reorder macro's read clock pin comes 0.10 ns before the mean of its
capture registers, within 0.10 ns, which is what the delay cells ahead of the
pin leave, and every other SRAM clock pin stays within 0.2 ns of its capture
registers. That capture lead is bounded twice: the lead plus the other
``clk`` sinks' spread stays within 0.6 ns, and the latest capture register
within 3.0 ns of insertion.

The trial laid release 2.1's RTL out at 6.6667 ns with the released flow
(run record 35), and no class failed at any stage. The grade's own layout,
with the read clock structure, is in the third column (run records 37 and
38). Both are the flow's setup slack at the slow corner on its extraction
(``make path_classes``).

.. list-table::
   :header-rows: 1
   :widths: 26 44 15 15

   * - Path class
     - Budget at 6.6667 ns
     - Trial (ns)
     - Grade (ns)
   * - Two-port reorder macro read
     - 6.6667 - 0.22 uncertainty - 0.33 scan-flop setup - 5.59 derated
       clock-to-output = 0.53 ns for wire, output load, clock difference
       and OCV on the clock paths that macro and register do not share
     - +0.132
     - +0.505
   * - One-port macro read
     - About 0.64 ns for the same
     - +0.314
     - +0.398
   * - Two-port, one-port macro inputs
     - The cycle less 0.22 ns and the macro's setup of 0.31 to 0.97 ns
     - +1.888, +0.915
     - +2.290, +1.332
   * - Commit decision, placed and final
     - At least 5% of the period, 0.333 ns
     - +0.787, +1.013
     - +0.813, +1.037
   * - Lane decode state
     - One cycle with no register in the loop (release 1.1's layout
       scales to about -0.02 ns, synthesis estimated +0.02 ns)
     - +0.694
     - +0.623
   * - Beat to the lanes
     - One cycle, register to register
     - +1.772
     - +1.830
   * - Record inputs, table and record outputs
     - 3.3 ns outside leaves 3.15 ns inside
     - +1.661, +1.965
     - +1.505, +1.992
   * - ``tbl_ready``
     - 3.15 ns through the load enable of the 70 output registers
     - +0.617
     - +0.592
   * - ``clk`` to ``reg_clk``, back
     - 6.6667 ns, 20 ns
     - +4.641, +10.733
     - +4.635, +10.766

Sign-off gave the grade +0.393 ns of setup and +0.058 ns of hold, 44.46 mW on
the workload at the typical corner, and SIGNOFF PASS (run record 38).

``tbl_ready`` stays on the output registers' load enable, because a
registered ready would take a word twice or lose one. Every RTL change for
the grade must sit behind a parameter that is off in the released levels,
and must keep one beat a cycle, commits at up to one a cycle and the
one-cycle commit decision. None has been needed, as no class fails on the
trial's placed report.
