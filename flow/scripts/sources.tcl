# Prints the RTL files of a block, for make's input hash
source [file dirname [info script]]/../lib/sources.tcl
lassign $argv root block
puts [join [dict get [design_sources $root $block] files] " "]
