# Netlist and estimated parasitics of a placed level

set level $::env(LEVEL)
set database $::env(DB)
puts "parasitics: estimating $level from $database"
if {![file readable $database]} {
  puts "parasitics: FAIL no $database"
  exit 1
}

# Read the kit and the tile's abstract at the slow corner
suppress_message STA 1212
set library [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $library/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] end]
  }
}
if {$level eq "rre_top"} {
  read_liberty $::env(TILE_LIB)
}
read_db $database

# Write the netlist and the parasitics from the same database
write_verilog $::env(NETLIST)
source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "parasitics: wrote $::env(NETLIST) and $::env(SPEF)"
