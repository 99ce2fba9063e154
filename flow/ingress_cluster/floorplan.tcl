# PARTITIONS
# Pipeline i is the i-th partition from the west, all in orientation N, so that every
# partition's in_ and pfc_ pins face the south edge and its out_ pins the north edge.
set block [ord::get_db_block]
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ingress_pipe"} {
    continue
  }
  if {![regexp $partition_pattern [$inst getName] -> index]} {
    error "partition [$inst getName] does not match the pipeline pattern"
  }
  dict set partitions $index $inst
}
if {[dict size $partitions] != $pipelines} {
  error "the setup places $pipelines partitions, the netlist has [dict size $partitions]"
}
set master [[dict get $partitions 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
if {abs($width - $partition_width) > 0.001 || abs($height - $partition_height) > 0.001} {
  error "the partition's abstract is $width x $height um, the setup's outline $partition_width x $partition_height um"
}
set south $margin
set north [expr {$margin + $partition_height}]
dict for {index inst} $partitions {
  place_macro -macro_name [$inst getName] -location [list [lindex $partition_x $index] $south] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# The top routes over the partitions on M6 and M7 only
set tech [ord::get_db_tech]
dict for {index inst} $partitions {
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# CHANNELS
# {role x0 x1} in um, from west to east. The edge channels reach the die's edges.
set channel_boxes {}
for {set index 0} {$index <= $pipelines} {incr index} {
  set x0 [expr {$index ? [lindex $partition_x [expr {$index - 1}]] + $partition_width : 0.0}]
  set x1 [expr {$index < $pipelines ? [lindex $partition_x $index] : $die_width}]
  lappend channel_boxes [list [lindex $channels $index 1] $x0 $x1]
}
proc channel {role} {
  foreach box $::channel_boxes {
    if {[lindex $box 0] eq $role} {
      return [lrange $box 1 2]
    }
  }
  error "no channel holds $role"
}

# The channel from which a partition's pins are driven: for its north pins the neighbour
# toward the centre, or the outer neighbour where the inner one is plain, and else the
# nearest one with cells toward the centre; for its west-edge pins the one west of it, or
# the one east of it where that one is plain. An end partition's north pins are about 75 um
# from the edge channel and 225 um from the next channel toward the centre.
proc feed_channel {index side} {
  global channels pipelines
  set inner [expr {$index < $pipelines / 2 ? $index + 1 : $index}]
  set outer [expr {$index < $pipelines / 2 ? $index : $index + 1}]
  if {$side eq "west"} {
    set candidates [list $index [expr {$index + 1}]]
  } elseif {[lindex $channels $inner 1] eq "plain" && [lindex $channels $outer 1] ne "plain"} {
    return [lindex $channels $outer 1]
  } elseif {$index < $pipelines / 2} {
    set candidates {}
    for {set next [expr {$index + 1}]} {$next <= $pipelines / 2} {incr next} {
      lappend candidates $next
    }
  } else {
    set candidates {}
    for {set next $index} {$next >= $pipelines / 2} {incr next -1} {
      lappend candidates $next
    }
  }
  foreach candidate $candidates {
    if {[lindex $channels $candidate 1] ne "plain"} {
      return [lindex $channels $candidate 1]
    }
  }
  error "pipeline $index has no channel with cells on its $side side"
}

# PLAIN MARGINS AND CHANNELS
# Their rows go, so that neither the placer nor tapcell puts a cell there. Hard placement
# blockages over them made the global placer count their area against every region, whose
# density then came out negative (GPL-0304). Rows through the partitions are cut by tapcell.
set plain_spans {}
foreach box $channel_boxes {
  lassign $box role x0 x1
  if {$role eq "plain"} {
    lappend plain_spans [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $x1]]
  }
}
set low [ord::microns_to_dbu $south]
set high [ord::microns_to_dbu $north]
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set orient [$row getOrient]
  set name [$row getName]
  set pieces {}
  if {[$box yMin] >= $low && [$box yMax] <= $high} {
    set start [$box xMin]
    foreach span $plain_spans {
      lassign $span x0 x1
      lappend pieces [list $start $x0]
      set start $x1
    }
    lappend pieces [list $start [$box xMax]]
  }
  set y [$box yMin]
  odb::dbRow_destroy $row
  foreach piece $pieces {
    lassign $piece x0 x1
    set sites [expr {($x1 - $x0) / [$site getWidth]}]
    odb::dbRow_create $block ${name}_[incr kept] $site $x0 $y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# TAPS
tapcell -distance 25 -tapcell_master [kit_cell TAPCELL] -endcap_master [kit_cell TAPCELL] \
  -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width $row_min_width

# REGION TOOLS
# Regions hold each unit where the data flow wants it. They guide global placement and are
# removed after it. A register that drives a module port carries the name of the net outside
# it, so each group also lists those names. An instance joins the first group that claims it.
proc place_group {name patterns x0 x1 y0 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "no instance matches $patterns for region $name"
  }
  puts "Region $name: $count instances"
}

# A region inside a channel, clear of the partitions' keep-out
proc channel_group {name patterns role y0 y1} {
  lassign [channel $role] x0 x1
  set x0 [expr {max($x0 + $::partition_halo, $::core_margin)}]
  set x1 [expr {min($x1 - $::partition_halo, $::die_width - $::core_margin)}]
  place_group $name $patterns $x0 $x1 $y0 $y1
}

# Synthesis names only the registers, and the placer keeps every other cell out of a region.
# Each group therefore also takes the gates around its registers: a gate joins when all the
# grouped cells on its nets are in that one group. Nets of more than 16 pins (resets, enables)
# are not followed. Gates between two groups stay free and are placed between them.
proc grow_groups {rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    set joins {}
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set found {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set group [[$other getInst] getGroup]
          if {$group ne "NULL"} {
            dict set found [$group getName] $group
          }
        }
      }
      if {[dict size $found] == 1} {
        lappend joins $inst [lindex [dict values $found] 0]
      }
    }
    if {![llength $joins]} {
      break
    }
    foreach {inst group} $joins {
      $group addInst $inst
    }
  }
  foreach group [$block getGroups] {
    puts "Region [$group getName]: [llength [$group getInsts]] instances with their gates"
  }
}

