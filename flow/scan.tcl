# Scan insertion

# Clock port that reaches a clock pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inputs {}
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set inputs [[$driver getInst] findITerm CLK]
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Swap plain flops for scan flops
proc scan_replace {} {
  global flop_cell scan_flop_cell
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $scan_flop_cell]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flop_cell} continue

    # Keep the first stage of every synchronizer out of the chains.
    set name [$inst getName]
    if {[string match *stage1_q $name]} {
      incr kept
      continue
    }

    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept synchronizer first stages kept"
}

# Stitch the chains of each clock by location
proc scan_stitch {chains file} {
  global scan_flop_cell buffer_cell scan_band
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($scan_band * $dbu)}]
  set top [[$block getDieArea] yMax]

  # Sort the flops of each clock in bands from north to south, alternating east and west
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop_cell} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
      utl::error FLW 20 "scan: no clock port reaches [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set band_number [expr {($top - $y) / $band}]
    set key [expr {$band_number % 2 ? -$x : $x}]
    dict lappend flops $clock [list $band_number $key [$inst getName] $inst]
  }

  set report [open $file w]
  dict for {clock members} $flops {
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $members]]
    set domain_chains {}
    foreach chain $chains {
      if {[lindex $chain 0] eq $clock} {
        lappend domain_chains $chain
      }
    }
    if {![llength $domain_chains]} {
      utl::error FLW 21 "scan: no chain for the [llength $ordered] flops on $clock"
    }

    # Split the order into equal runs, one a chain
    set count [llength $domain_chains]
    set total [llength $ordered]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $domain_chains $index] clock_name scan_in scan_out
      set run [lrange $ordered [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]

      # Chain QN to SI from the input port
      set net [[$block findBTerm $scan_in] getNet]
      foreach member $run {
        set inst [lindex $member 3]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
      }

      # Drive the output port by a buffer in place of its tie cell
      set port [$block findBTerm $scan_out]
      set out_net [$port getNet]
      set driven $out_net
      while {[set driver [$driven getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {(![string match TIE* $master] && ![string match BUF* $master]) || [llength [$driven getITerms]] != 1} {
          utl::error FLW 22 "scan: $scan_out is driven by [$inst getName], not by a tie cell alone"
        }
        set input [expr {[string match BUF* $master] ? [[$inst findITerm A] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        if {$driven ne $out_net} {
          odb::dbNet_destroy $driven
        }
        if {$input eq "NULL" || [llength [$input getITerms]] != 1} break
        set driven $input
      }

      set name [string map {[ _ ] {}} $scan_out]_buffer
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out_net

      # Start the buffer at the core edge next to its pin
      set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
      set core [$block getCoreArea]
      set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
      set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED

      # SDFHx1 has only QN, so every flop inverts the shifted data.
      set length [llength $run]
      set polarity [expr {$length % 2 ? "inverted" : "true"}]
      puts $report "chain $scan_in $scan_out $clock_name $length $polarity"
      foreach member $run {
        puts $report "  [lindex $member 2]"
      }
      puts "scan: $scan_in to $scan_out on $clock_name, $length flops, output $polarity"
    }
  }
  close $report
}
