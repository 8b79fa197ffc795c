Release notes
=============

Release 1.4
-----------

Release 1.4 is release 1.3 with at least +7.0 ps of hold at every endpoint at sign-off, at SS and FF, in func and
shift, in both grades, so that a chip that times the block flat with its neighbours keeps its hold: on this kit a
flat run has read hold inside a block 4 to 6 ps worse than the block's own sign-off, and 1 ps is left for drift and
round-off. Release 1.3 signed off with +2.2 ps at FF on the memory input ``pair[3].u_store_a/u_macro/wdata_in[0]``.
The change is a timing ECO on release 1.3's routed database r20: one ``HB1xp67_ASAP7_75t_L`` delay cell on that
input's branch, outside the memory's halo, with only the two nets that it splits routed again and its row filled
again. The function, ports, pins, outline, macros, clock tree and LEF are release 1.3's, and so are the resolved
constraints; the Liberty views are in ``views/margin/``, and their port arcs lie within 0.011 ps of release 1.3's.

Release 1.4 is the product. The margin database of run r22 passed ``signoff run signoff/mct_margin.toml
--release`` (1.0 GHz) and ``signoff run signoff/mct_1100_margin.toml --release`` (1.1 GHz) in the release build
r23, which rebuilt it from a clean checkout of 7f43794 with an empty build folder. Releases 1.3 and 1.2 stay
buildable and pass their configurations with ``--release`` in the same build. The hand-off folder of release 1.4
is ``build/flow/handoff_margin``.

What changed
~~~~~~~~~~~~

* ``eco/margin/`` holds the stages (``make margin``). Before any repair they time r20's database with the
  sign-off's own constraint files, corners, OCV and an extraction of the routed wires, and stop unless their hold
  slack agrees with the sign-off's within 0.5 ps at every endpoint below 12 ps (388 endpoints, worst difference
  0.00 ps). Each round puts a delay cell on the branch of each endpoint below the target, on a free site with no
  other net's M1 to M3 wire over it, routes only the split nets, fails on a clock net or a routing violation,
  compares every net of the DEF before and after, and judges the round on a fresh extraction.
* ``signoff/mct_margin.toml`` and ``signoff/mct_1100_margin.toml`` judge the margin database with release 1.3's
  design description, patched bench, synthesized netlist and ``[[retimed]]`` entry, with a ``[frozen]`` table that
  starts from r20 and lists the delay cell and the memory whose input it drives.
* ``make margin-views-ports`` compares the port arcs of the margin database's Liberty views with
  ``views/wraps/`` within 0.1 ps.
* The resolved SDC views of every release put the per-cell timing derates in order of the cell's name, since
  ``write_sdc`` writes them in the order of the timer's memory addresses; ``make views-repeat`` writes a release's
  views five times in separate processes and environments and compares them. Release 1.3's first rebuild on another
  machine, from a clean checkout of e7ed237, had failed on ``rebuilt`` for that order alone (lines 1205 to 1212 of
  its resolved SDC), with every other check and figure as released; the release build r23, from a clean checkout of 7f43794, signs
  release 1.3 off again with the reordered views, with the same figures (``runs/r23_release_14.rst``).
* The egress proof of release 1.3 (``make wraps-rtl-check``, ``make wraps-rtl-fault`` and their scripts) is
  removed from ``make signoff`` and the repository. It stood in for the sign-off's ``rtl`` check while that check
  was listed as a fault of the command; the check passes on release 1.3's database since run r21, and the project
  writes no copy of a check that the command makes.
