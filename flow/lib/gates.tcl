# CLOCK GATE SPLITTING
# Synthesis gives each enable one clock gate, up to 577 registers behind it. The tree under
# such a gate is four levels deep, so the gate is clocked about 250 ps ahead of the registers
# and its enable path loses that much. Each gate with more than max_sinks registers is
# copied, the copies take the same clock, enable and test inputs, and the registers are
# shared among them by location. Function is unchanged.
# A group is halved again across its longer side while its registers span more than
# max_span, so that no gated leaf runs around a macro: a queue's tail registers on both
# sides of a data slice took leaf nets 45 to 60 um across, and up to 414 ps of clock slew at
# TT on the global route's wires (run record R18).
proc bisect_sinks {sinks max_span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || max($dx, $dy) <= $max_span} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_span] \
            [bisect_sinks [lrange $sorted $half end] $max_span]]
}

proc split_clock_gates {max_sinks {max_span 0}} {
  set block [ord::get_db_block]
  set copies 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach term [$output getITerms] {
      if {[$term isInputSignal]} {
        lassign [$term getAvgXY] found x y
        lappend sinks [list $term $x $y]
      }
    }
    if {![llength $sinks]} {
      continue
    }
    set parts [expr {([llength $sinks] + $max_sinks - 1) / $max_sinks}]

    # Columns by x, then rows by y within each column
    set columns [expr {int(ceil(sqrt($parts)))}]
    set groups {}
    set sinks [lsort -integer -index 1 $sinks]
    for {set column 0} {$column < $columns} {incr column} {
      set first [expr {$column * [llength $sinks] / $columns}]
      set last [expr {($column + 1) * [llength $sinks] / $columns - 1}]
      set strip [lsort -integer -index 2 [lrange $sinks $first $last]]
      set rows [expr {int(ceil(double([llength $strip]) / $max_sinks))}]
      for {set row 0} {$row < $rows} {incr row} {
        lappend groups [lrange $strip [expr {$row * [llength $strip] / $rows}] \
          [expr {($row + 1) * [llength $strip] / $rows - 1}]]
      }
    }

    if {$max_span > 0} {
      set span [expr {round($max_span * [[ord::get_db_tech] getDbUnitsPerMicron])}]
      set groups [concat {*}[lmap group $groups {bisect_sinks $group $span}]]
    }
    if {[llength $groups] < 2} {
      continue
    }

    set inputs {}
    foreach pin {CLK ENA SE} {
      dict set inputs $pin [[$gate findITerm $pin] getNet]
    }
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block $master "[$gate getName]_$index"]
        dict for {pin net} $inputs {
          [$copy findITerm $pin] connect $net
        }
        set net [odb::dbNet_create $block "[$output getName]_$index"]
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
          set term [lindex $sink 0]
          $term disconnect
          $term connect $net
        }
        incr copies
      }
      set x 0
      set y 0
      foreach sink $group {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
      }
      $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  puts "Clock gates: $copies copies added, at most $max_sinks registers each[expr {$max_span > 0 ? " within $max_span um" : ""}]"
  detailed_placement
}
