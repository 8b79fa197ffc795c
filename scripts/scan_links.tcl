# Scan links of the mct block

source scripts/timing_session.tcl
source scripts/trace.tcl
set ::session_tag scanlinks
set corner [session_env SCAN_LINKS_CORNER FF]
set folder [session_env SCAN_LINKS_DIR build/reports/scan_links]
set chains_file [session_env SCAN_CHAINS_FILE build/flow/scan_chains_cts.txt]
set expected_chains [session_env SCAN_CHAINS 8]
set longest_count [session_env SCAN_LINKS_LONGEST 20]
set bin_um [session_env SCAN_LINKS_BIN_UM 10]
set run [session_env REPORT_RUN ""]
set odb [session_env REPORT_ODB build/flow/eco.odb]
set spef [session_env REPORT_SPEF_DIR build/signoff/mct/parasitics]/$corner.spef

# Read the chain order
if {![file isfile $chains_file]} {
  session_fail "no scan chain list $chains_file"
}
set channel [open $chains_file]
set chain_rows [split [read $channel] "\n"]
close $channel
set chains {}
set place {}
foreach row $chain_rows {
  if {[regexp {^\s*(#|$)} $row]} continue
  if {![regexp {^(\d+) (\d+) (\S+) [01]$} $row -> chain position name]} {
    session_fail "$chains_file: unreadable line '$row'"
  }
  if {[dict exists $chains $chain] && [llength [dict get $chains $chain]] != $position} {
    session_fail "$chains_file: chain $chain skips to position $position"
  }
  dict lappend chains $chain $name
  dict set place $name [list $chain $position]
}
if {![dict size $chains]} {
  session_fail "$chains_file lists no flip-flop"
}
puts "scanlinks: [dict size $place] flip-flops in [dict size $chains] chains from $chains_file"

session_open scanlinks shift $corner
file mkdir $folder
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

find_registers

# Name the unit of an instance: a lane belongs to the tile of its pair
proc region {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^lane\[(\d+)\]} $name -> lane]} {
    return "pair [expr {$lane / 2}]"
  }
  if {[regexp {^pair\[(\d+)\]} $name -> pair]} {
    return "pair $pair"
  }
  if {[regexp {^u_bank_(\d+)/} $name -> bank]} {
    return "bank $bank"
  }
  if {[regexp {^u_([A-Za-z0-9_]+)/} $name -> unit]} {
    return [string map {_ " "} $unit]
  }
  return top
}

# Sum the centre lines of a net's routed segments
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  $decoder -delete
  return $length
}

# Return the routed length from one pin of a net to another along its wire, or -1 where the wire does not join them
proc routed_path {net from to} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -1
  }

  # Decode the segments and vias into nodes at x,y,layer
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set edges {}
  set layer ""
  set last ""
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set node $x,$y,$layer
      if {$last ne "" && $last ne $node} {
        lappend edges [list $last $node]
      }
      set last $node
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
      if {$last ne ""} {
        lassign [split $last ,] x y
        set node $x,$y,$layer
        lappend edges [list $last $node]
        set last $node
      }
    }
  }
  $decoder -delete

  # Split each segment at the nodes that lie inside it
  set nodes {}
  foreach edge $edges {
    foreach node $edge {
      dict set nodes $node 1
    }
  }
  set tracks {}
  dict for {node _} $nodes {
    lassign [split $node ,] x y layer
    dict lappend tracks h,$layer,$y $x
    dict lappend tracks v,$layer,$x $y
  }
  set graph {}
  foreach edge $edges {
    lassign $edge a b
    lassign [split $a ,] xa ya la
    lassign [split $b ,] xb yb lb
    if {$la ne $lb || ($xa == $xb && $ya == $yb)} {
      set chain [list $a $b]
    } elseif {$ya == $yb} {
      set stops [lmap x [dict get $tracks h,$la,$ya] {expr {$x > min($xa, $xb) && $x < max($xa, $xb) ? $x : [continue]}}]
      set chain [lmap x [lsort -integer -unique [concat $xa $xb $stops]] {list $x,$ya,$la}]
      set chain [concat {*}$chain]
    } else {
      set stops [lmap y [dict get $tracks v,$la,$xa] {expr {$y > min($ya, $yb) && $y < max($ya, $yb) ? $y : [continue]}}]
      set chain [lmap y [lsort -integer -unique [concat $ya $yb $stops]] {list $xa,$y,$la}]
      set chain [concat {*}$chain]
    }
    for {set k 1} {$k < [llength $chain]} {incr k} {
      set p [lindex $chain [expr {$k - 1}]]
      set q [lindex $chain $k]
      lassign [split $p ,] xp yp
      lassign [split $q ,] xq yq
      set d [expr {abs($xq - $xp) + abs($yq - $yp)}]
      dict lappend graph $p [list $q $d]
      dict lappend graph $q [list $p $d]
    }
  }

  # Take the nodes inside each pin's box, on its lowest layer
  foreach {side iterm} [list sources $from targets $to] {
    set box [$iterm getBBox]
    set inside {}
    dict for {node _} $nodes {
      lassign [split $node ,] x y layer
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        dict lappend inside $layer $node
      }
    }
    if {![dict size $inside]} {
      return -1
    }
    set $side [dict get $inside [lindex [lsort [dict keys $inside]] 0]]
  }

  # Walk outwards from the sources, shortest first
  set distance {}
  set queue {}
  foreach node $sources {
    dict set distance $node 0
    lappend queue [list 0 $node]
  }
  set done {}
  while {[llength $queue]} {
    set queue [lsort -integer -index 0 $queue]
    lassign [lindex $queue 0] d node
    set queue [lrange $queue 1 end]
    if {[dict exists $done $node]} continue
    dict set done $node 1
    if {$node in $targets} {
      return $d
    }
    if {![dict exists $graph $node]} continue
    foreach step [dict get $graph $node] {
      lassign $step next length
      set total [expr {$d + $length}]
      if {![dict exists $distance $next] || $total < [dict get $distance $next]} {
        dict set distance $next $total
        lappend queue [list $total $next]
      }
    }
  }
  return -1
}

