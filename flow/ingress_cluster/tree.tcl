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

# CELLS OVER THE PARTITIONS
# The builder puts some of its buffers over the partitions or in the plain channels, where
# no row lies within the legalizer's reach (DPL-0036). Each such cell is moved to the
# nearest row first.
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

# CHANNEL TREE
# One buffer for each hop between channels, on the partitions' mid-height, in place of the
# builder's tree from the port and a scripted tree of 90 um steps. The hops over the
# partitions route on M6, and buffers stand only where a channel has rows, so every hop
# runs from one such channel to the next. Stacked 90 um steps and the trims that they needed
# had put the partition pins at 890 to 975 ps at SS (run record R25).
#
#   root          west channel, drives the three heads in the first pass-through channel
#   west head     back to the west channel: pipeline 0 and the west registers
#   loop head     to the centre channel and back: pipelines 1 and 2, the first channel's registers
#   east head     to the centre channel and on to the second pass-through channel:
#                 pipelines 3 to 5, the centre's and the second channel's registers, the east channel
#
# Each pin's path then crosses three hops of 150 to 170 um or two of 300 um after the root's,
# which match at both corners, since the hops' wire delay is the same at SS and FF.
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

# Channels with rows, from west to east, as {x0 x1} in um
set row_channels {}
dict for {x0 x1} $row_spans {
  lappend row_channels [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1]]
}
set row_channels [lsort -real -index 0 $row_channels]
if {[llength $row_channels] != 5} {
  error "the channel tree expects five channels with rows, found [llength $row_channels]"
}
proc channel_x {index side} {
  lassign [lindex $::row_channels $index] x0 x1
  return [dict get [list west [expr {$x0 + 1.0}] middle [expr {($x0 + $x1) / 2.0}] east [expr {$x1 - 3.0}]] $side]
}
set columns {}
foreach pin $partition_pins {
  lassign [$pin getAvgXY] found x y
  dict lappend columns [ord::dbu_to_microns $x] $pin
}
set column_xs [lsort -real [dict keys $columns]]
if {[llength $column_xs] != 6} {
  error "the channel tree expects six partition columns, found [llength $column_xs]"
}

set core_port [$block findBTerm core_clk]
lassign [$core_port getFirstPinLocation] placed port_x port_y
set spine_y [ord::dbu_to_microns $port_y]
set hop_buffer [kit_cell BUFx16f]

set root [place_buffer clock_root $hop_buffer $core_net [channel_x 0 east] $spine_y]
set west_head [place_buffer clock_west_head $hop_buffer $root [channel_x 1 west] $spine_y]
set loop_head [place_buffer clock_loop_head $hop_buffer $root [channel_x 1 east] $spine_y]
set east_head [place_buffer clock_east_head $hop_buffer $root [channel_x 1 east] $spine_y]
set loop [place_buffer clock_loop $hop_buffer $loop_head [channel_x 2 west] $spine_y]
set east [place_buffer clock_east $hop_buffer $east_head [channel_x 2 east] $spine_y]
set ring_east [place_buffer clock_ring_east $hop_buffer $east [channel_x 3 east] $spine_y]

# Pin drivers: {column input channel side}
set drivers {}
foreach {column input channel side} [list 0 $west_head 0 east 1 $loop 1 west 2 $loop 1 east \
    3 $east 3 west 4 $east 3 east 5 $east 3 east] {
  set net [place_buffer partition_clock_column$column $hop_buffer $input [channel_x $channel $side] $spine_y]
  foreach pin [dict get $columns [lindex $column_xs $column]] {
    $pin connect $net
  }
  lappend drivers [$block findInst partition_clock_column$column]
}

# Register taps, one for each channel, beside the pin drivers of that channel: {name input channel}
set taps {}
foreach {name input channel} [list west $west_head 0 first $loop 1 centre $east_head 2 \
    second $east 3 east $ring_east 4] {
  set side [expr {$channel == 4 ? "west" : "middle"}]
  dict set taps $channel [place_buffer register_clock_$name $hop_buffer $input [channel_x $channel $side] $spine_y]
}

