# mct clock tree

source [file dirname [info script]]/load.tcl
open_stage detail_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_BUILD)/reports

# Estimate the trunk with the extraction's values for its double-spaced M6 and M7 wires, 0.126 fF/um, and
# 18 ohm/um, which allows for the via stacks that an explicit value leaves out. M5's model had read the trunk's
# capacitance 36% high and the insertion delay 14% high at SS. The clock model reaches only nets without a
# register or macro clock pin; leaf nets take the signal model.
set_wire_rc -clock -resistance 0.018 -capacitance 0.126

# Take the macro clock pins off the clock net, so that the tree builder puts no macro tree beside the register tree
set clock_net [[$block findBTerm core_clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_pins] macro clock pins taken off [$clock_net getName]"

# Build the tree from the pin to the core centre, with equal levels under gated and free branches
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets

# Sort the tree's nets by branch: each clock gate starts a branch, and the free registers form one more. A leaf
# net drives registers and no further buffer (dummy loads have no output net); a net that drives both is mixed.
proc walk_tree {net branch} {
  upvar #0 leaf_nets leaf_nets mixed_nets mixed_nets
  set registers 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      walk_tree [[$inst findITerm GCLK] getNet] [$inst getName]
    } elseif {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        incr buffers
        walk_tree $output $branch
      }
    } else {
      incr registers
    }
  }
  if {$registers && !$buffers} {
    dict lappend leaf_nets $branch $net
  } elseif {$registers} {
    dict lappend mixed_nets $branch $net
  }
}
set leaf_nets {}
set mixed_nets {}
walk_tree $clock_net free

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Move the registers that the builder hung on an upper level of their branch to the nearest leaf net of the
# same branch; they would otherwise be clocked a buffer stage early
set moved 0
dict for {branch nets} $mixed_nets {
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} continue
      lassign [$iterm getAvgXY] found x y
      set nearest ""
      set distance 0
      foreach leaf [dict get $leaf_nets $branch] {
        lassign [[net_driver $leaf] getAvgXY] found bx by
        set d [expr {abs($bx - $x) + abs($by - $y)}]
        if {$nearest eq "" || $d < $distance} {
          set nearest $leaf
          set distance $d
        }
      }
      $iterm disconnect
      $iterm connect $nearest
      incr moved
    }
  }
}
puts "cts: moved $moved registers from upper tree levels to leaf nets"
set leaf_drivers [lmap net [dict get $leaf_nets free] {[net_driver $net] getInst}]
puts "cts: [llength $leaf_drivers] leaf buffers on free branches"

# Give each macro a buffer one level above the free leaf buffers, on the net that drives the parent buffer nearest
# to it. The macros take 50 ps of hold on every input; clocked a leaf stage ahead of the registers that launch into
# them, they need far fewer hold buffers, and their read data still reaches the registers with time to spare.
set parents {}
foreach driver $leaf_drivers {
  set parent [[net_driver [[$driver findITerm A] getNet]] getInst]
  dict set parents [$parent getName] $parent
}
set macros {}
foreach iterm $macro_pins {
  dict lappend macros [[$iterm getInst] getName] $iterm
}
set added 0
dict for {name iterms} $macros {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set nearest ""
  set distance 0
  dict for {parent driver} $parents {
    lassign [[$driver findITerm Y] getAvgXY] found bx by
    set d [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $driver
      set distance $d
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_macro_$added"]
  set net [odb::dbNet_create $block "clknet_macro_$added"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {$x - $width / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by clkbuf_macro_%d, a copy of %s, %.1f um from it" $name $added \
    [$nearest getName] [expr {double($distance) / $dbu}]]
  incr added
}
global_connect

# Give the trunk and the upper tree levels double spacing on M6 and M7. Their width table allows no width between
# 0.032 and 0.16 um, and 0.064 um wires broke the rectangle-only rule in routing. The router's clock layer range
# governs only clock nets that reach no register clock pin, so leaf nets stay on M2 to M7.
create_ndr -name clock_trunk -spacing {M6:M7 0.064}
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "cts: $trunk_nets trunk and upper-level clock nets on M6 and M7 with double spacing"

# Legalize the clock buffers
estimate_parasitics -placement
detailed_placement

# Read the constraints again with the tree built: port delays now count from the mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Report setup and hold at both corners
proc report_slack {stage} {
  set channel [open $::env(FLOW_BUILD)/reports/$stage.txt a]
  foreach scene [sta::scenes] {
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
      set line [format "%s: %s %s wns %.1f tns %.1f ps" $stage $scene $check $worst $total]
      puts $line
      puts $channel $line
    }
  }
  close $channel
}
file delete $::env(FLOW_BUILD)/reports/cts.txt
report_slack cts

# Find the latest rising clock arrival at every register clock pin in one scene
proc clock_arrivals {scene_name} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set late ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne $scene_name} continue
      set late [expr {$late eq "" ? [$path arrival] : max($late, [$path arrival])}]
    }
    $paths finish
    if {$late ne ""} {
      dict set arrivals [string map {\\ ""} [sta::get_full_name $pin]] [sta::time_sta_ui $late]
    }
  }
  return $arrivals
}

