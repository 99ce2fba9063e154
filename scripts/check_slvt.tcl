set bound 28.0                             ;# SLVT share of the standard cells, percent

proc unreadable {text} {
  puts "FAIL slvt          $text"
  exit 2
}

# Fill, tap and decap cells carry no logic and are left out of the count.
proc flavour {cell} {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} { return "" }
  if {[regexp {_ASAP7_75t_(SL|R|L|SRAM)$} $cell -> flavour]} { return $flavour }
  return ""
}

# VERILOG
# Cells are counted per module and multiplied out from the top module, so a
# hierarchical netlist counts each instance of a module.
proc netlist_counts {path} {
  if {[catch {open $path} channel]} { unreadable "$path: $channel" }
  set text [read $channel]
  close $channel
  set text [regsub -all {//[^\n]*} $text {}]
  set text [regsub -all {/\*.*?\*/} $text {}]
  set modules {}
  foreach chunk [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
    if {![regexp {\mmodule\s+(\\\S+|[A-Za-z_][\w$]*)} $chunk -> name]} continue
    set cells {}
    foreach statement [split $chunk \;] {
      if {[regexp {^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $statement -> cell instance]} {
        if {$cell in {input output inout wire reg assign supply0 supply1 tri wand wor module}} continue
        dict incr cells $cell
      }
    }
    dict set modules $name $cells
  }
  if {![dict size $modules]} { unreadable "$path holds no module" }
  set used {}
  dict for {name cells} $modules { foreach cell [dict keys $cells] { dict set used $cell 1 } }
  set tops [lmap name [dict keys $modules] { if {[dict exists $used $name]} continue; set name }]
  if {[llength $tops] != 1} { unreadable "$path has [llength $tops] top modules ([join $tops {, }])" }
  return [expand $modules [lindex $tops 0] 1 {}]
}

proc expand {modules name times counts} {
  dict for {cell number} [dict get $modules $name] {
    if {[dict exists $modules $cell]} {
      set counts [expand $modules $cell [expr {$times * $number}] $counts]
    } else {
      dict incr counts $cell [expr {$times * $number}]
    }
  }
  return $counts
}

# DATABASE
proc database_counts {path} {
  if {[info commands read_db] eq ""} { unreadable "a database needs openroad, not plain Tcl" }
  if {[catch {read_db $path} message]} { unreadable "$path: $message" }
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] { dict incr counts [[$inst getMaster] getName] }
  return $counts
}

# INPUTS
# DESIGN=build/ingress_pipe/1_synth.v tclsh scripts/check_slvt.tcl
# DESIGN=build/ingress_pipe/6_final.odb openroad -no_init -exit scripts/check_slvt.tcl
# Exit 1 above the bound, 2 on an input that can't be read.
if {![info exists ::env(DESIGN)]} { unreadable "no netlist or database in DESIGN" }
set path $::env(DESIGN)
if {![file readable $path]} { unreadable "$path can't be read" }
set counts [expr {[file extension $path] eq ".odb" ? [database_counts $path] : [netlist_counts $path]}]

set totals {SL 0 R 0 L 0 SRAM 0}
dict for {cell number} $counts {
  set flavour [flavour $cell]
  if {$flavour ne ""} { dict incr totals $flavour $number }
}
set cells [tcl::mathop::+ {*}[dict values $totals]]
if {!$cells} { unreadable "$path holds no ASAP7 standard cell" }
set share [expr {100.0 * [dict get $totals SL] / $cells}]
set verdict [expr {$share <= $bound ? "PASS" : "FAIL"}]
puts [format "%-4s slvt          %.1f%% SLVT: %d of %d cells (LVT %d, RVT %d, SRAM %d), at most %.0f%%" \
  $verdict $share [dict get $totals SL] $cells [dict get $totals L] [dict get $totals R] [dict get $totals SRAM] $bound]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
