# Wraps egress equivalence
set work $::env(WRAPS_RTL_WORK)
set egress {mct_egress$mct.u_egress}
set cell_libs [lsearch -all -inline $::env(SLOW_LIB_FILES) *asap7sc7p5t*]

# Elaborate the patched egress
proc read_gold {} {
  global work egress
  foreach lib $::env(SLOW_LIB_FILES) {
    yosys read_liberty -lib $lib
  }
  yosys read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --no-implicit-memories \
    --top mct {*}$::env(WRAPS_RTL_FILES)
  yosys hierarchy -top $egress
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys rename -top gold
  yosys select gold
  yosys write_rtlil -selected $work/gold.il
  yosys select -clear

  # Recode the state machine as synthesis does, to learn its encoding
  yosys opt -nodffe -nosdff
  yosys fsm -encfile $work/fsm.enc
}

# Prove the egress gates against the RTL
# The ICG becomes CLK & (ENA | SE) on both sides, so that its output is a compared point that carries both of its
# inputs. The SAT model of a flip-flop ignores its clock; this stays sound since the two gated clocks are proved equal.
proc prove {} {
  global work egress cell_libs
  foreach lib $cell_libs {
    yosys read_liberty -ignore_miss_func $lib
  }
  yosys delete ICGx1_ASAP7_75t_L
  set model [open $work/icg.v w]
  puts $model "module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);"
  puts $model "  assign GCLK = CLK & (ENA | SE);"
  puts $model "endmodule"
  close $model
  yosys read_verilog $work/icg.v
  yosys read_rtlil $work/gold_named.il
  yosys read_verilog $work/gate.v
  yosys setattr -mod -unset top gold
  yosys hierarchy -check
  yosys flatten
  yosys delete {t:$scopeinfo}
  yosys opt_clean
  yosys rename $egress gate
  yosys stat gold gate

  # Match by name, the state register through its encoding
  yosys equiv_make -encfile $work/equiv.enc gold gate equiv
  yosys hierarchy -top equiv
  yosys select -count t:\$equiv

  yosys equiv_simple -seq 2
  yosys equiv_status
  yosys equiv_induct -seq 2
  yosys equiv_status -assert
}

if {$::env(WRAPS_RTL_STEP) eq "gold"} {
  read_gold
} else {
  prove
}
