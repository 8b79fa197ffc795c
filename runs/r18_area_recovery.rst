Hold-buffer recovery
====================

Run r18 rebuilt the block at 909 ps with the hold targets, delay cells, scan order and ECO stage of release
1.2, in a clean checkout of 7d5e875 with an empty build folder (``make signoff-record``, eight threads for
placement, six for the stages after it, eight for each sign-off). It took 115 minutes. Every change below was
asked for by a report of release 1.1's run r17, and each table gives r17 before and r18 after.

Both sign-offs judged every timing, layout and function check of r18 as passed, and failed on ``rebuilt``, as
any run must before its views are committed, and on ``faults``:

.. code-block:: text

   SIGNOFF FAIL mct (not signed off): 28 passed; failed: rebuilt, faults; not applicable: frozen, antenna, levels, record
   ERROR faults       1 of 2 items passed, 85 s
           error unstitched_chains: the command fails without the fault: Error: check_floorplan.tcl, 213 check: 1 items failed

The floorplan check traced chain 7 past its last flip-flop into a functional buffer on that flip-flop's output
net and called the chain broken, so the planted fault had nothing to turn from pass to fail. The same false
failure stopped ``make ci-flow`` at 7d5e875. From a0ca1cf the check follows every buffer on a chain's nets and
looks for ``scan_out`` behind the last flip-flop through buffers. It passes on the placement of 7d5e875 and still
fails with the chains unstitched, as the fault needs. The release run r19 repeats r18 with that check.

Hold targets
------------

``runs/r17_hold_stages.txt`` measured the hold slack at FF of every endpoint after each repair stage of r17
against the sign-off extraction. Near the target the worst loss was 8.7 ps from global-route estimates to
extraction and 7.4 ps when the ECO stage routed every net again, so the targets fell from 15 ps (18 ps in the ECO
stage) to 9 ps and 8 ps. The section Hold repair of the Specification derives them.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r18
   * - Targets: tree, global route, ECO
     - 15, 15, 18 ps
     - 9, 9, 8 ps
   * - Hold buffers: tree, global route, ECO
     - 1,882, 96, 2,821 (``BUFx2``)
     - 842, 39, 6 (``HB4xp67``)
   * - Hold buffers by class: scan link, memory input, port, functional
     - 2,895, 1,539, 287, 69
     - 132, 676, 75, 5
   * - Hold buffers in all
     - 4,790
     - 888
   * - Placed standard cells
     - 37,756
     - 33,846
   * - Cell area (sign-off)
     - 5,223.0 um2
     - 4,963.7 um2
   * - Hold at SS and FF (sign-off, both grades)
     - +27.9, +11.7 ps
     - +27.1, +2.1 ps
   * - Accumulate loops, worst hold at FF
     - +17.7 ps
     - +9.5 ps (lane 4)

Release 1.0's run r11 placed 35,188 cells of 5,038.7 um2 with 2,286 hold buffers, so r18 has fewer cells and
less area than either release.

The tree stage of r18 inserted its 842 buffers at the 9 ps target, against 1,824 ``BUFx2`` in a trial of the same
stage on r17's placement with a 10 ps target and no delay cells. The 881 buffers before the ECO stage were all
``HB4xp67``, and detailed routing of them ended with no violation and no pin without an access point.

Memory checks
-------------

``runs/r17_memory_inputs.txt`` showed the memories' 50 ps hold time applied underated at FF, while their delays
took 10%. The constraints now derate the checks as well:

.. code-block:: text

   Library hold time at FF of pair[3].u_store_a/u_macro/wdata_in[0] (fakeregfile_32x46), as report_checks applies it: 55.00 ps
   Library setup time at SS of pair[0].u_store_a/u_macro/wdata_in[29] (fakeregfile_32x46), as report_checks applies it: -55.00 ps

Both sign-offs passed ``sdc`` and ``slack`` with the new lines. The memory inputs take 677 hold buffers in their
cones in r18 (0.67 a timed pin), against 1,573 in r17 (1.55). Setup into the memories at SS at 909 ps fell,
mostly from the delay cells' slower delay at SS, to a worst of 178.5 ps on the store write data from the
broadcast copies (288.9 ps in r17). The section Hold repair of the Specification gives each pin group.

Scan order
----------

``runs/r17_scan_links.txt`` showed 2,746 buffered links between flip-flops of one leaf net and links of up to
116.6 um, because each chain visited its leaf nets in order of arrival wherever they lay. The tree stage now walks
each chain in 4 ps bands of fast-corner arrival by place.

.. list-table::
   :header-rows: 1

   * - Figure (``make scan-links``)
     - r17
     - r18
   * - Scan wire, Manhattan pin to pin
     - 17,555 um
     - 10,604 um
   * - Longest link
     - 116.6 um
     - 89.6 um
   * - Links within a unit or tile, to a neighbour, farther
     - 4,841, 159, 63
     - 4,928, 83, 52
   * - Links with a hold buffer
     - 2,904 (57.4%)
     - 137 (2.7%)
   * - Of them between flip-flops of one leaf net
     - 2,746
     - 0

Eight chains of 633 to 634 flip-flops shift through in both grades (own scan shift check).

ECO stage
---------

In r17 the ECO stage routed every signal net again, and setup at SS in the flow's view fell from +38.8 to
+24.6 ps. In r18 it routed only the nets that changed or run over a new cell:

.. code-block:: text

   eco: 9 new or changed cells; keeping the wires of 34341 nets, rerouting 67 nets (58 of them over a new or changed cell) and 9 new nets
   eco: 0 routing violations
   eco: after slow setup wns 46.4 tns 0.0 ps
   eco: after fast hold wns 2.1 tns 0.0 ps

``runs/r18_hold_stages.txt`` gives the loss from the final stage to the sign-off extraction on the endpoints that
the stage left alone: at most 0.8 ps near the target, and 0.1 ps at the 99th percentile, against 7.4 ps and
4.3 ps in r17. From global route to extraction, ``wdata_in[0]`` of both stores of lane pair 3 lost 19.9 and
22.0 ps, far beyond any other endpoint near the target (6.4 ps at most on a scan link), which is why the ECO
stage, and not the 9 ps target, has to carry them.

A trial of the stage on r17's final database with a 10 ps target kept 35,435 of 35,508 wires exactly, shape for
shape, where r17's own ECO stage had changed 24,281. The section Hold repair of the Specification explains the
one memory input left at 2.1 ps, below the ECO target: the repair estimates a net that it changes from its
placement, and a buffer on a neighbouring scan link made that estimate read the input as repaired.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, r17
     - 1.0 GHz, r18
     - 1.1 GHz, r17
     - 1.1 GHz, r18
   * - Setup at SS
     - +126.3 ps
     - +139.1 ps
     - +35.3 ps
     - +48.1 ps
   * - Hold at SS, FF
     - +27.9, +11.7 ps
     - +27.1, +2.1 ps
     - +27.9, +11.7 ps
     - +27.1, +2.1 ps
   * - Static drop (estimate)
     - 1.54%
     - 1.39%
     - 1.70%
     - 1.52%
   * - Power on the workload (estimate)
     - 87.2 mW
     - 86.5 mW
     - 95.7 mW
     - 95.0 mW

The clock tree of r18 has 42.8 ps of skew at SS, 35.3 ps at TT and 31.4 ps at FF, with the latest sink at
279.7 ps at SS (own clock report), and the SLVT share is 22.4%.

Not run
-------

The views of r18 were not committed, and its hand-off folder was not built, because neither sign-off passed.
The launching registers of the memory inputs were not moved, and the memory clock was not given a further lead
(see the section Hold repair of the Specification).
