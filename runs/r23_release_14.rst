Run r23: release build of releases 1.3 and 1.4
==============================================

Run r23 is the release build of release 1.4, and the rebuild of release 1.3 after the fix of its views' order. It
ran ``make signoff-record`` in a clean checkout of 7f43794 with an empty build folder, on the machine of run
r22: r19's database and views, the wraps ECO's database of run r20 and its views, the margin ECO's database of run
r22 and its views, and the sign-off, own checks, views checks, reports, hand-off folder and four-state simulation
of all six configurations, then ``signoff run --release`` of each configuration into a folder of its own.

Release 1.3's failed rebuild
----------------------------

Release 1.3's first rebuild on another machine than r21's, ``make signoff`` from a clean checkout of e7ed237 with an
empty build folder, gave ``SIGNOFF PASS`` in both of release 1.2's configurations and ``SIGNOFF FAIL`` in both of
release 1.3's, on ``rebuilt`` alone (31 passed each):

.. code-block:: text

   FAIL  rebuilt      4 of 6 items passed, 0 s
           fail views/wraps/mct_wraps_func.sdc: differs from build/flow/views_wraps/mct_wraps_func.sdc
           fail views/wraps/mct_shift.sdc: differs from build/flow/views_wraps/mct_shift.sdc

and the same in ``mct_1100_wraps`` (``mct_1100_wraps_func.sdc``, ``mct_shift.sdc``). The files differed in order
alone: the rebuild had the four ``set_timing_derate`` lines of ``fakeregfile_32x46`` ahead of the four of
``fakeram_256x128``, where the committed files have them after (lines 1205 to 1212). The views check and hand-off
folder of both ECO grades then failed on that verdict; every other check and figure of release 1.3 was as
released.

Cause
~~~~~

The resolved constraints are written by OpenSTA's ``write_sdc`` (``flow/scripts/handoff.tcl``, ``make views``).
It writes the derates of single library cells, instances and nets from maps keyed by the address of the object
in the timer's memory (OpenSTA's ``WriteSdc`` writes the cell derates by iterating the constraints'
``cell_derating_factors_`` map, keyed by ``const LibertyCell *``). The two memories' cells are the only objects
with derates of their own (``flow/constraints/mct.sdc``, 10% on the memories' delays and checks), so their two
groups of four lines come out in the order of the two cells' addresses, which follows from how the process
allocated memory before it read the libraries. That allocation can change with the process's environment: on the
machine of the fix, an empty HOME reversed the two groups against the same database and script, and on the
machine that filed the failure the rebuild reversed them. On the machine of this run, the view writer without
its sort, run in eleven separate OpenROAD processes on release 1.2's database (HOME set, empty, missing and with
a Python user folder of 40 files; 300, 5,000 and 70,000 bytes of extra environment; ``MALLOC_ARENA_MAX=1``), wrote
the committed order every time. The order is therefore not fixed by anything that the project controls, and a
view that depends on it cannot be rebuilt exactly on every machine.

The other groups of these files (the ports' input and output delays, loads and driving cells, the path groups'
lists of cells, the exceptions, clocks and case analysis) were not traced through ``write_sdc``'s source in full.
They came out in the same order on the machine that filed the failure, on the machine where the views were
committed again (e63dd52) and on this one: ``views-repeat`` below compares this machine's copies with those
committed views byte for byte.

Fix
~~~

