# Detailed routing

source flow/common.tcl
set_thread_count $::env(THREADS)
puts "route: $design"

read_db $out/6_1_grt.odb
read_libraries {SS FF}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_min_layer($design)-$route_max_layer($design) \
  -clock $clock_min_layer-$route_max_layer($design)

# Route the guides
set options [list -output_drc $reports/6_route_drc.rpt -verbose 1]
detailed_route {*}$options

# Repair antennas by layer jumps, since the kit has no diode cell, and route again
if {[check_antennas]} {
  repair_antennas -jumper_only
  detailed_route {*}$options
}
set antennas [check_antennas -report_file $reports/6_route_antennas.txt]

# Count the violations that the router left
set report [open $reports/6_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "route: $violations violations left by the router, $antennas antenna violations"

# Report the stage
estimate_parasitics -global_routing
report_stage 6_route
write_db $out/6_route.odb
write_sdc $out/6_route.sdc
if {$violations || $antennas} {
  utl::error FLW 32 "detailed routing left $violations violations and $antennas antenna violations"
}
puts "route: wrote $out/6_route.odb"
