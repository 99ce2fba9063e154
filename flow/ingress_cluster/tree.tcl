source $::env(FLOW_ROOT)/flow/lib/gates.tcl
source $::env(FLOW_ROOT)/flow/lib/taps.tcl
set block [ord::get_db_block]
set core_net [$block findNet core_clk]
set pt_net [$block findNet pt_clk]
set buffer [kit_cell BUFx12]
set delay_buffer [kit_cell BUFx4]

# CLOCK GATES
split_clock_gates 32

# PARTITIONS AND FORWARDED CLOCKS OFF THE NETS
# The builder would put the partitions on a macro tree of their own, without their inner
# delay. They get a tree by script below, and the top's registers are delayed to match.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm core_clk]
    if {[$pin getNet] ne $core_net} {
      error "[$inst getName] is not clocked from the core_clk port net"
    }
    $pin disconnect
    lappend partition_pins $pin
  }
}
set core_forward [[$block findInst u_core_clk_out.u_buffer] findITerm A]
set pt_forward [[$block findInst u_pt_clk_out.u_buffer] findITerm A]
$core_forward disconnect
$pt_forward disconnect

# ROWS
# Cells stand in the channels only. {x0 x1} of each channel's rows, and the rows' lowest
# and highest y, all in dbu.
set row_spans {}
set row_low ""
set row_high ""
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_spans [$box xMin] [$box xMax]
  if {$row_low eq "" || [$box yMin] < $row_low} {
    set row_low [$box yMin]
  }
  if {$row_high eq "" || [$box yMax] > $row_high} {
    set row_high [$box yMax]
  }
}
# The nearest point to x y that a row covers, as {x y}
proc to_rows {x y} {
  global row_spans row_low row_high
  set y [expr {min(max($y, $row_low), $row_high - 270)}]
  set best ""
  dict for {x0 x1} $row_spans {
    if {$x >= $x0 && $x < $x1} {
      return [list $x $y]
    }
    set snapped [expr {min(max($x, $x0 + 1000), $x1 - 2000)}]
    if {$best eq "" || abs($snapped - $x) < abs($best - $x)} {
      set best $snapped
    }
  }
  return [list $best $y]
}

