# mct margin ECO: extraction of a routed database's wires, as the sign-off extracts them: the kit's extraction
# rules, with the cut layers given the platform's via resistances (setRC.tcl, in kilohms there)

read_db $::env(MARGIN_ODB)
set tech [ord::get_db_tech]
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "margin: the platform's via layer $name is not in the technology"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    puts [format "margin: cut layer %s at %.1f ohm" $name [expr {$kilohms * 1000.0}]]
    incr cuts
  }
}
close $channel
if {$cuts < 8} {
  error "margin: the platform's setRC.tcl gave $cuts via resistances, expected V1 to V8"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(MARGIN_SPEF).part
file rename -force $::env(MARGIN_SPEF).part $::env(MARGIN_SPEF)
puts "margin: wrote $::env(MARGIN_SPEF)"
