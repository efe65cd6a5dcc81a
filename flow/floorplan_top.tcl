# Top floorplan

source flow/common.tcl
source flow/scan.tcl
set_thread_count $::env(THREADS)
puts "floorplan: $design"

# Read the netlist and the tile abstract
read_lef $tech_lef
foreach flavour $flavours {
  read_lef [cell_lef $flavour]
}
read_lef $::env(TILE_OUT)/rre_tile.lef
read_libraries
read_verilog $out/1_synth.v
link_design $design
read_constraints $::env(SDC)

# Size the die from the tile: the strip, 16 tiles with channels between them and a margin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster rre_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set tile_pitch [expr {$tile_width + $channel_width}]
set die_width [expr {$strip_width + 16 * $tile_width + 15 * $channel_width + $tile_gap}]
set die_height [expr {$tile_height + 2 * $tile_gap}]
set core_margin_x 0.432
set core_margin_y 1.08
set core [list $core_margin_x $core_margin_y \
  [expr {$die_width - $tile_gap}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um" $die_width $die_height $tile_width $tile_height]

# Place tile k at lane k from west to east, found by the egress bits it drives
set tiles {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} continue
  set port [lindex [[[$inst findITerm {egr_data[0]}] getNet] getBTerms] 0]
  regexp {\[(\d+)\]} [$port getName] -> bit
  set lane [expr {$bit / 32}]
  set step [expr {round($tile_grid_x * $dbu)}]
  set x [expr {round(($strip_width + $lane * $tile_pitch) * $dbu / $step) * $step}]
  $inst setOrient R0
  $inst setLocation $x [expr {round($tile_gap * $dbu)}]
  $inst setPlacementStatus FIRM
  dict set tiles $lane $inst
  puts "floorplan: lane $lane [$inst getName] at [expr {$x / double($dbu)}] um"
}
if {[dict size $tiles] != 16} {
  utl::error FLW 10 "found [dict size $tiles] tiles, not 16"
}

# Keep global placement off the tiles and the margins north and south of
# them, which are left to the buffers of the ports above and below
dict for {lane inst} $tiles {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] 0 [$box xMax] [expr {round($die_height * $dbu)}]]
  $blockage setSoft
}

# Keep the top's own logic out of the channels in global placement, leaving them to
# repeaters and clock buffers
set lanes [lsort -integer [dict keys $tiles]]
foreach lane [lrange $lanes 0 end-1] {
  set west [[dict get $tiles $lane] getBBox]
  set east [[dict get $tiles [expr {$lane + 1}]] getBBox]
  set channel [odb::dbBlockage_create $block [$west xMax] 0 [$east xMin] [expr {round($die_height * $dbu)}]]
  $channel setSoft
}

# Place each tile's north and south pins straight over or under the tile pin
proc place_over_tile {port inst tile_pin} {
  set box [lindex [[lindex [[[$inst getMaster] findMTerm $tile_pin] getMPins] 0] getGeometry] 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([lindex [$inst getLocation] 0] + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] == 0} {
    set y [expr {[$die yMin] / double($dbu) + 0.12}]
  } else {
    set y [expr {[$die yMax] / double($dbu) - 0.12}]
  }
  place_pin -pin_name $port -layer M5 -location [list $x $y] -pin_size {0.024 0.24}
}
dict for {lane inst} $tiles {
  foreach {bus width} {ing0_data 32 ing1_data 32 ing2_data 32 ing3_data 32 egr_data 32 refill_in 36 refill_out 36} {
    for {set bit 0} {$bit < $width} {incr bit} {
      place_over_tile "$bus\[[expr {$lane * $width + $bit}]\]" $inst "$bus\[$bit\]"
    }
  }
}

# Place link control pins over and under the strip
set straps [strap_intervals $core_margin_x $strip_width]
set control {}
for {set link 0} {$link < 4} {incr link} {
  lappend control {*}[ports ing${link}_valid] {*}[ports ing${link}_head*] {*}[ports ing${link}_credit]
}
place_edge_pins $control north M5 0 $strip_width $straps
place_edge_pins [concat [ports egr_valid] [ports egr_head*] [ports egr_credit]] south M5 0 $strip_width $straps

# Place clock, fabric and scan pins on the west edge, clk at mid-height
set middle [expr {$die_height / 2}]
place_edge_pins [ports clk] west M4 [expr {$middle - 0.24}] [expr {$middle + 0.24}]
set fabric [concat [ports h*] [ports irq] [ports rst_n]]
place_edge_pins $fabric west M4 [expr {$core_margin_y + 2}] [expr {$middle - 2}]
place_edge_pins [concat [ports scan_en] [ports scan_in*] [ports scan_out*]] west M4 [expr {$middle + 2}] [expr {$die_height - $core_margin_y - 2}]

# Swap flops for scan flops
scan_replace

# Insert taps, with rows in the margins ending two rows short of the tiles
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.08 -halo_width_y 0.54

# Write the checkpoint
report_design_area
write_db $out/2_floorplan.odb
write_sdc $out/2_floorplan.sdc
puts "floorplan: wrote $out/2_floorplan.odb"
