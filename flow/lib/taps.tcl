# CLOCK TAPS AND DELAY CHAINS
# Arrivals come from the tags of the timing graph through the procedures of the SDC's
# clock-arrival library, which the constraints have already sourced.

# Rising clock arrival at a pin in ps, at one corner
proc clock_arrival_at {pin clock corner} {
  report_worst_slack -max -digits 1 > /dev/null
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    error "no $clock arrival at [get_full_name $pin] for corner $corner"
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc sta_pin {term} {
  return [sta::find_pin [$term getName /]]
}

# {net x y arrival} for the root net and every net behind a buffer of its tree
proc clock_tree_nets {root clock corner} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      set port [lindex [$net getBTerms] 0]
      lassign [$port getFirstPinLocation] placed x y
      set arrival [clock_arrival_at [sta::get_port_pin [get_ports [$port getName]]] $clock $corner]
    } else {
      lassign [[$driver getInst] getLocation] x y
      set arrival [clock_arrival_at [sta_pin $driver] $clock $corner]
    }
    lappend found [list $net $x $y $arrival]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $found
}

# Joins each pin to the tree net near it whose driver arrival, with the added branch, is
# nearest the target. The branch was seen to add about 20 ps and 0.3 ps a micron. Distance
# also counts 0.5 ps a micron, and a net takes one pin at most, because three SRAMs on one
# leaf net arrived up to 65 ps after the registers.
proc tap_clock_pins {pins taps target} {
  set taken {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach tap $taps {
      lassign $tap net tap_x tap_y arrival
      if {[dict exists $taken $net]} {
        continue
      }
      set distance [ord::dbu_to_microns [expr {abs($x - $tap_x) + abs($y - $tap_y)}]]
      set cost [expr {abs($arrival + 20.0 + 0.3 * $distance - $target) + 0.5 * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $arrival $distance]
      }
    }
    lassign $best cost net arrival distance
    $pin connect $net
    dict set taken $net 1
    puts [format "Clock tap: %s on %s, driver at %.1f ps, %.0f um away" \
      [$pin getName /] [$net getName] $arrival $distance]
  }
}

# A chain of buffers ahead of a pin, all placed at one spot for the legalizer to spread
proc insert_delay_chain {pin count master x y name} {
  set block [ord::get_db_block]
  set previous [$pin getNet]
  $pin disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block ${name}_${index}_out]
    [$buffer findITerm Y] connect $previous
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
  }
  $pin connect $previous
  return $count
}