# Find the neighbours of each unit on a grid of bins, each owned by the unit with the most cell area in it
set core [$block getCoreArea]
set bin [expr {round($bin_um * $dbu)}]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set rows [expr {([$core dy] + $bin - 1) / $bin}]
set areas {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set unit [region [$inst getName]]
  if {$unit eq "top"} continue
  set box [$inst getBBox]
  set first_column [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
  set last_column [expr {min($columns - 1, ([$box xMax] - 1 - [$core xMin]) / $bin)}]
  set first_row [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
  set last_row [expr {min($rows - 1, ([$box yMax] - 1 - [$core yMin]) / $bin)}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set x0 [expr {max([$box xMin], [$core xMin] + $column * $bin)}]
    set x1 [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set y0 [expr {max([$box yMin], [$core yMin] + $row * $bin)}]
      set y1 [expr {min([$box yMax], [$core yMin] + ($row + 1) * $bin)}]
      if {$x1 <= $x0 || $y1 <= $y0} continue
      set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
      if {[dict exists $areas $column,$row $unit]} {
        set area [expr {$area + [dict get $areas $column,$row $unit]}]
      }
      dict set areas $column,$row $unit $area
    }
  }
}
set owners {}
dict for {key units} $areas {
  dict set owners $key [lindex [lsort -real -decreasing -stride 2 -index 1 $units] 0]
}
set neighbours {}
dict for {key unit} $owners {
  lassign [split $key ,] column row
  foreach other [list [expr {$column + 1}],$row $column,[expr {$row + 1}]] {
    if {![dict exists $owners $other]} continue
    set next [dict get $owners $other]
    if {$next ne $unit} {
      dict set neighbours $unit $next 1
      dict set neighbours $next $unit 1
    }
  }
}
puts "scanlinks: [dict size $owners] bins of $bin_um um owned by [llength [lsort -unique [dict values $owners]]] units"

proc relation {launch capture} {
  if {$launch eq $capture} {
    return same
  }
  if {[dict exists $::neighbours $launch $capture]} {
    return neighbour
  }
  return farther
}

# Update the early and late timing
sta::worst_slack_cmd min
sta::worst_slack_cmd max
set mean [mean_clock_arrival core_clk]
puts [format "scanlinks: mean clock arrival at %s %.1f ps" $corner $mean]

# Find whether the signal nets are routed
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Trace each SI pin back through buffers to the flip-flop or scan input that drives it
set links {}
set heads {}
set unknown {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || ![is_register $inst]} continue
  lassign [trace_back $si {INPUT OUTPUT INOUT FEEDTHRU}] kind driver buffers hops
  if {$kind eq "port"} {
    dict set heads [$inst getName] [$driver getName]
  } elseif {$kind eq "register"} {
    dict set links [$inst getName] [list [$driver getInst] $driver $si $hops $buffers]
  } else {
    lappend unknown [$inst getName]
  }
}
if {[llength $unknown]} {
  session_fail "[llength $unknown] SI pins are driven by neither a flip-flop, through buffers, nor a scan input, first [lindex $unknown 0]"
}
puts "scanlinks: [dict size $links] links and [dict size $heads] chain heads in the database, routed $routed"

# Hold the database to the chain list
set mismatches {}
dict for {chain names} $chains {
  set first [lindex $names 0]
  if {![dict exists $heads $first]} {
    lappend mismatches "chain $chain starts at $first, which no scan input drives"
  }
  for {set k 1} {$k < [llength $names]} {incr k} {
    set name [lindex $names $k]
    if {![dict exists $links $name]} {
      lappend mismatches "chain $chain position $k: $name has no scan link"
    } elseif {[[lindex [dict get $links $name] 0] getName] ne [lindex $names [expr {$k - 1}]]} {
      lappend mismatches "chain $chain position $k: $name is fed by [[lindex [dict get $links $name] 0] getName]"
    }
  }
}
if {[dict size $links] + [dict size $heads] != [dict size $place]} {
  lappend mismatches "[dict size $links] links and [dict size $heads] heads for [dict size $place] listed flip-flops"
}
if {[llength $mismatches]} {
  foreach line [lrange $mismatches 0 9] {
    puts "scanlinks: $line"
  }
  session_fail "[llength $mismatches] differences between the database and $chains_file"
}

# Measure every link
set table {}
set untraced {}
dict for {name link} $links {
  lassign $link launch driver si hops buffers
  lassign [dict get $place $name] chain position
  lassign [$driver getAvgXY] found x0 y0
  lassign [$si getAvgXY] found x1 y1
  set manhattan [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]

  # Take the wire of whole nets and the wire from pin to pin
  set nets_length 0
  set path_length 0
  set shared 0
  foreach hop $hops {
    lassign $hop net from to
    set nets_length [expr {$nets_length + [routed_length $net]}]
    incr shared [expr {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] - 1}]
    if {$routed} {
      set length [routed_path $net $from $to]
      if {$length < 0} {
        lappend untraced "[$net getName] to [[$to getInst] getName]"
        set length 0
      }
      set path_length [expr {$path_length + $length}]
    }
  }
  set nets_length [expr {double($nets_length) / $dbu}]
  set path_length [expr {double($path_length) / $dbu}]

  # Time the link
  set same_leaf [expr {[[$launch findITerm CLK] getNet] eq [[[$si getInst] findITerm CLK] getNet]}]
  set launch_arrival [clock_arrival [get_pins [$launch getName]/CLK]]
  set capture_arrival [clock_arrival [get_pins $name/CLK]]
  set pin [get_pins $name/SI]
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack]} {
    session_fail "no hold slack at $name/SI"
  }

  # Take the hold buffers' cell delays off the slack
  set hold_names [lmap buffer $buffers {expr {[is_hold [$buffer getName]] ? [$buffer getName] : [continue]}}]
  set bare_slack $slack
  if {[llength $hold_names]} {
    set arrivals {}
    foreach point [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    foreach buffer $hold_names {
      set buffer [string map {\\ ""} $buffer]
      if {![dict exists $arrivals $buffer/A] || ![dict exists $arrivals $buffer/Y]} {
        session_fail "the worst hold path to $name/SI does not pass $buffer"
      }
      set bare_slack [expr {$bare_slack - ([dict get $arrivals $buffer/Y] - [dict get $arrivals $buffer/A])}]
    }
  }

  set launch_region [region [$launch getName]]
  set capture_region [region $name]
  lappend table [dict create chain $chain position $position launch [$launch getName] capture $name \
    launch_region $launch_region capture_region $capture_region relation [relation $launch_region $capture_region] \
    manhattan $manhattan path $path_length nets $nets_length buffers [llength $buffers] holds [llength $hold_names] \
    same_leaf $same_leaf launch_arrival $launch_arrival capture_arrival $capture_arrival \
    difference [expr {$capture_arrival - $launch_arrival}] slack $slack bare_slack $bare_slack shared $shared]
}
if {[llength $untraced]} {
  session_fail "[llength $untraced] link nets whose routed wire does not join the two pins, first [lindex $untraced 0]"
}
set table [lsort -command {apply {{a b} {
  set order [expr {[dict get $a chain] - [dict get $b chain]}]
  expr {$order ? $order : [dict get $a position] - [dict get $b position]}
}}} $table]

