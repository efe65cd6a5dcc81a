# Top's timing model, measured flat

source [file join [file dirname [info script]] handoff_model.tcl]
set design rre_top
set view $::env(CORNER)
set handoff $::env(HANDOFF_VIEWS)
set check "handoff: $design $view"
puts "$check: measuring the model flat"

# Stop on a missing input
foreach path [list $::env(FRAME) $::env(SDC)] {
  if {![file readable $path] || ![file size $path]} {
    puts "$check: FAIL missing input $path"
    exit 1
  }
}

# Take the pins, buses and the set of arcs from the frame that
# write_timing_model wrote on the tile's views
set channel [open $::env(FRAME)]
set frame_lines [split [read $channel] \n]
close $channel

# Link the engine flat and copy the parasitics of the outputs' nets
set start [clock seconds]
source [file join [file dirname [info script]] handoff_flat.tcl]
write_output_parasitics [file dirname $::env(FRAME)]/${design}_${view}_outputs
puts "$check: read flat in [expr {[clock seconds] - $start}] s"

# Read the constraints bare, as the frame's session did
if {[catch {read_bare_constraints $::env(SDC) source_checked} message]} {
  fail $message
}
set_propagated_clock [all_clocks]

# Hide the warning that clk and hclk share no period. The path searches of
# scan_en, an input of both clocks, raise it although the clocks are cut.
sta::suppress_msg 1010

# List the clocks of every input with a check and every output with a clock arc
set inputs {}
set outputs {}
foreach line $frame_lines {
  if {[regexp {^\s*pin\("(.*)"\) \{$} $line -> pin]} continue
  if {[regexp {related_pin : "(.*)";} $line -> related]} continue
  if {[regexp {timing_type : (setup|hold)_rising;} $line]} {
    if {![dict exists $inputs $pin] || $related ni [dict get $inputs $pin]} {
      dict lappend inputs $pin $related
    }
  } elseif {[regexp {timing_type : rising_edge;} $line]} {
    if {![dict exists $outputs $pin] || $related ni [dict get $outputs $pin]} {
      dict lappend outputs $pin $related
    }
  }
}
puts "$check: [dict size $inputs] inputs with checks, [dict size $outputs] outputs with clock arcs"

# Time each port from its clocks alone, at the first table point
constrain_model_ports $inputs $outputs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_ports [get_full_name $source]]
  }
}
set data_ports [all_inputs -no_clocks]
set_input_transition [lindex $model_slews 0] [concat $data_ports $clock_ports]
set_load [lindex $model_loads 0] [all_outputs]
read_output_parasitics

# Measure the first point on the whole engine, for comparison with the pruned one
set start [clock seconds]
set whole [measure_model_ports $inputs $outputs]
puts "$check: measured the first table point on the whole engine in [expr {[clock seconds] - $start}] s"

# Disable the clock-to-output arcs of every register that neither launches a
# path to an output nor drives logic on a path from an input. No path of the
# model starts there, and a table point then takes about 15 s rather than
# 100 s at SS. A register that only drives a side input of such logic is kept,
# because a pin's slew is the worst over every arc into it.
set start [clock seconds]
set ends [get_fanout -from $data_ports -flat -endpoints_only]
set kept {}
foreach pin [get_fanin -to [concat [all_outputs] $ends] -flat -startpoints_only] {
  if {![get_property $pin is_port]} {
    dict set kept [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set idle {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![dict exists $kept [get_full_name $cell]]} {
    dict lappend idle [get_property $cell ref_name] $cell
  }
}
set disabled 0
dict for {reference cells} $idle {
  set lib_cell [lindex [get_lib_cells */$reference] 0]
  foreach clock_pin [get_lib_pins -of_objects $lib_cell -filter "is_register_clock == 1"] {
    foreach output [get_lib_pins -of_objects $lib_cell -filter "direction == output"] {
      set_disable_timing -from [get_property $clock_pin name] -to [get_property $output name] $cells
    }
  }
  incr disabled [llength $cells]
}
puts "$check: clock arcs of $disabled registers disabled, [dict size $kept] kept,\
  in [expr {[clock seconds] - $start}] s"

# Measure the clock latencies with no transition on the clock ports, as the
# frame has them. On the tile's views the earliest register of clk is the
# tile's clock pin, which is more than 100 ps ahead of the tile's registers.
set_input_transition 0 $clock_ports
sta::redirect_string_begin
report_clock_latency -digits 5
set latency_report [sta::redirect_string_end]
set latencies {}
foreach line [split $latency_report \n] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} continue
  if {[regexp {^(rise|fall) -> } $line -> edge]} continue
  if {[regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
    dict set latencies $clock $edge [dict create min $early max $late]
    puts "$check: $clock $edge latency [format %.1f $early] to [format %.1f $late] ps"
  }
}
set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clocks [get_full_name $source] [get_property $clock name]
  }
}

