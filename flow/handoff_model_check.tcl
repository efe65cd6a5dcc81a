# Hand-off model against its netlist

source [file join [file dirname [info script]] handoff_model.tcl]
set design $::env(DESIGN)
set corner [string toupper $::env(CORNER)]
set side $::env(SIDE)
set label "handoff: $design model at $corner"

proc fail {message} {
  puts "$::label: FAIL $message"
  exit 1
}

# Stop on a missing input. The top's netlist is timed flat, with the tile's
# netlist and SPEF in every instance.
set flat [expr {$design eq "rre_top" && $side eq "netlist"}]
set files [dict get {netlist {NETLIST SPEF SDC} model {NETLIST MODEL MODEL_MIN SDC FIGURES}} $side]
set settings [expr {$side eq "model" ? {MODEL_DERATED TOLERANCE} : {}}]
if {$flat} {
  set files {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF SDC}
  set settings {PARASITICS THREADS}
}
foreach name [concat $files $settings] {
  if {![info exists ::env($name)]} {
    fail "no $name given"
  }
}
foreach name $files {
  if {![file readable $::env($name)] || ![file size $::env($name)]} {
    fail "missing input $::env($name)"
  }
}

# Port groups: name, clock, direction and port patterns, where a leading ! removes ports
set groups(rre_top) {
  {ingress in} clk input {ing*_valid ing*_head* ing*_data*}
  {ingress out} clk output {ing*_credit}
  {egress in} clk input {egr_credit}
  {egress out} clk output {egr_valid egr_head* egr_data*}
  {refill in} clk input {refill_in*}
  {refill out} clk output {refill_out*}
  {AHB-Lite in} hclk input {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}
  {AHB-Lite out} hclk output {hrdata* hreadyout hresp irq}
  {reset in} clk input {rst_n}
  {reset in} hclk input {hresetn}
  {scan in} clk input {scan_en scan_in* !scan_in[33]}
  {scan in} hclk input {scan_en scan_in[33]}
  {scan out} clk output {scan_out* !scan_out[33]}
  {scan out} hclk output {scan_out[33]}
}
set groups(rre_tile) {
  {ingress in} clk input {ing*_data*}
  {command in} clk input {write_valid* issue_valid* issue_slot* issue_complete issue_discard}
  {control in} clk input {rst_n stall}
  {refill in} clk input {refill_in*}
  {refill out} clk output {refill_out*}
  {egress out} clk output {egr_data*}
  {scan in} clk input {scan_en scan_in*}
  {scan out} clk output {scan_out*}
}

# Contexts: label, input drive and output load (fF). The slew comes first,
# since a driving cell set later takes its place.
set contexts {
  {120 ps, 30 fF} {set_input_transition 120 [all_inputs]} 30
  {BUFx4, 5 fF} {set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]} 5
}

# Read the kit's Liberty of the corner, which the flat reading does itself
sta::suppress_msg 1212 1010
if {!$flat} {
  set library [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $library/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] end]
    }
  }
}

# Read Liberty, failing on an error or a warning
proc read_checked_liberty {path args} {
  sta::redirect_string_begin
  set failed [catch {read_liberty {*}$args $path} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail "$path does not parse: $message"
  }
  set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text]
  if {[llength $warnings]} {
    fail "$path: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# Link the netlist with its parasitics, or the model in a wrapper that the
# netlist's own port declarations give
if {$flat} {
  set check $label
  source [file join [file dirname [info script]] handoff_flat.tcl]
  write_output_parasitics [file rootname $::env(FIGURES)]_outputs
} elseif {$side eq "netlist"} {
  read_verilog $::env(NETLIST)
  if {[catch {link_design $design} linked] || !$linked} {
    fail "$::env(NETLIST) does not link"
  }
  read_spef $::env(SPEF)
} else {
  if {$::env(MODEL_MIN) eq $::env(MODEL)} {
    read_checked_liberty $::env(MODEL)
  } else {
    read_checked_liberty $::env(MODEL) -max
    read_checked_liberty $::env(MODEL_MIN) -min
  }
  set channel [open $::env(NETLIST)]
  set text [read $channel]
  close $channel
  if {![regexp "module $design \\((\[^;\]*)\\);" $text -> port_list]} {
    fail "$::env(NETLIST) has no module $design"
  }
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $text]
  set connections {}
  foreach port [split $port_list ,] {
    set port [string trim $port]
    lappend connections ".$port\($port\)"
  }
  set wrapper_channel [file tempfile wrapper]
  puts $wrapper_channel "module ${design}_model ($port_list);"
  puts $wrapper_channel [join $declarations \n]
  puts $wrapper_channel " $design model ([join $connections {, }]);"
  puts $wrapper_channel "endmodule"
  close $wrapper_channel
  read_verilog $wrapper
  file delete $wrapper
  if {[catch {link_design ${design}_model} linked] || !$linked} {
    fail "the model does not link in a wrapper of the netlist's ports"
  }
}
puts "$label: linked the $side"

