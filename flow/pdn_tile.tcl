# Tile power grid

source flow/common.tcl
set_thread_count $::env(THREADS)
puts "pdn: $design"

read_db $out/2_floorplan.odb
read_libraries

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps, with the straps as the block's supply pins
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

# Check the grid
set_layer_parasitics
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/3_pdn.odb
puts "pdn: wrote $out/3_pdn.odb"
