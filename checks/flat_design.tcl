# Flat engine for OpenSTA

set corner $::env(CORNER)
set failures {}

proc fail {message} {
  global failures
  puts "$::check: $message"
  lappend failures $message
}

proc finish {} {
  global failures
  if {[llength $failures]} {
    puts "$::check: FAIL at $::corner ([llength $failures] failed), first: [lindex $failures 0]"
    exit 1
  }
  puts "$::check: PASS at $::corner"
  exit 0
}

# Stop on a missing input
foreach name {TILE_NETLIST TOP_NETLIST TILE_SPEF TOP_SPEF} {
  set path [string map [list CORNER $corner] $::env($name)]
  if {![file readable $path]} {
    puts "$::check: FAIL no $path"
    exit 1
  }
  set input($name) $path
}

# Read the kit's Liberty of the corner, every flavour
sta::suppress_msg 1212
set library [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set liberty_corner [string toupper $corner]
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set newest [lindex [lsort [glob $library/asap7sc7p5t_${group}_${flavour}_${liberty_corner}_nldm_*.lib*]] end]
    read_liberty $newest
  }
}
puts "$::check: $liberty_corner Liberty of LVT, RVT and SLVT read"

# Link the top with every tile instance
read_verilog $input(TILE_NETLIST)
read_verilog $input(TOP_NETLIST)
link_design rre_top
set tiles {}
for {set lane 0} {$lane < 16} {incr lane} {
  set tile [get_cells "u_tile_gen\\\[$lane\\\].u_tile"]
  if {[llength $tile] != 1 || [get_property $tile ref_name] ne "rre_tile"} {
    puts "$::check: FAIL tile $lane is not linked to the tile's netlist"
    exit 1
  }
  lappend tiles [get_full_name $tile]
}
puts "$::check: linked rre_top with 16 tiles, [llength [get_cells -hierarchical *]] cells"

# Compute clock nets with more loads than a tree leaves on one net
# The scripts pass a limit of 64, well above a tree's leaf clusters and far below
# the thousands of loads on a clock net that no tree has buffered.
proc unbuffered_clock_nets {limit} {
  set found {}
  set drivers [get_ports clk]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    set loads {}
    foreach pin [get_fanout -from $driver -flat -pin_levels 1] {
      if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
    if {[llength $loads] > $limit} {
      lappend found "[get_full_name $driver] drives [llength $loads] pins"
    }
    foreach load $loads {
      if {[get_property $load is_register_clock]} continue
      lappend drivers {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
    }
  }
  return $found
}

# Read the top's parasitics and the tile's into every instance
# A node that the reader cannot place leaves its net without part of its wire,
# so every warning here is counted as a failure.
proc read_parasitics {} {
  global input tiles
  sta::redirect_string_begin
  read_spef $input(TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $input(TILE_SPEF)
  }
  set messages [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]
  puts "$::check: $::env(PARASITICS), $input(TOP_SPEF), and $input(TILE_SPEF) in 16 tiles"
  if {[llength $messages]} {
    fail "[llength $messages] warnings reading the parasitics, first: [lindex $messages 0]"
  }
}
