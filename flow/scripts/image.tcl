# mct layout picture: instance and pin boxes

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]

# Write the die
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write each instance with its group: macro, a cell of the wraps ECO, lane, lane pair tile, tap or other logic
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[regexp {^(u_egress/wraps|wraps_hold_)} $name]} {
    set group eco
  } elseif {[regexp {^lane\\?\[(\d+)\\?\]} $name -> lane]} {
    set group lane$lane
  } elseif {[string match pair* $name]} {
    set group tile
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set group tap
  } else {
    set group logic
  }
  set box [$inst getBBox]
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write the signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