# Every other sink of the port net moves to the tap of its channel
set moved 0
foreach term [$core_net getITerms] {
  set inst [$term getInst]
  if {![$term isInputSignal] || [$inst getName] eq "clock_root"} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set nearest 0
  set distance ""
  foreach channel [dict keys $taps] {
    lassign [lindex $row_channels $channel] x0 x1
    set away [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
    if {$distance eq "" || $away < $distance} {
      set distance $away
      set nearest $channel
    }
  }
  $term disconnect
  $term connect [dict get $taps $nearest]
  incr moved
}
puts "Channel tree: $moved sinks moved to the register taps"

# PASS-THROUGH CLOCK
# pt_clk takes the same hops to a point in the centre channel, and from there one hop each to
# the two pass-through stages, so that both stand at one depth from one point. Its other
# sinks go to the nearer of the two taps. From the port the builder's root stood 550 um
# away, and the stage's wire buffering put three buffers on that one net.
set pt_port [$block findBTerm pt_clk]
lassign [$pt_port getFirstPinLocation] placed pt_port_x pt_port_y
set pt_y [ord::dbu_to_microns $pt_port_y]
set pt_root [place_buffer pt_clock_root $hop_buffer $pt_net [channel_x 0 east] $pt_y]
set pt_head [place_buffer pt_clock_head $hop_buffer $pt_root [channel_x 1 east] $pt_y]
set pt_centre [place_buffer pt_clock_centre $hop_buffer $pt_head [channel_x 2 middle] $pt_y]
set pt_taps [dict create 1 [place_buffer pt_clock_first $hop_buffer $pt_centre [channel_x 1 middle] $pt_y] \
  3 [place_buffer pt_clock_second $hop_buffer $pt_centre [channel_x 3 middle] $pt_y]]
set middle_x [expr {([channel_x 1 middle] + [channel_x 3 middle]) / 2.0}]
foreach term [$pt_net getITerms] {
  set inst [$term getInst]
  if {![$term isInputSignal] || [$inst getName] eq "pt_clock_root"} {
    continue
  }
  lassign [$inst getLocation] x y
  $term disconnect
  $term connect [dict get $pt_taps [expr {[ord::dbu_to_microns $x] < $middle_x ? 1 : 3}]]
}

# REGISTER TREES
# The builder works only on the nets it is given. Without the list it buffers the channel
# tree again, and a net behind a clock gate gets no tree unless it is listed. The names go
# as one string split at spaces, so those with escaped brackets must not be braced.
set tree_nets [lmap net [dict values $taps] {$net getName}]
foreach net [dict values $pt_taps] {
  lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
clock_tree_synthesis -root_buf $buffer -buf_list [list [kit_cell BUFx4] [kit_cell BUFx8] $buffer] \
  -sink_clustering_enable -dont_use_dummy_load -clk_nets [join $tree_nets]
puts "Register trees: [cells_to_rows] cells moved to the channels' rows"
detailed_placement
estimate_parasitics -placement

# LONG CLOCK WIRES
# The clock stage buffers wires longer than its limit after this script. Done here
# instead, so that the trims below see the buffered trees: after the stage's own pass the
# top's registers arrived 250 ps earlier than the trims had set them. The limit, which the
# stage uses too, stays above the channel tree's hops of about 300 um, which the tool
# measured at up to 320 um, since a buffer over a partition has no row to stand in.
set clock_wire_limit 400.0                ;# um
repair_clock_nets -max_wire_length $clock_wire_limit
puts "Long clock wires: [cells_to_rows] buffers moved to the channels' rows"
detailed_placement
estimate_parasitics -placement

# What the placement leaves unequal is trimmed with chains of buffers ahead of the earlier
# column drivers, on the arrival at the pins, since the drivers of pipelines 1 and 5 stand
# 150 um from theirs. Two rounds, since a chain's delay is known only once it is placed.
set step_delay 26.0
foreach round {1 2} {
  set arrivals {}
  foreach driver $drivers {
    set net [[$driver findITerm Y] getNet]
    set pin ""
    foreach term [$net getITerms] {
      if {[[[$term getInst] getMaster] isBlock]} {
        set pin $term
      }
    }
    lappend arrivals [clock_arrival_at [sta_pin $pin] core_clk ss]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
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
# views record. Each channel's register tree is delayed at its tap by the difference.
proc registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[[$term getMTerm] getName] eq "CLK"} {
        lappend found $term
      }
    }
  }
  return $found
}
proc mean_arrival {terms corner} {
  set total 0.0
  foreach term $terms {
    set total [expr {$total + [clock_arrival_at [sta_pin $term] core_clk $corner]}]
  }
  return [expr {$total / [llength $terms]}]
}

