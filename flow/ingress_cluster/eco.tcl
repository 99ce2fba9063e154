source $::env(FLOW_ROOT)/flow/lib/eco.tcl
eco_read_parasitics $out/5_route.spef
eco_report "routed"
set before [eco_snapshot]
global_route -start_incremental

# UNLOADED REPEATERS
# The top's scan stitch moved each scan_out port to its chain's end and left the port's
# RTL tie-off behind: a TIELO cell into a port buffer whose output net has no load.
# write_verilog printed that net under the port's name, so every scan_out bit had two
# drivers in the final netlist. Buffers and tie cells whose output reaches nothing are
# removed with their wires. Fill goes in after this stage.
set block [ord::get_db_block]
set removed {}
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIE(LO|HI))} $master]} {
      continue
    }
    set output_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    if {$output_net ne "NULL" && ([llength [$output_net getBTerms]] || [llength [$output_net getITerms]] > 1)} {
      continue
    }
    lappend removed "[$inst getName] $master"
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
    set found 1
  }
}
puts "ECO: [llength $removed] unloaded buffers and tie cells removed"
set channel [open $reports/eco_removed.txt w]
puts $channel [join $removed \n]
close $channel

# HOLD REPORT
# Worst hold slack and failing endpoints at one corner, by the kind of path. The forwarded
# clocks' figures mix the corners here (below).
proc hold_kind {path} {
  set block [ord::get_db_block]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[$end is_top_level_port] && [regexp {^(ring_out_|pt_out_data)} [get_full_name $end]]} {
    return forwarded
  }
  foreach pin [list $start $end] side {from to} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      foreach prefix {ring_in_ pt_in_data} {
        if {[string match $prefix* $name]} {
          return $prefix
        }
      }
      if {[[[$block findBTerm $name] getNet] isDoNotTouch]} {
        return partition_ports
      }
      return ${side}_ports
    }
  }
  foreach pin [list $start $end] side {from into} {
    if {[[[$pin instance] cell] name] eq "ingress_pipe"} {
      return ${side}_partitions
    }
  }
  return top_registers
}
proc hold_by_kind {corner} {
  set found {}
  foreach path [find_timing_paths -path_delay min -scenes $corner -sort_by_slack \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set kind [hold_kind $path]
    set slack [get_property $path slack]
    if {![dict exists $found $kind]} {
      dict set found $kind [list $slack 0]
    }
    lassign [dict get $found $kind] worst count
    dict set found $kind [list [expr {min($worst, $slack)}] [incr count]]
  }
  set lines {}
  dict for {kind figures} $found {
    lappend lines [format "%s %.1f ps (%d)" $kind {*}$figures]
  }
  return [join $lines ", "]
}
proc eco_hold_report {label} {
  foreach corner {ss ff} {
    puts "ECO $label, hold misses at [string toupper $corner]: [hold_by_kind $corner]"
  }
}
eco_hold_report "routed"

# HOLD REPAIR
# At SS and FF together, with the kit's delay cells freed and setup kept. Two kinds of
# endpoint are taken out of the repair and restored after it:
# - paths from or to a port whose net is dont-touch, where the repair can place nothing:
#   the nets from a port to a partition pin (in_*, out_ready and the partitions' outputs),
#   whose hold is closed inside the partition or by the clock arrivals, and pt_in_data,
#   whose delay chains from the tree stage already take the setup slack
# - ring_out_* and pt_out_data*: with both corners loaded, the forwarded clocks take the
#   other corner's latency, so that these read a false hold miss at FF; they are timed in
#   sessions of one corner
set fixed_inputs {}
set fixed_outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [[$bterm getNet] isDoNotTouch]} {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend fixed_inputs [$bterm getName]
    } else {
      lappend fixed_outputs [$bterm getName]
    }
  }
}
set forwarded [get_ports {ring_out_* pt_out_data*}]
set_false_path -hold -from [get_ports $fixed_inputs]
set_false_path -hold -to [get_ports $fixed_outputs]
set_false_path -hold -to $forwarded
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -verbose} message]} {
  puts "WARNING: hold repair stopped: $message"
}
set_dont_use $delay_cells

# The repair leaves a few endpoints where setup is short for its cells (RSZ-0064), such as
# ring_in_* into the west stage. Each gets SLVT BUFx4, the ring's chain cell, ahead of its
# register, one at a time while hold misses and setup at SS keeps twice the cell's delay.
set leftover_cell BUFx4_ASAP7_75t_[kit_vt_suffix SLVT]
set leftover_setup 50.0                   ;# ps at SS, twice the cell's delay
set leftover 0
set endpoints [lmap path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $eco_hold_margin] {get_full_name [get_property $path endpoint]}]
foreach name $endpoints {
  if {[llength [get_ports -quiet $name]]} {
    continue
  }
  set pin [get_pins $name]
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net eq "NULL" || [$net isDoNotTouch]} {
    continue
  }
  for {set count 0} {$count < 4} {incr count} {
    if {[get_property $pin slack_min] >= $eco_hold_margin || [get_property $pin slack_max] < $leftover_setup} {
      break
    }
    insert_buffer -buffer_cell $leftover_cell -load_pins [list $pin] -buffer_name eco_hold$leftover \
      -net_name eco_hold$leftover
    incr leftover
  }
}
puts "ECO: $leftover delay cells on the endpoints that the repair left"
unset_path_exceptions -hold -from [get_ports $fixed_inputs]
unset_path_exceptions -hold -to [get_ports $fixed_outputs]
unset_path_exceptions -hold -to $forwarded
eco_report "after hold repair"
eco_hold_report "after hold repair"

# LEGALIZATION
# Only new and resized cells move, as in the partition's ECO
set locked {}
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq [lindex $state 0]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_report "legalized"
puts "ECO: [eco_changes $before]"

# ROUTE
# Only the changed nets lose their wires. The top's route stage runs the router's first
# iteration alone (2 h 41 min on the first floorplan), and routing every wire again would
# repeat it; the hold cells stand in the channels beside locked cells, on a global route
# without overflow, where the partition's route between its macro rows was congested.
eco_route [eco_changed_nets $before] $routing_layers $eco_route_iterations $reports/eco_drc.rpt
check_antennas -report_file $reports/eco_antennas.txt
