# mct global routing

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
open_stage cts
set reports $::env(FLOW_BUILD)/reports

# Signals on M2 to M7, the clock trunk on M6 and M7; M8 and M9 carry only the grid
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)

# Keep capacity free on the lower layers, where pin access and the M2 rails crowd the tracks
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# Route
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -verbose

# Report setup and hold at both corners
proc report_slack {stage label} {
  set channel [open $::env(FLOW_BUILD)/reports/$stage.txt a]
  foreach scene [sta::scenes] {
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
      set line [format "%s: %s %s %s wns %.1f tns %.1f ps" $stage $label $scene $check $worst $total]
      puts $line
      puts $channel $line
    }
  }
  close $channel
}
file delete $reports/global_route.txt
estimate_parasitics -global_routing
report_slack global_route "before repair"

# Repair slew and capacitance, then setup and hold, on global-route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 10 -verbose
repair_hold $::env(HOLD_MARGIN_ROUTE)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose

# Check antennas; the kit's technology file has no antenna rules, so any finding is an error
if {[check_antennas -report_file $reports/global_route_antennas.txt]} {
  error "global_route: antenna violations after global routing"
}

estimate_parasitics -global_routing
report_slack global_route "after repair"

save_stage global_route
