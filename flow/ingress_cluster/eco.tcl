# UNLOADED REPEATERS
# The top's scan stitch moved each scan_out port to its chain's end and left the port's
# RTL tie-off behind: a TIELO cell into a port buffer whose output net has no load.
# write_verilog printed that net under the port's name, so every scan_out bit had two
# drivers in the final netlist. Buffers and tie cells whose output reaches nothing are
# removed with their wires. Fill goes in after this stage.
set block [ord::get_db_block]
set removed {}
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIE(LO|HI))} $master]} {
      continue
    }
    set output_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    if {$output_net ne "NULL" && ([llength [$output_net getBTerms]] || [llength [$output_net getITerms]] > 1)} {
      continue
    }
    lappend removed "[$inst getName] $master"
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
    set found 1
  }
}
puts "ECO: [llength $removed] unloaded buffers and tie cells removed"
set channel [open $reports/eco_removed.txt w]
puts $channel [join $removed \n]
close $channel
