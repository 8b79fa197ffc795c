Run r22: hold margin ECO
========================

Run r22 is the first ``make margin`` run in the main build, at commit 30d1dbf with the change of the content stamp
that 7f43794 commits (below), and its sign-off at 7f43794. It started from an empty build folder: ``make margin-views`` rebuilt r19's and r20's
databases (the flow, the ECO stage of release 1.2 and the wraps ECO of release 1.3), ran the sign-off command's
slack check on r20's database in both of release 1.3's configurations, and then the margin stages of
``eco/margin/`` and the views of the margin database. The method and the own targets are those of the
specification's section "Hold margin ECO (release 1.4)", written before this run. One trial of the same stages in
a build folder of its own, on the machine before this one, gave the same result to the last figure; it is not a
run of record.

The first ``make margin`` stopped before the stage began: the content stamp of the stage found that the timing
sessions' reader of variables (``session_env`` in ``scripts/timing_session.tcl``) reads a variable by a computed
name, which the stamp refuses in the project's own scripts. Every caller gives that name as a plain word, which
the stamp already finds in the caller, so the reader's line now carries the stamp's mark for that case
(``flow/scripts/stamp.sh``), and the stamp still fails on any other computed name. No stage of r19 or r20 ran
again after the change.

Correlation
-----------

The stage timed r20's database in eight sessions, one for each grade, mode and corner (func and shift, SS and FF,
at 1,000 and 909 ps), each with one corner's libraries, the sign-off's own constraint files (the memories' 10% check
derate included), OCV and its own extraction of the routed wires. It compared its hold slack with the sign-off's
at every endpoint that signs off below 12 ps in any of those sessions:

.. code-block:: text

   margin: correlation mct_1100_wraps:func:FF: 388 endpoints below 12.0 ps, largest difference +0.00 ps at lane[4].u_lane/wrap$_DFF_P_/SI
   margin: correlation mct_1100_wraps:shift:FF: 388 endpoints below 12.0 ps, largest difference +0.00 ps at lane[4].u_lane/wrap$_DFF_P_/SI
   margin: correlation mct_wraps:func:FF: 388 endpoints below 12.0 ps, largest difference +0.00 ps at lane[4].u_lane/wrap$_DFF_P_/SI
   margin: correlation mct_wraps:shift:FF: 388 endpoints below 12.0 ps, largest difference +0.00 ps at lane[4].u_lane/wrap$_DFF_P_/SI
   margin: correlation lowest sign-off hold 2.21 ps at pair[3].u_store_a/u_macro/wdata_in[0] (mct_wraps:func:FF), stage 2.21 ps
   margin: correlation PASS 1552 rows over 4 sessions, worst difference 0.00 ps (allowed 0.5 ps)

No endpoint signs off below 12 ps at SS (the worst is +26.7 ps), so the four FF sessions hold every row. The four
sessions give the same 388 endpoints with the same values, 339 of them scan inputs, 36 memory inputs and 13
other data inputs. ``runs/r22_correlation.txt`` is the table of one session; its first rows:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Sign-off (ps)
     - Stage (ps)
   * - ``pair[3].u_store_a/u_macro/wdata_in[0]``
     - ``lane[6].u_lane/result[0]$_DFF_P_/QN``
     - 2.21
     - 2.21
   * - ``lane[6].u_lane/u_multiplier/sum_row[16]$_DFF_P_/SI``
     - ``lane[3].u_lane/acc[41]$_DFF_P_/QN``
     - 8.06
     - 8.06
   * - ``lane[4].u_lane/acc[20]$_DFF_P_/SI``
     - ``lane[4].u_lane/u_multiplier/product[22]$_DFF_P_/QN``
     - 8.15
     - 8.15
   * - ``lane[1].u_lane/value_a[5]$_DFF_P_/SI``
     - ``lane[1].u_lane/value_m2[5]$_DFF_P_/QN``
     - 8.15
     - 8.15
   * - ``u_sequencer/candidate[24]$_DFFE_PP_/SI``
     - ``u_sequencer/slot[22]$_SDFF_PP0_/QN``
     - 8.18
     - 8.18
   * - ``pair[3].u_store_b/u_macro/wdata_in[0]``
     - ``lane[6].u_lane/result[0]$_DFF_P_/QN``
     - 8.47
     - 8.47

The worst difference, 0.00 ps, was added to the target, so the stage's bound was 7.00 ps. ``make
margin-correlation-fault`` compares the stage's SS tables with the sign-off's FF tables and stops, as it must:

.. code-block:: text

   margin: FAIL the stage's hold differs from the sign-off's by 83.46 ps, more than 0.5 ps (1552 rows in build/margin/fault_correlation.tsv)
   margin-correlation-fault: the correlation fails on slow tables against the sign-off's fast ones, as it must

Repair
------

Round 0 listed one endpoint below the bound, the one that the specification names:

