# Tile floorplan

source flow/common.tcl
source flow/scan.tcl
set_thread_count $::env(THREADS)
puts "floorplan: $design"

# Read the netlist
read_lef $tech_lef
foreach flavour $flavours {
  read_lef [cell_lef $flavour]
}
read_libraries
read_verilog $out/1_synth.v
link_design $design
read_constraints $::env(SDC)

# Size the die for 58% in the final layout
set die_width 50.976
set die_height 172.8
set core_margin_x 0.432
set core_margin_y 1.08
set core [list $core_margin_x $core_margin_y \
  [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core
source $platform/openRoad/make_tracks.tcl
puts "floorplan: die $die_width x $die_height um"

# Keep M5 pins off the supply straps
set straps [strap_intervals $core_margin_x [expr {$die_width - $core_margin_x}]]

# Place ingress and refill pins on the north edge
set fifth [expr {$die_width / 5}]
for {set link 0} {$link < 4} {incr link} {
  place_edge_pins [ports ing${link}_data*] north M5 [expr {$link * $fifth}] [expr {($link + 1) * $fifth}] $straps
}
place_edge_pins [ports refill_out*] north M5 [expr {4 * $fifth}] $die_width $straps

# Place egress and refill pins on the south edge, each refill bit under its output
place_edge_pins [ports egr_data*] south M5 0 [expr {4 * $fifth}] $straps
place_edge_pins [ports refill_in*] south M5 [expr {4 * $fifth}] $die_width $straps

# Place clock, broadcast and scan pins on the west edge
set broadcast [concat [ports rst_n] [ports stall] [ports write_valid*] [ports issue_*] [ports scan_en]]
set middle [expr {$die_height / 2}]
set pitch 0.48
set west [concat [lrange $broadcast 0 7] [ports clk] [lrange $broadcast 8 end]]
set half [expr {[llength $west] * $pitch / 2}]
place_edge_pins $west west M4 [expr {$middle - $half}] [expr {$middle + $half}]
place_edge_pins [ports {scan_*\[0\]}] west M4 [expr {$die_height * 0.75 - 1}] [expr {$die_height * 0.75 + 1}]
place_edge_pins [ports {scan_*\[1\]}] west M4 [expr {$die_height * 0.25 - 1}] [expr {$die_height * 0.25 + 1}]

# Swap flops for scan flops
scan_replace

# Insert taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Write the checkpoint
report_design_area
write_db $out/2_floorplan.odb
write_sdc $out/2_floorplan.sdc
puts "floorplan: wrote $out/2_floorplan.odb"