# PARTITION RESET
# The core reset flop sits in the centre channel with both synchronizers, the arbiter and
# the ring's middle stage, so that no partition is more than half the row away. The
# partitions' branch is taken at the flop's own output, ahead of the buffers that synthesis
# put in for the top's loads, and each partition gets its own driver in the channel beside
# its rst_n pin. Without such drivers, repair left the wire over the partitions unbuffered
# (4.9 ns slew).

# {net inverted} at the first output ahead of a net's buffers and inverters
proc buffered_source {net} {
  set inverted 0
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName] -> kind]} {
      return [list $net $inverted]
    }
    set inverted [expr {$inverted ^ ($kind eq "INV")}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set reset_net [[[dict get $partitions 0] findITerm rst_n] getNet]
lassign [buffered_source $reset_net] source inverted
set buffer [[ord::get_db] findMaster [kit_cell BUFx4]]
set root_master [expr {$inverted ? [[ord::get_db] findMaster [kit_cell INVx4]] : $buffer}]
set root [odb::dbInst_create $block $root_master partition_reset_root]
[$root findITerm A] connect $source
set trunk [odb::dbNet_create $block partition_reset_n]
[$root findITerm Y] connect $trunk
set driver_master [[ord::get_db] findMaster [kit_cell BUFx12]]   ;# up to 230 um of M6

set reset_drivers {}
dict for {index partition} $partitions {
  set driver [odb::dbInst_create $block $driver_master partition_reset_pipeline$index]
  [$driver findITerm A] connect $trunk
  set net [odb::dbNet_create $block partition_reset_n_pipeline$index]
  [$driver findITerm Y] connect $net
  set pin [$partition findITerm rst_n]
  $pin disconnect
  $pin connect $net
  dict lappend reset_drivers [feed_channel $index west] [$driver getName]
}

# PARTITION PIN DRIVERS
# The cfg_ and arb_ inputs are broadcast to every partition or come from the centre channel.
# Each such pin gets a driver of its own in the channel nearest its partition on the way to
# the centre, just under the partitions' north edge, so that no partition's wire hangs on
# another's. The driven nets are dont-touch, as are the reset drivers' nets: a repeater or
# hold buffer on them would stand over the partition, with no row within the legalizer's
# reach (DPL-0036), so hold is padded ahead of the driver, in the channel.
set pin_drivers {}
dict for {index partition} $partitions {
  foreach iterm [$partition getITerms] {
    set name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![regexp {^(cfg_|arb_)} $name]} {
      continue
    }
    set pin_name [string map {[ _ ] {}} $name]
    set driver [odb::dbInst_create $block $driver_master pipeline${index}_${pin_name}_driver]
    [$driver findITerm A] connect $net
    set driven [odb::dbNet_create $block pipeline${index}_${pin_name}_driven]
    [$driver findITerm Y] connect $driven
    $iterm disconnect
    $iterm connect $driven
    $driven setDoNotTouch 1
    dict lappend pin_drivers [feed_channel $index north] [$driver getName]
  }
}

