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