# Write the full table
set tsv $folder/scan_links.tsv
set channel [open $tsv w]
puts $channel [join {chain position launch capture launch_region capture_region relation manhattan_um routed_path_um \
  routed_nets_um buffers hold_buffers same_leaf launch_arrival_ps capture_arrival_ps difference_ps hold_slack_ps \
  slack_less_hold_buffers_ps other_loads} \t]
foreach row $table {
  set fields {}
  foreach column {chain position launch capture launch_region capture_region relation manhattan path nets buffers holds \
    same_leaf launch_arrival capture_arrival difference slack bare_slack shared} {
    set value [dict get $row $column]
    if {$column in {manhattan path nets}} {
      set value [format %.3f $value]
    } elseif {$column in {launch_arrival capture_arrival difference slack bare_slack}} {
      set value [format %.2f $value]
    }
    lappend fields [string map {\\ ""} $value]
  }
  puts $channel [join $fields \t]
}
close $channel
puts "scanlinks: wrote $tsv, [llength $table] links"

# Select, sum and count rows
proc rows_where {rows script} {
  lmap row $rows {expr {[apply [list {row} $script] $row] ? $row : [continue]}}
}

proc total {rows key} {
  set sum 0.0
  foreach row $rows {
    set sum [expr {$sum + [dict get $row $key]}]
  }
  return $sum
}

