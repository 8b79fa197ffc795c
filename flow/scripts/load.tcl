# Session setup for the mct stages

# Read every corner's libraries
proc read_libraries {} {
  source $::env(PLATFORM_TCL)
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the flow's constraints; any warning they give is an error
proc read_constraints {} {
  sta::redirect_string_begin
  set failed [catch {
    read_sdc $::env(SDC_FILE)
    read_sdc $::env(SCAN_SDC_FILE)
  } message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "constraints: $message"
  }
  if {[regexp -line {^.*(WARNING|ERROR).*$} $log line]} {
    error "constraints: $line"
  }
}

# Open a stage's input database with libraries, constraints and wire models
proc open_stage {name} {
  puts "stage: reading $name"
  read_libraries
  read_db $::env(FLOW_BUILD)/$name.odb
  read_constraints
  source $::env(SET_RC_TCL)

  # Give M8 and M9 the extraction rules' resistance; the platform leaves them at none, which stops drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::env(DONT_USE_CELLS)
  check_constrained
}

# Fail on an endpoint or a port that no constraint reaches
proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -no_clock -generated_clocks
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {[string trim $log] ne ""} {
    error "check_setup found unclocked registers or generated clocks"
  }

  # Accept an endpoint or input without a clocked check only where a path delay bounds it, as for the reset
  foreach {check direction} {-unconstrained_endpoints -to -no_input_delay -from} {
    sta::redirect_string_begin
    check_setup -verbose $check
    set log [sta::redirect_string_end]
    foreach line [split $log "\n"] {
      if {![regexp {^\s+(\S+)$} $line -> name]} continue
      set object [get_pins -quiet $name]
      if {![llength $object]} {
        set object [get_ports $name]
      }
      sta::redirect_string_begin
      report_checks $direction $object -format end
      set paths [sta::redirect_string_end]
      if {[string match "*No paths found*" $paths]} {
        error "$name has neither a clocked check nor a path delay"
      }
      puts "constraints: $name is bounded by a path delay only"
    }
  }
}

# Fail unless every supply pin is connected and, with grid, each supply net is one grid
proc check_supplies {{grid 0}} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, first [lindex $open 0]"
  }
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}

# Fail on a macro outside the core, off the site grid or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: [$inst getName] lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0} {
      error "macros: [$inst getName] is off the site grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macros: [$inst getName] is oriented [$inst getOrient], not N or FN"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros: [$inst getName] overlaps [$other getName]"
      }
    }
  }
}

# Repair hold to a margin, with the delay cells that HOLD_DELAY_CELLS frees for this repair alone
proc repair_hold {margin} {
  set cells [string trim $::env(HOLD_DELAY_CELLS)]
  if {$cells ne ""} {
    unset_dont_use $cells
  }
  repair_timing -hold -hold_margin $margin -verbose
  if {$cells ne ""} {
    set_dont_use $cells
  }
}

# Check macros and supplies, then write the stage's database
proc save_stage {name {grid 0}} {
  check_macros
  check_supplies $grid
  write_db $::env(FLOW_BUILD)/$name.odb
  puts "stage: wrote $::env(FLOW_BUILD)/$name.odb"
}
