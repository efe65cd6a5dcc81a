# Top clock tree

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

# Estimate clock wires as M6, not at the platform's 51 ohm/um. Global routing
# later gives the trunk and legs double width and spacing on M6 and M7, which
# speeds every leg of a level alike, so the balance set here holds.
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move loads onto a new clock net and its buffer
proc drive {iterms master name location} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[lmap value $location {expr {round($value)}}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc extent {values} {
  return [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc mean_arrival {iterms} {
  return [mean [lmap iterm $iterms {arrival $iterm}]]
}

proc centre {insts} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  return [list [mean $xs] [mean $ys]]
}

# Order the tiles from west to east
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set tiles [lmap pair [lsort -integer -index 0 $tiles] {lindex $pair 1}]
if {[llength $tiles] != 16} {
  utl::error FLW 50 "found [llength $tiles] tiles, not 16"
}

# Find the gap west of each tile, for tile 0 the east edge of the strip
set channel_width [expr {[[[lindex $tiles 1] getBBox] xMin] - [[[lindex $tiles 0] getBBox] xMax]}]
set gaps [lmap tile $tiles {expr {[[$tile getBBox] xMin] - $channel_width / 2}}]

# Place the tree 6 um above the clock pin, clear of the bus repeaters that
# stand at the height of the bus pins
set pin_box [[lindex [[[[lindex $tiles 0] findITerm clk] getMTerm] getMPins] 0] getBBox]
set tree_y [expr {[lindex [[lindex $tiles 0] getLocation] 1] + [$pin_box yMax] + round(6.0 * $dbu)}]

# Build the tree over tiles first to last and return its input. A group's
# driver stands in the gap at its middle, so both halves get equal wire down
# to the pairs. A pair's driver stands beside its east tile, and its leaves
# are sized later for the longer wire to the west one. The tree is SLVT, which
# takes about a fifth off the insertion delay to the far tile.
set tree_buffer BUFx12f_ASAP7_75t_SL
set repeater_span 160
proc branch {first last} {
  global tiles gaps tree_y tree_buffer
  set middle [expr {($first + $last + 1) / 2}]
  set name clock_tiles_${first}_$last
  set inputs {}
  if {$last == $first + 1} {
    foreach index [list $first $last] {
      set tile [lindex $tiles $index]
      set location [list [lindex $gaps $index] $tree_y]
      set leaf [drive [list [$tile findITerm clk]] $tree_buffer clock_tile_$index $location]
      lappend inputs [$leaf findITerm A]
    }
  } else {
    foreach {from to} [list $first [expr {$middle - 1}] $middle $last] {
      lappend inputs [repeat [branch $from $to] [lindex $gaps $middle] ${name}_$from]
    }
  }
  return [[drive $inputs $tree_buffer $name [list [lindex $gaps $middle] $tree_y]] findITerm A]
}

# Drive an input through repeaters in the gaps from x, and return the first input
proc repeat {input x name} {
  global dbu repeater_span tree_buffer tree_y
  set target [lindex [[$input getInst] getLocation] 0]
  set count [expr {int(ceil(abs($target - $x) / double($repeater_span * $dbu))) - 1}]
  for {set index $count} {$index > 0} {incr index -1} {
    set position [expr {$x + ($target - $x) * $index / double($count + 1)}]
    set location [list [nearest_gap $position] $tree_y]
    set repeater [drive [list $input] $tree_buffer ${name}_repeater_$index $location]
    set input [$repeater findITerm A]
  }
  return $input
}

proc nearest_gap {x} {
  global gaps
  set best [lindex $gaps 0]
  foreach gap $gaps {
    if {abs($gap - $x) < abs($best - $x)} {
      set best $gap
    }
  }
  return $best
}

# Collect the strip's clock loads
set port [$block findBTerm clk]
set clock_net [$port getNet]
set strip_loads {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend strip_loads $iterm
  }
}

# Build the tree and the trunk from the clock pin
set start_x [[$block getCoreArea] xMin]
set root_input [repeat [branch 0 [expr {[llength $tiles] - 1}]] $start_x clock_trunk]
set trunk [drive [list $root_input] $tree_buffer clock_trunk [list $start_x $tree_y]]
[$trunk findITerm A] connect $clock_net
$clock_net setSigType CLOCK
set leaves [lmap tile $tiles {[[[$tile findITerm clk] getNet] getFirstOutput] getInst}]

# Find the stall register that drives the bus, for the report
set stall_pins [lmap tile $tiles {get_pins [pin_name [$tile findITerm stall]]}]
set sources [get_fanin -to $stall_pins -startpoints_only -flat]
if {[llength $sources] != 1} {
  utl::error FLW 51 "the tiles' stall pins have [llength $sources] startpoints, not one register"
}
set stall_clock [sta::sta_to_db_pin [lindex $sources 0]]
if {$stall_clock ni $strip_loads} {
  utl::error FLW 52 "[pin_name $stall_clock] is not on the clock pin's net"
}

# Put the write commands on an early tap, since they reach clock-gate enables in
# every tile, whose clock arrives a buffer level before the tile's registers.
# The stall register stays on the strip's own branch, because its path to the
# far tile keeps a wide margin without the lead.
set early {}
foreach bit {0 1 2 3} {
  set pins [lmap tile $tiles {get_pins [pin_name [$tile findITerm "write_valid\[$bit\]"]]}]
  foreach source [get_fanin -to $pins -startpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $source]
    if {$iterm ni $strip_loads} {
      utl::error FLW 55 "[pin_name $iterm] is not on the clock pin's net"
    }
    lappend early [list [pin_name $iterm] $iterm]
  }
}

