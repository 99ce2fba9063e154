# MACROS
# Two rows of facing pairs, with the middle band between them. Row A holds data slices 0
# and 1, row B slices 2 and 3 over them, so that their channels line up. The link pair
# stands in the middle band in the outer columns (run record R24): in line with slices 1
# and 3 its channel carried slice 1's read data and the link logic at once, and every
# wire from the west half reached it through the 15 um beside a link macro, where routes
# detoured to seven times their length. In each pair bank 0 is
# mirrored (FN, pins east) and faces bank 1 (N, pins west) across the logic channel that
# holds the slice's write drivers, bank select and capture flops. The backs of the two
# pairs of a row abut at the die's centre line.
set block [ord::get_db_block]
set pair_macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128"} {
    if {![regexp $data_macro_pattern $name -> bank slice]} {
      error "data macro $name does not match the bank and slice pattern"
    }
    dict set pair_macros $slice $bank $inst
  } elseif {$master eq "fakeram_256x64"} {
    if {![regexp $link_macro_pattern $name -> bank]} {
      error "link macro $name does not match the bank pattern"
    }
    dict set pair_macros link $bank $inst
  }
}
foreach pair {0 1 2 3 link} {
  foreach bank {0 1} {
    if {![dict exists $pair_macros $pair $bank]} {
      error "no macro found for pair $pair bank $bank"
    }
  }
}

# Origins sit on the site grid in x and on a multiple of 2.16 um in y, where rows (0.27)
# and M4 tracks (0.048) coincide, so that every macro pin lies on a track.
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}
proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}
proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}
proc place_pair {bank0 bank1 x y channel} {
  place_macro -macro_name [$bank0 getName] -location [list $x $y] -orientation MY -exact   ;# MY is DEF's FN
  set x1 [snap_up [expr {$x + [macro_width $bank0] + $channel}] $::kit_site_width]
  place_macro -macro_name [$bank1 getName] -location [list $x1 $y] -orientation R0 -exact
  $bank0 setPlacementStatus FIRM
  $bank1 setPlacementStatus FIRM
}

set macro_grid 2.16
set centre [snap_down [expr {$die_width / 2.0}] $kit_site_width]
foreach row {a b} first {0 2} {
  set y [set row_${row}_bottom]
  set bank0 [dict get $pair_macros $first 0]
  set pair_width [expr {2 * [macro_width $bank0] + $channel_width}]
  set x [snap_down [expr {$centre - $pair_width}] $kit_site_width]
  place_pair $bank0 [dict get $pair_macros $first 1] $x $y $channel_width
  place_pair [dict get $pair_macros [expr {$first + 1}] 0] [dict get $pair_macros [expr {$first + 1}] 1] \
    $centre $y $channel_width
}
set link0 [dict get $pair_macros link 0]
set row_a_top [expr {$row_a_bottom + [macro_height [dict get $pair_macros 0 0]]}]
set link_y [expr {round(($row_a_top + $row_b_bottom - [macro_height $link0]) / 2.0 / $macro_grid) * $macro_grid}]
# The link banks stand in the outer columns, over slice 0's bank 0 and under slice 3's
# bank 1, and face each other across the whole middle band, so that the band's tables,
# the queue manager and the two row channels meet in one open area.
set link_x [ord::dbu_to_microns [[[dict get $pair_macros 0 0] getBBox] xMin]]
set link_east [ord::dbu_to_microns [[[dict get $pair_macros 1 1] getBBox] xMin]]
place_pair $link0 [dict get $pair_macros link 1] $link_x $link_y \
  [expr {$link_east - $link_x - [macro_width $link0]}]

# Column edges, west to east, from the placed data macros of row A
set column_edges {}
foreach slice {0 1} {
  foreach bank {0 1} {
    set box [[dict get $pair_macros $slice $bank] getBBox]
    lappend column_edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
  }
}
lassign $column_edges slice0_west slice0_channel_west slice0_channel_east slice0_east \
  slice1_west slice1_channel_west slice1_channel_east slice1_east

