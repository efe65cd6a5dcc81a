# Flat engine for the hand-off

# Link the top with the tile's netlist in every instance, as the flat timing
# check does, and stop at the first failure from here on. flat_design.tcl
# collects failures for a verdict at its end, which these scripts never reach.
source [file join [file dirname [info script]] .. checks flat_design.tcl]
proc fail {message} {
  puts "$::check: FAIL $message"
  exit 1
}
sta::set_thread_count $::env(THREADS)
read_parasitics

# Drop the SPEF escapes from a name
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Copy the header of a SPEF and every net that reaches one of the given ports
# of its design, and return the instance pins on those nets as {instance pin}
proc spef_excerpt {source target ports} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  set first [string first "\n*D_NET " $text]
  if {$first < 0} {
    error "$source holds no net"
  }
  set header [string range $text 0 $first]
  if {![regexp -line {^\*DELIMITER\s+(\S)} $header -> delimiter]} {
    error "$source has no delimiter"
  }

  # Read the name map
  set names {}
  set map_start [string first "\n*NAME_MAP" $header]
  if {$map_start >= 0} {
    set map_end [string first "\n*PORTS" $header $map_start]
    set map [string range $header $map_start [expr {$map_end < 0 ? "end" : $map_end}]]
    foreach {-> index name} [regexp -all -inline -line {^(\*\d+)\s+(\S+)\s*$} $map] {
      dict set names $index $name
    }
  }

  # Keep the nets with a port among the given ones
  set wanted {}
  foreach port $ports {
    dict set wanted [plain_name $port] 1
  }
  set kept {}
  set found {}
  set pins {}
  set position $first
  while {$position >= 0} {
    set next [string first "\n*D_NET " $text [expr {$position + 1}]]
    set block [string range $text [expr {$position + 1}] [expr {$next < 0 ? "end" : $next}]]
    set position $next
    set keep 0
    set here {}
    foreach {-> kind name} [regexp -all -inline -line {^\*([PI])\s+(\S+)} $block] {
      if {$kind eq "P"} {
        set port [plain_name [expr {[dict exists $names $name] ? [dict get $names $name] : $name}]]
        if {[dict exists $wanted $port]} {
          set keep 1
          dict set found $port 1
        }
        continue
      }
      set split [string last $delimiter $name]
      set instance [string range $name 0 [expr {$split - 1}]]
      if {[dict exists $names $instance]} {
        set instance [dict get $names $instance]
      }
      lappend here [list [plain_name $instance] [plain_name [string range $name [expr {$split + 1}] end]]]
    }
    if {$keep} {
      append kept $block
      lappend pins {*}$here
    }
  }
  set missing {}
  foreach port [dict keys $wanted] {
    if {![dict exists $found $port]} {
      lappend missing $port
    }
  }
  if {[llength $missing]} {
    error "$source has no net on [llength $missing] of the ports, first: [lindex $missing 0]"
  }
  set channel [open $target w]
  puts -nonewline $channel $header$kept
  close $channel
  return $pins
}

# Copy the parasitics of the nets of the top's outputs, with their parts inside
# the tiles, into excerpts that share the path stem. OpenSTA reduces a driver's
# network with the load it first sees and keeps the result, so each change of
# output load needs these nets read again. Reading the top's nets drops their
# parts inside the tiles, which the tiles' excerpts put back. Reading a tile's
# whole SPEF again would add its nets' resistors and capacitors to those
# already read.
proc write_output_parasitics {stem} {
  global input tiles
  set outputs [lmap port [all_outputs] {get_full_name $port}]
  set ::output_parasitics [list {} $stem.spef]
  if {[catch {spef_excerpt $input(TOP_SPEF) $stem.spef $outputs} pins]} {
    fail $pins
  }
  set by_tile {}
  foreach pin $pins {
    lassign $pin instance name
    foreach tile $tiles {
      if {[plain_name $tile] eq $instance} {
        dict lappend by_tile $tile $name
      }
    }
  }
  dict for {tile names} $by_tile {
    set path ${stem}_tile[lsearch -exact $tiles $tile].spef
    if {[catch {spef_excerpt $input(TILE_SPEF) $path [lsort -unique $names]} message]} {
      fail $message
    }
    lappend ::output_parasitics $tile $path
  }
  puts "$::check: [llength $outputs] outputs, parasitics of their nets copied to $stem.spef\
    and [dict size $by_tile] tiles' excerpts"
}

# Read the excerpts again, the top's first, failing on a warning
proc read_output_parasitics {} {
  sta::redirect_string_begin
  foreach {instance path} $::output_parasitics {
    if {$instance eq ""} {
      read_spef $path
    } else {
      read_spef -path $instance $path
    }
  }
  set messages [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]
  if {[llength $messages]} {
    fail "[llength $messages] warnings reading the outputs' parasitics, first: [lindex $messages 0]"
  }
}