# REGIONS
# The ring and pass-through stages stand in the bus band, where their buses run, the
# pass-through stages a third of the way in from each end and at equal distances from the
# centre channel, the ring's west and east stages beside their pins.
set band_low [expr {$north - $bus_band}]
set band_high [expr {$north - $driver_band}]
channel_group ring_west {u_ring_west.* u_ring.data_in* u_ring.valid_in*} ring_west $band_low $band_high

# The west stage's valid register took the name of the decoder's clock gate that it feeds,
# so the registers loaded from the ring's input ports, directly or through one gate, are
# claimed by connection.
set ring_west [$block findGroup ring_west]
foreach bterm [$block getBTerms] {
  if {![string match ring_in_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set loads [list $iterm]
    set gate [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "D" && ![string match ICG* [[$gate getMaster] getName]]} {
      foreach output [$gate getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set loads [[$output getNet] getITerms]
        }
      }
    }
    foreach load $loads {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [$inst getGroup] eq "NULL"} {
        $ring_west addInst $inst
      }
    }
  }
}

channel_group pass_first {pt_middle*} pass_first $band_low $band_high
channel_group pass_second {pt_out_data*} pass_second $band_low $band_high
channel_group ring_east {u_ring_east.* ring_out_valid* ring_out_data*} ring_east $band_low $band_high

# The centre channel's region takes the whole channel, with the drivers that stand in it
set centre_units {u_arbiter.* arb_grant* last_demand* epoch_count* arb_epoch* u_ring.* age_limit* cfg_* east_*
  history_valid* u_core_reset.* core_reset_n_reg u_pt_reset.* pt_reset_n_reg partition_reset_root}
foreach drivers [list $reset_drivers $pin_drivers] {
  if {[dict exists $drivers centre]} {
    lappend centre_units {*}[dict get $drivers centre]
  }
}
channel_group centre $centre_units centre $south $north

# Drivers in the other channels: reset drivers at the height of the partitions' rst_n pins,
# pin drivers just under their north edge
set reset_box [[[dict get $partitions 0] findITerm rst_n] getBBox]
set reset_y [ord::dbu_to_microns [expr {([$reset_box yMin] + [$reset_box yMax]) / 2}]]
dict for {role names} $reset_drivers {
  if {$role ne "centre"} {
    channel_group reset_$role $names $role [expr {$reset_y - 4}] [expr {$reset_y + 4}]
  }
}
dict for {role names} $pin_drivers {
  if {$role ne "centre"} {
    channel_group drivers_$role $names $role $band_high $north
  }
}

# The ring's west stage shares its channel with the driver of pipeline 0, so the gates that
# clear its registers take the reset from that driver and not from the centre, 450 um away.
set west_registers {}
foreach inst [$ring_west getInsts] {
  dict set west_registers $inst 1
}
set moved 0
foreach inst [$block getInsts] {
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set feeds_west [dict exists $west_registers $inst]
  if {$output ne "NULL"} {
    foreach load [$output getITerms] {
      if {[dict exists $west_registers [$load getInst]]} {
        set feeds_west 1
      }
    }
  }
  if {!$feeds_west || [string match partition_reset* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || $net eq $output} {
      continue
    }
    if {[buffered_source $net] eq [list $source $inverted]} {
      $iterm disconnect
      $iterm connect [$block findNet partition_reset_n_pipeline0]
      incr moved
    }
  }
}
puts "Reset: $moved pins of the west ring stage on pipeline 0's driver"
dict for {index partition} $partitions {
  [$block findNet partition_reset_n_pipeline$index] setDoNotTouch 1
}

grow_groups 24

