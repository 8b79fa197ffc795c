# mct wraps ECO: new gates, clock, scan and routing on the released database

source flow/scripts/load.tcl
source [file dirname [info script]]/route.tcl
set ::clock_tree_built 1
open_stage eco
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out $::env(WRAPS_BUILD)
source $::env(WRAPS_EDITS)
note_start

# Find a cell or net by the name that Yosys prints, with the escaped brackets that the database keeps
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Return the place of a net's driver, or of its input port
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "wraps: net [$net getName] has no driver"
}

# Set the region: the egress column between the stream buffer's entries and the job queue
set core [$block getCoreArea]
set region [list [expr {round(($::env(MACRO_ARRAY_WEST) + $::env(MACRO_ARRAY_WIDTH)) * $dbu)}] \
  [expr {round($::env(WRAPS_REGION_SOUTH) * $dbu)}] [$core xMax] [expr {round($::env(WRAPS_REGION_NORTH) * $dbu)}]]
lassign $region region_x0 region_y0 region_x1 region_y1
puts [format "wraps: region x %.3f to %.3f um, y %.3f to %.3f um" [expr {$region_x0 / double($dbu)}] \
  [expr {$region_x1 / double($dbu)}] [expr {$region_y0 / double($dbu)}] [expr {$region_y1 / double($dbu)}]]
set sticky [find_object Inst {u_egress/sticky_wrap$_SDFFE_PP0P_}]
if {$sticky eq "NULL"} {
  error "wraps: no sticky wrap flip-flop"
}
set anchor [center $sticky]

# Lift the fill cells inside the region, to make room for the new cells
lift_fill $region

# Create the new nets, the copied gates and the count flip-flops, which take the sticky flag's scan master
set scan_master [[$sticky getMaster] getName]
proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}
set new_cells {}
set joins {}
foreach entry $eco_cells {
  lassign $entry name master pins
  if {$name in $eco_new_registers} {
    set master $scan_master
    set name [string map {[ \\[ ] \\]} $name]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "wraps: could not create $name ($master)"
  }
  dict set new_cells [$inst getName] $inst
  foreach pin $pins {
    lassign $pin pin_name kind target
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "wraps: $master has no pin $pin_name"
    }
    if {$kind eq "new"} {
      $iterm connect [new_net $target]
    } else {
      dict set joins [$inst getName]/$pin_name $target
    }
  }
}
puts "wraps: created [dict size $new_cells] cells"

# Give each new cell a first place: flip-flops at the sticky flag, a gate that feeds a changed register at that
# register, and the rest at the mean of their new neighbours
set places {}
foreach name $eco_new_registers {
  dict set places [string map {[ \\[ ] \\]} $name] $anchor
}
set retargets {}
foreach entry $eco_registers {
  lassign $entry name pin target
  set inst [find_object Inst $name]
  if {$inst eq "NULL"} {
    error "wraps: no register $name"
  }
  dict set retargets [$inst getName] [list $inst $pin $target]
  lassign $target kind net_name
  if {$kind eq "new"} {
    foreach iterm [[new_net $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set places [[$iterm getInst] getName] [center $inst]
      }
    }
  }
}
for {set pass 0} {$pass < 20} {incr pass} {
  dict for {name inst} $new_cells {
    if {[dict exists $places $name]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [dict exists $places $other_name]} {
          lassign [dict get $places $other_name] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      dict set places $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
dict for {name inst} $new_cells {
  if {![dict exists $places $name]} {
    dict set places $name $anchor
  }
}

# Join each input whose signal the design already has to the driver of that signal nearest to the new cell
set joined_nets {}
set channel [open $out/joins.txt w]
dict for {pin candidates} $joins {
  set inst_name [file dirname $pin]
  set place [dict get $places $inst_name]
  set best ""
  foreach candidate $candidates {
    set net [find_object Net $candidate]
    if {$net eq "NULL"} {
      error "wraps: no net $candidate"
    }
    set reach [distance [driver_place $net] $place]
    if {$best eq "" || $reach < [lindex $best 1]} {
      set best [list $net $reach]
    }
  }
  lassign $best net reach
  [[dict get $new_cells $inst_name] findITerm [file tail $pin]] connect $net
  dict set joined_nets [$net getName] 1
  lassign [driver_place $net] x y
  puts $channel [format "%s %s driver at %.1f %.1f um, %.1f um away, of %d candidates" $pin [$net getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$reach / double($dbu)}] [llength $candidates]]
}
close $channel
puts "wraps: joined [dict size $joins] inputs to [dict size $joined_nets] existing nets"

# Drive the changed registers from the new logic
set released {}
dict for {name entry} $retargets {
  lassign $entry inst pin target
  lassign $target kind net_name
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  if {$kind eq "new"} {
    $iterm connect [new_net $net_name]
  } else {
    error "wraps: register $name takes an existing net, which the edits do not expect"
  }
  lappend released $old
}

# Sweep the gates that drive nothing any more, back from the registers' old inputs
set removed_cells {}
while {[llength $released]} {
  set net [lindex $released 0]
  set released [lrange $released 1 end]
  if {[llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads} continue
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {[dict exists $new_cells [$inst getName]] || [$inst isBlock] || [$inst findITerm CLK] ne "NULL" || [string match clk* [$inst getName]]} continue
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set busy 1
    }
  }
  if {$busy} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    if {$input ni $released} {
      lappend released $input
    }
  }
}
puts "wraps: removed [llength $removed_cells] gates that drove nothing any more"