# Measure every table point with the derates in force and no uncertainty. The
# data transitions and the loads index the columns and are stepped together,
# since no input reaches an output within a cycle save through the cut reset
# arc. The clocks' transitions index the rows.
set measured {}
foreach data_slew $model_slews load $model_loads {
  set start [clock seconds]
  set_input_transition $data_slew $data_ports
  set_load $load [all_outputs]
  read_output_parasitics
  foreach clock_slew $model_slews {
    set_input_transition $clock_slew $clock_ports
    set point [measure_model_ports $inputs $outputs]
    if {![info exists pruned]} {
      set pruned $point
    }
    dict for {name clocks} $point {
      dict for {clock figures} $clocks {
        dict for {figure edges} $figures {
          dict for {edge value} $edges {
            dict lappend measured [list $name $clock $figure $edge] $value
          }
        }
      }
    }
  }
  puts "$check: measured at a data transition of $data_slew ps and a load of $load fF\
    in [expr {[clock seconds] - $start}] s"
}

# Compare the first point on the pruned engine with the whole one, failing
# beyond 0.01 ps
set largest 0.0
set count 0
dict for {name clocks} $whole {
  dict for {clock figures} $clocks {
    dict for {figure edges} $figures {
      dict for {edge value} $edges {
        if {![dict exists $pruned $name $clock $figure $edge]} {
          fail "the pruned engine has no $edge $figure of $name on $clock"
        }
        set largest [expr {max($largest, abs($value - [dict get $pruned $name $clock $figure $edge]))}]
        incr count
      }
    }
  }
}
if {$largest > 0.01} {
  fail "the pruned engine differs from the whole by up to [format %.3f $largest] ps at the first table point"
}
puts "$check: the pruned engine gives the whole one's $count figures at the first table point\
  within [format %.3f $largest] ps"

# Format one table, a row for each clock transition, from points measured a
# column at a time
proc table_values {values} {
  set size [llength $::model_slews]
  set rows {}
  for {set row 0} {$row < $size} {incr row} {
    set numbers {}
    for {set column 0} {$column < $size} {incr column} {
      lappend numbers [format %.3f [lindex $values [expr {$column * $size + $row}]]]
    }
    lappend rows "\"[join $numbers {, }]\""
  }
  return [join $rows {, }]
}

# Measured table of one arc, failing where a point is missing
proc measured_table {pin clock figure edge} {
  set key [list $pin $clock $figure $edge]
  set points [expr {[llength $::model_slews] ** 2}]
  if {![dict exists $::measured $key] || [llength [dict get $::measured $key]] != $points} {
    fail "no timed path for the $edge $figure of $pin on $clock at every table point"
  }
  return [table_values [dict get $::measured $key]]
}

