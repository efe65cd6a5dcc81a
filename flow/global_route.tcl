# Global routing

source flow/common.tcl
set_thread_count $::env(THREADS)
puts "global route: $design"

read_db $out/5_cts.odb
read_libraries {SS FF}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
free_scan_ports
set_layer_parasitics
set_routing_layers -signal $route_min_layer($design)-$route_max_layer($design) \
  -clock $clock_min_layer-$route_max_layer($design)
set_dont_use $dont_use

# Keep part of each layer free for the detailed router, most on the crowded lower ones
foreach {layer adjustment} $route_adjustments($design) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, failing on any overflow
proc route_globally {args} {
  global reports
  utl::teeStringBegin
  global_route {*}$args -verbose -congestion_report_file $reports/6_1_congestion.rpt
  set text [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
    utl::error FLW 30 "global route printed no total overflow"
  }
  if {$overflow} {
    utl::error FLW 31 "global route left an overflow of $overflow, see $reports/6_1_congestion.rpt"
  }
  puts "global route: no overflow"
}
route_globally

# Repair on the routed estimate. Reroute only the nets that repair and
# legalization change, because a full second route can take a clock tree net
# the long way around the tiles and leave it 100 ps late.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_setup
repair_hold $hold_margin(global_route)
detailed_placement
optimize_mirroring

# Fill every gap before detailed routing, since decap placed after it can break spacing to wires
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply

# Route the changed nets over the final placement
route_globally -end_incremental
estimate_parasitics -global_routing
report_stage 6_1_grt
write_db $out/6_1_grt.odb
write_sdc $out/6_1_grt.sdc
puts "global route: wrote $out/6_1_grt.odb"
