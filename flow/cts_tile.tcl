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

# Buffer and delay the scan inputs, which buffer_ports skips under case analysis.
# The functional constraints hold them, so hold repair never sees the shift path
# into the first flop of a chain, which can be clocked after the mean arrival
# that the input's budget counts from.
set block [ord::get_db_block]
foreach name [ports {scan_in*}] {
  set port [$block findBTerm $name]
  set net [$port getNet]
  set loads [$net getITerms]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  for {set stage 0} {$stage < $scan_in_delay} {incr stage} {
    set base [string map {[ _ ] {}} $name]_delay_$stage
    set next [odb::dbNet_create $block $base]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $next
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] ${base}_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation [expr {max([$pin_box xMin], [[$block getCoreArea] xMin])}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set net $next
  }
}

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

# Mean clock arrival over the registers below a tree buffer
proc mean_arrival {buffer} {
  set times {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clock_* [$inst getName]]} {
      lappend times [mean_arrival $inst]
    } else {
      lappend times [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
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

# Balance the branches. Each round slows by one size the drivers, and then the
# leaves, whose registers see the clock earlier than their target, and takes
# back a step that overshoots or that slows the driver's edge too much. The
# gated branches aim at the latest of them. The free flops capture the ingress,
# refill and command inputs, whose budgets count from the mean arrival, so they
# aim earlier by the port lead, which leaves their hold a margin.
set latest [tcl::mathfunc::max {*}[lmap buffer $drivers {mean_arrival $buffer}]]
foreach buffers [list $drivers $leaves] {
  set targets {}
  foreach buffer $buffers {
    set lead [expr {[string match clock_free_* [$buffer getName]] ? $clock_port_lead : 0}]
    dict set targets $buffer [expr {$latest - $lead}]
  }
  set frozen {}
  for {set round 0} {$round < [llength $clock_balance_sizes]} {incr round} {
    set stepped {}
    foreach buffer $buffers {
      if {$buffer in $frozen} continue
      set size [lsearch $clock_balance_sizes [[$buffer getMaster] getName]]
      if {[dict get $targets $buffer] - [mean_arrival $buffer] > $clock_balance_tolerance && $size >= 0 &&
          $size < [llength $clock_balance_sizes] - 1} {
        replace_cell [$buffer getName] [lindex $clock_balance_sizes $size+1]
        lappend stepped [list $buffer [lindex $clock_balance_sizes $size]]
      } else {
        lappend frozen $buffer
      }
    }
    estimate_parasitics -placement
    set taken_back 0
    foreach step $stepped {
      lassign $step buffer previous
      set edge [get_property [get_pins [$buffer getName]/Y] slew_max_rise]
      if {[mean_arrival $buffer] > [dict get $targets $buffer] || $edge > $clock_driver_slew} {
        replace_cell [$buffer getName] $previous
        lappend frozen $buffer
        incr taken_back
      }
    }
    puts "cts: balance round $round, [llength $stepped] slowed, $taken_back taken back"
    if {![llength $stepped]} break
  }
}

# Delay the free branches that are still early by a buffer ahead of their stand-in
set smallest [lindex $clock_balance_sizes end]
set standins [lrange $sources [llength $gates] end]
for {set round 0} {$round < 3} {incr round} {
  set delayed 0
  foreach standin $standins {
    if {$latest - $clock_port_lead - [mean_arrival $standin] <= $clock_balance_tolerance} continue
    set input [$standin findITerm A]
    set root_net [$input getNet]
    set name [regsub {_buffer$} [$standin getName] {}]_delay_$round
    set delay [drive [list [load_of $input]] $smallest $name [$standin getLocation]]
    [$delay findITerm A] connect $root_net
    incr delayed
  }
  estimate_parasitics -placement
  puts "cts: delay round $round, $delayed free branches delayed"
  if {!$delayed} break
}
detailed_placement
estimate_parasitics -placement
report_stage 5_1_tree
write_db $out/5_1_tree.odb

# Repair slew, capacitance and fanout, the scan enable included, then setup
# at SS and hold at FF with the shift paths included
repair_design
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin(cts) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the stage
estimate_parasitics -placement
report_stage 5_cts
write_db $out/5_cts.odb
write_sdc $out/5_cts.sdc
puts "cts: wrote $out/5_cts.odb"
