# Port timing for the top's model

# Table indices: transitions on the clock and data pins (ps), output loads (fF)
set model_slews {5 20 50 100 200}
set model_loads {1 5 15 40 100}

# Source constraints without their drivers, case analysis, port delays, delay
# bounds and uncertainty, and keep their cell derates. Every port is then timed
# from its clock's own edge and by the period alone. The reader is the command
# that sources the file.
proc read_bare_constraints {sdc reader} {
  set commands {set_driving_cell set_case_analysis set_input_delay set_output_delay
    set_max_delay set_clock_uncertainty}
  foreach command $commands {
    rename $command saved_$command
    proc $command {args} {}
  }
  set ::model_derates {early 1.0 late 1.0}
  rename set_timing_derate saved_set_timing_derate
  proc set_timing_derate {args} {
    if {"-cell_delay" in $args && ("-early" in $args || "-late" in $args)} {
      dict set ::model_derates [expr {"-early" in $args ? "early" : "late"}] [lindex $args end]
    }
    saved_set_timing_derate {*}$args
  }
  set failed [catch {{*}$reader $sdc} message]
  foreach command [concat $commands set_timing_derate] {
    rename $command {}
    rename saved_$command $command
  }
  if {$failed} {
    error $message
  }
}

# Source constraints in sta, raising an error on a warning
proc source_checked {sdc} {
  sta::redirect_string_begin
  set failed [catch {source $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "$sdc stopped: $message"
  }
  set warnings [regexp -all -inline -line {^.*Warning.*$} $text]
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# Time each port from its clocks alone: a delay of 0 on each clock, and a
# false path between the clocks. Ports are dicts of name and clock names.
proc constrain_model_ports {inputs outputs} {
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if {[sta::get_name $from] ne [sta::get_name $to]} {
        set_false_path -from $from -to $to
      }
    }
  }
  foreach {kind ports} [list input $inputs output $outputs] {
    set by_clock {}
    dict for {name clocks} $ports {
      foreach clock $clocks {
        dict lappend by_clock $clock $name
      }
    }
    dict for {clock names} $by_clock {
      set_${kind}_delay 0 -clock [get_clocks $clock] -add_delay [model_ports $names]
    }
  }
}

# Port objects by name, brackets taken literally
proc model_ports {names} {
  if {![info exists ::model_port_table]} {
    foreach port [get_ports *] {
      set ::model_port_table([get_full_name $port]) $port
    }
  }
  set found {}
  foreach name $names {
    if {![info exists ::model_port_table($name)]} {
      error "no port $name"
    }
    lappend found $::model_port_table($name)
  }
  return $found
}

# Slack of one side and edge at a port against one clock, or nothing where no
# path is timed. A port of one clock takes its slack from the graph, a port of
# several from a path search that the clock ends or starts. The graph gives a
# slack of exactly 0 to a port without a timed path, so that value is searched
# for as well.
proc model_slack {port clock clocks kind side edge} {
  set slack 0.0
  if {[llength $clocks] == 1} {
    set slack [get_property $port slack_${side}_$edge]
  }
  if {$slack == 0.0} {
    if {$kind eq "input"} {
      set path [find_timing_paths -path_delay $side -${edge}_from $port -to [get_clocks $clock]]
    } else {
      set path [find_timing_paths -path_delay $side -from [get_clocks $clock] -${edge}_to $port]
    }
    if {![llength $path]} {
      return {}
    }
    set slack [get_property [lindex $path 0] slack]
  }
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return {}
  }
  return $slack
}

# Figures of every port in the current context, keyed by port, clock, figure
# and edge: the setup and hold margins of an input after its clock's edge, and
# the late and early clock-to-output times of an output with their transitions
proc measure_model_ports {inputs outputs} {
  set figures {}
  dict for {name clocks} $inputs {
    set port [model_ports $name]
    foreach clock $clocks {
      set period [get_property [get_clocks $clock] period]
      foreach edge {rise fall} {
        set slack [model_slack $port $clock $clocks input max $edge]
        if {$slack ne ""} {
          dict set figures $name $clock setup $edge [expr {$period - $slack}]
        }
        set slack [model_slack $port $clock $clocks input min $edge]
        if {$slack ne ""} {
          dict set figures $name $clock hold $edge [expr {-$slack}]
        }
      }
    }
  }
  dict for {name clocks} $outputs {
    set port [model_ports $name]
    foreach clock $clocks {
      set period [get_property [get_clocks $clock] period]
      foreach edge {rise fall} {
        set slack [model_slack $port $clock $clocks output max $edge]
        if {$slack ne ""} {
          dict set figures $name $clock late $edge [expr {$period - $slack}]
          dict set figures $name $clock late_slew $edge [get_property $port slew_max_$edge]
        }
        set slack [model_slack $port $clock $clocks output min $edge]
        if {$slack ne ""} {
          dict set figures $name $clock early $edge $slack
          dict set figures $name $clock early_slew $edge [get_property $port slew_min_$edge]
        }
      }
    }
  }
  return $figures
}
