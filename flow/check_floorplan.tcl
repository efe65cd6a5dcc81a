# Floorplan and scan check

source flow/common.tcl
source flow/scan.tcl
puts "check floorplan: $design in $::env(DB)"

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Non-buffer loads of a net and the output ports it reaches, through buffers and inverters
proc loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Edge of the die that a pin touches
proc pin_side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc pin_center {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [[$box getTechLayer] getName]]
}

# Instances by kind
set tiles {}
set cell_area 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set port [lindex [[[$inst findITerm {egr_data[0]}] getNet] getBTerms] 0]
    regexp {\[(\d+)\]} [$port getName] -> bit
    dict set tiles [expr {$bit / 32}] $inst
  } elseif {![$master isFiller] && [$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    lappend cells $inst
  }
}

# Utilization
set core_area [expr {[$core dx] * double([$core dy])}]
if {$design eq "rre_tile"} {
  set utilization [expr {$cell_area / $core_area}]
  set final [expr {1.12 * $utilization}]
  check utilization [expr {abs($final - 0.58) <= 0.02}] \
    [format "%.1f%% of the core, %.1f%% with the tree and hold repair, planned 58%%" \
      [expr {100 * $utilization}] [expr {100 * $final}]]
} else {
  set tile_area 0
  dict for {lane inst} $tiles {
    set tile_area [expr {$tile_area + [[$inst getBBox] getDX] * double([[$inst getBBox] getDY])}]
  }
  set utilization [expr {$cell_area / ($core_area - $tile_area)}]
  check utilization [expr {$utilization <= 0.58}] \
    [format "%.1f%% of the strip and channels, at most 58%%" [expr {100 * $utilization}]]
}

# Tiles: count, orientation, row order and channels
if {$design eq "rre_top"} {
  check tiles [expr {[dict size $tiles] == 16}] "[dict size $tiles] tiles"
  set previous ""
  set widest 0
  set ordered 1
  set upright 1
  foreach lane [lsort -integer [dict keys $tiles]] {
    set inst [dict get $tiles $lane]
    if {[$inst getOrient] ne "R0"} {
      set upright 0
    }
    set box [$inst getBBox]
    if {$previous ne ""} {
      set channel [expr {[$box xMin] - [$previous xMax]}]
      set widest [expr {max($widest, $channel)}]
      if {$channel <= 0 || [$box yMin] != [$previous yMin]} {
        set ordered 0
      }
    } else {
      check strip [expr {abs([um [$box xMin]] - 40) <= 5}] "tile 0 starts [um [$box xMin]] um from the west edge"
    }
    set previous $box
  }
  check orientation $upright "every tile R0"
  check row_order $ordered "lanes 0 to 15 from west to east in one row"
  check channels [expr {$widest <= 12 * $dbu}] "widest channel [um $widest] um, at most 12 um"
  set illegal [catch check_macros message]
  check macros [expr {!$illegal}] [expr {$illegal ? $message : "inside the die, on the grid, apart"}]
}

# Blockages over the tiles and channels, and no cell of the top over a tile.
# The margins north and south of the tiles are left to repair.
if {$design eq "rre_top"} {
  set columns 0
  set soft 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach {lane inst} $tiles {
      set tile [$inst getBBox]
      if {[$box xMin] <= [$tile xMin] && [$box xMax] >= [$tile xMax] &&
          [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax] && [$blockage isSoft]} {
        incr columns
      }
    }
    if {[$blockage isSoft]} {
      incr soft
    }
  }
  check tile_blockages [expr {$columns == 16}] "$columns of 16 tile columns kept from global placement"
  check channel_blockages [expr {$soft - $columns == 15}] \
    "[expr {$soft - $columns}] of 15 channels kept for repeaters in global placement"
  set over 0
  foreach inst $cells {
    set box [$inst getBBox]
    dict for {lane tile} $tiles {
      set tile_box [$tile getBBox]
      if {[$box xMin] < [$tile_box xMax] && [$box xMax] > [$tile_box xMin] &&
          [$box yMin] < [$tile_box yMax] && [$box yMax] > [$tile_box yMin]} {
        incr over
      }
    }
  }
  check keep_out [expr {$over == 0}] "$over cells of the top over a tile"
}