# Sort the registers by pin name, not by handle. A handle spells the object's
# heap address, which moves from run to run, and the order here becomes the
# order of the loads on the early tap's net in the database.
set early [lmap pair [lsort -unique -dictionary -index 0 $early] {lindex $pair 1}]

# Split the gates from the free registers
set gates {}
set free {}
foreach iterm $strip_loads {
  if {$iterm in $early} continue
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $iterm
  } else {
    lappend free $iterm
  }
}
puts "cts: [llength $early] registers on an early tap, [llength $gates] gates, [llength $free] free registers"

# Tap the strip off the input of tile 0's leaf, the deepest point of the tree
# near it, so that most of the clock path to the tiles is common to the strip.
# Each strip branch starts at a head buffer of its own.
set head_buffer BUFx6f_ASAP7_75t_L
set strip [drive {} $tree_buffer clock_strip [list [lindex $gaps 0] $tree_y]]
[$strip findITerm A] connect [[[lindex $leaves 0] findITerm A] getNet]
set heads [list [drive $free $head_buffer clock_strip_free [centre [lmap iterm $free {$iterm getInst}]]]]
set index 0
foreach gate $gates {
  lappend heads [drive [list $gate] $head_buffer clock_strip_gate_$index [[$gate getInst] getLocation]]
  incr index
}
lappend heads [drive $early $head_buffer clock_strip_early [centre [lmap iterm $early {$iterm getInst}]]]
foreach head $heads {
  [$head findITerm A] connect [[$strip findITerm Y] getNet]
}

# Build the strip's trees and the hclk tree. Leave out dummy loads, because
# the delay chain below balances the branches.
set gate_nets [lmap iterm $gates {[[[$iterm getInst] findITerm GCLK] getNet] getName}]
clock_tree_synthesis -clk_nets [list clock_strip_free {*}$gate_nets hclk] -buf_list BUFx12_ASAP7_75t_L \
  -apply_ndr none -dont_use_dummy_load

# Legalize before balancing
global_connect
detailed_placement

# Unset the derates while balancing, since the skew is defined without them
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

# Size each leaf to bring its pin to the latest one. All leaves are timed at
# each size together, since a leaf's input hardly loads the net above it.
set leaf_sizes {BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f}
set leaf_slew 60
foreach size $leaf_sizes {
  foreach leaf $leaves {
    replace_cell [$leaf getName] ${size}_ASAP7_75t_SL
  }
  estimate_parasitics -placement
  foreach leaf $leaves tile $tiles {
    set pin [get_pins [pin_name [$tile findITerm clk]]]
    dict set timing $leaf $size [list [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
}
set fastest [lindex $leaf_sizes 0]
set latest [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex [dict get $timing $leaf $fastest] 0}]]
foreach leaf $leaves {
  set best $fastest
  set error Inf
  foreach size $leaf_sizes {
    lassign [dict get $timing $leaf $size] time edge
    if {$edge <= $leaf_slew && abs($time - $latest) < $error} {
      set best $size
      set error [expr {abs($time - $latest)}]
    }
  }
  replace_cell [$leaf getName] ${best}_ASAP7_75t_SL
}
estimate_parasitics -placement
set pin_times [lmap tile $tiles {arrival [$tile findITerm clk]}]
puts "cts: tile clock pins [extent $pin_times] ps"

# Find the registers below a net, through buffers and gates
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend found {*}[sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend found {*}[sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Read the tiles' own insertion delay from their view
# report_clock_latency shows it only while a tile holds the latest register,
# and a strip register can be later before the strip is aimed.
set channel [open $::env(TILE_OUT)/rre_tile_ss.lib]
set text [read $channel]
close $channel
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\)} $text -> internal]} {
  utl::error FLW 53 "no max_clock_tree_path rise of the tile's clk in its SS view"
}
set target [expr {[mean $pin_times] + $internal}]
puts [format "cts: tile registers at %.1f ps, %.1f ps inside the tile" $target $internal]

# Aim the strip at the tiles' registers and the write commands ahead of them.
# The lead covers the write commands' setup into the far tiles' gates and stays
# inside the port skew allowance of their registers.
set early_lead 40
set aims [concat [lrepeat [expr {[llength $heads] - 1}] $target] [expr {$target - $early_lead}]]
set branches {}
set needs {}
foreach head $heads aim $aims {
  set input [$head findITerm A]
  set registers [sinks [[$head findITerm Y] getNet]]
  lappend branches [list $head $aim $registers]
  lappend needs [list $input [expr {$aim - [mean_arrival $registers] + [arrival $input]}]]
}

