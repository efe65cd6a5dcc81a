# ECO locking and rerouting

# Run a repair with every placed cell locked, so that only the new buffers
# move, legalize the cells that it resized, then reroute the nets of every
# cell that is new, resized or moved. The repair script runs in the caller's
# scope and legalizes its own placement.
# Returns the count of violations that the router leaves.
proc eco_reroute {label drc_report repair} {
  global fill_cells
  set block [ord::get_db_block]

  # Record every cell before the repair
  set old_cells {}
  foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  # Lock the placed cells and repair
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  uplevel 1 $repair

  # A cell that the repair resized stays where it was, locked, and a wider
  # master can then overlap its neighbour. Unlock the resized cells alone and
  # legalize them, then check the placement.
  set resized 0
  foreach inst $locked {
    if {[[$inst getMaster] getName] ne [lindex [dict get $old_cells [$inst getName]] 0]} {
      $inst setPlacementStatus PLACED
      incr resized
    }
  }
  puts "$label: legalizing $resized resized cells"
  if {$resized} {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Drop the wires of every net on a cell that is new, resized or moved
  set nets {}
  set changed 0
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $old_cells [$inst getName]] && [dict get $old_cells [$inst getName]] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # Reroute them
  puts "$label: $changed cells new, resized or moved, rerouting [dict size $nets] nets"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1

  # Fill again and check the supplies
  filler_placement $fill_cells
  global_connect
  check_supply

  # Count the violations that the router left
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  puts "$label: $violations violations left by the router"
  return $violations
}
