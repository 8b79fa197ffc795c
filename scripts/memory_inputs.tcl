# Memory input pins and ingress ports of the mct block

source scripts/timing_session.tcl
source scripts/trace.tcl
set ::session_tag memory
set corner [session_env MEMORY_CORNER FF]
set folder [session_env MEMORY_INPUTS_DIR build/reports/memory_inputs]
set path_cap [session_env MEMORY_PATHS 200]
set port_patterns [session_env MEMORY_PORTS "in_tdata\[*\] in_tvalid in_tlast out_tready"]
set run [session_env REPORT_RUN ""]
set odb [session_env REPORT_ODB build/flow/eco.odb]
set spef_dir [session_env REPORT_SPEF_DIR build/signoff/mct/parasitics]

# Time hold at FF first, then setup at SS, whose pass joins both into the report
switch $corner {
  FF { set side min }
  SS { set side max }
  default { session_fail "MEMORY_CORNER is FF (hold) or SS (setup), not $corner" }
}
set hold_table $folder/FF.tsv
set ports_table $folder/ports.tsv
if {$corner eq "SS"} {
  foreach file [list $hold_table $ports_table $folder/FF_library.txt] {
    if {![file isfile $file]} {
      session_fail "no $file from the FF pass"
    }
  }
}
session_open memory func $corner
file mkdir $folder
set block [ord::get_db_block]
set period [get_property [get_clocks core_clk] period]
puts [format "memory: core_clk at %.1f ps" $period]

# Name the unit that launches a path from its startpoint
proc launch_unit {name} {
  set name [string map {\\ ""} $name]
  foreach {pattern unit} {
    {^lane\[\d+\]\.} lanes
    {^pair\[\d+\]\.u_store_[ab]/} "store load registers"
    {^pair\[\d+\]\.u_broadcast/} "broadcast copies"
    {^u_tap_fetch/} "tap fetch"
    {^u_ingress/} ingress
    {^u_sequencer/} sequencer
    {^u_egress/} egress
    {^u_bank_\d+/} banks
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  return [lindex [split $name /] 0]
}

proc worst {values} {
  expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}
}

# Take the hold buffers that a timed path passes
proc path_holds {end} {
  set names {}
  foreach point [get_property $end points] {
    set pin [get_full_name [get_property $point pin]]
    if {[regexp {^(.*)/[^/]+$} $pin -> inst] && [is_hold $inst]} {
      dict set names $inst 1
    }
  }
  dict keys $names
}

# Return {unit {slack start holds}} for the worst path from each launching unit into a pin
proc unit_paths {pin side cap} {
  set ends [find_timing_paths -to $pin -path_delay $side -group_path_count $cap -endpoint_path_count $cap -unique_paths_to_endpoint]
  if {[llength $ends] >= $cap} {
    session_fail "[get_full_name $pin] has $cap paths or more, more than MEMORY_PATHS allows"
  }
  set worst {}
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set unit [launch_unit $start]
    set slack [get_property $end slack]
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit slack]} {
      dict set worst $unit [dict create slack $slack start $start holds [path_holds $end]]
    }
  }
  return $worst
}

# Read the library check time off a full report of the worst path to a pin
proc library_time {pin side} {
  set check [expr {$side eq "min" ? "hold" : "setup"}]
  sta::redirect_string_begin
  report_checks -path_delay $side -to $pin -format full -digits 2
  set text [sta::redirect_string_end]
  if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $check time" $text -> value]} {
    session_fail "no library $check time in the report of [get_full_name $pin]"
  }
  return $value
}

# Collect the memories' input pins, the clocks aside
set pins {}
set pin_objects {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![$iterm isInputSignal] || [$mterm getSigType] in {CLOCK POWER GROUND}} continue
    set name [$inst getName]/[$mterm getName]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      session_fail "the timer has no pin $name"
    }
    regsub {\[\d+\]$} [$mterm getName] {} bus
    lappend pins [list $iterm $pin [$master getName] $bus [string map {\\ ""} [$inst getName]]]
    dict set pin_objects [get_full_name $pin] $pin
  }
}
if {![llength $pins]} {
  session_fail "no memory input pins in the database"
}
puts "memory: [llength $pins] memory input pins"

