# Resolved constraints of the mct block, written by flow/scripts/handoff.tcl (make views) with write_sdc.
# The derates of single library cells, instances and nets stand in order of the object's name, since
# write_sdc gives them in the order of the timer's memory addresses, which changes with the process's environment.
###############################################################################
# Created by write_sdc
###############################################################################
current_design mct
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 1000.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 30.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[0]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[10]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[11]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[12]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[13]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[14]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[15]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[16]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[17]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[18]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[19]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[1]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[20]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[21]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[22]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[23]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[24]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[25]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[26]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[27]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[28]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[29]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[2]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[30]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[31]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[32]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[32]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[33]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[33]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[34]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[34]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[35]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[35]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[36]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[36]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[37]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[37]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[38]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[38]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[39]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[39]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[3]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[40]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[40]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[41]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[41]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[42]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[42]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[43]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[43]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[44]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[44]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[45]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[45]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[46]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[46]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[47]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[47]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[48]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[48]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[49]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[49]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[4]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[50]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[50]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[51]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[51]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[52]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[52]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[53]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[53]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[54]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[54]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[55]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[55]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[56]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[56]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[57]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[57]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[58]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[58]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[59]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[59]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[5]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[60]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[60]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[61]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[61]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[62]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[62]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[63]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[63]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[6]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[7]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[8]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[9]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tlast}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tlast}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tvalid}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tvalid}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tready}]
set_input_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tready}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tready}]
set_output_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {in_tready}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[0]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[10]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[11]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[12]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[13]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[14]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[15]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[16]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[17]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[18]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[19]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[1]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[20]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[21]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[22]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[23]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[24]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[25]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[26]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[27]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[28]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[29]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[2]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[30]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[31]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[32]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[32]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[33]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[33]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[34]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[34]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[35]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[35]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[36]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[36]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[37]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[37]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[38]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[38]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[39]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[39]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[3]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[40]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[40]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[41]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[41]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[42]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[42]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[43]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[43]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[44]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[44]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[45]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[45]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[46]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[46]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[47]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[47]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[48]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[48]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[49]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[49]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[4]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[50]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[50]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[51]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[51]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[52]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[52]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[53]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[53]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[54]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[54]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[55]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[55]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[56]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[56]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[57]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[57]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[58]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[58]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[59]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[59]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[5]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[60]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[60]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[61]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[61]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[62]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[62]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[63]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[63]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[64]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[64]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[65]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[65]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[66]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[66]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[67]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[67]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[68]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[68]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[69]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[69]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[6]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[70]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[70]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[71]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[71]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[72]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[72]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[73]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[73]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[74]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[74]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[75]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[75]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[76]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[76]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[77]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[77]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[78]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[78]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[79]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[79]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[7]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[8]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[9]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tlast}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tlast}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tvalid}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {out_tvalid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {pair[2].u_broadcast/write_addr[0]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
group_path -name acc_lane0\
    -from [list [get_cells {lane[0].u_lane/acc[0]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[10]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[11]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[12]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[13]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[14]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[15]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[16]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[17]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[18]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[19]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[1]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[20]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[21]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[22]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[23]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[24]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[25]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[26]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[27]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[28]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[29]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[2]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[30]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[31]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[32]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[33]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[34]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[35]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[36]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[37]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[38]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[39]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[3]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[40]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[41]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[4]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[5]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[6]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[7]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[8]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[9]$_DFF_P_}]]\
    -to [list [get_cells {lane[0].u_lane/acc[0]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[10]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[11]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[12]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[13]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[14]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[15]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[16]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[17]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[18]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[19]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[1]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[20]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[21]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[22]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[23]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[24]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[25]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[26]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[27]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[28]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[29]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[2]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[30]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[31]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[32]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[33]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[34]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[35]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[36]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[37]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[38]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[39]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[3]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[40]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[41]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[4]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[5]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[6]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[7]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[8]$_DFF_P_}]\
           [get_cells {lane[0].u_lane/acc[9]$_DFF_P_}]]
group_path -name acc_lane1\
    -from [list [get_cells {lane[1].u_lane/acc[0]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[10]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[11]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[12]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[13]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[14]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[15]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[16]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[17]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[18]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[19]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[1]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[20]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[21]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[22]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[23]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[24]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[25]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[26]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[27]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[28]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[29]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[2]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[30]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[31]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[32]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[33]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[34]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[35]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[36]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[37]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[38]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[39]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[3]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[40]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[41]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[4]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[5]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[6]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[7]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[8]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[9]$_DFF_P_}]]\
    -to [list [get_cells {lane[1].u_lane/acc[0]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[10]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[11]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[12]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[13]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[14]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[15]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[16]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[17]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[18]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[19]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[1]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[20]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[21]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[22]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[23]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[24]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[25]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[26]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[27]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[28]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[29]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[2]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[30]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[31]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[32]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[33]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[34]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[35]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[36]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[37]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[38]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[39]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[3]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[40]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[41]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[4]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[5]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[6]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[7]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[8]$_DFF_P_}]\
           [get_cells {lane[1].u_lane/acc[9]$_DFF_P_}]]
group_path -name acc_lane2\
    -from [list [get_cells {lane[2].u_lane/acc[0]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[10]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[11]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[12]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[13]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[14]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[15]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[16]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[17]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[18]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[19]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[1]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[20]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[21]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[22]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[23]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[24]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[25]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[26]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[27]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[28]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[29]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[2]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[30]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[31]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[32]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[33]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[34]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[35]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[36]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[37]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[38]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[39]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[3]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[40]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[41]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[4]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[5]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[6]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[7]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[8]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[9]$_DFF_P_}]]\
    -to [list [get_cells {lane[2].u_lane/acc[0]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[10]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[11]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[12]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[13]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[14]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[15]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[16]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[17]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[18]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[19]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[1]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[20]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[21]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[22]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[23]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[24]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[25]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[26]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[27]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[28]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[29]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[2]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[30]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[31]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[32]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[33]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[34]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[35]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[36]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[37]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[38]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[39]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[3]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[40]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[41]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[4]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[5]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[6]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[7]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[8]$_DFF_P_}]\
           [get_cells {lane[2].u_lane/acc[9]$_DFF_P_}]]
group_path -name acc_lane3\
    -from [list [get_cells {lane[3].u_lane/acc[0]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[10]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[11]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[12]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[13]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[14]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[15]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[16]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[17]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[18]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[19]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[1]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[20]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[21]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[22]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[23]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[24]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[25]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[26]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[27]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[28]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[29]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[2]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[30]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[31]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[32]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[33]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[34]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[35]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[36]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[37]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[38]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[39]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[3]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[40]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[41]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[4]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[5]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[6]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[7]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[8]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[9]$_DFF_P_}]]\
    -to [list [get_cells {lane[3].u_lane/acc[0]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[10]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[11]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[12]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[13]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[14]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[15]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[16]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[17]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[18]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[19]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[1]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[20]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[21]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[22]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[23]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[24]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[25]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[26]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[27]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[28]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[29]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[2]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[30]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[31]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[32]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[33]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[34]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[35]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[36]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[37]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[38]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[39]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[3]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[40]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[41]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[4]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[5]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[6]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[7]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[8]$_DFF_P_}]\
           [get_cells {lane[3].u_lane/acc[9]$_DFF_P_}]]
group_path -name acc_lane4\
    -from [list [get_cells {lane[4].u_lane/acc[0]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[10]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[11]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[12]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[13]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[14]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[15]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[16]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[17]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[18]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[19]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[1]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[20]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[21]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[22]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[23]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[24]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[25]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[26]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[27]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[28]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[29]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[2]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[30]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[31]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[32]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[33]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[34]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[35]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[36]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[37]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[38]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[39]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[3]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[40]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[41]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[4]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[5]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[6]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[7]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[8]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[9]$_DFF_P_}]]\
    -to [list [get_cells {lane[4].u_lane/acc[0]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[10]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[11]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[12]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[13]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[14]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[15]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[16]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[17]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[18]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[19]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[1]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[20]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[21]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[22]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[23]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[24]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[25]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[26]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[27]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[28]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[29]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[2]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[30]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[31]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[32]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[33]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[34]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[35]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[36]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[37]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[38]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[39]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[3]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[40]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[41]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[4]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[5]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[6]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[7]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[8]$_DFF_P_}]\
           [get_cells {lane[4].u_lane/acc[9]$_DFF_P_}]]
group_path -name acc_lane5\
    -from [list [get_cells {lane[5].u_lane/acc[0]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[10]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[11]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[12]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[13]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[14]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[15]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[16]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[17]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[18]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[19]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[1]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[20]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[21]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[22]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[23]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[24]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[25]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[26]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[27]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[28]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[29]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[2]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[30]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[31]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[32]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[33]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[34]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[35]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[36]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[37]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[38]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[39]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[3]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[40]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[41]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[4]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[5]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[6]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[7]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[8]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[9]$_DFF_P_}]]\
    -to [list [get_cells {lane[5].u_lane/acc[0]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[10]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[11]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[12]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[13]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[14]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[15]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[16]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[17]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[18]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[19]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[1]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[20]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[21]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[22]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[23]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[24]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[25]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[26]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[27]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[28]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[29]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[2]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[30]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[31]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[32]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[33]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[34]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[35]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[36]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[37]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[38]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[39]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[3]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[40]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[41]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[4]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[5]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[6]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[7]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[8]$_DFF_P_}]\
           [get_cells {lane[5].u_lane/acc[9]$_DFF_P_}]]
group_path -name acc_lane6\
    -from [list [get_cells {lane[6].u_lane/acc[0]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[10]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[11]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[12]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[13]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[14]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[15]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[16]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[17]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[18]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[19]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[1]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[20]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[21]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[22]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[23]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[24]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[25]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[26]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[27]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[28]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[29]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[2]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[30]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[31]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[32]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[33]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[34]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[35]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[36]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[37]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[38]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[39]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[3]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[40]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[41]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[4]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[5]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[6]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[7]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[8]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[9]$_DFF_P_}]]\
    -to [list [get_cells {lane[6].u_lane/acc[0]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[10]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[11]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[12]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[13]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[14]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[15]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[16]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[17]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[18]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[19]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[1]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[20]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[21]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[22]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[23]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[24]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[25]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[26]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[27]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[28]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[29]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[2]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[30]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[31]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[32]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[33]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[34]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[35]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[36]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[37]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[38]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[39]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[3]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[40]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[41]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[4]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[5]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[6]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[7]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[8]$_DFF_P_}]\
           [get_cells {lane[6].u_lane/acc[9]$_DFF_P_}]]
group_path -name acc_lane7\
    -from [list [get_cells {lane[7].u_lane/acc[0]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[10]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[11]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[12]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[13]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[14]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[15]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[16]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[17]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[18]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[19]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[1]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[20]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[21]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[22]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[23]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[24]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[25]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[26]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[27]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[28]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[29]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[2]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[30]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[31]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[32]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[33]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[34]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[35]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[36]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[37]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[38]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[39]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[3]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[40]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[41]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[4]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[5]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[6]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[7]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[8]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[9]$_DFF_P_}]]\
    -to [list [get_cells {lane[7].u_lane/acc[0]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[10]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[11]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[12]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[13]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[14]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[15]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[16]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[17]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[18]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[19]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[1]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[20]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[21]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[22]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[23]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[24]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[25]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[26]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[27]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[28]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[29]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[2]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[30]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[31]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[32]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[33]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[34]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[35]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[36]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[37]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[38]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[39]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[3]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[40]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[41]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[4]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[5]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[6]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[7]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[8]$_DFF_P_}]\
           [get_cells {lane[7].u_lane/acc[9]$_DFF_P_}]]
set_max_delay -ignore_clock_latency\
    -from [get_ports {core_rst_n}] 400.0000
set_false_path -hold\
    -from [get_ports {core_rst_n}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 4.0000 [get_ports {in_tready}]
set_load -pin_load 12.0000 [get_ports {out_tlast}]
set_load -pin_load 12.0000 [get_ports {out_tvalid}]
set_load -pin_load 12.0000 [get_ports {out_tdata[79]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[78]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[77]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[76]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[75]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[74]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[73]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[72]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[71]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[70]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[69]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[68]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[67]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[66]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[65]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[64]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[63]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[62]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[61]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[60]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[59]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[58]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[57]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[56]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[55]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[54]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[53]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[52]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[51]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[50]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[49]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[48]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[47]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[46]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[45]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[44]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[43]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[42]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[41]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[40]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[39]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[38]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[37]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[36]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[35]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[34]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[33]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[32]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[31]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[30]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[29]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[28]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[27]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[26]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[25]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[24]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[23]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[22]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[21]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[20]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[19]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[18]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[17]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[16]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[15]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[14]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[13]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[12]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[11]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[10]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[9]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[8]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[7]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[6]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[5]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[4]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[3]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[2]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[1]}]
set_load -pin_load 12.0000 [get_ports {out_tdata[0]}]
set_load -pin_load 4.0000 [get_ports {scan_out[7]}]
set_load -pin_load 4.0000 [get_ports {scan_out[6]}]
set_load -pin_load 4.0000 [get_ports {scan_out[5]}]
set_load -pin_load 4.0000 [get_ports {scan_out[4]}]
set_load -pin_load 4.0000 [get_ports {scan_out[3]}]
set_load -pin_load 4.0000 [get_ports {scan_out[2]}]
set_load -pin_load 4.0000 [get_ports {scan_out[1]}]
set_load -pin_load 4.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tlast}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tvalid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {out_tready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tdata[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_check -early 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_check -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_32x46/fakeregfile_32x46}]
set_timing_derate -cell_check -early 1.1000 [get_lib_cells {fakeregfile_32x46/fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_32x46/fakeregfile_32x46}]
set_timing_derate -cell_check -late 1.1000 [get_lib_cells {fakeregfile_32x46/fakeregfile_32x46}]
###############################################################################
# Design Rules
###############################################################################
