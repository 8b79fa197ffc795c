# mct sign-off of the margin ECO's database, shared by both speed grades. The function is release 1.3's: its
# design description, patched bench and synthesized netlist.

[files]
synth = "build/wraps/synth/results/asap7/mct/base/1_2_yosys.v"
odb = "build/flow/margin.odb"
gds = "build/flow/margin.gds"

# The abstract must stay release 1.0's, and the Liberty views are those of the margin database
[[rebuilt]]
committed = "views/mct.lef"
built = "build/flow/views_margin/mct.lef"

[[rebuilt]]
committed = "views/margin/*.lib"
built = "build/flow/views_margin/*.lib"

# The ECO starts from release 1.3's routed database. Ports, pins, outline, placement, clock tree and every cell's
# connections stay as released but for the delay cells and the nets that they split, which the run record lists;
# the netlist item names each cell with a changed connection, so the memory whose input a delay cell drives is
# listed too.
# Fill cells removed under a delay cell and the fill cells put in the rest of their span are counted by the stage.
[frozen]
start = "build/flow/wraps.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = [
  "margin_hold_*",
  "pair[3].u_store_a.u_macro",
]
reason = "margin_hold_* are the delay cells that the margin ECO puts on the branch of each hold endpoint below its target, each on the net that it splits (margin_hold_net_*); pair[3].u_store_a.u_macro is the memory whose input wdata_in[0] the first of them now drives, with its master, place and every other connection as released; the endpoints, their old nets and the fill under the cells are listed in the run record"

# Release 1.2's synthesis cloned the header read pointer of the tap fetch unit into an unnamed flip-flop,
# u_tap_fetch._6001_, which takes the same D input as header_read_ptr; the ECOs keep both cells as released. On
# the ECO databases the rtl check pairs neither, and the header, sequencer and store registers behind them are
# then left unpaired as well (57 registers). Listed here, the pointer's fan-out is compared over the random runs.
[[retimed]]
registers = ["u_tap_fetch.header_read_ptr"]
reason = "release 1.2's synthesis cloned header_read_ptr into the unnamed flip-flop u_tap_fetch._6001_ (same D input); the ECOs keep both cells and their connections as released"
