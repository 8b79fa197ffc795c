# mct floorplan and scan targets

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
puts "check: $::env(CHECK_ODB)"

proc verdict {item ok detail} {
  puts [format "check %-4s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Utilization and outline against the floorplan stage's record
set record {}
set report_file $::env(FLOW_BUILD)/reports/floorplan.txt
if {[file exists $report_file]} {
  set channel [open $report_file]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} {
      dict set record {*}$line
    }
  }
  close $channel
}
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set same_core [expr {abs($core_width - $::env(CORE_WIDTH)) < 0.001 && abs($core_height - $::env(CORE_HEIGHT)) < 0.001}]
verdict outline $same_core [format "core %.3f x %.3f um, frozen %s x %s um" $core_width $core_height $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]
if {[dict exists $record start_utilization_pct]} {
  set start [dict get $record start_utilization_pct]
  verdict utilization [expr {$start <= $::env(START_UTILIZATION_MAX)}] \
    "start ${start}% of the frozen core, bound $::env(START_UTILIZATION_MAX)%"
} else {
  verdict utilization 0 "no floorplan record in $report_file"
}

# Aspect ratio of the core
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect - 1.6) <= 0.02}] [format "%.3f east-west" $aspect]

# Macros: orientation N or FN, inside the core, pins on the M4 tracks
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set orients [lsort -unique [lmap inst $macros {$inst getOrient}]]
verdict orientation [expr {[llength $macros] >= 8 && [llength [lsearch -all -inline -not -regexp $orients {^(R0|MY)$}]] == 0}] \
  "[llength $macros] macros, orientations $orients"
set grid [$block findTrackGrid [[$block getTech] findLayer M4]]
set track_origin [lindex [$grid getGridPatternY 0] 0]
set track_pitch [lindex [$grid getGridPatternY 0] 2]
set off_track {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend off_track "[$inst getName] outside the core"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($centre - $track_origin) % $track_pitch != 0} {
      lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
      break
    }
  }
}
verdict macro_grid [expr {[llength $off_track] == 0}] "[llength $off_track] macros off the core or their tracks [lrange $off_track 0 1]"

# Keep-outs: no row, and so no standard cell, within the halo of a macro
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
verdict keep_out [expr {$intruders == 0 && $::env(MACRO_HALO) >= 2.0 && [llength [$block getRows]] > 0}] \
  "$intruders rows within $::env(MACRO_HALO) um of a macro"

# Pin sides
set die [$block getDieArea]
proc pin_box {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set misplaced {}
set west_lowest {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_box $block $name] x0 y0 x1 y1
  if {$x0 eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  set west [expr {$x0 == [$die xMin]}]
  set east [expr {$x1 == [$die xMax]}]
  set south [expr {$y0 == [$die yMin]}]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  if {$west} {
    lappend west_lowest [list $name $y0]
  }
  switch -glob $name {
    in_* { set ok $west }
    out_* { set ok $east }
    core_clk - core_rst_n { set ok [expr {$west && $y1 < [$die yMin] + 0.1 * [$die dy]}] }
    scan_en - scan_in* { set ok [expr {$south && $x1 < $middle}] }
    scan_out* { set ok [expr {$south && $x0 > $middle}] }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
set west_lowest [lsort -integer -index 1 $west_lowest]
verdict pin_sides [expr {[llength $misplaced] == 0 && [lindex $west_lowest 0 0] eq "core_clk"}] \
  "[llength $misplaced] misplaced [lrange $misplaced 0 3], southmost west pin [lindex $west_lowest 0 0]"

# Routing layers: signals M2 to M7, supply pins on M9
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > 7 || [$layer getRoutingLevel] < 2} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && $::env(MIN_ROUTING_LAYER) eq "M2" && [llength $high_pins] == 0 && $supply_layers eq "M9"}] \
  "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), [llength $high_pins] signal pins outside, supply pins on $supply_layers"

# Scan chains: trace each from scan_in to scan_out through SI and QN, and through any buffers. A QN net can
# also drive functional buffers, so every buffer on it is followed, and the chain ends at the net it left.
proc follow {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set next {}
    foreach candidate $nets {
      foreach iterm [$candidate getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list $candidate $iterm]
        }
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [list $net "NULL"]
}

# Return 1 when a net reaches a port, directly or through buffers
proc reaches_port {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set next {}
    foreach candidate $nets {
      if {[$port getNet] eq $candidate} {
        return 1
      }
      foreach iterm [$candidate getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}
set lengths {}
set broken {}
set on_chain {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  set length 0
  while {$net ne "NULL"} {
    lassign [follow $net] net scan_input
    if {$scan_input eq "NULL" || [dict exists $on_chain [[$scan_input getInst] getName]]} {
      break
    }
    set flop [$scan_input getInst]
    dict set on_chain [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$net eq "NULL" || $output eq "NULL" || ![reaches_port $net $output] || $length == 0} {
    lappend broken $chain
  }
  lappend lengths $length
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
verdict scan_chains [expr {[llength $broken] == 0 && $shortest > 0 && $longest <= 1.1 * $shortest && [dict size $on_chain] == $flops}] \
  "lengths $lengths, [dict size $on_chain] of $flops scan flip-flops on chains, broken chains $broken"

if {$failures} {
  error "check: $failures items failed"
}
puts "check: all items pass"