.. code-block:: text

   margin: round 0 1 hold endpoints below 7.00 ps (target 7.0 ps and correlation difference 0.00 ps)
   margin: round 0 below: pair[3].u_store_a/u_macro/wdata_in[0] 2.21 ps (mct_wraps:func:FF, from lane[6].u_lane/result[0]$_DFF_P_/QN)

The input is fed by the two-pin net ``pair[3].u_store_a/macro_write_data[0]`` from the AO21 gate
``pair[3].u_store_a/_175_`` at (70.636, 77.947) um to the memory pin at (67.790, 79.308) um, on the memory's east
edge (the memory spans x 61.722 to 67.802 um). The whole net is the branch, and its end lies inside the memory's
2 um halo, so the cell went on the nearest free site outside the halo with no other net's M1 to M3 wire or via
within one M2 pitch:

.. code-block:: text

   margin: pair[3].u_store_a/u_macro/wdata_in[0]: with HB1xp67_ASAP7_75t_L, hold 16.08 ps, setup 659.04 ps (split nets without wire)
   margin: pair[3].u_store_a/u_macro/wdata_in[0]: margin_hold_1_0 HB1xp67_ASAP7_75t_L at (74.358, 80.190) um MX, 9.69 um of detour; driver at (70.636, 77.947), endpoint at (67.790, 79.308)
   margin: round 1 added 1 delay cells and removed 3 fill cells
   margin: round 1 routed 2 nets: 2 split nets and 0 others ()
   margin: round 1 added 2 fill cells
   margin: round 1: 2 nets differ from the round's start (34547 nets before, 34548 after): 2 split nets and 0 others

.. list-table::
   :header-rows: 1

   * - Item
     - Own target
     - Run r22
   * - Endpoints repaired
     - ``pair[3].u_store_a/u_macro/wdata_in[0]`` alone
     - that input alone, in one round
   * - Logic cells added
     - the delay cells only, one for that endpoint
     - 1: ``margin_hold_1_0`` (``HB1xp67_ASAP7_75t_L``), driving ``margin_hold_net_1_0``
   * - Logic cells removed, resized, moved
     - 0, 0, 0
     - 0, 0, 0 (``[frozen]``: ``cells_removed``, ``cells_resized``, ``cells_moved``)
   * - Fill cells
     - removed only under the delay cell, the span filled again
     - 3 removed (``FILLER_293_1356``, ``_1358``, ``_1360``, ``FILLER_ASAP7_75t_L``), 2 added (``MARGIN_FILL_1_*``)
   * - Nets routed again
     - the split nets only, two, no clock net
     - 2 (``nets_rerouted``): ``pair[3].u_store_a/macro_write_data[0]`` and ``margin_hold_net_1_0``; the DEF
       comparison finds no other net changed, and no clock net among them
   * - Routing
     - no violation left
     - detailed route of the two nets: 0 violations; antenna check 0 net and 0 pin violations

Detailed routing took 3 minutes 47 seconds on 8 threads. The sign-off's slack runs on r20 took about 4 minutes,
and the stage itself, with the correlation, the round and both extractions, about 10.

Result
------

After routing, the stage extracted the round's database afresh and timed the eight sessions again:

.. code-block:: text

   margin: round 1 worst setup 48.54 ps at out_tlast (mct_1100_wraps:func:SS)
   margin: round 1 worst hold 8.06 ps at lane[6].u_lane/u_multiplier/sum_row[16]$_DFF_P_/SI (mct_1100_wraps:func:FF)
   margin: round 1 0 hold endpoints below 7.00 ps (target 7.0 ps and correlation difference 0.00 ps)
   margin: PASS after 1 rounds: every hold endpoint at or above 7.0 ps plus 0.00 ps; database build/margin/round1/margin.odb

The repaired input and its neighbour in the other store of the pair, launched by the same flip-flop, before (r20)
and after (r22), by the stage's timing:

.. list-table::
   :header-rows: 1

   * - Endpoint, figure
     - r20 (ps)
     - r22 (ps)
   * - ``pair[3].u_store_a`` ``wdata_in[0]``, hold at FF (func and shift, both grades)
     - +2.21
     - +23.74
   * - the same, hold at SS
     - +78.99
     - +124.37
   * - the same, setup at SS, 1,000 ps
     - +478.63
     - +432.94
   * - the same, setup at SS, 909 ps
     - +387.63
     - +341.94
   * - the same, setup at FF, 1,000 ps
     - +674.42
     - +651.20
   * - ``pair[3].u_store_b`` ``wdata_in[0]``, hold at FF
     - +8.47
     - +8.71
   * - the same, hold at SS
     - +91.93
     - +92.47
   * - the same, setup at SS, 1,000 ps
     - +463.56
     - +463.56

