Second whole sign-off run
=========================

The layout rebuilt from RTL commit ``cac53a1`` with the flow of commit
``23e030d`` (timing on extracted wires, sign-off margins in the routed repair,
the shift-mode repair and port buffers) was judged by a whole run of the
sign-off command, with ``--record``. It took 25 minutes.

28 checks passed and one failed::

    FAIL  crossings    2 of 4 items passed
          fail unlisted/func: 83 crossings with no [[crossing]] entry: reg_addr[9] (reg_clk) to u_reg_port.access_addr[9] (clk), ...
    SIGNOFF FAIL asolo_ptb (not signed off): 28 passed; failed: crossings

The register port's crossings and the reset captures had no entry in the
configuration. They were listed with their schemes (synchronizer for the
request and acknowledge, qualified data for the address, write data and read
data, reset for the reset ports and the cross-domain reset captures, separate
entries for shift mode, where the reset synchronizers are bypassed), and a run
of the crossings check alone on the same layout then passed 13 of 13 items.
A whole run that shows SIGNOFF PASS has not been made since.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - First run (layout of ``07e138e``)
     - Second run
   * - Setup slack, worst mode and corner (ns)
     - -3.080
     - +0.097 (shift, slow)
   * - Hold slack (ns)
     - -0.014
     - +0.086 (shift, fast)
   * - Clock insertion, mean at slow (ns)
     - 2.28
     - 2.45
   * - Port-register skew (ns)
     - 0.675
     - 0.553
   * - Slew, capacitance misses
     - 123, 87
     - 0, 0
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - Power on the workload (mW), IR drop (%)
     - not run
     - 65.2, 0.11
   * - Lines, branches covered (%)
     - 98.8, 98.0
     - 99.2, 98.4
   * - Mutants caught, all and control (%)
     - 73, 70
     - 93, 100

Unchecked here: the IR drop was fed over every TopMetal1 pin shape rather than
at the chip's TopMetal2 crossings, and the extra DRC rules were left out as
at a release of this size.
