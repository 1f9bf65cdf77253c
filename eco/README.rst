Stepping B
==========

Stepping B is a metal-only respin of stepping A with two changes: error-flagged
fields pass the filter whatever the predicates say, and ``STATUS[2]``
(``STALL_SEEN``) records that a full reorder buffer held the record input back.
The specification and the interface description give both as software sees
them. Stepping A's RTL and layout scripts stay as they are, so make rebuilds
stepping A's database first and changes a copy of it. The RTL carries both
changes behind the parameters ``ERROR_PASS`` of ``ptb_filter`` and
``STALL_FLAG`` of ``ptb_reg_port``, and the testbench and model carry their
checks behind the define ``DUT_STEPPING_B``, so one testbench serves both
steppings and the six-lane top ``asolo_ptb6``.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``rtl.patch``
     - Stepping B's RTL against ``rtl/``: the top renamed ``asolo_ptb_b``,
       with ``ERROR_PASS`` and ``STALL_FLAG`` set, which turn on the bypass
       on the filter's pass decision and the ``stall_seen`` register in the
       register port with its read at ``STATUS[2]``
   * - ``design_b.json``
     - The design description that the sign-off configuration
       ``signoff/asolo_ptb_b.toml`` reads, naming the patched copies. Its
       bench ``defines`` give the testbench and model ``DUT_MODULE`` =
       ``asolo_ptb_b`` and ``DUT_STEPPING_B`` = 1: the model keeps
       error-flagged fields, the ``split`` run goes on with ``stallflag`` and
       the ``filtersplit`` run with ``errorpass`` (see ``tb/README.rst``)

``make b-src`` copies ``rtl/``, ``tb/`` and ``model/`` into
``build/asolo_ptb_b/src/`` and applies every patch in ``eco/`` there, which is
``rtl.patch`` alone: the testbench and model copies are the sources as they
stand. Stepping B's bench was a patch, ``bench.patch``, until the six-lane
bench took its checks behind ``DUT_STEPPING_B``.

Building stepping B
-------------------

``make stepping_b`` runs these steps on stepping A's final layout:

#. ``flow/stepping_b_points.py`` reads the final DEF and the cells' Liberty
   functions and finds where the changes attach, by function and not by name:
   the nets that carry the pass decision into the rest of the logic (it
   evaluates the decision's whole cone over its 17 registers), the nets that
   decode the ``STATUS`` address, the access cycle and a write, and the
   registers that the changes read. It fails if any of them is missing or the
   decision leaves its cone in a form that the script does not handle. It
   writes ``build/asolo_ptb_b/points.tcl``. Stepping A's RTL keeps the
   inverted pass decision as one wire (``u_filter.g_rule_pass.drop_term``),
   and the restore term of each lane's decode state as another
   (``g_state_restored.restore_term``), because a new synthesis of stepping A
   can otherwise merge them into shared gates where no change point is found.
#. ``flow/stepping_b.tcl`` reads stepping A's final database and reconnects
   nine spare cells of the nearest clusters: a ``nor2``, a ``nand2`` and an
   ``inv`` hold the inverted pass decision low while either error flag is set,
   and a spare flop with two ``mux2``, a ``nand2`` and two ``and_or`` gates
   make the stall flag, its clear on a write of 1 and its read. Among nets
   that carry the same signal it takes the nearest one with the setup reserve
   to spare. It adds and moves no cell. It routes the changed nets again,
   times the result at every corner on scaled capacitance, and writes
   ``final.odb`` and ``final.def`` with the top renamed ``asolo_ptb_b``.
#. The GDS merge writes ``final.gds``, and synthesis of the patched RTL writes
   ``synth.v``, which sign-off's equivalence check compares with the changed
   layout.

``make base_layers`` compares every layer below Metal1, contacts included, of
stepping B's GDS with stepping A's after flattening both, and fails on any
difference. ``make signoff-b`` runs it, the four-state reset check on the
patched RTL, the clock report and the floorplan check on the changed layout,
and the sign-off command with ``signoff/asolo_ptb_b.toml``, whose
``[frozen]`` table holds placement, base layers, pins and outline to stepping
A's final DEF. ``make handoff-b`` writes stepping B's hand-off views.

The spare check is not run on stepping B, because its rule that every spare
stays free no longer holds once the change uses nine of them.

Stepping C
----------

Stepping C is a metal-only respin of stepping B that fixes the record input
erratum (specification, sections Record input erratum and Stepping C). The
RTL carries the fix behind ``RECORD_FIX`` of ``ptb_lane``,
``ptb_descriptor``, ``ptb_record_in`` and ``ptb_reg_port``, off in steppings
A and B, and the testbench and model carry its checks behind the define
``DUT_RECORD_FIX``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``stepping_c/rtl.patch``
     - Stepping C's RTL against stepping B's copy: the top renamed
       ``asolo_ptb_c`` with ``RECORD_FIX`` set
   * - ``design_c.json``
     - The design description that ``signoff/asolo_ptb_c.toml`` reads, with
       the bench defines ``DUT_MODULE`` = ``asolo_ptb_c``,
       ``DUT_STEPPING_B`` = 1 and ``DUT_RECORD_FIX`` = 1

``make c-src`` copies ``rtl/``, ``tb/`` and ``model/`` into
``build/asolo_ptb_c/src/`` and applies stepping B's patch and then stepping
C's. ``make stepping_c`` then runs these steps on stepping B's final layout:

#. ``flow/stepping_c_points.py`` follows ``restore_valid`` and
   ``segment_active`` forward to the registers that the fix takes them away
   from (every lane's decode state and emission, and the split registers),
   finds the pins where logic that only those registers read takes them from
   logic that others read too, and works out the constant each such pin must
   hold from its net's truth table. It also finds the ``ID`` address decode,
   the access cycle, the issue and the registers that take ``ID[1]`` and the
   split count. It fails if a pin's value is not a constant.
#. ``flow/stepping_c.tcl`` holds the pins from spare tie cells, eight pins a
   tie cell at most, and reconnects a spare ``and_or`` for ``ID[1]`` and a
   spare ``mux2`` on the split count register. It adds and moves no cell,
   takes only spares that stepping B left free, routes the changed nets
   again, prints the slack of every changed net and the spares left free of
   each kind, and writes ``final.odb`` and ``final.def`` named
   ``asolo_ptb_c``.
#. The GDS merge writes ``final.gds``, and synthesis of the patched RTL
   writes ``synth.v`` for the equivalence check.

``make base_layers-c`` compares every layer below Metal1 of stepping C's GDS
with stepping A's. ``make signoff-c`` runs it, the four-state reset check on
the patched RTL, the clock report and the floorplan check on the changed
layout, the sign-off command with ``signoff/asolo_ptb_c.toml``, whose
``[frozen]`` table holds stepping C to stepping B's final DEF, and then the
hand-off views and their checks.
