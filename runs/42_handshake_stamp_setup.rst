Short core resets, two STAMP writes and held set-up writes
=========================================================

The port repairs of run record 41 left three faults at the ports on every
level. A core reset shorter than about a ``reg_clk`` period showed an
acknowledge left in the synchronizer and let the core perform the acknowledged
request again, so the next request got the wrong acknowledge. A second
``STAMP`` write lost the first for the beats taken between them. Lane set-up
writes and descriptor commands waited through every full-buffer stall, restore
and save, so a receiver that held ``tbl_ready`` low also held the register
port for hundreds of cycles. The RTL, the documents and the bench were
mended, and every level was laid out again: steppings A, B and C (B and C as
metal-only changes on the new stepping A), the derivative and the 150 MHz
grade.

Causes and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Fault
     - Cause
     - Mend
   * - Short core reset
     - The register port side sampled ``rst_n`` as data on ``reg_clk``, so a
       reset between two edges passed unseen there, the acknowledge raised
       just before it still crossed and was shown, and the core took the
       still-high request again before the answered mark reached it
     - The core reset clears a three-stage chain on ``reg_clk`` at once
       (``core_up``), which holds ``reg_ack`` low until three edges after the
       release, when the acknowledge synchronizer holds only values sampled
       after the reset. The answered mark is taken from ``reg_ack`` itself,
       read data no longer depends on ``core_up``, and the core takes no
       request until it sees ``core_up`` and holds the mark until the request
       falls (``answered_hold``)
   * - Two ``STAMP`` writes
     - One ``restart_value`` and one count of beats ahead served every write
     - Each held beat carries its own stamp from the port register on, and a
       write sets only the stamp of the next beat taken
   * - Held set-up writes
     - ``setup_hold`` held every ``LANE_CFG``, ``LANE_BIT`` and ``DESC_CMD``
       write while the input stalled for room or a restore or save ran, and
       for two cycles after
     - The hold applies only while a taken beat with ``rec_first`` has not
       begun its restore (``segment_pending``), and not to descriptor reads

The interface description now states, once, which writes wait and until
when, and no longer asks for ``rst_n`` to last two ``reg_clk`` cycles during
register traffic. The integration notes lost the same sentence.

The bench gained ``resetshort`` (in ``resets``), ``stamptwice`` (in
``backpressure``) and ``setupwait`` (in ``segments``), written from the rules
(testbench README, section Record input, flush, reset and STAMP checks). On
the RTL of run record 41 sign-off's bench failed exactly those three runs at
every level, and each check run alone failed first with:

.. code-block:: text

   PRED_A[0] read, rst_n 42.3 ns after the request for 0.45 clk cycles, phase 0/4: reg_ack high at reg_clk edge 2 after the release
   word 781 is row 0000180400000000, expected row 00005bad00000000
   acknowledged after 828 reg_clk cycles, bound 9

A copy of ``resetshort`` that counted instead of stopping saw a wrong ``ID``
in 29 of 208 timings (42 of 260 at 150 MHz) on that RTL. With the mended RTL
the twelve runs pass on all five levels. ``setupwait``'s longest acknowledge
is 6 ``reg_clk`` cycles in the stall and 9 with segments streaming at four
lanes (bound 16), where the earlier RTL took up to 18.

Layout
------

Every level was synthesized and laid out again. Four faults of the flow showed,
and each was mended before the layouts below.

* **Scan chain end.** The first sign-off of stepping A failed
  ``crossings``: ``stage 1 of 2 (u_reg_port.u_core_reset_sync.stage1_q) must
  feed one flip-flop of its own clock and nothing else, and feeds
  scan_out[7]``. The new chain's first stage takes a constant and is cleared
  by the core's reset, so scan stitching did not count it as a first stage and
  ended the ``reg_clk`` chain on it. Stitching now also counts a register whose
  reset comes from a register of the other domain (87 first stages, 84 before),
  and the crossings list the chain and the new synchronizer into ``clk``. The
  check then passed 16 of 16.
* **Late reorder macro on stepping A.** The clock report failed on the first
  layout: ``macro pin g_lane[3].u_rob.u_low.u_macro/A_CLK is +0.226 ns from
  its capture registers, outside +0.000 +- 0.200 ns``. Stepping A now takes
  the derivative's repair on the routed database, which puts delay cells in
  front of the capture gate copies of a macro whose capture registers clock
  more than 0.1 ns before it (14 cells). Every macro is then within
  0.087 ns of its designed gap.
* **Repair rounds that lose setup.** The routed repair's third round buffered a
  select for slew and left stepping A at -0.369 ns on the flow's guarded
  figures (from +0.334 ns) and the grade at -0.074 ns (from +0.279 ns), and
  the flow kept it on both. Like the derivative, both now take such a round
  back. The grade's case is the table writer's ``word_kind`` select into
  ``tbl_data``, whose repair buffers chain through seven ``load_slew`` cells.
* **Write clock pins on the grade.** With the round taken back, the grade's
  clock report failed: ``g_lane[0].u_rob.u_low.u_macro/A_CLK is -0.214 ns
  from its capture registers``, and after a first mend the same on lane 2 at
  -0.230 ns. The write pins were 0.112 and 0.069 ns before their read pins,
  which hang on their designed branches, and only a late write pin used to
  join the read pin's net. Every write pin of a macro with a designed read
  branch now joins it. The clock report then passed, and the grade's flow
  setup fell from +0.274 to +0.088 ns on the same ``word_kind`` path, which
  sign-off reads at +0.132 ns.