# Delay the branches along a chain of small buffers amid the heads. A branch
# stays on the current net once it is within half a step of its aim, and the
# others move on to the output of a new buffer.
set chain_buffer BUFx4_ASAP7_75t_L
set chain_location [centre $heads]
set net [[$strip findITerm Y] getNet]
set waiting $needs
set step 0
set stage 0
while 1 {
  set later {}
  foreach need $waiting {
    lassign $need input time
    if {$time - [arrival $input] > $step / 2} {
      lappend later $need
    }
  }
  if {![llength $later]} break
  set before [arrival [lindex $later 0 0]]
  set delay [drive [lmap need $later {lindex $need 0}] $chain_buffer clock_strip_delay_$stage $chain_location]
  [$delay findITerm A] connect $net
  set net [[$delay findITerm Y] getNet]
  estimate_parasitics -placement
  set step [expr {[arrival [lindex $later 0 0]] - $before}]
  if {$step <= 0} {
    utl::error FLW 54 "delay buffer $stage on the strip branch adds no delay"
  }
  set waiting $later
  incr stage
}
puts "cts: $stage delay buffers on the strip branch"

# Trim each branch by the size of its head
set head_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f}
set head_slew 60
foreach branch $branches {
  lassign $branch head aim registers
  set best $head_buffer
  set error Inf
  foreach size $head_sizes {
    replace_cell [$head getName] ${size}_ASAP7_75t_L
    estimate_parasitics -placement
    set miss [expr {abs([mean_arrival $registers] - $aim)}]
    if {[get_property [get_pins [$head getName]/Y] slew_max_rise] <= $head_slew && $miss < $error} {
      set best ${size}_ASAP7_75t_L
      set error $miss
    }
  }
  replace_cell [$head getName] $best
}

# Legalize and check the balance again
global_connect
detailed_placement
estimate_parasitics -placement
set pin_times [lmap tile $tiles {arrival [$tile findITerm clk]}]
puts "cts: legalized, tile clock pins [extent $pin_times] ps"
foreach branch $branches {
  lassign $branch head aim registers
  puts [format "cts: legalized, %s aimed at %.1f ps, %d registers at %.1f ps" [$head getName] $aim \
    [llength $registers] [mean_arrival $registers]]
}

# Time against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
free_scan_ports
estimate_parasitics -placement

# Repair setup at SS, and hold at FF in both modes
repair_design
repair_timing -setup -verbose
repair_hold $hold_margin(cts)

# Legalize, letting hold buffers that repair put over a tile move out to a channel
detailed_placement -max_displacement {1000 100}
optimize_mirroring
check_placement -verbose

# Report the stage
estimate_parasitics -placement
report_stage 5_cts
write_db $out/5_cts.odb
write_sdc $out/5_cts.sdc

# Report the clock at SS without derates
unset_timing_derate
utl::teeFileBegin $reports/5_cts_clock.txt
puts "clock arrival at SS without derates (ps)"
foreach tile $tiles {
  puts [format "  %-26s %7.1f" [pin_name [$tile findITerm clk]] [arrival [$tile findITerm clk]]]
}
set pin_times [lmap tile $tiles {arrival [$tile findITerm clk]}]
set earliest [tcl::mathfunc::min {*}$pin_times]
set latest [tcl::mathfunc::max {*}$pin_times]
puts [format "tile clock pins %.1f to %.1f, spread %.1f, tile registers at most %.1f" $earliest $latest \
  [expr {$latest - $earliest}] [expr {$latest + $internal}]]

# Summarize the strip registers
set strip_registers [concat {*}[lmap head [lrange $heads 0 end-1] {sinks [[$head findITerm Y] getNet]}]]
set hclk_registers [sinks [$block findNet hclk]]
foreach {label registers} [list "clk strip registers" $strip_registers "hclk registers" $hclk_registers] {
  set times [lmap iterm $registers {arrival $iterm}]
  puts [format "%s: %d, least %.1f, mean %.1f, most %.1f" $label [llength $times] \
    [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}
puts [format "stall register %s at %.1f" [pin_name $stall_clock] [arrival $stall_clock]]
set early_times [lmap iterm $early {arrival $iterm}]
puts [format "write commands %s, %.1f ahead of the strip's mean" [extent $early_times] \
  [expr {[mean_arrival $strip_registers] - [mean $early_times]}]]

# Count the clock buffers and find the slowest clock edge
set buffers 0
set slowest 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set pin [get_pins [pin_name $iterm]]
    set slowest [expr {max($slowest, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
}
puts [format "clock buffers %d, slowest clock edge %.1f" $buffers $slowest]
utl::teeFileEnd
puts "cts: wrote $out/5_cts.odb"
