# Dunnville-MCT

Dunnville-MCT is the reversible multi-component transform engine of JPEG 2000 Part 2 for a hyperspectral and
medical-volume encoder. It takes unsigned samples of up to 16 bits on a 64-bit AXI4-Stream, applies the DC
level shift and a list of up to 96 integer ladder steps (a reversible KLT as triangular factors, or the
spectral 5/3 lifting), and returns 20-bit values on an 80-bit AXI4-Stream. Eight multiply-accumulate lanes
work in lockstep on eight pixel vectors of up to 32 components. The block is hardened flat on ASAP7, with two
256x128 coefficient banks and eight 32x46 vector stores. One layout serves two speed grades, 1.1 GHz and
1.0 GHz.

<img src="runs/wraps.png" alt="Routed layout of release 1.3" width="480">

The picture shows the routed block of release 1.3 (run r20's ECO database): the two coefficient banks on the
west, the eight vector stores on the west side of their lane-pair tiles, the lanes coloured one by one, and in
black the 98 cells that the ECO added in the egress column on the east edge. Release 1.4 adds one delay cell to
it, east of the vector store `pair[3].u_store_a` at (74.4, 80.2) um. `runs/final.png` shows release 1.2's
database of run r19.

## Status

Release 1.4 is the product. It is release 1.3 with every hold endpoint at +7.0 ps or more at sign-off, the margin
that a flat chip run needs on this kit (4 to 6 ps of flat-timing loss and 1 ps for drift), by a timing ECO on
release 1.3's routed database (`eco/margin/`, the specification's section Hold margin ECO). Release 1.3 signed off
with +2.2 ps at FF on one memory input, `pair[3].u_store_a/u_macro/wdata_in[0]`; run r22 put one `HB1xp67` delay
cell on that input's branch, routed only the two nets that it splits and filled its row again, and the input now
reads +23.7 ps. The function, ports, pins, outline, macros, clock tree and LEF are release 1.3's. The margin
database, `build/flow/margin.odb`, passed `signoff run signoff/mct_margin.toml --release` (1.0 GHz) and `signoff
run signoff/mct_1100_margin.toml --release` (1.1 GHz) with `SIGNOFF PASS` (32 passed each) in the release build
r23, which rebuilt r19's, r20's and r22's databases from a clean checkout of 7f43794 with an empty build
folder. Its hand-off folder is `build/flow/handoff_margin`, and its views are in `views/margin/`. The figures are
in `runs/r22_margin_eco.rst` and `runs/r23_release_14.rst`.

Releases 1.3 and 1.2 stay buildable and signed off: in the same build r23, release 1.3's database (r20) passes
`signoff/mct_wraps.toml` and `signoff/mct_1100_wraps.toml` with `--release` (32 passed each), and release 1.2's
(r19) `signoff/mct.toml` and `signoff/mct_1100.toml` (31 passed each). The release notes, which also describe
releases 1.1 (run r17, commit 1c25892) and 1.0 (run r11, commit 3ff3eef), are in `doc/release_notes.rst`.

Release 1.3's first rebuild on another machine than its release build r21, from a clean checkout of e7ed237 with
an empty build folder, failed on `rebuilt` in both of its configurations, with every other check and figure as
released: its resolved SDC views came out with the per-cell timing derates of the two memories in the other order
(lines 1205 to 1212). `write_sdc` writes those lines in the order of the timer's memory addresses, which can change
from one process environment to another. Since commit e63dd52 the views put them in order of the cell's name, and
`make views-repeat` writes each release's views five times in separate processes and environments and compares
them byte for byte; release 1.3's views differ from the earlier ones only in a three-line header. The release
build r23 at 7f43794 signs release 1.3 off again with these views (`runs/r23_release_14.rst`).

Release 1.4 against release 1.3, at SS unless named; both databases rebuilt and signed off in the release build
r23 (`runs/r22_margin_eco.rst`, `runs/r23_release_14.rst`):

