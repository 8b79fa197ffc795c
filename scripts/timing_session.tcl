# Timing session on a routed mct database

source flow/scripts/load.tcl

# Stop with a FAIL line
proc session_fail {message} {
  puts "$::session_tag: FAIL $message"
  exit 1
}

proc session_env {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default} ;# stamp: every caller names the variable as a plain word
}

# Write a copy of a Liberty file without the condition "(ENA) + (!ENA * SE)" on each clock gate's CLK to
# GCLK arc. With SE held at 1 by case analysis (shift mode), OpenSTA passes no clock edge through that arc
# and every register behind the gate goes untimed, although the condition is then true.
proc session_ungated_liberty {file folder} {
  set channel [open $file rb]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  if {![regexp {\ycell\s*\(\s*"?ICG} $text]} {
    return $file
  }

  set lines {}
  set removed 0
  set gates 0
  set cell ""
  set pin ""
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> cell]} {
      set pin ""
      set group ""
      if {[string match ICG* $cell]} {
        incr gates
      }
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)} $line -> pin]} {
      set group ""
    } elseif {[regexp {^\s*(timing|internal_power)\s*\(} $line -> group]} {
    } elseif {$group eq "timing" && $pin eq "GCLK" && [string match ICG* $cell] && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"} $line]} {
      incr removed
      continue
    }
    lappend lines $line
  }
  if {$removed != $gates} {
    session_fail "$file: took the condition off $removed GCLK arcs of $gates clock-gate cells"
  }

  # Write through a temporary name, since two sessions can run at once
  file mkdir $folder
  set copy $folder/[file rootname [file tail $file]]
  if {![string match *.gz $file]} {
    set copy $folder/[file tail $file]
  }
  set temporary $copy.[pid]
  set channel [open $temporary w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  file rename -force $temporary $copy
  puts "$::session_tag: $removed clock-gate arcs made unconditional in $copy"
  return $copy
}

# Read one corner's libraries, clock gates ungated
proc session_libraries {corner folder} {
  switch $corner {
    SS { set files $::env(SLOW_LIB_FILES) }
    TT { set files [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
    FF { set files $::env(FAST_LIB_FILES) }
    default { session_fail "unknown corner $corner, expected SS, TT or FF" }
  }
  set libraries {}
  foreach file $files {
    if {![file isfile $file]} {
      session_fail "no library $file"
    }
    lappend libraries [session_ungated_liberty $file $folder/$corner]
  }
  set ::env(CORNERS) $corner
  set ::env(${corner}_LIB_FILES) $libraries
  read_libraries
}

# Read the database and require a clock tree
proc session_database {odb} {
  if {![file isfile $odb]} {
    session_fail "no database $odb"
  }
  puts "$::session_tag: reading $odb"
  read_db $odb
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    session_fail "$odb holds no block"
  }
  set tree_cells 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
      if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        incr tree_cells
      }
    }
  }
  if {!$tree_cells} {
    session_fail "$odb has no clock tree"
  }
  set ::clock_tree_built 1
  puts "$::session_tag: clock tree of $tree_cells buffers and inverters"
}

# Read the corner's extracted parasitics; fail on a warning or on a loaded net left without them
proc session_parasitics {spef} {
  if {![file isfile $spef]} {
    session_fail "no parasitics $spef"
  }
  puts "$::session_tag: reading $spef"
  sta::redirect_string_begin
  set failed [catch {read_spef $spef} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    session_fail "$spef: $message"
  }
  if {[regexp -line {^.*(WARNING|ERROR).*$} $log line]} {
    session_fail "$spef: $line"
  }

  # Check the annotation; a driver without parasitics passes only when its net has no load
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set log [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $log -> count list partial]} {
    session_fail "unreadable annotation report: [string range $log 0 200]"
  }
  if {$partial > 0} {
    session_fail "$partial drivers are partly unannotated"
  }
  set loaded {}
  foreach name [split [string trim $list] "\n"] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      session_fail "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    session_fail "[llength $loaded] loaded nets have no parasitics, first driver [lindex $loaded 0]"
  }
  puts "$::session_tag: parasitics on every loaded net, $count drivers without load"
}

# Read a mode's constraints as the sign-off gives them; any warning is an error
proc session_constraints {mode corner} {
  set sdc flow/constraints/$mode.sdc
  if {![file isfile $sdc]} {
    session_fail "no constraints $sdc"
  }
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
  puts "$::session_tag: reading $sdc"
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    session_fail "$sdc: $message"
  }
  if {[regexp -line {^.*(WARNING|ERROR).*$} $log line]} {
    session_fail "$sdc: $line"
  }
  set_propagated_clock [all_clocks]
  if {[catch {check_constrained} message]} {
    session_fail "$mode: $message"
  }
}

# Group the port paths: inputs with an input delay, and outputs
proc session_port_groups {} {
  sta::redirect_string_begin
  check_setup -verbose -no_input_delay
  set log [sta::redirect_string_end]
  set bare {}
  foreach line [split $log "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend bare $name
    }
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $bare} {
      lappend inputs $port
    }
  }
  if {![llength $inputs] || ![llength [all_outputs]]} {
    session_fail "no clocked input or no output port to group"
  }
  group_path -name in2reg -from $inputs
  group_path -name reg2out -to [all_outputs]
}

# Path groups and the checks each must have: {group {max 0|1 min 0|1}}. The clocks' groups and those of
# group_path need setup and hold paths, the path-delay group what set_max_delay and set_min_delay give it.
proc session_groups {work} {
  file mkdir $work
  set sdc $work/constraints.sdc
  write_sdc $sdc
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set groups {}
  foreach group [sta::path_group_names] {
    switch -- $group {
      "path delay" {
        dict set groups $group [dict create max [regexp -line {^set_max_delay} $text] min [regexp -line {^set_min_delay} $text]]
      }
      asynchronous - "gated clock" - unconstrained {
        dict set groups $group {max 0 min 0}
      }
      default {
        dict set groups $group {max 1 min 1}
      }
    }
  }
  return $groups
}

# Open the session: libraries, database, parasitics, constraints and port groups
proc session_open {tag mode corner} {
  set ::session_tag $tag
  set odb [session_env REPORT_ODB build/flow/eco.odb]
  set spef_dir [session_env REPORT_SPEF_DIR build/signoff/mct/parasitics]
  set build [session_env REPORT_BUILD build/reports]
  foreach {name value} [list mode $mode corner $corner] {
    if {$value eq ""} {
      session_fail "no $name given"
    }
  }
  puts "$tag: mode $mode, corner $corner"
  if {![file isfile $odb]} {
    session_fail "no database $odb"
  }
  if {![file isfile $spef_dir/$corner.spef]} {
    session_fail "no parasitics $spef_dir/$corner.spef"
  }
  session_libraries $corner $build/liberty
  session_database $odb
  session_parasitics $spef_dir/$corner.spef
  session_constraints $mode $corner
  session_port_groups
}
