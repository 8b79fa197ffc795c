# mct clock and functional ports

source /opt/signoff/sdc.tcl

# core_clk
# The functional period is the speed grade's, CORE_CLK_PERIOD_PS: the flow sets the faster grade's and each
# sign-off configuration its own, so one set of constraints serves both grades.
if {![info exists ::core_clk_period]} {
  if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"} {
    set ::core_clk_period 10000
  } elseif {[info exists ::env(CORE_CLK_PERIOD_PS)]} {
    set ::core_clk_period $::env(CORE_CLK_PERIOD_PS)
  } else {
    error "core_clk: CORE_CLK_PERIOD_PS gives no functional period"
  }
}
create_clock -name core_clk -period $::core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {in_tready scan_out[*]}]
set_load 12 [get_ports {out_tdata[*] out_tvalid out_tlast}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros twice as much, since their views are typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]

# Derate the macros' setup and hold checks by 10% as well, each toward the harder side: the early derate scales
# the hold check (50 ps becomes 55 ps) and the late one the setup check.
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]

# Ingress, west edge
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -min 0 [get_ports {in_tdata[*] in_tvalid in_tlast}]
set_input_delay {*}$outside -max 400 [get_ports {in_tdata[*] in_tvalid in_tlast}]
set_output_delay {*}$outside -min 0 [get_ports in_tready]
set_output_delay {*}$outside -max 400 [get_ports in_tready]

# Egress, east edge
set_output_delay {*}$outside -min 0 [get_ports {out_tdata[*] out_tvalid out_tlast}]
set_output_delay {*}$outside -max 500 [get_ports {out_tdata[*] out_tvalid out_tlast}]
set_input_delay {*}$outside -min 0 [get_ports out_tready]
set_input_delay {*}$outside -max 500 [get_ports out_tready]

# Reset
# core_rst_n is asynchronous to core_clk and enters the two-flop synchroniser, so bound its delay like an
# ingress port without a clock, and drop its hold check.
set_max_delay 400 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Accumulate loops, one path group a lane
for {set lane 0} {[llength [set acc [get_cells -quiet "lane?$lane?.u_lane/acc?*"]]] > 0} {incr lane} {
  group_path -name acc_lane$lane -from $acc -to $acc
}
