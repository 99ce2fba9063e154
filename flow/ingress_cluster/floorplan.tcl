# PARTITIONS
# The first half of the pipelines forms the south row and the rest the north row, both from
# west to east and all in orientation N. The strip between the rows holds the arbiter, the
# ring and the pass-through.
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
if {[dict size $partitions] != 2 * $columns} {
  error "the setup has two rows of $columns partitions, the netlist [dict size $partitions]"
}
set partition_height [ord::dbu_to_microns [[[dict get $partitions 0] getMaster] getHeight]]

set macro_grid 2.16
set row_width [expr {($columns - 1) * $partition_pitch + $partition_width}]
set west [expr {round(($die_width - $row_width) / 2.0 / 0.432) * 0.432}]
set south [expr {round(($die_height - 2 * $partition_height - $strip_height) / 2.0 / $macro_grid) * $macro_grid}]
set north [expr {round(($south + $partition_height + $strip_height) / $macro_grid) * $macro_grid}]
dict for {index inst} $partitions {
  set column [expr {$index % $columns}]
  set y [expr {$index < $columns ? $south : $north}]
  place_macro -macro_name [$inst getName] -location [list [expr {$west + $column * $partition_pitch}] $y] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
set strip_bottom [expr {$south + $partition_height}]
set strip_top $north

# The top routes over the partitions on M6 and M7 only
set tech [ord::get_db_tech]
dict for {index inst} $partitions {
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# TOP LOGIC IN THE STRIP
# Regions hold each unit where the data flow wants it: the arbiter and the ring's decoder at
# the middle, the ring's first and last stages at the west and east pins, and the two
# pass-through stages near their pins with the bus carried through the strip between them.
# They guide global placement and are removed after it. A register that drives a module port
# carries the name of the net outside it, so each group also lists those names. An instance
# joins the first group that claims it.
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

# The strip's outer rows are kept for the partition pin drivers below
set low [expr {$strip_bottom + $partition_halo}]
set high [expr {$strip_top - $partition_halo}]
set inner_low [expr {$low + $driver_band}]
set inner_high [expr {$high - $driver_band}]
set middle [expr {$die_width / 2.0}]
set west_end [expr {$west + 6}]
set east_end [expr {$die_width - 2}]

# The first pass-through stage sits a little way in from the west pins: its inputs have half
# a period from the pins, while the 576 bits to the second stage need most of a period for
# the length of the strip. The second stage is at the east pins, whose outputs have the
# least time. The pass-through reset clears the first stage only, so its synchronizer sits
# with it.
place_group ring_west {u_ring_west.* u_ring.data_in* u_ring.valid_in*} \
  $west_end [expr {$west_end + $ring_stage_width}] $inner_low $inner_high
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
place_group pass_first {pt_middle* u_pt_reset.* pt_reset_n_reg} \
  [expr {$west_end + $pass_stage_offset}] [expr {$west_end + $pass_stage_offset + $pass_stage_width}] $inner_low $inner_high
place_group pass_second {pt_out_data*} [expr {$east_end - $pass_stage_width}] $east_end $inner_low $inner_high
place_group ring_east {u_ring_east.* ring_out_valid* ring_out_data*} \
  [expr {$east_end - $pass_stage_width - $ring_stage_width}] [expr {$east_end - $pass_stage_width}] $inner_low $inner_high
place_group ring_decoder {u_ring.* age_limit*} [expr {$middle + 90}] [expr {$middle + 170}] $inner_low $inner_high
place_group arbiter {u_arbiter.* arb_grant* last_demand* epoch_count*} \
  [expr {$middle - 120}] [expr {$middle + 70}] $inner_low $inner_high

# PARTITION RESET
# The core reset flop sits at the strip's centre, next to its synchronizer, so that no
# partition column is more than half the row away. The partitions' branch is taken at the
# flop's own output, ahead of the buffers that synthesis put in for the top's loads, and each
# column gets its own driver in the strip in front of its west edge, where the rst_n pins
# are. Without them, repair left the wire down the channels and over the partitions
# unbuffered (4.9 ns slew).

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
place_group core_reset {u_core_reset.* core_reset_n_reg partition_reset_root} \
  [expr {$middle - 150}] [expr {$middle - 130}] $inner_low $inner_high

for {set column 0} {$column < $columns} {incr column} {
  set driver [odb::dbInst_create $block $buffer partition_reset_column$column]
  [$driver findITerm A] connect $trunk
  set net [odb::dbNet_create $block partition_reset_n_column$column]
  [$driver findITerm Y] connect $net
  foreach index [list $column [expr {$column + $columns}]] {
    set pin [[dict get $partitions $index] findITerm rst_n]
    $pin disconnect
    $pin connect $net
  }
  set edge [ord::dbu_to_microns [[[dict get $partitions $column] getBBox] xMin]]
  place_group reset_column$column [list partition_reset_column$column] \
    [expr {max(2.0, $edge - 8)}] [expr {$edge - 1}] $inner_low $inner_high
}

# The west ring stage is 350 um from the reset flop and beside column 0's driver, so the
# gates that clear its registers take the reset from that driver.
set west_registers {}
foreach inst [[$block findGroup ring_west] getInsts] {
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
      $iterm connect [$block findNet partition_reset_n_column0]
      incr moved
    }
  }
}
puts "Reset: $moved pins of the west ring stage on column 0's driver"


