# Reduction engine, scan shift mode

# Both clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold scan_en high, so that every flop loads its SI pin and every clock gate
# is open, as in a shift.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rre_top.common.sdc]