Stepping A's and the derivative's final layouts did not change with the last
mend, line for line (``c443f435`` and ``673a7b04``).

Sign-off
--------

Each level was then signed off with its figures recorded, ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` with ``SIGNOFF_LEVELS`` set to ``a b c``,
``6`` and ``150`` in three runs side by side. Every project check passed on
every level, and the sign-off command gave:

.. code-block:: text

   SIGNOFF PASS asolo_ptb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS asolo_ptb_b: 30 passed; not applicable: rebuilt, levels, faults, record
   base layers: every one of 10 layers below Metal1 matches
   SIGNOFF PASS asolo_ptb_c: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS asolo_ptb6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS asolo_ptb_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Power (mW)
     - Cell area (um2)
   * - Stepping A, run record 41
     - +0.596
     - +0.073
     - 41.79
     - 1,008,670
   * - Stepping A, now
     - +0.753
     - +0.059
     - 41.65
     - 1,007,779
   * - Stepping B, now
     - +0.743
     - +0.059
     - 41.65
     - 1,007,779
   * - Stepping C, now
     - +0.743
     - +0.059
     - 41.65
     - 1,007,779
   * - Derivative, run record 41
     - +0.142
     - +0.086
     - 51.20
     - 1,354,410
   * - Derivative, now
     - +0.647
     - +0.069
     - 52.90
     - 1,352,584
   * - Grade, run record 41
     - +0.197
     - +0.061
     - 43.88
     - 998,276
   * - Grade, now
     - +0.132
     - +0.060
     - 44.62
     - 1,013,426

The derivative's power rose by 1.70 mW with the layout; its limits carry no
power goal. The other project figures are in the README's status table:
every level's clock report, spare check, floorplan check, reset, scan-enable,
reserve and decision reports passed, and the hand-off views of every level
were written and their four checks passed.

Release bars
------------

From clean clones of commit ``9b12bde`` with empty build folders and an empty
``HOME``, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on the level
shares ``a 150``, ``6``, ``b`` and ``c`` side by side, beside ``.ci/run``
(which passed in 1,992 s). Every level gave SIGNOFF PASS with every project
check and all four hand-off view checks, and every final DEF equals the
recorded one (stepping A ``c443f435``, B ``faf563bc``, C ``0c19c6c5``, the
derivative ``673a7b04``, the grade ``b813fa26``). Mutants were caught at 93%
on every level (95% of the control mutants at six lanes, 100% elsewhere).

.. code-block:: text

   make signoff: level a passed in 3249 s
   make signoff: level 150 passed in 1754 s
   make signoff: level 6 passed in 4692 s
   make signoff: level c passed in 3082 s
   make signoff: level b FAILED in 1697 s
   make signoff: level b passed in 2007 s

Stepping B's first run was killed by the out-of-memory killer in its sign-off
(a 9 GB sign-off process, with five runs on the machine), after every check
up to the mutants had passed. It was repeated in the same checkout, on the
stages it had already built, and passed.

What got worse, and what was not done
-------------------------------------

* **Derivative overflow.** The first global route overflows on 1,336 gcell
  edges, against 1,104 on the layout of run record 41, and the final route
  on 338. The growth is in the south tile row's lane gap, 297 tracks over
  (about 50 to 76 on earlier layouts), crossed by clock leaves, gate enables
  and the reset tree, besides the page buffers' west end (881 tracks) and the
  west edge (530). No cause in the changed RTL was found, and no trial was
  run. The detailed router ends clean. The same layout closes the
  derivative's read margin: the worst read keeps +0.640 ns
  (``make path_classes``), against +0.123 ns before and the +0.5 ns aim.
* **Data edges over the flow's limit.** With the third repair round taken
  back, stepping A keeps four data edges over the flow's own 0.75 ns limit
  (worst 1.273 ns, on a ``load_slew`` buffer driving one load with 0.80 ns of
  slack) and the grade two (1.208 ns). Sign-off's electrical check passes
  them against the cells' limits.
* **The grade's setup** is +0.132 ns at sign-off, down from +0.197 ns, on the
  ``word_kind`` select that the routed repair buffers in a chain.
* **Mutants.** The recorded runs of stepping A, stepping B and the grade
  found a new survivor, ``u_record_in.port_flags_data[127] stuck at 1``: no
  run decoded a bus on channel 15 where sample 7 mattered. The ``modes`` run
  now moves its lane sets down by three channels as well as by one lane, so a
  UART lane reads channel 15, and a copy of the RTL with that bit held at 1
  fails it (``lane set 0 moved by 1 lanes and 3 channels: word 2 is row
  0000002710000004, expected row 000000280000000f``). Sign-off's bench,
  coverage and mutation checks then caught 28 of 30 mutants on stepping A and
  the grade (93%), and stepping C's recorded run, which already had the
  check, the same. Stepping B's recorded run had 27 of 30 (90%), and its
  release-bar run 28 of 30.
* Correlation was not measured on these layouts, and ``make model`` was not
  run, because no protocol rule changed.