| Target | Specification or own target | Release 1.3 (r20) | Release 1.4 (r22) | Source |
|---|---|---|---|---|
| Verdict with `--release` | `SIGNOFF PASS` | `SIGNOFF PASS`, both grades (32 passed) | `SIGNOFF PASS`, both grades (32 passed) | sign-off, r23 |
| Setup, 1.0 GHz and 1.1 GHz | positive | +139.5 ps, +48.5 ps | +139.5 ps, +48.5 ps | sign-off |
| Hold at SS, func and shift, both grades | at least +7.0 ps (own target) | +26.7 ps | +26.7 ps | sign-off |
| Hold at FF, func and shift, both grades | at least +7.0 ps (own target) | +2.2 ps | +8.06 ps (a scan input) | sign-off, hold report |
| Repaired input `pair[3].u_store_a` `wdata_in[0]` | | hold +2.2 ps at FF, setup +387.6 ps at 909 ps | hold +23.7 ps at FF, setup +341.9 ps at 909 ps | stage timing, r22 |
| Worst setup of each path group | within 1 ps of r20 | | 148 of 152 group worsts unchanged to 0.01 ps; the 4 others are the FF hold above | stage timing, r22 |
| ECO changes | delay cells only; 0 removed, resized, moved | | 1 cell added, 0 removed, 0 resized, 0 moved, 2 nets routed again; 3 fill cells removed, 2 added | sign-off `[frozen]`, stage |
| Clock insertion and skew | at most 350 ps and 80 ps | 279.7 / 42.8, 209.7 / 35.3, 171.2 / 31.4 ps at SS, TT, FF | the same | own clock report |
| Scan | eight chains within 10% | 633 to 642 (1.4%), all shift | the same | own scan shift |
| Hold buffers | | 889 | 890, the delay cell among them (r22 at 2d33679; r23 at 7f43794 read 889, before the report named the cell) | `make hold-report` |
| SLVT share | at most 28% | 22.4% | 22.4% | own count |
| Placed cells | | 33,912 of 4,972.3 um2 | 33,913 of 4,972.3 um2 | database and sign-off |
| IR drop (estimate), 1.0 and 1.1 GHz | at most 3% | 1.39%, 1.52% | 1.39%, 1.52% | sign-off |
| Power on the workload (estimate), 1.0 and 1.1 GHz | | 86.5 mW, 95.0 mW | 86.5 mW, 95.0 mW | sign-off |
| Port arcs of the Liberty views | within 0.1 ps of release 1.3 | | within 0.011 ps (`scan_out[2]` at SS) | `make margin-views-ports` |
| LEF | equal to release 1.0 | equal | equal | `rebuilt` |

Release 1.2's figures, which releases 1.3 and 1.4 keep outside their changes:

