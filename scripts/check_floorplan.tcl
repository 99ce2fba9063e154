set failures 0

proc report {verdict check text} {
  puts [format "%-4s %-13s %s" $verdict $check $text]
  if {$verdict eq "FAIL"} { incr ::failures }
}

proc unreadable {text} {
  report FAIL read $text
  exit 2
}

proc um {dbu} { format %.2f [expr {double($dbu) / $::dbu_per_um}] }

proc plain_name {name} { string map {\\ {}} $name }

# INPUTS
# ODB=build/ingress_pipe/3_place.odb SETTINGS=flow/ingress_pipe/setup.tcl openroad -no_init -exit scripts/check_floorplan.tcl
# Optional: OUTLINE=reduced, SCAN_REQUIRED=1 (unstitched chains fail), BANK0_PATTERN and
# BANK1_PATTERN (regular expressions on macro names). Exit 1 on a failed check, 2 on an
# input that can't be read.
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  unreadable "no readable database in ODB"
}
if {[catch {read_db $::env(ODB)} message]} { unreadable "$::env(ODB): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { unreadable "$::env(ODB) holds no block" }
set dbu_per_um [[[ord::get_db] getTech] getDbUnitsPerMicron]
set level [$block getName]
if {$level ni {ingress_pipe ingress_cluster}} { unreadable "block $level is neither ingress_pipe nor ingress_cluster" }
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base"}]
if {$outline ni {base reduced}} { unreadable "OUTLINE is $outline, not base or reduced" }

# The flow's settings are Tcl (flow/BLOCK/setup.tcl): routing_layers, macro_halo
# and scan_chains are read from them.
if {![info exists ::env(SETTINGS)] || [string trim $::env(SETTINGS)] eq ""} {
  unreadable "no flow settings in SETTINGS"
}
set settings [interp create]
foreach path $::env(SETTINGS) {
  if {[catch {$settings eval [list source $path]} message]} { unreadable "settings $path: $message" }
}
proc setting {name} {
  if {![$::settings eval [list info exists $name]]} { unreadable "the settings have no $name" }
  $::settings eval [list set $name]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set hard {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend hard $inst
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_FEEDTHRU}} {
    lappend logic $inst
  }
}
if {![llength $hard]} { unreadable "no macro or partition in $level" }
foreach inst [concat $hard $logic] {
  if {![$inst isPlaced]} { unreadable "[plain_name [$inst getName]] is not placed" }
}

# UTILIZATION
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$level eq "ingress_pipe"} {
  set bound [expr {$outline eq "base" ? 51.0 : 55.0}]
  report [expr {$utilization <= $bound ? "PASS" : "FAIL"}] utilization \
    [format "%.1f%% of the %s x %s um core, at most %.0f%% (%s outline)" $utilization [um [$core dx]] [um [$core dy]] $bound $outline]
} else {
  report NOTE utilization [format "%.1f%% of the core, cells and partitions together; bound at the partitions" $utilization]
}

# KEEP-OUTS
# The halo comes from the instance where the flow set one, else from the settings.
set setting_halo [setting macro_halo]
if {![string is double -strict $setting_halo]} { unreadable "macro_halo is $setting_halo" }
set intruders {}
set halo_text {}
foreach inst $hard {
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set dx [expr {max([$halo xMin], [$halo xMax])}]
    set dy [expr {max([$halo yMin], [$halo yMax])}]
  } else {
    set dx [expr {round($setting_halo * $dbu_per_um)}]
    set dy $dx
  }
  if {$dx <= 0 || $dy <= 0} {
    report FAIL keep-out "[plain_name [$inst getName]] has a halo of [um $dx] x [um $dy] um"
    continue
  }
  dict set halo_text "[um $dx] x [um $dy] um" 1
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $dx}]; set x1 [expr {[$box xMax] + $dx}]
  set y0 [expr {[$box yMin] - $dy}]; set y1 [expr {[$box yMax] + $dy}]
  foreach cell $logic {
    set cbox [$cell getBBox]
    if {[$cbox xMax] > $x0 && [$cbox xMin] < $x1 && [$cbox yMax] > $y0 && [$cbox yMin] < $y1} {
      lappend intruders "[plain_name [$cell getName]] by [plain_name [$inst getName]]"
    }
  }
}
if {[llength $intruders]} {
  report FAIL keep-out "[llength $intruders] cells inside a halo: [join [lrange $intruders 0 4] {, }]"
} elseif {[dict size $halo_text]} {
  report PASS keep-out "no cell within the halo ([join [dict keys $halo_text] {, }]) of [llength $hard] blocks"
}

