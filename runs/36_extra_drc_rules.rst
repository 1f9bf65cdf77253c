Extra DRC rules
===============

The kit's extra DRC rules ran once on the final GDS of each level. A release
of a block over 10,000 cells leaves them out, and every level's configuration
turns them off through the common settings, which no other included file can
override, so they had never run on any level's layout before. This was a
one-off check of those rules and not a release or sign-off run. With
``--only``, each run ends in SIGNOFF PARTIAL.

The layouts were those of release 2.1 (final DEF md5 ``da34965e`` for
stepping A, ``db31dd95`` for stepping B, ``551f3342`` for stepping C and
``a791f6ff`` for the derivative) and the 150 MHz grade's final layout (final
DEF ``514472b8``, final GDS ``1ea1b3ed``). The grade's GDS had been left
alone for almost two hours when its run started, and it was unchanged when
the run ended.

Configuration
-------------

Each level has its own configuration in ``signoff/extra_drc/``, named after
the level. It includes the level's limits file and names the level's design
file, final DEF and final GDS. It also sets ``extra_rules = true`` under
``[decks]`` and names the kit's two SRAM macros. A single file with the level
picked by a ``-D`` variable passed ``signoff validate``, but its runs stopped
in the export of the DEF. The macros must be named for the database to read,
and the top cell comes from the design file:

.. code-block:: text

   error run: openroad exited with 1: Error: the layout is of asolo_ptb_b, and the design's top is asolo_ptb

The design files are ``design.json``, ``eco/design_b.json``,
``eco/design_c.json`` and ``designs/asolo_ptb6.json`` (with
``designs/asolo_ptb_150.json`` for the grade), so no single variable can
pick them, and each level got its own file.

Each level was run with::

   signoff run signoff/extra_drc/LEVEL.toml -j 2 --only drc --out build/signoff/extra_drc_LEVEL

Two levels ran at a time: steppings A and B, then stepping C and the
derivative, with the grade started when stepping C ended. Other layout jobs
ran on the same machine. A four-lane run took up to 8.0 GB
(resident, the sign-off command and its KLayout processes together), the
derivative's 10.1 GB, and two runs together 17.0 GB at most. The extra deck
runs on one thread, so every run took about an hour or more.

Results
-------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3577 s
   SIGNOFF PARTIAL asolo_ptb (not signed off): 1 passed; not run: lock, design, bench, ...
   PASS  drc          3 of 3 items passed, 3587 s
   SIGNOFF PARTIAL asolo_ptb_b (not signed off): 1 passed; not run: lock, design, bench, ...
   PASS  drc          3 of 3 items passed, 4058 s
   SIGNOFF PARTIAL asolo_ptb_c (not signed off): 1 passed; not run: lock, design, bench, ...
   PASS  drc          3 of 3 items passed, 5732 s
   SIGNOFF PARTIAL asolo_ptb6 (not signed off): 1 passed; not run: lock, design, bench, ...
   PASS  drc          3 of 3 items passed, 4023 s
   SIGNOFF PARTIAL asolo_ptb_150 (not signed off): 1 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - Level
     - Rules run
     - Rules broken
     - Markers
     - drc check (s)
     - Extra deck, KLayout's log (s)
   * - ``asolo_ptb``
     - 862
     - none
     - 0
     - 3577
     - 3426.44
   * - ``asolo_ptb_b``
     - 862
     - none
     - 0
     - 3587
     - 3438.98
   * - ``asolo_ptb_c``
     - 862
     - none
     - 0
     - 4058
     - 3908.9
   * - ``asolo_ptb6``
     - 862
     - none
     - 0
     - 5732
     - 5540.04
   * - ``asolo_ptb_150``
     - 862
     - none
     - 0
     - 4023
     - 3841.54

The drc check held each GDS to its database first (0 shapes missing, 0
cells differing) and then ran 862 KLayout rules. Stepping C's last whole
run without the extra rules, in ``build/signoff/asolo_ptb_c``, ran 590. Each
check's time covers the export, the main deck and the extra deck, and was
measured with another run and the layout jobs beside it.

No rule was broken, so there is no marker cause to give. All four marker
files of each run (``front``, ``back``, ``wells`` and ``extra.lyrdb``) hold
no item, and every extra deck's log ends with ``Number of DRC errors for
maximum rule set: 0``.

Not run
-------

The inside of the kit's SRAM macros was not checked, because drc takes them
as black boxes and checks only their pins and the spacing and shorts to their
metal. The density rules were not run (``density was not checked``), nor was
lvs or any other check.
