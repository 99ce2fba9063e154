# PIN PLACEMENT

# Ports in the order given: a scalar by name, a bus in ascending bit order, or a bit range
# of a bus such as in_data[0:255]
proc ports_in_order {args} {
  set block [ord::get_db_block]
  set ordered {}
  foreach name $args {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend ordered $name
      continue
    }
    set low 0
    set high inf
    regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $name -> name low high
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> bus index] && $bus eq $name
          && $index >= $low && $index <= $high} {
        lappend bits [list $index [$bterm getName]]
      }
    }
    if {![llength $bits]} {
      error "no port or bus named $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ordered [lindex $bit 1]
    }
  }
  return $ordered
}

# Spreads ports evenly, in the order given, along one die edge between two coordinates in um
proc place_pin_row {ports edge layer from to} {
  utl::suppress_message PPL 70
  set tech [ord::get_db_tech]
  set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
  set length 0.192
  lassign [ord::get_die_area] left bottom right top
  set step [expr {($to - $from) / double([llength $ports])}]
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    switch $edge {
      south {set location [list $position $bottom]; set size [list $width $length]}
      north {set location [list $position $top]; set size [list $width $length]}
      west {set location [list $left $position]; set size [list $length $width]}
      east {set location [list $right $position]; set size [list $length $width]}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# One pin at a given coordinate along an edge
proc place_pin_at {port edge layer position} {
  place_pin_row [list $port] $edge $layer [expr {$position - 0.5}] [expr {$position + 0.5}]
}