proc length_columns {rows} {
  if {!$::routed} {
    return [format "%11.1f %11s" [total $rows manhattan] -]
  }
  format "%11.1f %11.1f" [total $rows manhattan] [total $rows path]
}

# Write the excerpt
set buffered [rows_where $table {dict get $row holds}]
set lines {}
lappend lines "Scan links[expr {$run ne "" ? " of run $run" : ""}], written by scripts/scan_links.tcl from $odb and $spef"
lappend lines "Mode shift at $corner, chains of $chains_file"
lappend lines "Lengths in um. Manhattan runs from the QN pin to the next SI pin, and routed along the wire from pin to pin"
lappend lines "through every buffer of the link. A clock arrival is the midpoint of the early and late arrival of the rising"
lappend lines "core_clk at CLK with the derates, and a difference is capture minus launch, in ps."
lappend lines ""

# Totals
lappend lines [format "%-58s %10d" "Scan links" [llength $table]]
lappend lines [format "%-58s %10.1f" "Manhattan length" [total $table manhattan]]
if {$routed} {
  lappend lines [format "%-58s %10.1f" "Routed length, pin to pin" [total $table path]]
  lappend lines [format "%-58s %10.1f" "Routed length of whole link nets, with functional loads" [total $table nets]]
} else {
  lappend lines [format "%-58s %10s" "Routed length" "not routed"]
}
lappend lines [format "%-58s %10d" "Hold buffers on scan links" [expr {int([total $table holds])}]]
lappend lines [format "%-58s %10d" "Links with at least one hold buffer" [llength $buffered]]
lappend lines [format "%-58s %10.1f" "Mean clock arrival at $corner (ps)" $mean]
lappend lines ""

# Chains and their balance
lappend lines [format "%-6s %6s %6s %11s %11s %8s %10s" chain flops links manhattan routed "hold buf" "buf links"]
set sizes {}
dict for {chain names} $chains {
  set rows [lmap row $table {expr {[dict get $row chain] == $chain ? $row : [continue]}}]
  lappend sizes [llength $names]
  lappend lines [format "%-6s %6d %6d %s %8d %10d" $chain [llength $names] [llength $rows] [length_columns $rows] \
    [expr {int([total $rows holds])}] [llength [rows_where $rows {dict get $row holds}]]]
}
set shortest [tcl::mathfunc::min {*}$sizes]
set longest [tcl::mathfunc::max {*}$sizes]
set balanced [expr {[dict size $chains] == $expected_chains && $longest <= 1.1 * $shortest}]
lappend lines [format "%d chains of %d to %d flip-flops, %.1f%% apart, against %d chains within 10%%: %s" [dict size $chains] \
  $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] $expected_chains [expr {$balanced ? "PASS" : "FAIL"}]]
lappend lines ""