# PIN SIDES
# Rules are tried in order; the first pattern that matches a port gives its edge.
if {$level eq "ingress_pipe"} {
  set sides {
    {^core_clk$ west} {^rst_n$ west} {^scan_(en|in|out)([[]|$) west} {^test_mode$ west}
    {^(in|pfc)_ south} {^(out|arb|cfg)_ north}
  }
} else {
  set sides {
    {^(core_clk|pt_clk)_out$ east} {^(core_clk|pt_clk)$ west} {^(core|pt)_rst_n$ west}
    {^(ring_in|pt_in)_ west} {^(ring_out|pt_out)_ east} {^cluster_id([[]|$) west}
    {^scan_(en|in)([[]|$) west} {^test_mode$ west} {^scan_out([[]|$) east}
    {^(in|pfc)_ south} {^out_ north}
  }
}
set height [expr {[$die yMax] - [$die yMin]}]
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [plain_name [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach rule $sides {
    if {[regexp [lindex $rule 0] $name]} { set expected [lindex $rule 1]; break }
  }
  if {$expected eq ""} { lappend wrong "$name has no rule"; continue }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} { lappend wrong "$name is not placed"; continue }
  incr checked
  foreach box $boxes {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [dict create west [expr {abs($x - [$die xMin])}] east [expr {abs([$die xMax] - $x)}] \
                    south [expr {abs($y - [$die yMin])}] north [expr {abs([$die yMax] - $y)}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    if {[dict get $distance $edge] > $dbu_per_um} { lappend wrong "$name is [um [dict get $distance $edge]] um inside the edge"; continue }
    if {$edge ne $expected} { lappend wrong "$name is on the $edge edge, not $expected"; continue }
    if {$edge in {west east} && [$box yMax] > [$die yMin] + 0.9 * $height} {
      lappend wrong "$name at y = [um $y] um is above 90% of the edge"
    }
  }
}
if {$level eq "ingress_pipe"} {
  set clock [$block findBTerm core_clk]
  if {$clock eq "NULL"} {
    lappend wrong "there is no core_clk port"
  } else {
    foreach bpin [$clock getBPins] {
      foreach box [$bpin getBoxes] {
        set offset [expr {([$box yMin] + [$box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2}]
        if {abs($offset) > $dbu_per_um} { lappend wrong "core_clk is [um $offset] um from mid-height" }
      }
    }
  }
}
if {[llength $wrong]} {
  report FAIL pins "[llength $wrong] misplaced: [join [lrange $wrong 0 5] {; }]"
} else {
  report PASS pins "$checked ports on their edges, west and east in the lower 90%[expr {$level eq "ingress_pipe" ? ", core_clk at mid-height" : ""}]"
}

# MACRO ORIENTATION
# In the partition, bank 0 (FN, odb MY) faces bank 1 (N, odb R0) across a
# logic channel, and both of a pair are the same macro.
proc orientation {inst} { dict get {R0 N MY FN MX FS R180 S R90 W R270 E MXR90 FW MYR90 FE} [$inst getOrient] }
if {$level eq "ingress_pipe"} {
  set bank0_pattern [expr {[info exists ::env(BANK0_PATTERN)] ? $::env(BANK0_PATTERN) : {bank[_\[]?0([^0-9]|$)}}]
  set bank1_pattern [expr {[info exists ::env(BANK1_PATTERN)] ? $::env(BANK1_PATTERN) : {bank[_\[]?1([^0-9]|$)}}]
  set wrong {}
  set pairs {}
  foreach inst $hard {
    set name [plain_name [$inst getName]]
    if {[regexp $bank0_pattern $name]} {
      if {[orientation $inst] ne "FN"} { lappend wrong "$name is [orientation $inst], bank 0 must be FN" }
      set box [$inst getBBox]
      set partner ""
      foreach other $hard {
        set obox [$other getBBox]
        if {$other eq $inst || [$obox xMin] < [$box xMax] || [$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
        if {$partner eq "" || [$obox xMin] < [[$partner getBBox] xMin]} { set partner $other }
      }
      if {$partner eq "" || ![regexp $bank1_pattern [plain_name [$partner getName]]]} {
        lappend wrong "$name faces no bank 1 macro on its pin side"
      } elseif {[$partner getMaster] ne [$inst getMaster] || [[$partner getBBox] yMin] != [$box yMin]} {
        lappend wrong "$name and [plain_name [$partner getName]] are not a matched pair"
      } else {
        lappend pairs [um [expr {[[$partner getBBox] xMin] - [$box xMax]}]]
      }
    } elseif {[regexp $bank1_pattern $name]} {
      if {[orientation $inst] ne "N"} { lappend wrong "$name is [orientation $inst], bank 1 must be N" }
    } else {
      lappend wrong "$name belongs to neither bank"
    }
  }
  if {2 * [llength $pairs] != [llength $hard]} { lappend wrong "[llength $pairs] facing pairs for [llength $hard] macros" }
  if {[llength $wrong]} {
    report FAIL orientation "[join [lrange $wrong 0 5] {; }]"
  } else {
    report PASS orientation "[llength $pairs] facing pairs, bank 0 FN and bank 1 N, channels [join [lsort -unique -real $pairs] {, }] um"
  }
} else {
  set wrong {}
  foreach inst $hard {
    if {[orientation $inst] ne "N"} { lappend wrong "[plain_name [$inst getName]] is [orientation $inst]" }
  }
  if {[llength $wrong]} {
    report FAIL orientation "partitions must be N: [join [lrange $wrong 0 5] {; }]"
  } else {
    report PASS orientation "[llength $hard] partitions, all N"
  }
}

# PLAIN CHANNELS
# A channel is the gap between two blocks that face each other with nothing
# hard between them. It is plain when no logic cell lies in it.
proc channels {hard logic axis} {
  set found {}
  if {$axis eq "x"} { set lo xMin; set hi xMax; set across_lo yMin; set across_hi yMax } else { set lo yMin; set hi yMax; set across_lo xMin; set across_hi xMax }
  foreach a $hard {
    set abox [$a getBBox]
    set nearest ""
    foreach b $hard {
      set bbox [$b getBBox]
      if {$b eq $a || [$bbox $lo] < [$abox $hi]} continue
      if {[$bbox $across_hi] <= [$abox $across_lo] || [$bbox $across_lo] >= [$abox $across_hi]} continue
      if {$nearest eq "" || [$bbox $lo] < [[$nearest getBBox] $lo]} { set nearest $b }
    }
    if {$nearest eq ""} continue
    set bbox [$nearest getBBox]
    set gap [expr {[$bbox $lo] - [$abox $hi]}]
    if {$gap <= 0} continue
    set start [expr {max([$abox $across_lo], [$bbox $across_lo])}]
    set end [expr {min([$abox $across_hi], [$bbox $across_hi])}]
    set cells 0
    foreach cell $logic {
      set cbox [$cell getBBox]
      if {[$cbox $hi] > [$abox $hi] && [$cbox $lo] < [$bbox $lo] && [$cbox $across_hi] > $start && [$cbox $across_lo] < $end} { incr cells }
    }
    lappend found [list $gap $cells "[plain_name [$a getName]] | [plain_name [$nearest getName]]"]
  }
  return $found
}
set plain {}
set wide {}
foreach channel [concat [channels $hard $logic x] [channels $hard $logic y]] {
  lassign $channel gap cells between
  if {$cells} continue
  lappend plain [um $gap]
  if {$gap > 12 * $dbu_per_um} { lappend wide "$between [um $gap] um" }
}
if {[llength $wide]} {
  report FAIL channels "plain channels over 12 um: [join [lrange $wide 0 5] {; }]"
} else {
  if {[llength $plain]} {
    report PASS channels "[llength $plain] plain channels, the widest [lindex [lsort -real $plain] end] um (at most 12)"
  } else {
    report PASS channels "no plain channel between blocks"
  }
}

# ROUTING LAYERS
# Signals stay on M1 to M5 in the partition and M1 to M7 at the top, and the
# top crosses partitions on M6 and M7 only.
set tech [[ord::get_db] getTech]
set top_layer [expr {$level eq "ingress_pipe" ? 5 : 7}]
set wrong {}
set layers [setting routing_layers]
if {![regexp {^M(\d+)-M(\d+)$} $layers -> bottom top]} { unreadable "routing_layers is $layers" }
if {$top != $top_layer || $bottom < 1} { lappend wrong "routing_layers is $layers, and signals here end at M$top_layer" }
if {[$block getMaxRoutingLayer] > $top_layer} {
  lappend wrong "the database routes up to level [$block getMaxRoutingLayer]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} { lappend wrong "pin [$bterm getName] on [$layer getName]" }
    }
  }
}
set wire_shapes 0
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set piece [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} continue
      incr wire_shapes
      set level_of [[$shape getTechLayer] getRoutingLevel]
      if {$level_of > $top_layer} { lappend wrong "net [plain_name [$net getName]] on [[$shape getTechLayer] getName]" }
      if {$level eq "ingress_cluster" && $level_of < 6} {
        foreach inst $hard {
          set box [$inst getBBox]
          if {[$shape xMin] > [$box xMin] && [$shape xMax] < [$box xMax] && [$shape yMin] > [$box yMin] && [$shape yMax] < [$box yMax]} {
            lappend wrong "net [plain_name [$net getName]] on [[$shape getTechLayer] getName] over [plain_name [$inst getName]]"
          }
        }
      }
    }
  }
}
if {$level eq "ingress_cluster"} {
  # Before routing, the partitions' abstracts must keep M1 to M5 to themselves.
  foreach master [lsort -unique [lmap inst $hard {$inst getMaster}]] {
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    for {set routing 1} {$routing <= 7} {incr routing} {
      set covered 0.0
      foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] ne "NULL" && [[$obstruction getTechLayer] getRoutingLevel] == $routing} {
          set covered [expr {$covered + double([$obstruction getDX]) * [$obstruction getDY]}]
        }
      }
      if {$routing <= 5 && $covered < 0.95 * $area} { lappend wrong "[$master getName] leaves M$routing open" }
      if {$routing >= 6 && $covered > 0.05 * $area} { lappend wrong "[$master getName] blocks M$routing" }
    }
  }
}
if {[llength $wrong]} {
  report FAIL layers "[join [lrange $wrong 0 5] {; }]"
} else {
  report PASS layers "signals on $layers ($wire_shapes wire segments checked)[expr {$level eq "ingress_cluster" ? ", partitions open on M6 and M7 only" : ""}]"
}

# SCAN CHAINS
# A chain runs from scan_in[i] to scan_out[i] through scan flops (SI to Q or
# QN), buffers and inverters, lockup latches (D to Q) and, at the top, a
# partition's own chain (scan_in[k] to scan_out[k]).
proc is_scan_flop {master} { expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} }
proc is_repeater {master} { regexp {^(BUF|INV|HB)} [$master getName] }
proc is_lockup {master} { regexp {^DLL|^DHL} [$master getName] }
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# Next element on a chain: {kind inst pin} for the SI, D, scan_in or scan_out pin found behind repeaters.
proc next_elements {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 64} { return $found }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $master] && $pin eq "SI"} {
      lappend found [list flop $inst $pin]
    } elseif {[is_lockup $master] && $pin eq "D"} {
      lappend found [list latch $inst $pin]
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend found [list partition $inst $pin]
    } elseif {[is_repeater $master]} {
      lappend found {*}[next_elements [output_net $inst] [expr {$depth + 1}]]
    }
  }
  return $found
}

