# mct margin ECO, one repair round: a delay cell on the branch of each listed hold endpoint, on free sites with no
# other net's wire on M1 to M3 over them, fill removed under it and the row filled again, and only the split nets
# routed again. The cell is chosen on the timer's reading of the endpoint with the split nets unannotated (no
# wire, which reads hold low); margin.sh judges the round on a fresh extraction of the routed result.
#
# Inputs (environment): MARGIN_INPUT (database), MARGIN_INPUT_SPEF (its extraction), MARGIN_BELOW (endpoints below
# the bound: endpoint, slack, GRADE:MODE:CORNER, startpoint), MARGIN_GRADES, MARGIN_TARGET_PS, MARGIN_DIFFERENCE,
# MARGIN_ROUND, MARGIN_OUT (folder), with the flow's settings.

source scripts/timing_session.tcl
source eco/wraps/route.tcl
set ::session_tag margin
set round $::env(MARGIN_ROUND)
set out $::env(MARGIN_OUT)
set bound [expr {$::env(MARGIN_TARGET_PS) + $::env(MARGIN_DIFFERENCE)}]
set guard 1.0
set delay_cells $::env(HOLD_DELAY_CELLS)
set strip $::env(MACRO_HALO)
set search_um 8.0

# The endpoints, each with the session of its worst hold
set endpoints {}
set channel [open $::env(MARGIN_BELOW)]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign [split $line "\t"] endpoint slack session start
  if {$endpoint eq "" || ![string is double -strict $slack] || [llength [split $session :]] != 3} {
    session_fail "unreadable line in $::env(MARGIN_BELOW): $line"
  }
  lappend endpoints [list $endpoint $slack $session]
}
close $channel
if {![llength $endpoints]} {
  session_fail "no endpoint listed in $::env(MARGIN_BELOW)"
}

# One session: the mode, corner and period of the first endpoint's worst hold
lassign [split [lindex $endpoints 0 2] :] grade mode corner
set period ""
foreach entry $::env(MARGIN_GRADES) {
  lassign [split $entry :] name value
  if {$name eq $grade} {
    set period $value
  }
}
if {$period eq ""} {
  session_fail "grade $grade is not in MARGIN_GRADES"
}
set ::env(CORE_CLK_PERIOD_PS) $period
puts "margin: round $round, [llength $endpoints] endpoints, bound $bound ps, timed in $mode at $corner and $period ps"
session_libraries $corner $out/liberty
session_database $::env(MARGIN_INPUT)
session_parasitics $::env(MARGIN_INPUT_SPEF)
session_constraints $mode $corner
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
write_def $out/before.def
note_start

# Clock nets, for the check that none is routed again
set channel [open $out/clock_nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $channel [$net getName]
  }
}
close $channel

