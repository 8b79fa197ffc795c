Release 1.2 build
=================

Run r19 is the release build of release 1.2. It ran ``make signoff-record`` in a clean checkout of 934baae with
an empty build folder, eight threads for placement, six for the stages after it and eight for each sign-off, in
105 minutes. Its flow is that of r18 (``runs/r18_area_recovery.rst``), with the content stamps of
``runs/build_stamps.rst`` and the floorplan check that traces a chain to ``scan_out`` through buffers.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Verdict
   * - ``make signoff-record``
     - 934baae
     - ``SIGNOFF FAIL`` for both grades on ``rebuilt`` alone, 29 passed, with release 1.1's views committed. Own
       checks passed for both grades. The views and figures of r19 were committed in 9e78309
   * - ``make eco views`` in the first checkout, brought to 45d72ad
     - 45d72ad
     - the views again, once, because their stamp now holds their constraints; all seven equal the committed
       ones byte for byte
   * - ``make eco views`` in a second clone at another path, with the same build folder
     - 45d72ad
     - nothing ran (13 s), and nothing with an unrelated variable in the environment and on make's command line
   * - ``signoff run signoff/mct.toml --release`` and ``signoff run signoff/mct_1100.toml --release``
     - 45d72ad
     - ``SIGNOFF PASS mct: 31 passed; not applicable: frozen, antenna, levels`` and ``SIGNOFF PASS mct_1100: 31 passed; not applicable: frozen, antenna, levels``

Every stage of r19 gave the figures of r18 to 0.1 ps, and its netlist and its seven views equal r18's byte for
byte, so the flow repeated exactly across the two checkouts. The sign-off figures of both grades equal r18's
(``runs/r18_area_recovery.rst``): setup +139.1 ps at 1.0 GHz and +48.1 ps at 1.1 GHz at SS, hold +27.1 ps at SS
and +2.1 ps at FF, 888 hold buffers in 33,846 placed cells.

The views stage had compared the dates of the constraints and grade configurations with its outputs, and a second
clone's newer files would have run it again:

.. code-block:: text

   flow: inputs of views changed: flow/constraints/func.sdc, flow/constraints/shift.sdc, signoff/mct.toml, signoff/mct_1100.toml

From 45d72ad these files are part of the views' content stamp.

Files
-----

- ``runs/r19_paths.txt``: worst setup and hold path of every group, both modes, for each grade.
- ``runs/r19_lanes.txt``: accumulate-loop slack of every lane at SS and FF for each grade.
- ``runs/r19_hold_ff.txt``: the 20 worst hold paths at FF in the functional mode.
- ``runs/r19_endpoints.txt``: setup slack of every endpoint at SS at 909 ps on the routed database.
- ``runs/final.png``: the layout picture of r19.

The hold buffers by class, the scan links, the memory inputs and the hold loss by stage of r18 stand for r19,
whose database is the same (``runs/r18_*.txt``).
