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

proc centre_x {box} { expr {([$box xMin] + [$box xMax]) / 2} }
proc centre_y {box} { expr {([$box yMin] + [$box yMax]) / 2} }

# INPUTS
# ODB=build/ingress_pipe/3_place.odb SETTINGS=flow/ingress_pipe/setup.tcl openroad -no_init -exit scripts/check_floorplan.tcl
# Optional: OUTLINE=reduced, SCAN_REQUIRED=1 (unstitched chains fail). Exit 1 on a failed
# check, 2 on an input that can't be read.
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

# The flow's settings are Tcl (flow/BLOCK/setup.tcl). Both levels give routing_layers,
# macro_halo and scan_chains; the partition also data_macro_pattern, link_macro_pattern and
# slice_bits, the top pipelines, channels and bus_band.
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
proc number_setting {name} {
  set value [setting $name]
  if {![string is double -strict $value]} { unreadable "$name is $value, not a number" }
  return $value
}

set die [$block getDieArea]
set core [$block getCoreArea]
set hard {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend hard $inst
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_FEEDTHRU CORE_WELLTAP ENDCAP}} {
    lappend logic $inst
  }
}
if {![llength $hard]} { unreadable "no macro or partition in $level" }
foreach inst [concat $hard $logic] {
  if {![$inst isPlaced]} { unreadable "[plain_name [$inst getName]] is not placed" }
}

# PARTITION MACRO ROWS
# Data macros by bank and slice, link macros by bank, from the settings' patterns. Slices 0
# and 1 form macro row A, slices 2 and 3 row B above it; the bands lie south of row A
# (ingress), between the rows (middle) and north of row B (egress).
if {$level eq "ingress_pipe"} {
  set data_pattern [setting data_macro_pattern]
  set link_pattern [setting link_macro_pattern]
  set slice_bits [number_setting slice_bits]
  set data_macros {}
  set link_macros {}
  set strays {}
  foreach inst $hard {
    set name [plain_name [$inst getName]]
    if {[regexp $data_pattern $name -> bank slice]} {
      dict set data_macros $slice $bank $inst
    } elseif {[regexp $link_pattern $name -> bank]} {
      dict set link_macros $bank $inst
    } else {
      lappend strays $name
    }
  }
  if {[dict size $data_macros] != 4 || [dict size $link_macros] != 2} {
    unreadable "[dict size $data_macros] data slices and [dict size $link_macros] link banks found, 4 and 2 expected"
  }
  # {yMin yMax} of a row and {xMin xMax} of a slice's pair
  set row_span {}
  set slice_span {}
  foreach slice {0 1 2 3} {
    set boxes [lmap bank {0 1} {[dict get $data_macros $slice $bank] getBBox}]
    dict set slice_span $slice [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
      [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]]
    set row [expr {$slice < 2 ? "A" : "B"}]
    set low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    if {[dict exists $row_span $row]} {
      lassign [dict get $row_span $row] other_low other_high
      set low [expr {min($low, $other_low)}]
      set high [expr {max($high, $other_high)}]
    }
    dict set row_span $row [list $low $high]
  }
  lassign [dict get $row_span A] row_a_low row_a_high
  lassign [dict get $row_span B] row_b_low row_b_high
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
  report NOTE utilization [format "%.1f%% of the core, cells and partitions together, on a %s x %s um die; bound at the partitions" \
    $utilization [um [$die dx]] [um [$die dy]]]
}