find_registers

# Time every pin by launching unit
set rows {}
foreach entry $pins {
  lassign $entry iterm pin master bus memory
  set name [get_full_name $pin]

  # Trace back through buffers to the gate that drives the pin
  lassign [trace_back $iterm {}] kind driver buffers
  set direct [lmap buffer $buffers {expr {[is_hold [$buffer getName]] ? [string map {\\ ""} [$buffer getName]] : [continue]}}]
  set cone [lmap cell [get_fanin -to $pin -flat -only_cells] {
    expr {[is_hold [get_full_name $cell]] ? [get_full_name $cell] : [continue]}
  }]

  # Count a pin tied to a constant apart, and require a timed path to every other pin
  set units [unit_paths $pin $side $path_cap]
  if {![dict size $units]} {
    if {$kind eq "none" || [input_iterm [$driver getInst]] ne "NULL"} {
      session_fail "no timed path reaches $name"
    }
    lappend rows [list $memory $master $bus $name tied "" [string map {\\ ""} [[$driver getInst] getName]] "" [join $direct ,] [join $cone ,]]
    continue
  }
  dict for {unit path} $units {
    lappend rows [list $memory $master $bus $name $unit [format %.2f [dict get $path slack]] [dict get $path start] \
      [join [dict get $path holds] ,] [join $direct ,] [join $cone ,]]
  }
}
set channel [open $folder/$corner.tsv w]
puts $channel [join {memory master bus pin unit slack startpoint path_hold_buffers pin_hold_buffers cone_hold_buffers} \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
puts "memory: wrote $folder/$corner.tsv, [llength $rows] paths by launching unit"

# Report the library check time of the worst pin of each memory as the timer applies it
set library {}
foreach master [lsort -unique [lmap entry $pins {lindex $entry 2}]] {
  set chosen ""
  foreach row $rows {
    if {[lindex $row 1] eq $master && [lindex $row 5] ne "" && ($chosen eq "" || [lindex $row 5] < [lindex $chosen 5])} {
      set chosen $row
    }
  }
  set pin [dict get $pin_objects [lindex $chosen 3]]
  lappend library [format "Library %s time at %s of %s (%s), as report_checks applies it: %s ps" \
    [expr {$side eq "min" ? "hold" : "setup"}] $corner [lindex $chosen 3] $master [library_time $pin $side]]
}
set channel [open $folder/${corner}_library.txt w]
puts $channel [join $library \n]
close $channel
foreach line $library {
  puts "memory: $line"
}

# Time the ingress ports and out_tready against the clock of the registers they feed
if {$corner eq "FF"} {
  set mean [mean_clock_arrival core_clk]
  puts [format "memory: mean clock arrival at FF %.2f ps" $mean]
  set ports [get_ports $port_patterns]
  if {![llength $ports]} {
    session_fail "no port matches $port_patterns"
  }
  set channel [open $ports_table w]
  puts $channel [join {port hold_slack endpoint input_offset path_delay capture_offset latest_offset endpoints pin_hold_buffers cone_hold_buffers} \t]
  foreach port $ports {
    set name [get_full_name $port]

    # Trace forward through buffers to the first gates
    set direct {}
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      session_fail "the database has no port $name"
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_buffer $load] || [is_register $load]} continue
        if {[is_hold [$load getName]]} {
          lappend direct [$load getName]
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    set cone [lmap cell [get_fanout -from $port -flat -only_cells] {
      expr {[is_hold [get_full_name $cell]] ? [get_full_name $cell] : [continue]}
    }]

    # Take the worst hold path and the clock offsets of every register behind the port
    set end [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
    if {$end eq ""} {
      session_fail "no hold path from $name"
    }
    set points [get_property $end points]
    set input [expr {[get_property [lindex $points 0] arrival] - $mean}]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set endpoint [get_property $end endpoint]
    set offsets {}
    foreach load [get_fanout -from $port -flat -endpoints_only] {
      set cell [get_cells -of_objects $load]
      set clock [get_pins -quiet [[sta::sta_to_db_inst $cell] getName]/CLK]
      if {![llength $clock]} {
        session_fail "$name reaches [get_full_name $load], which is no flip-flop input"
      }
      dict set offsets [get_full_name $cell] [expr {[clock_arrival $clock] - $mean}]
    }
    set capture [get_full_name [get_cells -of_objects $endpoint]]
    puts $channel [join [list $name [format %.2f [get_property $end slack]] [get_full_name $endpoint] [format %.2f $input] [format %.2f $delay] \
      [format %.2f [dict get $offsets $capture]] [format %.2f [tcl::mathfunc::max {*}[dict values $offsets]]] \
      [join [lmap {cell offset} $offsets {format %s=%.2f $cell $offset}] ,] [join $direct ,] [join $cone ,]] \t]
  }
  close $channel
  puts "memory: wrote $ports_table, [llength $ports] ports"
  puts "memory: PASS FF pass, [llength $pins] memory input pins and [llength $ports] ports"
  exit 0
}

# Join the FF pass to this one
proc read_table {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set header [split [lindex $lines 0] \t]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
      session_fail "$file: unreadable line '$line'"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  if {![llength $rows]} {
    session_fail "$file holds no rows"
  }
  return $rows
}
set hold_rows [read_table $hold_table]
set setup_rows [lmap row $rows {
  lassign $row memory master bus pin unit slack start
  dict create memory $memory master $master bus $bus pin $pin unit $unit slack $slack startpoint $start
}]
set hold_pins [lsort -unique [lmap row $hold_rows {dict get $row pin}]]
set setup_pins [lsort -unique [lmap row $setup_rows {dict get $row pin}]]
if {$hold_pins ne $setup_pins} {
  session_fail "the FF pass timed [llength $hold_pins] memory pins and this pass [llength $setup_pins]"
}

# Write the joined table, one row a pin and launching unit
set joined {}
foreach row $hold_rows {
  dict set joined [dict get $row pin]|[dict get $row unit] [dict merge $row [dict create hold [dict get $row slack] setup ""]]
}
foreach row $setup_rows {
  set key [dict get $row pin]|[dict get $row unit]
  if {![dict exists $joined $key]} {
    dict set joined $key [dict merge $row [dict create hold "" setup [dict get $row slack] path_hold_buffers "" pin_hold_buffers "" cone_hold_buffers ""]]
  }
  dict set joined $key setup [dict get $row slack]
}
set tsv $folder/memory_inputs.tsv
set channel [open $tsv w]
puts $channel [join {memory master bus pin unit hold_slack_FF setup_slack_SS path_hold_buffers pin_hold_buffers cone_hold_buffers} \t]
dict for {key row} $joined {
  puts $channel [join [lmap column {memory master bus pin unit hold setup path_hold_buffers pin_hold_buffers cone_hold_buffers} {
    dict get $row $column
  }] \t]
}
close $channel
puts "memory: wrote $tsv, [dict size $joined] paths by launching unit"

# Gather by pin: worst slack over its launching units, buffers at the pin and in its cone
set by_pin {}
foreach row [dict values $joined] {
  set pin [dict get $row pin]
  dict set by_pin $pin master [dict get $row master]
  dict set by_pin $pin bus [dict get $row bus]
  foreach {key column} {hold hold setup setup} {
    set value [dict get $row $column]
    if {$value eq ""} continue
    if {![dict exists $by_pin $pin $key] || $value < [dict get $by_pin $pin $key]} {
      dict set by_pin $pin $key $value
    }
  }
  foreach column {pin_hold_buffers cone_hold_buffers} {
    if {[dict get $row $column] ne ""} {
      dict set by_pin $pin $column [split [dict get $row $column] ,]
    }
  }
}

set labels {
  addr_in address ce_in "chip enable" we_in "write enable" wd_in "write data" raddr_in "read address" ren_in "read enable"
  waddr_in "write address" wen_in "write enable" wdata_in "write data" wmask_in "write mask"
}
proc bus_label {bus} {
  expr {[dict exists $::labels $bus] ? "$bus ([dict get $::labels $bus])" : $bus}
}

set lines {}
lappend lines "Memory input pins and ingress ports[expr {$run ne "" ? " of run $run" : ""}], written by scripts/memory_inputs.tcl from $odb and $spef_dir/FF.spef and SS.spef"
lappend lines [format "Mode func, hold at FF, setup at SS with core_clk at %.1f ps, slack in ps" $period]
lappend lines "A hold buffer is an instance named hold<number>, wraps_hold_<number> or margin_hold_<round>_<number>. At the pin counts those between the pin and the gate that drives"
lappend lines "it, traced back through buffers, and in the cone those anywhere between the launching registers and the pin."
lappend lines ""

# Table by pin bus
lappend lines [format "%-18s %-28s %5s %5s %7s %7s %7s %7s %7s %7s %7s" memory "pin bus" pins tied "at pin" "in cone" "per pin" \
  "hold" "hold" "setup" "setup"]
lappend lines [format "%-18s %-28s %5s %5s %7s %7s %7s %7s %7s %7s %7s" "" "" "" "" "" "" "" worst median worst median]
set groups {}
dict for {pin data} $by_pin {
  dict lappend groups [list [dict get $data master] [dict get $data bus]] $data
}
set order [lsort [dict keys $groups]]
dict set groups all [dict values $by_pin]
foreach group [concat $order [list all]] {
  set members [dict get $groups $group]
  lassign $group master bus
  set direct {}
  set cone {}
  foreach data $members {
    foreach name [expr {[dict exists $data pin_hold_buffers] ? [dict get $data pin_hold_buffers] : {}}] {
      dict set direct $name 1
    }
    foreach name [expr {[dict exists $data cone_hold_buffers] ? [dict get $data cone_hold_buffers] : {}}] {
      dict set cone $name 1
    }
  }
  set holds [lmap data $members {expr {[dict exists $data hold] ? [dict get $data hold] : [continue]}}]
  set setups [lmap data $members {expr {[dict exists $data setup] ? [dict get $data setup] : [continue]}}]
  set timed [llength $holds]
  lappend lines [format "%-18s %-28s %5d %5d %7d %7d %7s %7s %7s %7s %7s" $master [expr {$bus eq "" ? "" : [bus_label $bus]}] \
    [llength $members] [expr {[llength $members] - $timed}] [dict size $direct] [dict size $cone] \
    [number [expr {$timed ? double([dict size $cone]) / $timed : ""}] %.2f] [number [worst $holds] %.1f] \
    [number [median $holds] %.1f] [number [worst $setups] %.1f] [number [median $setups] %.1f]]
}
lappend lines "Tied pins are driven by a tie cell and have no timed path. Per pin divides the buffers in the cones by the timed pins."
lappend lines "A buffer in the cones of several pins counts once for their bus, and once in the last row."
lappend lines ""

# Table by launching unit
lappend lines "By launching unit, the worst path from the unit into each pin, hold buffers on those paths"
lappend lines [format "%-18s %-10s %-22s %5s %7s %7s %7s %7s %7s" memory bus "launching unit" pins "hold buf" \
  "hold" "hold" "setup" "setup"]
lappend lines [format "%-18s %-10s %-22s %5s %7s %7s %7s %7s %7s" "" "" "" "" "" worst median worst median]
set groups {}
foreach row [dict values $joined] {
  dict lappend groups [list [dict get $row master] [dict get $row bus] [dict get $row unit]] $row
}
foreach key [lsort [dict keys $groups]] {
  lassign $key master bus unit
  set members [dict get $groups $key]
  set buffers {}
  foreach row $members {
    foreach name [split [dict get $row path_hold_buffers] ,] {
      dict set buffers $name 1
    }
  }
  set holds [lmap row $members {expr {[dict get $row hold] eq "" ? [continue] : [dict get $row hold]}}]
  set setups [lmap row $members {expr {[dict get $row setup] eq "" ? [continue] : [dict get $row setup]}}]
  lappend lines [format "%-18s %-10s %-22s %5d %7d %7s %7s %7s %7s" $master $bus $unit [llength $members] [dict size $buffers] \
    [number [worst $holds] %.1f] [number [median $holds] %.1f] [number [worst $setups] %.1f] [number [median $setups] %.1f]]
}
lappend lines "A unit whose paths into a pin are timed at one corner only shows - at the other."
lappend lines ""

# Library check times
set channel [open $folder/FF_library.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  lappend lines $line
}
close $channel
lappend lines {*}$library
lappend lines ""

# Port summary
set port_rows [read_table $ports_table]
lappend lines "Ingress ports and out_tready at FF, offsets in ps from the mean clock arrival at FF. An input changes at the early"
lappend lines "clock arrival of the reference register that at_mean_arrival picks (minimum input delay 0), and the register behind"
lappend lines "the port checks hold at its own late arrival. The path from the port must cover the difference, the register's hold"
lappend lines "time and the 8 ps hold uncertainty, and the hold buffers make up what the logic lacks."
lappend lines [format "%-14s %5s %7s %7s %8s %7s %8s %8s %7s %7s %7s" "" "" "hold" "hold" "hold buf" "input" "capture" "capture" "path" "delay" "worst"]
lappend lines [format "%-14s %5s %7s %7s %8s %7s %8s %8s %7s %7s %7s" ports count "at port" "in cone" "per port" offset "mean" latest delay needed slack]
set port_groups {}
foreach row $port_rows {
  regsub {\[\d+\]$} [dict get $row port] {[*]} group
  dict lappend port_groups $group $row
}
dict set port_groups all $port_rows
dict for {group members} $port_groups {
  set direct {}
  set cone {}
  set registers {}
  foreach row $members {
    foreach name [split [dict get $row pin_hold_buffers] ,] {
      dict set direct $name 1
    }
    foreach name [split [dict get $row cone_hold_buffers] ,] {
      dict set cone $name 1
    }
    foreach item [split [dict get $row endpoints] ,] {
      if {![regexp {^(.*)=([-0-9.]+)$} $item -> cell offset]} {
        session_fail "$ports_table: unreadable endpoint '$item'"
      }
      dict set registers $cell $offset
    }
  }
  set offsets [dict values $registers]
  set mean_of [list apply {{values} {expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}}}]
  lappend lines [format "%-14s %5d %7d %7d %8.2f %7.1f %8.1f %8.1f %7.1f %7.1f %7.1f" $group [llength $members] [dict size $direct] \
    [dict size $cone] [expr {double([dict size $cone]) / [llength $members]}] \
    [{*}$mean_of [lmap row $members {dict get $row input_offset}]] [{*}$mean_of $offsets] [tcl::mathfunc::max {*}$offsets] \
    [{*}$mean_of [lmap row $members {dict get $row path_delay}]] \
    [{*}$mean_of [lmap row $members {expr {[dict get $row path_delay] - [dict get $row hold_slack]}}]] \
    [worst [lmap row $members {dict get $row hold_slack}]]]
}
lappend lines "Input offset is when the worst hold path leaves the port, capture offsets cover every register and clock gate behind the"
lappend lines "ports, path delay runs from the port to the register on each port's worst hold path, and delay needed is that delay less"
lappend lines "the slack, all means over the ports but the latest offset and the worst slack."

set excerpt $folder/memory_inputs.txt
set channel [open $excerpt w]
puts $channel [join $lines \n]
close $channel
foreach line $lines {
  puts "memory: $line"
}
puts "memory: wrote $excerpt, [llength $lines] lines"
puts "memory: PASS [llength $setup_pins] memory input pins, [llength $port_rows] ports"
