# Tile clock tree

source flow/common.tcl
set_thread_count $::env(THREADS)
puts "cts: $design"

read_db $out/4_place.odb
read_libraries {SS FF}
read_constraints $::env(SDC)
set_layer_parasitics
set_routing_layers -signal $route_min_layer($design)-$route_max_layer($design) \
  -clock $clock_min_layer-$route_max_layer($design)
set_dont_use $dont_use

# Buffer the ports, so that every one that switches has a cell of its own and
# hold repair can delay the inputs
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
buffer_scan_ports

# Estimate clock wires as M5, which has a third of the resistance that the platform assumes
set_wire_rc -clock -layer $clock_wire_layer

# Split loads {x y iterm} into compact groups of at most size loads and span um across
proc split_loads {loads size {span Inf}} {
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [expr {int(ceil([llength $loads] / double($size)))}]
  if {$count <= 1 && $width + $height > $span * $dbu && [llength $loads] > 1} {
    set count 2
  }
  if {$count <= 1} {
    return [list $loads]
  }

  # Cut across the longer side, in proportion to the groups on each side
  set ordered [lsort -integer -index [expr {$width > $height ? 0 : 1}] $loads]
  set cut [expr {round([llength $loads] * ($count / 2) / double($count))}]
  return [concat [split_loads [lrange $ordered 0 $cut-1] $size $span] \
    [split_loads [lrange $ordered $cut end] $size $span]]
}

proc load_of {iterm} {
  return [list {*}[[$iterm getInst] getLocation] $iterm]
}

# Move loads onto a new net, driven by a new buffer at a location or at their centre
proc drive {loads master name {location {}}} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
  }
  if {![llength $location]} {
    set location [centre $loads]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc centre {loads} {
  set count [llength $loads]
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / $count}]
  return [list $x $y]
}

# Mean clock arrival below a tree buffer, late at SS and early at FF
proc mean_arrivals {buffer} {
  set late 0.0
  set early 0.0
  set count 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clock_* [$inst getName]]} {
      lassign [mean_arrivals $inst] pin_late pin_early
    } else {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set pin_late [get_property $pin arrival_max_rise]
      set pin_early [get_property $pin arrival_min_rise]
    }
    set late [expr {$late + $pin_late}]
    set early [expr {$early + $pin_early}]
    incr count
  }
  return [list [expr {$late / $count}] [expr {$early / $count}]]
}

# Distance of a branch from its targets, the worse of the two corners
proc balance_error {buffer} {
  global targets
  lassign [mean_arrivals $buffer] late early
  lassign [dict get $targets $buffer] late_target early_target
  return [expr {max(abs($late - $late_target), abs($early - $early_target))}]
}

# Give each buffer the size that brings its branch nearest its targets with
# its edge within the slew limit. Every size is tried, because a larger driver
# loads the gate above it and can arrive later than a smaller one.
proc balance {buffers} {
  global clock_balance_sizes clock_driver_slew
  set moved 0
  foreach buffer $buffers {
    set name [$buffer getName]
    set best_master [[$buffer getMaster] getName]
    set best [balance_error $buffer]
    foreach master $clock_balance_sizes {
      if {$master eq $best_master} continue
      replace_cell $name $master
      set error [balance_error $buffer]
      if {$error < $best - 0.5 && [get_property [get_pins $name/Y] slew_max_rise] <= $clock_driver_slew} {
        set best $error
        set best_master $master
      }
    }
    if {$best_master ne [[$buffer getMaster] getName]} {
      replace_cell $name $best_master
    }
    if {$best_master ne [dict get $::masters $buffer]} {
      incr moved
      dict set ::masters $buffer $best_master
    }
  }
  return $moved
}

# Put a delay buffer ahead of each buffer whose branch stays early
proc delay_early {buffers round} {
  global clock_balance_tolerance clock_delay_buffer targets
  set delayed {}
  foreach buffer $buffers {
    lassign [mean_arrivals $buffer] late
    if {[lindex [dict get $targets $buffer] 0] - $late <= $clock_balance_tolerance} continue
    set input [$buffer findITerm A]
    set net [$input getNet]
    set name [regsub {_buffer$} [$buffer getName] {}]_delay_$round
    set delay [drive [list [load_of $input]] $clock_delay_buffer $name [$buffer getLocation]]
    [$delay findITerm A] connect $net
    lappend delayed $delay
  }
  return $delayed
}

set block [ord::get_db_block]
set port [$block findBTerm clk]
set clock_net [$port getNet]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set root_location [list [[$block getCoreArea] xMin] [$pin_box yMin]]

# Sort the clock pin's loads into gates and free flops
set gates {}
set free {}
foreach iterm [$clock_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend free [load_of $iterm]
  }
}
puts "cts: [llength $gates] clock gates, [llength $free] free flops on the clock pin"

# Hang the free flops on stand-ins, so that they sit at the depth of the gated ones
set sources $gates
set index 0
foreach group [split_loads $free $clock_standin_loads $clock_leaf_span] {
  lappend sources [drive $group $clock_standin_buffer clock_free_$index]
  incr index
}