| Target | Specification | 1.0 GHz grade | 1.1 GHz grade | Source |
|---|---|---|---|---|
| Functional clock at SS 0.63 V 100 C, 5% OCV | 1.0 GHz or 1.1 GHz | setup +139.1 ps | setup +48.1 ps (r17: +35.3 ps) | r19, sign-off |
| Endpoints below 0, 25, 50 and 91 ps of setup at 909 ps | | | 0, 0, 1, 60 (r17: 0, 0, 1, 35) | r19, `make endpoints` |
| Hold | at SS and FF | +27.1 ps at SS, +2.1 ps at FF | +27.1 ps at SS, +2.1 ps at FF | r19, sign-off |
| Full 32-component KLT, one group | at most 1,150 cycles | 1,087 cycles | 1,087 cycles | bench run `workload` |
| Write-back latency | at most 6 cycles | 5 cycles | 5 cycles | bench run `writeback` |
| Accumulate loop, every lane | positive slack at SS and FF | setup +469.6 ps or more at SS, hold +9.5 ps or more at FF | setup +378.6 ps or more at SS, hold +9.5 ps or more at FF | r19, own loop table |
| Clock insertion | at most 350 ps | 279.7 ps at SS, 209.7 ps at TT, 171.2 ps at FF | the same tree | r19, own clock report |
| Clock skew | at most 80 ps | 42.8 ps at SS, 35.3 ps at TT, 31.4 ps at FF | the same tree | r19, own clock report |
| Clock trunk | M6 and M7 | 2,686 um of the 2,904 um of trunk wire on M6 and M7 (61 nets) | the same tree | r19, routed database |
| Port registers against the mean arrival | within 5% of the period | 20.3 ps at SS | 20.3 ps at SS | r19, sign-off |
| Scan | eight chains within 10% | 633 to 634 flip-flops, all shift, 137 of 5,063 links (2.7%) with a hold buffer | the same chains | r19, own scan shift and `make scan-links` |
| Hold buffers | at most 2,286 (release 1.0), lowered to 1,000 after run r18 | 888: 132 on scan links, 676 at memory inputs (0.67 a timed input), 75 behind input ports, 5 functional | the same cells | r19, `make hold-report` |
| SLVT share | at most 28% of cells | 22.4% | the same cells | r19, own count |
| Static IR drop (estimate) | at most 3% per rail | 1.39% | 1.52% | r19, sign-off |
| Power on the workload (estimate) | | 86.5 mW, 69.9 mW of it in the memories | 95.0 mW, 76.7 mW of it in the memories | r19, sign-off |
| Placed cells | about 38,000 (estimate), at most 76,000 | 33,846 cells of 4,963.7 um2 (r17: 37,756 of 5,223.0, r11: 35,188 of 5,038.7) | the same cells | r19, database and sign-off |
| Outline | fixed at RTL freeze | die 156.816 x 98.820 um, LEF equal to release 1.0 | the same layout | r19, sign-off and `rebuilt` |
| Signal and power layers | signal M1 to M7, M8 and M9 power | signals M2 to M7, supply pins on M9 | the same layout | r19, sign-off |
| Mutants | within the sign-off's bars | 28 of 30 drawn, 19 of 20 control | the same | r19, sign-off |

Power and IR drop are estimates, because the memories have typical-only abstract views and their power is
their Liberty figure plus the specification's 4 mW per bank and 1.5 mW per store at 1.0 GHz, and 4.4 mW and
1.65 mW at 1.1 GHz. Release 1.3 (r20 against r19) added 98 cells and removed 32 in the egress column, routed 424
nets again, and moved setup by +0.4 ps and hold at FF by +0.1 ps; `runs/r20_wraps_eco.rst` compares the two.

Release 1.2 changed the flow and the constraints, not the design. Hold is repaired to targets measured per
endpoint from each repair stage to the sign-off extraction (`make hold-stages`, `runs/r17_hold_stages.txt`),
9 ps at the tree and global route and 8 ps in the ECO stage instead of 15 and 18 ps, with the kit's `HB4xp67`
delay cell. The memories' setup and hold checks take the same 10% derate as their delays, so a memory input's
50 ps hold is judged as 55 ps. Scan chains are walked in 4 ps bands of clock arrival by place, which cut the scan
wire by 40% and left no hold buffer between flip-flops of one leaf net. The ECO stage routes again only the nets
that its repair touched, so the rest keep their extracted delays. The specification's section Hold repair derives
each figure, and `runs/r18_area_recovery.rst` records the first build at the new targets.

Open items:

- The repaired input lost 45.7 ps of setup at SS (+387.6 to +341.9 ps at 909 ps), where the specification
  expected 10 to 20 ps: the delay cell's own delay at SS and the 9.69 um detour to the nearest free site outside
  the memory's halo. No path group's worst setup moves.
- The sign-off's `rtl` check passes on the ECO databases (releases 1.3 and 1.4) only with one `[[retimed]]` entry,
  which release 1.2's configurations do not need: release 1.2's synthesis cloned `u_tap_fetch.header_read_ptr` into
  an unnamed flip-flop (`u_tap_fetch._6001_`), and on the ECO databases, unlike r19's, the check pairs neither and
  then leaves 57 registers behind them unpaired. With the pointer listed, 37 of 16,403 compare points rest on the
  check's random runs rather than a proof. `equiv` proves each ECO database equal to the netlist of the patched RTL
  without that entry, and `[frozen]` shows every other cell and connection to be the start database's.
