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
# pass-through stages a third of the way in from each end. They guide global placement and
# are removed after it. A register that drives a module port carries the name of the net
# outside it, so each group also lists those names. An instance joins the first group that
# claims it.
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
set low [expr {$strip_bottom + $partition_halo}]
set high [expr {$strip_top - $partition_halo}]
set middle [expr {$die_width / 2.0}]
set third [expr {$die_width / 3.0}]
place_group ring_west {u_ring_west.* u_ring.data_in* u_ring.valid_in*} 2 60 $low $high
place_group ring_east {u_ring_east.* ring_out_valid* ring_out_data*} \
  [expr {$die_width - 60}] [expr {$die_width - 2}] $low $high
place_group pass_first {pt_middle*} [expr {$third - 30}] [expr {$third + 30}] $low $high
place_group pass_second {pt_out_data*} [expr {2 * $third - 30}] [expr {2 * $third + 30}] $low $high
place_group ring_decoder {u_ring.* age_limit*} [expr {$middle + 80}] [expr {$middle + 160}] $low $high
place_group arbiter {u_arbiter.* arb_grant* last_demand* epoch_count*} \
  [expr {$middle - 120}] [expr {$middle + 80}] $low $high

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

# POWER GRID
# Rails and M5 straps feed the top's own cells in the strip, margins and channels. M6 and M7
# straps run over everything, with the supply pins on M7, and the partitions' M5 pins join
# the M6 straps. V6 cuts go at a pitch of 0.078 um to keep the deck's spacing between them.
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
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
define_pdn_grid -name partitions -macro -cells {ingress_pipe} \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M5 M6}
pdngen
