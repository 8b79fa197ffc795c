# Partial reroute for the wraps ECO

# Note every cell's master, place and status, and every net's pins
proc note_start {} {
  global start_cells start_pins
  set block [ord::get_db_block]
  set start_cells {}
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  set start_pins {}
  foreach net [$block getNets] {
    dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
}

# Return 1 when a cell is new, or has another master or place than at the start
proc cell_changed {inst} {
  global start_cells
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    return 1
  }
  lassign [dict get $start_cells $name] master x y
  return [expr {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]}]
}

# Legalize new cells only: every start cell is locked around detailed placement
proc place_new_cells {} {
  global start_cells
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Return 1 when a wire has a shape on M1 to M3, or a via from them, over one of the binned outlines
proc wire_meets_cells {wire} {
  global outlines bin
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

# Destroy the wire of a net that the router names, so that the next attempt routes it afresh
proc reroute_net {pin_or_net reason} {
  set block [ord::get_db_block]
  set net [$block findNet $pin_or_net]
  if {$net eq "NULL"} {
    set inst [$block findInst [file dirname $pin_or_net]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin_or_net]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "wraps: no net at $pin_or_net, which $reason"
    }
    set net [$iterm getNet]
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "wraps: routing [$net getName] again, since $pin_or_net $reason"
  return [$net getName]
}

# Route again the nets whose pins, cells or places changed and the nets over a new or changed cell, keep every
# other wire, and write the rerouted nets to a file
proc route_changed {label rerouted_file} {
  global start_cells start_pins outlines bin
  set block [ord::get_db_block]
  set reports $::env(FLOW_BUILD)/reports

  # Bin the outlines of new and changed cells, widened by one M2 pitch, on a 2 um grid
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {2 * $dbu}]
  set halo [expr {round(0.036 * $dbu)}]
  set outlines {}
  foreach inst [$block getInsts] {
    if {![cell_changed $inst]} continue
    set box [$inst getBBox]
    set outline [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    for {set column [expr {[lindex $outline 0] / $bin}]} {$column <= [lindex $outline 2] / $bin} {incr column} {
      for {set row [expr {[lindex $outline 1] / $bin}]} {$row <= [lindex $outline 3] / $bin} {incr row} {
        dict lappend outlines $column,$row $outline
      }
    }
  }

  # Destroy the wires of changed nets and of nets over a new or changed cell
  set rerouted {}
  set kept 0
  set crossing 0
  set single 0
  set cleared 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    set changed [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[cell_changed [$iterm getInst]]} {
          set changed 1
          break
        }
      }
    }
    if {!$changed && $wire ne "NULL" && [wire_meets_cells $wire]} {
      set changed 1
      incr crossing
    }
    # A net with fewer than two pins has nothing to route: it loses any wire and is counted apart
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      } else {
        incr single
      }
      continue
    }
    if {$changed || $wire eq "NULL"} {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend rerouted $name
    } else {
      incr kept
    }
  }
  puts "wraps: $label keeps the wires of $kept nets and routes [llength $rerouted] nets of two pins or more ($crossing of them over a new or changed cell); $single nets of fewer than two pins have no wire, and $cleared lost theirs"

  # Route globally with the global-route stage's layers, then the nets without wires in detail
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4 0.25
  set_global_routing_layer_adjustment M5-M7 0.15

  # Route again the nets that the router names for a pin without access point or a violation
  for {set attempt 1} {1} {incr attempt} {
    global_route -congestion_iterations 30 -congestion_report_file $reports/congestion_$label.rpt
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/${label}_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {$failed} {
      set blocked [regexp -all -inline {Pin (\S+) does not have access point} $log]
      if {$attempt == 5 || ![llength $blocked]} {
        error "wraps: detailed routing stopped: $message"
      }
      foreach {line pin} $blocked {
        lappend rerouted [reroute_net $pin "had no access point"]
      }
      continue
    }
    if {[detailed_route_num_drvs] == 0} break
    set sources {}
    set channel [open $reports/${label}_drc.rpt]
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
    puts "wraps: [detailed_route_num_drvs] routing violations on [dict size $sources] nets, attempt $attempt"
    foreach name [dict keys $sources] {
      lappend rerouted [reroute_net $name "is in a routing violation"]
    }
  }
  set violations [detailed_route_num_drvs]
  puts "wraps: $label left $violations routing violations"
  if {$violations} {
    error "wraps: detailed routing left $violations violations"
  }
  set channel [open $rerouted_file w]
  puts $channel [join [lsort -unique $rerouted] "\n"]
  close $channel
}

# Remove the fill cells inside a region and note them, so that those the new cells leave free go back
proc lift_fill {region} {
  global lifted_fill
  lassign $region x0 y0 x1 y1
  set block [ord::get_db_block]
  set lifted_fill {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      lappend lifted_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
  puts "wraps: lifted [llength $lifted_fill] fill cells in the region"
}

# Put back every lifted fill cell that no cell overlaps now, under its own name, and fill the rest of the gaps
proc restore_fill {region prefix} {
  global lifted_fill
  lassign $region x0 y0 x1 y1
  set block [ord::get_db_block]
  set db [ord::get_db]
  set restored 0
  set removed {}
  set occupants {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] eq "CORE_SPACER"} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] > $x0 && [$other_box xMin] < $x1 && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
      lappend occupants $other
    }
  }
  foreach entry $lifted_fill {
    lassign $entry name master x y orient status
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    set overlap 0
    foreach other $occupants {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      odb::dbInst_destroy $inst
      lappend removed $name
    } else {
      $inst setPlacementStatus $status
      incr restored
    }
  }
  set added [fill_gaps $region $prefix]
  global_connect
  puts "wraps: put back $restored fill cells, [llength $removed] are under new cells, $added new fill cells"
  return $removed
}

# Fill every free site of the rows inside a region. filler_placement would not see the fill cells put back, so
# the gaps are found here and filled with the widest fill cell that fits.
proc fill_gaps {region prefix} {
  lassign $region x0 y0 x1 y1
  set block [ord::get_db_block]
  set db [ord::get_db]
  set wide [$db findMaster FILLER_ASAP7_75t_L]
  set narrow [$db findMaster FILLERxp5_ASAP7_75t_L]
  set boxes {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set added 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1} continue
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set taken {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < [$row_box yMax] && [$row_box yMin] < $by1} {
        lappend taken [list $bx0 $bx1]
      }
    }
    set start [expr {$origin + (($x0 - $origin + $site - 1) / $site) * $site}]
    set stop [expr {min([$row_box xMax], $x1)}]
    set cursor $start
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $stop $stop]]] {
      lassign $span sx0 sx1
      set gap_end [expr {min($sx0, $stop)}]
      while {$cursor + [$narrow getWidth] <= $gap_end} {
        set master [expr {$cursor + [$wide getWidth] <= $gap_end ? $wide : $narrow}]
        set inst [odb::dbInst_create $block $master ${prefix}$added]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [$row_box yMin]
        $inst setPlacementStatus PLACED
        incr added
        set cursor [expr {$cursor + [$master getWidth]}]
      }
      set cursor [expr {max($cursor, $sx1)}]
    }
  }
  return $added
}
