# Shift-mode repair on the routed top
#
# The first round always repairs. Its new buffers' nets have no parasitics
# until the stage is extracted again, so a later round (SHIFT_ROUND=2) reads
# the extracted stage and repairs again only where slew, capacitance or hold
# still fail in the shift mode.

source flow/common.tcl
source flow/eco_common.tcl
set_thread_count $::env(THREADS)
set round [expr {[info exists ::env(SHIFT_ROUND)] ? $::env(SHIFT_ROUND) : 1}]
set suffix [expr {$round > 1 ? "_$round" : ""}]
puts "shift eco: $design, round $round"

read_db $out/6_eco.odb
read_libraries {SS FF}
set_layer_parasitics
set_routing_layers -signal $route_min_layer($design)-$route_max_layer($design) \
  -clock $clock_min_layer-$route_max_layer($design)
set_dont_use $dont_use
foreach corner {SS FF} {
  read_spef -corner $corner $out/6_eco.spef
}

# Time the shift mode. The functional constraints hold the scan ports, so no
# earlier repair of slew and capacitance sees their nets, which cross the die
# from the west edge to each tile.
set ::clock_tree_built 1
read_constraints [string map {.func. .shift.} $::env(SDC)]
unset_case_analysis [get_ports {scan_in* scan_out*}]
set_propagated_clock [all_clocks]
report_stage 6_eco_shift_before$suffix

# In a later round, stop if nothing fails
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
set hold_slack [sta::worst_slack_cmd min]
puts "shift eco: round $round starts with $slew_violations slew and $cap_violations capacitance violations, worst hold slack $hold_slack"
if {$round > 1 && $slew_violations == 0 && $cap_violations == 0 && $hold_slack >= 0} {
  puts "shift eco: nothing to repair in round $round, stage left as it was"
  exit
}

# Repair slew, capacitance and hold. Keep a margin on slew and capacitance,
# because the scan nets are long and their detailed routes read a few percent
# above the estimate (run 010: a 250 um scan net at 324.8 ps against 320).
set violations [eco_reroute "shift eco" $reports/6_eco_shift${suffix}_drc.rpt {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -hold -hold_margin 5 -verbose
  detailed_placement -max_displacement {1000 100}
}]

# Report in the functional mode and write the stage again
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
free_scan_ports
estimate_parasitics -global_routing
report_stage 6_eco_shift$suffix
if {$violations} {
  utl::error FLW 34 "the shift-mode ECO route left $violations violations"
}
write_db $out/6_eco.odb
write_sdc $out/6_eco.sdc
puts "shift eco: wrote $out/6_eco.odb"
