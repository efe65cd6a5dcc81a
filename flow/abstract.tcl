# Tile abstract

source flow/common.tcl
set_thread_count $::env(THREADS)
set view $::env(VIEW)
puts "abstract: $design $view"

read_db $out/final.odb

# Write the LEF
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "abstract: wrote $out/$design.lef"
  exit
}

# Drop every input driver, because write_timing_model counts the clock port's
# driving cell into every arc. Drop case analysis and false paths too, so that the
# one model holds the scan arcs that the shift mode at the top needs.
foreach command {set_driving_cell set_case_analysis set_false_path} {
  rename $command {}
  proc $command {args} {}
}

# Write the timing model of one corner from the routed tile's parasitics
read_libraries [string toupper $view]
read_spef $out/final_$view.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib
puts "abstract: wrote $out/${design}_$view.lib"