# Place the new cells at their first places, inside the region, and legalize them alone
dict for {name inst} $new_cells {
  lassign [dict get $places $name] x y
  set x [expr {min(max($x, $region_x0), $region_x1 - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, $region_y0), $region_y1 - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
global_connect
place_new_cells
dict for {name inst} $new_cells {
  set box [$inst getBBox]
  if {[$box xMin] < $region_x0 || [$box xMax] > $region_x1 || [$box yMin] < $region_y0 || [$box yMax] > $region_y1} {
    puts "wraps: MISS $name was placed outside the region"
  }
}

# Hang the count flip-flops on the sticky flag's clock leaf and scan enable
set leaf [[$sticky findITerm CLK] getNet]
set scan_enable [[$sticky findITerm SE] getNet]
set count_flops {}
foreach name $eco_new_registers {
  set inst [dict get $new_cells [string map {[ \\[ ] \\]} $name]]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect $scan_enable
  lappend count_flops $inst
}
puts "wraps: [llength $count_flops] flip-flops on clock net [$leaf getName], scan enable [$scan_enable getName]"

# Stitch the count flip-flops into the scan link that passes nearest, between two flip-flops of one chain
set file [open $::env(SCAN_CHAINS_FILE)]
set chains {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  # Keep each name as written, with its escaped brackets, since a Tcl list would drop the backslashes
  if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> chain position name inverted]} {
    error "wraps: unparsed line in $::env(SCAN_CHAINS_FILE): $line"
  }
  dict lappend chains $chain [list $position $name $inverted]
}
close $file
set xs {}
set ys {}
foreach inst $count_flops {
  lassign [center $inst] x y
  lappend xs $x
  lappend ys $y
}
set middle [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
set best ""
dict for {chain entries} $chains {
  set entries [lsort -integer -index 0 $entries]
  dict set chains $chain $entries
  for {set index 0} {$index + 1 < [llength $entries]} {incr index} {
    set from [center [find_object Inst [lindex $entries $index 1]]]
    set to [center [find_object Inst [lindex $entries $index+1 1]]]
    set detour [expr {[distance $from $middle] + [distance $middle $to] - [distance $from $to]}]
    if {$best eq "" || $detour < [lindex $best 2]} {
      set best [list $chain $index $detour]
    }
  }
}
lassign $best chain index detour
set entries [dict get $chains $chain]
set from [find_object Inst [lindex $entries $index 1]]
set to [find_object Inst [lindex $entries $index+1 1]]

# Order the new flip-flops along the link and connect them between its ends
set from_place [center $from]
set to_place [center $to]
set ordered [lsort -real -index 1 [lmap inst $count_flops {
  list $inst [expr {[distance [center $inst] $from_place] - [distance [center $inst] $to_place]}]
}]]
set ordered [lmap item $ordered {lindex $item 0}]
set si [$to findITerm SI]
set link [$si getNet]
$si disconnect
foreach inst $ordered {
  [$inst findITerm SI] connect $link
  set link [[$inst findITerm QN] getNet]
}
$si connect $link
puts [format "wraps: stitched %d flip-flops into chain %s between %s and %s, %.1f um of detour" [llength $ordered] \
  $chain [$from getName] [$to getName] [expr {$detour / double($dbu)}]]

# Write the new chain order: the inserted flip-flops alternate in polarity, and the rest keep theirs
set file [open $::env(WRAPS_SCAN_CHAINS) w]
puts $file "# chain position instance inverted"
dict for {number entries} $chains {
  set position 0
  foreach entry $entries {
    lassign $entry old_position name inverted
    puts $file "$number $position $name $inverted"
    incr position
    if {$number == $chain && $old_position == $index} {
      set parity [lindex $entries $index+1 2]
      foreach inst $ordered {
        puts $file "$number $position [$inst getName] $parity"
        set parity [expr {!$parity}]
        incr position
      }
    }
  }
}
close $file

# List the endpoints that the repair stage may mend: the new and changed registers and the stitched links
set channel [open $out/endpoints.txt w]
foreach inst $count_flops {
  puts $channel "[$inst getName]/D"
  puts $channel "[$inst getName]/SI"
}
dict for {name entry} $retargets {
  puts $channel "$name/D"
}
puts $channel "[$to getName]/SI"
close $channel

# Route the changed nets and fill the region again
route_changed wraps_edit $out/rerouted_edit.txt
set fill_under [restore_fill $region WRAPS_FILL_]
check_placement -verbose
if {![design_is_routed]} {
  error "wraps: the design has unrouted nets"
}

# List what changed: cells added and removed, and nets whose pins changed
set channel [open $out/edit_changes.txt w]
dict for {name inst} $new_cells {
  lassign [center $inst] x y
  puts $channel [format "added %s %s at %.2f %.2f um" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach entry $removed_cells {
  puts $channel "removed [join $entry { }] (drove nothing after the change)"
}
foreach name $fill_under {
  puts $channel "removed $name (fill under a new cell)"
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] x y
      lappend xs [expr {$x / double($dbu)}]
      lappend ys [expr {$y / double($dbu)}]
    }
    puts $channel [format "pins changed %s, pins within x %.1f to %.1f, y %.1f to %.1f um" $name \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
}
close $channel
puts "wraps: added [dict size $new_cells] cells, removed [llength $removed_cells] gates and [llength $fill_under] fill cells"

save_stage wraps_edit 1

# Extract the edited design for the repair stage, after writing it, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/spef/wraps_edit.spef
