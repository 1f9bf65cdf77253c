Stepping C
==========

Stepping C was built by ``make stepping_c`` from stepping B's final layout,
which is that of release 2.0 (final DEF md5 ``db31dd95``): the change points
found by function, 19 placed spares reconnected, the changed nets routed
again. No cell was added or moved. The fix it makes is given in the
specification, section Stepping C, and was reviewed as C1 to C4 and F1 to F6
(design review, section Review of the record input fix).

Change points
-------------

``flow/stepping_c_points.py`` follows each removed term forward from its
register to the registers that it must no longer reach, and finds the pins
where logic read by those registers alone takes the term from logic that
other registers read too. Each such pin is held at the constant that its net
has with the term removed, which it works out from the net's truth table over
the registers that the net reads, and it fails if that is not a constant.

.. code-block:: text

    stepping C points: restore write-back, 72 pins on 22 nets leave u_descriptor.restore_valid$_DFF_PP0_
      for the target registers alone, 64 held high and 8 low
    stepping C points: split segment term, 1 pins on 1 nets leave u_descriptor.segment_active$_DFFE_PP0P_
      for the target registers alone, 1 held high and 0 low
    stepping C points: ID address decoded on _22561_ net7743
    stepping C points: access cycle on _22491_ _22492_ net16534 net16536 net6770 net6771
    stepping C points: issue on _27670_

The 22 nets of the restore are the four lanes' copies of the restore select
(``restore_valid`` with the lane number), which also clock the layout words,
so they can't be tied whole. Every one reads only ``restore_valid`` and
``restore_lane``, and is constant with ``restore_valid`` at 0. The segment
term enters the split rule at one ``nor2b`` input, which is held high.

The change
----------

``flow/stepping_c.tcl`` holds the 73 pins from 13 ``tie_high`` and 3
``tie_low`` spares, a pin sharing a tie cell taken already within 100 um and
each tie cell driving eight pins at most. One ``and_or`` spare sets ``ID[1]``
in an access to ``ID``, on the read register's input, and one ``mux2``, with
its selected input held low by a fourth ``tie_low``, holds the split count
register at 0 in the cycle after an issue.

.. code-block:: text

    stepping C: spare_77_tie_high         34.5 um from _55586_
    stepping C: spare_51_and_or           94.4 um from u_reg_port.core_rdata_q\[1\]$_DFFE_PP_
    stepping C: spare_77_mux2             43.1 um from u_record_in.stall_16$_DFF_PP0_
    stepping C: tap _27670_              437.7 um from spare_77_mux2
    stepping C: 73 pins held on 13 high and 3 low spare tie cells
    stepping C: 19 spares used, 49 nets routed again
    route: call 1 leaves 0 violations
    stepping C: slow setup 0.507 ns, hold 0.381 ns
    stepping C: typ setup 2.360 ns, hold 0.220 ns
    stepping C: fast setup 2.869 ns, hold 0.123 ns
    stepping C: 0 slew, 0 capacitance, 0 fanout violations

Two ``tie_high`` spares stand 139 and 141 um from the pins they hold, because
the nearer ones already drive eight pins. A tie net carries no timing, so
only its wire length counts.

Slack on the changed nets, from the script's extraction (worst over the
corners; the 19 tie nets are constant and carry no path):

.. list-table::
   :header-rows: 1

   * - Net
     - What it carries
     - Setup (ns)
     - Hold (ns)
   * - ``_27670_``
     - Issue, into the new count multiplexer
     - +1.306
     - +0.695
   * - ``stepping_c_id_bit``, ``_22674_``
     - ``ID[1]`` read, and the read register's old input
     - +1.655
     - +0.360
   * - ``_22561_``
     - ``ID`` address decode, one more load
     - +2.181
     - +0.615
   * - ``stepping_c_split_count``, ``_27409_``
     - Split count register's new and old input
     - +2.446, +4.187
     - +0.381, +0.337
   * - The 22 restore select nets
     - Loads removed, other loads unchanged
     - +1.701 to +3.937
     - +0.515 to +0.801
   * - ``u_descriptor.segment_active``
     - One load removed
     - +3.829
     - +0.208

Spares left free after the change, of 120 of each kind (stepping B took nine,
stepping C 19):

.. list-table::
   :header-rows: 1

   * - Kind
     - Free
   * - ``flop``
     - 119
   * - ``nand2``, ``mux2``
     - 118, 117
   * - ``nor2``, ``inv``
     - 119, 119
   * - ``and_or``, ``or_and``
     - 117, 120
   * - ``buf``, ``xor2``
     - 120, 120
   * - ``tie_high``, ``tie_low``
     - 107, 116

Checks
------

The first build of stepping C (before F1, without the count multiplexer)
went through the whole sign-off run. Every item passed except the bench,
whose runs all stopped at their first check, ``ID`` reading 0x5054_4203
against stepping A's 0x5054_4201, because the bench's stepping define was not
yet set. The build with the count multiplexer passed ``equiv``, ``frozen``,
``routing``, ``slack`` and ``electrical`` in a partial run. ``make
base_layers-c`` found every one of the 10 layers below Metal1 equal to
stepping A's GDS. Figures of the whole run at the release bars are in run
record 34.