# Build a branch under each gate and stand-in. The gate or stand-in moves part
# of the way from its registers towards the pin, which shortens the root nets,
# and its drivers stand beside it.
set root_loads {}
set drivers {}
set leaves {}
set index 0
foreach source $sources {
  set gated [string match ICG* [[$source getMaster] getName]]
  set net [[$source findITerm [expr {$gated ? "GCLK" : "Y"}]] getNet]
  set input [$source findITerm [expr {$gated ? "CLK" : "A"}]]
  set name [expr {$gated ? "clock_gate_$index" : [$net getName]}]
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend flops [load_of $iterm]
    }
  }
  lassign [centre $flops] x y
  $source setLocation [expr {round($x + $clock_gate_pull * ([lindex $root_location 0] - $x))}] \
    [expr {round($y + $clock_gate_pull * ([lindex $root_location 1] - $y))}]
  set leaf_pins {}
  set leaf_index 0
  foreach group [split_loads $flops $clock_leaf_loads $clock_leaf_span] {
    set leaf [drive $group $clock_leaf_buffer ${name}_leaf_$leaf_index]
    lappend leaves $leaf
    lappend leaf_pins [load_of [$leaf findITerm A]]
    incr leaf_index
  }
  set driver_index 0
  foreach group [split_loads $leaf_pins $clock_driver_leaves] {
    set driver [drive $group [lindex $clock_balance_sizes 0] ${name}_driver_$driver_index [$source getLocation]]
    [$driver findITerm A] connect $net
    lappend drivers $driver
    incr driver_index
  }

  # Size the gate by its drivers, so that the gates of large groups are not late
  if {$gated} {
    replace_cell [$source getName] [lindex $clock_gate_sizes [expr {min($driver_index, [llength $clock_gate_sizes]) - 1}]]
  }
  lappend root_loads [load_of $input]
  incr index
}

# Drive the gates and stand-ins from root buffers beside the pin
set index 0
foreach group [split_loads $root_loads $clock_root_loads] {
  set root [drive $group $clock_root_buffer clock_root_$index $root_location]
  [$root findITerm A] connect $clock_net
  incr index
}
puts "cts: $index root buffers, [llength $drivers] drivers, [llength $leaves] leaves"
global_connect
detailed_placement

# Time against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
free_scan_ports
estimate_parasitics -placement

# Balance the branches at SS and FF together, since wire delay does not scale
# with the corner as the buffers do. The gated branches aim at the latest
# driver at each corner. The free flops capture the ingress, refill and command
# inputs, whose budgets count from the mean arrival, so they aim earlier by the
# port lead, which leaves their hold a margin.
set late_target 0
set early_target 0
foreach driver $drivers {
  lassign [mean_arrivals $driver] late early
  set late_target [expr {max($late_target, $late)}]
  set early_target [expr {max($early_target, $early)}]
}
set early_lead [expr {$clock_port_lead * $early_target / $late_target}]
set targets {}
foreach buffer [concat $drivers $leaves] {
  if {[string match clock_free_* [$buffer getName]]} {
    dict set targets $buffer [list [expr {$late_target - $clock_port_lead}] [expr {$early_target - $early_lead}]]
  } else {
    dict set targets $buffer [list $late_target $early_target]
  }
}
puts [format "cts: targets %.1f ps at SS and %.1f ps at FF" $late_target $early_target]

# Delay the free branches that stay early by a buffer ahead of their stand-in
set standins [lrange $sources [llength $gates] end]
foreach standin $standins {
  dict set targets $standin [list [expr {$late_target - $clock_port_lead}] [expr {$early_target - $early_lead}]]
}
for {set round 0} {$round < 3} {incr round} {
  set delayed 0
  foreach standin $standins {
    lassign [mean_arrivals $standin] late
    if {[lindex [dict get $targets $standin] 0] - $late <= $clock_balance_tolerance} continue
    set input [$standin findITerm A]
    set root_net [$input getNet]
    set name [regsub {_buffer$} [$standin getName] {}]_delay_$round
    set delay [drive [list [load_of $input]] $clock_delay_buffer $name [$standin getLocation]]
    [$delay findITerm A] connect $root_net
    incr delayed
  }
  estimate_parasitics -placement
  puts "cts: stand-in delay round $round, $delayed free branches delayed"
  if {!$delayed} break
}

# Size drivers and then leaves, legalizing between passes
set masters {}
foreach buffer [concat $drivers $leaves] {
  dict set masters $buffer [[$buffer getMaster] getName]
}
for {set pass 0} {$pass < $clock_balance_passes} {incr pass} {
  set moved [balance $drivers]
  incr moved [balance $leaves]
  detailed_placement
  estimate_parasitics -placement
  set errors [lmap buffer $leaves {balance_error $buffer}]
  puts [format "cts: balance pass %d, %d steps, leaf error at most %.1f ps" $pass $moved \
    [tcl::mathfunc::max {*}$errors]]
  if {!$moved} break
}

# Delay the drivers of small groups, which no size slows enough, and size again
for {set round 0} {$round < 3} {incr round} {
  set delayed [delay_early $drivers $round]
  detailed_placement
  estimate_parasitics -placement
  puts "cts: delay round $round, [llength $delayed] drivers delayed"
  if {![llength $delayed]} break
}
balance $drivers
balance $leaves
detailed_placement
estimate_parasitics -placement
set errors [lmap buffer $leaves {balance_error $buffer}]
puts [format "cts: final balance, leaf error at most %.1f ps" [tcl::mathfunc::max {*}$errors]]
detailed_placement
estimate_parasitics -placement
report_stage 5_1_tree
write_db $out/5_1_tree.odb

# Repair slew, capacitance and fanout, the scan enable included, then setup
# at SS and hold at FF with the shift paths included
repair_design
repair_timing -setup -verbose
repair_hold $hold_margin(cts)
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the stage
estimate_parasitics -placement
report_stage 5_cts
write_db $out/5_cts.odb
write_sdc $out/5_cts.sdc
puts "cts: wrote $out/5_cts.odb"
