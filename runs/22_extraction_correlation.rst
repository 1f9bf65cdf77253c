Extraction and timing correlation
=================================

The flow's routed timing read different wires than sign-off's. Every stage
sourced the platform's RC settings, which give Via1 to Via4 2 ohms, TopVia1
0.4 and TopVia2 0.22, where the kit's technology LEF gives 20, 4 and 2.2. The
layout tool keeps the values of ``set_layer_rc`` in the database's layers, its
extraction takes the vias' resistance from there, and every stage database
carried them on. On release 1.1's layout the flow's extraction held 2.83 MOhm
over all nets against 10.75 MOhm in sign-off's, with the same capacitance
within 2.2%. The same settings also gave the estimates before routing 3 to 5
times the kit's wire resistance on Metal2 and Metal3 (2.54 and 1.54 ohm/um
against 0.515). Repair, hold fixing and the stepping B reserve guard all read
these figures.

``flow/rc.tcl`` now takes every routing and cut layer's figures from the
technology LEF, through the database, as the LEF is read and before any stage
database, and sets them in every stage and in the clock, reserve and
scan-enable reports. Vias keep the kit's resistance. The estimates take each
layer's LEF figures scaled to what sign-off's extraction gave on release
1.1's routed wires, measured by the new ``make wire_fit``, and each corner's
capacitance is scaled as its extraction is. The floorplan and clocking
document, section Routing, derives the factors. ``make correlation`` compares the flow's timing
of a layout with a sign-off slack run of the same layout, and its tolerances
and reasons are in the integration notes, section Timing correlation.

Measurement
-----------

``make wire_fit`` on a copy of release 1.1's stepping A layout, built by the
flow before this change and equal to the release in every recorded figure,
and on sign-off's extraction of it at the typical corner:

.. code-block:: text

    wire fit: 55100 routed nets, 2371 of them clock nets, on Metal2 Metal3 Metal4 Metal5
    Metal3         1421.3      0.5150      0.4606     0.0920     0.1924
    Via2           177771 vias, kit 20.0 ohm, fit 23.2 ohm
    wire fit: resistance, fit over kit, length-weighted over the layers: 0.889
    wire fit: signal capacitance, 52729 nets, 4210 mm: extracted 710.37 pF, kit 384.19 pF, extracted over kit 1.849
    wire fit: clock capacitance, 2371 nets, 266 mm: extracted 33.58 pF, kit 24.19 pF, extracted over kit 1.388

On the same layout, the layout tool's extraction with the new settings gave
10.71 MOhm and 760.1 pF, against sign-off's 10.75 MOhm and 744.0 pF. Only the
vias' resistance changed, because the wires' figures come from the extraction
rules either way.

Stepping A was then built at commit ``7187a01`` with ``make gds THREADS=4``,
in 4 min 14 s. The build gave the same DEF byte for byte with ``THREADS=8``.
Sign-off's slack run on it, and the correlation:

.. code-block:: text

    signoff run signoff/asolo_ptb.toml --only slack --out build/signoff/a_slack -j 4
    PASS  slack        42 of 42 items passed, 149 s
    figures: period_ns=7.2727 setup_slack_ns=0.58262 hold_slack_ns=0.10045
    make correlation THREADS=4
    func   slow   setup    +0.5893   +0.5826     +6.7   200       -74.8     12.1  g_lane[0].u_lane.state[24]$_DFFE_PP0P_/D
    func   typ    setup    +2.2311   +2.2438    -12.7   200       -93.1      6.2  scan_out[2]
    shift  fast   hold     +0.1011   +0.1005     +0.6   200        -5.1      1.4  reg_rdata[28]
    correlation: PASS, every mode and corner within the tolerances

The "before" figures come from release 1.1's layout with its own extraction
(platform vias) and ``signoff run ... --only slack --out
build/signoff/baseline_slack -j 4 -D layout=DIR`` with that copy's folder,
which gave +0.640 ns setup and +0.085 ns hold, the release's figures. The
target failed on 10 of 12 lines there (``CORRELATION_LAYOUT`` and
``CORRELATION_SIGNOFF`` pointed at that layout and run):