* The hold report, the scan-link and the memory-input reports count the margin ECO's delay cells
  (``margin_hold_<round>_<number>``) as hold buffers, and the content stamp follows the timing sessions' reader of
  variables.

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - r22
     - ``make margin-views`` in the main checkout at 30d1dbf with an empty build folder, after the stamp fix of
       7f43794; ``signoff run`` of both margin configurations at 7f43794 (``runs/r22_margin_eco.rst``)
     - ``margin: PASS after 1 rounds``; both sign-offs 30 passed, failed on ``frozen`` (the memory whose input the
       delay cell drives, then listed under ``except``; ``--only frozen`` passed) and on ``record`` (no row yet)
   * - r23
     - ``make signoff-record`` in a clean checkout of 7f43794 with an empty build folder
       (``runs/r23_release_14.rst``)
     - ``SIGNOFF PASS`` for ``mct`` and ``mct_1100`` (30 passed each), ``mct_wraps`` and ``mct_1100_wraps`` (31
       passed each) and ``mct_margin`` and ``mct_1100_margin`` (31 passed each; not applicable: antenna, levels,
       record), with own checks, views checks, the port-arc comparison, reports, three hand-off folders and three
       four-state simulations passed; r19's, r20's and r22's databases rebuilt byte for byte
   * - r23, release bars
     - ``signoff run --release`` of all six configurations on the same build at 7f43794
     - ``SIGNOFF PASS mct: 31 passed``, ``SIGNOFF PASS mct_1100: 31 passed``, ``SIGNOFF PASS mct_wraps: 32 passed``,
       ``SIGNOFF PASS mct_1100_wraps: 32 passed``, ``SIGNOFF PASS mct_margin: 32 passed`` and ``SIGNOFF PASS
       mct_1100_margin: 32 passed``

Figures of the release
~~~~~~~~~~~~~~~~~~~~~~

Hold is +8.06 ps at FF and +26.7 ps at SS in func and shift at both grades; setup at SS is +139.5 ps at 1.0 GHz
and +48.5 ps at 1.1 GHz, as in release 1.3. The repaired input reads +23.7 ps of hold at FF and +341.9 ps of setup
at 909 ps (+387.6 ps in release 1.3). ``[frozen]`` counts 1 cell added, 0 removed, 0 resized, 0 moved and 2 nets
routed again; the stage removed 3 fill cells and added 2. 33,913 cells are placed, of 4,972.3 um2. Clock
insertion and skew, scan chains, SLVT share, IR drop and power equal release 1.3's. ``runs/r22_margin_eco.rst``
compares every path group with r20.

Open items
~~~~~~~~~~

* The repaired input lost 45.7 ps of setup at SS, where the specification expected 10 to 20 ps: the delay cell's
  own delay at SS and its 9.69 um detour to the nearest free site outside the memory's halo.
* The ``rtl`` check of the ECO configurations rests 37 of its 16,403 compare points on its random runs, because of
  the ``[[retimed]]`` entry of release 1.3; ``equiv`` proves the margin database equal to the netlist of the
  patched RTL in full.
* The three surviving mutants of release 1.2 survive on the patched RTL too.

Release 1.3
-----------

Release 1.3 adds ``wraps`` to bits 55:48 of the status beat: the number of RESULT packets that left with their
``wrap`` bit set since reset or the last clear, saturating at 255, read and cleared as the sticky wrap flag is
(see the :doc:`interface` page). The change is an ECO on release 1.2's routed database r19. Every start cell keeps
its place and master, the clock tree keeps its 332 buffers, and the wires of every net outside the change stay as
released. The pins, outline and LEF are release 1.0's, so a top that holds release 1.2's LEF and views needs only
the new Liberty views of ``views/wraps/``.

Release 1.3 was the product until release 1.4. The ECO's database of run r20 passed ``signoff run signoff/mct_wraps.toml --release``
(1.0 GHz) and ``signoff run signoff/mct_1100_wraps.toml --release`` (1.1 GHz) in the release build r21, which
rebuilt it byte for byte from a clean checkout of 453bf7c. Release 1.2's database r19 stays buildable and passes
``signoff/mct.toml`` and ``signoff/mct_1100.toml`` with ``--release`` in the same build. The hand-off folder of
release 1.3 is ``build/flow/handoff_wraps``.

What changed
~~~~~~~~~~~~

* ``eco/wraps/`` holds the RTL, model and testbench patches and the regenerated cases, which ``make`` applies to a
  copy of the sources. The release's RTL, testbench, model, cases and flow are unchanged, and release 1.2's
  database rebuilds byte for byte.
* The patched netlist is compared with r19's on random values, and only the gates that differ are copied: 89
  gates and 8 flip-flops, with 32 old gates swept. The flip-flops hang on the ungated leaf of ``sticky_wrap`` and
  join scan chain 7.
