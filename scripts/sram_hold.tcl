set root [file normalize [file join [file dirname [info script]] ..]]

proc unreadable {text} {
  puts [format "%-4s %-13s %s" FAIL sram_hold $text]
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc input_file {name default} {
  set path [setting $name $default]
  if {[file pathtype $path] ne "absolute"} { set path [file join $::root $path] }
  if {![file readable $path]} { unreadable "$name: $path can't be read" }
  return [file normalize $path]
}

proc escaped {name} { string map {[ \\[ ] \\]} $name }

# INPUTS
# ODB=build/ingress_pipe/4_cts.odb CORNER=ff openroad -no_init -exit scripts/sram_hold.tcl
# SPEF is read when given, else wires are estimated from placement. Exit 2 on an
# input that can't be read, and with HOLD_STRICT=1 exit 1 on a hold cell or a hold
# miss at an SRAM input.
set database [input_file ODB build/ingress_pipe/6_final.odb]
set corner [setting CORNER ss]
if {$corner ni {ss ff}} { unreadable "CORNER is $corner, not ss or ff" }
set strict [expr {[setting HOLD_STRICT 0] eq "1"}]
set sdc [input_file FLOW_SDC constraints/ingress_pipe/func.sdc]
set spef [setting SPEF ""]
if {$spef ne ""} { set spef [input_file SPEF $spef] }

if {[catch {read_db $database} message]} { unreadable "$database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { unreadable "$database holds no block" }

# LIBRARIES AND CONSTRAINTS
# As the flow reads them (flow/lib/stage.tcl), at one corner, with the clocks
# propagated from the tree that the database holds.
set ::env(FLOW_HOME) [setting FLOW_HOME /opt/orfs/flow]
set ::env(FLOW_CACHE) [setting FLOW_CACHE $root/build/kit]
source $root/flow/lib/kit.tcl
source $root/flow/ingress_pipe/setup.tcl
suppress_message STA 1212
define_corners $corner
foreach lib [kit_cell_liberty $corner] { read_liberty -corner $corner $lib }
foreach macro $macros { read_liberty -corner $corner [kit_macro_liberty $macro] }
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { unreadable "$sdc: $message" }
source $kit_dir/setRC.tcl
source $root/flow/ingress_pipe/clock.tcl
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} { unreadable "$spef: $message" }
  set wires "SPEF $spef"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}

# HOLD CELLS AHEAD OF EACH SRAM INPUT
# Walk back from the pin through single-input buffers, inverters and delay cells.
# A hold cell is one that repair_timing -hold added (named hold*) or a delay cell.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc chain {iterm} {
  set buffers 0
  set holds 0
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ne ""} {
    set inst [driver $net]
    if {$inst eq ""} break
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} break
    incr buffers
    if {[string match hold* [$inst getName]] || [string match HB* $master]} { incr holds }
    set inputs [lmap pin [$inst getITerms] { if {![$pin isInputSignal]} continue; set pin }]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return [list $buffers $holds]
}

proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ni $macros} continue; set inst }]]
if {![llength $srams]} { unreadable "no SRAM ($macros) in $database" }

# The tree is judged by the SRAM clock net: straight from the port means no tree yet.
set first_clock [[lindex $srams 0] findITerm clk]
if {$first_clock eq "NULL" || [$first_clock getNet] eq "NULL"} { unreadable "[[lindex $srams 0] getName] has no clock net" }
set tree [expr {[driver [$first_clock getNet]] ne ""}]

puts "SRAM inputs of [$block getName] at corner $corner: [file tail $database], $wires"
if {!$tree} {
  puts "*** NO CLOCK TREE: the SRAM clock net comes straight from the port, so arrivals are not those of a built tree ***"
}
puts ""
puts [format "%-40s %6s %7s %5s %9s %9s %7s %9s" sram inputs buffers hold sram_clk flops lead hold_wns]
set total_holds 0
set total_buffers 0
set worst_hold ""
foreach sram $srams {
  set name [$sram getName]
  set pins {}
  set buffers 0
  set holds 0
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] eq "clk"} continue
    lassign [chain $iterm] chain_buffers chain_holds
    incr buffers $chain_buffers
    incr holds $chain_holds
    lappend pins [get_pins [escaped $name]/[[$iterm getMTerm] getName]]
  }
  set clock [clock_arrival [get_pins [escaped $name]/clk]]
  set launches {}
  foreach pin [get_fanin -to $pins -startpoints_only -flat -trace_arcs enabled] {
    if {[[[$pin instance] cell] name] in $macros} continue
    set time [clock_arrival $pin]
    if {$time ne ""} { lappend launches $time }
  }
  if {$clock eq "" || ![llength $launches]} { unreadable "no clock arrival at $name or the flops that drive it" }
  set flops [expr {[tcl::mathop::+ {*}$launches] / [llength $launches]}]
  set slack ""
  foreach path [find_timing_paths -to $pins -path_delay min -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  if {$slack eq ""} { unreadable "no hold check at the inputs of $name" }
  if {$worst_hold eq "" || $slack < $worst_hold} { set worst_hold $slack }
  incr total_holds $holds
  incr total_buffers $buffers
  puts [format "%-40s %6d %7d %5d %9.1f %9.1f %7.1f %9.1f" $name [llength $pins] $buffers $holds \
    $clock $flops [expr {$flops - $clock}] $slack]
}
puts "Times in ps. buffers counts buffers, inverters and delay cells between each input and its logic, hold"
puts "those of them added for hold, and lead the driving flops' mean clock arrival less the SRAM's (about 50 planned)."

set failed [expr {$total_holds > 0 || $worst_hold < 0}]
set verdict [expr {$failed ? ($strict ? "FAIL" : "MISS") : "PASS"}]
puts [format "%-4s %-13s %d hold cells and %d buffers ahead of the inputs of %d SRAMs, worst hold slack %.1f ps" \
  $verdict sram_hold $total_holds $total_buffers [llength $srams] $worst_hold]
exit [expr {$failed && $strict ? 1 : 0}]