# Shapes on M1 to M3 of every net's wire (vias by their bottom layer), as {net x0 y0 x1 y1}, within a box. The walk
# over the wire follows wire_meets_cells of eco/wraps/route.tcl, which stays as release 1.3's stages read it.
proc low_shapes {box} {
  lassign $box bx0 by0 bx1 by1
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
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
        if {[$shape xMax] <= $bx0 || [$shape xMin] >= $bx1 || [$shape yMax] <= $by0 || [$shape yMin] >= $by1} continue
        lappend shapes [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Boxes where no new cell may stand: every macro with its halo, which holds the memories' pin-access strip
set keep_out {}
set halo [expr {round($strip * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Fill the free sites of one span of a row (the outline of the fill cells removed there), widest fill cell first,
# in the row's orientation, and return the number of fill cells added
proc fill_span {span prefix} {
  lassign $span x0 y0 x1 y1
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] == $y0 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    error "margin: no row holds the span $span"
  }
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set masters [list [$db findMaster FILLER_ASAP7_75t_L] [$db findMaster FILLERxp5_ASAP7_75t_L]]
  set added 0
  set cursor $x0
  foreach interval [concat [lsort -integer -index 0 $taken] [list [list $x1 $x1]]] {
    lassign $interval start stop
    while {$cursor < min($start, $x1)} {
      set placed 0
      foreach master $masters {
        if {$cursor + [$master getWidth] <= min($start, $x1)} {
          set inst [odb::dbInst_create $block $master ${prefix}$added]
          $inst setOrient [$row getOrient]
          $inst setLocation $cursor $y0
          $inst setPlacementStatus PLACED
          incr added
          set cursor [expr {$cursor + [$master getWidth]}]
          set placed 1
          break
        }
      }
      if {!$placed} {
        error "margin: a gap of [expr {min($start, $x1) - $cursor}] dbu at $cursor in the span $span takes no fill cell"
      }
    }
    set cursor [expr {max($cursor, $stop)}]
  }
  return $added
}

# Hold slack of a pin at the session's corner, in ps
proc hold_of {name} {
  get_property [get_pins $name] slack_min
}
proc setup_of {name} {
  get_property [get_pins $name] slack_max
}

set added 0
set changes {}
set split_nets {}
set fill_removed {}
set fill_added 0
set spans {}
set wire_halo [expr {round(0.036 * $dbu)}]
foreach entry $endpoints {
  lassign $entry endpoint listed session
  set pin [get_pins -quiet $endpoint]
  if {![llength $pin]} {
    session_fail "the timer has no pin $endpoint"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set hold_before [hold_of $endpoint]
  set setup_before [setup_of $endpoint]
  puts [format "margin: %s: hold %.2f ps here (%.2f ps listed, %s), setup %.2f ps, net %s of %d pins" \
    $endpoint $hold_before $listed $session $setup_before [$net getName] [llength [$net getITerms]]]

  # The branch: the driver's output and the endpoint, and the net's routed wire between them
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    session_fail "net [$net getName] has no driving cell"
  }
  lassign [$driver getAvgXY] ok driver_x driver_y
  lassign [$iterm getAvgXY] ok end_x end_y

  # Insert the smallest delay cell that reads the endpoint at the bound plus a guard, with the split nets unannotated
  set name margin_hold_${round}_$added
  set new_net margin_hold_net_${round}_$added
  set chosen ""
  foreach cell $delay_cells {
    if {$chosen eq ""} {
      unset_dont_use $cell
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pin -buffer_name $name -net_name $new_net \
        -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]]
      set_dont_use $cell
      # With one load the command names the cell and net in the endpoint's module and makes them unique: give them
      # the round's names
      set end_net [$iterm getNet]
      set buffer ""
      foreach other [$end_net getITerms] {
        if {[$other isOutputSignal]} {
          set buffer [$other getInst]
        }
      }
      if {$buffer eq "" || $end_net eq $net || [[$buffer getMaster] getName] ne $cell} {
        session_fail "no $cell drives $endpoint after the insertion"
      }
      puts "margin: inserted [$buffer getName] driving [$end_net getName], named $name and $new_net"
      $buffer rename $name
      $end_net rename $new_net
    } else {
      replace_cell [get_cells $name] [get_lib_cells */$cell]
    }
    set chosen $cell
    set hold_after [hold_of $endpoint]
    puts [format "margin: %s: with %s, hold %.2f ps, setup %.2f ps (split nets without wire)" $endpoint $cell $hold_after [setup_of $endpoint]]
    if {$hold_after >= $bound + $guard} break
  }
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set width [$master getWidth]

  # Candidate sites within the search distance of the branch, outside every macro's halo, over fill cells only,
  # with no other net's M1 to M3 wire over the cell and one M2 pitch round it. The cost is the wire that the detour
  # adds to the direct path from driver to endpoint.
  set reach [expr {round($search_um * $dbu)}]
  set window [list [expr {min($driver_x, $end_x) - $reach}] [expr {min($driver_y, $end_y) - $reach}] \
    [expr {max($driver_x, $end_x) + $reach}] [expr {max($driver_y, $end_y) + $reach}]]
  set shapes [lmap shape [low_shapes $window] {
    if {[lindex $shape 0] eq [$net getName]} continue
    set shape
  }]
  set occupants {}
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set box [$other getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![overlaps $outline $window]} continue
    lappend occupants [list [expr {[[$other getMaster] getType] eq "CORE_SPACER"}] $outline [$other getName]]
  }
  set direct [expr {abs($driver_x - $end_x) + abs($driver_y - $end_y)}]
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    if {$y < [lindex $window 1] || [$row_box yMax] > [lindex $window 3]} continue
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set first [expr {max([$row_box xMin], $origin + (([lindex $window 0] - $origin + $site - 1) / $site) * $site)}]
    for {set x $first} {$x + $width <= min([$row_box xMax], [lindex $window 2])} {incr x $site} {
      set outline [list $x $y [expr {$x + $width}] [$row_box yMax]]
      set cx [expr {$x + $width / 2}]
      set cy [expr {($y + [$row_box yMax]) / 2}]
      set cost [expr {abs($driver_x - $cx) + abs($driver_y - $cy) + abs($cx - $end_x) + abs($cy - $end_y) - $direct}]
      if {$best ne "" && $cost >= [lindex $best 0]} continue
      set free 1
      foreach box $keep_out {
        if {[overlaps $outline $box]} {
          set free 0
          break
        }
      }
      if {!$free} continue
      foreach occupant $occupants {
        lassign $occupant is_fill box
        if {!$is_fill && [overlaps $outline $box]} {
          set free 0
          break
        }
      }
      if {!$free} continue
      set wide [list [expr {$x - $wire_halo}] [expr {$y - $wire_halo}] [expr {$x + $width + $wire_halo}] [expr {[$row_box yMax] + $wire_halo}]]
      foreach shape $shapes {
        if {[overlaps $wide [lrange $shape 1 4]]} {
          set free 0
          break
        }
      }
      if {!$free} continue
      set best [list $cost $x $y [$row getOrient] $outline]
    }
  }
  if {$best eq ""} {
    session_fail "no free site within $search_um um of the branch of $endpoint"
  }
  lassign $best cost x y orient outline

  # Remove the fill under the cell and place it; the rest of the removed fill's span is filled after routing, since
  # the router takes every net over a new cell as changed
  set span ""
  foreach occupant $occupants {
    lassign $occupant is_fill box fill_name
    if {!$is_fill || ![overlaps $outline $box]} continue
    set fill [$block findInst $fill_name]
    lappend fill_removed "$fill_name [[$fill getMaster] getName] at [lrange $box 0 1]"
    odb::dbInst_destroy $fill
    if {$span eq ""} {
      set span $box
    } else {
      set span [list [expr {min([lindex $span 0], [lindex $box 0])}] [lindex $span 1] [expr {max([lindex $span 2], [lindex $box 2])}] [lindex $span 3]]
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend spans [list $span MARGIN_FILL_${round}_${added}_]
  puts [format "margin: %s: %s %s at (%.3f, %.3f) um %s, %.2f um of detour; driver at (%.3f, %.3f), endpoint at (%.3f, %.3f)" \
    $endpoint $name $chosen [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient [expr {$cost / double($dbu)}] \
    [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}] [expr {$end_x / double($dbu)}] [expr {$end_y / double($dbu)}]]
  lappend changes [list $endpoint $name $chosen [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $hold_before $hold_after $setup_before [setup_of $endpoint]]
  lappend split_nets [$net getName] $new_net
  incr added
}
puts "margin: round $round added $added delay cells and removed [llength $fill_removed] fill cells"

# Every start cell keeps its master and place
check_placement -verbose
foreach inst [$block getInsts] {
  if {[cell_changed $inst] && ![string match margin_hold_* [$inst getName]] && ![string match MARGIN_FILL_* [$inst getName]]} {
    session_fail "[$inst getName] was moved or resized"
  }
}

# Route the split nets; the router may name others, which are listed, and never a clock net
route_changed margin_$round $out/routed_nets.txt
set channel [open $out/routed_nets.txt]
set routed [split [string trim [read $channel]] "\n"]
close $channel
set others {}
foreach name $routed {
  set routed_net [$block findNet $name]
  if {$routed_net ne "NULL" && [$routed_net getSigType] eq "CLOCK"} {
    session_fail "the router routed the clock net $name again"
  }
  if {$name ni $split_nets} {
    lappend others $name
  }
}
puts "margin: round $round routed [llength $routed] nets: [llength $split_nets] split nets and [llength $others] others ([join $others {, }])"

# Fill the spans of the removed fill cells again, beside the new cells
foreach entry $spans {
  lassign $entry span prefix
  set fill_added [expr {$fill_added + [fill_span $span $prefix]}]
}
global_connect
puts "margin: round $round added $fill_added fill cells"
check_placement -verbose
if {![design_is_routed]} {
  session_fail "the design has unrouted nets"
}
if {[check_antennas -report_file $out/antennas.txt]} {
  session_fail "antenna violations, $out/antennas.txt"
}
check_macros
check_supplies

# Write the round's database, DEF and netlist, and its changes
write_db $out/margin.odb
write_def $out/routed.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/margin.v
set channel [open $out/split_nets.txt w]
puts $channel [join $split_nets "\n"]
close $channel
set channel [open $out/changes.tsv w]
puts $channel "endpoint\tcell\tmaster\tx_um\ty_um\thold_before_ps\thold_estimate_ps\tsetup_before_ps\tsetup_estimate_ps"
foreach change $changes {
  lassign $change endpoint name master x y hold_before hold_after setup_before setup_after
  puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f\t%.2f\t%.2f\t%.2f\t%.2f" $endpoint $name $master $x $y $hold_before $hold_after $setup_before $setup_after]
}
close $channel
set channel [open $out/fill.txt w]
foreach line $fill_removed {
  puts $channel "removed $line"
}
puts $channel "added $fill_added fill cells named MARGIN_FILL_${round}_*"
close $channel
puts "margin: round $round wrote $out/margin.odb"
