Design review
=============

Each row below is a fault found by working a concrete case through the plan, with the fix now in the
:doc:`specification` and the test or run that covers it. Rows R1 to R13 came from the review of the plan before
design work, rows S1 to S4 from later cases held against the plan, and rows C1 to C5 from closure of the routed
block at 1.0 GHz. Rows G1 to G4 came from the review of the plan for the 1.1 GHz grade, and rows G5 to G8 from
the review of the architecture changes made to close that grade. Rows H1 to H5 came from the review of the plan
to recover the hold buffers of release 1.1 on the same layout. Rows E1 to E4 came from the review of the plan for
the wraps ECO of release 1.3 on release 1.2's routed database, and rows M1 to M4 from the review of the plan for
the hold margin ECO of release 1.4 on release 1.3's routed database.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The plan held the target value in the lane from its read at the start of a step until write-back. In the
       5/3 predict of component 1, the next step's target reaches the operand register before that write-back
       and replaces the held value, so component 1 is written from the wrong value.
     - high
     - The target slot issues last and carries its value through M1, M2 and A to meet the sum at W. The
       write-back latency becomes 5 cycles.
     - Bench runs lifting and workload, every back-to-back step against the model
   * - R2
     - With the target slot first and marked pending from then on, a step with a tap on its own target (every
       step with taps at N = 1) waits for itself forever, and ``in_tready`` stays low.
     - high
     - The target slot is last, so the step's own taps read the old value without waiting.
     - Bench run selftarget
   * - R3
     - Loader and drain were interlocked by sample count. After a COMMIT from N = 32 to N = 8, the loader
       overwrites 56 results of the older group before they drain, and at N = 4 a read and a write meet on one
       word on one edge.
     - high
     - The loader writes lane pair q only after the drain has read both pixels of pair q.
     - Bench run turnover, N going down and up with ``out_tready`` stalls
   * - R4
     - While group g ends and group g+1 starts, the working store changes at the turnover, so the last
       write-backs of g land among the inputs of g+1, and the drain can read g's store before its last write.
     - high
     - Every slot carries its group's store select to R and S, and a store passes to drain and load only after
       its group's last write.
     - Bench run turnover, groups that end in a one-tap step
   * - R5
     - Both streams could transfer after ``core_rst_n`` fell and before the internal reset acted. An egress
       buffer stalled behind a closed clock gate never saw the synchronous reset and sent its old beat again.
     - high
     - ``in_tready`` and ``out_tvalid`` are gated by the internal reset, and the internal reset is ORed into the
       enables of the lane-pair and configuration clock gates, while the stream buffers' flow-control registers
       stay on the ungated clock (G5). Beats before the internal reset belong to abandoned packets (S3), and the
       assertion is synchronous (S1).
     - Bench run reset, in every phase with a transfer in the first cycle after reset
   * - R6
     - A CONFIG of a different shape into the idle bank reloaded the descriptor registers while a DATA packet
       bound to the current bank was still arriving, so that group was loaded with the wrong N and B and its
       RESULT was shaped by the wrong N.
     - high
     - A group record of N, B, P, bank and store select is latched at the DATA header and is all that the
       loader, sequencer and egress read.
     - Bench run turnover
   * - R7
     - A short CONFIG, or a COMMIT with no CONFIG since the last one, made a partly written bank current. The
       6-bit tap count allows 63 taps, and a large tap total ran past word 255 into word 0.
     - medium
     - Each bank has a valid bit, set only at a well-formed last beat after the range checks. A COMMIT of an
       invalid bank is refused and counted.
     - Bench run malformed
   * - R8
     - With P = 1, lanes 1 to 7 computed on stale store contents, wrapped and set the sticky flag. A group that
       computed while an earlier group drained could put its wrap into a STATUS requested between the two.
     - medium
     - Lane flags are masked by P, each group has its own wrap bit merged when its RESULT leaves, and status
       counters are taken when the request is accepted.
     - Bench runs wrap and status
   * - R9
     - A pending bit cleared only when the store sampled the write let the dependent slot issue two cycles later
       than needed, so every read-after-write stall cost 8 cycles and the write-back latency lost its margin.
     - medium
     - The pending bit is released so that the dependent read is sampled on the edge after the write, 7 cycles
       after the target slot issues.
     - Bench run writeback
   * - R10
     - The core height follows its area. At six lanes, or with a synthesis 10% under the estimate, the 1.6:1
       outline at 54% comes out under the 96 um that a channel under the banks needed.
     - medium
     - No channel under the banks. The clock trunk and the loader bus cross the banks on M5 to M7, and the
       height floor is 86 um.
     - Floorplan run at the chosen LANES, with the outline from the synthesised area
   * - R11
     - A lane-pair clock gate adds about 80 ps over the ungated registers of the same tile, which alone uses the
       skew limit, and a trunk ending at the array centre put the west port registers at the far end of the
       tree.
     - medium
     - The trunk ends at the core centre, every branch below a trunk tap has the same number of stages with
       matched buffers, and the gated nets are listed for the tree builder.
     - Clock tree report at every corner, with the port registers' arrival against the mean
   * - R12
     - The permutation P of P x L x U x S is a relabelling, not a ladder step, and the drain has no table to
       reorder the results.
     - low
     - Results leave in store order, and the specification and the model define the output order of a KLT so.
     - Bench run workload, compared in that order
   * - R13
     - Seven lanes need four lane pairs and therefore eight stores. Hold repair on about a thousand macro inputs
       and the target value registers add several thousand cells that the area estimate left out.
     - low
     - Two stores for each lane pair, 2 x ceil(LANES / 2) in all, and the choice of LANES counts these cells.
     - Cell count of the first synthesis and placement runs
   * - S1
     - An asynchronous assertion of the reset lowered ``in_tready`` and ``out_tvalid`` between clock edges,
       while the front end and the block coder kept running on the clock, so a neighbour could see a beat
       offered and then withdrawn within one cycle.
     - high
     - The synchroniser is two plain flip-flops with synchronous assertion and release, the ports change only
       after a ``core_clk`` edge, and the clock must run during reset.
     - Bench run reset, with ``core_rst_n`` dropped off the clock edge
   * - S2
     - A CONFIG with a start word above 0 could validate a bank whose descriptor it never wrote, and a CONFIG
       that stopped early could validate a transform whose taps lay beyond the words written or beyond the
       1,386 slots.
     - high
     - CONFIG always starts at word 0, and the valid bit needs every word that the transform uses and every
       range check.
     - Bench run malformed
   * - S3
     - After a reset in the middle of a packet, the beat that followed could be read either as a header or as
       the rest of the old packet, because framing after reset was not defined.
     - medium
     - A reset abandons the packets in flight on both streams, and both neighbours restart framing with a
       header.
     - Bench run reset
   * - S4
     - A target or tap component at or above the transform's N read store words left by an earlier group with a
       larger N, so the results depended on stale data.
     - medium
     - CONFIG checks that every target and tap component that the transform uses is below N.
     - Bench run malformed
   * - C1
     - The floorplan stage computed the core from each synthesis's cell area, so any netlist change after the
       freeze moved the die, the pins and every macro, and with them the floorplan of the chip around the block.
     - medium
     - The core (154.656 x 96.660 um) and the die are inputs of the floorplan stage. The stage reports the
       starting utilization of the current netlist and stops above 60%.
     - Floorplan check in CI (outline and utilization items)
   * - C2
     - The stages gave the router a clock range of M4 to M7. The router holds only clock nets that reach no
       register clock pin to that range, and it laid them mostly on M4 and M5 (run r07: 1,089 um on M4 and
       1,395 um on M5 against 339 um on M6 and 50 um on M7), not on M6 and M7 as planned.
     - low
     - The range is M6 to M7, and those nets take a rule of double spacing. Double width broke the rectangle-only
       rule of M6 in routing (nine violations), because the width table allows nothing between 0.032 and
       0.16 um. Leaf nets keep M2 to M7.
     - Clock wire by layer and the own clock report, run r09
   * - C3
     - The chains were ordered by place before the tree was built, so 1,413 scan links joined flip-flops of
       different leaf nets, and hold repair put 1,665 buffers on scan links (run r08).
     - medium
     - After the tree, each chain is ordered by leaf group from the latest fast-corner arrival to the earliest.
     - Hold-buffer count by path class and the own scan shift, run r09
   * - C4
     - Each memory was clocked by a copy of a leaf buffer on a parent net up to 75 um away, so its clock came up
       to 40 ps after the registers that launch into it. With 50 ps of hold on every memory input, hold repair
       put 3,089 buffers on memory inputs, 62% of all hold buffers (run r08).
     - medium
     - Each memory buffer hangs one level higher, as a copy of the nearest parent buffer, so the memories are
       clocked about one stage ahead of their registers.
     - Hold-buffer count by path class and the own clock report (skew over registers and memories), run r09
   * - C5
     - Hold was repaired to 15 ps after the tree and to 10 ps at global route, and the routed database was
       repaired only when it failed, so the fast corner kept 4.6 ps at sign-off (run r07).
     - low
     - Every stage repairs hold to the same 15 ps margin, and the ECO stage repairs on extracted parasitics
       whenever hold is below it.
     - ECO stage record, run r09
   * - G1
     - A budget set by direction gave every input 479 ps and every output 379 ps at 0.909 ns. ``out_tready`` is
       an input of the egress interface, with 500 ps outside, and has 379 ps. In run r11 its path into the
       egress skid buffer took about 404 ps (66.0 ps of slack at 1.0 ns). Loading only the spare register from
       registered state does not help, because the 81 registers behind ``out_tdata`` and ``out_tlast`` still
       choose on ``out_tready`` between holding a beat and taking the next one.
     - high
     - Budgets by interface, 479 ps for ingress and 379 ps for egress. The stream buffer's data registers load
       only on a push, and ``out_tready`` reaches only pointer and valid flip-flops (G5).
     - in2reg group at SS in r12 and r13, and in the release run r17
   * - G2
     - One more write-back cycle and a turnover check split over two cycles were both allowed, while the ports
       had to behave as released cycle for cycle. Either change moves a RESULT packet or a rise of
       ``in_tready`` by one cycle, and the testbench, which stays as released, then fails.
     - high
     - Lookahead and retiming that keep the port cycles come first. A cycle moves only where the
       :doc:`interface` page leaves that latency free, the testbench passes unchanged and the cycle budgets
       hold. Bubbles in the step loop stay out, because one bubble a step uses the whole margin of the KLT
       group.
     - Testbench, all twelve runs unchanged on the new RTL, ``klt_group_cycles`` 1,087 and
       ``writeback_cycles`` 5
   * - G3
     - One RTL and one layout serve both grades, so a change that fails the testbench fails the 1.0 GHz grade
       too, and the repository no longer holds a signed-off release. Building the 1.1 GHz grade from a patched
       copy was proposed.
     - medium
     - Not taken, because a speed grade of the same silicon is one design. Each landing that changes the RTL,
       the constraints or the flow keeps ``signoff/mct.toml`` at SIGNOFF PASS on its rebuilt database, with no
       pending row of its own. A miss of the 1.1 GHz grade stands in ``signoff/pending`` under ``mct_1100``
       alone, and a change that fails the testbench does not land.
     - ``make signoff`` at each such landing
   * - G4
     - The 1.1 GHz limits said that they kept the clock-tree and scan targets, but insertion delay and skew are not
       among them, and the useful skew of the memories may change with 22.6 ps of skew left at SS (57.4 ps
       against 80 ps in r11).
     - medium
     - The limits now say that insertion delay, skew, scan balance and the SLVT share are targets of the
       specification, measured by the project's scripts over registers and memories as in release 1.0. They
       stay out of the limits, because the sign-off command's figures count the registers of one level only.
     - Own clock report at SS, TT and FF in the release run r17
   * - G5
     - The skid buffers of release 1.0 loaded their data registers under an enable driven by the side that
       pops. On egress that side is ``out_tready`` (G1), and on ingress it is the loader's pop decision at the
       end of the turnover path (G6). Neither path fits 0.909 ns.
     - high
     - Stream buffers of two entries. A push writes the entry under the write pointer, the data registers are
       clocked only on a push, and the output is a 2:1 multiplexer under the registered read pointer. A pop
       changes only the pointers, valid bits and flow-control registers, which stay on the ungated clock so
       that the reset reaches them (R5). The port cycles are those of release 1.0.
     - in2reg and core_clk groups at SS in r13 and in the release run r17, testbench unchanged
   * - G6
     - The worst path of run r11 at SS (56.6 ps of slack at 1.0 ns) ran from the egress drain count across the
       die, through the turnover decision, to a load enable of 33 flip-flops in the ingress skid buffer. At
       0.909 ns it misses by about 34 ps. Taking the decision a cycle later would raise ``in_tready`` a cycle
       late whenever the loader waits on the drain (G2).
     - high
     - The loader keeps copies of the computed, drained and retired group counts and of the drained pair
       count, each loaded from the count's next value. The copies equal the counts in all cycles, and the
       decisions read only registers of the ingress unit.
     - core_clk group at SS in r12 and r13 and in the release run r17, and bench run turnover
   * - G7
     - The macro script sized the ingress column, the lane array and the egress column from the logic areas of
       the netlist it placed. The RTL changes of G5 and G6 would therefore have moved the macros, the tile
       fences and the abstract of release 1.0, which row C1 had kept only for the outline and the pins.
     - medium
     - The columns are frozen with the outline in ``flow/config.mk``, from the logic areas of the freeze
       synthesis. The script still prints the columns that the current netlist would ask for.
     - Macro positions placed in r13 against those of r11, and the LEF of the release run r17, equal to release 1.0
   * - G8
     - The sequencer decides ``header_pop`` late in the cycle, from the group pointer, the group record and
       the drain count. The step-header queue of the tap fetch shifted its two words on that pop, so the
       decision steered the enables of 230 word registers. On the routed layout of release 1.0 at 0.909 ns
       the path misses by 27.8 ps at 27 endpoints (run r12).
     - high
     - The header words stay where they were written and a read pointer selects the oldest, as in the stream
       buffers (G5). ``header_pop`` reaches only the queue's pointers, valid bits and word index.
     - core_clk group at SS in r14 and in the release run r17, testbench unchanged
   * - H1
     - The plan's total of 1,500 hold buffers assumed that the memory inputs, like the scan links, sat just below
       the 15 ps target. They follow the memories' 50 ps hold time instead. Without the scan links the other
       classes held 1,740 buffers in r11 and 1,895 in r17, and a target near 10 ps would save only about 300
       of them, so the total would be missed with every memory measure optional, and the miss would discard
       the scan-link saving too.
     - high
     - A bar per class (at most 5% of the scan links buffered) and a total of at most release 1.0's 2,286,
       lowered from the first routed run at the new targets. The memories' buffers are reported per input.
     - Hold buffers by class in r18 and in the release run r19
   * - H2
     - The plan called the guard band a few ps, from r15. Detailed routing took the global route's 15 ps down to
       6.7 ps at FF in r15 to r17, and the ECO stage's full reroute took 18 ps down to 11.7 ps in r17. An ECO
       target of 4 ps would have signed off near -2 ps at FF in both grades.
     - high
     - Each stage's target is the worst loss per endpoint measured after it in r17, plus an allowance
       (``runs/r17_hold_stages.txt``). The ECO stage routes again only the nets that changed or run over a new
       cell, so the rest keep the delays that its repair saw.
     - Hold at FF per endpoint and stage in r17 and r18, sign-off of both grades in r18 and r19
   * - H3
     - A bar of +30 ps of setup at SS for the 1.1 GHz grade was r17's figure less a little, not a requirement.
       r10 and r11 ended 6 ps apart with the same tree, so a rebuild could miss it with every requirement met.
     - medium
     - Setup must be positive at SS in both grades. The 1.1 GHz figure is reported against r17's +35.3 ps, and a
       drop beyond the run-to-run spread is explained.
     - Sign-off of both grades in the release run r19
   * - H4
     - The plan guarded the memories' read paths, which an earlier memory clock only helps, and not the paths
       into the memories, which every candidate slows. The tree already hangs each memory a level above the
       register leaves, one more level takes about 40 ps at SS, and 32.8 ps of skew was left in r17.
     - medium
     - The setup of the memories' input paths at SS at 909 ps is reported before and after each candidate, and
       a further clock lead is taken only with skew over registers and memories at SS within 80 ps.
     - Memory-input report of r17 and r18, own clock report of r18 and r19
   * - H5
     - The constraints derated the memories' delays by 10% for their typical-only views but not their setup and
       hold checks, which the 15 ps target had covered so far (r17's memory inputs stood at 14.8 to 17.2 ps at
       FF). A target set from parasitic movement alone would let them close at a few ps against a typical
       figure at the fast corner.
     - high
     - The 10% derate applies to the memories' checks too, each toward the harder side, so that the flow and
       both grades' sign-off judge a memory input's hold at 55 ps at FF.
     - Memory-input report of r17 and r18 (library hold time 55.00 ps at FF), sign-off of both grades in r19
   * - E1
     - The ECO stage repairs hold on the whole design to 8 ps. r19's database already holds one endpoint at
       2.1 ps at FF (a store's write-data input in lane pair 3), so the repair would start there, on the far
       side of the lane array, before any change is made, add cells and reroute nets outside the change, and
       move r19's figures.
     - high
     - The repair stage of the ECO times only the endpoints of the new and changed cones and the scan links
       stitched again, and buffers only at those load pins; r19's figures outside the change stand as released.
     - The ECO's lists of added cells and rerouted nets with their places, and the hold report at FF against
       r19 (run r20, ``runs/r20_wraps_eco.rst``)
   * - E2
     - "The nearest leaf" for the new flip-flops can be a leaf under the egress stream buffer's clock gate, which
       passes no edge while reset holds its ready low. The count would then miss its synchronous reset, and the
       first STATUS after a reset would report the old count. Equivalence would fail too, because the count has
       no enable.
     - high
     - The flip-flops hang on the leaf of ``sticky_wrap``, a leaf of the ungated branch, with no clock gate
       between it and ``core_clk``.
     - The patched bench's reset run (a reset in mid-traffic with a count of 5, then a STATUS); the ECO's clock
       net of the new flip-flops and the own clock report (run r20)
   * - E3
     - The plan let resized start cells move, but the frozen-placement check fails on any moved start cell, and
       a resized cell held in place can overlap its neighbour.
     - medium
     - Start cells keep their masters and repair adds buffers only; a start cell that must be resized is
       counted in the targets and listed under the exceptions with its reason.
     - The ``[frozen]`` figures ``cells_resized`` and ``cells_moved`` (run r20)
   * - E4
     - Copying the changed registers' whole fan-in cones by register name reaches the reset synchroniser's
       output (the root of the reset tree) and the sequencer's pointers, through the status beat's select.
       Those nets would gain pins and be rerouted across the die. The changed registers are also 24, not 8: the
       count and bits 55:48 of both egress buffer entries.
     - high
     - Only the gates that differ are taken (count, increment, saturation, clear and the status term of bits
       55:48), and their inputs join an existing net only where every pin of that net lies inside the egress
       region, or where a register drives it.
     - The ECO's list of nets whose pins changed, with the place of their pins (run r20)
   * - M1
     - The stage times its own extraction and repairs what it reads below 6 ps. The record of r18 puts the
       repair's misreading of the memory input at about 10 ps, which leaves about 4 ps between a routed-wire
       reading and the sign-off's 2.2 ps without a stated cause, about what the memories' 10% check derate adds.
       The stage could then list no endpoint, write a database equal to r20's and measure no difference, since it
       compared only repaired endpoints.
     - high
     - Before any repair the stage times r20's database with the sign-off's own constraint files (the derate
       included), corners, OCV and an extraction of the routed wires, compares its hold slack with the sign-off's
       at every endpoint below 12 ps, stops unless they agree within 0.5 ps, and adds the worst difference to the
       stop rule for every endpoint. ``make margin-correlation-fault`` shows the stop on a table that disagrees.
     - The stage's correlation table: 388 endpoints in each of four FF sessions, worst difference 0.00 ps (run
       r22, ``runs/r22_margin_eco.rst``)
   * - M2
     - The stores' pins sit along one edge on M4, and a delay cell "beside the pin" lands in their pin-access
       strip. Rerouting every net with M1 to M3 wire over a new cell would then move the neighbouring write-data
       inputs (+8.0 ps endpoints, which lost 6 to 10 ps in earlier reroutes) and possibly the store's clock net.
     - high
     - The cell goes on the branch that feeds only the failing input, outside the macros' 2 um halo, on a site
       with no other net's M1 to M3 wire or via within one M2 pitch; only the split nets are routed again, a clock
       net never (the stage fails if one would be), any other net that differs in the DEF is listed and timed,
       and the clock report runs on the new database.
     - The stage's list of routed nets and its DEF comparison (2 nets, both split, no clock net) and the own
       clock report of the margin database (run r22; release build r23)
   * - M3
     - A 6 ps target equals the worst flat-timing loss seen on this kit, so the chip would be left with 0 to 2 ps
       and nothing for drift (the input moved 0.1 ps between r19 and r20 with no change near it).
     - medium
     - The target is 7 ps at sign-off: 6 ps of flat loss and 1 ps for drift and round-off. The integration notes
       list any endpoint below it.
     - The sign-off's hold figure at FF and SS, both modes and grades: +8.06 ps at FF and +26.7 ps at SS (run
       r22; release build r23)
   * - M4
     - A routed and filled database has no free site, but the plan allowed no removed cell and ``[frozen]`` no
       fill change.
     - medium
     - The fill cells under a delay cell are removed and their span filled again, counted by the stage as their
       own class; logic cells removed, resized and moved stay 0.
     - The ``[frozen]`` figures (1 cell added, 0 removed, 0 resized, 0 moved, 2 nets routed again) and the stage's
       fill list (3 removed, 2 added) (run r22; release build r23)
