Port repairs on every level
===========================

Release 2.2 failed eight rules at its ports on every level, each with legal
input: a reorder buffer that filled while the record input held no beat hung
the block, and ``STALL_SEEN`` missed that stall; a flush that left its drain
state as a beat was taken never ended; ``CTRL.ENABLE`` = 0 froze beats already
taken, so a flush after it never ended; a beat with ``rec_first`` taken behind
a beat that waited for room took its set-up hundreds of cycles late; a core
reset took an acknowledged request again and a register port reset forgot a
waiting descriptor command, so an acknowledge answered the wrong request; a
``STAMP`` write renumbered beats already taken; and the bound on the register
port's request fields let them reach their capture registers after the
capture. The RTL, the constraints and the documents were mended, and every
level was laid out again from synthesis: steppings A, B and C (B and C as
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
   * - Hang and ``STALL_SEEN`` with no beat held
     - ``stall_full`` counted a stall only while a beat was inside the record
       input, not while one waited at a port shut for room
     - ``stall_full`` also counts a beat offered while ``rec_ready`` is 0 for
       want of room alone (``room_refused``), so the split count and
       ``STALL_SEEN`` both see it
   * - Flush that never ends
     - ``idle`` was registered from ``rec_ready``'s present value, so it read
       1 in the cycle in which a beat was still taken
     - ``idle`` needs ``stop`` as well, so the port is shut for good before
       the record input counts as empty
   * - ``ENABLE`` = 0, then a flush
     - The issue of a held beat needed ``enable``
     - ``enable`` gates ``rec_ready`` only
   * - Late set-up
     - A ``rec_first`` beat in the second skid slot starts its restore only
       once the beat ahead is issued, and the lanes hold one copy of the
       set-up, which the beat ahead still needs
     - Writes to ``LANE_CFG``, ``LANE_BIT`` and ``DESC_CMD`` are held,
       unperformed, while the record input is stalled by a full buffer or a
       restore or save runs, and for two cycles after, so the segment
       decodes with the set-up that stood when its first beat was taken
       (interface, section Registers)
   * - Acknowledged request taken again after ``rst_n``
     - The core side could not tell a request still high after its
       acknowledge from a new one
     - The register port side marks a request whose acknowledge it showed
       (``answered_q``), and the core takes a request only while the mark,
       synchronized into ``clk``, is 0
   * - Waiting descriptor command across ``rst_reg_n``
     - ``CORE_DESC`` looked at ``reg_up`` only when ``sw_ack`` came
     - ``CORE_DESC`` goes to idle once the port reset is seen, the command
       finishes alone, and the next access waits for ``sw_req`` to fall
   * - ``STAMP`` renumbered held beats
     - A beat took its stamp at its issue, from the register that the write
       loaded
     - The issue count jumps to the written value after the beats held at the
       write, and ``STAMP`` reads the stamp of the next beat to be taken
   * - Request fields bound
     - The crossing's 20 ns bound counted a ``reg_clk`` period, where the
       capture comes two core periods after the request
     - The fields are bounded to two core periods less the skew limit and the
       setup uncertainty, 13.725 ns at 137.5 MHz and 12.513 ns at 150 MHz,
       counted from the ``reg_clk`` edge with their 8 ns input delay

The bench gained a check for each fault, each in the run that suits it
(testbench README, section Record input, flush, reset and STAMP checks).
On release 2.2's RTL each failed on every level, apart from ``savefill`` on
stepping A, where ``STALL_SEEN`` reads 0 by design, for example:

.. code-block:: text

   record input hangs, beat 259 offered and not taken for 2023 cycles, STATUS 00000012 (no flush)
   flush at reg_clk edge 3 after the last beat, phase 0, a first beat 3 cycles after it: CTRL.FLUSH still 1 after 2030 cycles
   rst_n 7.0 ns after the acknowledge, request held 5 cycles: reg_ack pulses with no request pending
   STAMP written while beats 40 and 41 wait out the restore: word 159 is row 0000054000000000, expected row 0000014400000000

With the mended RTL the twelve runs pass on all five levels, in 4.6 s at
four lanes and 8.7 s at six.

Layout
------

Every level was synthesized and laid out again with the mended RTL and
constraints. Four faults of the flow showed on the way, and each was mended
before the layouts below.

* **Change points.** On a new synthesis of stepping A, the change point
  search of stepping C stopped (``restore write-back: _12623_ is not
  constant with u_descriptor.restore_valid$_DFF_PP0_ at 0``), because
  synthesis had merged a lane's restore term with ``transport_valid`` into a
  shared gate, and that of stepping B stopped on the pass decision (``the
  decision's nets into _29215_ do not AND to the inverted decision``). Both
  terms are now kept wires in the RTL where the change is still to come, so
  they fold away as before in the levels that carry the change in the RTL.
  Stepping B's script handles an inverted decision only, so the kept wire
  carries the inverted decision.
* **Stepping B's reserve.** On the first such layout the reserve report
  failed: ``any slack 0.184 ns at u_table_writer.u_page_gate.u_cell_copy_1/GATE``,
  on a path from the filter's match registers through the pass decision to
  the page buffers' clock gate, with 1.7 ns of repair buffers on two long
  routes. The repairs after the clock tree now ask 0.5 ns more setup of the
  59 clock pins that the decision reaches, as they already did of the
  register port. The page write then kept 0.916 ns and every path the
  reserve.
* **Scan chain walk.** On the grade and the derivative the spare stage's
  chain walk stopped at a link through a hold repair's delay cell (chain 4
  at 180 of 1,160 registers, chain 5 at 571 of 1,562), gave that chain the
  spare flops of the others, and the scan flush then found ``chain 4 ... no
  arrival``. The walk now steps through delay cells, and every chain takes
  16 or 17 spare flops at four lanes and 25 or 26 at six.
* **Qualified crossing.** The first sign-off of stepping A failed
  ``crossings``: ``u_reg_port.access_addr[0] takes reg_addr with no select,
  enable or clock gate that follows from a listed synchroniser out of
  asynchronous``. The new bound on the request's fields, set on their ports,
  made them an asynchronous source of their own, while ``reg_req``, bound only
  by the clock-to-clock maximum delay, stayed ``reg_clk``'s. With the same
  layout and the field bound taken out, the check passed, and it passed again
  once ``reg_req`` was also bounded by its port, with the crossing's 20 ns.
* **Locked limits.** The same run failed ``lock``: ``1 of 6 locked files are
  missing or changed: signoff/asolo_ptb_compact.limits.toml``. The compact
  die's limits now stand beside the other levels', included by no
  configuration yet.
* **Derivative's routed repair.** The derivative was routed at +0.089 ns
  with one weak buffer driving a 0.40 pF route (slew 2.55 ns against the
  cells' 2.507 ns, 5 slew and 1 capacitance violations). The routed repair's
  setup repair rerouted nets round the crowded mouths and left -0.135 ns, so
  the round was taken back and the violations stayed. A second design-rule
  repair at global route was tried and reverted: it left 13 of 14 slew
  violations there and took setup at global route from +0.026 to -0.276 ns.
  The derivative's routed repair now asks for setup only under +0.05 ns, and
  its first round mends the violations.
* **Hand-off Liberty check.** The check's flat timing kept the new port
  bounds, so the flat setup of ``reg_req`` and the request's fields read
  against the bound (``flat -12.2574, model -1.8379``) and 264 arcs failed.
  The timing model holds no exceptions, so the flat timing now drops the
  maximum delays that start at ports, and every arc is within 1.3 ps.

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

The hand-off Liberty check of stepping A and the grade failed in these runs,
as described above, and passed on stepping A once mended.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Power (mW)
     - Cell area (um2)
   * - Stepping A, release 2.2
     - +0.506
     - +0.068
     - 42.47
     - 1,007,582
   * - Stepping A, now
     - +0.596
     - +0.073
     - 41.79
     - 1,008,670
   * - Stepping B, now (release 2.2)
     - +0.596 (+0.506)
     - +0.073 (+0.068)
     - 41.79 (42.47)
     - 1,008,670 (1,007,582)
   * - Stepping C, now (release 2.2)
     - +0.596 (+0.508)
     - +0.073 (+0.068)
     - 41.79 (42.47)
     - 1,008,670 (1,007,582)
   * - Derivative, release 2.2
     - +0.344
     - +0.102
     - 50.12
     - 1,338,910
   * - Derivative, now
     - +0.142
     - +0.086
     - 51.20
     - 1,354,410
   * - Grade, release 2.2
     - +0.393
     - +0.058
     - 44.46
     - 1,016,519
   * - Grade, now
     - +0.197
     - +0.061
     - 43.88
     - 998,276

The grade's setup fell from +0.393 to +0.197 ns and the derivative's from
+0.344 to +0.142 ns. On the flow's extraction (``make path_classes``) the
grade's worst path ends at the table writer's ``read_word[20]`` (+0.175 ns),
where its two-port reads keep +0.465 ns, and the derivative's on lane 2's
two-port read capture (+0.123 ns). Neither was worked on further, since both
keep their limits, and the cause of the move was not isolated beyond a new
synthesis and placement. The derivative's worst read
is the open read margin row. The grade's clock limits gained margin
(insertion 2.719 ns at most, lead and spread 0.467 ns) and its data edge over
the flow's 0.75 ns is gone.

Release bars
------------

With the figures committed, clean clones with empty build folders and an
empty ``HOME`` ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` side by
side, each on a share of the levels: ``SIGNOFF_LEVELS`` ``a 150``, ``b`` and
``6`` at commit ``c30a8e3``, and ``c`` at ``f0d398e``, which adds only stepping
C's recorded figures. Each rebuilt its levels from synthesis. Every final DEF equals the one whose
figures were recorded, line for line (md5 ``e3c5aafb`` stepping A,
``5dfb7691`` B, ``24a82e67`` C, ``e85e9cd7`` the derivative and ``f8310535``
the grade), and the record check passed at every level:

.. code-block:: text

   SIGNOFF PASS asolo_ptb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   handoff check: asolo_ptb LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 612 s
   SIGNOFF PASS asolo_ptb_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   handoff check: asolo_ptb_b LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 592 s
   release run b at c30a8e3: exit 0 after 2633 s
   SIGNOFF PASS asolo_ptb_c: 30 passed; not applicable: lock, rebuilt, levels, faults
   handoff check: asolo_ptb_c LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 350 s
   release run c at f0d398e: exit 0 after 1907 s
   SIGNOFF PASS asolo_ptb6: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   handoff check: asolo_ptb6 LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 467 s
   release run 6 at c30a8e3: exit 0 after 3814 s
   SIGNOFF PASS asolo_ptb_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   handoff check: asolo_ptb_150 LEF PASS, netlist PASS, SDC PASS, Liberty PASS in 337 s
   make signoff: level a passed in 2543 s
   make signoff: level 150 passed in 1628 s
   release run a150 at c30a8e3: exit 0 after 4171 s

The lock item is not applicable in a clean clone, because no locked limits
stand beside it; it passed in the working tree's runs. The machine ran the
four clones, and for part of the time a CI run, side by side, so the times
are longer than a run alone.

Not run
-------

``make correlation`` and ``make model`` were not run on the new layouts and
RTL. The kit's extra DRC rules were not run again. The levels were not run
as one ``make signoff`` of all five levels in one checkout, but in the four
clones above. The test command of the README (``.ci/run``) passed in a clean
clone with an empty ``HOME`` at commit ``a86f423`` in 1,076 s.