# PINS
# Each south and north port lies straight under or over the partition pin that it feeds, on
# the partition pin's layer, across the plain margin. Its net is marked dont-touch, because
# a port buffer would have no row nearer than a channel.
source $::env(FLOW_ROOT)/flow/lib/pins.tcl
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^(in_|pfc_|out_)} $port]} {
    continue
  }
  set partition_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "ingress_pipe"} {
      set partition_pin $iterm
    }
  }
  if {$partition_pin eq "" || [llength [[$bterm getNet] getITerms]] != 1} {
    error "port $port does not reach exactly one partition pin"
  }
  set edge [expr {[regexp {^(in_|pfc_)} $port] ? "south" : "north"}]
  set box [$partition_pin getBBox]
  set layer [[lindex [[lindex [[$partition_pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  place_pin_at $port $edge [$layer getName] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  [$bterm getNet] setDoNotTouch 1
}

# West and east: the clocks at the partitions' mid-height, the resets, the strap and scan just
# under them, and the ring and the pass-through bus on M6 in the bus band below 90% of the
# edge.
set middle [expr {($south + $north) / 2.0}]
set edge_high [expr {$pin_fraction * $die_height}]
place_pin_at core_clk west $pin_layer_bus $middle
place_pin_at pt_clk west $pin_layer_bus [expr {$middle + 2.0}]
place_pin_row [ports_in_order core_rst_n pt_rst_n cluster_id scan_en test_mode scan_in] west \
  $pin_layer_edge [expr {$middle - 16.0}] [expr {$middle - 2.0}]
place_pin_row [ports_in_order ring_in_valid ring_in_data pt_in_data] west $pin_layer_bus $band_low $edge_high

place_pin_at core_clk_out east $pin_layer_bus $middle
place_pin_at pt_clk_out east $pin_layer_bus [expr {$middle + 2.0}]
place_pin_row [ports_in_order scan_out] east $pin_layer_edge [expr {$middle - 16.0}] [expr {$middle - 2.0}]
place_pin_row [ports_in_order ring_out_valid ring_out_data pt_out_data] east $pin_layer_bus $band_low $edge_high

# BUS REPEATERS
# Every net from a unit, a partition or a west or east port to units in other channels gets
# one repeater in each channel with cells on the way to each of them, the first beside its
# driver unless that is a buffer, so that no wire runs over more than two partitions and a
# plain channel. Repair would otherwise buffer these wires over the partitions, where no
# row lies within the legalizer's reach (DPL-0036). Nets with a load that no channel's
# region holds are left to repair. Positions along the row are counted in slots: channel k
# is slot 2k and pipeline i is slot 2i + 1.
set roles [lmap item $channels {lindex $item 1}]
proc slot_of_x {x} {
  global channel_boxes partition_x partition_width
  for {set index 0} {$index < [llength $channel_boxes]} {incr index} {
    lassign [lindex $channel_boxes $index] role x0 x1
    if {$x >= $x0 && $x <= $x1} {
      return [expr {2 * $index}]
    }
    if {$index < [llength $partition_x] && $x < [lindex $partition_x $index] + $partition_width} {
      return [expr {2 * $index + 1}]
    }
  }
  error "x = $x um is off the row"
}
# The slot of a net's terminal, or "" for a cell that no channel's region holds
proc slot_of {term} {
  global roles
  if {[string match *dbBTerm* $term]} {
    lassign [$term getFirstPinLocation] placed x y
    return [slot_of_x [ord::dbu_to_microns $x]]
  }
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$term getBBox]
    return [slot_of_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
  }
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    return ""
  }
  set index [lsearch -exact $roles [regsub {^(drivers|reset)_} [$group getName] {}]]
  return [expr {$index < 0 ? "" : 2 * $index}]
}

set repeated 0
set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set driver ""
  set loads {}
  set clock 0
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    if {[string match *dbBTerm* $term]} {
      set output [expr {[$term getIoType] eq "INPUT"}]
    } else {
      set output [$term isOutputSignal]
      set clock [expr {$clock || [[$term getMTerm] getSigType] eq "CLOCK"}]
    }
    if {$output} {
      set driver $term
    } else {
      lappend loads $term
    }
  }
  if {$clock || $driver eq "" || ![llength $loads]} {
    continue
  }

  # An inverter after a register's QN, which grow_groups leaves between two groups, joins
  # its register's group
  if {[string match *dbITerm* $driver] && [[$driver getInst] getGroup] eq "NULL"
      && [regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        foreach other [[$input getNet] getITerms] {
          if {[$other isOutputSignal] && [[$other getInst] getGroup] ne "NULL"} {
            [[$other getInst] getGroup] addInst [$driver getInst]
          }
        }
      }
    }
  }
  set from [slot_of $driver]
  set by_slot {}
  foreach term $loads {
    dict lappend by_slot [slot_of $term] $term
  }
  if {$from eq "" || [dict exists $by_slot ""]} {
    continue
  }
  set buffer_driven [expr {[string match *dbITerm* $driver] && [string match BUF* [[[$driver getInst] getMaster] getName]]}]

  # West and east of the driver the repeaters form one chain each, and the loads in a
  # channel take the wire that arrives there. A partition whose neighbour on the way is plain
  # drives its first repeater in the channel on its other side, which is nearer its pins.
  set from_block [expr {[string match *dbITerm* $driver] && [[[$driver getInst] getMaster] isBlock]}]
  foreach step {-1 1} {
    set farthest ""
    dict for {to terms} $by_slot {
      if {($to - $from) * $step > 0 && ($farthest eq "" || ($to - $farthest) * $step > 0)} {
        set farthest $to
      }
    }
    if {$farthest eq ""} {
      continue
    }
    set source $net
    set chained 0
    set start $from
    if {$from_block && $from - $step >= 0 && $from - $step < 2 * [llength $roles] - 1
        && [lindex $roles [expr {($from + $step) / 2}]] eq "plain"
        && [lindex $roles [expr {($from - $step) / 2}]] ne "plain"} {
      set start [expr {$from - $step}]
    }
    for {set slot $start} {$slot != $farthest + $step} {incr slot $step} {
      if {$slot != $from && [dict exists $by_slot $slot]} {
        foreach term [dict get $by_slot $slot] {
          $term disconnect
          $term connect $source
        }
      }
      if {$slot == $farthest || $slot % 2 || [lindex $roles [expr {$slot / 2}]] eq "plain"
          || ($slot == $from && $buffer_driven)} {
        continue
      }
      set name "[regsub -all {[^A-Za-z0-9_]} [$net getName] _]_repeater[expr {$step > 0 ? "_east" : "_west"}]$slot"
      set repeater [odb::dbInst_create $block $driver_master $name]
      [$repeater findITerm A] connect $source
      set source [odb::dbNet_create $block ${name}_out]
      [$repeater findITerm Y] connect $source
      [$block findGroup [lindex $roles [expr {$slot / 2}]]] addInst $repeater
      incr repeaters
      set chained 1
    }
    incr repeated $chained

    # A partition output's wire to its first repeater, up to 240 um from the partition's pins
    # at its north centre, is the partition's to drive. Repair would put a repeater over the
    # partition.
    if {$chained && [string match *dbITerm* $driver] && [[[$driver getInst] getMaster] isBlock]} {
      $net setDoNotTouch 1
    }
  }
}
puts "Repeaters: $repeaters in the channels on $repeated nets"

