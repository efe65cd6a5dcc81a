# Lane tile, functional mode

# Compute clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en and the chain ports at 0, since the functional mode never
# shifts. Every flop then loads its D pin, every clock gate follows its enable
# and the chains carry no data. scan_out is held rather than cut, because a
# false path would match nothing while the chains are not yet stitched.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]
set_case_analysis 0 [get_ports scan_out*]

source [file join [file dirname [info script]] rre_tile.common.sdc]
