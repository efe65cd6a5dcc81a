# Flow settings

# Level and folders
set design $::env(DESIGN)
set out $::env(OUT)
set reports $out/reports
file mkdir $reports

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set flop_cell DFFHQNx1_ASAP7_75t_L
set scan_flop_cell SDFHx1_ASAP7_75t_L

# Cells kept out of mapping and repair. SLVT cells are read for the clock trees,
# which place them by name, and for the last setup repairs.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
set flavours {L SL}

# Synthesis
set synth_flavour L
set synth_corner SS
set abc_delay_ps 1176

# Floorplan of the top, on a grid of 0.432 um that M5 tracks and sites share
set strip_width 40.176
set channel_width 9.936
set tile_gap 4.32
set tile_grid_x 0.432

# Power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.35
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Placement
set place_density 0.65
set route_min_layer(rre_tile) M2
set route_max_layer(rre_tile) M5
set route_min_layer(rre_top) M2
set route_max_layer(rre_top) M7
set clock_min_layer M4

# Routing: global-route adjustments by layer, and the fill that closes every
# row, of each flavour, since a gap beside an SLVT cell takes SLVT fill
set route_adjustments(rre_tile) {M2 0.5 M3 0.35 M4 0.2 M5 0.15}
set route_adjustments(rre_top) {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.1 M7 0.1}
set fill_cells {}
foreach flavour $flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Clock tree of the tile, by level: root buffers beside the clock pin, the
# gates or stand-ins for them, one driver or more beside each, and leaves.
# The buffers are SLVT, and the gates keep LVT in a size set by their drivers.
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_root_loads 6
set clock_standin_buffer BUFx4_ASAP7_75t_SL
set clock_standin_loads 24
set clock_gate_pull 0.4
set clock_gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set clock_driver_leaves 8
set clock_leaf_buffer BUFx12_ASAP7_75t_SL
set clock_leaf_loads 24
set clock_leaf_span 30
set clock_balance_sizes {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
  BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
  BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set clock_balance_passes 2
set clock_balance_tolerance 8
set clock_delay_buffer BUFx2_ASAP7_75t_SL
set clock_port_lead 20
set clock_driver_slew 45

# Timing repair, with a setup margin for the error of the estimates, a hold
# margin for the flat timing of both levels, and more hold margin after global
# routing for the error of its estimate against extraction
set setup_margin 10
set hold_margin(cts) 5
set hold_margin(global_route) 10


# Scan chains: clock, input and output port
set scan_chains(rre_tile) {
  {clk scan_in[0] scan_out[0]}
  {clk scan_in[1] scan_out[1]}
}
set scan_chains(rre_top) {
  {clk scan_in[32] scan_out[32]}
  {hclk scan_in[33] scan_out[33]}
}
set scan_band 4.32

# Liberty of one flavour at one corner
proc liberty_files {flavour corner} {
  global lib_dir
  set files {}
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib*]
  }
  return $files
}

# Cell LEF of one flavour
proc cell_lef {flavour} {
  global platform
  return $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Liberty of the session's corners, each a corner of its own when there are several
proc read_libraries {{corners SS}} {
  global design

  # Hide the kit's warnings on timing groups of output pins, as the platform does
  suppress_message STA 1212
  set options {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    foreach flavour $::flavours {
      foreach lib [liberty_files $flavour $corner] {
        read_liberty {*}$options $lib
      }
    }
    if {$design eq "rre_top"} {
      read_liberty {*}$options $::env(TILE_OUT)/rre_tile_[string tolower $corner].lib
    }
  }
}

# Constraints, failing on any object they miss
proc read_constraints {sdc} {
  puts "constraints: $sdc"
  utl::teeStringBegin
  set failed [catch {source $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "$sdc stopped: $message"
  }
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $text]
  if {[llength $misses]} {
    utl::error FLW 2 "$sdc: [llength $misses] warnings while reading, first: [lindex $misses 0]"
  }
}

# Parasitics estimate from the platform
proc set_layer_parasitics {} {
  global platform m8_resistance m9_resistance
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}

# Port names matching a pattern, in bit order
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pins in order along one edge, spread over a span and kept off blocked intervals
# and off tracks that other pins of the edge hold
proc place_edge_pins {names side layer from to {blocked {}}} {
  global used_tracks
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$side in {north south}} {
    set tracks [$grid getGridX]
    set size {0.024 0.24}
  } else {
    set tracks [$grid getGridY]
    set size {0.24 0.024}
  }
  set edge [dict get [list north [$die yMax] south [$die yMin] west [$die xMin] east [$die xMax]] $side]
  set inset [dict get {north -0.12 south 0.12 west 0.12 east -0.12} $side]
  set edge [expr {$edge / double($dbu) + $inset}]
  set step [expr {($to - $from) / [llength $names]}]
  set previous -1
  set count 0
  foreach name $names {
    set target [expr {round(($from + ($count + 0.5) * $step) * $dbu)}]
    set index [expr {max([lsearch -sorted -integer -bisect $tracks $target], $previous + 1)}]
    while 1 {
      if {$index >= [llength $tracks]} {
        utl::error FLW 3 "no free $layer track left for $name on the $side edge"
      }
      set position [expr {[lindex $tracks $index] / double($dbu)}]
      set clear [expr {![info exists used_tracks($side,$layer,$index)]}]
      foreach interval $blocked {
        if {$position > [lindex $interval 0] && $position < [lindex $interval 1]} {
          set clear 0
        }
      }
      if {$clear} break
      incr index
    }
    if {$side in {north south}} {
      set location [list $position $edge]
    } else {
      set location [list $edge $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set used_tracks($side,$layer,$index) $name
    set previous $index
    incr count
  }
}

# Supply pins left open; before legal placement the grid check sees only fixed cells
proc check_supply {{stage placed}} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
      }
    }
  }
  if {$open} {
    utl::error FLW 4 "$open supply pins are not on a supply net"
  }
  foreach name {VDD VSS} {
    set options [expr {$stage eq "placed" ? "" : "-floorplanning"}]
    if {![llength [[[ord::get_db_block] findNet $name] getBTerms]]} {
      lappend options -dont_require_terminals
    }
    check_power_grid -net $name {*}$options
  }
  puts "supply: every supply pin connected"
}