# POWER GRID
# Rails and M5 straps feed the top's own cells in the channels. M6 and M7 straps run over
# everything, with the supply pins on M7, and the partitions' M5 pins join the M6 straps.
# Over the bus band the M6 straps stand at a fifth of their density, so that the buses keep
# their tracks. The M6-M7 vias are the kit's wide power vias, bars of 0.288 by 0.032 um,
# set at pitches of 0.34 and 0.08 um so that the deck's V6 width and spacing hold (run
# record R11), over the partitions too.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5

# M6 in two runs, under the band and in it, which reaches the partitions' north edge.
# Offsets count from the core's edge.
set strap_pitch 5.4
set strap_pair [expr {2 * 0.288 + 0.096}]
set below [expr {int(($band_low - $core_margin - 1.5 - $strap_pair) / $strap_pitch) + 1}]
set band_first [expr {$band_low - $core_margin + ($band_strap_pitch - $strap_pair) / 2.0}]
set band_count [expr {int(($bus_band - $strap_pair) / $band_strap_pitch + 0.5)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.5 \
  -number_of_straps $below
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $band_strap_pitch -offset $band_first \
  -number_of_straps $band_count
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name partitions -macro -cells {ingress_pipe} \
  -halo [list $partition_grid_halo $partition_grid_halo $partition_grid_halo $partition_grid_halo]
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen
