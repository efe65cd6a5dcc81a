# Top timing on one constraint file

set corner [string toupper $::env(CORNER)]
set sdc $::env(SDC)
set label "handoff: [file tail $sdc] at $corner"

proc fail {message} {
  puts "$::label: FAIL $message"
  exit 1
}

# Stop on a missing input
foreach name {NETLIST SPEF TILE_LIB SDC REFERENCE} {
  if {![file readable $::env($name)]} {
    fail "missing input $::env($name)"
  }
}

# Read the kit's Liberty of the corner and the tile's view
sta::suppress_msg 1212
set library [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $library/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] end]
  }
}
read_liberty $::env(TILE_LIB)

# Link the top, read its parasitics and constraints, and time every path,
# keeping what the timer says
sta::redirect_string_begin
read_verilog $::env(NETLIST)
link_design rre_top
read_spef $::env(SPEF)
read_sdc $sdc
set figures [list \
  setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
  setup_total [sta::total_negative_slack -max] hold_total [sta::total_negative_slack -min]]
set text [sta::redirect_string_end]
puts -nonewline $text
set warnings [regexp -all -inline -line {^.*Warning.*$} $text]
if {[llength $warnings]} {
  fail "[llength $warnings] warnings, first: [lindex $warnings 0]"
}
puts [format "$label: worst slack %.1f ps setup and %.1f ps hold, total negative slack %.1f and %.1f ps" \
  {*}[dict values $figures]]

# Compare with the project's constraints in the session that wrote the file
set file [open $::env(REFERENCE)]
set reference [read $file]
close $file
set largest 0.0
dict for {name value} $figures {
  set expected [dict get $reference $name]
  if {abs($value - $expected) > 1.0} {
    fail [format "%s slack %.1f ps against %.1f ps with the project's constraints" $name $value $expected]
  }
  set largest [expr {max($largest, abs($value - $expected))}]
}
puts [format "$label: PASS, %.2f ps at most from the project's constraints" $largest]
