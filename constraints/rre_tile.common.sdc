# Lane tile, both modes

# Drive inputs, load outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Find the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress payload, north edge
set_input_delay {*}$outside -max 570 [get_ports ing*_data*]
set_input_delay {*}$outside -min 0 [get_ports ing*_data*]

# Refill stage
set_input_delay {*}$outside -max 630 [get_ports refill_in*]
set_input_delay {*}$outside -min 0 [get_ports refill_in*]
set_output_delay {*}$outside -max 570 [get_ports refill_out*]
set_output_delay {*}$outside -min 0 [get_ports refill_out*]

# Egress payload, south edge
set_output_delay {*}$outside -max 510 [get_ports egr_data*]
set_output_delay {*}$outside -min 0 [get_ports egr_data*]

# Gate lead after the clock tree
# The tree clocks every gate about 120 ps ahead of the registers that the
# delays count from, while before it every clock is ideal. Subtract the lead
# from the inputs that end at gate enables once the tree is built, so that
# their share inside the tile stays the same at both stages.
set gate_lead [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? 120 : 0}]

# Write command, also a gate enable
set_input_delay {*}$outside -max [expr {941 - $gate_lead}] [get_ports write_valid*]
set_input_delay {*}$outside -min 0 [get_ports write_valid*]

# Issue command
set_input_delay {*}$outside -max 941 [get_ports {issue_valid* issue_slot* issue_complete issue_discard}]
set_input_delay {*}$outside -min 0 [get_ports {issue_valid* issue_slot* issue_complete issue_discard}]

# Tile reset
set_input_delay {*}$outside -max 941 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Stall, to the clock-gate enables alone
set_input_delay {*}$outside -max [expr {891 - $gate_lead}] [get_ports stall]
set_input_delay {*}$outside -min 0 [get_ports stall]

# Scan chains
set_input_delay {*}$outside -max 4500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
