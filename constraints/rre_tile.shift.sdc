# Lane tile, scan shift mode

# Compute clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en high, so that every flop loads its SI pin and every clock gate
# is open, as in a shift.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rre_tile.common.sdc]
