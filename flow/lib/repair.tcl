# SETUP REPAIR ON THE TREE'S ARRIVALS
# With propagated clocks the resizer times the tree again after each move: on the
# partition's tree database 60 moves took about 8 s each, against 0.02 s on ideal clocks
# (run record R18). Setup repair never touches the tree, so while it runs each clock pin
# keeps its propagated arrival at the setup corner as an ideal latency, late for launch and
# early for capture.
# Clock reconvergence pessimism is not removed in that view, so the repair works to a
# slightly harder target than the propagated timing that follows.
proc clock_sink_pins {} {
  set pins [all_registers -clock_pins]
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend pins {*}[get_pins -of_objects $gate -filter "is_clock==1"]
  }
  return $pins
}

proc repair_setup_on_arrivals {corner args} {
  report_worst_slack -max -digits 1 > /dev/null
  set latencies {}
  foreach pin [clock_sink_pins] {
    set vertex [lindex [$pin vertices] 0]
    set late {}
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      if {[lrange $key 1 2] eq [list $corner rise]} {
        lappend late $time
      }
    }
    set early {}
    dict for {key time} [::clock_arrival::edges $vertex rise min] {
      if {[lrange $key 1 2] eq [list $corner rise]} {
        lappend early $time
      }
    }
    if {![llength $late] || ![llength $early]} {
      continue
    }
    lappend latencies $pin [sta::time_sta_ui [tcl::mathfunc::max {*}$late]] \
      [sta::time_sta_ui [tcl::mathfunc::min {*}$early]]
  }
  puts "Setup repair: [expr {[llength $latencies] / 3}] clock pins held at their propagated arrivals"
  unset_propagated_clock [all_clocks]
  foreach {pin late early} $latencies {
    set_clock_latency -max $late $pin
    set_clock_latency -min $early $pin
  }
  report_worst_slack -max -digits 1
  set code [catch {repair_timing -setup {*}$args} message]
  foreach {pin late early} $latencies {
    unset_clock_latency $pin
  }
  set_propagated_clock [all_clocks]
  if {$code} {
    puts "WARNING: setup repair stopped: $message"
  }
  report_worst_slack -max -digits 1
}
