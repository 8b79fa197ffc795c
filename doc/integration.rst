Integration notes
=================

The ``mct`` block is a flat hard macro for the chip level. It sits between the front end on its west edge and
the block coder across a channel on its east edge, and takes its clock from the end of the chip clock spine at
its southwest corner. The packets and the behaviour at the ports are defined on the :doc:`interface` page.

One layout serves two speed grades, 1.0 GHz with a functional period of 1000 ps and 1.1 GHz with 909 ps, as
the Speed grades section of the :doc:`specification` defines them. The one routed database is judged under both
sign-off configurations, ``signoff/mct.toml`` for the 1.0 GHz grade and ``signoff/mct_1100.toml`` for the
1.1 GHz grade. You integrate the same GDS, abstract, netlist, parasitics and Liberty views in either grade. The
functional constraints, the timing reports and the power and drop estimates are given for each grade.

Every measured figure on this page names the run that made it, and a figure that depends on the period also
names its grade. Run r19 is the release build of the block for release 1.2, closed at the 1.1 GHz grade's
period. Its figures come from the sign-off runs of both grades, the project's own checks and the views checks on
that database, each run once for each grade. Both sign-offs of run r19 passed. After a rebuild, refresh the
figures from the same sources, which are named in each table.

Hand-off folder
---------------

Run ``make handoff`` from the root of the repository once the sign-off runs of both grades have passed on the
routed database after the ECO stage. It refuses a sign-off folder that judged another database or GDS, or that
signed off another period than its configuration sets, and it requires both sign-offs to have extracted the
same parasitics. It builds the views and the timing reports of each grade first. The folder is
``build/flow/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents and use
   * - ``mct.gds``
     - Final layout, for the chip's stream-out, DRC and LVS. The SRAM macros are abstracts without layout.
   * - ``mct.lef``
     - Abstract with the outline, the signal pins, the supply pins on M9 and the obstructions, for chip
       floorplanning and routing.
   * - ``mct_SS.lib``, ``mct_TT.lib``, ``mct_FF.lib``
     - Timing views in functional mode at SS (0.63 V, 100 C), TT and FF, for chip timing in both grades.
   * - ``mct.v``
     - Final netlist after scan insertion and hold repair, without physical-only cells, for gate-level
       simulation and flat timing.
   * - ``mct_SS.spef``, ``mct_TT.spef``, ``mct_FF.spef``
     - Parasitics that the sign-offs timed, one file for each corner. The kit has one set of extraction rules,
       so the three files hold the same extraction, and the sign-offs of both grades extracted the same.
   * - ``mct_func.sdc``, ``mct_1100_func.sdc``
     - Constraints of the functional mode of the 1.0 GHz grade (1000 ps) and of the 1.1 GHz grade (909 ps), as
       resolved on the routed tree at SS, with propagated clocks and the port budgets referred to one register
       near the mean clock arrival.
   * - ``mct_shift.sdc``
     - Constraints of the scan shift mode at 10 ns, resolved in the same way, for both grades.
   * - ``constraints/``
     - Constraints of each mode as written (``func.sdc`` and ``shift.sdc``, which source ``mct.sdc`` and
       ``scan.sdc``). ``func.sdc`` takes the functional period in ps from the environment variable
       ``CORE_CLK_PERIOD_PS`` (1000 or 909). The files source each other by paths from the repository's root,
       and the budget helper of the sign-off command (``/opt/signoff/sdc.tcl``). The resolved files above need
       neither.
   * - ``timing/mct/``, ``timing/mct_1100/``
     - Timing reports of each grade by mode and corner, with a summary.
   * - ``signoff_report_mct.json``, ``signoff_report_mct_1100.json``
     - Report of each grade's sign-off run.
   * - ``power/mct/``, ``power/mct_1100/``
     - Power of each grade's workload run per instance, with the testbench clocked at the grade's period. An
       estimate, see `Power`_.
   * - ``ir/mct/``, ``ir/mct_1100/``
     - Static drop reports and node voltages of each rail at each grade's power. Estimates, see `Power`_.
   * - ``README.txt``
     - The sign-off of each grade, the memory power that each grade's estimates rest on, and each grade's power
       and drop figures.
   * - ``MANIFEST.txt``
     - Size, SHA-256 and source commit of every file. The commit is marked ``dirty`` if the working tree had
       changes when the folder was built.

