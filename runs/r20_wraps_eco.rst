Release 1.3 build: the wraps ECO
================================

Run r20 builds release 1.3, the wrapped-group count in the status beat, as an ECO on release 1.2's routed
database. It started from a clean checkout of 257287d with an empty build folder. ``make eco views wraps``
rebuilt r19's database and views and then ran the ECO's synthesis, cone comparison, edit and repair stages at
six threads. Two script faults stopped or spoiled the ECO stages on the way, and each fix reran only the stages
whose inputs changed (see below). ``make signoff-record`` then signed off both releases in the same folder. A
second build from empty in another folder gave the same r19 database, the same ECO database and the same views,
byte for byte.

r19's database came back exactly. ``build/flow/eco.odb``, its netlist and its seven views equal release 1.2's,
so the ``mct`` and ``mct_1100`` sign-offs judge the released layout.

Netlist
-------

The patched RTL was synthesised with the release's script. Its registers outside the egress came out as in release
1.2, but its gates did not everywhere: the ingress, whose RTL is unchanged, got other gates (see the end of this
record). The cone comparison on 4,096 random values found exactly the registers that the change should touch:

.. code-block:: text

   cones: patched netlist 33262 cells, routed netlist 33856 cells
   cones: 1556 routed nets lie wholly inside the region
   cones: 8 new registers, 16 registers with a changed next state
   cones: 89 gates to copy, 64 nets joined to routed nets, 12 of them reaching outside the region

The 16 changed registers are bits 48 to 55 of both stream buffer entries (``entry_data[0][48..55]`` and
``[129..136]``). The 12 joined nets that reach outside the region are all register outputs or their buffers:
``wrap_group[0..3]``, ``jobs[0..3][43]``, ``tail_ptr[1]``, and ``value_3[11]`` and ``value_3[15]`` with a buffered
copy. Each gains pins only inside the region. ``build/wraps/netlist_changes.txt`` lists every gate and join.

Edit, clock and scan
--------------------

.. code-block:: text

   wraps: region x 147.215 to 155.736 um, y 8.000 to 60.000 um
   wraps: created 97 cells
   wraps: joined 106 inputs to 60 existing nets
   wraps: removed 32 gates that drove nothing any more
   wraps: 8 flip-flops on clock net clknet_leaf_40_core_clk_regs, scan enable scan_enable_3_15
   wraps: stitched 8 flip-flops into chain 7 between u_egress/jobs\[2\]\[25\]$_DFFE_PP_ and
          lane\[1\].u_lane/u_multiplier/product\[6\]$_DFF_P_, 0.0 um of detour
   wraps: wraps_edit keeps the wires of 34087 nets and routes 395 nets of two pins or more (226 of them over a
          new or changed cell); 64 nets of fewer than two pins have no wire, and 0 lost theirs
   wraps: wraps_edit left 0 routing violations
   wraps: put back 6503 fill cells, 423 are under new cells, 148 new fill cells

``clknet_leaf_40_core_clk_regs`` is the leaf of ``sticky_wrap``, on the ungated branch, so the count takes its
reset while the stream buffers' clocks are gated, and the tree has the same 332 buffers and inverters as r19.
Chain 7 grows from 634 to 642 flip-flops.

Repair
------

The repair stage timed the 33 endpoints of the new and changed cones and the stitched links on the extracted
edited database. One was below the 8 ps hold target:

.. code-block:: text

   wraps: u_egress/u_skid/entry_data\[0\]\[52\]$_DFFE_PN_/D hold 7.3 -> 41.2 ps, setup 278.7 -> 206.7 ps with HB4xp67_ASAP7_75t_L
   wraps: wraps_repair keeps the wires of 34474 nets and routes 9 nets of two pins or more (7 of them over a new or changed cell)
   wraps: wraps_repair left 0 routing violations
   wraps: after 33 endpoints, 0 below 0 ps of setup or 8 ps of hold
   wraps: slow setup wns 46.3 tns 0.0 ps
   wraps: fast hold wns 2.2 tns 0.0 ps

The fast hold figure is r19's store write-data input, which the ECO leaves alone.

Own targets
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - r20
   * - Logic cells added
     - at most 110, inside the region
     - 98 (``cells_added``): 8 flip-flops, 89 gates, 1 hold buffer
   * - Logic cells removed
     - at most 40, inside the region
     - 32 (``cells_removed``), listed under ``[frozen]`` ``except``
   * - Fill cells
     - only inside the region
     - 423 removed under new cells and 4 under the hold buffer, 148 new
   * - Start cells resized and moved
     - 0 and 0
     - 0 and 0 (``cells_resized``, ``cells_moved``)
   * - Nets rerouted
     - at most 600
     - 424 (``nets_rerouted``); the stages routed 395 and 9
   * - Nets outside the region that gain a pin
     - none but at a register output
     - 12, all register outputs or their buffers, and the scan link into ``product[6]`` of lane 1
   * - New flip-flops
     - 8 on the leaf of ``sticky_wrap``, one chain
     - 8 on ``clknet_leaf_40_core_clk_regs``, chain 7
   * - Scan chains
     - within 10%, every chain shifts
     - 633 to 642 flip-flops (1.4%), all eight shift
   * - Clock tree
     - no new buffer, insertion at most 350 ps, skew at most 80 ps
     - 332 buffers and inverters as in r19; 279.7 / 42.8, 209.7 / 35.3, 171.2 / 31.4 ps at SS, TT and FF
   * - SLVT share
     - at most 28%
     - 22.4% (7,588 of 33,912 cells)
   * - LEF
     - equal to release 1.0's
     - equal (``rebuilt``)