# CHANNEL REGIONS
# Each slice's capture flops are held in its channel for global placement, so that the
# bank select and the 128 read bits stay between the two banks they come from
set capture_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^read_data\\?\[([0-9]+)\\?\]_reg$} [$inst getName] -> bit]} {
    dict set capture_flops $bit $inst
  }
}
foreach slice {0 1 2 3} {
  set west [expr {[ord::dbu_to_microns [[[dict get $pair_macros $slice 0] getBBox] xMax]] + $macro_halo}]
  set east [expr {[ord::dbu_to_microns [[[dict get $pair_macros $slice 1] getBBox] xMin]] - $macro_halo}]
  set box [[dict get $pair_macros $slice 0] getBBox]
  set south [ord::dbu_to_microns [$box yMin]]
  set north [ord::dbu_to_microns [$box yMax]]
  set region [odb::dbRegion_create $block slice${slice}_channel]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $west] [ord::microns_to_dbu $south] \
    [ord::microns_to_dbu $east] [ord::microns_to_dbu $north]
  set group [odb::dbGroup_create $region slice${slice}_channel]
  set count 0
  for {set bit [expr {$slice * $slice_bits}]} {$bit < ($slice + 1) * $slice_bits} {incr bit} {
    if {![dict exists $capture_flops $bit]} {
      error "no capture flop read_data\[$bit\]_reg for slice $slice"
    }
    $group addInst [dict get $capture_flops $bit]
    incr count
  }
  puts "Region slice${slice}_channel: $count capture flops"
}

# TAPS
# The halo cuts rows 1 um clear of each macro, leaving 18 um rows in the logic channels and
# about 16 um in the side columns. Rows shorter than 14 um get no taps, so they are removed.
tapcell -distance 25 -tapcell_master [kit_cell TAPCELL] -endcap_master [kit_cell TAPCELL] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# PINS
# Cells enter on the south edge under the column of slices that stores their bits (slices 0
# and 2 west of the centre line, 1 and 3 east of it) and leave on the north edge over it.
# The metadata goes to the link pair, so its bits sit at the centre with the PFC
# messages on the south edge and with the arbiter and configuration buses on the north.
source $::env(FLOW_ROOT)/flow/lib/pins.tcl
set west_end $core_margin
set east_end [expr {$die_width - $core_margin}]
set south_centre_west [expr {$centre - 12.0}]
set south_centre_east [expr {$centre + 12.0}]
place_pin_row [ports_in_order in_data\[0:127\] in_data\[256:383\]] south $pin_layer_vertical $west_end $south_centre_west
place_pin_row [ports_in_order in_valid in_data\[512:543\] pfc_valid pfc_port pfc_class pfc_quanta in_ready] \
  south $pin_layer_vertical $south_centre_west $south_centre_east
place_pin_row [ports_in_order in_data\[128:255\] in_data\[384:511\]] south $pin_layer_vertical $south_centre_east $east_end

set north_centre_west [expr {$centre - 30.0}]
set north_centre_east [expr {$centre + 30.0}]
place_pin_row [ports_in_order out_data\[0:127\] out_data\[256:383\]] north $pin_layer_vertical $west_end $north_centre_west
place_pin_row [ports_in_order out_valid out_data\[512:543\] arb_epoch arb_demand arb_grant \
  cfg_valid cfg_write cfg_addr cfg_wdata cfg_rdata out_ready] north $pin_layer_vertical $north_centre_west $north_centre_east
place_pin_row [ports_in_order out_data\[128:255\] out_data\[384:511\]] north $pin_layer_vertical $north_centre_east $east_end

# Clock, reset and scan enter at mid-height of the west edge, where the top's branch to
# each partition ends in the channel west of it
set middle [expr {($row_a_top + $row_b_bottom) / 2.0}]
place_pin_at core_clk west $pin_layer_horizontal $middle
place_pin_row {rst_n scan_en test_mode} west $pin_layer_horizontal [expr {$middle - 6.0}] [expr {$middle - 1.5}]
set scan_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_pins scan_in\[$chain\] scan_out\[$chain\]
}
place_pin_row $scan_pins west $pin_layer_horizontal [expr {$middle + 1.5}] [expr {$middle + 9.5}]

# POWER GRID
# M1 and M2 follow the rows, M4 and M5 straps carry the supply, and the M5 straps are the
# block's supply pins for the top's M6 grid. The M4 straps are minimum width and lie midway
# between two rails: a wider strap, or one over a rail, blocks the M2 to M5 via stacks of the
# rails near it and leaves them unconnected. Macros have their supply on M4 rails under the
# M5 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins {M5}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M4 -width 0.024 -spacing 0.246 -pitch 10.8 -offset 2.295
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}
define_pdn_grid -name memory -macro -cells $macros -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memory -layers {M4 M5}
pdngen
