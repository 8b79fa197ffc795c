# mct sign-off of the margin ECO, 1.0 GHz grade
include = ["signoff/mct.limits.toml", "signoff/mct_common.toml", "signoff/mct_margin_common.toml"]
design = "eco/wraps/design.json"

# Modes at this grade's functional period; the constraints take it from CORE_CLK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]
vars = { CORE_CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]
vars = { CORE_CLK_PERIOD_PS = "1000" }

# Scan ports in functional mode, where scan_en is held at 0 and the chains still end at scan_out; the
# constraints give them 40% of the period in and 50% out
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Constraints of each mode as resolved on the routed tree; shift runs at 10 ns in both grades
[[rebuilt]]
committed = "views/margin/mct_margin_func.sdc"
built = "build/flow/views_margin/mct_margin_func.sdc"

[[rebuilt]]
committed = "views/margin/mct_shift.sdc"
built = "build/flow/views_margin/mct_shift.sdc"
