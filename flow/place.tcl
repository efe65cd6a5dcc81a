# Repair and detailed placement

source flow/common.tcl
set_thread_count $::env(THREADS)
puts "place: $design"

read_db $out/4_1_gpl.odb
read_libraries
read_constraints $::env(SDC)
set_layer_parasitics
set_routing_layers -signal $route_min_layer($design)-$route_max_layer($design) \
  -clock $clock_min_layer-$route_max_layer($design)
set_dont_use $dont_use

# Build the broadcast bus of the top
if {$design eq "rre_top"} {
  source flow/broadcast.tcl
}

# Give each port of the top a buffer beside its pin. The legalizer puts the
# buffers of the tiles' buses in the rows over and under the tiles, and the
# hold buffers of the port paths then join them there.
if {$design eq "rre_top"} {
  buffer_ports -inputs -outputs -buffer_cell $buffer_cell
  buffer_scan_ports
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair the top's setup paths, whose drivers and loads lie far apart in the strip
if {$design eq "rre_top"} {
  repair_timing -setup -verbose
}

# Legalize, letting repeaters that repair put over a tile move out to a channel
detailed_placement -max_displacement {1000 100}
optimize_mirroring
check_placement -verbose

# Check constraints, macros and supplies
check_constrained
check_macros
check_supply

# Report timing at the slow corner
estimate_parasitics -placement
utl::teeFileBegin $reports/place_timing.txt
puts "worst setup slack (ps)"
report_worst_slack -max -digits 1
puts "total negative slack (ps)"
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_design_area
set cells 0
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } elseif {![$master isBlock] && ![$master isFiller]} {
    incr cells
  }
}
puts "cells $cells, taps $taps"
utl::teeFileEnd

write_db $out/4_place.odb
write_sdc $out/4_place.sdc
puts "place: wrote $out/4_place.odb"
