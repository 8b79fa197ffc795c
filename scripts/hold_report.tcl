# Worst hold paths and hold buffers of the mct block

source scripts/timing_session.tcl
source scripts/trace.tcl
set mode [session_env HOLD_MODE func]
set corner [session_env HOLD_CORNER FF]
set count [session_env HOLD_PATHS 20]
set folder [session_env HOLD_DIR build/reports/hold]
set buffers [session_env HOLD_BUFFERS 0]
set chains_file [session_env SCAN_CHAINS_FILE ""]
session_open hold $mode $corner
file mkdir $folder

# Take the worst hold paths over every group
set ends {}
foreach group [sta::path_group_names] {
  foreach end [find_timing_paths -path_group [list $group] -path_delay min -group_path_count $count -endpoint_path_count 1] {
    lappend ends [list [get_property $end slack] $group [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
}
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]
if {[llength $ends] < $count} {
  session_fail "only [llength $ends] hold paths in mode $mode at $corner"
}

# Write the list and the full paths
set list_file $folder/${mode}_${corner}_worst.txt
set paths_file $folder/${mode}_${corner}_paths.rpt
set channel [open $list_file w]
puts $channel "Worst $count hold paths, mode $mode, corner $corner (ps)"
puts $channel "Database [session_env REPORT_ODB build/flow/eco.odb], parasitics [session_env REPORT_SPEF_DIR build/signoff/mct/parasitics]/$corner.spef\n"
puts $channel [format "%-4s %8s  %-10s  %-50s  %s" rank slack group startpoint endpoint]
set rank 0
foreach entry $ends {
  lassign $entry slack group start end
  set line [format "%-4d %8.2f  %-10s  %-50s  %s" [incr rank] $slack $group $start $end]
  puts $channel $line
  puts "hold: $line"
}
close $channel

# Report each path again by its group and endpoint, since a query frees the path ends of the one before
set channel [open $paths_file w]
puts $channel "Worst $count hold paths, mode $mode, corner $corner (ps, fF)\n"
close $channel
foreach entry $ends {
  lassign $entry slack group start end
  set pin [get_pins -quiet $end]
  if {![llength $pin]} {
    set pin [get_ports $end]
  }
  report_checks -path_delay min -path_group [list $group] -to $pin -group_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2 >> $paths_file
}
puts "hold: wrote $list_file and $paths_file"
if {!$buffers} {
  puts "hold: PASS mode $mode, corner $corner"
  exit 0
}

# Classify the hold buffers, traced through buffers to their endpoints and back to their startpoints
set block [ord::get_db_block]
find_registers

# Return {kind name} for each load behind the buffers: port, macro, si, d (other register input) or logic
proc trace_forward {inst} {
  set loads {}
  set net [[output_iterm $inst] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$load getMaster] isBlock]} {
      lappend loads [list macro [$load getName]/$pin]
    } elseif {[is_buffer $load]} {
      lappend loads {*}[trace_forward $load]
    } elseif {[is_register $load]} {
      lappend loads [list [expr {$pin eq "SI" ? "si" : "d"}] [$load getName]/$pin]
    } else {
      lappend loads [list logic [$load getName]/$pin]
    }
  }
  return $loads
}

# Take the startpoint or endpoint of the worst hold path through a pin where logic hides it
proc path_kind {pin side} {
  set ends [find_timing_paths -through [get_pins $pin] -path_delay min -group_path_count 1]
  if {![llength $ends]} {
    return none
  }
  set object [get_property [lindex $ends 0] $side]
  set name [get_full_name $object]
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $object]]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {$side eq "endpoint" && [string match */SI $name]} {
    return si
  }
  return register
}

# Count placed standard cells without taps, fillers and macros, and take the hold buffers by name
set placed 0
set holds {}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr placed
  set name [$inst getName]
  if {[is_hold $name]} {
    lappend holds $inst
  } elseif {[string match HB* [$master getName]] || ([is_buffer $inst] && [$master getName] eq $::env(HOLD_BUF_CELL))} {
    lappend others $inst
  }
}
if {![llength $holds]} {
  session_fail "no instance named hold<number>, wraps_hold_<number> or margin_hold_<round>_<number> in the database"
}

# List the delay cells and hold-size buffers outside the rule that sit between a flop and D or SI pins only
set outside {}
foreach inst $others {
  set loads [trace_forward $inst]
  if {[llength $loads] && [llength [lsearch -all -inline -not -regexp $loads {^(si|d) }]] == 0 && [lindex [trace_back [input_iterm $inst] INPUT] 0] eq "register"} {
    lappend outside [$inst getName]
    puts "hold: [$inst getName] ([[$inst getMaster] getName]) lies between a flop and only D or SI pins but is not named hold<number>, wraps_hold_<number> or margin_hold_<round>_<number>"
  }
}

