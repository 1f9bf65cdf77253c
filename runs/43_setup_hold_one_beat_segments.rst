Held set-up writes with one-beat segments streaming
====================================================

The held set-up writes of run record 42 waited for every segment start that
the record input held, including those taken after the write reached the
core. With segments of one beat the skid always holds the next segment's first
beat behind the head, so ``segment_pending`` never fell while such a record
streamed, and a ``LANE_BIT`` write or a descriptor write was acknowledged only
after the record had ended. The RTL, the interface description and the bench
were mended, and every level was laid out again: steppings A, B and C (B and C
as metal-only changes on the new stepping A), the derivative and the 150 MHz
grade.

Cause and mend
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Cause
     - Mend
   * - ``setup_hold = setup_write && segment_pending`` was evaluated again in
       every cycle of the access state, and ``segment_pending`` was 1 while
       any held beat with ``rec_first`` had not seen ``config_capture``, so
       starts taken while the write waited held it too
     - The record input counts the held starts whose restore has not begun
       (``segment_starts``, 0 to 3). The core copies the count into
       ``starts_ahead`` when it takes a request, less one if a restore begins
       in that cycle, and counts it down at each ``config_capture``. A set-up
       write is held while ``starts_ahead`` is not 0

The interface description states once, in section Registers, which writes
wait and until when: until the restores of every beat with ``rec_first``
taken before the write reached the core have begun. The register port section
refers to it. The same paragraph now also says that a segment start's set-up
copy comes later still while a beat taken before it has not been issued,
because that beat waits for room or for its own restore.

Bench
-----

The bench gained ``setupstream``, last in the ``segments`` run (testbench
README, section Record input, flush, reset and STAMP checks). One record of
500 one-beat segments streams with lane 0 ending a one-bit SPI field every
beat, while the last lane's ``LANE_BIT`` and ``LANE_CFG`` are written 13 times
and descriptor word 255 is written five times and read four times at phases
spread over the beat. Each set-up or descriptor write must be acknowledged
before a fifth beat is taken after ``reg_req`` rises, and within a time bound.
On the RTL of run record 42 (commit ``cc01b21``) the check failed at all five
levels on its first write, for example at four lanes:

.. code-block:: text

   LANE_BIT write (register 013) raised 2 cycles after beat 149 was taken: no acknowledge after 71 reg_clk cycles, 5 beats taken since the request, bound 4 beats and 102 cycles

On the mended RTL it passes at all five levels. The longest acknowledges, in
``reg_clk`` cycles with the most beats taken meanwhile, are:

.. list-table::
   :header-rows: 1

   * - Level
     - ``LANE_BIT``
     - ``LANE_CFG``
     - Descriptor write
     - Descriptor read
   * - Steppings A, B and C
     - 22 (2)
     - 22 (2)
     - 32 (3)
     - 13 (1)
   * - Six lanes
     - 28 (1)
     - 26 (1)
     - 41 (2)
     - 18 (1)
   * - 150 MHz grade
     - 19 (1)
     - 18 (1)
     - 27 (2)
     - 12 (1)

A copy of the mended RTL whose held writes wait for one more segment start
passes the check (descriptor writes took 4 beats, at the bound), so the check
tells a write held to the record's end from one held correctly, but not from
one held a segment too long. ``segments`` grew from 667 to 832 us of simulated
time at four lanes.

Layout
------

Every level was synthesized and laid out again with the flow of run record
42. Stepping A came out with +0.395 ns of setup in the flow's routed timing
and no data edge over the flow's own 0.75 ns limit (worst 0.524 ns). The
derivative and the grade did not:

* **Grade.** The first routed repair round left setup at -0.313 ns from
  +0.333 ns, on the table writer's ``word_kind`` select into ``tbl_data``, and
  was taken back. That left 25 data edges over the limit (worst 1.437 ns), all
  on paths with 1.97 ns of slack or more, most of them single loads across the
  reorder block's west edge and below the page buffers.
* **Derivative.** The read from lane 3's upper reorder macro into
  ``capture_data[62]`` was -0.087 ns as routed. Placement drew that lane's
  reorder logic 770 um south towards the commit unit, and the macro's output
  crossed about 1.3 mm of wire (0.65 pF on one ``inv_8``). The first repair
  round left -0.172 ns and was taken back with its capture clock retune, and
  19 data edges stayed over the limit (worst 1.548 ns).

The grade's first round was run again from its routed database, one part at a
time (scratch copies of the repair script, flow figures at the slow corner):

