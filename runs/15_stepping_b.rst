Stepping B
==========

Stepping B was built by ``make stepping_b`` from stepping A's final layout of
run record 14: the change points found by function, nine placed spares
reconnected, the changed nets routed again. No cell was added or moved.

Change points
-------------

The pass decision's cone is 21 gates over the filter's 17 registers. It leaves
the cone through two nets into one ``a21oi_1`` (``_35949_``), whose A1 and A2
AND to the inverted decision, so a ``nor2`` of the two error flags, a
``nand2`` and an ``inv`` hold A1 low while either flag is set. The ``STATUS``
address is decoded on one net (``_29625_``). Six nets mark the access cycle
and eight a write. Each tap takes the nearest such net with the 0.5 ns reserve
of setup slack.

.. code-block:: text

    stepping B: spare_30_nor2             18.6 um from _35949_
    stepping B: spare_9_flop              77.8 um from u_reg_port.core_rdata_q\[2\]$_DFFE_PP_
    stepping B: spare_29_mux2             50.2 um from _64779_
    stepping B: tap _29625_              slack 1.448 ns, 26.1 um from spare_29_mux2
    stepping B: 9 spares used, 29 nets routed again
    stepping B: slow setup 0.153 ns, hold 0.365 ns
    stepping B: fast setup 2.668 ns, hold 0.105 ns
    stepping B: 0 slew, 0 capacitance, 0 fanout violations

Before the reserve
------------------

On the layout before the register port's reserve, the first change missed
setup by 0.81 ns at the slow corner. Its taps had loaded the write strobe's
``nor2b_1`` with 0.15 pF of wire to spares 95 um away, for a slew of 1.88 ns,
on the predicate registers' write path. Taking the nearest copy of each signal
with slack to spare, and putting the one new load on the ``STATUS`` decode next
to its driver, left -0.233 ns: the decode still reached two spares 160 and
270 um off and slowed the other ``STATUS`` bits' reads. With the clear built
from the read's AND and the write flag, the decode has a single tap 26 um from
its driver. The reserve of 0.5 ns in every repair of stepping A then gave
stepping B the +0.153 ns above.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench, twelve runs with ``errorpass`` and ``stallflag`` inside ``filtersplit`` and ``split``
     - pass; both new checks fail on stepping A's RTL
   * - Base layers against stepping A's GDS, 9 layers below Metal1
     - all equal; seen to fail on a copy with one Activ box added
   * - Four-state reset check on stepping B's RTL
     - no unknown control output
   * - Clock report and floorplan check on the changed layout
     - pass: skew 0.249 ns at slow, 52.1%
   * - Whole sign-off run, ``signoff/asolo_ptb_b.toml``
     - SIGNOFF PASS, 30 checks, recorded in ``runs/signoff.csv``

The first whole run failed one check: ``frozen`` could not find
``asolo_ptb_b`` in stepping A's final DEF, whose top is ``asolo_ptb``. Make
now writes that DEF with the top renamed as the start, and the second run
passed:

.. code-block:: text

    PASS  frozen       6 of 6 items passed, 275 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  slack        42 of 42 items passed, 163 s
    SIGNOFF PASS asolo_ptb_b: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off counted no cell added, removed, moved or resized, and 90 nets routed
again (the 29 that the change touched and neighbours that the router moved).
Its figures match stepping A's within a few picoseconds: setup +0.079 ns,
hold +0.092 ns, mean clock insertion 2.37 ns, skew 0.285 ns, power 65.7 mW,
IR drop 0.12%. The bench on stepping B's RTL covered 99.3% of lines and 98.6%
of branches, and the mutation check kept the same two survivors as stepping A.
The spare check was not run on stepping B, because its rule that every spare
stays free no longer holds.