foreach corner {ss ff} {
  set channel [open $::env(FLOW_BUILD)/ingress_pipe/[view_dir]/ingress_pipe.$corner.latency]
  set inner [dict get [read $channel] core_clk]
  close $channel
  set pin_arrivals {}
  foreach pin $partition_pins {
    lappend pin_arrivals [clock_arrival_at [sta_pin $pin] core_clk $corner]
  }
  set partition_target($corner) [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals] + $inner}]
}

# The first round sets half of the delay at SS, at 26 ps a buffer. The second round takes
# each tap's step at both corners from the first, and sets the count that leaves the
# registers nearest the partitions' registers at the worse corner. The chains gain less on
# the partitions' trees at FF, so that set at SS alone left the top's registers 47 ps early
# at FF. Chains in a full channel spread out and gave up to 40 ps a buffer at SS.
set first_means {}
set first_counts {}
foreach round {1 2} {
  dict for {index net} $taps {
    set registers [registers_below $net]
    if {![llength $registers]} {
      continue
    }
    set mean [mean_arrival $registers ss]
    set mean_fast [mean_arrival $registers ff]
    if {$round == 1} {
      set count [expr {int(0.5 * ($partition_target(ss) - $mean) / $step_delay)}]
      dict set first_means $index [list $mean $mean_fast]
      dict set first_counts $index $count
    } else {
      lassign [dict get $first_means $index] first first_fast
      set done [dict get $first_counts $index]
      set step $step_delay
      set step_fast [expr {$step_delay / 1.7}]
      if {$done > 0} {
        set step [expr {($mean - $first) / $done}]
        set step_fast [expr {($mean_fast - $first_fast) / $done}]
      }
      set count 0
      set best ""
      for {set trial 0} {$trial <= 30} {incr trial} {
        set miss [expr {max(abs($mean + $trial * $step - $partition_target(ss)), abs($mean_fast + $trial * $step_fast - $partition_target(ff)))}]
        if {$best eq "" || $miss < $best} {
          set best $miss
          set count $trial
        }
      }
    }
    puts [format "Top registers, round %d: %d on %s, mean %.1f ps at SS and %.1f at FF, partition registers about %.1f and %.1f, %d delay buffers" \
      $round [llength $registers] [$net getName] $mean $mean_fast $partition_target(ss) $partition_target(ff) $count]
    if {$count > 30} {
      error "[$net getName] would need $count delay buffers: check the partition's views and latency"
    }
    if {$count > 0} {
      set tap ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set tap [$term getInst]
        }
      }
      lassign [$tap getLocation] x y
      insert_delay_chain [$tap findITerm A] $count [[ord::get_db] findMaster $delay_buffer] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$tap getName]_delay$round
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
dict for {index net} $taps {
  set registers [registers_below $net]
  if {[llength $registers]} {
    puts [format "Top registers: %s at %.1f ps at SS and %.1f at FF after the delay" [$net getName] \
      [mean_arrival $registers ss] [mean_arrival $registers ff]]
  }
}
puts [format "Top registers: mean %.1f ps at SS and %.1f at FF after the delay" [mean_clock_arrival core_clk ss] \
  [mean_clock_arrival core_clk ff]]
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

