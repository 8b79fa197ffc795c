Content stamps of the flow stages
=================================

A stage of the flow reruns when its stamp changes. Up to commit ff31213 every stamp after synthesis hashed the
whole settings file that ORFS writes, which holds the checkout's path, so run r17 ran every stage after
synthesis again in its second checkout. A stamp now holds the content of the stage's scripts, constraints and
input database, the files of earlier stages that it reads (the scan chain table for the tree stage, the final
extraction for the ECO stage), and the settings that the stage reads with their values. The values come from the
settings file with the checkout written as ``${CHECKOUT}`` and the build folder as ``${FLOW_BUILD}``. Every kit
file that such a setting names is hashed by content, and files are named relative to the checkout or by
``${FLOW_BUILD}`` and ``${FLOW_HOME}``.

The settings of a stage are the names that its scripts mention, together with the constraints and kit scripts
that they read. Removing the shell's variables from the settings file was the other choice, but it keeps every
name that make passes and reruns every stage on any of them. A name that no script of the stage mentions cannot
change its result, and a name that a project script reads from the environment alone counts as well, such as
``SIGNOFF_MODE`` in the constraints. The stamp fails on a project script that reads the environment under a
computed name with no fixed part, or sources a file that it cannot follow. Synthesis runs ORFS's own scripts, so
its stamp scans ORFS's synthesis scripts and adds the settings that the design, macro, corner and synthesis
sections of the configuration set. ORFS's shared helpers stay out of that scan, because they name the settings
of every stage.

The settings and stamps are also made under ``make -n``, so a dry run names the first stage whose inputs
changed. A stamp that a dry run replaces is set aside with its time and put back when the inputs return to it,
so a dry run leaves no rerun behind.

Runs
----

Clones a and b of the repository each hold the working-tree change to ``flow/flow.mk``, ``flow/route.mk``,
``flow/handoff.mk`` and ``flow/scripts/stamp.sh``, and both link ``build`` to ``/var/cache/mct-h2/build``. Clone a
started at 73abb47. Clone b started at 7d5e875, because commits a4f86a0 and 7d5e875 came in between, and clone a
was then brought to 7d5e875. HEAD was ff31213 at the end, which changes no input of a flow stage. The stages ran
under ``nice -n 10``, placement on eight threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Checkout
     - Command
     - Stages that ran
   * - 1
     - a, 73abb47
     - ``make ci-flow``, from an empty build folder
     - synthesis to scan stitching, 8 min 40 s
   * - 2
     - b, 7d5e875
     - ``make ci-flow``
     - synthesis to scan stitching, on the inputs that the two commits changed
   * - 3
     - a, 7d5e875
     - ``make ci-flow``
     - none, 18 s with the floorplan check
   * - 4
     - b
     - ``make ci-flow``
     - none
   * - 5
     - b
     - ``make -n ci-flow SOME_UNRELATED_VAR=1``, then ``SOME_UNRELATED_ENV=1 make -n ci-flow``, then both without
       ``-n``
     - none
   * - 6
     - b
     - ``make cts``
     - detailed placement and the tree
   * - 7
     - b, ``HOLD_MARGIN_TREE`` from 9 to 10 ps
     - ``make -n cts``, ``make -n ci-flow``
     - the tree stage alone, none
   * - 8
     - b, reverted
     - ``make -n cts``, ``make cts``
     - none
   * - 9
     - b
     - ``make -n ci-flow`` with ``PLACE_DENSITY=0.60``, ``SYNTH_HIERARCHICAL=0`` or ``CORE_CLK_PERIOD_PS=1000``
     - global placement, synthesis, every stage

Before the change, the stamp script of HEAD names the settings file, and the files of the two clones differ in
seven lines, all of them paths (``FLOW_DIR``, ``REPO_DIR``, ``RTL_LIST``, ``SCAN_SDC_FILE``, ``SDC_FILE``,
``VERILOG_FILES``, ``YOSYS_DEPENDENCIES``). The floorplan stamp made from the settings of clone a and then from
those of clone b gives:

.. code-block:: text

   flow: inputs of floorplan changed

In step 2 the stamps named the changed inputs and no path:

.. code-block:: text

   flow: inputs of synth changed: flow/constraints/mct.sdc
   flow: inputs of floorplan changed: HOLD_DELAY_CELLS, flow/constraints/mct.sdc, flow/scripts/load.tcl
   flow: inputs of global_place changed: HOLD_DELAY_CELLS, flow/constraints/mct.sdc, flow/scripts/load.tcl
   flow: inputs of scan_stitch changed: ${FLOW_BUILD}/global_place.odb, HOLD_DELAY_CELLS, flow/constraints/mct.sdc, flow/scripts/load.tcl

Synthesis and the stages up to the grid gave the same databases as step 1, byte for byte, and the first database
that differed was that of global placement. In steps 3 to 5 no ``flow:`` line came, and the only
tool session was the floorplan check. In step 5 the dry run did write ``export SOME_UNRELATED_VAR="1"`` into the
settings file, and no stamp changed. Steps 7 and 9 printed:

.. code-block:: text

   flow: inputs of cts changed: HOLD_MARGIN_TREE
   flow: inputs of global_place changed: PLACE_DENSITY
   flow: inputs of synth changed: SYNTH_HIERARCHICAL
   flow: inputs of synth changed: ABC_CLOCK_PERIOD_IN_PS, CORE_CLK_PERIOD_PS

With ``CORE_CLK_PERIOD_PS`` every stage reruns, because the constraints read it. After step 9 a plain ``make -n
ci-flow`` put every stamp back, and ``make ci-flow`` ran no stage.

Findings
--------

From 7d5e875 on, the floorplan check of ``make ci-flow`` fails in both clones on the database of step 2, while it
passed at 73abb47 in step 1:

.. code-block:: text

   check FAIL scan_chains            lengths 633 634 634 634 634 634 634 634, 5071 of 5071 scan flip-flops on chains, broken chains 7

Scan stitching placed 109 patch buffers in its enable tree against 110 in step 1. The stamps take no part in the
check.

Limits
------

The first make after this change reruns every stage once in an existing build folder, synthesis included,
because every stamp changes its form. A setting that a procedure of the shared session script reads counts for
every stage, so ``HOLD_DELAY_CELLS`` reruns the flow from the floorplan. The libraries are read under a computed
name ending in ``_LIB_FILES``, so the typical-corner lists count as well. The versions of OpenROAD and Yosys are
in no stamp, and neither is an ORFS synthesis hook under a computed name (``PRE_SYNTH_TCL`` and the like) given
only on make's command line. The port-path table of the views check keeps its stamp of the sign-off report and
script without settings. The KLayout technology is made again on any settings change but replaced only when its
content changes. Its LEF paths count from the build folder, so a build folder elsewhere streams the GDS again.

The logs of every step are in ``/var/cache/mct-h2/logs``.
