Review findings on release 1.0
==============================

A review of release 1.0 found four points (H1 to H4 in the design review).
This record gives what was run for each and the figures before and after.
"Release 1.1 layout" means the stepping A layout of the flow at commit
``bee4107``, whose sign-off run is run record 21's candidate.

Hand-off views (H1)
-------------------

``make handoff_check`` checks each view of a stepping: the LEF against the
final DEF, the netlist against the RTL by the equivalence tool, each mode's
SDC read by the timer on the delivered netlist and SPEF at each corner, and
each corner's Liberty against flat timing of every port group. The
specification's integration notes give each check, its tolerance and the
output that was seen to fail on a damaged copy. On release 1.0's views as
delivered, the LEF and netlist passed and the other two failed:

.. code-block:: text

    sdc check: func slow setup +0.2569 ns, sign-off +0.3020 ns (setup_slack_func_slow_1p08V_125C_ns), difference -45.1 ps, OFF
    liberty check: FAIL 1308 arcs missing or off by more than 10 ps

The causes were in the scripts that wrote the views. The SDC was written in
a session with no parasitics, so sign-off's helper referred every port delay
to ``spare_8_flop/CLK``, which arrives 48 to 75 ps after the mean on the
extracted wires. The SPEF came from the flow's extraction, which reads the
platform's via resistance of 2 ohms against the kit's 20 and so gave a
quarter of sign-off's resistance. The timing models' clock-to-output arcs
left out the 5% derates. Now each mode's constraints are written at each
corner with that corner's extraction read, the SPEF delivered is sign-off's
own, and the model's clock-to-output tables are scaled by the derates that
the constraints set. Rewritten so, release 1.0's views passed every check,
the SDC within 0.2 ps and the Liberty within 8.2 ps of flat timing.

Note that the flow's own routed timing still reads the platform's via
resistance. Its final slack and sign-off's differed by up to 0.5 ns on the
release 1.1 layouts (+0.13 against +0.64 ns), in both directions.

Release bars (H2)
-----------------

``make signoff`` now passes ``SIGNOFF_FLAGS`` to each sign-off run, and the
release run of record 21 used ``--release``.

Scan enable (H3)
----------------

Release 1.0's ``scan_en`` had no designed tree. Timing-driven placement had
buffered it before stitching, so the stitching's tree found four loads and
built nothing, and later repairs added fanout, slew and hold cells: the pins
sat 1 to 24 cells from the port, and eleven register port pins one cell
from it, which gave the release's thinnest hold.

.. code-block:: text

    0.945  v scan_en (in)
    1.058  v hold28536/X (sg13g2_dlygate4sd1_1)
    1.058  v u_reg_port.pred_fields_q[2][14]/SCE    hold slack +0.043 ns (layout tool, fast)

The detailed placement stage now builds a balanced tree on ``scan_en``, ten
buffers to every pin, kept from repair with its leaves (the specification,
section Scan). On the release 1.1 layout:

.. list-table::
   :header-rows: 1

   * - Shift mode, fast corner
     - Release 1.0
     - Release 1.1 layout
   * - Hold from ``scan_en``
     - +0.020 ns (sign-off)
     - +0.588 ns (``make scan_enable_report``)
   * - Worst hold of the layout
     - +0.020 ns
     - +0.085 ns (sign-off), on other paths
   * - Cells from the port to a pin
     - 1 to 24
     - 10
   * - Slowest edge in the tree, slow corner
     - not measured
     - 0.483 ns

Global-route overflow (H4)
--------------------------

The overflow grew. Run record 19 gives the attempts: 617 gcell edges at
release 1.0, 845 on a gated layout without the scan-enable tree, 846 with
the tree and the leaves kept from repair, 939 with fewer gate copies, and
1,060 on the release 1.1 layout, whose scan-enable leaves are also split at
the SRAMs. The detailed router left no violation on any of them. It stays
open in ``signoff/pending`` with that figure.
