# mct hand-off views

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
set step $::env(VIEWS_STEP)
set out $::env(VIEWS_DIR)
set work $out/work
file mkdir $work

# Abstract, netlist and parasitics
if {$step eq "abstract"} {
  read_libraries
  read_db $::env(VIEWS_ODB)

  # Write the abstract for placement at the top
  write_abstract_lef -bloat_occupied_layers $out/mct.lef
  puts "views: wrote $out/mct.lef"

  # Write the netlist without physical-only cells
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $work/mct.v
  puts "views: wrote $work/mct.v"

  # Extract once; the kit has one set of extraction rules for every corner
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $work/mct.spef
  puts "views: wrote $work/mct.spef"
  exit
}

# Read one corner only: with several corners loaded a timing view takes the slow clock-to-output, and the
# reference register of the port budgets is chosen on their mixed arrivals
proc read_corner {corner} {
  set libraries [dict create \
    SS $::env(SLOW_LIB_FILES) \
    TT [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    FF $::env(FAST_LIB_FILES)]
  source $::env(PLATFORM_TCL)
  define_corners $corner
  foreach lib [dict get $libraries $corner] {
    read_liberty -corner $corner $lib
  }
  read_db $::env(VIEWS_ODB)
}

# Functional period of a view, CORE_CLK_PERIOD_PS, which the rules set for each view after the flow's settings
proc views_period {} {
  if {![info exists ::env(CORE_CLK_PERIOD_PS)] || ![string is double -strict $::env(CORE_CLK_PERIOD_PS)]} {
    error "views: CORE_CLK_PERIOD_PS gives no functional period"
  }
  return $::env(CORE_CLK_PERIOD_PS)
}

# Require the constraints as read to clock core_clk at that period; shift.sdc sets its own 10 ns
proc require_period {expected} {
  set period [expr {[[sta::find_clock core_clk] period] * 1e12}]
  if {abs($period - $expected) > 0.01} {
    error "views: core_clk has a period of $period ps, not $expected ps"
  }
  puts [format "views: core_clk period %.1f ps" $period]
}

# write_sdc gives the derates of single library cells, instances and nets in the order of the timer's tables,
# which are keyed by the objects' memory addresses, so that the order changes with the process's environment (an
# empty HOME reverses the two memories' lines). Put those lines in order of their object's name, each object's
# lines in write_sdc's own order, where the first of them stood, and say so at the top of the file.
proc sort_object_derates {sdc} {
  set channel [open $sdc]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel
  set groups {}
  set first -1
  set kept {}
  foreach line $lines {
    if {[regexp {^set_timing_derate .* (\[get_(lib_cells|cells|nets|pins) .*\])$} $line -> object]} {
      if {$first < 0} {
        set first [llength $kept]
      }
      dict lappend groups $object $line
      continue
    }
    lappend kept $line
  }
  set sorted {}
  foreach object [lsort [dict keys $groups]] {
    lappend sorted {*}[dict get $groups $object]
  }
  if {$first >= 0} {
    set kept [linsert $kept $first {*}$sorted]
  }
  set header [list \
    "# Resolved constraints of the mct block, written by flow/scripts/handoff.tcl (make views) with write_sdc." \
    "# The derates of single library cells, instances and nets stand in order of the object's name, since" \
    "# write_sdc gives them in the order of the timer's memory addresses, which changes with the process's environment."]
  set channel [open $sdc.sorted w]
  puts $channel [join [concat $header $kept] "\n"]
  close $channel
  file rename -force $sdc.sorted $sdc
  puts "views: [llength $sorted] derates of [dict size $groups] single objects put in order of name in $sdc"
}

# Functional or shift constraints, resolved against the routed tree at SS, into the file that VIEWS_SDC names:
# one functional file for each speed grade, and one shift file for both
if {$step in {func shift}} {
  set sdc [expr {[info exists ::env(VIEWS_SDC)] && $::env(VIEWS_SDC) ne "" ? $::env(VIEWS_SDC) : "$out/mct_$step.sdc"}]
  read_corner SS
  read_spef -corner SS $work/mct.spef
  read_sdc flow/constraints/$step.sdc
  require_period [expr {$step eq "shift" ? 10000 : [views_period]}]
  write_sdc -no_timestamp -digits 4 $sdc
  sort_object_derates $sdc
  puts "views: wrote $sdc"
  exit
}

# Timing view at one corner
read_corner $step

# Drop the ports' driving cells, since write_timing_model counts the clock port's driver into every arc
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

# Read the parasitics before the constraints, so that the mean clock arrival is taken on the routed tree, and
# again after them, since a load set after the parasitics is timed wrongly until they are read again
read_spef -corner $step $work/mct.spef
read_sdc flow/constraints/func.sdc
require_period [views_period]
read_spef -corner $step $work/mct.spef

write_timing_model -scene $step -library_name mct_$step -cell_name mct $out/mct_$step.lib
puts "views: wrote $out/mct_$step.lib"
