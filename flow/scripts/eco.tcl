# mct timing ECO on the routed database

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
open_stage final
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $::env(FLOW_BUILD)/spef
file delete $reports/eco.txt

# Return 1 when setup fails or hold is below the flow's margin at some corner, and record the slack
proc record_slack {label} {
  set failing 0
  set channel [open $::env(FLOW_BUILD)/reports/eco.txt a]
  foreach scene [sta::scenes] {
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
      set line [format "eco: %s %s %s wns %.1f tns %.1f ps" $label $scene $check $worst $total]
      puts $line
      puts $channel $line
      if {($side eq "max" && $worst < 0) || ($side eq "min" && $worst < $::env(HOLD_MARGIN_ECO))} {
        set failing 1
      }
    }
  }
  close $channel
  return $failing
}

# Time the routed design on the final stage's extracted parasitics
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(FLOW_BUILD)/spef/final.spef
}
set failing [record_slack before]

# Run one repair round when setup fails or hold is below the margin. Extraction drops the router's patches, so
# a session can route only once before writing.
if {$failing} {
  remove_fillers

  # Note every cell's master and place, and every net's pins
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  set pins {}
  foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }

  # Detach every net's wires during the repair. On a routed design repair_timing times changed nets from the
  # global router, which stops on the stored routes (RSZ-0074) or crashes in its callback on a resized cell.
  set wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      dict set wires [$net getName] $wire
    }
  }

  # Repair on the extracted parasitics; a changed net is estimated from its placement
  est::set_parasitics_src placement
  repair_design -slew_margin 20
  repair_timing -setup -repair_tns 100 -setup_margin 5 -verbose
  repair_hold $::env(HOLD_MARGIN_ECO)

  # Legalize only new and resized cells: lock the others around detailed placement
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    lassign [dict get $cells $name] master x y status
    if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Bin the outlines of new, resized and moved cells, widened by one M2 pitch, on a 2 um grid
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {2 * $dbu}]
  set halo [expr {round(0.036 * $dbu)}]
  set outlines {}
  set new_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      lassign [dict get $cells $name] master x y
      if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} continue
    }
    incr new_cells
    set box [$inst getBBox]
    set outline [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    for {set column [expr {[lindex $outline 0] / $bin}]} {$column <= [lindex $outline 2] / $bin} {incr column} {
      for {set row [expr {[lindex $outline 1] / $bin}]} {$row <= [lindex $outline 3] / $bin} {incr row} {
        dict lappend outlines $column,$row $outline
      }
    }
  }

  # Return 1 when a wire has a shape on M1 to M3, or a via from them, over one of the binned outlines
  proc wire_meets_cells {wire} {
    upvar #0 outlines outlines bin bin
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$path_shape cget -layer] getName]
        }
        if {$layer ni {M1 M2 M3}} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
          for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
            if {![dict exists $outlines $column,$row]} continue
            foreach outline [dict get $outlines $column,$row] {
              lassign $outline ox0 oy0 ox1 oy1
              if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                return 1
              }
            }
          }
        }
      }
    }
    return 0
  }

  # Attach every wire again, and destroy those of nets whose pins, cells or places changed and of nets that run
  # over a new or changed cell. Only those nets are routed again, so the rest keep the extracted delays that the
  # repair saw. Kept wires over the places of new cells had left shorts and pins without access points in r15.
  set kept 0
  set touched 0
  set crossing 0
  dict for {name wire} $wires {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      odb::dbWire_destroy $wire
      continue
    }
    $wire attach $net
    set changed [expr {[dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [dict get $cells [$inst getName]] master x y
        if {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]} {
          set changed 1
          break
        }
      }
    }
    if {!$changed && [wire_meets_cells $wire]} {
      set changed 1
      incr crossing
    }
    if {$changed} {
      odb::dbWire_destroy $wire
      incr touched
    } else {
      incr kept
    }
  }
  set added 0
  foreach net [$block getNets] {
    if {![dict exists $pins [$net getName]]} {
      incr added
    }
  }
  puts "eco: $new_cells new or changed cells; keeping the wires of $kept nets, rerouting $touched nets ($crossing of them over a new or changed cell) and $added new nets"

  # Route globally with the global-route stage's layers, then the nets without wires in detail
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4 0.25
  set_global_routing_layer_adjustment M5-M7 0.15

  # Destroy the wire of a net that the router names, so that the next attempt routes it afresh
  proc reroute_net {pin_or_net reason} {
    set block [ord::get_db_block]
    set net [$block findNet $pin_or_net]
    if {$net eq "NULL"} {
      set inst [$block findInst [file dirname $pin_or_net]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin_or_net]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net at $pin_or_net, which $reason"
      }
      set net [$iterm getNet]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: routing [$net getName] again, since $pin_or_net $reason"
  }

  # A kept wire that the router rips up can find its pin without an access point next to a new cell
  # (DRT-1231), and a kept wire can end in a violation that the router does not clear. Destroy the wires of
  # the nets named, and route again.
  for {set attempt 1} {1} {incr attempt} {
    global_route -congestion_iterations 30 -congestion_report_file $reports/congestion_eco.rpt
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {$failed} {
      set blocked [regexp -all -inline {Pin (\S+) does not have access point} $log]
      if {$attempt == 5 || ![llength $blocked]} {
        error "eco: detailed routing stopped: $message"
      }
      foreach {line pin} $blocked {
        reroute_net $pin "had no access point"
      }
      continue
    }
    if {[detailed_route_num_drvs] == 0} break
    set sources {}
    set channel [open $reports/eco_drc.rpt]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^\s*srcs:\s*(.*)$} $line -> names]} {
        foreach name $names {
          regsub {^net:} $name {} name
          if {[$block findNet $name] ne "NULL"} {
            dict set sources $name 1
          }
        }
      }
    }
    close $channel
    if {$attempt == 5 || ![dict size $sources]} {
      break
    }
    puts "eco: [detailed_route_num_drvs] routing violations on [dict size $sources] nets, attempt $attempt"
    foreach name [dict keys $sources] {
      reroute_net $name "is in a routing violation"
    }
  }
  set violations [detailed_route_num_drvs]
  puts "eco: $violations routing violations"
  if {$violations} {
    error "eco: detailed routing left $violations violations"
  }
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
}

# Check and write the database, the DEF and the netlist
check_placement -verbose
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
save_stage eco 1
write_def $::env(FLOW_BUILD)/eco.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLOW_BUILD)/eco.v

# Report setup and hold after the round on fresh parasitics
if {$failing} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(FLOW_BUILD)/spef/eco.spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(FLOW_BUILD)/spef/eco.spef
  }
  record_slack after
}