- Three mutants survive: a lane pair's clock-gate enable stuck at 1, a clock gate's test enable inverted, and
  the egress buffer's ready output stuck at 1, which the egress never needs because it reserves a place for
  every beat. They change no port or memory pin, and the testbench is the released one. The specification
  describes them.
- The Liberty views carry no on-chip variation derates, so their setup arcs read smaller than the block's
  derated port paths. The integration notes give both.
- The sign-off's DRC deck samples 36 of the die's 160 windows.
- The reversed order of the views' derate lines was seen on the machine that rebuilt release 1.3, and with an
  empty HOME on the machine where the fix was made; on the machine of r22 and r23, eleven processes in different
  environments all wrote the committed order. The fix does not depend on that order.

## Tools

The project needs the tools of the ASAP7 chip machine: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the installed sign-off command
`signoff`, which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff run signoff/mct.toml` signs
the 1.0 GHz grade off, and only one from `signoff run signoff/mct_1100.toml` the 1.1 GHz grade; for release 1.3,
`signoff/mct_wraps.toml` and `signoff/mct_1100_wraps.toml`, and for release 1.4 `signoff/mct_margin.toml` and
`signoff/mct_1100_margin.toml`. The project writes no copy of a check that the command makes. Where the command is at fault, `signoff/pending` says
so in a row that starts with `tool:`, and names the project's own check that stands in; it holds no row now.

## Test

The test command that CI runs is

    make test

It checks the reference model and the generated cases, runs the testbench, coverage and mutants through
`signoff run signoff/mct.toml --only lock,design,bench,coverage,mutants`, runs `signoff run
signoff/mct_1100.toml --only lock,design`, checks the patched model and cases of the wraps ECO and runs the
patched testbench on the patched RTL through `signoff run signoff/mct_wraps.toml --only lock,design,bench`, runs the
four-state reset simulation, takes the flow through global
placement and scan stitching, holds that database to the floorplan and scan targets, and runs `signoff run
--early` of both `signoff/mct.toml` and `signoff/mct_1100.toml` on it. It takes about ten minutes on 15 cores.

`make signoff` rebuilds everything from a clean checkout to GDS, with the ECO stage and the views, the wraps
ECO's database from that one, and the margin ECO's database from the wraps ECO's. For release 1.2 it runs `signoff run signoff/mct.toml` into `build/signoff/mct` and
`signoff run signoff/mct_1100.toml` into `build/signoff/mct_1100` on r19's database. Then, for each grade at its
period, it runs the project's own checks (scan shift through every chain, clock insertion and skew at every
corner, accumulate-loop slack per lane at SS and FF, the SLVT share) into `build/own/GRADE` and the check of the
Liberty view against that grade's port paths, and then the timing reports of each grade, the hand-off folder and
the four-state reset simulation. It does the same for release 1.3 with `signoff/mct_wraps.toml` and
`signoff/mct_1100_wraps.toml` on the ECO's database, its views in `build/flow/views_wraps` and its hand-off folder
`build/flow/handoff_wraps`, and for release 1.4 with `signoff/mct_margin.toml` and `signoff/mct_1100_margin.toml`
on the margin database, its views in `build/flow/views_margin`, the comparison of their port arcs with
`views/wraps/` and its hand-off folder `build/flow/handoff_margin`. Every step runs, and the target fails if any
verdict or check failed. It takes about two and a half hours on 15 cores. `make signoff-record` and `make signoff-release` pass `--record` or `--release` to every sign-off run.

The flow closes the 1.1 GHz grade's period, 909 ps, which `flow/config.mk` sets as `CORE_CLK_PERIOD_PS`; each
sign-off configuration sets its own period for the same constraints.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the engine, one module per file |
| `tb/` | Self-checking testbench, behavioural models of the two memories and of the clock-gate cell |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tests/` | Generated cases and the faults that show the project's own checks failing |
| `flow/` | ORFS settings, constraints by mode, and the Tcl stages after synthesis |
| `eco/wraps/` | Release 1.3's change as an ECO on r19's database: patches of the RTL, model and testbench, regenerated cases, the cone comparison, the edit and repair stages and the ECO's design description |
| `eco/margin/` | Release 1.4's hold margin ECO on r20's database: correlation with the sign-off, timing, repair, routing and extraction stages |
| `scripts/` | Test command, the project's own checks and the timing reports |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `views/` | LEF, one set of Liberty views at SS, TT and FF for both grades, and the resolved SDC (`mct_func.sdc` at 1000 ps, `mct_1100_func.sdc` at 909 ps, `mct_shift.sdc`), built by `make views` |
| `views/wraps/` | The same views of release 1.3's database (`mct_wraps_func.sdc`, `mct_1100_wraps_func.sdc`), built by `make wraps-views`; its LEF equals `views/mct.lef` |
| `views/margin/` | The same views of release 1.4's database (`mct_margin_func.sdc`, `mct_1100_margin_func.sdc`), built by `make margin-views`; its LEF equals `views/mct.lef` |
| `doc/` | Specification, interface, design review, integration notes and release notes |
| `runs/` | Run table, run records, layout picture and report excerpts |

