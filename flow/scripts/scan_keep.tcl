# SCAN ORDER KEPT FROM ANOTHER DATABASE
# A chain is a list of elements {kind instance input output}: a scan flop (SI, QN), a lockup
# latch (D, Q) or a partition's chain (scan_in[k], scan_out[k]). Links may pass through
# buffers and the kit's delay cells, which repair and hold repair put in.

proc scan_link_cell {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

# The elements whose scan input a net reaches, through buffers and delay cells
proc scan_next_elements {net} {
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
      set master [$inst getMaster]
      set pin [[$term getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop [$inst getName] SI QN]
      } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
        lappend found [list latch [$inst getName] D Q]
      } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
        lappend found [list partition [$inst getName] $pin "scan_out\[$index\]"]
      } elseif {[scan_link_cell $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Whether a net reaches a port, through buffers and delay cells
proc scan_reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [scan_link_cell [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

# The elements of one chain in shift order, from its scan input port to its scan output port
proc scan_chain_elements {in_port out_port chain} {
  set block [ord::get_db_block]
  set elements {}
  set net [[$block findBTerm "$in_port\[$chain\]"] getNet]
  while {1} {
    set next [scan_next_elements $net]
    if {[llength $next] > 1} {
      error "scan: chain $chain forks at net [$net getName] into [llength $next] elements"
    }
    if {![llength $next]} {
      break
    }
    set element [lindex $next 0]
    if {[llength $elements] > 100000} {
      error "scan: chain $chain does not end"
    }
    lappend elements $element
    lassign $element kind name input output
    set net [[[$block findInst $name] findITerm $output] getNet]
    if {$net eq "NULL"} {
      error "scan: $name/$output of chain $chain drives nothing"
    }
  }
  if {![llength $elements]} {
    error "scan: chain $chain has no element"
  }
  if {![scan_reaches_port $net "$out_port\[$chain\]"]} {
    error "scan: chain $chain does not end on $out_port\[$chain\]"
  }
  return $elements
}

# One line per element: chain, kind, instance, input pin, output pin
proc write_scan_order {file chains in_port out_port} {
  set channel [open $file.partial w]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set elements [scan_chain_elements $in_port $out_port $chain]
    foreach element $elements {
      puts $channel [concat $chain $element]
    }
    lappend lengths [llength $elements]
  }
  close $channel
  file rename -force $file.partial $file
  puts "Scan order: $chains chains of [join $lengths {, }] elements written to $file"
}

# {chain elements} for every chain in the file
proc read_scan_order {file} {
  set channel [open $file]
  set orders [dict create]
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[catch {llength $line} count] || $count != 5 || ![string is integer -strict [lindex $line 0]]
        || [lindex $line 1] ni {flop latch partition}} {
      close $channel
      error "scan order $file:$line_number: not understood: $line"
    }
    dict lappend orders [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  if {![dict size $orders]} {
    error "scan order $file holds no chain"
  }
  return $orders
}

# The port buffers stay. A chain starts on the net past the buffers that its scan input
# port alone drives, and ends on the input of the buffers that alone drive its scan output
# port (or on the port).
proc scan_port_start {net} {
  set ports 1
  while {1} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != $ports} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![scan_link_cell [$inst getMaster]]} {
      return $net
    }
    set output ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set output [$term getNet]
      }
    }
    if {$output eq ""} {
      return $net
    }
    set net $output
    set ports 0
  }
}

proc scan_port_end {port} {
  set sink $port
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads != 1 || $driver eq "" || ![scan_link_cell [$driver getMaster]]} {
      break
    }
    set input ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set input $term
      }
    }
    if {$input eq ""} {
      break
    }
    set sink $input
    set net [$input getNet]
  }
  return $sink
}

# Links every chain's elements in the order given, from its scan input port to its scan
# output port. Old links are cut at each scan input, the port's old driver is let go, and
# buffers left without a load are removed. Every scan flop must be on a chain, once.
proc stitch_scan_order {orders in_port out_port} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster [kit_cell BUFx2]]
  set listed {}
  # A partition is on several chains, once through each of its scan inputs
  dict for {chain elements} $orders {
    foreach element $elements {
      lassign $element kind name input
      if {[$block findInst $name] eq "NULL"} {
        error "scan: $kind $name of chain $chain is not in this design"
      }
      if {[dict exists $listed [list $name $input]]} {
        error "scan: $name/$input is on two chains or twice on one"
      }
      dict set listed [list $name $input] $chain
    }
  }
  set unlisted {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $listed [list [$inst getName] SI]]} {
      lappend unlisted [$inst getName]
    }
  }
  if {[llength $unlisted]} {
    error "scan: scan flops on no chain of the order: [llength $unlisted], [lindex $unlisted 0] first"
  }

  dict for {chain elements} $orders {
    set previous [scan_port_start [[$block findBTerm "$in_port\[$chain\]"] getNet]]
    foreach element $elements {
      lassign $element kind name input output
      set inst [$block findInst $name]
      set term [$inst findITerm $input]
      $term disconnect
      $term connect $previous
      set term [$inst findITerm $output]
      set previous [$term getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "${name}_scan"]
        $term connect $previous
      }
    }

    # A net may drive one port only, or write_verilog prints an assignment between ports
    set port [$block findBTerm "$out_port\[$chain\]"]
    set sink [scan_port_end $port]
    if {![string match *dbBTerm* $sink]} {
      $sink disconnect
      $sink connect $previous
    } elseif {[$port getNet] ne $previous} {
      $port disconnect
      if {[llength [$previous getBTerms]]} {
        set driver [$block findInst $name]
        set buffer [odb::dbInst_create $block $buffer_master scan_order_out_$chain]
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block scan_order_out_$chain]
        [$buffer findITerm Y] connect $previous
      }
      $port connect $previous
    }
  }

  # Stale links and port drivers
  set removed [remove_unloaded_scan_cells]
  dict for {chain elements} $orders {
    if {[scan_chain_elements $in_port $out_port $chain] ne $elements} {
      error "scan: chain $chain does not trace as ordered"
    }
  }
  puts "Scan: [dict size $orders] chains of [join [lmap {chain elements} $orders {llength $elements}] {, }] elements stitched in the order given, $removed cells left without a load removed"
}

# Buffers, delay cells and tie cells whose outputs drive nothing, repeated until none is left
proc remove_unloaded_scan_cells {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![scan_link_cell $master] && ![string match TIE* [$master getName]]} {
        continue
      }
      set outputs {}
      set loaded 0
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
