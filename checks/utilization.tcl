# Tile utilization and channel widths

# The specification's target is 58%, and a final tile within three points of it passes.
set utilization_range {0.55 0.61}
set channel_limit 12.0
set failures 0

proc fail {message} {
  global failures
  puts "check-utilization: $message"
  incr failures
}

# Read one level's database
proc read_level {path} {
  if {![file readable $path]} {
    puts "check-utilization: FAIL no $path"
    exit 1
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  puts "check-utilization: read $path"
  return [[$database getChip] getBlock]
}

# Add up the tile's cells but fill and decap
set tile [read_level $::env(TILE_ODB)]
set dbu [$tile getDbUnitsPerMicron]
set area 0.0
set unplaced 0
foreach inst [$tile getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
if {$unplaced} {
  fail "$unplaced cells of the tile are not placed"
}

# Compare with the core
set core [$tile getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {$area / $core_area}]
lassign $utilization_range low high
puts [format "check-utilization: tile cells %.1f um2 in a core of %.1f by %.1f um, utilization %.2f%%" \
  [expr {$area / $dbu / $dbu}] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {100 * $utilization}]]
if {$utilization < $low || $utilization > $high} {
  fail [format "tile utilization %.2f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

# Order the tile instances from west to east
set top [read_level $::env(TOP_ODB)]
set top_dbu [$top getDbUnitsPerMicron]
set boxes {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] ne "rre_tile"} continue
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box xMax] [string map {\\ {}} [$inst getName]]]
}
if {[llength $boxes] != 16} {
  fail "the top holds [llength $boxes] tile instances, not 16"
}
set boxes [lsort -integer -index 0 $boxes]

# Measure each channel between neighbours
set widest 0.0
for {set index 1} {$index < [llength $boxes]} {incr index} {
  lassign [lindex $boxes [expr {$index - 1}]] west_min west_max west
  lassign [lindex $boxes $index] east_min east_max east
  set width [expr {($east_min - $west_max) / double($top_dbu)}]
  set widest [expr {max($widest, $width)}]
  puts [format "check-utilization: channel %-22s to %-22s %6.3f um" $west $east $width]
  if {$width <= 0 || $width > $channel_limit} {
    fail [format "channel from %s to %s is %.3f um, not above 0 and at most %.1f um" $west $east $width $channel_limit]
  }
}

if {$failures} {
  puts "check-utilization: FAIL ($failures failed)"
  exit 1
}
puts [format "check-utilization: PASS tile at %.2f%%, widest channel %.3f um" [expr {100 * $utilization}] $widest]