# Pins: side and layer
set plan(rre_tile) {
  north M5 {ing*_data* refill_out*}
  south M5 {egr_data* refill_in*}
  west M4 {*}
}
set plan(rre_top) {
  north M5 {ing*_data* refill_out* ing*_valid ing*_head* ing*_credit}
  south M5 {egr_data* refill_in* egr_valid egr_head* egr_credit}
  west M4 {*}
}
set misplaced {}
set east 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  lassign [pin_center $bterm] x y layer
  set side [pin_side $bterm]
  if {$side eq "east"} {
    incr east
  }
  foreach {planned_side planned_layer patterns} $plan($design) {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {$matched} break
  }
  if {$side ne $planned_side || $layer ne $planned_layer} {
    lappend misplaced "$name ($side $layer)"
  }
}
check pin_sides [expr {![llength $misplaced]}] \
  "[llength $misplaced] pins off their planned side or layer[expr {[llength $misplaced] ? ", first [lindex $misplaced 0]" : ""}]"
check east_edge [expr {$east == 0}] "$east pins on the east edge"

# Pins: positions
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
lassign [pin_center [$block findBTerm clk]] x y
check clock_pin [expr {abs($y - $middle) <= $dbu}] "clk at [um $y] um, mid-height [um $middle] um"
if {$design eq "rre_tile"} {
  set apart 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^refill_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
    set output [$block findBTerm "refill_out\[$bit\]"]
    if {[lindex [pin_center $bterm] 0] != [lindex [pin_center $output] 0]} {
      incr apart
    }
  }
  check refill_straight [expr {$apart == 0}] "$apart refill bits with input and output at different x"
  set far 0
  foreach pattern {rst_n stall write_valid* issue_*} {
    foreach name [ports $pattern] {
      lassign [pin_center [$block findBTerm $name]] x y
      if {abs($y - $middle) > 0.1 * [$die dy]} {
        incr far
      }
    }
  }
  check broadcast_pins [expr {$far == 0}] "$far broadcast inputs beyond 10% of the height from mid-height"
} else {
  set apart 0
  dict for {lane inst} $tiles {
    foreach {bus width} {ing0_data 32 ing1_data 32 ing2_data 32 ing3_data 32 egr_data 32 refill_in 36 refill_out 36} {
      for {set bit 0} {$bit < $width} {incr bit} {
        set port [$block findBTerm "$bus\[[expr {$lane * $width + $bit}]\]"]
        set pin [[[$inst getMaster] findMTerm "$bus\[$bit\]"] getBBox]
        set pin_x [expr {[lindex [$inst getLocation] 0] + ([$pin xMin] + [$pin xMax]) / 2}]
        if {[lindex [pin_center $port] 0] != $pin_x} {
          incr apart
        }
      }
    }
  }
  check lane_pins [expr {$apart == 0}] "$apart lane pins not straight over or under their tile pin"
  set strip_edge [[[dict get $tiles 0] getBBox] xMin]
  set outside 0
  foreach pattern {ing*_valid ing*_head* ing*_credit egr_valid egr_head* egr_credit} {
    foreach name [ports $pattern] {
      if {[lindex [pin_center [$block findBTerm $name]] 0] >= $strip_edge} {
        incr outside
      }
    }
  }
  check link_control_pins [expr {$outside == 0}] "$outside link control pins beyond the strip"
}

