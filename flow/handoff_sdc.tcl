# Hand-off constraints

source flow/common.tcl
set_thread_count $::env(THREADS)
set mode $::env(MODE)
set corner [string toupper $::env(CORNER)]
set spef $out/final_[string tolower $corner].spef
set handoff_sdc $::env(HANDOFF_SDC)
puts "handoff: $design $mode constraints at $corner"

# Stop on a missing input
foreach path [list $out/final.odb $spef $::env(SDC)] {
  if {![file readable $path]} {
    utl::error FLW 70 "handoff: missing input $path"
  }
}

# Load one corner alone, as the sign-off does, because the register nearest the
# mean clock arrival differs from corner to corner. Read the database rather
# than the netlist, so that the tiles count as macros and stay out of the mean.
read_db $out/final.odb
read_libraries $corner
read_spef $spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Keep the slack under the project's constraints for the check in sta
set file [open $::env(REFERENCE) w]
puts $file [list \
  setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
  setup_total [sta::total_negative_slack -max] hold_total [sta::total_negative_slack -min]]
close $file
puts "handoff: wrote $::env(REFERENCE)"

# Write the constraints as the timer holds them
set written $handoff_sdc.written
write_sdc -no_timestamp $written
set file [open $written]
set body [read $file]
close $file
file delete $written

# Stop on anything that only this machine or the sign-off command knows
foreach {pattern what} {
  {(?:^|[\s\{\["'])/[A-Za-z_.]} {an absolute path}
  {\$|::env|FLOW_HOME|PDK_ROOT} {a variable}
  {sdc\.tcl|clock_arrival|mean_arrival|clock_tree_built|source\s} {a command of the sign-off}
} {
  if {[regexp -line -- "^.*(?:$pattern).*\$" $body line]} {
    utl::error FLW 71 "handoff: the written constraints hold $what: $line"
  }
}

# Find the reference pin of each clock
set references {}
foreach {match clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\S+)\}\] \S+ -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $body] {
  dict set references $clock $pin 1
}

# State the mean arrival of each clock
set notes {}
foreach clock [lsort [dict keys $references]] {
  set mean [format %.1f [mean_clock_arrival $clock]]
  lappend notes "#" \
    "# The port budgets of $clock count from its mean clock arrival at the registers," \
    "# $mean ps at $corner. Each input and output delay of $clock with a -reference_pin" \
    "# counts from the clock pin [join [dict keys [dict get $references $clock]] {, }]," \
    "# the register nearest that mean. In a tool that does not take -reference_pin," \
    "# drop it and add $mean ps to the delay."
}

# Write the file with its header
set file [open $handoff_sdc w]
puts $file "# Taffrail-RRE top, $mode mode at $corner"
puts $file "#"
puts $file "# Written by OpenSTA from the project's constraints on the routed top with its"
puts $file "# extracted parasitics at $corner. Times are in ps and loads in fF."
puts $file "# Timing budgets, section Crossings and resets, explains the exceptions at the"
puts $file "# end of the file."
puts $file [join $notes \n]
puts -nonewline $file $body
close $file
puts "handoff: wrote $handoff_sdc"