* The ECO's stages route again only the nets whose pins changed and those over a new cell, and repair only the
  endpoints of the change, with one hold buffer.
* ``signoff/mct_wraps.toml`` and ``signoff/mct_1100_wraps.toml`` judge the ECO's database with the patched bench,
  with a ``[frozen]`` table that keeps placement, clock tree and every cell's connections but for the change.
* ``make signoff`` builds and judges both releases. ``make wraps-rtl-check`` proves the egress gates of the patched
  netlist equal to the patched RTL by induction.
* The ECO's configurations list release 1.2's cloned ``u_tap_fetch.header_read_ptr`` under ``[[retimed]]``. Without
  it the ``rtl`` check leaves 57 registers unpaired on the ECO's database (run r20, ``SIGNOFF OPEN``); with it, 37 of
  16,403 compare points rest on the check's random runs (the specification's section Sign-off of the ECO).
* The hold report counts the ECO's hold buffer ``wraps_hold_0``, and ``make wraps-picture`` draws the ECO's cells
  (``runs/wraps.png``).

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - r20
     - ``make eco views wraps`` in a clean checkout of 257287d with an empty build folder, continued at e1ffdd5 and
       53873c7 after two faults of the ECO scripts (``runs/r20_wraps_eco.rst``), then ``make signoff-record`` at
       ac7996b, brought to 5df1237 before the ECO's sign-offs
     - ``SIGNOFF PASS mct: 30 passed`` and ``SIGNOFF PASS mct_1100: 30 passed`` (not applicable: frozen, antenna,
       levels, record), with own checks, views checks, reports, hand-off folder and four-state simulation passed.
       ``SIGNOFF OPEN mct_wraps: 30 passed; open: rtl`` and ``SIGNOFF OPEN mct_1100_wraps: 30 passed; open: rtl``
       (not applicable: antenna, levels, record), with own checks and the four-state simulation passed
   * - r20, release bars
     - ``signoff run signoff/mct.toml --release`` and ``signoff run signoff/mct_1100.toml --release`` on r20's
       rebuild of r19, with the files of a3cfbd5 but for two documents
     - ``SIGNOFF PASS mct: 31 passed`` and ``SIGNOFF PASS mct_1100: 31 passed`` (not applicable: frozen, antenna,
       levels). ``--release`` was not run on the ECO configurations in r20, which could not pass it while the rtl row
       was open; r21 ran it
   * - r20, ECO reruns
     - the ECO's views checks, reports, hand-off folder, ``make wraps-rtl-check`` and ``make wraps-rtl-fault`` on
       the same build at ca74fb5, after the two fixes named in ``runs/r20_wraps_eco.rst``
     - all passed; the hand-off folder said that the layout was not signed off
   * - r20, second build
     - ``make eco views wraps`` from an empty build folder in another checkout
     - the same r19 database, ECO database and views, byte for byte
   * - r21
     - ``make signoff-record`` in a clean checkout of 453bf7c with an empty build folder, after the ``[[retimed]]``
       entry of the ECO's configurations (``runs/r21_release_13.rst``)
     - ``SIGNOFF PASS`` for ``mct`` and ``mct_1100`` (30 passed each) and for ``mct_wraps`` and ``mct_1100_wraps``
       (31 passed each; not applicable: antenna, levels, record), with own checks, views checks, reports, both
       hand-off folders, both four-state simulations and the egress proof passed; r19's and r20's databases rebuilt
       byte for byte
   * - r21, release bars
     - ``signoff run --release`` of all four configurations on the same build at 453bf7c
     - ``SIGNOFF PASS mct: 31 passed``, ``SIGNOFF PASS mct_1100: 31 passed``, ``SIGNOFF PASS mct_wraps: 32 passed``
       and ``SIGNOFF PASS mct_1100_wraps: 32 passed``

Figures of the release
~~~~~~~~~~~~~~~~~~~~~~