# Read the constraints bare. Where the model's arcs carry the derates
# (MODEL_DERATED=1), keep the constraints' derates off them.
if {[catch {read_bare_constraints $::env(SDC) source_checked} message]} {
  fail $message
}
set_propagated_clock [all_clocks]
if {$side eq "model" && $::env(MODEL_DERATED)} {
  foreach derate {early late} {
    set_timing_derate -$derate -cell_delay 1.0 [get_cells model]
  }
}

# List the ports of each group with their clocks
set inputs {}
set outputs {}
set members {}
foreach {name clock kind patterns} $groups($design) {
  set ports {}
  foreach pattern $patterns {
    if {[string index $pattern 0] eq "!"} {
      set removed [get_full_name [get_ports [string range $pattern 1 end]]]
      set ports [lsearch -all -inline -not -exact $ports $removed]
    } else {
      foreach port [get_ports $pattern] {
        if {[get_property $port direction] eq $kind} {
          lappend ports [get_full_name $port]
        }
      }
    }
  }
  if {![llength $ports]} {
    fail "group $name on $clock has no port"
  }
  dict set members "$name ($clock)" [list $clock $kind $ports]
  foreach port $ports {
    dict lappend ${kind}s $port $clock
  }
}
constrain_model_ports $inputs $outputs

# Time each context and keep the worst figure of each group
set results {}
foreach {context drive load} $contexts {
  eval $drive
  set_load $load [all_outputs]
  # Read the parasitics again, because OpenSTA keeps each net's reduced
  # parasitics with the load it first saw and a new load alone leaves them
  if {$flat} {
    read_output_parasitics
  } elseif {$side eq "netlist"} {
    read_spef $::env(SPEF)
  }
  set figures [measure_model_ports $inputs $outputs]
  puts [format "$label: %s, clock pin slew %.1f ps" $context [get_property [get_ports clk] slew_max_rise]]
  dict for {group member} $members {
    lassign $member clock kind ports
    set found 0
    foreach figure [dict get {input {setup hold} output {late early}} $kind] {
      set worst {}
      foreach port $ports {
        if {![dict exists $figures $port $clock $figure]} continue
        foreach value [dict values [dict get $figures $port $clock $figure]] {
          if {$worst eq "" || ($figure eq "early" ? $value < $worst : $value > $worst)} {
            set worst $value
          }
        }
      }
      if {$worst ne ""} {
        dict set results $context $group $figure $worst
        incr found
      }
    }
    if {!$found} {
      fail "group $group has no timed path in the $side ($context)"
    }
  }
}

# Keep the netlist's figures for the model's session
if {$side eq "netlist"} {
  set channel [open $::env(FIGURES) w]
  puts $channel $results
  close $channel
  puts "$label: wrote the netlist's figures to $::env(FIGURES)"
  exit
}

# Compare, a positive difference where the model is the more pessimistic
set channel [open $::env(FIGURES)]
set reference [read $channel]
close $channel
set tolerance $::env(TOLERANCE)
puts [format "%-14s  %-20s  %-6s  %9s  %9s  %7s" context group figure netlist model diff]
set largest 0.0
set worst_row ""
set missing {}
dict for {context groups_found} $reference {
  dict for {group figures} $groups_found {
    dict for {figure expected} $figures {
      if {![dict exists $results $context $group $figure]} {
        lappend missing "$group $figure ($context)"
        continue
      }
      set value [dict get $results $context $group $figure]
      set difference [expr {$figure eq "early" ? $expected - $value : $value - $expected}]
      puts [format "%-14s  %-20s  %-6s  %9.1f  %9.1f  %7.1f" $context $group $figure $expected $value $difference]
      if {abs($difference) >= abs($largest)} {
        set largest $difference
        set worst_row "$group $figure ($context)"
      }
    }
  }
}
dict for {context groups_found} $results {
  dict for {group figures} $groups_found {
    dict for {figure value} $figures {
      if {![dict exists $reference $context $group $figure]} {
        lappend missing "$group $figure ($context), in the model only"
      }
    }
  }
}
if {[llength $missing]} {
  fail "[llength $missing] figures are missing on one side, first: [lindex $missing 0]"
}
set summary [format "largest difference %.1f ps, %s" $largest $worst_row]
if {$tolerance eq "report"} {
  puts "$label: REPORT $summary, no tolerance applied"
} elseif {abs($largest) > $tolerance} {
  fail "$summary, beyond $tolerance ps"
} else {
  puts "$label: PASS $summary, within $tolerance ps"
}