# REGISTER TREES
# The registers stand in channels up to 950 um apart, and the builder puts some of its
# buffers over the partitions or in the plain channels, where no row lies within the
# legalizer's reach (DPL-0036). Each such cell is moved to the nearest row first.
proc cells_to_rows {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    set target [to_rows $x $y]
    if {$target ne [list $x $y]} {
      $inst setLocation {*}$target
      incr moved
    }
  }
  return $moved
}
clock_tree_synthesis -root_buf $buffer -buf_list [list [kit_cell BUFx4] [kit_cell BUFx8] $buffer] \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load
puts "Register trees: [cells_to_rows] cells moved to the channels' rows"
# PARTITION TREE
# A trunk at the partitions' mid-height from the west pin to the root in the centre channel,
# then one branch per partition of equal length and equal repeater count, so that the
# branches match at every corner. The branch of the partition whose clock pin is at the root
# runs east and back. Each branch's last driver feeds one partition's clock pin.
# A net named like its driver makes the SPEF's node names ambiguous, so the net takes _out
proc place_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[to_rows [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  $buffer setPlacementStatus PLACED
  return $output
}

set core_port [$block findBTerm core_clk]
lassign [$core_port getFirstPinLocation] placed port_x port_y
set spine_y [ord::dbu_to_microns $port_y]
set columns {}
foreach pin $partition_pins {
  lassign [$pin getAvgXY] found x y
  dict lappend columns [ord::dbu_to_microns $x] $pin
}
set column_xs [lsort -real [dict keys $columns]]
set root_x [lindex $column_xs [expr {[llength $column_xs] / 2}]]
set branch_length 0.0
foreach x $column_xs {
  set branch_length [expr {max($branch_length, abs($x - $root_x))}]
}
set segment 90.0
set trunk_steps [expr {int(ceil(($root_x - [ord::dbu_to_microns $port_x]) / $segment))}]
set branch_steps [expr {int(ceil($branch_length / $segment))}]

set net $core_net
for {set step 1} {$step <= $trunk_steps} {incr step} {
  set x [expr {[ord::dbu_to_microns $port_x] + ($root_x - [ord::dbu_to_microns $port_x]) * $step / $trunk_steps}]
  set net [place_buffer partition_clock_trunk$step $buffer $net $x $spine_y]
}
set root $net

set drivers {}
foreach x $column_xs {
  set index [lsearch -exact $column_xs $x]
  set net $root
  for {set step 1} {$step <= $branch_steps} {incr step} {
    set travelled [expr {$branch_length * $step / $branch_steps}]
    if {$x == $root_x} {
      set along [expr {$travelled <= $branch_length / 2 ? $travelled : $branch_length - $travelled}]
      set branch_x [expr {$root_x + $along}]
    } else {
      set branch_x [expr {$root_x + ($x > $root_x ? 1 : -1) * $travelled}]
    }
    set name partition_clock_column${index}_$step
    if {$step == $branch_steps} {
      set name partition_clock_column$index
      set branch_x [expr {$x - 2.0}]
    }
    set net [place_buffer $name $buffer $net $branch_x $spine_y]
  }
  foreach pin [dict get $columns $x] {
    $pin connect $net
  }
  lappend drivers [$block findInst partition_clock_column$index]
}
detailed_placement
estimate_parasitics -placement

# LONG CLOCK WIRES
# The clock stage buffers wires longer than its limit after this script. Done here
# instead, so that the trims below see the buffered trees: after the stage's own pass the
# top's registers arrived 250 ps earlier than the trims had set them.
repair_clock_nets
puts "Long clock wires: [cells_to_rows] buffers moved to the channels' rows"
detailed_placement
estimate_parasitics -placement

# What the placement leaves unequal is trimmed with chains of buffers ahead of the earlier
# column drivers. Two rounds, since a chain's delay is known only once it is placed.
foreach round {1 2} {
  set arrivals {}
  foreach driver $drivers {
    lappend arrivals [clock_arrival_at [sta_pin [$driver findITerm Y]] core_clk ss]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set step_delay 22.0
  foreach driver $drivers arrival $arrivals {
    set count [expr {round(($latest - $arrival) / $step_delay)}]
    if {$count > 0} {
      lassign [$driver getLocation] x y
      insert_delay_chain [$driver findITerm A] $count [[ord::get_db] findMaster $delay_buffer] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$driver getName]_delay$round
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
foreach pin $partition_pins {
  puts [format "Partition clock: %s at %.1f ps" [$pin getName /] [clock_arrival_at [sta_pin $pin] core_clk ss]]
}

# TOP REGISTERS AGAINST THE PARTITIONS
# The partitions' registers see the pin arrival plus their own tree, which the partition's
# views record. The top's register tree is delayed at its root by the difference.
set channel [open $::env(FLOW_BUILD)/ingress_pipe/[view_dir]/ingress_pipe.ss.latency]
set inner [dict get [read $channel] core_clk]
close $channel
set pin_arrivals {}
foreach pin $partition_pins {
  lappend pin_arrivals [clock_arrival_at [sta_pin $pin] core_clk ss]
}
set target [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals] + $inner}]
set mean [mean_clock_arrival core_clk ss]
set count [expr {round(($target - $mean) / $step_delay)}]
puts [format "Top registers: mean %.1f ps, partition registers about %.1f ps, %d delay buffers" $mean $target $count]
if {$count > 30} {
  error "the top's registers would need $count delay buffers: check the partition's views and latency"
}
if {$count > 0} {
  set chain 0
  foreach term [$core_net getITerms] {
    if {[$term isInputSignal] && ![string match partition_clock_* [[$term getInst] getName]]} {
      lassign [[$term getInst] getLocation] x y
      insert_delay_chain $term $count [[ord::get_db] findMaster $delay_buffer] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] top_clock_delay$chain
      incr chain
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
puts [format "Top registers: mean %.1f ps after the delay" [mean_clock_arrival core_clk ss]]
report_clock_skew -digits 1

# FORWARDED CLOCKS
# Each forwarded clock leaves from the tree net whose arrival matches the registers that
# launch the data beside it, less the forward delay. The forwarded clock then reaches the
# pin about as the data leaves, which holds at FF and leaves most of the setup window at SS.
# On the mean of all registers, core_clk_out left 450 ps after the ring's east stage and
# missed hold by 560 ps at FF.
proc launch_arrival {pattern clock} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [string match $pattern [$inst getName]]} {
      lappend arrivals [clock_arrival_at [sta_pin $clock_pin] $clock ss]
    }
  }
  if {![llength $arrivals]} {
    error "no register matches $pattern"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set forward_delay 80.0
foreach {pin net clock pattern} [list $core_forward $core_net core_clk ring_out_* $pt_forward $pt_net pt_clk pt_out_data*] {
  set target [expr {[launch_arrival $pattern $clock] - $forward_delay}]
  tap_clock_pins [list $pin] [clock_tree_nets $net $clock ss] $target
}
estimate_parasitics -placement
foreach {pin clock pattern} [list $core_forward core_clk ring_out_* $pt_forward pt_clk pt_out_data*] {
  puts [format "Forwarded clock: %s at %.1f ps, launching registers at %.1f ps" [$pin getName /] \
    [clock_arrival_at [sta_pin $pin] $clock ss] [launch_arrival $pattern $clock]]
}