# TAPS
# Rows in the channels between partitions and in the side margins are too short for taps,
# so those stay plain. The south and north margins and the strip keep their rows.
tapcell -distance 25 -tapcell_master [kit_cell TAPCELL] -endcap_master [kit_cell TAPCELL] \
  -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width 14

# PINS
# Each south and north port lies straight under or over the partition pin that it feeds, on
# M5 for the adjacent row and on M7 for the row beyond it, which its wire crosses.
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
  if {$partition_pin eq ""} {
    error "port $port does not reach a partition pin"
  }
  regexp $partition_pattern [[$partition_pin getInst] getName] -> index
  set edge [expr {[regexp {^(in_|pfc_)} $port] ? "south" : "north"}]
  set near_row [expr {($edge eq "south") == ($index < $columns)}]
  set layer [expr {$near_row ? $pin_layer_vertical : $pin_layer_crossing_vertical}]
  set box [$partition_pin getBBox]
  place_pin_at $port $edge $layer [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# West and east: clocks at the strip's middle, the ring, resets, the cluster_id strap and
# scan across the strip on M4, and the pass-through bus in the lower 90% of the edge on M6
# beside the rows.
set strip_middle [expr {($strip_bottom + $strip_top) / 2.0}]
set edge_low [expr {0.05 * $die_height}]
set edge_high [expr {0.9 * $die_height}]
place_pin_at core_clk west $pin_layer_horizontal $strip_middle
place_pin_at pt_clk west $pin_layer_horizontal [expr {$strip_middle + 2.0}]
place_pin_row [ports_in_order core_rst_n pt_rst_n cluster_id scan_en test_mode scan_in] west \
  $pin_layer_horizontal [expr {$strip_bottom + 2.0}] [expr {$strip_middle - 2.0}]
place_pin_row [ports_in_order ring_in_valid ring_in_data] west $pin_layer_horizontal \
  [expr {$strip_middle + 4.0}] [expr {$strip_top - 2.0}]
place_pin_row [ports_in_order pt_in_data\[0:287\]] west $pin_layer_crossing_horizontal $edge_low $strip_bottom
place_pin_row [ports_in_order pt_in_data\[288:575\]] west $pin_layer_crossing_horizontal $strip_top $edge_high

place_pin_at core_clk_out east $pin_layer_horizontal $strip_middle
place_pin_at pt_clk_out east $pin_layer_horizontal [expr {$strip_middle + 2.0}]
place_pin_row [ports_in_order scan_out] east $pin_layer_horizontal [expr {$strip_bottom + 2.0}] [expr {$strip_middle - 2.0}]
place_pin_row [ports_in_order ring_out_valid ring_out_data] east $pin_layer_horizontal \
  [expr {$strip_middle + 4.0}] [expr {$strip_top - 2.0}]
place_pin_row [ports_in_order pt_out_data\[0:287\]] east $pin_layer_crossing_horizontal $edge_low $strip_bottom
place_pin_row [ports_in_order pt_out_data\[288:575\]] east $pin_layer_crossing_horizontal $strip_top $edge_high

# PARTITION PIN DRIVERS
# The cfg_ and arb_ inputs are broadcast to every partition, and those of the north row
# cross their own partition from the strip. The north row's in_* inputs cross the south row.
# Each such pin gets a driver of its own on the strip's edge in front of its column, so that
# no partition's wire hangs on another's and no crossing is driven from afar. Repair can
# place no repeater over a partition. A crossing input's driver sits on the near edge of the
# strip, where its wire comes out from under the south row.
set drivers {}
dict for {index partition} $partitions {
  set column [expr {$index % $columns}]
  set north [expr {$index >= $columns}]
  foreach iterm [$partition getITerms] {
    set name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![regexp {^(cfg_|arb_|in_)} $name]} {
      continue
    }
    set crossing [string match in_* $name]
    if {$crossing && !$north} {
      continue
    }
    set pin_name [string map {[ _ ] {}} $name]
    set driver [odb::dbInst_create $block $buffer pipeline${index}_${pin_name}_driver]
    [$driver findITerm A] connect $net
    set driven [odb::dbNet_create $block pipeline${index}_${pin_name}_driven]
    [$driver findITerm Y] connect $driven
    $iterm disconnect
    $iterm connect $driven
    set edge [expr {$north && !$crossing ? "top" : "bottom"}]
    dict lappend drivers "$column $edge" [$driver getName]
  }
}
dict for {key names} $drivers {
  lassign $key column edge
  set box [[dict get $partitions $column] getBBox]
  set y0 [expr {$edge eq "top" ? $high - $driver_band : $low}]
  place_group drivers_${edge}_$column $names [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box xMax]] $y0 [expr {$y0 + $driver_band}]
}

grow_groups 24

# POWER GRID
# Rails and M5 straps feed the top's own cells in the strip, margins and channels. M6 and M7
# straps run over everything, with the supply pins on M7, and the partitions' M5 pins join
# the M6 straps. The M6-M7 vias are the kit's wide power vias, bars of 0.288 by 0.032 um, set
# at pitches of 0.34 and 0.08 um so that the deck's V6 width and spacing hold (run record R11).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name partitions -macro -cells {ingress_pipe} \
  -halo [list $partition_grid_halo $partition_grid_halo $partition_grid_halo $partition_grid_halo]
add_pdn_connect -grid partitions -layers {M5 M6}
pdngen
