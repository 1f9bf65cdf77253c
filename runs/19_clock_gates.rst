Clock gates in the layout
=========================

The RTL of commit ``3f73a04`` gates the banks chosen in run record 18. Its
first layouts met setup but broke the clock targets, and the layouts below
were built, each from the stage that changed, until the clock tree met every
limit. Every run used 8 threads. Power is sign-off's power item on the
``workload`` run at the typical corner; clock figures come from
``make clock_report`` on the final layout at the slow corner, on extracted
wires, unless a line says the clock tree stage.

Bank gates on release 1.0's tree
--------------------------------

With one gate a bank, the tree's gate mover hung the gates of the large
groups on the net ahead of the root buffer and moved the others up the
tree. About 45 gates ended on the trunk's last net, whose buffer then drove
them all, and the whole root tree came 1.4 ns late::

    clock tree: registers off the gates arrive at 3.806 ns on average
    network latency u_commit.g_fifo[0].slot[5][42]/CLK  4.665 ns (slow, clock tree stage)

Only the largest gates kept the early net in the next run, but the mover
still piled gates on trunk nets, and the plain registers arrived at
3.048 ns on average. That layout showed what the gates save: 36.5 mW on the
workload against 65.65 mW, with the clock tree broken. Letting the tree
builder count the time through the gates, with the mover removed, left the
gates' own trees 0.5 to 1.0 ns deep, and the builder delayed everything to
match them (root tree 1.7 to 1.95 ns).

Gate copies beside their registers
----------------------------------

Splitting every gate into copies that drive at most 8 registers made the
time through a gate the same everywhere, and the builder then balanced the
copies against the plain registers. Three faults showed on the way, each
fixed at its cause:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - Fault
     - Fix
   * - Copies on groups of 8, no span limit
     - groups of registers 1,000 um apart, 2 ns clock slew, and the trunk's
       third buffer 690 um off its path
     - groups span at most 150 um; trunk cells take the legal spot beside a
       blockage, 0.5 ns less insertion
   * - Copies driving their registers directly
     - sign-off's clocks item: 3,003 register clock pins over 150 ps at the
       typical corner, worst 649 ps; power 42.3 mW
     - a buffer between each copy and its registers
   * - A buffer behind each copy
     - one pin at 161 ps: a group with registers above and below page
       buffer 1
     - no group box may cross an SRAM
   * - Groups of 100 um instead
     - 1,387 copies, 45.9 mW, skew 0.606 ns, page buffer clock pins 0.25 ns
       early
     - back to 150 um
   * - No group across an SRAM
     - page buffer clock pins 0.215 and 0.204 ns before their capture
       registers (limit 0.2 ns); 44.1 mW
     - delay cells ahead of an SRAM clock pin behind a gate, until within
       0.05 ns
   * - Delay cells added
     - clock report met (skew 0.302 ns), 42.8 mW; sign-off: one pin at
       290 ps, a tree leaf with sinks above and below page buffer 1
     - leaves span at most 100 um
   * - Leaves of 100 um
     - a capacitance miss after the second routed repair round, on a chain
       of buffers along the west die edge
     - a third round
   * - A copy for up to four buffers
     - none: 486 copies, 1,139 buffers, 41.2 mW, clock report met
     - kept

The last layout met every sign-off check but ``record`` (its figures differ
from release 1.0's, which the release run records again). Its scan-enable
report then failed on a 0.899 ns edge at ``u_table_writer.capture[127]``: a
leaf of the scan-enable tree, now kept from repair, had pins above and below
page buffer 1. Leaves are now halved until none crosses an SRAM.

.. list-table:: Clock tree at the slow corner
   :header-rows: 1

   * - Layout
     - Insertion (ns)
     - Skew (ns)
     - SRAM pins against capture registers (ns)
   * - Release 1.0
     - 2.351 to 2.617
     - 0.266
     - 0.087
   * - A buffer behind each copy, delay cells
     - 2.243 to 2.545
     - 0.302
     - 0.097
   * - A copy for up to four buffers
     - 2.387 to 2.720
     - 0.333
     - 0.171

Global-route overflow
---------------------

Release 1.0 ended global routing with 617 gcell edges over their adjusted
capacity (976 tracks). The gated layouts ended with 846 to 1,058 edges, and
the detailed router cleared every one. The overflow sits where it did, at
the lane gap of the middle tile row, the strip east of the page buffers and
the west die edge, and more nets cross the lane gap. A layout built without
the scan-enable tree ended with 845 edges against 1,058 with it, so the tree
takes about 200 and the gates and their copies the rest. The copies sit
beside their registers and move none of them, but the enable nets now reach
every copy of a gate, across its bank. Fewer copies (486 against 1,057) left
939 edges against 846, within the spread between runs. The overflow stays
open, with these figures, in ``signoff/pending``.
