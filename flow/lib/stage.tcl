# STAGE DATABASES AND VIEWS
set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)

# Folder of the hardened blocks' views under each block's build folder: abstract holds the
# views of the routed block, abstract_early those that the top is implemented against
proc view_dir {} {
  if {[info exists ::env(FLOW_VIEW_DIR)]} {
    return $::env(FLOW_VIEW_DIR)
  }
  return abstract
}

proc read_physical_views {} {
  global kit_tech_lef macros black_boxes
  read_lef $kit_tech_lef
  foreach lef [kit_cell_lefs] {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef [kit_macro_lef $macro]
  }
  foreach box $black_boxes {
    read_lef $::env(FLOW_BUILD)/$box/[view_dir]/$box.lef
  }
}

proc read_corners {{corners {}}} {
  global kit_corners macros black_boxes
  if {$corners eq ""} {
    set corners $kit_corners
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_cell_liberty $corner] {
      read_liberty -corner $corner $lib
    }
    foreach macro $macros {
      read_liberty -corner $corner [kit_macro_liberty $macro]
    }
    foreach box $black_boxes {
      read_liberty -corner $corner $::env(FLOW_BUILD)/$box/[view_dir]/$box.$corner.lib
    }
  }
}

# The functional constraints are the flow's, with scan_en and test_mode held at 0
# Port budgets count from the register nearest the mean clock arrival when the constraints
# are read. Read before any parasitics, that register's clock came 77 ps after the mean once
# the global route's were loaded, and the repairs there saw every input that much late, so
# the stages read the constraints again after loading parasitics.
proc read_constraints {} {
  global kit_dir
  read_sdc $::env(FLOW_SDC)
  source $kit_dir/setRC.tcl
  source $::env(FLOW_ROOT)/flow/$::env(FLOW_BLOCK)/clock.tcl
}

# From the clock tree stage on, port budgets count from the tree's mean arrival
proc open_stage {name {corners {}}} {
  global out kit_dont_use
  read_db $out/$name.odb
  read_corners $corners
  set ::clock_tree_built [expr {[string index $name 0] >= 4}]
  read_constraints
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_dont_use $kit_dont_use
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb.partial
  file rename -force $out/$name.odb.partial $out/$name.odb
}

# REPORTS
# Setup and hold per capturing clock at each corner, then the worst paths
proc report_stage_timing {stage} {
  global reports kit_corners
  foreach corner $kit_corners {
    set file $reports/${stage}_timing_$corner.txt
    set channel [open $file w]
    puts $channel "Corner $corner, [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks, slack in ps"
    puts $channel ""
    puts $channel [format "%-12s %10s %10s %10s %10s %10s" clock setup_wns setup_tns failing hold_wns failing]
    set setup [clock_slacks max $corner]
    set hold [clock_slacks min $corner]
    foreach clock [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
      lassign [dict get $setup $clock] setup_worst setup_total setup_failing
      lassign [dict get $hold $clock] hold_worst hold_total hold_failing
      puts $channel [format "%-12s %10.1f %10.1f %10d %10.1f %10d" $clock \
        $setup_worst $setup_total $setup_failing $hold_worst $hold_failing]
    }
    puts $channel ""
    close $channel
    report_checks -path_delay max -scenes $corner -group_path_count 3 \
      -fields {fanout capacitance slew} -digits 1 >> $file
    report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1 >> $file
  }
}

# {clock {worst total failing}} over the endpoints each clock captures
proc clock_slacks {min_max corner} {
  set found {}
  foreach path [find_timing_paths -path_delay $min_max -scenes $corner -sort_by_slack \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max inf] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} {
      continue
    }
    set clock [get_name $clock]
    set slack [get_property $path slack]
    if {![dict exists $found $clock]} {
      dict set found $clock [list $slack 0.0 0]
    }
    lassign [dict get $found $clock] worst total failing
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set found $clock [list [expr {min($worst, $slack)}] $total $failing]
  }
  return $found
}

# Cell counts, area and Vt mix of the placed block
proc report_cells {stage} {
  global reports
  set block [ord::get_db_block]
  set cells 0
  set flops 0
  set buffers 0
  set taps 0
  set cell_area 0
  set macro_area 0
  set tap_area 0
  array set by_vt {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name]} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF)} $name]} {
      incr flops
    }
    if {[regexp {^BUF} $name]} {
      incr buffers
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
      incr by_vt($suffix)
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set channel [open $reports/${stage}_cells.txt w]
  puts $channel [format "%-24s %d" cells $cells]
  puts $channel [format "%-24s %d" flops $flops]
  puts $channel [format "%-24s %d" buffers $buffers]
  puts $channel [format "%-24s %d" taps $taps]
  puts $channel [format "%-24s %.1f" cell_area_um2 $cell_area]
  puts $channel [format "%-24s %.1f" macro_area_um2 $macro_area]
  puts $channel [format "%-24s %.1f" core_area_um2 $core_area]
  puts $channel [format "%-24s %.1f" utilization_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  puts $channel [format "%-24s %.1f" free_area_density_pct [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
  foreach {suffix vt} {L LVT R RVT SL SLVT} {
    puts $channel [format "%-24s %d (%.1f%%)" cells_$vt $by_vt($suffix) [expr {100.0 * $by_vt($suffix) / max(1, $cells)}]]
  }
  close $channel
}

# A global route of the whole block afresh, with the global route stage's layers and
# capacity, for a stage after it
proc fresh_global_route {label} {
  global routing_layers route_adjustment route_congestion_iterations reports
  if {[info exists ::clock_routing_layers]} {
    set_routing_layers -signal $routing_layers -clock $::clock_routing_layers
  } else {
    set_routing_layers -signal $routing_layers
  }
  set_global_routing_layer_adjustment $routing_layers $route_adjustment
  if {![info exists route_congestion_iterations]} {
    set route_congestion_iterations 10
  }
  global_route -congestion_report_file $reports/${label}_congestion.rpt -congestion_iterations $route_congestion_iterations \
    -allow_congestion -verbose
}