Setup at SS is +139.5 ps at 1.0 GHz and +48.5 ps at 1.1 GHz, hold +26.7 ps at SS and +2.2 ps at FF, with 33,912
placed cells of 4,972.3 um2. The ECO added 98 cells, removed 32, resized and moved none, and routed 424 nets again.
Clock insertion, skew, IR drop and power equal release 1.2's. ``runs/r20_wraps_eco.rst`` compares every path group
with r19.

Open items
~~~~~~~~~~

* The ``rtl`` check of the ECO's configurations rests 37 of its 16,403 compare points on its random runs (64 runs
  of 20,000 cycles, no difference), because of the ``[[retimed]]`` entry above; release 1.2's configurations rest
  one. ``equiv`` proves the ECO's database equal to the netlist of the patched RTL in full.
* Hold at FF is +2.2 ps on the store input that held r19's +2.1 ps, below the ECO stage's 8 ps target; release
  1.4 repairs it.
* The ECO routed again the output nets over its new cells, so 53 ``out_tdata`` clock-to-output arcs move by more
  than 1 ps (``out_tdata[53]`` by 18.9 ps); a top must take the views of ``views/wraps/``.
* Synthesis of the patched copy gives the ingress other gates than release 1.2's netlist, although its RTL is
  unchanged; the ECO's database keeps r19's ingress, and ``equiv`` proves it equal to that netlist.
* The three surviving mutants of release 1.2 survive on the patched RTL too.

Release 1.2
-----------

Release 1.2 is release 1.1's ``mct`` block with its hold buffers recovered on the same silicon plan. The RTL,
the outline, the pins, the macros, the power grid and the LEF are those of releases 1.0 and 1.1, and the released
testbench passes unchanged. The routed database of run r19 passed ``signoff run signoff/mct.toml --release``
(1.0 GHz) and ``signoff run signoff/mct_1100.toml --release`` (1.1 GHz) at commit 45d72ad. Run r19
started from a clean checkout of 934baae with an empty build folder. The commits up to 45d72ad add its views
and figures, and put the views' constraints into their content stamp, which changes no stage of the flow and
rebuilt views equal to the committed ones.

What changed
~~~~~~~~~~~~

* Hold repair targets follow the loss measured per endpoint from each repair stage to the sign-off extraction
  (``make hold-stages``): 9 ps at the tree and global-route stages and 8 ps in the ECO stage, instead of 15 and
  18 ps.
* Hold repair may use the kit's ``HB1xp67`` to ``HB4xp67`` delay cells, and takes ``HB4xp67``. The stock list of
  cells not to use still bars them everywhere else.
* The constraints derate the memories' setup and hold checks by 10%, as their delays already were, so a memory
  input's 50 ps hold time is judged as 55 ps at FF in both grades.
* The tree stage walks each scan chain in 4 ps bands of fast-corner clock arrival by place.
* The ECO stage routes again only the nets that its repair changed and those that run over a new or changed cell,
  and routes again any net that the router names in a violation.
* A stage's stamp holds the content of its inputs and the values of the settings that it reads, so a clone at
  another path reuses every stage of a build folder (``runs/build_stamps.rst``).
* The floorplan check traces a chain's last flip-flop to ``scan_out`` through buffers, and the ``hold-stages``,
  ``scan-links`` and ``memory-inputs`` reports are new.

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - r18
     - ``make signoff-record`` in a clean checkout of 7d5e875 with an empty build folder, 115 minutes
     - ``SIGNOFF FAIL`` for both grades on ``rebuilt`` and on ``faults``, where the floorplan check read a chain
       as broken on the clean copy. Every timing, layout and function check passed
   * - r19
     - ``make signoff-record`` in a clean checkout of 934baae with an empty build folder
     - ``SIGNOFF FAIL`` for both grades on ``rebuilt`` alone, 29 passed, before its views were committed. Own checks passed for both grades
   * - r19, release
     - ``signoff run signoff/mct.toml --release`` and ``signoff run signoff/mct_1100.toml --release`` at commit
       45d72ad on the database of r19, then ``make views-check views-fault reports handoff-folder`` and the
       four-state simulation
     - ``SIGNOFF PASS mct: 31 passed; not applicable: frozen, antenna, levels`` and ``SIGNOFF PASS mct_1100: 31 passed; not applicable: frozen, antenna, levels``

