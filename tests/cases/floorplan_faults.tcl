# ODB=build/ingress_pipe/3_place.odb OUT=build/faults openroad -no_init -exit tests/cases/floorplan_faults.tcl
file mkdir $::env(OUT)

# ROTATED MACRO
# The first macro or partition is turned, FN to N or N to FN.
read_db $::env(ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} break
}
set status [$inst getPlacementStatus]
set orient [$inst getOrient]
$inst setPlacementStatus PLACED
$inst setOrient [expr {$orient eq "MY" ? "R0" : "MY"}]
puts "turned [$inst getName] from $orient to [$inst getOrient]"
write_db $::env(OUT)/rotated.odb
$inst setOrient $orient
$inst setPlacementStatus $status

# MOVED PIN
# The clock pin goes into the top 5% of its edge.
set clock [lindex [lmap name {core_clk pt_clk} { if {[$block findBTerm $name] ne "NULL"} { set name } else continue }] 0]
set box [lindex [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes] 0]
set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
set home [expr {([$box yMin] + [$box yMax]) / 2000.0}]
set layer [[$box getTechLayer] getName]
set die [$block getDieArea]
set y [expr {([$die yMin] + 0.95 * [$die dy]) / 1000.0}]
place_pin -pin_name $clock -layer $layer -location [list $x $y] -pin_size {0.2 0.024}
puts "moved $clock to y = $y um"
write_db $::env(OUT)/moved_pin.odb
place_pin -pin_name $clock -layer $layer -location [list $x $home] -pin_size {0.2 0.024}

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
  puts "joined SI of [[$other getInst] getName] to net [[$first getNet] getName]"
  write_db $::env(OUT)/forked_chain.odb
  $other disconnect
  if {$own ne "NULL"} { $other connect $own }
}

# HIGH WIRE
# One net gets a wire above the level's layers: M6 in the partition, M4 across
# a partition at the top.
set tech [[ord::get_db] getTech]
set partition ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ingress_pipe"} { set partition $inst; break }
}
if {$partition eq ""} {
  set layer [$tech findLayer M6]
  set box [$block getDieArea]
} else {
  set layer [$tech findLayer M4]
  set box [$partition getBBox]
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
puts "wired [$net getName] on [$layer getName]"
write_db $::env(OUT)/high_wire.odb
