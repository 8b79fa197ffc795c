# mct wraps ECO: hold and setup at the change, on extracted parasitics

source flow/scripts/load.tcl
source [file dirname [info script]]/route.tcl
set ::clock_tree_built 1
open_stage wraps_edit
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(WRAPS_BUILD)
set target $::env(HOLD_MARGIN_ECO)
note_start
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(FLOW_BUILD)/spef/wraps_edit.spef
}

# Read the endpoints of the new and changed cones and of the stitched scan links
set endpoints {}
set channel [open $out/endpoints.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "wraps: the timer has no pin $name"
  }
  lappend endpoints $name
}
close $channel

# Return the worst setup and hold slack of a pin over every corner, in ps
proc pin_slacks {name} {
  set pin [get_pins $name]
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Record the slack of every endpoint
proc record_endpoints {label file} {
  global endpoints
  set channel [open $file w]
  puts $channel "endpoint setup_ps hold_ps"
  set failing {}
  foreach name $endpoints {
    lassign [pin_slacks $name] setup hold
    puts $channel [format "%s %.1f %.1f" $name $setup $hold]
    if {$setup < 0 || $hold < $::env(HOLD_MARGIN_ECO)} {
      lappend failing $name
    }
  }
  close $channel
  puts "wraps: $label [llength $endpoints] endpoints, [llength $failing] below 0 ps of setup or $::env(HOLD_MARGIN_ECO) ps of hold"
  return $failing
}
set failing [record_endpoints before $out/endpoints_before.txt]

# Add delay cells at each endpoint whose hold is below the target, one at a time, of the kind that release 1.2
# adopted for every hold buffer
set core [$block getCoreArea]
set region [list [expr {round(($::env(MACRO_ARRAY_WEST) + $::env(MACRO_ARRAY_WIDTH)) * $dbu)}] \
  [expr {round($::env(WRAPS_REGION_SOUTH) * $dbu)}] [$core xMax] [expr {round($::env(WRAPS_REGION_NORTH) * $dbu)}]]
set delay_cell $::env(WRAPS_DELAY_CELL)
unset_dont_use $delay_cell
set added 0
foreach name $endpoints {
  for {set round 0} {$round < 6} {incr round} {
    lassign [pin_slacks $name] setup hold
    if {$hold >= $target} break
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    insert_buffer -buffer_cell $delay_cell -net [get_nets [$net getName]] -load_pins [get_pins $name] \
      -buffer_name wraps_hold_$added -net_name wraps_hold_net_$added
    lassign [pin_slacks $name] setup_after hold_after
    puts [format "wraps: %s hold %.1f -> %.1f ps, setup %.1f -> %.1f ps with %s" $name $hold $hold_after $setup $setup_after $delay_cell]
    incr added
  }
}
set_dont_use $delay_cell
puts "wraps: added $added delay cells"

# Place and route the delay cells, then fill the region again
set fill_under {}
if {$added} {
  lift_fill $region
  place_new_cells
  route_changed wraps_repair $out/rerouted_repair.txt
  set fill_under [restore_fill $region WRAPS_REPAIR_FILL_]
} else {
  set channel [open $out/rerouted_repair.txt w]
  close $channel
}
set channel [open $out/repair_changes.txt w]
foreach inst [$block getInsts] {
  if {[cell_changed $inst]} {
    puts $channel "added [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach name $fill_under {
  puts $channel "removed $name (fill under a new cell)"
}
close $channel

# Check and write the database, the DEF and the netlist
check_placement -verbose
if {![design_is_routed]} {
  error "wraps: the design has unrouted nets"
}
if {[check_antennas -report_file $::env(FLOW_BUILD)/reports/wraps_antennas.txt]} {
  error "wraps: antenna violations"
}
save_stage wraps 1
write_def $::env(FLOW_BUILD)/wraps.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLOW_BUILD)/wraps.v

# Report the endpoints and every corner's worst slack on fresh parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/spef/wraps.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(FLOW_BUILD)/spef/wraps.spef
}
record_endpoints after $out/endpoints_after.txt
set channel [open $out/slack.txt w]
foreach scene [sta::scenes] {
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
    set line [format "wraps: %s %s wns %.1f tns %.1f ps" $scene $check $worst $total]
    puts $line
    puts $channel $line
  }
}
close $channel