The netlist and the views of r19 equal those of r18 byte for byte, so the flow repeated exactly at a fixed
thread count across the two checkouts and the change of stamps.

Figures of the release
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade, run r19
     - 1.1 GHz grade, run r19
   * - Setup slack at SS, hold slack at SS and FF
     - +139.1 ps, +27.1 ps, +2.1 ps
     - +48.1 ps, +27.1 ps, +2.1 ps
   * - Clock insertion and skew at SS, TT, FF (own report)
     - 279.7 / 42.8 ps, 209.7 / 35.3 ps, 171.2 / 31.4 ps
     - the same tree
   * - Accumulate loops, worst lane
     - setup +469.6 ps at SS, hold +9.5 ps at FF
     - setup +378.6 ps at SS, hold +9.5 ps at FF
   * - Placed cells, hold buffers, SLVT share
     - 33,846, 888, 22.4%
     - the same cells
   * - Cell area
     - 4,963.7 um2
     - the same cells
   * - Power on the workload and static IR drop (estimates)
     - 86.5 mW, 1.39%
     - 95.0 mW, 1.52%
   * - Full KLT group, write-back latency
     - 1,087 cycles, 5 cycles
     - 1,087 cycles, 5 cycles

.. list-table:: Power on the workload by group (estimates, mW)
   :header-rows: 1

   * - Group
     - 1.0 GHz, r17
     - 1.0 GHz, r19
     - 1.1 GHz, r17
     - 1.1 GHz, r19
   * - Memories
     - 69.87
     - 69.87
     - 76.68
     - 76.67
   * - Clock network
     - 3.27
     - 3.24
     - 3.60
     - 3.56
   * - Registers
     - 6.80
     - 6.80
     - 7.47
     - 7.47
   * - Other logic
     - 7.27
     - 6.61
     - 7.98
     - 7.25
   * - Total
     - 87.22
     - 86.51
     - 95.73
     - 94.95
   * - Of it leakage
     - 1.41
     - 1.40
     - 1.41
     - 1.40

The groups are the sign-off's power figures, which add up to the total, and leakage is part of each group.

The port paths lost setup slack against release 1.1. At 1.1 GHz ``out_tready`` fell from 93.5 to 57.7 ps and
``in_tvalid`` from 131.9 to 119.4 ps, since each input now passes one ``HB4xp67`` for hold, and ``in_tready`` fell
from 208.5 to 143.3 ps, which was not analysed further. The worst port path, ``out_tlast``, keeps 48.1 ps, and
the integration notes give every port group.

Open items
~~~~~~~~~~

* Hold at FF is +2.1 ps in both grades, on the memory input ``pair[3].u_store_a/u_macro/wdata_in[0]``, below the
  ECO stage's 8 ps target. The stage estimates the nets that it changes from their placement, and a buffer on a
  scan link from the same flip-flop made that estimate read the input as repaired. The sign-off judges hold
  with the specification's 8 ps uncertainty, so the figure is positive margin beyond it.
* Three mutants survive, as in release 1.1. None changes a port or memory pin, and the testbench is the released
  one.
* The Liberty views carry no on-chip variation derates. The integration notes give both figures.
* Power and IR drop are estimates, since the memories have typical-only abstract views.
* The sign-off's DRC deck samples 36 of the die's 160 windows.

Release 1.1
-----------

Release 1.1 is the ``mct`` block of release 1.0 closed at 1.1 GHz, with one RTL and one layout signed off
under both speed grades. The routed database of run r17 passed ``signoff run signoff/mct.toml --release``
(1.0 GHz) and ``signoff run signoff/mct_1100.toml --release`` (1.1 GHz) at commit 1c25892. The commits after
it add only documents and run records, which neither the flow nor the sign-off reads. There is no tag, so the
release is named by its commit.

What changed
~~~~~~~~~~~~

* The constraints take the functional period from the grade (``CORE_CLK_PERIOD_PS``). The flow closes 909 ps,
  and ``signoff/mct.toml`` and ``signoff/mct_1100.toml`` share every setting but their periods, their resolved
  SDC views and the workload period of the power check.
