# Compute clock skew and insertion delay

set check check-skew

# Stop without the final netlists, which only exist after the tree
foreach name {TILE_NETLIST TOP_NETLIST} {
  if {![file readable $::env($name)]} {
    puts "$check: FAIL no clock tree to measure, $::env($name) does not exist"
    exit 1
  }
}

source [file join [file dirname [info script]] flat_design.tcl]
set skew_limit 100.0
set insertion_limit 595.0

# Stop before a clock tree is built
set unbuffered [unbuffered_clock_nets 64]
if {[llength $unbuffered]} {
  puts "$check: FAIL no clock tree: [llength $unbuffered] compute clock nets drive more than 64 pins, first [lindex $unbuffered 0]"
  exit 1
}

read_parasitics

# Propagate clk from its pin, with no derate, driver or uncertainty
create_clock -name clk -period 1176 [get_ports clk]
set_propagated_clock [get_clocks clk]

# Read the arrival at every compute register, by tile and strip
set registers [all_registers -clock_pins -clock clk]
puts "$check: [llength $registers] compute registers at $corner, $::env(PARASITICS)"
set groups [dict create]
foreach pin $registers {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no clock arrival at $name"
    continue
  }
  set group [expr {[regexp {^u_tile_gen\[(\d+)\]} $name -> lane] ? "tile $lane" : "strip"}]
  dict lappend groups $group [list $arrival $name]
}

# Report the earliest and latest register of each group
set earliest {}
set latest {}
puts [format "%-8s %9s %9s %s" group earliest latest "latest register"]
foreach group [lsort -dictionary [dict keys $groups]] {
  set sorted [lsort -real -index 0 [dict get $groups $group]]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  puts [format "%-8s %9.1f %9.1f %s" $group [lindex $first 0] [lindex $last 0] [lindex $last 1]]
  if {$earliest eq "" || [lindex $first 0] < [lindex $earliest 0]} {
    set earliest $first
  }
  if {$latest eq "" || [lindex $last 0] > [lindex $latest 0]} {
    set latest $last
  }
}
if {$earliest eq ""} {
  puts "$check: FAIL no compute register has a clock arrival"
  exit 1
}

# Compare the spread and the largest insertion with the limits
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set insertion [lindex $latest 0]
puts [format "%s: skew %.1f ps (at most %.0f), from %s to %s" $check $skew $skew_limit [lindex $earliest 1] [lindex $latest 1]]
puts [format "%s: insertion %.1f ps (at most %.0f) at %s" $check $insertion $insertion_limit [lindex $latest 1]]
if {$skew > $skew_limit} {
  fail [format "skew %.1f ps over %.0f ps at %s" $skew $skew_limit $corner]
}
if {$insertion > $insertion_limit} {
  fail [format "insertion %.1f ps over %.0f ps at %s" $insertion $insertion_limit $corner]
}
finish