.. code-block:: text

    func   fast   hold     +0.1247   +0.0984    +26.4   200       +94.2     17.0  u_table_writer.word_generated[19]$_DFF_P_/D  OFF: worst, largest, mean
    shift  slow   setup    +5.8631   +5.7729    +90.2   200      +790.4    476.3  g_lane[2].u_lane.emission[52]$_DFF_P_/SCE  OFF: worst, largest, mean
    correlation: FAILED, 10 problems

Differences are the flow's slack less sign-off's, in ps. Worst gives the
flow's and sign-off's worst slack in ns with their difference, and the
endpoint columns give the largest and mean difference over sign-off's 200
worst endpoints.

.. list-table:: Flow against sign-off, before (platform vias, release 1.1 layout) and after (kit figures, this run's layout)
   :header-rows: 1
   :widths: 16 24 14 24 14

   * - Mode, corner, check
     - Worst, before
     - Endpoints, before
     - Worst, after
     - Endpoints, after
   * - func slow setup
     - +0.6293 / +0.6400 (-10.8)
     - -104.1, 33.4
     - +0.5893 / +0.5826 (+6.7)
     - -74.8, 12.1
   * - func slow hold
     - +0.3631 / +0.3577 (+5.4)
     - -50.8, 6.9
     - +0.3342 / +0.3348 (-0.5)
     - +16.3, 4.2
   * - func typ setup
     - +2.1055 / +2.1205 (-15.0)
     - -89.5, 10.1
     - +2.2311 / +2.2438 (-12.7)
     - -93.1, 6.2
   * - func typ hold
     - +0.2160 / +0.2259 (-9.9)
     - +87.4, 6.4
     - +0.2302 / +0.2283 (+1.9)
     - +9.0, 2.4
   * - func fast setup
     - +2.7103 / +2.7187 (-8.4)
     - -49.4, 6.9
     - +2.7807 / +2.7877 (-7.0)
     - -61.2, 3.6
   * - func fast hold
     - +0.1247 / +0.0984 (+26.4)
     - +94.2, 17.0
     - +0.1353 / +0.1337 (+1.7)
     - -5.1, 1.4
   * - shift slow setup
     - +5.8631 / +5.7729 (+90.2)
     - +790.4, 476.3
     - +5.1371 / +5.1322 (+4.9)
     - -22.3, 8.2
   * - shift slow hold
     - +0.2931 / +0.2923 (+0.9)
     - -50.8, 6.9
     - +0.3342 / +0.3348 (-0.5)
     - +16.3, 4.2
   * - shift typ setup
     - +8.2477 / +8.1411 (+106.7)
     - +727.7, 512.6
     - +7.7248 / +7.7200 (+4.8)
     - -11.2, 4.2
   * - shift typ hold
     - +0.1533 / +0.1542 (-0.8)
     - +87.4, 6.4
     - +0.1915 / +0.1901 (+1.4)
     - +9.0, 2.4
   * - shift fast setup
     - +9.5901 / +9.4492 (+141.0)
     - +658.5, 490.2
     - +9.1743 / +9.1694 (+4.9)
     - +11.1, 4.3
   * - shift fast hold
     - +0.0827 / +0.0845 (-1.8)
     - +94.2, 16.9
     - +0.1011 / +0.1005 (+0.6)
     - -5.1, 1.4

With 2 ohm vias the flow read the ``scan_en`` tree's ten levels, each with
many vias, up to 0.79 ns faster than sign-off did, and hold into register
inputs up to 94 ps better. With the kit's figures the largest endpoint
differences left have other causes. In OpenROAD with the flow's SPEF, the
slow corner's -74.8 ps was -74.1 ps against sign-off's SPEF and -0.6 ps of
timer, because the layout tool's extraction reads 2.1% more capacitance on
the same wires (756.7 against 740.8 pF). The typical corner's -93.1 ps on
``scan_out[2]`` was all timer (-93.3 ps), on an output whose budget counts
from a register's clock, which the two timers take differently
(the tools' notes, section Hand-off timing).

Layout on the corrected flow
----------------------------

.. code-block:: text

    signoff run signoff/asolo_ptb.toml --only slack,clocks,electrical --out build/signoff/a_late -j 4
    PASS  electrical   19 of 19 items passed, 132 s
    PASS  slack        42 of 42 items passed, 132 s
    PASS  clocks       16 of 16 items passed, 249 s
    figures: period_ns=7.2727 setup_slack_ns=0.58262 hold_slack_ns=0.10045

.. list-table:: Stepping A, release 1.1 layout against this run's
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - This run
   * - Setup slack, sign-off (func, slow)
     - +0.640 ns
     - +0.583 ns
   * - Hold slack, sign-off (shift, fast)
     - +0.085 ns
     - +0.100 ns
   * - Clock latency and skew, sign-off
     - not recorded, skew 0.455 ns
     - 2.319 ns, skew 0.367 ns
   * - Port-register skew, sign-off (func, shift)
     - 0.250 ns
     - 0.102 ns, 0.185 ns
   * - Clock pin slew at typical, sign-off
     - not recorded
     - 70.9 ps
   * - Clock report, slow
     - 2.190 to 2.563 ns, skew 0.373 ns
     - 2.260 to 2.639 ns, skew 0.378 ns
   * - Clock report, skew at typical and fast
     - 0.248, 0.185 ns
     - 0.250, 0.202 ns
   * - SRAM clock pins against their registers (slow)
     - 0.080 ns
     - 0.122 ns
   * - Stepping B reserve, register port and filter
     - 1.073, 1.107 ns
     - 1.333, 1.606 ns
   * - Reset recovery and removal, slow
     - +3.693, +1.708 ns
     - +3.572, +1.390 ns
   * - ``scan_en`` hold in shift mode, fast
     - +0.588 ns
     - +0.574 ns
   * - Cell area
     - 997,800 um2
     - 1,008,171 um2
   * - Global-route overflow
     - 1,060 gcell edges, 1,850 tracks
     - 843 gcell edges, 1,351 tracks
   * - Router violations, antennas
     - 0, 0
     - 0, 0

Stepping B built on this layout with ``make stepping_b THREADS=4``: 9 spares
used and 29 nets routed again, slow setup +0.590 ns and fast hold +0.135 ns in
the layout tool, no slew, load or fanout violation. ``make base_layers``
found every one of the 10 layers below Metal1 equal to stepping A's.

What failed and what was not checked
------------------------------------

``make correlation`` was seen to fail on a sign-off folder that did not exist
and on release 1.1's sign-off run given for this run's layout, each in all
six sessions, and on release 1.1's layout against its own run (above):

.. code-block:: text

    correlation: FAIL no finished sign-off run in build/signoff/none
    correlation: FAIL sign-off's run in build/signoff/baseline_slack read .../baseline_asolo_ptb/final.def, not build/asolo_ptb/final.def
    correlation: FAILED, 6 problems

``make wire_fit`` failed on a SPEF of another layout (``wire fit: FAIL 5356
routed nets have no parasitics``) and on a missing one.

The flow's stages read the constraints before their extraction, so their port
budgets refer to a register picked on timing without wires. The check reads
them after the parasitics, as sign-off does. Read in the flow's order, this
run's layout differed from sign-off by -51.2 ps on functional setup at the
typical corner, +30.2 ps at the fast corner, -33.8 and +42.1 ps in shift mode,
with means up to 43.5 ps, and by +6.7 and +8.1 ps at the slow corner. This is
open. The layout tool's extraction still reads 2.1% more capacitance than
sign-off's, and its timer up to 94 ps less setup on ``scan_out``, so the
setup bar of 100 ps on single endpoints has 7 ps to spare on this layout.

The routed repair ended its three rounds with 20 data edges over the flow's
own 0.75 ns limit, and the final layout keeps one: a repair buffer chain at
the east edge whose net ``net25012`` has 2.05 mm of wire between pins 212 um
apart, 0.37 pF and a 1.17 ns edge. Sign-off's electrical check passes it
against the cells' own limits. Release 1.1's layout had no such edge.

Not run: the whole sign-off of either stepping, stepping B's sign-off items,
the hand-off views and their checks, power, IR, DRC, LVS, the scan flush, the
four-state check, equivalence and the spare and floorplan checks on this
layout. ``runs/signoff.csv`` still holds release 1.1's figures, so a whole
sign-off of this layout with the record check will fail on setup (0.583
against 0.640 ns) and hold (0.100 against 0.085 ns) until the merged branch
records its own. The spare share on this layout was not measured, and the spare stage
reported 2.32% at placement.
