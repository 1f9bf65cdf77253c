Record input fix
================

Release 2.0 listed a hang that no run checked: with beats outside a segment,
which the interface allows, a reorder buffer could fill while such a beat
waited at the record input, and no split could fire outside a segment. The
review of the plan for the fix (design review, C1 to C4) found the cause
wider: every restore replaced the lanes' decode state with the words saved
before those beats, so a field that ended among them was written twice. This
record covers the specification, the protocol model, the bench and the review
of the fix. Stepping C is run record 32 and the derivative run record 33.

Fix
---

A restore no longer writes a lane's decode state, and a split fires whenever
no save or restore is in progress (specification, sections Splits and Segment
save and restore). Both remove logic. The review of the fix (F1 to F6) found
that a split decided in the cycle after room returned met the issued beat at
the lane and emitted nothing, though ``SPLITS`` counted it, so a beat issued
in the cycle before now holds the split back. The RTL carries all three
behind ``RECORD_FIX``, with ``ID[1]`` set. Stepping A's synthesized netlist
did not change by a byte with the parameter off, and its final DEF is still
md5 ``da34965e``.

Protocol model
--------------

``make model`` checks the protocol model with the new rules, and ``make
model-erratum`` checks that copies with the old rules fail (model README).

.. list-table::
   :header-rows: 1

   * - Model
     - Rules
     - States
     - Result
   * - ``commit_protocol``
     - split and restore of the fix
     - 3,695,808 (112 s)
     - no error, both liveness properties, all 7 covers
   * - ``hang`` copy
     - old split rule
     - 174,134
     - deadlock, as expected
   * - ``duplicate`` copy
     - old restore, restricted input
     - 208,075
     - field committed twice, as expected
   * - ``loss`` copy
     - old restore
     - 234
     - open field dropped by a restore, as expected

The old-rule copies also showed two cases that the erratum now lists: a UART
candidate rejected after the save that the restore brings back, and a field
opened after the save that is lost although the lane's mark is set.

Bench
-----

The ``segments`` run gained four records: the hang, the stale restore of the
review's case, segments started without a save before them, and the older
record outside a segment that now expects a piece. ``DUT_RECORD_FIX`` selects
each level's expectations (``tb/README.rst``). A progress watchdog fails a
record in which a beat waits 2,000 cycles with no flush in progress.

Compiled with ``DUT_RECORD_FIX=1`` against designs without the fix, the exact
checks failed at both lane counts, stepping A's RTL and the derivative's with
``RECORD_FIX`` off, through the watchdog and the pieces count:

.. code-block:: text

    test hang, clk period 7.2727 ns, 4 lanes, function of stepping C
    BENCH FAIL hang: full buffer behind a beat outside a segment, lane 3 open: record input hangs,
      beat 300 offered and not taken for 2023 cycles, STATUS 00000010 (no flush)
    test hang, clk period 7.2727 ns, 6 lanes, function of stepping C
    BENCH FAIL hang: full buffer behind a beat outside a segment, lane 4 open: record input hangs,
      beat 300 offered and not taken for 2022 cycles, STATUS 00000014 (no flush)
    BENCH FAIL outside: beats outside a segment, lane 4 restored under its held bound:
      SPLITS counts 1, 0 pieces committed
    [24619000] %Error: ptb_commit.sv:297: Assertion failed in ptb_tb.dut.u_commit.g_check[0]:
      commit: bound of lane 0 fell from 00000a90 to 000003e8
    BENCH FAIL stale: field saved open and ended outside the segment:
      word 0 is header 0000001600000084, expected header 0000001600000083

The stale-restore records stop first at the commit unit's own assertion that
no bound falls. With assertions compiled out, as on a netlist, the bench's
word compare fails them, as the last line shows.

On steppings A and B the records check the erratum as the specification
states it:

* The hang appears: beat 300 is held with ``STATUS`` 0x10 (0x14 in stepping
  B, with ``STALL_SEEN``) and ``SPLITS`` 0. A flush written then stays in
  progress for 4,000 cycles with no beat taken and no record end word.
* A core reset with the held beat offered again takes it outside a segment,
  and the lanes, which have not taken their set-up yet, give no rows for the
  rest of the record, which the model gives exactly.
* The recovery works: a core reset with the held beat dropped, set-up written
  again (the descriptor SRAM keeps the layouts), and the record sent again
  with every beat inside a segment. Sent again with the same flags, the
  record hangs again at beat 300, so the integration notes ask for every beat
  inside a segment.
* The stale restore writes the review's row again: lane 0, stamp 1,000, after
  younger rows, exact against the model of the erratum. The other lanes'
  rows had reached about 2,620 to 2,630 by then, not the review's 2,700.

The commit unit's assertions fire in those records on steppings A and B, as
the erratum makes a bound fall, so the bench turns assertions off for the
stale-restore and unsaved records there and on again at their end.

With the fix, every record is exact, or within the split invariants with
``SPLITS`` equal to the pieces, at four and six lanes. The twelve runs passed
at steppings A, B and C and on the derivative, and ``segments`` on 20 more
seeds at each.

Review of the fix
-----------------

The reviewer's random run of 400 records with beats outside segments and
``tbl_ready`` from 3% to 100% gave about 4,900 splits and no error of order,
repetition or loss on the fix, and hung the record input with the fix off.
In 43 records ``SPLITS`` read one more than the pieces, which F1 fixed. The
random run is not part of the bench.

Not run
-------

The recovery was tried with ``rst_n`` only. The state words that a save
writes are not checked with the fix, because nothing reads them back. Mutant
and coverage figures of the new bench are in run record 34.
