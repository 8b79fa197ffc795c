# mct sign-off of release 1.2's routed database, shared by both speed grades

[files]
synth = "build/flow/results/asap7/mct/base/1_2_yosys.v"
odb = "build/flow/eco.odb"
gds = "build/flow/eco.gds"

# Committed views, rebuilt by make views
[[rebuilt]]
committed = "views/mct.lef"
built = "build/flow/views/mct.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/flow/views/*.lib"
