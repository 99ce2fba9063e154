# ODB=build/ingress_pipe/3_place.odb OUT=build/faults openroad -no_init -exit tests/cases/floorplan_faults.tcl
# Each case is written as OUT/NAME.odb from the placed database in ODB, and the database is
# put back before the next one. The cases that fit the level are written: partition cases
# on ingress_pipe, top cases on ingress_cluster.
file mkdir $::env(OUT)
read_db $::env(ODB)
set block [ord::get_db_block]
set level [$block getName]
set die [$block getDieArea]
proc um {value} { expr {round($value * 1000)} }
proc centre {box} { list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] }
proc pin_box {name} { lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0 }

# Moves a port's pin to x y (dbu), keeping its layer; returns the old place
proc move_pin {name x y} {
  set box [pin_box $name]
  set old [centre $box]
  set layer [[$box getTechLayer] getName]
  set size [list [expr {[$box getDX] / 1000.0}] [expr {[$box getDY] / 1000.0}]]
  place_pin -pin_name $name -layer $layer -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -pin_size $size
  return $old
}

proc write_case {name} {
  write_db $::env(OUT)/$name.odb
  puts "wrote $name"
}

set blocks [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]

# ROTATED MACRO
# The first macro or partition is turned, FN to N or N to FN.
set inst [lindex $blocks 0]
set status [$inst getPlacementStatus]
set orient [$inst getOrient]
$inst setPlacementStatus PLACED
$inst setOrient [expr {$orient eq "MY" ? "R0" : "MY"}]
write_case rotated
$inst setOrient $orient
$inst setPlacementStatus $status

# MOVED PIN
# The clock pin goes into the top 5% of its edge.
set home [move_pin core_clk [lindex [centre [pin_box core_clk]] 0] [expr {[$die yMin] + round(0.95 * [$die dy])}]]
write_case moved_pin
move_pin core_clk {*}$home

# FORKED CHAIN
# One scan flop's SI joins the net of another's, once scan flops exist.
set scan {}
foreach name [lsort [lmap inst [$block getInsts] { if {[[$inst getMaster] findMTerm SI] ne "NULL"} { $inst getName } else continue }]] {
  lappend scan [$block findInst $name]
}
if {[llength $scan] >= 2} {
  set first [[lindex $scan 0] findITerm SI]
  foreach inst [lrange $scan 1 end] {
    set other [$inst findITerm SI]
    if {[$other getNet] ne [$first getNet]} break
  }
  set own [$other getNet]
  $other disconnect
  $other connect [$first getNet]
  write_case forked_chain
  $other disconnect
  if {$own ne "NULL"} { $other connect $own }
}

# HIGH WIRE
# One net gets a wire above the level's layers: M6 in the partition, M4 across a partition
# at the top. The wire is the last change of this file, so it is not taken out again.
set tech [[ord::get_db] getTech]
proc high_wire {} {
  global block tech level die blocks
  if {$level eq "ingress_pipe"} {
    set layer [$tech findLayer M6]
    set box $die
  } else {
    set layer [$tech findLayer M4]
    set box [[lindex $blocks 0] getBBox]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} break
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr {[$box xMin] + 10000}] $y
  $encoder addPoint [expr {[$box xMin] + 20000}] $y
  $encoder end
  write_case high_wire
}

