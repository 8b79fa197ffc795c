# Buffer tracing for the timing reports

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  expr {$cell ne "NULL" && [$cell is_buffer]}
}

# A hold buffer: repair_timing -hold names its buffers hold<number>, the wraps ECO's repair stage its own
# wraps_hold_<number>, and the margin ECO its delay cells margin_hold_<round>_<number>
proc is_hold {name} {
  regexp {(^|/)(hold\d+|wraps_hold_\d+|margin_hold_\d+_\d+)$} $name
}

# Find the registers by instance name
proc find_registers {} {
  set ::registers {}
  foreach cell [all_registers -cells] {
    dict set ::registers [[sta::sta_to_db_inst $cell] getName] 1
  }
}

proc is_register {inst} {
  dict exists $::registers [$inst getName]
}

# Take the first signal pin of a list in one direction (Input or Output)
proc signal_iterm {iterms direction} {
  foreach iterm $iterms {
    if {[$iterm is${direction}Signal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  signal_iterm [$inst getITerms] Input
}

proc output_iterm {inst} {
  signal_iterm [$inst getITerms] Output
}

proc net_driver {net} {
  signal_iterm [$net getITerms] Output
}

# Walk back from an input pin through buffers to what drives it, and return {kind driver buffers hops}. Kind
# is port (driver is the BTerm), macro, register, logic or none (driver is NULL), buffers run outwards from
# the pin and a hop is {net driver load}. Only a port whose direction is listed ends the walk. A memory is a
# macro here, although the timer counts the SRAMs among the registers.
proc trace_back {iterm directions} {
  set buffers {}
  set hops {}
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none NULL $buffers $hops]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in $directions} {
        return [list port $bterm $buffers $hops]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list none NULL $buffers $hops]
    }
    lappend hops [list $net $driver $iterm]
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list macro $driver $buffers $hops]
    } elseif {[is_register $inst]} {
      return [list register $driver $buffers $hops]
    } elseif {![is_buffer $inst]} {
      return [list logic $driver $buffers $hops]
    }
    lappend buffers $inst
    set iterm [input_iterm $inst]
  }
}

# Take the midpoint of the early and late arrival of the rising clock at a clock pin, as the mean arrival does
proc clock_arrival {pin} {
  set early ""
  set late ""
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]]} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$side eq "min"} {
        set early [expr {$early eq "" ? $time : min($early, $time)}]
      } else {
        set late [expr {$late eq "" ? $time : max($late, $time)}]
      }
    }
    $paths finish
  }
  if {$early eq "" || $late eq ""} {
    session_fail "no propagated core_clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Table values
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    return ""
  }
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}

proc number {value format} {
  if {$value eq ""} {
    return -
  }
  format $format $value
}