# KEEP-OUTS
# The halo comes from the instance where the flow set one, else from the settings.
set setting_halo [number_setting macro_halo]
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
if {$level eq "ingress_cluster"} {
  set partition_low [tcl::mathfunc::min {*}[lmap inst $hard {[$inst getBBox] yMin}]]
  set partition_high [tcl::mathfunc::max {*}[lmap inst $hard {[$inst getBBox] yMax}]]
  set band_low [expr {$partition_high - round([number_setting bus_band] * $dbu_per_um)}]
}
set height [expr {[$die yMax] - [$die yMin]}]
set width [expr {[$die xMax] - [$die xMin]}]
set wrong {}
set checked 0
set edge_counts {}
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
  dict incr edge_counts $expected
  foreach box $boxes {
    set x [centre_x $box]
    set y [centre_y $box]
    set distance [dict create west [expr {abs($x - [$die xMin])}] east [expr {abs([$die xMax] - $x)}] \
                    south [expr {abs($y - [$die yMin])}] north [expr {abs([$die yMax] - $y)}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    if {[dict get $distance $edge] > $dbu_per_um} { lappend wrong "$name is [um [dict get $distance $edge]] um inside the edge"; continue }
    if {$edge ne $expected} { lappend wrong "$name is on the $edge edge, not $expected"; continue }
    # The base keeps its west and east pins in the lower 90% of the edge so that the reduced
    # outline can keep them where they are
    if {$outline eq "base" && $edge in {west east} && [$box yMax] > [$die yMin] + 0.9 * $height} {
      lappend wrong "$name at y = [um $y] um is above 90% of the edge"
    }
    set layer [[$box getTechLayer] getName]

    # Partition: pfc_ at the south centre, arb_ and cfg_ at the north centre (the middle half
    # of the edge), west pins in the middle band, and data bits under or over their slices
    if {$level eq "ingress_pipe"} {
      if {[regexp {^(pfc|arb|cfg)_} $name] && abs($x - ([$die xMin] + [$die xMax]) / 2) > 0.25 * $width} {
        lappend wrong "$name at x = [um $x] um is outside the middle half of the $edge edge"
      }
      if {$edge eq "west" && ($y <= $row_a_high || $y >= $row_b_low)} {
        lappend wrong "$name at y = [um $y] um is outside the middle band ([um $row_a_high] to [um $row_b_low] um)"
      }
      if {[regexp {^(in|out)_data\[(\d+)\]$} $name -> direction bit] && $bit < 4 * $slice_bits} {
        set slice [expr {int($bit / $slice_bits)}]
        # A column reaches from its own die edge to the line between the two columns, so
        # the side strip beside its outer bank belongs to it
        set divide [expr {([lindex [dict get $slice_span 0] 1] + [lindex [dict get $slice_span 1] 0]) / 2}]
        if {$slice % 2} {
          set low $divide
          set high [$die xMax]
        } else {
          set low [$die xMin]
          set high $divide
        }
        if {$x < $low || $x > $high} {
          lappend wrong "$name at x = [um $x] um is not on the column of slice $slice ([um $low] to [um $high] um)"
        }
      }
    }

    # Top: the ring and the pass-through on M6 in the bus band, south and north ports on the
    # layer and at the x of the partition pin that each feeds
    if {$level eq "ingress_cluster"} {
      if {[regexp {^(ring|pt)_(in|out)_} $name] && ($layer ne "M6" || $y < $band_low || $y > $partition_high)} {
        lappend wrong "$name on $layer at y = [um $y] um is not on M6 in the bus band ([um $band_low] to [um $partition_high] um)"
      }
      if {$edge in {south north}} {
        set partition_pin ""
        set net [$bterm getNet]
        if {$net ne "NULL"} {
          foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set partition_pin $iterm }
          }
        }
        if {$partition_pin eq ""} {
          lappend wrong "$name reaches no partition pin"
        } else {
          set pin_box [$partition_pin getBBox]
          set pin_layer [[[lindex [[lindex [[$partition_pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
          if {abs($x - [centre_x $pin_box]) > 0.05 * $dbu_per_um || $pin_layer ne $layer} {
            lappend wrong "$name at x = [um $x] um on $layer is not straight $expected of [plain_name [[$partition_pin getInst] getName]]/[plain_name [[$partition_pin getMTerm] getName]] at x = [um [centre_x $pin_box]] um on $pin_layer"
          }
        }
      }
    }
  }
}

# The clock enters at mid-height: the partition's own, or the partitions' at the top
set clock [$block findBTerm core_clk]
# In the reduced outline every west pin keeps the base's coordinates, so the clock stays at the
# base's mid-height, which the reduced settings give
set middle [expr {$level eq "ingress_pipe" ? ([$die yMin] + [$die yMax]) / 2 : ($partition_low + $partition_high) / 2}]
if {$outline eq "reduced"} {
  set base_middle [expr {$level eq "ingress_pipe" ? "west_pin_middle" : "base_pin_middle"}]
  set middle [expr {[$die yMin] + round([number_setting $base_middle] * $dbu_per_um)}]
}
if {$clock eq "NULL"} {
  lappend wrong "there is no core_clk port"
} else {
  foreach bpin [$clock getBPins] {
    foreach box [$bpin getBoxes] {
      set offset [expr {[centre_y $box] - $middle}]
      if {abs($offset) > $dbu_per_um} { lappend wrong "core_clk is [um $offset] um from mid-height" }
    }
  }
}
set counts [join [lmap edge {south north west east} {
  expr {[dict exists $edge_counts $edge] ? "[dict get $edge_counts $edge] $edge" : "0 $edge"}
}] {, }]
if {[llength $wrong]} {
  report FAIL pins "[llength $wrong] misplaced: [join [lrange $wrong 0 5] {; }]"
} else {
  set heights [expr {$outline eq "base" ? "west and east in the lower 90%, core_clk at mid-height" : "core_clk at the base's mid-height"}]
  report PASS pins "$checked ports on their edges ($counts), $heights[expr {
    $level eq "ingress_pipe" ? ", west pins in the middle band, pfc_, arb_ and cfg_ at the centre, data bits on their slices' columns"
    : ", south and north pins straight under and over their partition pins, ring and pass-through on M6 in the bus band"}]"
}

# MACRO ORIENTATION
# In the partition each slice and the link are a facing pair: bank 0 (FN, odb MY) faces bank
# 1 (N, odb R0) across a logic channel, both the same macro in one row. Slices 0 and 1 form
# row A, slices 2 and 3 row B above it, each upper slice over the lower one of its column,
# and the link pair lies between the rows. At the top the partitions stand in one row, all N.
proc orientation {inst} { dict get {R0 N MY FN MX FS R180 S R90 W R270 E MXR90 FW MYR90 FE} [$inst getOrient] }
if {$level eq "ingress_pipe"} {
  set wrong [lmap name $strays {string cat "$name belongs to no slice or link bank"}]
  set pairs {}
  set pair_list [dict create]
  dict for {slice banks} $data_macros { dict set pair_list "slice $slice" $banks }
  dict set pair_list link $link_macros
  dict for {pair banks} $pair_list {
    set bank0 [dict get $banks 0]
    set bank1 [dict get $banks 1]
    if {[orientation $bank0] ne "FN"} { lappend wrong "$pair bank 0 is [orientation $bank0], not FN" }
    if {[orientation $bank1] ne "N"} { lappend wrong "$pair bank 1 is [orientation $bank1], not N" }
    set box0 [$bank0 getBBox]
    set box1 [$bank1 getBBox]
    if {[$bank0 getMaster] ne [$bank1 getMaster] || [$box0 yMin] != [$box1 yMin] || [$box1 xMin] < [$box0 xMax]} {
      lappend wrong "$pair: bank 0 and bank 1 are not a matched pair with bank 0 to the west"
      continue
    }
    foreach other $hard {
      set obox [$other getBBox]
      if {$other ne $bank0 && $other ne $bank1 && [$obox xMin] < [$box1 xMin] && [$obox xMax] > [$box0 xMax]
          && [$obox yMax] > [$box0 yMin] && [$obox yMin] < [$box0 yMax]} {
        lappend wrong "[plain_name [$other getName]] stands between the banks of $pair"
      }
    }
    lappend pairs [um [expr {[$box1 xMin] - [$box0 xMax]}]]
  }
  foreach {lower upper} {0 2 1 3} {
    set lower_box [[dict get $data_macros $lower 0] getBBox]
    set upper_box [[dict get $data_macros $upper 0] getBBox]
    if {[$upper_box xMin] != [$lower_box xMin]} { lappend wrong "slice $upper does not stand over slice $lower" }
    if {[$upper_box yMin] < [$lower_box yMax]} { lappend wrong "slice $upper is not above slice $lower" }
  }
  if {$row_a_high > $row_b_low} { lappend wrong "macro rows A and B overlap" }
  foreach bank {0 1} {
    set box [[dict get $link_macros $bank] getBBox]
    if {[$box yMin] < $row_a_high || [$box yMax] > $row_b_low} { lappend wrong "link bank $bank is not between the macro rows" }
  }
  if {[llength $wrong]} {
    report FAIL orientation "[join [lrange $wrong 0 5] {; }]"
  } else {
    report PASS orientation "[llength $pairs] facing pairs, bank 0 FN and bank 1 N, channels [join [lsort -unique -real $pairs] {, }] um; rows A and B in columns, link pair between them"
  }
} else {
  set wrong {}
  foreach inst $hard {
    if {[orientation $inst] ne "N"} { lappend wrong "[plain_name [$inst getName]] is [orientation $inst]" }
    if {[[$inst getBBox] yMin] != $partition_low} { lappend wrong "[plain_name [$inst getName]] is out of the row" }
  }
  set pipelines [number_setting pipelines]
  if {[llength $hard] != $pipelines} { lappend wrong "[llength $hard] partitions, the settings place $pipelines" }
  if {[llength $wrong]} {
    report FAIL orientation "partitions must be N in one row: [join [lrange $wrong 0 5] {; }]"
  } else {
    report PASS orientation "[llength $hard] partitions, all N, in one row"
  }
}

# PLAIN CHANNELS
# A channel is the gap between two blocks that face each other with nothing hard between
# them, or at the top between a partition and the die's edge. It is plain when no cell lies
# in it, and a plain channel is at most 12 um wide. At the top the settings name each channel
# between the partitions, from the west edge: those named plain must hold no cell and no row,
# and every width must be the settings' within one 0.432 um step. The margins south and
# north of the row are plain.
proc cells_in {x0 y0 x1 y1} {
  set count 0
  foreach cell $::logic {
    set cbox [$cell getBBox]
    if {[$cbox xMax] > $x0 && [$cbox xMin] < $x1 && [$cbox yMax] > $y0 && [$cbox yMin] < $y1} { incr count }
  }
  return $count
}
proc rows_in {x0 y0 x1 y1} {
  set count 0
  foreach row [$::block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] > $x0 && [$rbox xMin] < $x1 && [$rbox yMax] > $y0 && [$rbox yMin] < $y1} { incr count }
  }
  return $count
}
proc channels {hard axis} {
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
    if {$axis eq "x"} {
      set cells [cells_in [$abox $hi] $start [$bbox $lo] $end]
    } else {
      set cells [cells_in $start [$abox $hi] $end [$bbox $lo]]
    }
    lappend found [list $gap $cells "[plain_name [$a getName]] | [plain_name [$nearest getName]]" [$abox $hi] [$bbox $lo]]
  }
  return $found
}
set plain {}
set wide {}
foreach channel [concat [channels $hard x] [channels $hard y]] {
  lassign $channel gap cells between
  if {$cells} continue
  lappend plain [um $gap]
  if {$gap > 12 * $dbu_per_um} { lappend wide "$between [um $gap] um" }
}
if {$level eq "ingress_cluster"} {
  set row [lsort -integer -index 0 [lmap inst $hard {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
  set edges [concat [list [list {} [$die xMin]]] $row [list [list [$die xMax] {}]]]
  set named [setting channels]
  if {[llength $named] != [llength $row] + 1} {
    lappend wide "the settings name [llength $named] channels for [llength $row] partitions"
  } else {
    set widths {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] item $named {
      lassign $item nominal role
      set x0 [lindex $left 1]
      set x1 [lindex $right 0]
      set gap [expr {$x1 - $x0}]
      lappend widths "$role [um $gap]"
      if {abs($gap - $nominal * $dbu_per_um) > 0.432 * $dbu_per_um} {
        lappend wide "the $role channel at x = [um $x0] um is [um $gap] um wide, the settings $nominal um"
      }
      if {$role ne "plain"} continue
      set cells [cells_in $x0 $partition_low $x1 $partition_high]
      set rows [rows_in $x0 $partition_low $x1 $partition_high]
      if {$cells || $rows} { lappend wide "the plain channel at x = [um $x0] um holds $cells cells and $rows rows" }
      if {$gap > 12 * $dbu_per_um} { lappend wide "the plain channel at x = [um $x0] um is [um $gap] um wide" }
    }
    foreach {name y0 y1} [list south [$die yMin] $partition_low north $partition_high [$die yMax]] {
      set cells [cells_in [$die xMin] $y0 [$die xMax] $y1]
      set rows [rows_in [$die xMin] $y0 [$die xMax] $y1]
      lappend widths "$name margin [um [expr {$y1 - $y0}]]"
      if {$cells || $rows} { lappend wide "the $name margin holds $cells cells and $rows rows" }
      if {$y1 - $y0 > 12 * $dbu_per_um} { lappend wide "the $name margin is [um [expr {$y1 - $y0}]] um wide" }
    }
  }
}
if {[llength $wide]} {
  report FAIL channels "[join [lrange $wide 0 5] {; }]"
} elseif {$level eq "ingress_cluster"} {
  report PASS channels "from the west edge: [join $widths {, }] um; plain channels and margins hold no cell or row"
} elseif {[llength $plain]} {
  report PASS channels "[llength $plain] plain channels, the widest [lindex [lsort -real $plain] end] um (at most 12)"
} else {
  report PASS channels "no plain channel between blocks"
}

# ROUTING LAYERS
# Signals stay on M1 to M5 in the partition and M1 to M7 at the top, and the top crosses
# partitions on M6 and M7 only. The top's M6 straps over the bus band stand at no more than
# half their density below it.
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
set band_text ""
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
  # M6 strap width per um of height over the partitions, in the band and below it
  set band_metal 0
  set below_metal 0
  set west [tcl::mathfunc::min {*}[lmap inst $hard {[$inst getBBox] xMin}]]
  set east [tcl::mathfunc::max {*}[lmap inst $hard {[$inst getBBox] xMax}]]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box getDX] < [$box getDY]} continue
        if {[$box xMax] <= $west || [$box xMin] >= $east} continue
        set y [centre_y $box]
        if {$y >= $band_low && $y <= $partition_high} {
          incr band_metal [$box getDY]
        } elseif {$y >= $partition_low && $y < $band_low} {
          incr below_metal [$box getDY]
        }
      }
    }
  }
  set band_share [expr {double($band_metal) / ($partition_high - $band_low)}]
  set below_share [expr {double($below_metal) / max(1, $band_low - $partition_low)}]
  if {!$below_metal} {
    lappend wrong "no M6 strap over the partitions below the bus band"
  } elseif {$band_share > 0.5 * $below_share} {
    lappend wrong [format "M6 straps cover %.1f%% of the bus band and %.1f%% below it" [expr {100 * $band_share}] [expr {100 * $below_share}]]
  }
  set band_text [format ", M6 straps over %.1f%% of the bus band's height against %.1f%% below it" \
    [expr {100 * $band_share}] [expr {100 * $below_share}]]
}
if {[llength $wrong]} {
  report FAIL layers "[join [lrange $wrong 0 5] {; }]"
} else {
  report PASS layers "signals on $layers ($wire_shapes wire segments checked)[expr {$level eq "ingress_cluster" ? ", partitions open on M6 and M7 only" : ""}]$band_text"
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

# Partition zones: the three bands, and within a macro row each gap between its macros or
# between a macro and the core's edge. A row's zones open onto the bands south and north
# of it. A chain keeps to one band and the zones that open onto it, or to one zone of a row,
# so that no scan link crosses a macro row or the macros of one.
proc zone {inst} {
  global row_a_low row_a_high row_b_low row_b_high hard core
  set box [$inst getBBox]
  set x [centre_x $box]
  set y [centre_y $box]
  if {$y < $row_a_low} { return ingress }
  if {$y > $row_b_high} { return egress }
  if {$y > $row_a_high && $y < $row_b_low} { return middle }
  set row [expr {$y <= $row_a_high ? "A" : "B"}]
  set gap 0
  foreach macro $hard {
    set mbox [$macro getBBox]
    if {[$mbox yMax] > $y && [$mbox yMin] < $y && [$mbox xMax] <= $x} { incr gap }
  }
  return "row $row gap $gap"
}
proc zones_fit {zones} {
  set bands [lsearch -all -inline -regexp $zones {^(ingress|middle|egress)$}]
  set gaps [lsearch -all -inline -glob $zones {row *}]
  if {[llength $bands] > 1} { return 0 }
  if {![llength $bands]} { return [expr {[llength $gaps] <= 1}] }
  set open [dict get {ingress {A} middle {A B} egress {B}} [lindex $bands 0]]
  foreach gap $gaps {
    if {[lindex $gap 1] ni $open} { return 0 }
  }
  return 1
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
if {[number_setting scan_chains] != $expected_chains} {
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
    set flops 0; set segments 0; set roots {}; set zones {}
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
      if {$kind eq "flop"} {
        incr flops
        incr chained_flops
        if {$level eq "ingress_pipe"} { dict incr zones [zone $inst] }
      }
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
    if {$level eq "ingress_pipe" && ![zones_fit [dict keys $zones]]} {
      set spread [join [lmap {name count} $zones {string cat "$count in $name"}] {, }]
      lappend wrong "$chain crosses a macro row: $spread"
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
    report PASS scan "[join $summary {; }][expr {$level eq "ingress_pipe" ? "; no chain crosses a macro row" : ""}]"
  }
}

if {$failures} {
  puts "check_floorplan: $failures checks failed on $level ($::env(ODB))"
  exit 1
}
puts "check_floorplan: $level passes ($::env(ODB))"
exit 0
