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

# Build rails and M5 straps in the strip and channels, and the M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 12.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Space the cuts of the stacks to M8 and M9 wider than pdngen's arrays, which break
# the deck's V6 spacing and its M8 to M9 via rules.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join every tile's M5 straps where the M8 straps cross them
define_pdn_grid -name tile -macro -cells rre_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch {0.078 0.078}
pdngen

# Check the grid, which has source points and no supply pins
set_layer_parasitics
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

# Record one source point a rail every 50 um: every second M9 strap of the rail, at
# three heights 50 um apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set sources [open $out/power_sources.toml w]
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
  foreach {x skipped} [lsort -real -unique $straps] {
    foreach y [list [expr {$middle - 50}] $middle [expr {$middle + 50}]] {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "pdn: [llength $points] source points on $net"
}
close $sources

write_db $out/3_pdn.odb
puts "pdn: wrote $out/3_pdn.odb"
