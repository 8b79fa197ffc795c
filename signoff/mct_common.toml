# mct sign-off settings shared by both speed grades

# Stream ports in shift mode keep their functional budgets
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 12.0

# Clock and reset pins, driven from the chip spine
[[timing.port]]
name = "core_*"
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# The reset pin is asynchronous to core_clk and enters a two-flip-flop synchroniser, which asserts and releases
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the reset pin of the chip spine; two plain flip-flops synchronise its assertion and release"

# Synthesis merges flip-flops that always hold equal values, so the proof has no partner for these
[[retimed]]
registers = ["load_value*", "pair*.u_broadcast.tag_w*"]
reason = "bits 19 to 17 of the level-shifted sample repeat its sign bit and are merged into one flip-flop; each broadcast copy's write-back tag repeats bits of its other stage registers and is recoded"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are stitched after global placement"

# Own checks, each shown failing on a planted fault
[[fault]]
patch = "tests/faults/tlast_unknown_after_reset.patch"
command = "scripts/fourstate.sh"
says = "run reset FAILED"

[[fault]]
name = "unstitched_chains"
needs = ["build/flow/global_place.odb", "build/flow/detail_place.odb", "build/flow/vars.sh"]
build = "cp build/flow/global_place.odb build/flow/detail_place.odb"
command = "make check-floorplan"
says = "check FAIL scan_chains"