The LEF, the Liberty views and the three resolved SDC files are also committed under ``views/``. ``make views``
rebuilds them into ``build/flow/views/``, and the ``rebuilt`` check of each grade's sign-off requires the two
sets to be equal, with Liberty figures within 1% or 0.5 ps. ``make views-check`` compares the SS view with the
port paths of each grade's sign-off, see `Port budgets`_.

Release 1.4 (the hold margin ECO, the product) keeps release 1.3's function, LEF, pins, outline and clock tree.
Its Liberty views and resolved SDC files are in ``views/margin/`` (``mct_margin_func.sdc`` at 1000 ps,
``mct_1100_margin_func.sdc`` at 909 ps, ``mct_shift.sdc``), and its hand-off folder is
``build/flow/handoff_margin``. Its resolved SDC files equal release 1.3's, and every port arc of its Liberty views
lies within 0.011 ps of ``views/wraps/`` (``scan_out[2]`` at SS, run r22), so a top that holds release 1.3's views
times the same ports.

Release 1.3 (the wrapped-group count) keeps the LEF, pins and outline, so a top placed with
release 1.2's abstract takes it unchanged. Its Liberty views and resolved SDC files are in ``views/wraps/``
(``mct_wraps_func.sdc`` at 1000 ps, ``mct_1100_wraps_func.sdc`` at 909 ps), and its hand-off folder is
``build/flow/handoff_wraps``. Use these views, not release 1.2's, with release 1.3: the ECO routed again the output
nets that run over its new cells in the egress column, so the clock-to-output arcs of 53 ``out_tdata`` bits move by
more than 1 ps at SS, ``out_tdata[53]`` by the most (18.9 ps earlier), ``out_tdata[54]`` 10.1 ps earlier and
``out_tdata[64]`` 8.2 ps later. The worst output path at SS is unchanged (``out_tlast``, +48.5 ps at 1.1 GHz). The
resolved SDC names another reference register, because the eight new flip-flops move the mean clock arrival.