# Scan chains: from each input port through every flop to its output port
set on_chain {}
set chains_ok 1
foreach chain $scan_chains($design) {
  lassign $chain clock scan_in scan_out
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set problem ""
  while {$problem eq ""} {
    set next {}
    foreach load [loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {[string match scan_out* [$load getName]]} {
          lappend next $load
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      set problem "[llength $next] chain successors after $length flops"
      break
    }
    set load [lindex $next 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne $scan_out} {
        set problem "ends at [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    if {[dict exists $on_chain [$inst getName]]} {
      set problem "[$inst getName] is on two chains"
      break
    }
    if {[clock_port [$inst findITerm CLK]] ne $clock} {
      set problem "[$inst getName] is clocked by [clock_port [$inst findITerm CLK]]"
      break
    }
    dict set on_chain [$inst getName] $scan_in
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  check "chain $scan_in" [expr {$problem eq ""}] \
    [expr {$problem eq "" ? "$length flops on $clock to $scan_out" : $problem}]
}

set scan_flops 0
set off_chain 0
set enables 0
foreach load [loads [[$block findBTerm scan_en] getNet]] {
  if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "SE" &&
      [string match SDF* [[[$load getInst] getMaster] getName]]} {
    incr enables
  }
}
foreach inst $cells {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $on_chain [$inst getName]]} {
    incr off_chain
  }
}
check scan_flops [expr {$off_chain == 0 && $scan_flops > 0}] "$scan_flops scan flops, $off_chain on no chain"
check scan_enable [expr {$enables == $scan_flops}] "scan_en reaches $enables SE pins of $scan_flops scan flops"

# Tile chains through the top
if {$design eq "rre_top"} {
  set broken 0
  dict for {lane inst} $tiles {
    foreach chain {0 1} {
      set index [expr {2 * $lane + $chain}]
      set reached 0
      foreach load [loads [[$block findBTerm "scan_in\[$index\]"] getNet]] {
        if {![string match *dbBTerm* $load] && [$load getInst] eq $inst && [[$load getMTerm] getName] eq "scan_in\[$chain\]"} {
          incr reached
        }
      }
      foreach load [loads [[$inst findITerm "scan_out\[$chain\]"] getNet]] {
        if {[string match *dbBTerm* $load] && [$load getName] eq "scan_out\[$index\]"} {
          incr reached
        }
      }
      if {$reached != 2} {
        incr broken
      }
    }
  }
  check tile_chains [expr {$broken == 0}] "$broken of 32 tile chains not joined to their top ports"
}

# Routing layers of signals and supplies
set tech [ord::get_db_tech]
set planned_top [dict get {rre_tile M5 rre_top M7} $design]
set top_level [[$tech findLayer $planned_top] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  lassign [pin_center $bterm] x y layer
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend high [$bterm getName]
  }
}
check signal_layers [expr {![llength $high] && $route_max_layer($design) eq $planned_top}] \
  "flow routes $route_min_layer($design) to $route_max_layer($design), planned up to $planned_top, [llength $high] pins above"
set supply_layers {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && max([$box getDX], [$box getDY]) > 2 * $dbu} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
set planned_supply [dict get {rre_tile {M1 M2 M5} rre_top {M1 M2 M5 M8 M9}} $design]
check supply_layers [expr {$supply_layers eq $planned_supply}] "supply rails and straps on $supply_layers, planned $planned_supply"
if {$design eq "rre_tile"} {
  set exported {}
  foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M5"} {
            dict incr exported $net
          }
        }
      }
    }
  }
  check supply_pins [expr {[dict size $exported] == 2}] "M5 straps exported as pins: $exported"
}
if {$design eq "rre_top"} {
  set above {}
  set master [[dict get $tiles 0] getMaster]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getRoutingLevel] > 5} {
          lappend above [$mterm getName]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] eq "ROUTING" && [[$box getTechLayer] getRoutingLevel] > 5} {
      lappend above obstruction
    }
  }
  check tile_layers [expr {![llength $above]}] "tile abstract uses M1 to M5, [llength $above] shapes above"
}

puts "check floorplan: $failures failed"
if {$failures} {
  exit 1
}
