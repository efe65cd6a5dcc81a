# Top abstract

source flow/common.tcl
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

# Drop every input driver, because write_timing_model counts the clock port's
# driving cell into every arc. Drop case analysis too, so that the one model
# holds the scan arcs as well as the functional ones.
foreach command {set_driving_cell set_case_analysis} {
  rename $command {}
  proc $command {args} {}
}

# Write the timing model of one corner, the tiles timed by their own views
set spef $out/final_$view.spef
foreach path [list $spef $::env(TILE_OUT)/rre_tile_$view.lib] {
  if {![file readable $path]} {
    utl::error FLW 73 "handoff: missing input $path"
  }
}
read_libraries [string toupper $view]
read_spef $spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$view -cell_name $design $handoff/${design}_$view.lib
puts "handoff: wrote $handoff/${design}_$view.lib"
