# Top power grid

source flow/common.tcl
set_thread_count $::env(THREADS)
puts "pdn: $design"

read_db $out/2_floorplan.odb
read_libraries

# Connect the supply pins, the tiles' included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the mid-height of the tiles and the core's extent
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

# Place one M8 pair astride the tiles' mid-height. The drop analysis draws a
# tile's whole current at the middle of its M5 straps, so the stacks of both
# rails must start there, 0.5 um away, at the deck's 1 um spacing of long M8.
set m8_width 2.0
set m8_spacing 1.0
set m8_pitch 11.88
set m8_offset [expr {fmod($middle - ($m8_width + $m8_spacing) / 2.0 - $core_y, $m8_pitch)}]

# Give each margin over and under the tiles one M8 strap of each rail, 0.5 um
# wide, over the margin's M5 stubs, so that stacks feed the margin rows every
# 5.4 um. The rail whose stubs reach nearest the tile is centred 0.72 um from
# the tile, the other 1.04 um beyond it, just over the deck's 1 um beside long
# M8. pdngen drops a 0.96 um strap this near a tile without a message, so the
# built straps are checked after pdngen. The mesh pitch keeps the outermost
# 2 um straps 1.21 um clear of them.
set tile_bottom [expr {[$die yMin] / double($dbu) + $tile_gap}]
set tile_top [expr {[$die yMax] / double($dbu) - $tile_gap}]
set margin_width 0.5
set margin_near 0.72
set margin_step [expr {$margin_width + 1.04}]
set margin_straps [list \
  VSS [expr {$tile_bottom - $margin_near}] VDD [expr {$tile_bottom - $margin_near - $margin_step}] \
  VDD [expr {$tile_top + $margin_near}] VSS [expr {$tile_top + $margin_near + $margin_step}]]

# Centre the source columns, 50 um apart, and the M9 pairs on them
set source_pitch 50.0
set m9_width 2.0
set m9_spacing 1.125
set m9_pitch 6.25
set m9_pair [expr {$m9_width + $m9_spacing}]
set columns [expr {int(($core_width - $m9_pair - $m9_width) / $source_pitch) + 1}]
set first_column [expr {$core_x + ($core_width - $source_pitch * ($columns - 1)) / 2.0}]
set m9_offset [expr {fmod($first_column - $m9_pair / 2.0 - $core_x, $m9_pitch)}]

# Build rails and M5 straps in the strip and channels, and the M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset $m9_offset
foreach {net y} $margin_straps {
  add_pdn_stripe -grid top -layer M8 -width $margin_width -pitch $core_height \
    -offset [expr {$y - $core_y}] -number_of_straps 1 -nets $net
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Split the stacks from M5 to M8 into single cuts 0.12 um apart. A stack as
# wide as the M8 strap breaks the deck's 640 nm M6 maximum, and its end cut on
# M7 the V7 enclosure. Single cuts keep the pads on M6 and M7 apart.
set stack_cuts {-cut_pitch {0.078 0.078} -split_cuts {M6 0.12 M7 0.12}}
add_pdn_connect -grid top -layers {M5 M8} {*}$stack_cuts

# Space the cuts from M8 to M9 wider than pdngen's arrays, which break the
# deck's M8 to M9 via rules
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join every tile's M5 straps where the M8 straps cross them
define_pdn_grid -name tile -macro -cells rre_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M5 M8} {*}$stack_cuts
pdngen

# Check each margin strap: whole, 1 um clear of other M8, and a stack on every
# M5 strap of its rail that it crosses
set margin_misses 0
foreach {net y} $margin_straps {
  set low [expr {round(($y - $margin_width / 2.0) * $dbu)}]
  set high [expr {round(($y + $margin_width / 2.0) * $dbu)}]
  set strap {}
  set stubs 0
  set stacks 0
  set gap 1e9
  foreach supply {VDD VSS} {
    foreach wire [[$block findNet $supply] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          if {$supply eq $net && [[$via getTopLayer] getName] eq "M8" && [$box yMin] >= $low && [$box yMax] <= $high} {
            incr stacks
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$supply eq $net && $layer eq "M5" && [$box yMin] <= $low && [$box yMax] >= $high} {
          incr stubs
        }
        if {$layer ne "M8"} continue
        if {$supply eq $net && [$box yMin] == $low && [$box yMax] == $high} {
          lappend strap [$box getDX]
        } elseif {[$box yMin] >= $high} {
          set gap [expr {min($gap, [$box yMin] - $high)}]
        } elseif {[$box yMax] <= $low} {
          set gap [expr {min($gap, $low - [$box yMax])}]
        }
      }
    }
  }
  set length [expr {[llength $strap] == 1 ? [lindex $strap 0] / double($dbu) : 0}]
  set gap [expr {$gap / double($dbu)}]
  puts [format "pdn: margin strap %s at %.3f um, %.1f um long, %.3f um clear, %d stacks on %d M5 straps" \
    $net $y $length $gap $stacks $stubs]
  if {$length < 0.99 * $core_width || $gap < 1.0 - 1e-6 || $stubs == 0 || $stacks < $stubs} {
    incr margin_misses
  }
}
if {$margin_misses} {
  utl::error FLW 61 "$margin_misses margin straps are missing, cut, too close to other M8 or short of stacks"
}

# Check the grid, which has source points and no supply pins
set_layer_parasitics
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

# Record one source point a rail every 50 um: the M9 strap of the rail in each
# column, at three heights 50 um apart
set sources [open $out/power_sources.toml w]
puts $sources "# Supply source points of the top, generated by flow/pdn_top.tcl (make top-pdn)"
puts $sources "\[power\]"
foreach net {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    set target [expr {$first_column + $source_pitch * $column}]
    set nearest [lindex $straps 0]
    foreach x $straps {
      if {abs($x - $target) < abs($nearest - $target)} {
        set nearest $x
      }
    }
    if {abs(abs($nearest - $target) - $m9_pair / 2.0) > 0.01} {
      utl::error FLW 60 "no $net strap on M9 beside the source column at $target um"
    }
    foreach y [list [expr {$middle - $source_pitch}] $middle [expr {$middle + $source_pitch}]] {
      lappend points [format {["M9", %.3f, %.3f]} $nearest $y]
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "pdn: [llength $points] source points on $net"
}
close $sources

write_db $out/3_pdn.odb
puts "pdn: wrote $out/3_pdn.odb"
