# Top abstract

source flow/common.tcl
source flow/handoff_model.tcl
set_thread_count $::env(THREADS)
set view $::env(VIEW)
set handoff $::env(HANDOFF_VIEWS)
puts "handoff: $design $view"

# Stop on a missing input
if {![file readable $out/final.odb]} {
  utl::error FLW 72 "handoff: missing input $out/final.odb"
}
read_db $out/final.odb

# Write the LEF
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  puts "handoff: wrote $handoff/$design.lef"
  exit
}

# Read the routed top at one corner, the tiles timed by their own views
set spef $out/final_$view.spef
foreach path [list $spef $::env(TILE_OUT)/rre_tile_$view.lib] {
  if {![file readable $path]} {
    utl::error FLW 73 "handoff: missing input $path"
  }
}
read_libraries [string toupper $view]
read_spef $spef
set ::clock_tree_built 1

# Read the constraints bare. write_timing_model counts the clock port's driving
# cell into every arc, and case analysis would leave the scan arcs out of the
# one model.
read_bare_constraints $::env(SDC) read_constraints
set_propagated_clock [all_clocks]

# Hide the warning that clk and hclk share no period. The path searches of
# scan_en, an input of both clocks, raise it although the clocks are cut.
sta::suppress_msg 1010

# Write the frame of pins, buses and arcs. Its clock arcs, checks and clock
# tree paths are measured flat by flow/handoff_arcs.tcl, because the tile's
# views give each output one clock-to-output arc and end its clock tree at the
# tile's clock pin.
write_timing_model -library_name ${design}_$view -cell_name $design $::env(FRAME)
puts "handoff: wrote the frame of the ${design}_$view model to $::env(FRAME)"