* Both stream buffers keep two entries behind registered pointers. ``out_tready`` and the loader's pop reach
  only the pointer and valid flip-flops, and four copies of the read pointer drive the output multiplexer.
* The loader keeps copies of the drain, compute and retire counts, loaded from their next values, and the tap
  fetch keeps its step-header words behind a read pointer. The configuration check sums its tap counts as a
  tree, and the group counter counts by enable.
* The macro columns are frozen with the outline, so the macros, pins, power grid and LEF equal release 1.0's.
* The tree stage estimates the clock trunk with its extracted R and C, and reports its arrivals also without
  derates.
* The ECO stage repairs slew with 20% margin and hold 3 ps beyond the flow's 15 ps, routes every signal net
  again and keeps the clock tree's wires, retries past a pin without access point, and fails on any routing
  violation left.
* ``make signoff`` signs off both grades and runs the own checks, the views check and the reports for each.

Every port cycle is as released, and the released testbench passes all twelve runs unchanged.

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - r16
     - ``make signoff-record`` in a clean checkout with an empty build folder (commits 2706b70 to 5baaade,
       the ECO stage run again after its change)
     - ``SIGNOFF FAIL`` for both grades on ``rebuilt`` and ``electrical``: the full reroute of the ECO stage
       took one scan enable net to 363 ps of slew against 320 ps
   * - r17
     - ``make signoff-record`` in a second clean checkout, whose build folder started from r16's without its
       ECO results (started at commit ff31cd7, the ECO stage at 35506fd); every stage after synthesis ran
       again
     - ``SIGNOFF FAIL`` for both grades on ``rebuilt`` alone, with the views of release 1.0 committed. Own
       checks, views checks and reports passed for both grades. The views of r17 and its record were
       committed
   * - r17, release
     - ``signoff run signoff/mct.toml --release`` and ``signoff run signoff/mct_1100.toml --release`` at
       commit 1c25892 on the database of r17
     - ``SIGNOFF PASS mct: 31 passed; not applicable: frozen, antenna, levels`` and ``SIGNOFF PASS mct_1100: 31
       passed; not applicable: frozen, antenna, levels``

Synthesis of r17 is that of r16, which ran from an empty build folder with the same RTL and settings. Every
stage of r16 and r17 before the ECO stage gave the same figures to 0.1 ps.

Figures of the release
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade, run r17
     - 1.1 GHz grade, run r17
   * - Setup slack at SS, hold slack at SS and FF
     - +126.3 ps, +27.9 ps, +11.7 ps
     - +35.3 ps, +27.9 ps, +11.7 ps
   * - Clock insertion and skew at SS, TT, FF (own report)
     - 281.8 / 47.2 ps, 211.1 / 38.8 ps, 172.2 / 34.3 ps
     - the same tree
   * - Accumulate loops, worst lane
     - setup +446.8 ps at SS, hold +17.7 ps at FF
     - setup +355.8 ps at SS, hold +17.7 ps at FF
   * - Placed cells, hold buffers, SLVT share
     - 37,756, 4,790, 20.0%
     - the same cells
   * - Power on the workload and static IR drop (estimates)
     - 87.2 mW, 1.54%
     - 95.7 mW, 1.70%
   * - Full KLT group, write-back latency
     - 1,087 cycles, 5 cycles
     - 1,087 cycles, 5 cycles
   * - Mutants caught
     - 28 of 30, and 19 of 20 control mutants
     - the same

Open items
~~~~~~~~~~

* Hold at FF is 11.7 ps, below release 1.0's 12.8 ps, and 2,895 of the 4,790 hold buffers sit on scan links.
  The ECO stage's full signal reroute takes back 3 to 4 ps of the repaired margin.
* Three mutants survive, the two of release 1.0 and the egress buffer's ready output stuck at 1. None changes a
  port or memory pin, and the testbench is the released one.
* The Liberty views carry no on-chip variation derates. The integration notes give both figures.
* Power and IR drop are estimates, since the memories have typical-only abstract views.
* The sign-off's DRC deck samples 36 of the die's 160 windows.

Release 1.0
-----------