# Moves each gate whose registers arrive later than lead ps before the mean at SS to an
# earlier net of the tree, by as much as that lag and as its enable's setup slack, less a
# margin, allows; a gate that would move by least ps or less stays. The gate keeps its
# registers, so function is unchanged. Returns the number of gates moved.
proc advance_gates {clock_net gates lead least margin} {
  set mean [mean_clock_arrival core_clk ss]
  set register_taps [clock_tree_nets $clock_net core_clk ss]
  set moves {}
  foreach gate $gates {
    set total 0.0
    set count 0
    foreach tap [clock_tree_nets [[$gate findITerm GCLK] getNet] core_clk ss] {
      foreach term [[lindex $tap 0] getITerms] {
        set master [[$term getInst] getMaster]
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"
            && ![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} {
          set total [expr {$total + [clock_arrival_at [sta_pin $term] core_clk ss]}]
          incr count
        }
      }
    }
    if {$count == 0} {
      continue
    }
    set lag [expr {$total / $count - $mean}]
    set wanted [expr {$lag + $lead}]
    if {$wanted <= $least} {
      continue
    }
    set enable [get_property [get_pins [$gate getName]/ENA] slack_max]
    set shift [expr {min($wanted, $enable - $margin)}]
    if {$shift <= $least} {
      puts [format "Gate kept: %s, registers %.1f ps after the mean, enable slack %.1f ps" \
        [$gate getName] $lag $enable]
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set arrival [clock_arrival_at [sta_pin $clock_pin] core_clk ss]
    puts [format "Gate moved: %s, registers %.1f ps after the mean, enable slack %.1f ps, clock %.1f ps earlier" \
      [$gate getName] $lag $enable $shift]
    lappend moves [list $clock_pin [expr {$arrival - $shift}]]
  }
  foreach move $moves {
    lassign $move clock_pin target
    set taps {}
    foreach tap $register_taps {
      if {[lindex $tap 3] < $target + 10.0} {
        lappend taps $tap
      }
    }
    $clock_pin disconnect
    tap_clock_pins [list $clock_pin] $taps $target
  }
  estimate_parasitics -placement
  return [llength $moves]
}

# Splits {pin x y target} items into groups of at most max_count within max_span um
proc group_by_place {items max_span max_count} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set dy [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {[llength $items] < 2 || (max($dx, $dy) <= $max_span && [llength $items] <= $max_count)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [group_by_place [lrange $sorted 0 [expr {$half - 1}]] $max_span $max_count] \
            [group_by_place [lrange $sorted $half end] $max_span $max_count]]
}

# Moves gates earlier as advance_gates does, but through branches of their own: the gates
# that move are grouped by place, each group gets a clock buffer at its centre, and each
# buffer takes a tree net of its own. Loaded directly, up to 22 gates went onto one tree
# net, which then arrived far later than its driver, and the ingress registers spread from
# 89 ps before to 166 ps after the mean (run record R26). A move is also bounded by the
# setup slack at the gate's registers, which capture earlier by as much. A branch takes a
# tree net within max_distance only: a 132 um branch wire put its registers 167 ps after
# the mean at global route, though 35 ps before it on the placement estimate (run record R30).
proc branch_gates {clock_net gates lead least margin max_span max_count buffer_delay max_distance} {
  set block [ord::get_db_block]
  set mean [mean_clock_arrival core_clk ss]
  set moves {}
  foreach gate $gates {
    set total 0.0
    set count 0
    set data_slack 1e9
    foreach tap [clock_tree_nets [[$gate findITerm GCLK] getNet] core_clk ss] {
      foreach term [[lindex $tap 0] getITerms] {
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"
            && ![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} {
          set total [expr {$total + [clock_arrival_at [sta_pin $term] core_clk ss]}]
          incr count
          if {[$inst findITerm D] ne "NULL"} {
            set slack [get_property [get_pins [$inst getName]/D] slack_max]
            if {$slack ne "" && $slack < $data_slack} {
              set data_slack $slack
            }
          }
        }
      }
    }
    if {$count == 0} {
      continue
    }
    set lag [expr {$total / $count - $mean}]
    set wanted [expr {$lag + $lead}]
    if {$wanted <= $least} {
      continue
    }
    set enable [get_property [get_pins [$gate getName]/ENA] slack_max]
    set shift [expr {min($wanted, $enable - $margin, $data_slack - $margin)}]
    if {$shift <= $least} {
      puts [format "Gate kept: %s, registers %.1f ps after the mean, enable slack %.1f ps, data slack %.1f ps" \
        [$gate getName] $lag $enable $data_slack]
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set arrival [clock_arrival_at [sta_pin $clock_pin] core_clk ss]
    puts [format "Gate moved: %s, registers %.1f ps after the mean, enable slack %.1f ps, data slack %.1f ps, clock %.1f ps earlier" \
      [$gate getName] $lag $enable $data_slack $shift]
    lassign [$clock_pin getAvgXY] found x y
    lappend moves [list $clock_pin $x $y [expr {$arrival - $shift}]]
  }
  if {![llength $moves]} {
    return 0
  }

  # Tree nets free of SRAM clock pins, one branch buffer each
  set taps {}
  foreach tap [clock_tree_nets $clock_net core_clk ss] {
    set sram 0
    foreach term [[lindex $tap 0] getITerms] {
      if {[[[$term getInst] getMaster] isBlock]} {
        set sram 1
      }
    }
    if {!$sram} {
      lappend taps $tap
    }
  }
  set groups [group_by_place $moves $max_span $max_count]
  set groups [lsort -command {apply {{a b} {
    expr {[tcl::mathfunc::min {*}[lmap m $a {lindex $m 3}]] < [tcl::mathfunc::min {*}[lmap m $b {lindex $m 3}]] ? -1 : 1}
  }}} $groups]
  set master [[ord::get_db] findMaster [kit_cell BUFx4]]
  set reach [ord::microns_to_dbu $max_distance]
  set taken {}
  set index 0
  set moved 0
  foreach group $groups {
    set x 0
    set y 0
    set target 0.0
    foreach move $group {
      set x [expr {$x + [lindex $move 1]}]
      set y [expr {$y + [lindex $move 2]}]
      set target [expr {$target + [lindex $move 3]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set target [expr {$target / [llength $group] - $buffer_delay}]

    # The tree net nearest in arrival within max_distance, with the branch's wire at 0.3 ps
    # a micron and distance counted at 0.5 ps a micron as in tap_clock_pins
    set best ""
    foreach tap $taps {
      lassign $tap tap_net tap_x tap_y arrival
      set span [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {[dict exists $taken [$tap_net getName]] || $arrival > $target + 10.0 || $span > $reach} {
        continue
      }
      set distance [ord::dbu_to_microns $span]
      set cost [expr {abs($arrival + 20.0 + 0.3 * $distance - $target) + 0.5 * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $tap_net $arrival $distance]
      }
    }
    if {$best eq ""} {
      puts [format "Clock branch: %d gates at (%.1f, %.1f) um kept, no free tree net within %.0f um arrives by %.1f ps" \
        [llength $group] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $max_distance $target]
      continue
    }
    lassign $best cost tap_net arrival distance
    set buffer [odb::dbInst_create $block $master [$clock_net getName]_branch_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block [$clock_net getName]_branch_${index}_out]
    [$buffer findITerm Y] connect $net
    foreach move $group {
      set pin [lindex $move 0]
      $pin disconnect
      $pin connect $net
    }
    [$buffer findITerm A] connect $tap_net
    dict set taken [$tap_net getName] 1
    puts [format "Clock branch %d: %d gates at (%.1f, %.1f) um on %s, driver at %.1f ps, %.0f um away, target %.1f ps" \
      $index [llength $group] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$tap_net getName] $arrival $distance $target]
    incr index
    incr moved [llength $group]
  }
  detailed_placement
  estimate_parasitics -placement
  return $moved
}
