set root [file normalize [file join [file dirname [info script]] ..]]
set started [clock milliseconds]

proc unreadable {text} {
  puts [format "%-4s %-13s %s" FAIL flat $text]
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# A path may hold <corner>, for one setting that serves both corners.
proc input_file {name default} {
  set path [string map [list <corner> $::corner] [setting $name $default]]
  if {[file pathtype $path] ne "absolute"} { set path [file join $::root $path] }
  if {![file readable $path]} { unreadable "$name: $path can't be read" }
  return [file normalize $path]
}

proc elapsed {} { expr {([clock milliseconds] - $::started) / 1000.0} }

proc progress {step} {
  puts [format "%7.1f s  %s" [elapsed] $step]
  flush stdout
}

# INPUTS
# CORNER=ss sta -no_init -exit scripts/flat_timing.tcl (scripts/flat_timing.sh sets the rest)
# Exit 2 when a figure can't be obtained. Timing misses and port-register skew
# beyond the window exit 1 only with FLAT_STRICT=1.
set corner [setting CORNER ss]
if {$corner ni {ss ff}} { unreadable "CORNER is $corner, not ss or ff" }
set strict [expr {[setting FLAT_STRICT 0] eq "1"}]
set skip_spef [expr {[setting SKIP_SPEF 0] eq "1"}]
set top_netlist [input_file TOP_NETLIST build/ingress_cluster/6_final.v]
set pipe_netlist [input_file PIPE_NETLIST build/ingress_pipe/6_final.v]
if {!$skip_spef} {
  # The kit has one set of extraction rules, so the final stage writes one SPEF a level
  set top_spef [input_file TOP_SPEF build/ingress_cluster/6_final.spef]
  set pipe_spef [input_file PIPE_SPEF build/ingress_pipe/6_final.spef]
}
set sdc [input_file FLOW_SDC constraints/ingress_cluster/func.sdc]
set out [setting FLAT_OUT $root/build/flat]
file mkdir $out
set summary_file $out/flat_timing.$corner.txt
set paths_file $out/flat_timing.$corner.paths.txt
file delete -force $summary_file $paths_file

set lines {}
proc say {{text ""}} { lappend ::lines $text }

# The partition's macros come from its flow settings, read in a scratch interpreter
# because setup.tcl also sets OpenROAD wire estimates.
set settings [interp create]
$settings eval {proc set_wire_rc args {}}
if {[catch {$settings eval [list source $root/flow/ingress_pipe/setup.tcl]} message]} {
  unreadable "flow/ingress_pipe/setup.tcl: $message"
}
set macros [$settings eval {set macros}]
interp delete $settings

# LIBRARIES
set ::env(FLOW_HOME) [setting FLOW_HOME /opt/orfs/flow]
set ::env(FLOW_CACHE) [setting FLOW_CACHE $root/build/kit]
source $root/flow/lib/kit.tcl
# openroad builds its database from LEF as it links, and links the hierarchy
# only when asked, so that each partition stays an instance for read_spef -path.
# Its hierarchical link is still experimental (ORD-0011): on the placed design
# 3,934 loaded top-level nets found no parasitics in the top's SPEF, and the
# annotation check below stops there. Run the flat analysis in sta.
set in_openroad [expr {[info commands ord::get_db] ne ""}]
if {$in_openroad} {
  suppress_message STA 1212
  suppress_message ORD 2011
  read_lef $kit_tech_lef
  foreach lef [kit_cell_lefs] { read_lef $lef }
  foreach macro $macros { read_lef [kit_macro_lef $macro] }
} else {
  suppress_msg 1212
}
define_corners $corner
foreach lib [kit_cell_liberty $corner] {
  if {[catch {read_liberty -corner $corner $lib} message]} { unreadable "$lib: $message" }
}
foreach macro $macros {
  if {[catch {read_liberty -corner $corner [kit_macro_liberty $macro]} message]} { unreadable "$macro: $message" }
}

# NETLISTS
progress "netlists"
# Tap and other physical-only cells have no Liberty and no signal pins, so the
# linker makes empty black boxes of them. Any other cell without Liberty fails.
foreach netlist [list $pipe_netlist $top_netlist] {
  if {[catch {read_verilog $netlist} message]} { unreadable "$netlist: $message" }
}
if {$in_openroad} {
  if {[catch {link_design -hier ingress_cluster} message]} { unreadable "ingress_cluster does not link: $message" }
} else {
  suppress_msg 198
  if {[catch {link_design ingress_cluster} message] || !$message} { unreadable "ingress_cluster does not link: $message" }
}

# openroad gives each copy of the partition a module of its own (ingress_pipe_NAME).
set partitions {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set child [$children next]
  if {![$child is_leaf] && [regexp {^ingress_pipe($|_)} [[$child cell] name]]} { lappend partitions [list [get_full_name $child] $child] }
}
$children finish
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] { lindex $entry 1 }]
set expected [llength [get_ports in_valid*]]
if {[llength $partitions] != $expected} {
  unreadable "[llength $partitions] linked ingress_pipe instances, but in_valid has $expected bits"
}