# Scale the delays of an arc that is kept, by a derate
proc scaled_group {lines derate} {
  set scaled {}
  set table ""
  foreach line $lines {
    regexp {^\s*(\w+)\(\w+\) \{$} $line -> table
    if {$table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
      set values {}
      foreach value [split $numbers ,] {
        lappend values [format %.5f [expr {[string trim $value] * $derate}]]
      }
      set line "$head[join $values ,]$tail"
    }
    lappend scaled $line
  }
  return $scaled
}

# Put measured values in the scalar tables of a clock tree path, a value by table
proc measured_group {lines values} {
  set measured {}
  set table ""
  foreach line $lines {
    regexp {^\s*(\w+)\(\w+\) \{$} $line -> table
    if {[dict exists $values $table] && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
      set line "$head[format %.5f [dict get $values $table]]$tail"
    }
    lappend measured $line
  }
  return $measured
}

# Lines of a timing group ahead of its first table
proc group_head {lines} {
  set head {}
  foreach line $lines {
    if {[regexp {^\s*\w+\(\w+\) \{$} $line]} break
    lappend head $line
  }
  return $head
}

# Rewrite one timing group for the late or the early library
proc timing_group {pin lines library} {
  set text [join $lines \n]
  regexp {related_pin : "(.*)";} $text -> clock
  regexp {timing_type : (\w+);} $text -> type
  set pad "        "
  switch -regexp -matchvar match -- $type {
    {^(setup|hold)_rising$} {
      set group [group_head $lines]
      foreach edge {rise fall} {
        if {[string first "${edge}_constraint(" $text] < 0} continue
        lappend group "$pad${edge}_constraint(check_template) \{" \
          "$pad  values([measured_table $pin $clock [lindex $match 1] $edge]);" "$pad\}"
      }
      return [lappend group "      \}"]
    }
    {^rising_edge$} {
      set figure [dict get {late late early early} $library]
      set group [group_head $lines]
      foreach edge {rise fall} {
        if {[string first "cell_${edge}(" $text] < 0} continue
        lappend group "${pad}cell_$edge\(delay_template) \{" \
          "$pad  values([measured_table $pin $clock $figure $edge]);" "$pad\}" \
          "$pad${edge}_transition(delay_template) \{" \
          "$pad  values([measured_table $pin $clock ${figure}_slew $edge]);" "$pad\}"
      }
      return [lappend group "      \}"]
    }
    {^combinational$} {
      return [scaled_group $lines [dict get $::model_derates $library]]
    }
    {^(min|max)_clock_tree_path$} {
      set side [lindex $match 1]
      if {![dict exists $::port_clocks $pin]
          || ![dict exists $::latencies [dict get $::port_clocks $pin] rise]
          || ![dict exists $::latencies [dict get $::port_clocks $pin] fall]} {
        fail "no clock latency measured for the clock tree path of $pin"
      }
      set clock [dict get $::port_clocks $pin]
      return [measured_group $lines [dict create \
        cell_rise [dict get $::latencies $clock rise $side] cell_fall [dict get $::latencies $clock fall $side]]]
    }
  }
  fail "arc $type on $pin is not modelled"
}

# Templates of the tables
set slew_index [join $model_slews {, }]
set templates [list \
  "  lu_table_template(check_template) \{" \
  "    variable_1 : related_pin_transition;" \
  "    variable_2 : constrained_pin_transition;" \
  "    index_1(\"$slew_index\");" \
  "    index_2(\"$slew_index\");" \
  "  \}" \
  "  lu_table_template(delay_template) \{" \
  "    variable_1 : input_net_transition;" \
  "    variable_2 : total_output_net_capacitance;" \
  "    index_1(\"$slew_index\");" \
  "    index_2(\"[join $model_loads {, }]\");" \
  "  \}"]

# Write the late library, for setup, and the early one, for hold. Both hold
# the same checks and differ only in the clock-to-output and combinational arcs.
foreach {library suffix} {late "" early _min} {
  set lines {}
  set group {}
  set placed 0
  set groups 0
  foreach line $frame_lines {
    if {[llength $group]} {
      lappend group $line
      if {$line eq "      \}"} {
        lappend lines {*}[timing_group $pin $group $library]
        set group {}
        incr groups
      }
      continue
    }
    if {$line eq "      timing() \{"} {
      set group [list $line]
      continue
    }
    regexp {^\s*pin\("(.*)"\) \{$} $line -> pin
    if {[regexp {^library \(} $line]} {
      set line "library (${design}_$view$suffix) \{"
    }
    if {!$placed && [regexp {^  (type|cell) \(} $line]} {
      lappend lines {*}$templates
      set placed 1
    }
    lappend lines $line
  }
  set lib_file $handoff/${design}_$view$suffix.lib
  set channel [open $lib_file w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  puts "$check: wrote $lib_file, $library arcs, $groups timing groups"
}
