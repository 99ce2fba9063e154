# SCAN INSERTION BY DATABASE EDIT
# scan_replace crashes on ASAP7, so each DFFHQNx1..3 is rebuilt as the SDFHx1..3 of the same
# Vt under the same name, with SE on the scan enable port. Only QN exists on SDFH: in shift
# the stored bit is the complement of SI, so every chain inverts at each flop and the bench
# must expect scan_out to equal scan_in delayed by the chain length and inverted that many
# times.

proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "Scan: $swapped flops swapped for scan flops"
  return $swapped
}

# Removes a net that no longer has a load, with the buffers and tie cells that drove it
proc remove_tie_off {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set driver [$term getInst]
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      set terms [$input getITerms]
      if {![llength [$input getBTerms]] && [llength $terms] == 1 && [[lindex $terms 0] isOutputSignal]} {
        remove_tie_off $input
      }
    }
  }
  odb::dbNet_destroy $net
}

# Chains by location: the flops are cut into horizontal bands of equal count, one chain each
# from south to north. A chain runs east through the lower half of its band and back west
# through the upper half, so that both of its ends are near the scan pins on the west edge.
proc stitch_scan_chains {chains in_port out_port} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  set total [llength $flops]
  set start 0
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    set band [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set homeward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order {}
    foreach flop [concat $outward $homeward] {
      lappend order [lindex $flop 0]
    }
    lappend orders $order
  }
  return [connect_scan_chains $orders $in_port $out_port]
}

# Spans {bottom top} (um) of the rows of macros of one master, south to north
proc macro_row_spans {master_name} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend spans [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return [lsort -real -index 0 -unique $spans]
}

# Every way to share chains among bands, each band taking at least one
proc chain_shares {chains bands} {
  if {$bands == 1} {
    return [list [list $chains]]
  }
  set found {}
  for {set first 1} {$first <= $chains - $bands + 1} {incr first} {
    foreach rest [chain_shares [expr {$chains - $first}] [expr {$bands - 1}]] {
      lappend found [concat $first $rest]
    }
  }
  return $found
}

# Chains by band: each row of macros cuts the flops into bands, and no chain crosses a
# macro row. A cut may lie anywhere within the row's height, since the flops of a channel
# are reached from the band on either side of it through the channel's open end. The
# chains are shared out over the bands, and the cuts set within the rows, so that the
# chains come out of equal length. Within a band the flops are taken in vertical strips
# from west to east, up one strip and down the next, so that a link never passes over a
# macro: a strip that meets a channel runs up it from the band's open side. Each band's
# sequence is then cut into chains of equal count.
proc stitch_scan_chains_by_band {chains in_port out_port spans strip_width} {
  set block [ord::get_db_block]
  set strip [ord::microns_to_dbu $strip_width]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst [expr {$x / $strip}] $y]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]

  # Flops below the bottom and below the top of each row
  set limits {}
  foreach span $spans {
    lassign $span bottom top
    set below_bottom 0
    set below_top 0
    foreach flop $flops {
      set y [lindex $flop 2]
      if {$y < [ord::microns_to_dbu $bottom]} { incr below_bottom }
      if {$y < [ord::microns_to_dbu $top]} { incr below_top }
    }
    lappend limits [list $below_bottom $below_top]
  }

  # The share with the least spread of chain lengths
  set best {}
  foreach share [chain_shares $chains [expr {[llength $spans] + 1}]] {
    set cuts {}
    set taken 0
    foreach limit $limits {
      incr taken [lindex $share [llength $cuts]]
      set cut [expr {round(double($taken) * $total / $chains)}]
      lappend cuts [expr {min(max($cut, [lindex $limit 0]), [lindex $limit 1])}]
    }
    set edges [concat 0 $cuts $total]
    set lengths {}
    for {set band 0} {$band < [llength $share]} {incr band} {
      set count [expr {[lindex $edges [expr {$band + 1}]] - [lindex $edges $band]}]
      lappend lengths [expr {double($count) / [lindex $share $band]}]
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {![llength $best] || $spread < [lindex $best 0]} {
      set best [list $spread $share $edges]
    }
  }
  lassign $best spread shares edges

  set orders {}
  set counts {}
  for {set band 0} {$band < [llength $shares]} {incr band} {
    set members [lrange $flops [lindex $edges $band] [expr {[lindex $edges [expr {$band + 1}]] - 1}]]
    lappend counts [llength $members]
    set sequence {}
    set upward 1
    foreach column [lsort -integer -unique [lmap flop $members {lindex $flop 1}]] {
      set column_flops [lsearch -all -inline -integer -index 1 $members $column]
      foreach flop [lsort -integer -index 2 [expr {$upward ? "-increasing" : "-decreasing"}] $column_flops] {
        lappend sequence [lindex $flop 0]
      }
      set upward [expr {!$upward}]
    }
    set count [llength $sequence]
    set share [lindex $shares $band]
    for {set part 0} {$part < $share} {incr part} {
      lappend orders [lrange $sequence [expr {$part * $count / $share}] [expr {($part + 1) * $count / $share - 1}]]
    }
  }
  puts "Scan: bands of [join $counts {, }] flops take [join $shares {, }] chains"
  return [connect_scan_chains $orders $in_port $out_port]
}

# Links each chain's flops in the order given, from its scan input port to its output port
proc connect_scan_chains {orders in_port out_port} {
  set block [ord::get_db_block]
  set lengths {}
  set chain 0
  foreach order $orders {
    set previous [[$block findBTerm "$in_port\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # The port's own net was tied low in the RTL. It now takes the chain's last flop, and
    # the old net goes with its tie-off, which write_verilog would otherwise print as a
    # second driver of the port.
    set port [$block findBTerm "$out_port\[$chain\]"]
    set stale [$port getNet]
    $port disconnect
    $port connect $previous
    remove_tie_off $stale
    lappend lengths [llength $order]
    incr chain
  }
  puts "Scan: $chain chains of [join $lengths {, }] flops"
  return $lengths
}