## Make targets

| Target | What it does |
|---|---|
| `make test` | Everything that CI runs |
| `make bench` | Testbench on the RTL through `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make eco` | Flow stages, each rerun when the content of its inputs changes |
| `make views` | LEF, Liberty views and resolved SDC from the routed database into `build/flow/views/`, the same files as `views/` |
| `make signoff`, `make signoff-record`, `make signoff-release` | Flow from a clean checkout to GDS, the sign-off runs of both grades, each grade's own checks and views check, the reports and the hand-off folder |
| `make own-checks`, `make views-check` | For every grade, or one with `GRADE=mct` or `GRADE=mct_1100` |
| `make wraps` | The wraps ECO: the patched copy of the sources, its synthesis, the gates that differ from r19, and the edit and repair stages on r19's database, into `build/flow/wraps.odb` and its GDS |
| `make wraps-views` | Views of the ECO's database into `build/flow/views_wraps/`, the same files as `views/wraps/` and `views/mct.lef` |
| `make margin` | The margin ECO: the sign-off's slack of r20's database, the correlation, up to three rounds of delay cells, routing of the split nets and extraction, into `build/flow/margin.odb` and its GDS |
| `make margin-views`, `make margin-views-ports` | Views of the margin database into `build/flow/views_margin/`, the same files as `views/margin/` and `views/mct.lef`; the comparison of their port arcs with `views/wraps/` within 0.1 ps |
| `make margin-correlation-fault` | The margin stage's correlation failing on tables that disagree, as it must |
| `make views-repeat VIEWS_REPEAT=eco`, `wraps` or `margin` | A release's views written five times in separate processes and environments, compared byte for byte with each other and the committed views |
| `make reports` | Worst paths of every path group per mode and corner, the accumulate-loop table and the hold report, per grade into `build/reports/GRADE/`, or one with `GRADE=` |
| `make handoff` | Hand-off folder `build/flow/handoff/` for both grades: GDS, LEF, Liberty, netlist, SPEF per corner, both grades' SDC, and per grade the timing reports, sign-off report, power and IR, with a manifest |
| `make endpoints` | Setup slack of every endpoint at SS, counted below 0, 25, 50 and 91 ps, with the worst path of each group |
| `make hold-stages` | Hold slack at FF of every endpoint after each repair stage against the sign-off extraction, and the loss by path class |
| `make scan-links` | Every scan link with its length, units, hold buffers and clock arrivals, and the longest links |
| `make memory-inputs` | Memory input pins and ingress ports with their hold buffers, hold slack at FF and setup slack at SS |
| `make picture` | Layout picture of release 1.2's routed block, `build/flow/reports/eco.png`, committed as `runs/final.png` |
| `make wraps-picture` | Layout picture of release 1.3's database with the ECO's cells in black, `build/flow/reports/wraps.png`, committed as `runs/wraps.png` |

`build/` holds every result. Make it a link to a folder outside the checkout if you want results to survive
a fresh clone.
