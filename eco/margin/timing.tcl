# mct margin ECO: hold and setup slack of every endpoint in one mode at one corner and period, on a routed
# database and an extraction of its wires, with the sign-off's constraint files (the memories' check derates
# among them) and OCV. One session a corner, as the sign-off times them.

source scripts/timing_session.tcl
set ::session_tag margin
set odb [session_env MARGIN_ODB ""]
set spef [session_env MARGIN_SPEF ""]
set mode [session_env MARGIN_MODE ""]
set corner [session_env MARGIN_CORNER ""]
set table [session_env MARGIN_TABLE ""]
foreach {name value} [list MARGIN_ODB $odb MARGIN_SPEF $spef MARGIN_MODE $mode MARGIN_CORNER $corner MARGIN_TABLE $table] {
  if {$value eq ""} {
    session_fail "$name is not given"
  }
}
puts "margin: $odb, $spef, mode $mode, corner $corner, functional period $::env(CORE_CLK_PERIOD_PS) ps"

session_libraries $corner [file dirname $table]/liberty
session_database $odb
session_parasitics $spef
session_constraints $mode $corner

# Every endpoint of every path group, the worst path of each: kind, group, slack in ps, endpoint, startpoint
set channel [open $table.part w]
puts $channel "check\tgroup\tslack_ps\tendpoint\tstartpoint"
set count [dict create max 0 min 0]
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  foreach group [sta::path_group_names] {
    foreach end [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} {
        session_fail "endpoint [get_full_name [get_property $end endpoint]] has slack $slack"
      }
      puts $channel [format "%s\t%s\t%.4f\t%s\t%s" $check $group $slack \
        [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
      dict incr count $side
    }
  }
}
close $channel
if {![dict get $count max] || ![dict get $count min]} {
  session_fail "no setup or no hold endpoint found"
}
file rename -force $table.part $table
puts [format "margin: %d setup and %d hold endpoints, worst setup %.1f ps, worst hold %.1f ps, written to %s" \
  [dict get $count max] [dict get $count min] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] $table]
