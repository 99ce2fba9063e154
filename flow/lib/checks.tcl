# FLOW CHECKS
# Each stops the stage with an error, so that make and CI fail on it. FLOW_CHECKS=report
# turns them into warnings, to work ahead of a known fault.

# Returns 1 when problems were found and only reported
proc fail_with {title problems} {
  if {![llength $problems]} {
    return 0
  }
  foreach problem [lrange $problems 0 49] {
    puts "  $problem"
  }
  if {[info exists ::env(FLOW_CHECKS)] && $::env(FLOW_CHECKS) eq "report"} {
    puts "WARNING: $title: [llength $problems] found"
    return 1
  }
  error "$title: [llength $problems] found"
}

# Macros placed inside the core, on the site and row grid, and apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set problems {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend problems "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend problems "$name is off the placement grid at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend problems "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![fail_with "illegal macro placement" $problems]} {
    puts "Macros: [llength $boxes] placed legally"
  }
}

# Every supply pin of every instance on a supply net, and each supply net a connected grid
proc check_supplies {} {
  set block [ord::get_db_block]
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  set failed [fail_with "unconnected supply pins" $problems]
  set problems {}
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
      set name [$net getName]
      if {[catch {check_power_grid -net $name -error_file $::reports/grid_$name.rpt} message]} {
        lappend problems "$name: $message, see grid_$name.rpt"
      }
    }
  }
  if {![fail_with "supply grid not connected" $problems] && !$failed} {
    puts "Supplies: every supply pin connected"
  }
}

# Every follow-pin rail on M2 leaves through vias no further apart than max_gap um, counted
# from its ends too. check_power_grid passes a rail that one via joins to the grid: at the
# top, four rails of 1,064 um next to the partition rows had vias only in the channels,
# up to 162 um apart, and cells on them dropped by up to 281 mV (run record R14).
proc check_rail_vias {max_gap} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $max_gap]
  set problems {}
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set rails {}
    set vias [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL" || $via eq ""} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] eq "M2"} {
            dict lappend vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
          }
        } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getDX] > [$box getDY]} {
          lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach rail $rails {
      lassign $rail x0 y0 x1 y1
      incr count
      set centre [expr {($y0 + $y1) / 2}]
      set stops [list $x0 $x1]
      if {[dict exists $vias $centre]} {
        foreach x [dict get $vias $centre] {
          if {$x >= $x0 && $x <= $x1} {
            lappend stops $x
          }
        }
      }
      if {[llength $stops] == 2} {
        lappend problems [format "%s rail at y = %.3f um, x = %.3f to %.3f um, has no via" [$net getName] \
          [ord::dbu_to_microns $centre] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1]]
        continue
      }
      set stops [lsort -integer $stops]
      set gap 0
      for {set i 1} {$i < [llength $stops]} {incr i} {
        set gap [expr {max($gap, [lindex $stops $i] - [lindex $stops [expr {$i - 1}]])}]
      }
      if {$gap > $limit} {
        lappend problems [format "%s rail at y = %.3f um, x = %.3f to %.3f um, has %.1f um between vias" [$net getName] \
          [ord::dbu_to_microns $centre] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $gap]]
      }
    }
  }
  if {!$count} {
    lappend problems "no follow-pin rail on M2"
  }
  if {![fail_with "rails with vias too far apart" $problems]} {
    puts "Rails: $count rails on M2 with vias at most $max_gap um apart"
  }
}

proc check_unplaced_pins {} {
  set problems {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
      lappend problems "port [$bterm getName] has no pin"
    }
  }
  fail_with "ports without pins" $problems
}

# Reads the SDC and fails where one of its object queries finds nothing
proc read_checked_constraints {} {
  utl::teeStringBegin
  set failed [catch {read_constraints} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  set problems {}
  foreach line [split $log \n] {
    if {[regexp {WARNING STA-[0-9]+.*(not found|matches no|no .* found)} $line]} {
      lappend problems [string trim $line]
    }
  }
  fail_with "constraints that match nothing" $problems
}

# Unconstrained endpoints, unclocked registers, missing port delays, loops. check_setup
# misses an output whose delay was unset, so outputs and register data pins are also asked
# for unconstrained paths directly.
proc check_constrained {} {
  set problems {}
  foreach failure [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    lappend problems [lindex $failure 0]
    foreach object [lrange $failure 1 10] {
      lappend problems "  $object"
    }
  }
  foreach endpoints [list [all_outputs] [all_registers -data_pins]] {
    foreach path [find_timing_paths -unconstrained -path_delay max -to $endpoints \
        -path_group unconstrained -group_path_count 20] {
      if {[$path is_unconstrained]} {
        lappend problems "unconstrained endpoint [get_full_name [get_property $path endpoint]]"
      }
    }
  }
  if {![fail_with "timing checks" $problems]} {
    puts "Constraints: check_setup clean, no unconstrained endpoint"
  }
}