set physical 0
set unbound {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set leaf [$leaves next]
  if {[$leaf liberty_cell] ne "NULL"} continue
  set pins [$leaf pin_iterator]
  set connected [$pins has_next]
  $pins finish
  if {$connected} {
    lappend unbound "[get_full_name $leaf] ([[$leaf cell] name])"
  } else {
    incr physical
  }
}
$leaves finish
if {[llength $unbound]} {
  unreadable "[llength $unbound] instances have no Liberty cell, first [lindex $unbound 0]"
}

# PARASITICS
progress "parasitics"
say "Flat timing of ingress_cluster at corner $corner, [llength $partitions] ingress_pipe partitions, clocks propagated"
say "Netlists: $top_netlist, $pipe_netlist ($physical physical-only cells)"
if {$skip_spef} {
  say ""
  say "****************************************************************************"
  say "*** NO PARASITICS (SKIP_SPEF=1): wires have no delay and no load.        ***"
  say "*** Every figure below is a development figure, not a sign-off result.  ***"
  say "****************************************************************************"
} else {
  if {[catch {read_spef $top_spef} message] || !$message} { unreadable "$top_spef: $message" }
  foreach partition $partitions {
    set name [get_full_name $partition]
    if {[catch {read_spef -path $name $pipe_spef} message] || !$message} { unreadable "$pipe_spef on $name: $message" }
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    unreadable "the parasitic annotation report can't be read: $annotation"
  }
  # A driver whose net has no load (an unused port or macro output) needs no parasitics.
  set unannotated {}
  if {$missing > 0} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    set listing [lindex [regexp -inline {unannotated drivers\.(.*?)Found} $listing] 1]
    foreach name [split [string trim $listing] \n] {
      set name [string trim $name]
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        set port [get_ports -quiet $name]
        set pin [expr {[llength $port] ? [sta::get_port_pin $port] : "NULL"}]
      }
      if {$pin ne "NULL" && [$pin net] ne "NULL"} {
        set loads 0
        set connected [[$pin net] connected_pin_iterator]
        while {[$connected has_next]} { if {[[$connected next] is_load]} { incr loads } }
        $connected finish
        if {!$loads} continue
      } elseif {$pin ne "NULL"} {
        continue
      }
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    unreadable "[llength $unannotated] loaded nets have no parasitics after $top_spef and $pipe_spef, for example [lindex $unannotated 0]"
  }
  say "Parasitics: $top_spef, and $pipe_spef on every partition ($partial drivers partly annotated, [expr {$missing - [llength $unannotated]}] without load)"
}

# CONSTRAINTS
progress "constraints"
# With the tree flag set, the SDC's port delays count from the mean clock arrival
# at the registers, as sign-off reads them after clock tree synthesis.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { unreadable "$sdc: $message" }
set_propagated_clock [all_clocks]
say "Constraints: $sdc, read after [format %.0f [elapsed]] s"