set classes {port 0 macro 0 scan 0 functional 0}
set sides {port,in 0 port,out 0 macro,in 0 macro,out 0}
set masters {}
set mixed 0
set traced 0
foreach inst $holds {
  dict incr masters [[$inst getMaster] getName]
  set loads [trace_forward $inst]
  lassign [trace_back [input_iterm $inst] INPUT] start_kind
  set end_kinds [lsort -unique [lmap load $loads {lindex $load 0}]]
  if {![llength $end_kinds]} {
    session_fail "hold buffer [$inst getName] drives nothing"
  }

  # Look past logic through the timer
  set timed 0
  if {$start_kind in {logic none}} {
    set start_kind [path_kind [$inst getName]/[[[input_iterm $inst] getMTerm] getName] startpoint]
    set timed 1
  }
  if {"logic" in $end_kinds} {
    set end_kinds [lsort -unique [concat [lsearch -all -inline -not $end_kinds logic] \
      [path_kind [$inst getName]/[[[output_iterm $inst] getMTerm] getName] endpoint]]]
    set timed 1
  }
  incr traced $timed
  if {[llength [lsearch -all -inline -not $end_kinds none]] > 1} {
    incr mixed
  }

  # Rank the classes: port, macro, scan link, then functional
  if {$start_kind eq "port" || "port" in $end_kinds} {
    dict incr classes port
    dict incr sides port,[expr {$start_kind eq "port" ? "in" : "out"}]
  } elseif {$start_kind eq "macro" || "macro" in $end_kinds} {
    dict incr classes macro
    dict incr sides macro,[expr {"macro" in $end_kinds ? "in" : "out"}]
  } elseif {$start_kind eq "register" && "si" in $end_kinds} {
    dict incr classes scan
  } elseif {$start_kind eq "register"} {
    dict incr classes functional
  } else {
    session_fail "hold buffer [$inst getName] has no startpoint ($start_kind)"
  }
}

# Find every scan link: the SI pin of a scan flop driven, through buffers, by another flop's output
set links 0
set buffered 0
set heads 0
set unknown 0
set leaves {buffered,same 0 buffered,different 0 plain,same 0 plain,different 0}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || ![is_register $inst]} continue
  lassign [trace_back $si INPUT] kind driver chain
  if {$kind eq "port"} {
    incr heads
    continue
  } elseif {$kind ne "register"} {
    incr unknown
    continue
  }
  incr links
  set launch [[$driver getInst] findITerm CLK]
  set capture [$inst findITerm CLK]
  set same [expr {[$launch getNet] eq [$capture getNet]}]
  set has_hold 0
  foreach buffer $chain {
    if {[is_hold [$buffer getName]]} {
      set has_hold 1
    }
  }
  incr buffered $has_hold
  dict incr leaves [expr {$has_hold ? "buffered" : "plain"}],[expr {$same ? "same" : "different"}]
}
if {$unknown} {
  session_fail "$unknown SI pins are driven by neither a flop, through buffers, nor a scan input"
}

# Compare with the stitched chains
if {$chains_file ne ""} {
  if {![file isfile $chains_file]} {
    session_fail "no scan chain list $chains_file"
  }
  set channel [open $chains_file]
  set rows [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*(#|$)}]
  close $channel
  set chains [llength [lsort -unique [lmap row $rows {lindex $row 0}]]]
  if {$links != [llength $rows] - $chains || $heads != $chains} {
    session_fail "$links links and $heads chain heads, but $chains_file lists [llength $rows] flops in $chains chains"
  }
}

# Write the counts
set total [llength $holds]
set lines [list "Hold buffers by path class, database [session_env REPORT_ODB build/flow/eco.odb]" ""]
lappend lines "A hold buffer is an instance whose leaf name is hold<number>, as repair_timing -hold names them, wraps_hold_<number>, as the wraps ECO names its own, or margin_hold_<round>_<number>, as the margin ECO names its delay cells."
lappend lines "Each is traced through buffers to its loads and back to its driver; where logic lies in between,"
lappend lines "the worst hold path through the buffer gives the startpoint or endpoint."
lappend lines ""
lappend lines [format "%-44s %7s %7s" class buffers share]
foreach {key label} {scan "scan link (Q/QN to SI)" functional "functional, register to register" port "port" port,in "  from an input port" port,out "  to an output port" macro "macro" macro,in "  to an SRAM input pin" macro,out "  from an SRAM output pin"} {
  set number [expr {[dict exists $classes $key] ? [dict get $classes $key] : [dict get $sides $key]}]
  lappend lines [format "%-44s %7d %6.1f%%" $label $number [expr {100.0 * $number / $total}]]
}
lappend lines [format "%-44s %7d %6.1f%%" total $total 100.0]
lappend lines ""
lappend lines [format "Hold buffer masters: %s" [join [lmap {master number} $masters {format "%s %d" $master $number}] ", "]]
lappend lines [format "Placed standard cells (taps, fillers and macros aside): %d, of which hold buffers %.1f%%" $placed [expr {100.0 * $total / $placed}]]
lappend lines [format "Buffers with loads of more than one kind, counted once (port, macro, scan link, functional): %d" $mixed]
lappend lines [format "Buffers traced past logic by the timer: %d" $traced]
lappend lines [format "%s or HB* instances with other names between a flop and only D or SI pins: %d %s" \
  $::env(HOLD_BUF_CELL) [llength $outside] [join $outside ", "]]
lappend lines ""
lappend lines [format "Scan links: %d, and %d chain heads fed from scan inputs" $links $heads]
lappend lines [format "Links with at least one hold buffer: %d (%.1f%%)" $buffered [expr {100.0 * $buffered / $links}]]
lappend lines ""
lappend lines [format "%-32s %10s %14s" "launch and capture clock pins" "same leaf" "different leaf"]
lappend lines [format "%-32s %10d %14d" "links with a hold buffer" [dict get $leaves buffered,same] [dict get $leaves buffered,different]]
lappend lines [format "%-32s %10d %14d" "links without" [dict get $leaves plain,same] [dict get $leaves plain,different]]
set channel [open $folder/hold_buffers.txt w]
puts $channel [join $lines \n]
close $channel
foreach line $lines {
  puts "hold: $line"
}
puts "hold: PASS mode $mode, corner $corner, $total hold buffers classified"
