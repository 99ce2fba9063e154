# SCAN FLOPS
# swap_scan_flops rebuilds every flop, which drops it from its placement group. Membership is
# noted by name first and given back afterwards, so the strip's regions still hold the stages.
proc swap_top_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      dict set members [$inst getName] $group
    }
  }
  set swapped [swap_scan_flops $enable_port]
  dict for {name group} $members {
    set inst [$block findInst $name]
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
  return $swapped
}

# The driver of a net that is an instance output, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port that a clock pin hangs from, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set hop 0} {$hop < 32 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# What drives a flop's D input, seen through buffers and inverters: {port NAME}, {inst INST}
# or {}
proc data_source {flop} {
  set net [[$flop findITerm D] getNet]
  for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Flops in bands of the given height from south to north, every other band from east to west
proc serpentine {flops height} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int([lindex $flop 2] / $height)}] $flop
  }
  set ordered {}
  set reverse 0
  foreach band [lsort -integer [dict keys $bands]] {
    set direction [expr {$reverse ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -integer $direction -index 1 [dict get $bands $band]]
    set reverse [expr {!$reverse}]
  }
  return $ordered
}

# Cuts a list into count parts of equal length, give or take one
proc equal_parts {items count} {
  set parts {}
  set total [llength $items]
  for {set part 0} {$part < $count} {incr part} {
    lappend parts [lrange $items [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
  }
  return $parts
}

# A flop's output is also its functional net. Where the next element on the chain is further
# away than the given distance, it is fed through a buffer beside the flop, so that the
# functional net does not carry the chain's wire.
proc scan_hop {net flop x y distance} {
  if {$flop eq ""} {
    return $net
  }
  lassign [$flop getLocation] flop_x flop_y
  if {abs($x - $flop_x) + abs($y - $flop_y) <= $distance} {
    return $net
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [kit_cell BUFx2]] "[$flop getName]_scan_hop"]
  $buffer setLocation $flop_x $flop_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set hop [odb::dbNet_create $block "[$flop getName]_scan_hop"]
  [$buffer findITerm Y] connect $hop
  return $hop
}

# The point nearest to x y (dbu) on a row of the channels, as {x y}, on any side or west of x
# only. The plain channels have no rows, so a cell meant for one stands in the next channel
# with rows instead.
proc nearest_row_point {x y {side any}} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$side eq "west" && [$box xMin] > $x} {
      continue
    }
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 2000)}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_x [$box yMin]]
    }
  }
  return [lrange $best 1 2]
}