Since commit e63dd52 the view writer puts the derate lines of single objects in order of the object's name after
``write_sdc``, each object's lines in ``write_sdc``'s own order, where the first of them stood, and heads the
file with three lines that say how it is written. The six SDC views of releases 1.2 and 1.3 were committed again:
their lines are otherwise unchanged. ``make views-repeat VIEWS_REPEAT=eco|wraps|margin`` writes a release's views
five times, each by its own make and OpenROAD processes, with HOME as given, empty, missing and unset, on 4, 1 and
8 threads, and ``scripts/views_repeat.py`` requires every copy to equal the others and the committed views byte
for byte. On the main build of this machine (run r22's):

.. code-block:: text

   views-repeat eco: PASS 7 files, 5 copies each
   views-repeat wraps: PASS 7 files, 5 copies each
   views-repeat margin: PASS 7 files, 5 copies each

Each of the three covers the LEF, the functional SDC of both grades, the shift SDC and the Liberty views at SS,
TT and FF. The script fails on a copy of release 1.3's shift view with the two memories' derate lines in the order of
the failed rebuild (the fault run of ``tests/faults/own_scripts.sh``, which CI runs), naming line 1208, the
failed rebuild's line 1205 below the three-line header.

Other generated files
~~~~~~~~~~~~~~~~~~~~~

``rebuilt`` compares the LEF, the Liberty views and the resolved SDC of each release with the committed views;
``views-repeat`` covers all of them above. The own checks compare the scan chain files (``scan_chains.txt``,
``scan_chains_cts.txt``, ``wraps_scan_chains.txt``) with the database that the same build wrote, and the hand-off
notes compare SHA-256 sums of the database and GDS with the sign-off's inputs; neither compares a committed text.
Between the main build of r22 and this build, on the same machine from separate checkouts and empty build folders,
``cmp`` found these equal byte for byte: ``synth.odb``, ``detail_route.odb``, ``final.odb``, ``eco.odb``, ``eco.def``,
``eco.v``, ``wraps.odb``, ``wraps.def``, ``wraps.v``, ``margin.odb``, ``margin.def``, ``margin.v``, the three
chain files and the margin stage's correlation table, round table and change list. ``margin.spef`` differs in its
``*DATE`` line alone, and ``margin.gds`` in 936 bytes of time stamps at the same size. The hand-off notes were not
compared between builds, since the main build's sign-off of r22 did not pass and its hand-off folder stopped; each
build's notes are written from its own sums.

Sign-off
--------

``make signoff-record`` took 144 minutes on 15 cores. It rebuilt r19's, r20's and r22's databases, equal to the
main build's as above, and the views of all three; ``rebuilt`` found every view equal to the committed ``views/``,
``views/wraps/`` and ``views/margin/`` in all six configurations (6 of 6 items each).

.. code-block:: text

   SIGNOFF PASS mct: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mct_1100: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mct_wraps: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS mct_1100_wraps: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS mct_margin: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS mct_1100_margin: 31 passed; not applicable: antenna, levels, record
   signoff: PASS mct mct_1100 mct_wraps mct_1100_wraps mct_margin mct_1100_margin, own checks, views checks, reports, hand-off folders and four-state simulations

``--record`` left the rows of the four earlier configurations of ``runs/signoff.csv`` unchanged and added the rows
of ``mct_margin`` and ``mct_1100_margin``. ``signoff run --release`` of each configuration, into its own folder on
the same build at the same commit, each after that configuration's ``--record`` run:

.. code-block:: text

   SIGNOFF PASS mct: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mct_1100: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mct_wraps: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mct_1100_wraps: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mct_margin: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mct_1100_margin: 32 passed; not applicable: antenna, levels

Release 1.3 before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of release 1.3 did not move: its rows of ``runs/signoff.csv`` are unchanged, and the own checks give
r21's figures. Setup at SS is +139.5 ps at 1.0 GHz and +48.5 ps at 1.1 GHz, hold +26.7 ps at SS and +2.2 ps at
FF, 33,912 placed cells of 4,972.3 um2, IR drop 1.39% and 1.52%, power 86.5 mW and 95.0 mW (estimates), as in
r21 and in the failed rebuild. Release 1.2's figures are r19's.

Release 1.4
~~~~~~~~~~~

The margin database gives run r22's figures in both grades:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r20)
     - Release 1.4 (r22)
   * - Hold at FF, func and shift
     - +2.2 ps
     - +8.06 ps
   * - Hold at SS, func and shift
     - +26.7 ps
     - +26.7 ps
   * - Setup at SS, 1.0 GHz and 1.1 GHz
     - +139.5 ps, +48.5 ps
     - +139.5 ps, +48.5 ps
   * - ``[frozen]``
     - 98 added, 32 removed, 0 resized, 0 moved, 424 nets (against r19)
     - 1 added, 0 removed, 0 resized, 0 moved, 2 nets (against r20)
   * - Placed cells, cell area
     - 33,912, 4,972.3 um2
     - 33,913, 4,972.3 um2
   * - Clock insertion at SS, TT, FF
     - 279.7, 209.7, 171.2 ps
     - 279.7, 209.7, 171.2 ps
   * - Clock skew at SS, TT, FF
     - 42.8, 35.3, 31.4 ps
     - 42.8, 35.3, 31.4 ps
   * - Scan chains
     - 633 to 642 (1.4%), all shift
     - 633 to 642 (1.4%), all shift
   * - SLVT share
     - 22.4%
     - 22.4%
   * - IR drop (estimate), 1.0 and 1.1 GHz
     - 1.39%, 1.52%
     - 1.39% (9.70 mV), 1.52% (10.66 mV)
   * - Power on the workload (estimate), 1.0 and 1.1 GHz
     - 86.5 mW, 95.0 mW
     - 86.5 mW, 95.0 mW
   * - Port arcs against ``views/wraps/``
     - 
     - within 0.0109 ps at SS, 0.0070 ps at TT, 0.0051 ps at FF (``scan_out[2]``)

The ``rtl`` check of both margin configurations passes with release 1.3's ``[[retimed]]`` entry, with 37 of
16,403 compare points on its random runs, as on r20; ``equiv`` proves the margin database equal to the patched
RTL's netlist. The hand-off folder ``build/flow/handoff_margin`` names run r22 and says that both sign-offs passed
on its database (SHA-256 ``f0292a6e...``) and GDS. Its hold report, at this commit, counts 889 hold buffers; it
did not yet name the margin ECO's delay cell, which commit 2d33679 adds (890 on the main build of r22).

What was not run
----------------

``make views-repeat`` was not run on this build; it ran on the main build of r22, whose databases this build
equals. ``make endpoints``, ``make hold-stages``, ``make scan-links`` and ``make memory-inputs`` were not run on
the margin database.