# Region relation
lappend lines [format "%-28s %6s %11s %11s %10s %8s" "ends of the link" links manhattan routed "buf links" "hold buf"]
foreach {key label} {same "same tile or unit" neighbour "neighbouring tile or unit" farther "farther"} {
  set rows [lmap row $table {expr {[dict get $row relation] eq $key ? $row : [continue]}}]
  lappend lines [format "%-28s %6d %s %10d %8d" $label [llength $rows] [length_columns $rows] \
    [llength [rows_where $rows {dict get $row holds}]] [expr {int([total $rows holds])}]]
}
lappend lines "Two units are neighbours where their $bin_um um bins share an edge. A bin belongs to the unit with most cell area in it."
dict for {unit others} [lsort -stride 2 -index 0 $neighbours] {
  lappend lines "  [format %-12s $unit] [join [lsort [dict keys $others]] ", "]"
}
lappend lines ""

# Links by cause, with and without hold buffers
lappend lines [format "%-38s %6s %5s %6s %6s %7s %7s %7s" "" links hold "mean" "max" "worst" "median" "median"]
lappend lines [format "%-38s %6s %5s %6s %6s %7s %7s %7s" cause "" buf diff diff slack slack "w/o buf"]
foreach {label script} {
  "same leaf net" {dict get $row same_leaf}
  "other leaf, capture later than launch" {expr {![dict get $row same_leaf] && [dict get $row difference] > 0}}
  "other leaf, capture not later" {expr {![dict get $row same_leaf] && [dict get $row difference] <= 0}}
} {
  foreach {group rows} [list $label $buffered "  without hold buffer" [rows_where $table {expr {![dict get $row holds]}}]] {
    set chosen [rows_where $rows $script]
    set differences [lmap row $chosen {dict get $row difference}]
    set slacks [lmap row $chosen {dict get $row slack}]
    set mean_difference [expr {[llength $chosen] ? [total $chosen difference] / [llength $chosen] : ""}]
    set worst_difference [expr {[llength $chosen] ? [tcl::mathfunc::max {*}$differences] : ""}]
    set worst_slack [expr {[llength $chosen] ? [tcl::mathfunc::min {*}$slacks] : ""}]
    set bare [expr {$group eq $label ? [median [lmap row $chosen {dict get $row bare_slack}]] : ""}]
    lappend lines [format "%-38s %6d %5d %6s %6s %7s %7s %7s" $group [llength $chosen] [expr {int([total $chosen holds])}] \
      [number $mean_difference %.1f] [number $worst_difference %.1f] [number $worst_slack %.1f] [number [median $slacks] %.1f] \
      [number $bare %.1f]]
  }
}
lappend lines "Slack is the hold slack at SI at $corner with the buffers in place, and w/o buf takes their cell delays off it."
set bare [lmap row $buffered {dict get $row bare_slack}]
lappend lines [format "Links with hold buffers whose slack less the buffers' cell delays is below 0, 5 and 10 ps: %d, %d and %d of %d" \
  [llength [lmap value $bare {expr {$value < 0 ? 1 : [continue]}}]] [llength [lmap value $bare {expr {$value < 5 ? 1 : [continue]}}]] \
  [llength [lmap value $bare {expr {$value < 10 ? 1 : [continue]}}]] [llength $bare]]
lappend lines ""

# Longest links
lappend lines "The $longest_count longest links by Manhattan length"
lappend lines [format "%-4s %5s %5s %7s %7s %4s %4s %6s  %-22s  %s" rank chain pos length routed buf hold diff regions "launch > capture"]
set ranked [lsort -real -decreasing -index 0 [lmap row $table {list [dict get $row manhattan] $row}]]
set rank 0
foreach entry [lrange $ranked 0 [expr {$longest_count - 1}]] {
  set row [lindex $entry 1]
  lappend lines [format "%-4d %5d %5d %7.1f %7s %4d %4d %6.1f  %-22s  %s > %s" [incr rank] [dict get $row chain] \
    [dict get $row position] [dict get $row manhattan] [expr {$routed ? [format %.1f [dict get $row path]] : "-"}] \
    [dict get $row buffers] [dict get $row holds] [dict get $row difference] \
    "[dict get $row launch_region] > [dict get $row capture_region]" \
    [string map {\\ ""} [dict get $row launch]] [string map {\\ ""} [dict get $row capture]]]
}

set excerpt $folder/scan_links.txt
set channel [open $excerpt w]
puts $channel [join $lines \n]
close $channel
foreach line $lines {
  puts "scanlinks: $line"
}
puts "scanlinks: wrote $excerpt, [llength $lines] lines"
if {!$balanced} {
  session_fail "[dict size $chains] chains of $shortest to $longest flip-flops, $expected_chains within 10% required"
}
puts "scanlinks: PASS [llength $table] links in [dict size $chains] chains"