Release 1.0 is the ``mct`` block at ``LANES`` = 8, hardened flat on ASAP7 at 1.0 GHz and signed off by
``signoff run signoff/mct.toml --release`` on the database of run r11, at commit 23fbea2. The tag ``v1.0`` adds
documents, run records, the make rule of the layout picture and the script that writes the path excerpts to
that commit, none of which the flow or the sign-off reads.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, frozen at ``LANES`` = 8
     - ``rtl/``
   * - Reference model, test cases and their generator
     - ``model/``, ``tests/cases/``
   * - Self-checking testbench with twelve runs, and the memory and clock-gate models
     - ``tb/``
   * - Flow settings, constraints of the func and shift modes, and the stages after synthesis
     - ``flow/``
   * - Committed views: abstract LEF, Liberty at SS, TT and FF, resolved SDC of each mode
     - ``views/``
   * - Sign-off configuration and locked limits
     - ``signoff/``
   * - Specification, interface, integration notes, design review
     - ``doc/``

The GDS, the final netlist, the SPEF of each corner and the hand-off folder are built by ``make signoff`` (or
``make handoff`` after a sign-off run) into ``build/flow/``, and are not committed. The hand-off folder holds a
manifest with each file's size, checksum and commit.

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Wall time
     - Verdict
   * - r10
     - ``make signoff`` with ``--record``, clean checkout of commit c0183c0, empty build folder
     - 79 min
     - ``SIGNOFF FAIL`` on ``rebuilt`` alone, because the committed views were those of run r07. Own checks
       passed. The views of r10 were committed.
   * - r11
     - ``make signoff-release`` in the same checkout at commit 3203b71, every stage after synthesis rebuilt
     - 58 min
     - ``SIGNOFF FAIL`` on ``rebuilt`` alone, against the views of r10. Own checks passed. The views of r11
       were committed.
   * - r11, release
     - ``signoff run signoff/mct.toml --release`` at commit 23fbea2 on the database of r11, then
       ``make views-check views-fault reports handoff`` and the four-state simulation
     - 8 min, then 8 min
     - ``SIGNOFF PASS mct: 31 passed; not applicable: frozen, antenna, levels``, and every own check passed

Run r11 rebuilt every stage after synthesis because the sign-off flags, given on make's command line in r10,
had entered the flow's settings file. The Makefile now sets them per target. Global routing does not repeat
exactly at a fixed thread count, so r11 ended 6 ps of setup from r10, within the sign-off's record check, and
its views had to be committed again.

Figures of the release
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r11
   * - Setup slack at SS, hold slack at SS and FF
     - +56.6 ps, +31.6 ps, +12.8 ps
   * - Clock insertion and skew at SS, TT, FF (own report)
     - 292.9 / 57.4 ps, 222.5 / 50.1 ps, 183.7 / 45.9 ps
   * - Accumulate loops, worst lane
     - setup +481.9 ps at SS, hold +16.2 ps at FF
   * - Placed cells, hold buffers, SLVT share
     - 35,188, 2,286, 23.3%
   * - Power on the workload and static IR drop (estimates)
     - 86.9 mW, 1.35%
   * - Full KLT group, write-back latency
     - 1,087 cycles, 5 cycles
   * - Mutants caught
     - 28 of 30, and 20 of 20 control mutants

Open items
~~~~~~~~~~

* Two mutants of the fifty drawn survive. Both keep one lane pair's clock gate open in idle cycles, which
  changes power alone, and the testbench cannot see the gated clock net.
* The Liberty views carry no on-chip variation derates, which OpenSTA's model writer leaves out, so their setup
  arcs are up to 33 ps smaller than the derated port paths. The integration notes give both figures.
* Power and IR drop are estimates, since the memories have typical-only abstract views and their power is
  their Liberty figure plus 4 mW for each bank and 1.5 mW for each store.
* The ECO stage repairs hold to 15 ps on extracted parasitics, and the fast corner ends at 12.8 ps after
  the changed nets are rerouted.
* Global routing does not repeat exactly at a fixed thread count, and the cause was not found.
* The sign-off's DRC deck samples 36 of the die's 160 windows.
