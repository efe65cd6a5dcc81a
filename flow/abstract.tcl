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
# one model holds the scan arcs that the shift mode at the top needs. The port
# delays are dropped as well, since the model sets them aside anyway and the
# derated margins below time every input from the clock's own edge.
foreach command {set_driving_cell set_case_analysis set_false_path set_input_delay set_output_delay} {
  rename $command saved_$command
  proc $command {args} {}
}

# Read the routed tile at one corner
read_libraries [string toupper $view]
read_spef $out/final_$view.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
foreach command {set_input_delay set_output_delay} {
  rename $command {}
  rename saved_$command $command
}

# Switch the clock pin at the largest slew that the top's tree gives a tile's
# clock pin (see the budgets). The model's checks are scalars taken at this one
# slew, and at a slew of 0 the tile's registers are clocked early, which hides
# hold misses at the top.
set clock_slew [dict get {ss 46 tt 40 ff 37} $view]
set_input_transition $clock_slew [get_ports clk]

# Write the timing model of one corner from the routed tile's parasitics
set lib_file $out/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $lib_file
puts "abstract: wrote $lib_file"

# Time every data input from the clock's edge, with the derates and no uncertainty
# write_timing_model sets the derates aside, and the top derates no check arc,
# so the model's setup and hold at the inputs would lack the 5% on the tile's
# own clock and data paths. The margins below replace its check values.
set clock [get_clocks clk]
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
set data_inputs [get_ports -filter "direction == input && name != clk"]
set_input_delay 0 -clock $clock $data_inputs
set margins {}
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach {type side} {hold min setup max} {
    foreach edge {rise fall} {
      set path [find_timing_paths -path_delay $side -${edge}_from $port]
      if {![llength $path]} continue
      set slack [get_property $path slack]
      dict set margins $name $type $edge [expr {$type eq "hold" ? -$slack : $period - $slack}]
    }
  }
}

# Write the derated margins into the model's check arcs
set channel [open $lib_file]
set text [read $channel]
close $channel
set replaced 0
dict for {name types} $margins {
  set start [string first "pin(\"$name\")" $text]
  if {$start < 0} {
    utl::error FLW 74 "$lib_file has no pin $name"
  }
  set end [string first "pin(" $text [expr {$start + 4}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set block [string range $text $start [expr {$end - 1}]]
  dict for {type edges} $types {
    dict for {edge margin} $edges {
      set pattern [format {(timing_type : %s_rising;[^\x7d]*(?:\x7d[^\x7d]*)?%s_constraint\(scalar\) \x7b\s*values\(")[-0-9.eE+]+} $type $edge]
      if {![regsub $pattern $block "\\1[format %.5f $margin]" block]} {
        utl::error FLW 75 "$lib_file has no $edge $type arc on $name"
      }
      incr replaced
    }
  }
  set text [string replace $text $start [expr {$end - 1}] $block]
}
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
puts "abstract: derated $replaced check arcs on [dict size $margins] inputs"