# Report the arrival at every register and macro clock pin, at each corner, as the repair sees it and without
# the OCV derates, as the own clock report measures the routed tree
proc report_clock_arrivals {label} {
  set channel [open $::env(FLOW_BUILD)/reports/cts_clock.txt a]
  summarize_arrivals $label $channel
  unset_timing_derate
  summarize_arrivals "$label, nominal" $channel
  read_constraints
  close $channel
}

proc summarize_arrivals {label channel} {
  puts $channel $label
  foreach scene_name [sta::scenes] {
    set times {}
    dict for {pin arrival} [clock_arrivals $scene_name] {
      lappend times [list $arrival $pin]
    }
    set times [lsort -real -index 0 $times]
    set sum 0.0
    foreach entry $times {
      set sum [expr {$sum + [lindex $entry 0]}]
    }
    set mean [expr {$sum / [llength $times]}]
    lassign [lindex $times 0] earliest first
    lassign [lindex $times end] latest last
    set line [format "clock: %s %-5s sinks %d  min %.1f  mean %.1f  max %.1f  skew %.1f ps" $label $scene_name [llength $times] \
      $earliest $mean $latest [expr {$latest - $earliest}]]
    puts $line
    puts $channel $line
    puts $channel "  earliest $first"
    puts $channel "  latest $last"
  }
}
file delete $reports/cts_clock.txt
report_clock_arrivals "after the tree"

# Order each scan chain by clock arrival and place. The flip-flops of a chain are cut into bands of
# SCAN_ARRIVAL_BAND ps of fast-corner arrival, the bands follow one another from the latest arrival to the
# earliest, and each band is walked from the flip-flop nearest the last one placed. A link inside a band runs to
# a clock at most one band later, which direct links at FF absorb (15 to 18 ps of hold slack in r17), and a link
# between bands runs to an earlier clock, so shift needs no hold buffer on either. Walking a band as a whole,
# rather than one leaf net after another, keeps each link beside its flip-flops instead of hopping across the die.
set fast_arrivals [clock_arrivals fast]
set band_width $::env(SCAN_ARRIVAL_BAND)
set chain_file $::env(FLOW_BUILD)/scan_chains.txt
set channel [open $chain_file]
set chains {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\d+) (\d+) (\S+) [01]$} $line -> chain position name]} {
    dict lappend chains $chain [$block findInst $name]
  }
}
close $channel

# Sum the Manhattan length of the chains' links in um
proc chain_length {flops} {
  set length 0
  lassign [[lindex $flops 0] getLocation] x y
  foreach inst [lrange $flops 1 end] {
    lassign [$inst getLocation] fx fy
    incr length [expr {abs($fx - $x) + abs($fy - $y)}]
    set x $fx
    set y $fy
  }
  return $length
}

set table [open $::env(FLOW_BUILD)/scan_chains_cts.txt w]
puts $table "# chain position instance inverted"
set length_before 0
set length_after 0
set bands_total 0
dict for {chain flops} $chains {
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set tail [[[lindex $flops end] findITerm QN] getNet]
  incr length_before [chain_length $flops]

  # Cut into arrival bands, latest first
  set latest ""
  foreach inst $flops {
    set arrival [dict get $fast_arrivals [string map {\\ ""} [$inst getName]/CLK]]
    dict set arrivals_of $inst $arrival
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  set bands {}
  foreach inst $flops {
    dict lappend bands [expr {int(($latest - [dict get $arrivals_of $inst]) / $band_width)}] $inst
  }

  # Walk each band from the flip-flop nearest the last one placed
  lassign [[lindex $flops 0] getLocation] x y
  set order {}
  foreach band [lsort -integer [dict keys $bands]] {
    set left [dict get $bands $band]
    while {[llength $left]} {
      set best 0
      set distance -1
      for {set k 0} {$k < [llength $left]} {incr k} {
        lassign [[lindex $left $k] getLocation] fx fy
        set d [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < 0 || $d < $distance} {
          set best $k
          set distance $d
        }
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      lassign [$inst getLocation] x y
    }
  }
  incr bands_total [dict size $bands]
  incr length_after [chain_length $order]

  # Connect SI to the previous QN, and scan_out to the new last QN
  set net $head
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    puts $table "$chain $position [$inst getName] [expr {($position + 1) % 2}]"
    incr position
  }
  if {$net ne $tail} {
    set moved 0
    foreach bterm [$tail getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        $bterm disconnect
        $bterm connect $net
        incr moved
      }
    }
    foreach iterm [$tail getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getBTerms]] && [string match "scan_out*" [[lindex [$output getBTerms] 0] getName]]} {
          $iterm disconnect
          $iterm connect $net
          incr moved
        }
      }
    }
    if {$moved != 1} {
      error "cts: chain $chain ends on [$tail getName], which reaches scan_out $moved times"
    }
  }
  puts "cts: chain $chain of [llength $order] flip-flops in [dict size $bands] arrival bands"
}
close $table
set dbu [$block getDbUnitsPerMicron]
puts [format "cts: scan links %.0f um long in placement order, %.0f um in arrival bands of %s ps, %d bands in all" \
  [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] $band_width $bands_total]
estimate_parasitics -placement
report_slack cts

# Repair setup, then hold with a margin, at both corners on the propagated tree
repair_timing -setup -repair_tns 100 -setup_margin 10 -verbose
repair_hold $::env(HOLD_MARGIN_TREE)

# Legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_slack cts
report_clock_arrivals "after repair"

save_stage cts
