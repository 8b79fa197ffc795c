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
except = []
reason = "to be listed"