if {$level eq "ingress_pipe"} {
  foreach inst $blocks {
    if {[regexp {bank\W*0.*slice\W*2} [$inst getName]]} { set slice2 $inst }
    if {[regexp {link} [$inst getName]]} { set link $inst }
  }

  # SHIFTED SLICE
  # Slice 2's bank 0 macro moves one site grid step east, off the column of slice 0.
  lassign [$slice2 getLocation] x y
  $slice2 setPlacementStatus PLACED
  $slice2 setLocation [expr {$x + 432}] $y
  write_case shifted_slice
  $slice2 setLocation $x $y
  $slice2 setPlacementStatus FIRM

  # OFF-COLUMN BIT
  # in_data[200], stored in slice 1 (east column), goes over to the west end of the edge.
  set home [move_pin in_data\[200\] [expr {[$die xMin] + [um 2]}] [lindex [centre [pin_box in_data\[200\]]] 1]]
  write_case off_column_bit
  move_pin in_data\[200\] {*}$home

  # PFC AT THE CORNER
  set home [move_pin pfc_valid [expr {[$die xMin] + [um 2]}] [lindex [centre [pin_box pfc_valid]] 1]]
  write_case pfc_at_corner
  move_pin pfc_valid {*}$home

  # CHAIN ACROSS A MACRO ROW
  # Two flops of different chains, one in the ingress band and one in the middle band, swap
  # their scan inputs, so that both chains cross macro row A.
  set row_a [tcl::mathfunc::min {*}[lmap inst $blocks {[$inst getBBox] yMin}]]
  set link_box [$link getBBox]
  set south_flop ""
  set middle_flop ""
  foreach inst $scan {
    set y [lindex [centre [$inst getBBox]] 1]
    if {$south_flop eq "" && $y < $row_a} { set south_flop $inst }
    if {$middle_flop eq "" && $y > [$link_box yMin] && $y < [$link_box yMax]} { set middle_flop $inst }
  }
  if {$south_flop ne "" && $middle_flop ne ""} {
    set south_pin [$south_flop findITerm SI]
    set middle_pin [$middle_flop findITerm SI]
    set south_net [$south_pin getNet]
    set middle_net [$middle_pin getNet]
    $south_pin disconnect
    $middle_pin disconnect
    $south_pin connect $middle_net
    $middle_pin connect $south_net
    write_case chain_across_row
    $south_pin disconnect
    $middle_pin disconnect
    $south_pin connect $south_net
    $middle_pin connect $middle_net
  }
} else {
  set partitions [lsort -integer -index 0 [lmap inst $blocks {list [[$inst getBBox] xMin] $inst}]]
  set second [lindex $partitions 1 1]
  lassign [$second getLocation] x y

  # RAISED PARTITION
  # The second partition from the west moves up by 2.16 um, out of the row.
  $second setPlacementStatus PLACED
  $second setLocation $x [expr {$y + [um 2.16]}]
  write_case raised_partition

  # SHIFTED PARTITION
  # The same partition moves 4.32 um east, which widens the plain channel west of it to
  # 10.6 um against the settings' 6.048.
  $second setLocation [expr {$x + [um 4.32]}] $y
  write_case shifted_partition
  $second setLocation $x $y
  $second setPlacementStatus FIRM

  # CELL IN A PLAIN CHANNEL
  # A cell from the centre channel is put into the plain channel east of the first partition.
  set first_box [[lindex $partitions 0 1] getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [string match u_arbiter* [$inst getName]]} break
  }
  lassign [$inst getLocation] cell_x cell_y
  $inst setLocation [expr {[$first_box xMax] + [um 2.16]}] [expr {([$first_box yMin] + [$first_box yMax]) / 2}]
  write_case cell_in_plain_channel
  $inst setLocation $cell_x $cell_y

  # SOUTH PIN OFF ITS PARTITION PIN
  lassign [centre [pin_box in_data\[0\]]] pin_x pin_y
  move_pin in_data\[0\] [expr {$pin_x + [um 1.0]}] $pin_y
  write_case south_pin_off
  move_pin in_data\[0\] $pin_x $pin_y

  # BUS PIN OUT OF THE BAND
  # pt_in_data[0] moves down to 50 um, below the bus band.
  set home [move_pin pt_in_data\[0\] [lindex [centre [pin_box pt_in_data\[0\]]] 0] [um 50]]
  write_case bus_pin_out_of_band
  move_pin pt_in_data\[0\] {*}$home

  # DENSE STRAPS IN THE BAND
  # VDD gets M6 straps every 1.08 um over the upper 135 um of the partitions, five times the
  # density of the grid below the band.
  set net [$block findNet VDD]
  set swire [odb::dbSWire_create $net ROUTED]
  set top [[lindex $partitions 0 1] getBBox]
  for {set y [expr {[$top yMax] - [um 134]}]} {$y < [$top yMax]} {incr y [um 1.08]} {
    odb::dbSBox_create $swire [$tech findLayer M6] [$die xMin] $y [$die xMax] [expr {$y + [um 0.288]}] STRIPE
  }
  write_case dense_band_straps
  odb::dbSWire_destroy $swire
}

high_wire
