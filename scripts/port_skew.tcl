# Sourced by flat_timing.tcl after the constraints, with partitions, boundary,
# macros and clock_arrival set there. Sets skew_within.

set skew_clock core_clk
set period [get_property [get_clocks $skew_clock] period]
set window [expr {0.05 * $period}]          ;# either side of the mean clock arrival

# REGISTERS AND THEIR ARRIVALS
# Every flop and latch on the clock, macros left out, at its active edge. The
# mean over all of them is the reference that the port budgets count from.
set arrival {}
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock $skew_clock -clock_pins] {
    set instance [$pin instance]
    if {[[$instance cell] name] in $macros} continue
    set time [clock_arrival $pin $edge]
    if {$time eq ""} { unreadable "no clock arrival at [get_full_name $pin]" }
    if {$edge eq "fall"} { set time [expr {$time - $period / 2.0}] }
    dict set arrival [get_full_name $instance] $time
  }
}
if {![dict size $arrival]} { unreadable "no register is clocked by $skew_clock" }
set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]

# PORT REGISTERS
# Traced from the partition's pins through enabled timing arcs: the registers
# that capture an input and those that launch an output.
proc owned {names prefix} {
  lmap name $names { if {[string first $prefix $name] != 0} continue; set name }
}

say ""
say "PORT-REGISTER SKEW ON $skew_clock (ps), window [format %.1f $window] either side of the mean"
say [format "%-22s %9s %9s %9s %9s %9s" partition registers earliest mean latest spread]
set all {}
foreach partition $partitions {
  set name [get_full_name $partition]
  set found {}
  set inputs [dict get $boundary $name,inputs]
  set outputs [dict get $boundary $name,outputs]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
      lappend found [get_full_name [$pin instance]]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled] {
      lappend found [get_full_name [$pin instance]]
    }
  }
  set times {}
  foreach register [lsort -unique [owned $found $name/]] {
    if {[dict exists $arrival $register]} {
      lappend times [dict get $arrival $register]
      dict set all $register [dict get $arrival $register]
    }
  }
  if {![llength $times]} { unreadable "no port register found in $name" }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  say [format "%-22s %9d %9.1f %9.1f %9.1f %9.1f" $name [llength $times] $earliest \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $latest [expr {$latest - $earliest}]]
}

set times [dict values $all]
set earliest [tcl::mathfunc::min {*}$times]
set latest [tcl::mathfunc::max {*}$times]
set deviation [expr {max($latest - $mean, $mean - $earliest)}]
set skew_within [expr {$deviation <= $window}]
say [format "%-22s %9d %9.1f %9.1f %9.1f %9.1f" all [llength $times] $earliest \
  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $latest [expr {$latest - $earliest}]]
say [format "Mean arrival over %d registers %.1f ps. Port registers reach %.1f ps from it, against %.1f: %s" \
  [dict size $arrival] $mean $deviation $window [expr {$skew_within ? "within" : "BEYOND THE WINDOW"}]]
