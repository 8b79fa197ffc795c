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

# The ECO starts from release 1.2's routed database. Ports, pins, outline, placement and clock tree stay as
# released but for the exceptions, which the run record lists one by one.
[frozen]
start = "build/flow/eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_egress.wraps*",
  "u_egress.u_skid._0814_", "u_egress.u_skid._0816_", "u_egress.u_skid._0818_", "u_egress.u_skid._0820_",
  "u_egress.u_skid._0823_", "u_egress.u_skid._0825_", "u_egress.u_skid._0828_", "u_egress.u_skid._0830_",
  "u_egress.u_skid._1015_", "u_egress.u_skid._1018_", "u_egress.u_skid._1021_", "u_egress.u_skid._1024_",
  "u_egress.u_skid._1028_", "u_egress.u_skid._1031_", "u_egress.u_skid._1035_", "u_egress.u_skid._1038_",
  "u_egress._3542_", "u_egress._3543_", "u_egress._3566_", "u_egress._3567_", "u_egress._3588_",
  "u_egress._3589_", "u_egress._3591_", "u_egress._3592_", "u_egress._3594_", "u_egress._3595_",
  "u_egress._3601_", "u_egress._3602_", "u_egress._3604_", "u_egress._3605_", "u_egress._4286_",
  "u_egress._4287_",
]
reason = "u_egress.wraps* are the eight count flip-flops that the change adds, new sinks on the clock leaf of sticky_wrap; the other 32 are the old gates of the next state of the stream buffer's entry bits 48 to 55, which the copied cones replace; they drive nothing after the change, and the edit stage removes them (build/wraps/edit_changes.txt)"
