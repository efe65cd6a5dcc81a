# Flat timing of the engine

set check check-flat
source [file join [file dirname [info script]] flat_design.tcl]
set delay [dict get {ss max ff min} $corner]
set kind [dict get {ss setup ff hold} $corner]

# Propagate the clocks once a tree is built
set unbuffered [unbuffered_clock_nets 64]
if {[llength $unbuffered]} {
  puts "$check: no clock tree, so the clocks stay ideal ([lindex $unbuffered 0])"
} else {
  set ::clock_tree_built 1
  puts "$check: clock tree found, clocks propagated"
}
read_parasitics
read_sdc $::env(SDC)
puts "$check: read $::env(SDC)"

# Worst slack of one group of paths, failing when negative or missing
proc path_slack {label args} {
  global delay kind
  set paths [find_timing_paths -path_delay $delay {*}$args]
  if {![llength $paths]} {
    fail "no $delay path for $label"
    return none
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$slack < 0} {
    fail "$label has $kind slack [format %.1f $slack] ps"
  }
  return [format %.1f $slack]
}

# Find the stall register behind every tile's stall pin
set stall_clock_pin [lsort -unique [lmap tile $tiles {
  get_full_name [get_fanin -to [get_pins $tile/stall] -flat -startpoints_only]
}]]
if {[llength $stall_clock_pin] != 1 || ![string match */CLK $stall_clock_pin]} {
  puts "$check: FAIL the stall pins start at $stall_clock_pin, not at one register"
  exit 1
}
puts "$check: stall register [file dirname $stall_clock_pin]"

# Time the stall into the clock-gate enables, then the commands and the reset
set rows {}
set worst_stall {}
foreach tile $tiles {
  set gates [get_cells -filter "ref_name =~ ICG*" $tile/*]
  set enables [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
  set stall [path_slack "$tile stall" -from [get_pins $stall_clock_pin] -through [get_pins $tile/stall] -to $enables]
  lappend rows [list $stall \
    [path_slack "$tile write command" -through [get_pins $tile/write_valid*]] \
    [path_slack "$tile issue command" -through [get_pins $tile/issue_*]] \
    [path_slack "$tile reset" -through [get_pins $tile/rst_n]]]
  if {$stall ne "none" && ($worst_stall eq "" || $stall < [lindex $worst_stall 0])} {
    set worst_stall [list $stall $tile $enables]
  }
}

puts "$check: $kind slack (ps) at $corner, $::env(PARASITICS)"
puts [format "%-6s %9s %9s %9s %9s" tile stall write issue reset]
for {set lane 0} {$lane < 16} {incr lane} {
  puts [format "%-6s %9s %9s %9s %9s" $lane {*}[lindex $rows $lane]]
}

# Show the worst stall path in full
if {$worst_stall ne ""} {
  lassign $worst_stall slack tile enables
  report_checks -path_delay $delay -from [get_pins $stall_clock_pin] -through [get_pins $tile/stall] \
    -to $enables -format full_clock_expanded -digits 1
}

# Worst setup and hold over the whole engine
foreach {side name} {max setup min hold} {
  set slack [sta::worst_slack -$side]
  if {$slack < 0} {
    fail "worst $name slack [format %.1f $slack] ps at $corner"
    report_checks -path_delay $side -format full_clock_expanded -digits 1
  } else {
    puts "$check: worst $name slack [format %.1f $slack] ps at $corner"
  }
}
if {[string match *estimated* $::env(PARASITICS)]} {
  puts "$check: these parasitics are estimated from placement, not extracted"
}
finish