Timing against r19
------------------

Worst slack per path group at 909 ps, from ``make timing-reports`` on each database with its sign-off's
parasitics (``runs/r20_path_groups.txt``), in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - func SS setup, r19 / r20
     - func FF hold, r19 / r20
     - Cause of a change
   * - core_clk
     - 70.9 / 70.9
     - 2.1 / 2.2
     - none beyond extraction round-off
   * - acc_lane0 to acc_lane7
     - 378.6 to 434.7 / 378.4 to 434.7
     - 9.5 to 14.2 / 9.5 to 14.3
     - lane 1 loses 0.2 ps; its ``product[6]`` takes the stitched scan link from the egress
   * - in2reg
     - 57.7 / 57.2
     - 17.8 / 19.4
     - port budgets count from the mean clock arrival, which the eight new sinks move
   * - reg2out
     - 48.1 / 48.5
     - 62.1 / 60.8
     - the same

The ECO's views differ from release 1.2's at the outputs. The edit stage routed again the ``out_tdata`` nets
that run over new cells in the egress column, so the clock-to-output arcs of 53 ``out_tdata`` bits move by more
than 1 ps at SS, by at most 18.9 ps (``out_tdata[53]``, earlier); ``out_tdata[64]`` is the latest mover, 8.2 ps
later. The reg2out group stays above r19's worst (+48.5 ps at SS, on ``out_tlast``).

The sign-off figures at SS are +48.5 ps at 1.1 GHz and +139.5 ps at 1.0 GHz (r19: +48.1 and +139.1), both on
the path from ``read_select[3]`` to ``out_tlast``. Hold is +26.7 ps at SS and +2.2 ps at FF (r19: +27.1 and
+2.1). Cell area is 4,972.3 um2 (r19: 4,963.7). Static IR drop is 1.52% and 1.35% on VDD and VSS at 1.1 GHz (r19:
1.52% and 1.35%), and power on the workload is 95.0 mW and 86.5 mW (estimates, as for r19).

Faults on the way
-----------------

- The edit stage's content stamp could not follow a Tcl ``source`` of the edit list through a variable, and
  stopped make before the stage ran. The list now reaches the stage by ``WRAPS_EDITS``.
- The edit stage read the chain order as a Tcl list, which dropped the backslashes of escaped names, so the new
  chain file named flip-flops unlike the database and the scan shift found 15,164 misses in the chain structure.
  The stage now reads each line as written. Only the chain file changed: the database after the rerun equals
  the first one byte for byte.

Sign-off
--------

``make signoff-record`` ran release 1.2's checks on r19's database and release 1.3's on the ECO's:

.. code-block:: text

   SIGNOFF PASS mct: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mct_1100: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF OPEN mct_wraps (not signed off): 30 passed; open: rtl; not applicable: antenna, levels, record
   SIGNOFF OPEN mct_1100_wraps (not signed off): 30 passed; open: rtl; not applicable: antenna, levels, record

Own checks, the views checks and the four-state simulation passed for all four grades, and the reports and
hand-off folder of release 1.2. The reports and hand-off folder of release 1.3 failed in that run: the hold report
read r19's chain order, and the hand-off notes took no open verdict. Both were mended (``make signoff`` now gives
the ECO's reports its own chain order, and the notes take a verdict that is open only on faults of the command
and say that the layout is not signed off) and rerun on the same build. The hold report counts r19's 888 hold
buffers; the ECO's ``wraps_hold_0`` is not named as the flow's hold buffers are, and is counted among the added
cells.

The rtl check fails on the ECO's database in both ECO configurations:

.. code-block:: text

   fail registers: 57 of 5086 registers' next states differ from the RTL: pair[0].u_store_a.load_value_s[17], ...
   note: no register of [[retimed]] reaches these, so they must be proved: u_sequencer.step_offset[0], ...
   note: 10 registers of the RTL have no partner: pair[0].u_broadcast.tag_w[0], u_tap_fetch.header_index[0], ...

It names registers of the lane stores, tap fetch, sequencer and broadcast units, whose RTL is release 1.2's and
whose cells and connections ``[frozen]`` shows to be r19's. On r19's database the same check compares 5,691
registers, proves all but one and passes 64 random runs; here it compares 5,086 and runs no random cycles. The
check was run twice on the ECO's database, with the same result. ``equiv`` proves the ECO's database equal to the
netlist of the patched RTL. This was listed as a fault of the command in ``signoff/pending``, and ``make
wraps-rtl-check`` stood in for the part that r19's check does not cover, the egress. Run r21 traced the failure to
a flip-flop that release 1.2's synthesis cloned from ``u_tap_fetch.header_read_ptr``, listed that register under
``[[retimed]]`` and dropped the rows (:doc:`r21_release_13`):

.. code-block:: text

   wraps-rtl: 511 of 511 named registers compared
   wraps-rtl: PASS egress proven equal to the RTL (798 points proven, 0 unproven, 97 s)
   wraps-rtl: FAIL egress not proven equal to the RTL (code 1): 787 points proven, 11 unproven, ... (fault run)

The synthesis of the patched copy also gave the ingress other gates than release 1.2's netlist (158 against 144
``AND2x2``, with the same 567 flip-flops), although its RTL is unchanged. The ECO's database keeps r19's ingress
cells, and ``equiv`` proves it equal to that netlist, so the difference does not reach the layout.

``signoff run signoff/mct.toml --release`` and ``signoff run signoff/mct_1100.toml --release`` then passed on
r20's rebuild of r19 (31 passed each). What was not run: ``--release`` on the ECO configurations, which cannot pass
while the rtl row is open.