# CHAINS BY LOCATION
# The partitions stand in one row. Each core_clk chain runs west to east along the row through
# one partition chain in every other partition: the first half of the chains through the
# even partitions, the second half through the odd ones. Each pt_clk chain runs through both
# pass-through stages.
proc stitch_top_scan_chains {core_clock pt_clock} {
  global scan_chains scan_core_chains scan_in_port scan_out_port scan_lockup_cell \
    scan_reset_ports partition_pattern reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # PARTITIONS FROM WEST TO EAST
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $partition_pattern [$inst getName] -> index]} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]
  set edges [lmap inst $partitions {[$inst getBBox] xMin}]
  set count [llength $partitions]

  # FLOPS BY CLOCK
  # A synchronizer's second stage is taken out of the location order and put straight after
  # its first stage, so that the first stage's output feeds that flop alone and no chain can
  # end on a first stage.
  set domains {}
  set first_stages {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    set source [data_source $inst]
    if {[lindex $source 0] eq "port" && [lindex $source 1] in $scan_reset_ports} {
      dict set first_stages $inst 1
    }
  }
  set second_stage {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    set source [data_source $inst]
    if {[lindex $source 0] eq "inst" && [dict exists $first_stages [lindex $source 1]]} {
      dict set second_stage [lindex $source 1] $inst
      continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan flop [$inst getName] has no clock port"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst $x $y]
  }
  if {[dict size $second_stage] != [dict size $first_stages]} {
    error "[dict size $first_stages] synchronizer first stages but [dict size $second_stage] second stages"
  }
  if {[lsort [dict keys $domains]] ne [lsort [list $core_clock $pt_clock]]} {
    error "scan flops on [dict keys $domains], the chains serve $core_clock and $pt_clock"
  }

  # CORE CHAINS
  # Band b holds the flops between the west edges of partitions b and b + 1. Each band is cut
  # by height into one part per chain, so that chain c runs east in its own slice of the row.
  # A band's odd flops go to the chains that have the fewest so far, which keeps the chains
  # within one flop of each other.
  set bands {}
  for {set column 0} {$column < $count} {incr column} {
    dict set bands $column {}
  }
  foreach flop [dict get $domains $core_clock] {
    set band 0
    for {set column 1} {$column < $count} {incr column} {
      if {[lindex $flop 1] >= [lindex $edges $column]} {
        set band $column
      }
    }
    dict lappend bands $band $flop
  }
  set totals [lrepeat $scan_core_chains 0]
  set parts {}
  dict for {band flops} $bands {
    set size [expr {[llength $flops] / $scan_core_chains}]
    set extra [expr {[llength $flops] % $scan_core_chains}]
    set fewest {}
    for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
      lappend fewest [list [lindex $totals $chain] $chain]
    }
    set larger [lmap item [lrange [lsort -integer -index 0 [lsort -integer -index 1 $fewest]] 0 [expr {$extra - 1}]] {
      lindex $item 1
    }]
    set sorted [lsort -integer -index 2 $flops]
    set start 0
    set band_parts {}
    for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
      set length [expr {$size + ($chain in $larger)}]
      lappend band_parts [lrange $sorted $start [expr {$start + $length - 1}]]
      incr start $length
      lset totals $chain [expr {[lindex $totals $chain] + $length}]
    }
    dict set parts $band $band_parts
  }
  set partition_chains [expr {$scan_core_chains / 2}]
  set orders {}
  for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set parity [expr {$chain / $partition_chains}]
    set order {}
    for {set column 0} {$column < $count} {incr column} {
      if {$column % 2 == $parity} {
        lappend order [list partition [lindex $partitions $column] [expr {$chain % $partition_chains}]]
      }
      foreach flop [lsort -integer -index 1 [lindex [dict get $parts $column] $chain]] {
        lappend order [list flop [lindex $flop 0]]
      }
    }
    lappend orders $order
  }

  # PASS-THROUGH CHAINS
  # Each stage is cut by height, one part per chain, and each part is taken in bands of about
  # ten rows.
  set pt_chains [expr {$scan_chains - $scan_core_chains}]
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set west {}
  set east {}
  foreach flop [dict get $domains $pt_clock] {
    if {[lindex $flop 1] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  set west_parts [equal_parts [lsort -integer -index 2 $west] $pt_chains]
  set east_parts [equal_parts [lsort -integer -index 2 $east] $pt_chains]
  for {set chain 0} {$chain < $pt_chains} {incr chain} {
    set order {}
    foreach flop [concat [serpentine [lindex $west_parts $chain] [expr {3 * $dbu}]] \
        [serpentine [lindex $east_parts $chain] [expr {3 * $dbu}]]] {
      lappend order [list flop [lindex $flop 0]]
    }
    lappend orders $order
  }

  # SYNCHRONIZERS
  set placed {}
  foreach order $orders {
    set chain {}
    foreach element $order {
      lappend chain $element
      set inst [lindex $element 1]
      if {[lindex $element 0] eq "flop" && [dict exists $second_stage $inst]} {
        lappend chain [list flop [dict get $second_stage $inst]]
      }
    }
    lappend placed $chain
  }
  set orders $placed

  # STITCHING
  # Every element takes the previous net on its scan input: SI of a flop, D of a lockup latch,
  # scan_in[k] of a partition. A lockup latch on core_clk, open while the clock is low, goes
  # before and after each partition chain, because the partition's flops hang on a branch of
  # the tree of their own.
  set report [open $reports/scan_chains.txt w]
  set clock_net [[$block findBTerm $core_clock] getNet]
  set latch_master [[ord::get_db] findMaster $scan_lockup_cell]
  set buffer_master [[ord::get_db] findMaster [kit_cell BUFx2]]
  set lengths {}
  set latches 0
  set hop_distance [expr {20 * $dbu}]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set previous_flop ""
    set flops 0
    set position 0
    puts $report "chain $chain from $scan_in_port\[$chain\]"
    foreach element [lindex $orders $chain] {
      lassign $element kind inst index
      if {$kind eq "flop"} {
        lassign [$inst getLocation] x y
        [$inst findITerm SI] connect [scan_hop $previous $previous_flop $x $y $hop_distance]
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan"]
          $output connect $previous
        }
        # A synchronizer's first stage feeds its second stage and nothing else
        set previous_flop [expr {[dict exists $first_stages $inst] ? "" : $inst}]
        incr flops
        puts $report "  [incr position] flop [$inst getName] SI QN"
        continue
      }

      # partition chain, between two lockup latches beside its scan pins on the west edge.
      # Where a plain channel lies west of the partition, the chain comes in from the channel
      # west of the plain one and leaves to the nearest one, which may lie east of the
      # partition, so that the chain crosses each partition once.
      set pin_box [[$inst findITerm "scan_in\[$index\]"] getBBox]
      set pin_x [expr {[$pin_box xMin] - 2 * $dbu}]
      set pipeline [lindex [regexp -inline $partition_pattern [$inst getName]] 1]
      foreach side {in out} {
        lassign [nearest_row_point $pin_x [$pin_box yMin] [expr {$side eq "in" ? "west" : "any"}]] x y
        set name scan_lockup_${chain}_pipeline${pipeline}_$side
        set latch [odb::dbInst_create $block $latch_master $name]
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect $clock_net
        [$latch findITerm D] connect [scan_hop $previous $previous_flop $x $y $hop_distance]
        set previous_flop ""
        set previous [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $previous
        incr latches
        puts $report "  [incr position] latch $name D Q"
        if {$side eq "in"} {
          set pin [$inst findITerm "scan_in\[$index\]"]
          $pin disconnect
          $pin connect $previous
          set output [$inst findITerm "scan_out\[$index\]"]
          set previous [$output getNet]
          if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_out_$index"]
            $output connect $previous
          }
          puts $report "  [incr position] partition [$inst getName] scan_in\[$index\] scan_out\[$index\]"
        }
      }
    }
    if {[lindex $element 0] eq "flop" && [dict exists $first_stages [lindex $element 1]]} {
      error "chain $chain ends on the synchronizer first stage [[lindex $element 1] getName]"
    }

    # The port's own net was tied low in the RTL, through a port buffer. It takes the chain's
    # last element, through a buffer where that element already drives a port, and the old
    # net goes with its buffer and tie cell. Left in place, the old net kept the port's name
    # in write_verilog, a second driver of the port (run record R09).
    if {[llength [$previous getBTerms]]} {
      set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
      lassign [[lindex $element 1] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block scan_out_$chain]
      [$buffer findITerm Y] connect $previous
    }
    set port [$block findBTerm "$scan_out_port\[$chain\]"]
    set stale [$port getNet]
    $port disconnect
    $port connect $previous
    if {$stale ne "NULL"} {
      remove_tie_off $stale
    }
    puts $report "  to $scan_out_port\[$chain\]"
    lappend lengths $flops
  }

  # Tie cells that held the partitions' scan inputs and the scan outputs now drive nothing
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }

  set core_lengths [lrange $lengths 0 [expr {$scan_core_chains - 1}]]
  set pt_lengths [lrange $lengths $scan_core_chains end]
  puts $report "core_clk chains: [join $core_lengths {, }] top flops, 3 partition chains and 6 lockup latches each"
  puts $report "pt_clk chains: [join $pt_lengths {, }] flops"
  close $report
  puts "Scan: $scan_core_chains chains on $core_clock of [join $core_lengths {, }] top flops with three partition chains each"
  puts "Scan: $pt_chains chains on $pt_clock of [join $pt_lengths {, }] flops"
  puts "Scan: $latches lockup latches, $removed tie cells removed"
  return $lengths
}
