# SCAN ORDER AFTER THE CLOCK TREE

# The scan flop whose SI a net reaches, through buffers only, or "" if none does
proc scan_successor {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan: [$net getName] reaches the SI pins of [llength $found] flops"
  }
  return [lindex $found 0]
}

# The flops of one chain in shift order, from its scan-in port's net to the flop whose QN
# reaches its scan-out port
proc scan_chain_flops {in_port out_port chain} {
  set block [ord::get_db_block]
  set flops {}
  set net [[$block findBTerm "$in_port\[$chain\]"] getNet]
  while {[set next [scan_successor $net]] ne ""} {
    if {[llength $flops] > 100000} {
      error "scan: chain $chain does not end"
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  if {![llength $flops]} {
    error "scan: chain $chain has no flop"
  }
  set pending [list $net]
  set reached 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "$out_port\[$chain\]"} {
        set reached 1
      }
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  if {!$reached} {
    error "scan: chain $chain does not end on $out_port\[$chain\]"
  }
  return $flops
}

# Removes buffers whose output drives nothing, and then the buffers that drove only them
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set loaded 0
      set outputs {}
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
          continue
        }
        set net [$term getNet]
        lappend outputs $net
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
          set loaded 1
        }
      }
      if {$loaded} {
        continue
      }
      odb::dbInst_destroy $inst
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
      incr removed
      set changed 1
    }
  }
  return $removed
}

# SCAN ORDER BY CLOCK ARRIVAL
# Chains stitched by location alone pass between registers of different leaves of the clock
# tree at almost every link, and links whose capturing register is clocked after the
# launching one took hold buffers: 7,123 of the partition's 9,554 (run record R15).
# Ordering each chain leaf by leaf stretched its links fourfold, since a leaf's registers
# lie among those of other leaves. Once the tree is built, each chain keeps its flops and
# its two end flops, and is walked again from its first flop: the next flop is one of the
# next `window` flops of the old order, the one with the least distance in um plus
# `weight` times the ps by which its clock arrival at the fast corner comes less than
# `lead` ps before that of the flop it follows (nothing on the same leaf net). On R12's
# tree a window of 32 at a weight of 1.0 and a lead of 0 cut that lateness from 31,175 ps
# over 4,614 links to 20,833 ps over 4,092, with 9% less distance.
proc scan_link_risk {arrival leaf from to lead} {
  if {[dict get $leaf $from] eq [dict get $leaf $to]} {
    return 0.0
  }
  return [expr {max(0.0, [dict get $arrival $to] - [dict get $arrival $from] + $lead)}]
}

proc scan_link_distance {place from to} {
  lassign [dict get $place $from] x1 y1
  lassign [dict get $place $to] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc restitch_scan_by_clock {chains in_port out_port clock corner {window 8} {weight 0.8} {lead 10.0}} {
  set block [ord::get_db_block]
  set links 0
  set before {0.0 0.0 0}
  set after {0.0 0.0 0}
  # Every chain's flops and clock arrivals are read before any link changes, so that the
  # timing graph is updated once
  set arrival {}
  set leaf {}
  set place {}
  set traced {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [scan_chain_flops $in_port $out_port $chain]
    lappend traced $flops
    foreach flop $flops {
      set pin [$flop findITerm CLK]
      dict set arrival $flop [clock_arrival_at [sta_pin $pin] $clock $corner]
      dict set leaf $flop [[$pin getNet] getName]
      lassign [$pin getAvgXY] found x y
      dict set place $flop [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  puts "Scan order: [dict size $arrival] flops in $chains chains, arrivals read at [clock format [clock seconds] -format %T]"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lindex $traced $chain]
    set count [llength $flops]
    if {$count < 3} {
      continue
    }
    set order [list [lindex $flops 0]]
    set pool [lrange $flops 1 end-1]
    while {[llength $pool]} {
      set current [lindex $order end]
      set best ""
      set index 0
      foreach candidate [lrange $pool 0 [expr {$window - 1}]] {
        set cost [expr {[scan_link_distance $place $current $candidate]
          + $weight * [scan_link_risk $arrival $leaf $current $candidate $lead]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index $candidate]
        }
        incr index
      }
      lappend order [lindex $best 2]
      set pool [lreplace $pool [lindex $best 1] [lindex $best 1]]
    }
    lappend order [lindex $flops end]
    if {[llength $order] != $count || [llength [lsort -unique $order]] != $count} {
      error "scan: chain $chain reordered to [llength $order] flops from $count"
    }
    foreach sequence [list $flops $order] name {before after} {
      lassign [set $name] distance risk risky
      for {set i 1} {$i < $count} {incr i} {
        set from [lindex $sequence [expr {$i - 1}]]
        set to [lindex $sequence $i]
        set distance [expr {$distance + [scan_link_distance $place $from $to]}]
        set r [scan_link_risk $arrival $leaf $from $to $lead]
        set risk [expr {$risk + $r}]
        if {$r > 0} {
          incr risky
        }
      }
      set $name [list $distance $risk $risky]
    }
    for {set i 1} {$i < $count} {incr i} {
      set previous [lindex $order [expr {$i - 1}]]
      set flop [lindex $order $i]
      set output [$previous findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$previous getName]_scan"]
        $output connect $net
      }
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $net
      incr links
    }
    set check [scan_chain_flops $in_port $out_port $chain]
    if {$check ne $order} {
      error "scan: chain $chain does not trace as reordered"
    }
  }
  set removed [remove_unloaded_buffers]
  foreach name {before after} {
    lassign [set $name] distance risk risky
    puts [format "Scan order %s: %.0f um between linked flops, %d links with a capturing clock under %.0f ps ahead of the launching one, %.0f ps in all" \
      $name $distance $risky $lead $risk]
  }
  puts "Scan: $links links reordered, $removed unloaded buffers removed"
}