The repaired input lost 45.7 ps of setup at SS, not the 10 to 20 ps that the specification expected: the cell's
own delay at SS and the 9.69 um of detour to the first free site outside the halo, which the estimate before
routing (setup 659.04 ps at FF, 15.4 ps lost) did not see at SS. The input keeps +341.9 ps at 909 ps, so no
path group's worst moves. Its hold at FF rose by 21.5 ps against the 13.9 ps estimated with the split nets
unextracted, as the specification's method expects of that estimate. The input of ``pair[3].u_store_b`` moved by
0.24 ps at FF with no change of its own wire; it stays above the target.

Of the 152 worst slacks by session, check and path group, 148 are unchanged to 0.01 ps; the four that change are
the hold of ``core_clk`` at FF in both modes and grades, 2.21 ps before and 8.06 ps after, now on the scan input
``lane[6].u_lane/u_multiplier/sum_row[16]$_DFF_P_/SI``, the next endpoint of the correlation table.

Sign-off
--------

At commit 7f43794, ``signoff run signoff/mct_margin.toml`` and ``signoff/mct_1100_margin.toml`` (each ``-j 7``,
side by side) on this build passed every check but two. ``frozen`` failed on its netlist item, which names the
memory whose input the delay cell now drives:

.. code-block:: text

   FAIL  frozen       7 of 8 items passed, 83 s
           fail netlist: 1 changes: pair[3].u_store_a.u_macro (was fakeregfile_32x46 ... wdata_in[0]=pair[3].u_store_a._175_.Y ...,
           is fakeregfile_32x46 ... wdata_in[0]=margin_hold_1_0.Y ...)
           note: netlist: frozen.except allows 1 changes

The memory keeps its master, its place and every other connection, so ``signoff/mct_margin_common.toml`` lists it
under ``[frozen] except`` beside ``margin_hold_*``, with that reason, and ``--only frozen`` then passed in both
grades (8 of 8 items, ``cells_added`` 1, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 2). ``record`` had no row for the new configurations yet, which only ``--record`` writes; the
release build r23 records them. The other 30 checks passed, with these figures:

.. code-block:: text

   figures: ... cell_area_um2=4972.3 wire_length_um=1.9071e+05 power_mw=86.534 period_ns=1 setup_slack_ns=0.13954 hold_slack_ns=0.008061 ...
   figures: ... cell_area_um2=4972.3 wire_length_um=1.9071e+05 power_mw=94.975 period_ns=0.909 setup_slack_ns=0.04854 hold_slack_ns=0.008061 ...

Hold is +8.06 ps at FF and +26.7 ps at SS in func and shift at both grades (+15.1 ps at TT); setup +139.5 ps and
+48.5 ps at SS, as in r20. Static IR drop is 1.39% (9.70 mV) and 1.52% (10.66 mV), and power on the workload
86.5 mW and 95.0 mW (estimates), as in r20. Cell area grew by 0.05 um2 to 4,972.3 um2 and wire length by 9.6 um
to 190,706.6 um; 33,913 cells are placed, r20's 33,912 and the delay cell.

Own checks and views
--------------------

On this build, with the sign-off folders above, the own checks of both grades passed: the clock report gives
insertion of 279.7, 209.7 and 171.2 ps and skew of 42.8, 35.3 and 31.4 ps at SS, TT and FF over 5,091 clock pins,
equal to r20; the eight chains hold 633 to 642 flip-flops (spread 1.4%) and shift; the SLVT share is 22.4%; every
lane's accumulate loop has positive setup and hold at SS and FF. The timing reports of both grades found no
negative slack, and the four-state simulation passed. The hold report's 20 worst paths at FF per mode begin at
+8.06 ps in func and in shift, and the repaired input is no longer among them. At commit 2d33679 the hold report
counts the margin ECO's delay cell as a hold buffer: 890 buffers, 677 of them at memory inputs (889 and 676 at
7f43794, which did not yet name it).

The LEF written from the margin database equals ``views/mct.lef``. ``make margin-views-ports`` compared the 670
port-arc tables of each Liberty view with ``views/wraps/``:

.. code-block:: text

   margin-views-ports SS: 670 tables compared, largest difference 0.0109 ps at scan_out[2] rising_edge cell_rise (related core_clk)
   margin-views-ports TT: 670 tables compared, largest difference 0.0070 ps at scan_out[2] rising_edge cell_fall (related core_clk)
   margin-views-ports FF: 670 tables compared, largest difference 0.0051 ps at scan_out[2] rising_edge cell_fall (related core_clk)

The resolved constraints of the margin database equal release 1.3's byte for byte (the same SHA-256), and ``make
views-repeat VIEWS_REPEAT=margin`` wrote the seven views five times in separate processes and environments, all
equal to each other and to ``views/margin/``. The views check and the hand-off folder of this build stopped on
the two sign-off verdicts above (FAIL, on ``frozen`` and ``record``); the release build r23 runs them on passing
verdicts.

What was not run
----------------

Only one round was needed, so the second and third rounds and the stage's failure after three rounds did not run.
No other attempt at the target was made. ``make endpoints``, ``make hold-stages``, ``make scan-links`` and
``make memory-inputs`` were not run on the margin database.
