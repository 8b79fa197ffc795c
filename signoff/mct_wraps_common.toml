# mct sign-off of the wraps ECO's database, shared by both speed grades

[files]
synth = "build/wraps/synth/results/asap7/mct/base/1_2_yosys.v"
odb = "build/flow/wraps.odb"
gds = "build/flow/wraps.gds"

# The abstract must stay release 1.0's, and the Liberty views are those of the ECO's database
[[rebuilt]]
committed = "views/mct.lef"
built = "build/flow/views_wraps/mct.lef"

[[rebuilt]]
committed = "views/wraps/*.lib"
built = "build/flow/views_wraps/*.lib"

# The ECO starts from release 1.2's routed database. Ports, pins, outline, placement, clock tree and every cell's
# connections stay as released but for the exceptions, which the run record lists one by one.
[frozen]
start = "build/flow/eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = [
  "u_egress.wraps*",
  "wraps_hold_*",
  "lane[1].u_lane.u_multiplier.product[6]$_DFF_P_",
  "u_egress.u_skid.entry_data[0][48]$_DFFE_PN_",
  "u_egress.u_skid.entry_data[0][49]$_DFFE_PN_",
  "u_egress.u_skid.entry_data[0][50]$_DFFE_PN_",
  "u_egress.u_skid.entry_data[0][51]$_DFFE_PN_",
  "u_egress.u_skid.entry_data[0][52]$_DFFE_PN_",
  "u_egress.u_skid.entry_data[0][53]$_DFFE_PN_",
  "u_egress.u_skid.entry_data[0][54]$_DFFE_PN_",
  "u_egress.u_skid.entry_data[0][55]$_DFFE_PN_",
  "u_egress.u_skid.entry_data[0][129]$_DFFE_PP_",
  "u_egress.u_skid.entry_data[0][130]$_DFFE_PP_",
  "u_egress.u_skid.entry_data[0][131]$_DFFE_PP_",
  "u_egress.u_skid.entry_data[0][132]$_DFFE_PP_",
  "u_egress.u_skid.entry_data[0][133]$_DFFE_PP_",
  "u_egress.u_skid.entry_data[0][134]$_DFFE_PP_",
  "u_egress.u_skid.entry_data[0][135]$_DFFE_PP_",
  "u_egress.u_skid.entry_data[0][136]$_DFFE_PP_",
  "u_egress.u_skid._0814_", "u_egress.u_skid._0816_", "u_egress.u_skid._0818_", "u_egress.u_skid._0820_",
  "u_egress.u_skid._0823_", "u_egress.u_skid._0825_", "u_egress.u_skid._0828_", "u_egress.u_skid._0830_",
  "u_egress.u_skid._1015_", "u_egress.u_skid._1018_", "u_egress.u_skid._1021_", "u_egress.u_skid._1024_",
  "u_egress.u_skid._1028_", "u_egress.u_skid._1031_", "u_egress.u_skid._1035_", "u_egress.u_skid._1038_",
  "u_egress._3542_", "u_egress._3543_", "u_egress._3566_", "u_egress._3567_", "u_egress._3588_",
  "u_egress._3589_", "u_egress._3591_", "u_egress._3592_", "u_egress._3594_", "u_egress._3595_",
  "u_egress._3601_", "u_egress._3602_", "u_egress._3604_", "u_egress._3605_", "u_egress._4286_",
  "u_egress._4287_",
]
reason = "u_egress.wraps* are the cells that the change adds: the eight count flip-flops, new sinks on the clock leaf of sticky_wrap, and the copied gates; wraps_hold_* is the hold buffer of the repair stage; entry_data bits 48 to 55 of both stream buffer entries take their next state from the copied gates; product[6] of lane 1 takes its scan input from the last count flip-flop, which is stitched into its link; the other 32 are the old gates of those entry bits' next state, which drive nothing after the change and which the edit stage removes (build/wraps/edit_changes.txt)"

# Release 1.2's synthesis cloned the header read pointer of the tap fetch unit into an unnamed flip-flop,
# u_tap_fetch._6001_, which takes the same D input as header_read_ptr; the ECO keeps both cells as released. On
# the ECO's database the rtl check pairs neither, and the header, sequencer and store registers behind them are
# then left unpaired as well (57 registers). Listed here, the pointer's fan-out is compared over the random runs.
[[retimed]]
registers = ["u_tap_fetch.header_read_ptr"]
reason = "release 1.2's synthesis cloned header_read_ptr into the unnamed flip-flop u_tap_fetch._6001_ (same D input); the ECO keeps both cells and their connections as released"