.. list-table::
   :header-rows: 1

   * - Round 1 with
     - Setup after
     - Edges over the limit after
   * - Slew and load repair, hold repair (the flow's round)
     - -0.313 ns
     - 29
   * - Slew and load repair only
     - +0.069 ns
     - 21
   * - Hold repair only
     - +0.333 ns
     - 70
   * - Both, slew repair kept off paths under 1.0 ns of slack
     - -0.313 ns
     - 29
   * - Both, slew repair kept off paths under 1.5 ns of slack
     - +0.331 ns
     - 25, then 6 and 2 after rounds 2 and 3

The slew repair's own buffers are the loss: on the ``word_kind`` path it put
``buf_2`` cells on wires of 0.35 pF, and a path with more than 1 ns of slack
before the round fell below zero. The flow now keeps slew repair off the nets
of paths under ``eco_slew_guard`` of setup slack, set to 1.5 ns on the
derivative and the grade. Stepping A sets none, and its final DEF was rebuilt
unchanged.

On the derivative, placing the capture registers beside their macro pins, as
the grade does (``capture_reach`` 40 um), was tried first. It brought the
routed setup to +0.399 ns, but the first global route overflowed on 1,737
gcell edges, against the 1,336 listed, and the first repair round's detailed
route still had 495 violations after three calls. That trial was dropped, and
the derivative took the slew guard alone: rounds of -0.113, +0.150 and
+0.157 ns.

The derivative's next layout failed sign-off's electrical check:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_reg_n

Global placement's repair had already buffered ``rst_reg_n``, so
``buffer_ports`` added no port buffer, the loop that keeps port buffers from
later repairs knew only the port buffer's own cell, and the clock tree's
repair removed the rebuffer. The derivative now keeps a lone buffer on an
input port (``keep_lone_port_buffers``). Stepping A and the grade do not set
it: their ``rst_n`` also drives a buffer from an earlier repair, which the
later repairs replaced with another, so they pass the rule as they are and
their layouts stay unchanged. With that buffer kept the derivative was placed
and routed anew (+0.348 ns as routed, first route 1,169 gcell edges). Its
first repair round routed clean at the third call and left +0.351 ns, but the
second round's detailed route left 23, 12 and 4 violations at the page
buffers' west end after three calls, which stops the flow. The derivative
now stops after one repair round (``eco_rounds`` 1). Its stages up to the
detailed route were not run again for that setting, which the repair stage
alone reads. Their stamps were brought up to date by hand in the working
build, and the release-bar run from a clean checkout built every stage anew.

Sign-off
--------

Each level was signed off with ``--record`` in the working build, and then at
the release bars from clean checkouts with empty build folders and an empty
``HOME`` (``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, levels shared
over clones). Every project check and every hand-off view check passed, and
every final DEF of a release-bar run equals the recorded one. The release-bar
clones lie outside the project's parent folder, so their ``lock`` check had
nothing to compare (N/A); the recorded runs passed it.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, func and shift (ns)
     - Hold, func and shift, fast (ns)
     - Power (mW)
     - Recorded run
     - Release-bar run
   * - Stepping A
     - +0.391, +6.335
     - +0.124, +0.061
     - 41.71
     - SIGNOFF PASS
     - SIGNOFF PASS at ``a6f7815``
   * - Stepping B
     - +0.391, +6.333
     - +0.124, +0.061
     - 41.71
     - SIGNOFF PASS
     - SIGNOFF PASS at ``a6f7815``
   * - Stepping C
     - +0.390, +6.331
     - +0.124, +0.061
     - 41.71
     - SIGNOFF PASS
     - SIGNOFF PASS at ``a6f7815``
   * - 150 MHz grade
     - +0.349, +6.238
     - +0.118, +0.061
     - 45.03
     - SIGNOFF PASS
     - SIGNOFF PASS at ``a6f7815``
   * - Six lanes
     - +0.346, +4.059
     - +0.108, +0.107
     - 53.41
     - SIGNOFF PASS
     - SIGNOFF PASS at ``cb5ed59`` (built at ``a275dcb``)

Steppings B and C keep every layer below Metal1 equal to stepping A's
(``make base_layers`` and ``make base_layers-c``: 0 shapes differ).

Before and after, sign-off figures of the recorded runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run record 42
     - Run record 43
   * - Setup, func, slow (A; six lanes; grade)
     - +0.753; +0.647; +0.132 ns
     - +0.391; +0.346; +0.349 ns
   * - Hold, fast, worst mode (A; six lanes; grade)
     - +0.059; +0.069; +0.060 ns
     - +0.061; +0.107; +0.061 ns
   * - Power, typical (A; six lanes; grade)
     - 41.65; 52.90; 44.62 mW
     - 41.71; 53.41; 45.03 mW
   * - First and final route overflow, gcell edges (A; six lanes; grade)
     - 354, 373; 1,336, 338; 280, 280
     - 835, 710; 1,169, 218; 25, 111
   * - Data edges over 0.75 ns (A; six lanes; grade)
     - 4; 0; 2
     - 0; 5; 0
   * - Derivative's worst read (``make path_classes``)
     - +0.640 ns
     - +0.351 ns
   * - Derivative's latest ``clk`` sink (own clock report)
     - 2.581 ns
     - 2.831 ns

What got worse, and what was not done
-------------------------------------

* **Stepping A's overflow.** The first global route overflows on 835 gcell
  edges and the final route on 710, against 354 and 373 before and the 617
  that the plan holds. The hot spots lie in the spine beside the register
  file and the table writer's capture registers. No trial was run, and the
  detailed router ends clean.
* **The derivative's read margin** fell from +0.640 to +0.351 ns, under the
  +0.5 ns aim, and its latest ``clk`` sink from 2.581 to 2.831 ns, over its
  2.7 ns aim and inside the 3.0 ns limit.
* **The derivative's data edges.** Five stay over the flow's own limit
  (worst 1.414 ns), on paths with 2.5 ns of slack or more, because its second
  repair round could not be routed. Sign-off's electrical check passes them.
* **Lone port buffers** are kept only on the derivative. Stepping A and the
  grade rely on their later repairs putting another buffer on ``rst_n``.
* The slew guard of 1.5 ns was chosen from the grade's trial rounds above and
  given to the derivative without a trial of its own.
* The protocol models were not run again, correlation was not measured, and
  the mutant score stays at 93% (control mutants 100%, 95% at six lanes) with
  the survivors listed in the testbench README.