# Endpoints without a constraint
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops
  set text [utl::teeStringEnd]
  if {[regexp {\S} $text]} {
    utl::error FLW 5 "check_setup is not clean"
  }
  puts "constraints: every endpoint constrained"
}

# Macros outside the die, off the grid or overlapping
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      utl::error FLW 6 "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      utl::error FLW 7 "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::error FLW 8 "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        utl::error FLW 9 "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# M5 strap pairs between two x positions, widened by the spacing of a pin
proc strap_intervals {from to} {
  global strap_width strap_spacing strap_pitch strap_offset
  set clearance 0.06
  set intervals {}
  set pair [expr {2 * $strap_width + $strap_spacing}]
  for {set x [expr {$from + $strap_offset - $strap_width / 2}]} {$x + $pair <= $to} {set x [expr {$x + $strap_pitch}]} {
    lappend intervals [list [expr {$x - $clearance}] [expr {$x + $pair + $clearance}]]
  }
  return $intervals
}

# Buffer the scan ports, which buffer_ports skips because the functional
# constraints hold them. Each buffer stands at its port, as buffer_ports puts
# its own.
proc buffer_scan_ports {} {
  global buffer_cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  foreach name [concat [ports {scan_in*}] [ports {scan_out*}]] {
    set port [$block findBTerm $name]
    set net [$port getNet]
    set inner [odb::dbNet_create $block [string map {[ _ ] {}} $name]_port]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $master [string map {[ _ ] {}} $name]_port_buffer]
    if {[$port getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax])}] \
      [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax])}]
    $buffer setPlacementStatus PLACED
  }
}

# Leave the scan enable free after the constraints hold it, so that hold repair
# also sees the shift paths
proc free_scan_ports {} {
  unset_case_analysis [get_ports scan_en]
}

# Repair setup on the routed estimate or the routed level with SLVT cells
# allowed, which repair swaps in on the failing paths only. The earlier stages
# repair with LVT alone, which leaves the swaps for the paths that still fail.
proc repair_setup {} {
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use [lsearch -all -inline -not -exact $::dont_use *_ASAP7_75t_SL]
  repair_timing -setup -setup_margin $::setup_margin -verbose
  set_dont_use $::dont_use
}

# Repair hold in the functional mode and then in the shift mode. The functional
# constraints hold the scan inputs at 0, so only the shift mode's constraints
# show the paths from them into the first flop of each chain.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -verbose
  read_constraints [string map {.func. .shift.} $::env(SDC)]
  unset_case_analysis [get_ports {scan_in* scan_out*}]
  set_propagated_clock [all_clocks]
  puts "repair: hold in the shift mode"
  repair_timing -hold -hold_margin $margin -verbose
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
  free_scan_ports
}

# Stage report: slack, clock arrival, cells and utilization
proc report_stage {stage} {
  global reports
  set block [ord::get_db_block]
  utl::teeFileBegin $reports/$stage.txt
  puts "worst setup slack (ps)"
  report_worst_slack -max -digits 1
  puts "total negative slack (ps)"
  report_tns -max -digits 1
  puts "worst hold slack (ps)"
  report_worst_slack -min -digits 1
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1

  # Summarize the clock at the registers, at the slowest corner with its late derate
  set arrivals {}
  set slews {}
  foreach pin [sta::all_registers -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "clock arrival at the registers (ps): least %.1f, mean %.1f, most %.1f; clock pin slew at most %.1f ps" \
    [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end] \
    [tcl::mathfunc::max {*}$slews]]

  # Count cells and their area, fill and decap aside
  set cells 0
  set taps 0
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
    } elseif {![$master isBlock]} {
      incr cells
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / ([$core dx] * [$core dy])}]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "cells %d, taps %d, area %.0f um2, utilization %.1f%%" \
    $cells $taps [expr {$area / double($dbu * $dbu)}] $utilization]
  utl::teeFileEnd
}
