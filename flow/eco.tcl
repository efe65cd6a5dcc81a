# Hold repair on the routed level

source flow/common.tcl
set_thread_count $::env(THREADS)
puts "eco: $design"

read_db $out/6_route.odb
read_libraries {SS FF}
set_layer_parasitics
set_routing_layers -signal $route_min_layer($design)-$route_max_layer($design) \
  -clock $clock_min_layer-$route_max_layer($design)
set_dont_use $dont_use

# Time on the parasitics extracted from the routed stage. The kit has one set
# of extraction rules, so both corners read the same file.
foreach corner {SS FF} {
  read_spef -corner $corner $out/6_route.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
free_scan_ports
report_stage 6_eco_before

# Repair slew and capacitance, setup, and hold in both modes with a margin for
# the error of the estimate on the new wires.
# The cells already placed are locked, so that only the new buffers move.
set eco_hold_margin 5
set block [ord::get_db_block]
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_design
repair_setup
repair_hold $eco_hold_margin
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Reroute the nets of every cell that is new, resized or moved
set nets {}
set changed 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $old_cells [$inst getName]] && [dict get $old_cells [$inst getName]] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set touched [dict size $nets]
puts "eco: $changed cells new, resized or moved, rerouting $touched nets"
global_route -end_incremental
detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1

# Fill again and check the supplies
filler_placement $fill_cells
global_connect
check_supply

# Count the violations that the router left
set report [open $reports/6_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco: $violations violations left by the router"

estimate_parasitics -global_routing
report_stage 6_eco
write_db $out/6_eco.odb
write_sdc $out/6_eco.sdc
if {$violations} {
  utl::error FLW 33 "the ECO route left $violations violations"
}
puts "eco: wrote $out/6_eco.odb"