One set of Liberty views serves both grades, because the arcs (setup and hold constraints, clock-to-output
delays and the clock tree's delays) do not depend on the functional period. Built from one database at 1000 ps
and at 909 ps, the views of release 1.1 (run r17) differed in one clock-tree figure, by 0.00006 ps. The set of
run r19 is written with ``core_clk`` at 1000 ps. Time the block at your grade's period, with that grade's
resolved functional constraints for the port budgets.

Each Liberty view is written in a session of its own corner. With several corners loaded, the fast view would
take the slow clock-to-output and hide hold misses at the top. The views are written without driving cells on
the ports, since ``write_timing_model`` would count the clock port's driver into every arc.

Pins
----

The signal pins sit on three edges. Along each edge, the pins of a bus are interleaved with their stream's
control pins and are not in bit order, so take the position of each bit from the LEF. The pins and the abstract
are the same in both grades, and the abstract of run r19 is identical to that of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - Pins
     - Edge
     - Layer
     - Position (um from the die's lower left corner)
   * - ``core_clk``
     - West
     - M4
     - y = 1.98
   * - ``core_rst_n``
     - West
     - M4
     - y = 4.00
   * - ``in_tdata``, ``in_tvalid``, ``in_tlast``, ``in_tready``
     - West
     - M4
     - y = 43.16 to 55.84
   * - ``out_tdata``, ``out_tvalid``, ``out_tlast``, ``out_tready``
     - East
     - M4
     - y = 41.63 to 57.37
   * - ``scan_in``
     - South
     - M5
     - x = 4.19 to 5.53
   * - ``scan_en``
     - South
     - M5
     - x = 76.38
   * - ``scan_out``
     - South
     - M5
     - x = 80.41 to 81.76
   * - ``VDD``, ``VSS``
     - Full height
     - M9
     - Eleven straps of each net, see `Power`_

The die is 156.816 um by 98.820 um. The abstract obstructs every layer from M1 to M9 over the whole die,
so route nothing across the block. The block routes no signal above M7.

Port budgets
------------

A budget is the share of the cycle that belongs to the logic and wire outside the block. The outside budgets
are absolute, 400 ps on the ingress interface and 500 ps on the egress interface, and the same in both grades.
The time left inside the block after the 30 ps of setup uncertainty therefore falls with the period.

.. list-table::
   :header-rows: 1
   :widths: 16 36 12 18 18

   * - Interface
     - Ports
     - Outside (ps)
     - Inside at 1.0 GHz (ps)
     - Inside at 1.1 GHz (ps)
   * - Ingress, west edge
     - ``in_tdata``, ``in_tvalid``, ``in_tlast`` in, ``in_tready`` out
     - 400
     - 1,000 - 400 - 30 = 570
     - 909 - 400 - 30 = 479
   * - Egress, east edge
     - ``out_tdata``, ``out_tvalid``, ``out_tlast`` out, ``out_tready`` in
     - 500
     - 1,000 - 500 - 30 = 470
     - 909 - 500 - 30 = 379

The budget follows the interface, not the direction. ``out_tready`` is an input and has the egress budget, and
``in_tready`` is an output and has the ingress budget.

No output depends on an input in the same cycle. Every stream and scan input is sampled by flip-flops inside
the block. ``in_tvalid`` and ``out_tready`` first pass the push and pop logic of their stream buffers, and
``in_tvalid`` also enables the clock gate of the ingress buffer's data registers. Every output comes from
flip-flops through at most a multiplexer and a gate:

* ``in_tready`` and ``out_tvalid`` are flip-flops ANDed with the inverse of the internal reset.
* ``out_tdata`` and ``out_tlast`` leave through a 2:1 multiplexer of the egress stream buffer's two entries,
  selected by the buffer's registered read pointer. Four copies of the pointer each select about a quarter of
  the 81 bits. ``out_tlast`` is then ANDed with ``out_tvalid``.
* ``scan_out`` comes from the last flip-flop of each chain.

The budgets count from the mean clock arrival at the block's registers, not from the clock pin, and your
neighbour's registers must see that same arrival, or the difference comes out of the budget on that side (see
`Clock`_).

The table gives each port group's budget and its worst setup slack at SS in run r19 in each grade, with a
driver of ``BUFx4_ASAP7_75t_L`` on every input and the stated load on every output. The slacks are the views
check's, which times the sign-off's database, parasitics and resolved constraints, and they equal the
sign-off's worst slack for every group in both grades. Each stream port has 91 ps less slack at 1.1 GHz, which
is the difference of the periods. The scan ports lose less, because their functional-mode budgets are shares
of the period, 40% in and 50% out.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 10 15 15

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
     - Load (fF)
     - Setup slack, SS, 1.0 GHz, r19 (ps)
     - Setup slack, SS, 1.1 GHz, r19 (ps)
   * - ``in_tdata``
     - 0 to 400
     -
     -
     - 348.6
     - 257.6
   * - ``in_tvalid``
     - 0 to 400
     -
     -
     - 210.4
     - 119.4
   * - ``in_tlast``
     - 0 to 400
     -
     -
     - 356.0
     - 265.0
   * - ``in_tready``
     -
     - 0 to 400
     - 4
     - 234.3
     - 143.3
   * - ``out_tdata``
     -
     - 0 to 500
     - 12
     - 156.7
     - 65.7
   * - ``out_tvalid``
     -
     - 0 to 500
     - 12
     - 217.0
     - 126.0
   * - ``out_tlast``
     -
     - 0 to 500
     - 12
     - 139.1
     - 48.1
   * - ``out_tready``
     - 0 to 500
     -
     -
     - 148.7
     - 57.7
   * - ``scan_in`` (functional mode)
     - 0 to 400 at 1.0 GHz, 0 to 363.6 at 1.1 GHz
     -
     -
     - 332.4
     - 277.8
   * - ``scan_out`` (functional mode)
     -
     - 0 to 500 at 1.0 GHz, 0 to 454.5 at 1.1 GHz
     - 4
     - 259.2
     - 213.7

``core_rst_n`` has no budget. It is bounded by a 400 ps path delay into the synchroniser in both grades, see
`Reset`_.

What the Liberty view says
~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty view gives a setup arc for every input and a clock-to-output arc for every output, both counted
from an ideal edge at the ``core_clk`` pin. ``write_timing_model`` sets the on-chip variation derates aside, so
the arcs are nominal delays of the SS corner. Apply your chip's derates to the view as to any cell. Note that a
cell derate changes the clock-to-output arcs but not the setup and hold arcs, so in run r19 the setup arcs read
14 to 21 ps smaller at SS than the sign-off's derated port paths (last column below). The arcs are the same in
both grades, and the period and budgets of your grade come from its resolved functional constraints.

``make views-check`` times the sign-off's database with its SS parasitics and its resolved constraints, once
for each grade's sign-off run, checks that every output slack equals the sign-off's within 1 ps, then times the
port paths again without derates and compares them bit by bit with the view. The check fails if any bit differs
by more than 10 ps. That tolerance covers the view's ideal edges at its pins, where the port paths see the edge
of the ``BUFx4`` driving cell on a clock net of about 20 fF, and the view's own extraction. In run r19 the
setup arcs came within 2.2 ps of the port paths and the clock-to-output arcs within 5.7 ps, in both grades.

The worst bit of each group at SS in run r19, the same in both grades:

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 14 14 14

   * - Arc
     - Ports
     - View (ps)
     - Port paths, no derates (ps)
     - Difference (ps)
     - Port paths, derated (ps)
   * - Setup
     - ``in_tdata``
     - -38.9
     - -39.5
     - +0.6
     - -22.6
   * - Setup
     - ``in_tvalid``
     - 101.8
     - 101.2
     - +0.6
     - 115.4
   * - Setup
     - ``in_tlast``
     - -46.1
     - -46.6
     - +0.6
     - -30.1
   * - Setup
     - ``out_tready``
     - 55.8
     - 53.6
     - +2.2
     - 77.1
   * - Setup
     - ``scan_in``
     - -24.8
     - -27.0
     - +2.2
     - -6.3
   * - Clock-to-output
     - ``in_tready`` at 4 fF
     - 540.0
     - 545.7
     - -5.7
     - 573.0
   * - Clock-to-output
     - ``out_tdata`` at 12 fF
     - 519.5
     - 524.5
     - -5.7
     - 550.7
   * - Clock-to-output
     - ``out_tvalid`` at 12 fF
     - 462.4
     - 467.0
     - -4.7
     - 490.4
   * - Clock-to-output
     - ``out_tlast`` at 12 fF
     - 536.3
     - 541.2
     - -4.8
     - 568.2
   * - Clock-to-output
     - ``scan_out`` at 4 fF
     - 424.4
     - 426.8
     - -4.5
     - 448.2

The views are written in functional mode, with ``scan_en`` held at 0. ``scan_en`` therefore has no arcs in
the views, and ``scan_in`` and ``scan_out`` carry their functional-mode arcs only.

Clock
-----

``core_clk`` is the only clock. Its pin is at the southwest corner, where the chip clock spine ends. Inside, a
buffered trunk runs to the centre of the core and a balanced tree drives every register and macro clock pin.
The clock nets that reach no register clock pin (the trunk, the upper levels of the tree and the memory clock
nets) are routed on M6 and M7 with double spacing. In run r19 these are 61 nets, and 2,686 um of their
2,904 um of wire lies on M6 and M7 (routed database). Each memory is clocked by a buffer one level above the
register leaf buffers, so the memories are clocked about one buffer stage ahead of their registers. In run r19
a memory clock pin was the earliest of the block at every corner (own clock report).

The constraints derate the memories' setup and hold checks by 10%, as they derate the memories' delays, so a
memory input's 50 ps hold time is judged as 55 ps. The memory clock's lead covers that hold time only in part,
and hold repair makes up the rest with the kit's ``HB4xp67`` delay cells. Run r19 has 888 hold buffers, all
``HB4xp67``, and 676 of them lie in the paths to memory inputs (``make hold-report``, both grades). Hold at FF
is +2.1 ps in run r19, on the memory input ``pair[3].u_store_a/u_macro/wdata_in[0]``, and every other endpoint
has 8.0 ps or more (sign-off and hold report, both grades). Release 1.4 puts one ``HB1xp67`` delay cell on that
input (``margin_hold_1_0``), which then reads +23.7 ps at FF, and the worst hold of the block at FF is +8.06 ps on
a scan input (runs r22 and r23, both grades).

The tree is the same in both grades. The own clock report ran once for each grade, with that grade's sign-off
parasitics, and both runs gave the figures below. Both sign-offs give the same mean arrival at the port
registers.

.. list-table::
   :header-rows: 1
   :widths: 10 24 18 24 24

   * - Corner
     - Insertion, min to max (mean), r19 own clock report (ps)
     - Skew, r19 own clock report (ps)
     - Mean arrival at the port registers, r19 sign-off (ps)
     - Clock tree in the r19 view, rising edge from the pin (ps)
   * - SS
     - 236.9 to 279.7 (260.4)
     - 42.8
     - 254.0
     - 193.1 to 241.0
   * - TT
     - 174.4 to 209.7 (193.3)
     - 35.3
     - 188.8
     - 148.5 to 187.7
   * - FF
     - 139.7 to 171.2 (156.1)
     - 31.4
     - 152.6
     - 122.6 to 157.1

The specification's limits are 350 ps of insertion and 80 ps of skew at every corner. The insertion figures
are nominal, over all 5,083 register and macro clock pins, and the mean arrival is taken over the 324 registers
on port paths (run r19). Both count from the clock source through the ``BUFx4_ASAP7_75t_L`` driving cell that
the constraints put on ``core_clk``, whose edge reaches the clock net's first load 31.6 ps (early) to 36.7 ps
(late) after the source at SS (run r19, views check in both grades). The latest of the port registers sees its
clock 20.3 ps after their mean at SS, 16.6 ps at TT and 14.9 ps at FF (run r19 sign-off, both grades). The
Liberty views give the tree from an ideal edge at the pin as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``core_clk``, with the derates set aside.

The clock-tree stage estimates the trunk and the upper levels of the tree with the resistance and capacitance
that extraction gives their double-spaced M6 and M7 wires (0.126 fF/um, and 18 ohm/um with the via stacks).
The M5 wire model used before read the insertion at SS 13 to 16% above extraction. In run r19 the tree stage
estimated 301.4 ps at most and 275.6 ps on average at SS with derates, against 292.5 and 272.2 ps after
extraction in the final stage. The tree was therefore built and repaired on an estimate 3.0% above the routed
tree at its latest sink and 1.2% above it on average. The run record "Closure at 1.1 GHz" compares the two
models in its section "Clock tree".

The block coder is on the same spine and exchanges ``out_tdata``, ``out_tvalid``, ``out_tlast`` and
``out_tready`` with this block. Balance the spine so that the block coder's registers on those paths see their
clock at the arrival of this block's port registers, that is, the spine's arrival at the ``core_clk`` pin plus
the block's mean port-register arrival from its pin. The same holds for the front end on the west edge. A
mismatch of the two arrivals moves the budget from one side of the interface to the other. A neighbour that
sees its clock early costs hold margin on the paths into this block, and one that sees it late costs hold
margin on the paths out of it. In run r19 the paths from the stream inputs have 27.8 ps of hold slack at FF or
more, those from ``scan_in`` 17.8 ps or more, and those to the outputs 62.1 ps or more, in both grades
(sign-off and timing reports). The block's worst hold slack at FF, 2.1 ps, lies inside the block on a memory
input and is not a port path. Time the chip with the views or flat and check hold at FF across both interfaces.

Reset
-----

``core_rst_n`` is active low and may change at any time, because it passes through two flip-flops clocked by
``core_clk`` inside the block. The internal reset asserts and releases two clock edges after ``core_rst_n``
changes. The clock must run while ``core_rst_n`` is low, for at least four cycles. The path from the pin to the
first flip-flop is bounded by a 400 ps path delay and has no hold check.

While the internal reset is asserted, ``in_tready`` and ``out_tvalid`` are 0, and they change only after an edge
of ``core_clk``. In the first cycle after the internal reset ends, ``in_tready`` is 1, and a beat offered in that
cycle is accepted.

Drive the front end, the block coder and this block from the same ``core_rst_n``.

Packet framing after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset abandons every packet in flight on both streams. The beats that transfer in the two cycles before the
internal reset asserts belong to the abandoned packets, so neither neighbour may count them. The front end and
the block coder must restart their framing, and the first beat on each stream after reset is a header.

Reset leaves both coefficient banks invalid, although their contents are kept. After every reset, send a CONFIG
and a COMMIT before the first DATA packet, or the DATA packets are discarded and counted as packet errors.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - 1 in scan shift, 0 in functional operation. Also the test enable of every clock gate.
   * - ``scan_in``
     - 8
     - Chain inputs. ``scan_in[k]`` feeds chain k.
   * - ``scan_out``
     - 8
     - Chain outputs. Chain k ends at ``scan_out[k]``.

Every register is on a chain except the two flip-flops of the reset synchroniser, 5,071 scan flip-flops in
all (run r19). The macros are not on the chains, so their contents are not tested through scan. The clock-tree
stage puts each chain in a new order once the tree is built and writes the final order to
``build/flow/scan_chains_cts.txt``, one line for each flip-flop with its chain, position, instance and whether
its output is inverted with respect to the chain's input. The file that the scan stitching stage writes,
``build/flow/scan_chains.txt``, holds the order before the clock tree and is not the final one.

The scan flip-flops (``SDFHx1``) have only an inverting output, so a chain passes its data inverted or not
according to its count of inverting stages. Set your expected shift-out data from the table.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Chain
     - Flip-flops, r19
     - ``scan_out[k]`` against ``scan_in[k]``, r19
   * - 0
     - 633
     - Inverted
   * - 1 to 7
     - 634 each
     - Not inverted

A shift through every chain passed on the final netlist of run r19 (own scan shift check, run once for each
grade with the same result), with 2,600 or 2,601 bits checked for each chain and no mismatch.

Shift runs at 100 MHz on ``core_clk`` in both grades. In shift mode, ``scan_in`` has an input delay of at most
4.0 ns and ``scan_out`` an output delay of at most 5.0 ns with a 4 fF load, counted like the functional budgets
from the mean clock arrival. At SS in run r19 the shift mode's worst setup slack is 354.2 ps and its worst hold
slack 27.1 ps, and 2.1 ps at FF on the same memory input as in functional mode, the same in the sign-offs of
both grades. ``scan_en`` is held at a constant in both modes (1 in shift, 0 in functional operation), so no
mode times its transitions through the enable tree to the scan multiplexers and clock gates. Give it a full
shift period to settle before the next active edge of ``core_clk``.

Power
-----

The supply pins ``VDD`` and ``VSS`` are eleven M9 straps of each net, 1.6 um wide, over the full height of the
die at a pitch of 14.56 um. The westmost ``VSS`` strap spans x = 3.322 um to 4.922 um, and each ``VDD`` strap
lies 3.2 um east of a ``VSS`` strap. Connect the chip grid to them on M9. The block's grid has rails on M1 and
M2, straps on M5 and M6, M7 stacks under the M9 straps, and M8 straps 1.6 um wide at a pitch of 5.6 um. The
vector stores have their own M5 and M6 grid joined to M7. Because the abstract obstructs M9 over the whole
block, bring the chip's M9 straps onto the block's straps at the same x positions rather than across them. The
grid is the same in both grades.

The block's own static drop is limited to 3% on each rail, from its M9 pins to its cells. Drops add across
levels, so this share counts against the chip's budget. The chip grid must keep its own drop at the block's
pins within the chip's limit less the block's share.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (estimate)
     - 1.0 GHz, r19 sign-off
     - 1.1 GHz, r19 sign-off
   * - Power on the workload run, TT
     - 86.51 mW
     - 94.95 mW
   * - Of which in the ten macros
     - 69.87 mW
     - 76.67 mW
   * - Static drop, ``VDD``
     - 1.39% (9.70 mV)
     - 1.52% (10.7 mV)
   * - Static drop, ``VSS``
     - 1.23% (8.62 mV)
     - 1.35% (9.47 mV)

The drop was analysed with every M9 supply pin at its ideal voltage, so the drop from the chip's bumps to those
pins comes on top. Every power and drop figure of the block is an estimate, because the SRAM views are
abstracts with typical data only. The analysis counts each macro as its Liberty power plus the specification's
figure for the grade, 4 mW for each coefficient bank and 1.5 mW for each vector store at 1.0 GHz (20 mW for the
ten macros), scaled with the clock to 4.4 mW and 1.65 mW at 1.1 GHz (22 mW). Each grade's workload run
clocks the testbench at that grade's period. In run r19 the macros' Liberty power was 49.87 mW at 1.0 GHz and
54.67 mW at 1.1 GHz. ``README.txt`` in the hand-off folder lists each macro's share for each grade, read from
that grade's power report.

Open items
----------

- Hold margin for flat chip timing. Release 1.4 signs off with at least +8.06 ps of hold at FF and +26.7 ps at
  SS, in func and shift, at both grades (release build r23; run r22), against the 7.0 ps that the block keeps for a
  flat chip run: on this kit such a run has read hold inside a block 4 to 6 ps worse than the block's own
  sign-off, and 1 ps is left for drift and round-off. No endpoint of release 1.4 is below 7 ps. The 20 worst hold
  paths at FF of each mode begin at +8.06 ps (``lane[6].u_lane/u_multiplier/sum_row[16]$_DFF_P_/SI``); all but two
  are scan inputs of the block's own flip-flops, and the two are the memory inputs
  ``pair[1].u_store_b/u_macro/wdata_in[25]`` (+8.53 ps) and ``pair[3].u_store_b/u_macro/wdata_in[0]`` (+8.71 ps)
  (hold report, run r22). Release 1.3 reads +2.2 ps on the memory input
  ``pair[3].u_store_a/u_macro/wdata_in[0]``; where release 1.3 is timed flat, check that input there.
- At the ports, hold at FF has 27.8 ps of margin on the paths from the stream inputs, 17.8 ps from ``scan_in``
  and 62.1 ps to the outputs in run r19 (see `Clock`_). The chip's own clock arrival at the block and at its
  neighbours decides the hold margin across the interface, so check it at the chip level.
- The Liberty views carry no on-chip variation derates (see `What the Liberty view says`_).
