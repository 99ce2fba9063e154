# ECO ON A ROUTED DATABASE
# One round: the routed wires' parasitics from a separate extraction (flow/extract.tcl), the
# repairs, legalization, and the detailed router again on every net whose pins changed,
# on guides from the incremental global route or from a fresh one.

# The extracted parasitics stand over placement estimates, which then serve each net that a
# repair changes. Without the estimates the resizer falls back to wire-load models
# (EST-0027) and its buffering fails (RSZ-0075).
proc eco_read_parasitics {spef} {
  global kit_corners
  estimate_parasitics -placement
  foreach corner $kit_corners {
    read_spef -corner $corner $spef
  }
  read_constraints
}

# {instance {master location orientation {pin net ...}}} for every instance
proc eco_snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

# Names of the signal nets on any instance that is new, gone, resized, moved, turned or
# connected otherwise since the snapshot, before or after the change
proc eco_changed_nets {before} {
  set after [eco_snapshot]
  set nets [dict create]
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    foreach {pin net} [lindex $state 3] {
      dict set nets $net 1
    }
    if {[dict exists $before $name]} {
      foreach {pin net} [lindex [dict get $before $name] 3] {
        dict set nets $net 1
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      foreach {pin net} [lindex $state 3] {
        dict set nets $net 1
      }
    }
  }
  return [dict keys $nets]
}

# Counts of what differs from the snapshot, for the stage's report
proc eco_changes {before} {
  set after [eco_snapshot]
  set added 0
  set resized 0
  set moved 0
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
      incr resized
    } elseif {[lrange $old 1 2] ne [lrange $state 1 2]} {
      incr moved
    }
  }
  set removed 0
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  return [list added $added resized $resized moved $moved removed $removed]
}

# Worst and total setup slack at SS and hold slack at FF of core_clk, with the slew and
# capacitance violations, printed under a label
proc eco_report {label} {
  set setup [dict get [clock_slacks max ss] core_clk]
  set hold [dict get [clock_slacks min ff] core_clk]
  puts [format "ECO %s: setup at SS %.1f ps (total %.1f ps, %d endpoints), hold at FF %.1f ps (%d endpoints), %d slew and %d capacitance violations" \
    $label [lindex $setup 0] [lindex $setup 1] [lindex $setup 2] [lindex $hold 0] [lindex $hold 2] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Each changed net loses its wires, the global route gives it guides, and the detailed
# router routes it and mends what it finds around it. The global route is the incremental
# one opened before the edits, or with global fresh a new route of the whole block.
proc eco_route {nets routing_layers iterations drc_report {global incremental}} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO: wires of $destroyed changed nets removed"
  if {$global eq "fresh"} {
    fresh_global_route eco
  } else {
    global_route -end_incremental -allow_congestion
  }
  set_routing_layers -signal $routing_layers

  # The router can stop on a pin left without an access point (DRT-1231) on a net that no
  # repair touched, beside a cell that one moved: the trial of run record R14 stopped on
  # two scan-enable pins. Such nets lose their wires too, and the router runs again.
  for {set attempt 1} {1} {incr attempt} {
    set ::eco_route_log ""
    set route [list detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $iterations]
    if {![catch {tee -variable ::eco_route_log $route} message]} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $::eco_route_log]
    if {$attempt == 3 || ![llength $pins]} {
      error "detailed route failed in attempt $attempt: $message"
    }
    set destroyed 0
    foreach {match pin} $pins {
      set split [string last / $pin]
      set inst_name [string range $pin 0 [expr {$split - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      set iterm NULL
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      }
      if {$iterm eq "NULL"} {
        error "detailed route failed on $pin, which is not a pin of this block"
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "ECO: route attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access points; wires of $destroyed more nets removed"
  }
}