# The clock port that reaches a clock pin, through the tree's buffers and gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next [$input getNet]; break }
    }
    set net $next
  }
  return ""
}

set scan_flops {}
foreach inst $logic { if {[is_scan_flop [$inst getMaster]]} { lappend scan_flops $inst } }
set by_name {}
foreach bterm [$block getBTerms] { dict set by_name [plain_name [$bterm getName]] $bterm }
set scan_inputs {}
foreach name [lsort -dictionary [dict keys $by_name]] {
  if {[regexp {^scan_in(\[\d+\])?$} $name]} { lappend scan_inputs [dict get $by_name $name] }
}
set expected_chains [expr {$level eq "ingress_pipe" ? 8 : 18}]
if {[setting scan_chains] != $expected_chains} {
  report FAIL scan "the settings ask for [setting scan_chains] chains, the plan for $expected_chains"
}
set stitched 0
foreach bterm $scan_inputs {
  if {[llength [next_elements [$bterm getNet] 0]]} { set stitched 1 }
}
if {!$stitched} {
  set required [expr {[info exists ::env(SCAN_REQUIRED)] && $::env(SCAN_REQUIRED)}]
  report [expr {$required ? "FAIL" : "NOTE"}] scan "not stitched yet: [llength $scan_flops] scan flops, no scan_in reaches one"
} else {
  set wrong {}
  set on_chain {}
  set chained_flops 0
  set lengths {}
  set segments_used {}
  foreach bterm $scan_inputs {
    set chain [plain_name [$bterm getName]]
    set flops 0; set segments 0; set roots {}
    set elements [next_elements [$bterm getNet] 0]
    set end ""
    while {1} {
      if {[llength $elements] != 1} {
        lappend wrong "$chain forks or stops after $flops flops ([llength $elements] next elements)"
        break
      }
      lassign [lindex $elements 0] kind inst pin
      if {$kind eq "port"} { set end [plain_name $pin]; break }
      if {$kind eq "partition"} {
        set key "[plain_name [$inst getName]]/[plain_name $pin]"
        if {[dict exists $segments_used $key]} { lappend wrong "$chain reuses $key"; break }
        dict set segments_used $key 1
        incr segments
        dict set roots [clock_root [$inst findITerm core_clk]] 1
        set out_pin [string map {scan_in scan_out} $pin]
        set iterm [$inst findITerm $out_pin]
        if {$iterm eq "NULL"} { lappend wrong "$chain: [plain_name [$inst getName]] has no $out_pin"; break }
        set elements [next_elements [$iterm getNet] 0]
        continue
      }
      if {[dict exists $on_chain $inst]} { lappend wrong "$chain loops at [plain_name [$inst getName]]"; break }
      dict set on_chain $inst $chain
      if {$kind eq "flop"} { incr flops; incr chained_flops }
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} { dict set roots [clock_root $clock_pin] 1 }
      set elements [next_elements [output_net $inst] 0]
    }
    if {$end eq ""} continue
    set index [string map {scan_in scan_out} $chain]
    if {$end ne $index} { lappend wrong "$chain ends at $end" }
    if {[dict size $roots] != 1 || [dict keys $roots] eq ""} {
      lappend wrong "$chain is clocked by [expr {[dict size $roots] ? [join [dict keys $roots] { and }] : {no port}}]"
      continue
    }
    dict lappend lengths "[dict keys $roots] $segments" $flops
  }
  set off_chain [expr {[llength $scan_flops] - $chained_flops}]
  if {$off_chain} { lappend wrong "$off_chain scan flops are on no chain" }
  if {[llength $scan_inputs] != $expected_chains} { lappend wrong "[llength $scan_inputs] chains, expected $expected_chains" }
  if {$level eq "ingress_cluster" && [dict size $segments_used] != 8 * [llength $hard]} {
    lappend wrong "[dict size $segments_used] of [expr {8 * [llength $hard]}] partition chains are on a top chain"
  }
  # Chains of one clock and one number of partition chains must be within 5% of their mean length.
  set summary {}
  dict for {group counts} $lengths {
    set mean [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}]
    set longest [tcl::mathfunc::max {*}$counts]
    set shortest [tcl::mathfunc::min {*}$counts]
    lappend summary "[llength $counts] on [lindex $group 0] with [lindex $group 1] partition chains, $shortest to $longest flops"
    if {$longest - $shortest > max(1, 0.05 * $mean)} { lappend wrong "chains on [lindex $group 0] range from $shortest to $longest flops" }
  }
  if {[llength $wrong]} {
    report FAIL scan "[join [lrange $wrong 0 5] {; }]"
  } else {
    report PASS scan "[join $summary {; }]"
  }
}

if {$failures} {
  puts "check_floorplan: $failures checks failed on $level ($::env(ODB))"
  exit 1
}
puts "check_floorplan: $level passes ($::env(ODB))"
exit 0