# WEST INPUT DELAY
# ring_in_* and pt_in_data are timed at the pins, while their first stages stand at their
# domain's mean arrival. Each input gets a chain of buffers ahead of its first stage, sized
# for hold at FF but no longer than its setup slack at SS allows, in two rounds, since a
# chain's delay is known only once it is placed.
proc input_slack {port min_max corner} {
  set paths [find_timing_paths -path_delay $min_max -scenes $corner -from [get_ports $port]]
  if {![llength $paths]} {
    error "no $min_max path from $port at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

# inputs: {port pin x y} with the pin that the chain goes ahead of and the chain's place;
# hold_delay and setup_delay are first guesses of a cell's delay at FF and at SS, and
# setup_margin the setup slack at SS that the chains leave. The first round spends at most
# three quarters of an input's setup slack. The second takes the mean delay at FF from the
# first, and each input's own delay at SS, since a chain placed away from its pin adds a
# detour of its own.
proc pad_inputs {label inputs master hold_delay setup_delay setup_margin max_count} {
  set hold_target 12.0                    ;# ps at FF, above the hold repair's margin
  set losses [lrepeat [llength $inputs] $setup_delay]
  foreach round {1 2} share {0.75 1.0} {
    set before {}
    set counts {}
    set capped 0
    foreach input $inputs loss $losses {
      lassign $input port pin x y
      set hold [input_slack $port min ff]
      set setup [input_slack $port max ss]
      set count [expr {int(ceil(($hold_target - $hold) / $hold_delay))}]
      set allowed [expr {int(floor($share * ($setup - $setup_margin) / $loss))}]
      if {$count > $allowed} {
        set count $allowed
        incr capped
      }
      if {$count > $max_count} {
        error "$port would need $count delay cells: check the tree's insertion delay"
      }
      set inserted 0
      if {$count > 0} {
        set inserted [insert_delay_chain $pin $count $master $x $y [regsub -all {[^A-Za-z0-9_]} $port _]_hold$round]
      }
      lappend before [list $hold $setup]
      lappend counts $inserted
    }
    detailed_placement
    estimate_parasitics -placement
    set gains {}
    set measured {}
    foreach input $inputs slacks $before count $counts loss $losses {
      if {$count > 0} {
        set port [lindex $input 0]
        lappend gains [expr {([input_slack $port min ff] - [lindex $slacks 0]) / $count}]
        set loss [expr {max(1.0, ([lindex $slacks 1] - [input_slack $port max ss]) / $count)}]
      }
      lappend measured $loss
    }
    set losses $measured
    if {[llength $gains]} {
      set hold_delay [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
    }
    puts [format "%s input delay, round %d: %d cells on %d inputs, %d held to their setup slack, %.1f ps a cell at FF and %.1f at SS, worst hold slack before %.1f ps" \
      $label $round [tcl::mathop::+ {*}$counts] [llength $inputs] $capped $hold_delay \
      [expr {[tcl::mathop::+ {*}$losses] / [llength $losses]}] [tcl::mathfunc::min {*}[lmap slacks $before {lindex $slacks 0}]]]
  }
  set hold_slacks [lmap input $inputs {input_slack [lindex $input 0] min ff}]
  set setup_slacks [lmap input $inputs {input_slack [lindex $input 0] max ss}]
  puts [format "%s input delay: worst hold slack at FF %.1f ps, worst setup slack at SS %.1f ps" \
    $label [tcl::mathfunc::min {*}$hold_slacks] [tcl::mathfunc::min {*}$setup_slacks]]
}

# Ring: SLVT BUFx4. With the 5% derates, such a chain took 1.9 times as long at SS as at FF,
# against 2.2 times for chains of HB4xp67 or of LVT BUFx2, and only it stayed within the
# setup budget at SS. Each input's chain stands at a height of its own in a band of the west
# channel around the ring's pins. Placed at the inputs' drivers, the 2,800 buffers
# overflowed the channel's M3 beside the pins (30 units). The stage's hold repair mends what
# the estimate leaves.
set ring_ports {}
foreach bterm [$block getBTerms] {
  if {[string match ring_in_* [$bterm getName]]} {
    lappend ring_ports $bterm
  }
}
set west_x [channel_x 0 middle]
set pin_ys [lmap bterm $ring_ports {lindex [$bterm getFirstPinLocation] 2}]
set band_height 150.0                     ;# um
set west_bottom [expr {max([ord::dbu_to_microns $row_low], [ord::dbu_to_microns [tcl::mathop::+ {*}$pin_ys]] / [llength $pin_ys] - $band_height / 2.0)}]
set west_height [expr {min($band_height, [ord::dbu_to_microns $row_high] - $west_bottom)}]
set ring_inputs {}
set index 0
foreach bterm $ring_ports {
  set y [expr {$west_bottom + ($index + 0.5) * $west_height / [llength $ring_ports]}]
  lappend ring_inputs [list [$bterm getName] [lindex [[$bterm getNet] getITerms] 0] $west_x $y]
  incr index
}
pad_inputs Ring $ring_inputs [[ord::get_db] findMaster BUFx4_ASAP7_75t_[kit_vt_suffix SLVT]] 14.0 27.0 25.0 60

# Pass-through: LVT HB4xp67, the kit's delay cell, with twice a BUFx4's delay in the same
# area. The first stage is clocked about 455 ps after the pin at FF and 550 ps at SS, and
# only chains that take at most 2.2 times as long at SS as at FF could meet hold at FF
# within setup at SS: SLVT buffers, about 15,000 of them, beyond the SLVT limit. The chains
# are therefore as long as setup allows, and hold stays short (run record R31). They leave
# 150 ps of setup at SS, since the global route takes about 135 ps of it from this
# estimate: pt_clk arrives earlier on M4 to M7 than on the M5 estimate, and the 300 um
# wires are slower.
# The chains go in after the stage's slew repair has buffered those wires. Sized on their
# slews before it, some inputs kept 350 ps of setup and missed hold at SS by 90 ps. Each
# chain stands ahead of its first stage's gate, spread from 30 um below the gates to the
# highest in their order, since all at the gates they overfilled the rows (DPL-0036).
# The nets from each port to its first-stage register are then kept from the stage's hold
# repair, which on these inputs put delay cells behind the west repeaters and between the
# gates and registers, and took setup at SS to -221 ps.
proc tree_after_repair {} {
  set block [ord::get_db_block]
  set pass_inputs {}
  foreach bterm [$block getBTerms] {
    if {![string match pt_in_data* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    while {1} {
      set loads {}
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
          lappend loads $term
        }
      }
      if {[llength $loads] != 1} {
        error "[$bterm getName] reaches [llength $loads] loads, not one first-stage gate"
      }
      set load [lindex $loads 0]
      set inst [$load getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm Y] getNet]
    }
    lassign [$inst getLocation] x y
    lappend pass_inputs [list [$bterm getName] $load [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set pass_inputs [lsort -real -index 3 $pass_inputs]
  set top [lindex $pass_inputs end 3]
  set bottom [expr {[lindex $pass_inputs 0 3] - 30.0}]
  set spread {}
  set index 0
  foreach input $pass_inputs {
    lset input 3 [expr {$bottom + ($index + 0.5) * ($top - $bottom) / [llength $pass_inputs]}]
    lappend spread $input
    incr index
  }
  pad_inputs Pass-through $spread [[ord::get_db] findMaster HB4xp67_ASAP7_75t_[kit_vt_suffix LVT]] 30.0 90.0 150.0 20

  set kept 0
  foreach bterm [$block getBTerms] {
    if {![string match pt_in_data* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      $net setDoNotTouch 1
      incr kept
      set loads {}
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
          lappend loads $term
        }
      }
      set inst [[lindex $loads 0] getInst]
      if {[llength $loads] != 1 || [$inst findITerm CLK] ne "NULL"} {
        break
      }
      set net NULL
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set net [$term getNet]
        }
      }
    }
  }
  puts "Pass-through inputs: $kept nets kept from repair"
}
