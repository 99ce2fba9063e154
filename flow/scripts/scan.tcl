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
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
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
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    set band [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set homeward [lsort -integer -decreasing -index 1 [lrange $band $half end]]

    set previous [[$block findBTerm "$in_port\[$chain\]"] getNet]
    foreach flop [concat $outward $homeward] {
      set inst [lindex $flop 0]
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
    lappend lengths [llength $band]
  }
  puts "Scan: $chains chains of [join $lengths {, }] flops"
  return $lengths
}
