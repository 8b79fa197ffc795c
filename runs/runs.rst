Runs
====

Each row is one run of the flow on the full design (``LANES`` = 8, two banks, eight vector stores). Setup and
hold are worst slack at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the macros and the
specification's uncertainty. Before the clock tree the clock is ideal. TNS is the sum of negative setup slack.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - r01
     - detailed placement
     - -188.6
     - -259,802
     - not read
     - not routed
     - not routed
     - 33,064
     - 4,876
   * - r02
     - detailed placement
     - +70.1
     - 0
     - not read
     - not routed
     - not routed
     - 32,486
     - 4,784

   * - r04
     - GDS
     - +54.0
     - 0
     - +2.8 (FF)
     - 0
     - 0 beyond the stock classes
     - 37,868
     - 5,232
   * - r07
     - GDS, sign-off
     - +57.2
     - 0
     - +4.6 (FF)
     - 0
     - 0 beyond the stock classes
     - 37,871
     - 5,232
   * - r10
     - GDS, sign-off
     - +62.6
     - 0
     - +13.1 (FF)
     - 0
     - 0 beyond the stock classes
     - 35,197
     - 5,039
   * - r11
     - GDS, sign-off with the release bars
     - +56.6
     - 0
     - +12.8 (FF)
     - 0
     - 0 beyond the stock classes
     - 35,188
     - not read
   * - r12 (909 ps)
     - detailed placement
     - +21.5
     - 0
     - not read
     - not routed
     - not routed
     - 32,482
     - 4,786
   * - r13 (909 ps)
     - detailed placement
     - +9.0
     - 0
     - not read
     - not routed
     - not routed
     - 32,401
     - 4,778
   * - r14 (909 ps)
     - GDS, ECO, sign-off of ``mct_1100``
     - +24.0
     - 0
     - +15.0 (FF)
     - 0
     - 0 beyond the stock classes
     - 35,501
     - 5,055
   * - r15 (909 ps)
     - final, ECO stopped, then ECO again
     - +36.7 (ECO stage)
     - 0
     - +11.8 (FF, ECO stage)
     - 0
     - 0 (ECO stage)
     - not read
     - not read
   * - r16 (909 ps)
     - GDS, ECO, sign-off of both grades
     - +36.0 (1.1 GHz)
     - 0
     - +15.7 (FF)
     - 0
     - 0 beyond the stock classes
     - 38,735
     - 5,294
   * - r17 (909 ps)
     - GDS, ECO, sign-off of both grades with the release bars
     - +35.3 (1.1 GHz), +126.3 (1.0 GHz)
     - 0
     - +11.7 (FF)
     - 0
     - 0 beyond the stock classes
     - 37,756
     - 5,223
   * - r18 (909 ps)
     - GDS, ECO, sign-off of both grades (failed on ``rebuilt`` and ``faults``)
     - +48.1 (1.1 GHz), +139.1 (1.0 GHz)
     - 0
     - +2.1 (FF)
     - 0
     - 0 beyond the stock classes
     - 33,846
     - 4,964
   * - r19 (909 ps)
     - GDS, ECO, sign-off of both grades with the release bars
     - +48.1 (1.1 GHz), +139.1 (1.0 GHz)
     - 0
     - +2.1 (FF)
     - 0
     - 0 beyond the stock classes
     - 33,846
     - 4,964
   * - r20 (909 ps)
     - wraps ECO on r19's database, sign-off of both ECO grades (open on the rtl check, closed in r21)
     - +48.5 (1.1 GHz), +139.5 (1.0 GHz)
     - 0
     - +2.2 (FF)
     - 0
     - 0 beyond the stock classes
     - 33,912
     - 4,972
   * - r21 (909 ps)
     - release build of release 1.3: r19 and r20 rebuilt, sign-off of all four configurations with the release bars
     - +48.5 (1.1 GHz), +139.5 (1.0 GHz)
     - 0
     - +2.2 (FF)
     - 0
     - 0 beyond the stock classes
     - 33,912
     - 4,972
   * - r22 (909 ps)
     - hold margin ECO on r20's database, sign-off of both margin grades (failed on ``frozen`` and ``record``,
       closed in r23)
     - +48.5 (1.1 GHz), +139.5 (1.0 GHz)
     - 0
     - +8.1 (FF)
     - 0
     - 0 beyond the stock classes
     - 33,913
     - 4,972
   * - r23 (909 ps)
     - release build of releases 1.3 and 1.4: r19, r20 and r22 rebuilt, sign-off of all six configurations with the
       release bars
     - +48.5 (1.1 GHz), +139.5 (1.0 GHz)
     - 0
     - +8.1 (FF)
     - 0
     - 0 beyond the stock classes
     - 33,913
     - 4,972

From r12 on, setup is timed at the 1.1 GHz grade's 909 ps, and rows that name a stage after routing give the
figures that stage's extraction gave, unless they say sign-off. Run r03 is the clock-tree study on the
placement of r02, r05 the power-grid study on a copy of an earlier routed database of the same flow, r06 a
forced test of the ECO stage, r08 the report study on the database of r07, and r09 the clock-tree and
global-route trials on the placement of r07. They have no row of their own.

Records
-------

* r01 and r02: :doc:`r02_placement`
* r03: :doc:`r03_clock_tree`
* r04: :doc:`r04_route`
* r05: :doc:`r05_power_grid`
* r06: :doc:`r06_eco`
* r07: :doc:`r07_signoff`
* r08: :doc:`r08_reports`
* r09: :doc:`r09_clock_tree`
* r10 and r11: :doc:`r10_release`
* r12: :doc:`r12_first_placement`
* r13 to r15: :doc:`r13_closure_1100`
* r16 and r17: :doc:`r16_release_1100`
* r18: :doc:`r18_area_recovery`
* r19: :doc:`r19_release`
* r20: :doc:`r20_wraps_eco`
* r21: :doc:`r21_release_13`
* r22: :doc:`r22_margin_eco`
* r23: :doc:`r23_release_14`
* Build stamps: :doc:`build_stamps`
