# SLVT share of the engine's cells

set limit 0.25

# Count one level's cells by flavour, leaving out taps, fill, decap and tiles
proc count_cells {path} {
  if {![file readable $path]} {
    puts "check-slvt: FAIL no $path"
    exit 1
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set counts [dict create L 0 R 0 SL 0 tiles 0]
  foreach inst [[[$database getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "rre_tile"} {
      dict incr counts tiles
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      puts "check-slvt: FAIL $name in $path has no known flavour"
      exit 1
    }
    dict incr counts $flavour
  }
  puts "check-slvt: $path: [dict get $counts L] LVT, [dict get $counts R] RVT, [dict get $counts SL] SLVT cells"
  return $counts
}

set tile [count_cells $::env(TILE_ODB)]
set top [count_cells $::env(TOP_ODB)]
set copies [dict get $top tiles]
if {$copies != 16} {
  puts "check-slvt: FAIL the top holds $copies tile instances, not 16"
  exit 1
}

# Add 16 tiles to the top's own cells
set cells 0
foreach flavour {L R SL} {
  incr cells [expr {$copies * [dict get $tile $flavour] + [dict get $top $flavour]}]
}
set slvt [expr {$copies * [dict get $tile SL] + [dict get $top SL]}]
set share [expr {double($slvt) / $cells}]
set summary [format "%d of %d cells are SLVT, %.2f%%, at most %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $limit}]]
if {$share > $limit} {
  puts "check-slvt: FAIL $summary"
  exit 1
}
puts "check-slvt: PASS $summary"
