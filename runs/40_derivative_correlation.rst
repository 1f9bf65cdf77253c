Derivative correlation on the release 2.2 layout
================================================

The derivative's flow timing had been compared with sign-off's only on
release 2.0's layout (run record 29). Its layout changed at release 2.1 (run
record 33) and is the same at release 2.2 (final DEF md5 ``a791f6ff``). This
run compared the flow's routed timing on that layout with a whole sign-off run
of the working tree on the same DEF (SIGNOFF PASS, DEF checksum recorded in
its report)::

   make correlation DESIGN=asolo_ptb6 CORRELATION_LAYOUT=./build/asolo_ptb6/final.odb \
     CORRELATION_SIGNOFF=build/signoff/asolo_ptb6

The ``./`` in the layout path keeps make from checking the layout's stages
again, so the database was read as built. The six sessions took 22 s in all.
No layout, constraint or flow file changed.

Results
-------

.. code-block:: text

   mode   corner check    flow ns  sign-off  diff ps  ends  largest ps  mean ps  largest at
   func   slow   setup    +0.3299   +0.3437    -13.7   200       -84.7     14.1  g_lane[2].u_lane.state[19]$_DFFE_PP0P_/D
   func   slow   hold     +0.2863   +0.2819     +4.4   200       +18.7      5.1  g_lane[5].u_rob.head_data[6]$_DFF_P_/SCD
   func   typ    setup    +2.2755   +2.2909    -15.4   200      -108.0      8.8  tbl_valid  OFF: largest
   func   typ    hold     +0.1784   +0.1762     +2.1   200       +10.1      2.8  g_lane[5].u_rob.head_data[6]$_DFF_P_/SCD
   func   fast   setup    +2.8225   +2.8310     -8.5   200       -73.0      5.2  scan_out[4]
   func   fast   hold     +0.1066   +0.1019     +4.6   200        +5.7      1.6  g_lane[4].u_lane.layout[224]$_DFF_P_/SCD
   shift  slow   setup    +4.8721   +4.8994    -27.2   200       -40.0     10.7  u_reg_port.u_predicate_gate.u_cell_copy_5/GATE  OFF: worst
   shift  slow   hold     +0.2863   +0.2819     +4.4   200       +18.7      5.1  g_lane[5].u_rob.head_data[6]$_DFF_P_/SCD
   shift  typ    setup    +7.4439   +7.4541    -10.2   200       -16.3      6.3  u_reg_port.u_predicate_gate.u_cell_copy_11/GATE
   shift  typ    hold     +0.1783   +0.1762     +2.1   200       +10.1      2.8  g_lane[5].u_rob.head_data[6]$_DFF_P_/SCD
   shift  fast   setup    +8.9023   +8.9029     -0.6   200       +17.7      8.9  g_lane[0].u_rob.empty$_DFF_PP1_/RESET_B
   shift  fast   hold     +0.1056   +0.1019     +3.6   200        +5.7      1.6  g_lane[4].u_lane.layout[224]$_DFF_P_/SCD
   correlation: FAIL func typ setup: largest outside the tolerance
   correlation: FAIL shift slow setup: worst outside the tolerance

Two items are outside the tolerances, each on the same kind of endpoint as
an earlier miss:

* Functional setup at the typical corner, output port ``tbl_valid``: the flow
  reads 2.843 ns and sign-off 2.951 ns, 108.0 ps apart against 100 ps. On
  release 2.0's layout the output ports missed by 67 to 122 ps at the typical
  and fast corners, because the two timers derate the port reference
  register's clock differently (run record 29). At the fast corner every
  output is now within the tolerance (73.0 ps on ``scan_out[4]``).
* Shift-mode setup at the slow corner, worst slack: the flow reads +4.8721 ns
  and sign-off +4.8994 ns on ``rst_n`` into
  ``u_reg_port.u_core_reset_sync.stage1_q``, 27.2 ps apart against 25 ps. This
  is stepping A's miss of 26.2 ps on the same path (run record 27), where the
  flow picks another port reference register than sign-off and extracts the
  reset tree path slightly slower.

Neither path was traced again on this layout, so both causes are carried over
from the earlier records and not shown here. The slow-corner functional
endpoint of run record 29 that differed by 105.2 ps is gone: the largest
difference there is now 84.7 ps, on lane 2's decode state. Both items stay in
the pending correlation row. The derivative's flow reads its constraints
before its extraction, as every released level's does, and it stays so
because its final DEF must not move.