# SETUP AND HOLD BY CLOCK
progress "setup and hold by clock"
# {worst total failing} over the endpoints that the clock captures
proc clock_slacks {clock side} {
  set worst ""
  foreach path [find_timing_paths -to $clock -path_delay $side -sort_by_slack \
      -group_path_count 1 -endpoint_path_count 1 -slack_max inf] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -to $clock -path_delay $side \
      -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

set misses 0
say ""
say "SETUP AND HOLD BY CAPTURING CLOCK (ps)"
say [format "%-14s %10s %12s %8s %10s %12s %8s" clock setup_wns setup_tns failing hold_wns hold_tns failing]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  lassign [clock_slacks [get_clocks $clock] max] setup_worst setup_total setup_failing
  lassign [clock_slacks [get_clocks $clock] min] hold_worst hold_total hold_failing
  if {$setup_worst eq "" || $hold_worst eq ""} { unreadable "clock $clock captures no timed endpoint" }
  say [format "%-14s %10.1f %12.1f %8d %10.1f %12.1f %8d" $clock \
    $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
  incr misses [expr {$setup_failing + $hold_failing}]
}

# PATHS ACROSS PARTITION BOUNDARIES
progress "paths across partition boundaries"
# The clock and the mode pins carry no data path in the functional mode. Case
# analysis does not reach hierarchical pins, so they are named here.
set quiet_pins {core_clk scan_en test_mode}
set boundary {}
dict set boundary inputs {}
dict set boundary outputs {}
foreach partition $partitions {
  set name [get_full_name $partition]
  set pins [$partition pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_name [$pin port]] in $quiet_pins} continue
    set direction [expr {[get_property $pin direction] eq "output" ? "outputs" : "inputs"}]
    dict lappend boundary $direction $pin
    dict lappend boundary $name,$direction $pin
  }
  $pins finish
}
set crossing [concat [dict get $boundary inputs] [dict get $boundary outputs]]
say ""
say "WORST PATHS ACROSS A PARTITION BOUNDARY ([llength $crossing] partition pins)"
foreach {side title} {max setup min hold} {
  sta::redirect_string_begin
  report_checks -through $crossing -path_delay $side -format summary \
    -group_path_count 5 -endpoint_path_count 1 -digits 1
  set text [sta::redirect_string_end]
  say "$title:"
  foreach line [split [string trimright $text] \n] {
    if {[string trim $line] ne ""} { say "  $line" }
  }
  report_checks -through $crossing -path_delay $side -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $paths_file
}

# FORWARDED CLOCKS
progress "forwarded clocks"
# Clock arrival at a pin, midway between its early and late values, less the edge time
proc clock_arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

say ""
say "FORWARDED CLOCKS (ps)"
say [format "%-14s %-13s %6s %10s %8s %10s %8s %10s %10s" bus clock ports setup_wns failing hold_wns failing clock_pin launch]
foreach {pattern clock} {ring_out_* core_clk_out pt_out_* pt_clk_out} {
  set ports [get_ports $pattern]
  set row {}
  set starts {}
  foreach side {max min} {
    set worst ""
    set failing 0
    set timed 0
    foreach path [find_timing_paths -to $ports -path_delay $side -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max inf] {
      if {[get_name [get_property $path endpoint_clock]] ne $clock} continue
      incr timed
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} { incr failing }
      if {$side eq "max"} { lappend starts [get_property $path startpoint] }
    }
    if {$timed != [llength $ports]} {
      unreadable "$timed of [llength $ports] $pattern ports are timed against $clock ($side)"
    }
    lappend row $worst $failing
    incr misses $failing
  }
  # Arrivals are asked for only after the path loop: a new arrival query can free
  # the path objects that find_timing_paths returned, and OpenSTA then crashes.
  set launches {}
  foreach pin $starts {
    set arrival [clock_arrival $pin rise]
    if {$arrival ne ""} { lappend launches $arrival }
  }
  set source [sta::get_port_pin [get_ports $clock]]
  set at_pin [clock_arrival $source rise]
  if {$at_pin eq "" || ![llength $launches]} { unreadable "no clock arrival at $clock or its launching registers" }
  set launch [expr {[tcl::mathop::+ {*}$launches] / [llength $launches]}]
  say [format "%-14s %-13s %6d %10.1f %8d %10.1f %8d %10.1f %10.1f" $pattern $clock [llength $ports] {*}$row $at_pin $launch]
  report_checks -to $ports -path_delay max -format full_clock_expanded -digits 1 >> $paths_file
  report_checks -to $ports -path_delay min -format full_clock_expanded -digits 1 >> $paths_file
}
say "clock_pin is the forwarded clock at its port and launch the mean at the launching registers."

# PORT-REGISTER SKEW
progress "port-register skew"
source [file join [file dirname [info script]] port_skew.tcl]

# VERDICT
progress "verdict"
say ""
say [format "Run time at corner %s: %.0f s" $corner [elapsed]]
set failed [expr {$misses > 0 || !$skew_within}]
set verdict [expr {$failed ? ($strict ? "FAIL" : "MISS") : "PASS"}]
set note [expr {$skip_spef ? ", NO PARASITICS" : ""}]
say [format "%-4s %-13s %d timing misses, port-register spread %s the window, corner %s%s" $verdict flat \
  $misses [expr {$skew_within ? "within" : "beyond"}] $corner $note]

set channel [open $summary_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "Summary: $summary_file, paths: $paths_file"
exit [expr {$failed && $strict ? 1 : 0}]
