# Hold slack per endpoint at FF, one stage

source scripts/timing_session.tcl
set ::session_tag holdstages
set stage [session_env HOLD_STAGE ""]
set flow [session_env HOLD_STAGES_FLOW build/flow]
set signoff_spef [session_env HOLD_STAGES_SPEF build/signoff/mct_1100/parasitics/FF.spef]
set work [session_env HOLD_STAGES_WORK build/reports/hold_stages]
file mkdir $work
if {$stage ni {cts global_route detail_route final eco func shift}} {
  session_fail "unknown stage '$stage', expected cts, global_route, detail_route, final, eco, func or shift"
}
puts "holdstages: stage $stage, databases $flow"

# Read the fast corner and the stage's database
session_libraries FF $work/liberty
set odb $flow/[expr {$stage in {func shift} ? "eco" : $stage}].odb
session_database $odb
set block [ord::get_db_block]

# Read the flow's constraints with the tree built
proc flow_constraints {} {
  set ::clock_tree_built 1
  if {[catch {read_constraints} message]} {
    session_fail $message
  }
  set_propagated_clock [all_clocks]
}

# Model the wires as the stage's repair saw them
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Read the constraints where the stage did, since each port delay counts from a register chosen at the mean
# clock arrival when they are read. The tree stage read them on placement estimates, the later stages before
# their parasitics, and the sign-off sessions after the extraction.
switch $stage {
  cts {
    # Use the tree stage's clock wire model, which reaches only nets without a register or macro clock pin
    set_wire_rc -clock -resistance 0.018 -capacitance 0.126
    estimate_parasitics -placement
    flow_constraints
    estimate_parasitics -placement
    puts "holdstages: placement estimates, clock wires at 0.018 ohm/um and 0.126 fF/um"
  }
  global_route {
    flow_constraints
    if {![grt::have_routes]} {
      puts "holdstages: $odb holds no global routes, routing again without repair"
      set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
      set_global_routing_layer_adjustment M2 0.45
      set_global_routing_layer_adjustment M3 0.35
      set_global_routing_layer_adjustment M4 0.25
      set_global_routing_layer_adjustment M5-M7 0.15
      pin_access
      global_route -congestion_iterations 30
    } else {
      puts "holdstages: global routes read from $odb"
    }
    estimate_parasitics -global_routing
  }
  detail_route - final {
    flow_constraints
    session_parasitics $flow/spef/$stage.spef
  }
  eco {
    session_parasitics $signoff_spef
    flow_constraints
  }
  default {
    session_parasitics $signoff_spef
    session_constraints $stage FF
  }
}

# Report only the worst hold slack in a sign-off mode
if {$stage in {func shift}} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    session_fail "mode $stage has no hold path at FF"
  }
  set channel [open $work/$stage.txt w]
  puts $channel [format "worst %.3f" $worst]
  close $channel
  puts [format "holdstages: mode %s FF worst hold %.3f ps" $stage $worst]
  exit 0
}

# Name a pin as the database does, without the timer's escapes
proc pin_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  set iterm [sta::sta_to_db_pin $pin]
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Note the registers
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

# Count the endpoints with a hold check
set timed 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    incr timed
  }
}
puts "holdstages: $timed endpoints with a hold check"

# Take the worst hold path of every endpoint over all groups
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6]
puts "holdstages: [llength $ends] path ends"
set worst {}
foreach end $ends {
  set endpoint [get_property $end endpoint]
  set startpoint [get_property $end startpoint]
  set name [pin_name $endpoint]
  set slack [get_property $end slack]
  if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} continue

  # Classify by endpoint and startpoint
  set class functional
  if {[$endpoint is_top_level_port] || [$startpoint is_top_level_port]} {
    set class port
  }
  if {![$endpoint is_top_level_port]} {
    set inst [[sta::sta_to_db_pin $endpoint] getInst]
    set master [[$inst getMaster] getName]
    if {$master in {fakeram_256x128 fakeregfile_32x46}} {
      set class memory
    } elseif {[file tail $name] eq "SI" && [dict exists $registers [$inst getName]]} {
      set class scan
    }
  }

  set pins [lmap point [get_property $end points] {pin_name [get_property $point pin]}]
  dict set worst $name [list $slack $class [pin_name $startpoint] $pins]
}
if {[dict size $worst] < $timed} {
  session_fail "[dict size $worst] endpoints with a hold path, short of $timed timed endpoints"
}

# Write the endpoint table
set table $work/$stage.tsv
set channel [open $table.[pid] w]
puts $channel "# endpoint\tclass\tslack_ps\tstartpoint\tpath"
dict for {name entry} $worst {
  lassign $entry slack class start pins
  puts $channel [format "%s\t%s\t%.3f\t%s\t%s" $name $class $slack $start [join $pins " "]]
}
close $channel
file rename -force $table.[pid] $table
puts "holdstages: wrote [dict size $worst] endpoints to $table"

# Write every signal pin with its net and master, to compare paths between stages
set pins_file $work/${stage}_pins.tsv
set channel [open $pins_file.[pid] w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set net_name [$net getName]
  foreach iterm [$net getITerms] {
    puts $channel "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]\t$net_name\t[[[$iterm getInst] getMaster] getName]"
    incr count
  }
  foreach bterm [$net getBTerms] {
    puts $channel "[$bterm getName]\t$net_name\tport"
    incr count
  }
}
close $channel
file rename -force $pins_file.[pid] $pins_file
puts "holdstages: wrote $count pins to $pins_file"
puts "holdstages: PASS stage $stage"
