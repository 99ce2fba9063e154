source $::env(FLOW_ROOT)/flow/lib/kit.tcl
source $::env(FLOW_ROOT)/flow/$::env(FLOW_BLOCK)/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $::env(FLOW_ROOT)/flow/lib/checks.tcl
open_stage 4_cts

# CLOCK RULES
# The tree builder gives its nets double spacing. In the partition that overflowed the
# global route, which then dropped the rule one net at a time (GRT-0273) and ran ten more
# iterations after each, so a block's setup can leave the rule off.
if {!$clock_spacing_rule} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

# REPAIR ON PLACEMENT PARASITICS
# Where the repair on routed parasitics below is left out (grt_repair_design 0), slew and
# capacitance are mended here, before the route, with the case values of scan_en and
# test_mode lifted as at placement: the clock tree stage's repair keeps them, and the
# test_mode net to the 200 gate copies that the tree stage adds was left at 3.5 ns of slew
# (run record R07).
if {[info exists grt_repair_design] && !$grt_repair_design} {
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      dict set held [get_full_name $port] $value
      unset_case_analysis $port
    }
  }
  estimate_parasitics -placement
  repair_design
  dict for {port value} $held {
    set_case_analysis $value [get_ports $port]
  }

  # A repeater that the repair puts over a hardened block moves to the block's nearer side
  # edge, in the channel beside it: one on a net across pipeline[4] stood 25 um inside it,
  # and legalization failed on it (DPL-0036, run record R30)
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    foreach box $blocks {
      if {$x + $width > [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        if {$x - [$box xMin] < [$box xMax] - $x} {
          $inst setLocation [expr {[$box xMin] - $width}] $y
        } else {
          $inst setLocation [$box xMax] $y
        }
        puts "Repair buffer [$inst getName] moved off a hardened block"
        break
      }
    }
  }
  detailed_placement
  check_placement -verbose
}

# PARTITION ROUTING VIEW
# Over a macro's obstruction on one layer, the global router keeps half of the next layer's
# capacity for vias down to it. Over the partitions, whose abstract obstructs M1 to M5, that
# left M6 three wires per gcell instead of six (run record R23). Where a block's setup names
# route_view_open_layers, the router is given a copy of the partition's abstract without its
# obstructions on those layers, which the floorplan's own obstructions cover, and the
# abstract itself is restored before the database is saved.
proc swap_partition_masters {from to} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $from} {
      if {![$inst swapMaster $to]} {
        error "[$inst getName] could not take [$to getName]"
      }
    }
  }
}

if {[info exists route_view_open_layers]} {
  set block [ord::get_db_block]
  set route_views {}
  foreach box $black_boxes {
    set abstract [[ord::get_db] findMaster $box]
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $abstract} {
        continue
      }
      set outline [$inst getBBox]
      foreach layer $route_view_open_layers {
        set covered 0
        foreach obstruction [$block getObstructions] {
          set shape [$obstruction getBBox]
          if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer
              && [$shape xMin] <= [$outline xMin] && [$shape yMin] <= [$outline yMin]
              && [$shape xMax] >= [$outline xMax] && [$shape yMax] >= [$outline yMax]} {
            set covered 1
          }
        }
        if {!$covered} {
          error "no obstruction of the floorplan covers [$inst getName] on $layer"
        }
      }
    }

    set channel [open $::env(FLOW_BUILD)/$box/[view_dir]/$box.lef]
    set text [read $channel]
    close $channel
    regexp {\n  OBS\n.*?\n  END\n} $text obstructions
    set kept $obstructions
    foreach layer $route_view_open_layers {
      regsub "\n    LAYER $layer ;\n(     RECT \[^\n\]*\n)+" $kept "\n" kept
    }
    if {$kept eq $obstructions} {
      error "the abstract of $box has no obstruction on $route_view_open_layers"
    }
    set text [string map [list $obstructions $kept "MACRO $box\n" "MACRO ${box}_route\n" "END $box\n" "END ${box}_route\n"] $text]
    set view_file $out/${box}_route.lef
    set channel [open $view_file w]
    puts -nonewline $channel $text
    close $channel
    read_lef $view_file
    set view [[ord::get_db] findMaster ${box}_route]
    $view staSetCell [$abstract staCell]
    swap_partition_masters $abstract $view
    lappend route_views $abstract $view
  }
}

# GLOBAL ROUTE
# Overflow is allowed here and counted in the report, so that a congested block still
# reaches the detailed router, which stops on what it cannot mend. A block's setup may
# keep its clock nets on upper layers (clock_routing_layers): on M2 and M3 the partition's
# tree arrived about 350 ps later at global route than its estimate at the tree stage
# (run records R06 and R07).
if {[info exists clock_routing_layers]} {
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
} else {
  set_routing_layers -signal $routing_layers
}
set_global_routing_layer_adjustment $routing_layers $route_adjustment
if {![info exists route_congestion_iterations]} {
  set route_congestion_iterations 10
}
global_route -congestion_report_file $reports/grt_congestion.rpt -congestion_iterations $route_congestion_iterations \
  -allow_congestion -verbose
if {[info exists route_view_open_layers]} {
  foreach {abstract view} $route_views {
    swap_partition_masters $view $abstract
    odb::dbLib_destroy [$view getLib]
  }
}

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Slew and capacitance first, then setup on the tree's arrivals (flow/lib/repair.tcl), with
# the router's parasitics for every net and each changed net routed again by the
# incremental router, so that the repair sees its detours. Read back from a parasitics file
# instead, each net that a repair touched fell back to its placement estimate (run record
# R18). On a route with overflow this repair stopped on GRT-0229 or ran for hours (run
# records R07, R16, R18); without overflow it took 15 minutes (run record R24). Hold
# follows, where the block's setup asks for it.
if {![info exists grt_repair_design] || $grt_repair_design} {
  source $::env(FLOW_ROOT)/flow/lib/repair.tcl
  estimate_parasitics -global_routing
  read_constraints
  report_worst_slack -max -digits 1
  global_route -start_incremental
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      dict set held [get_full_name $port] $value
      unset_case_analysis $port
    }
  }
  repair_design
  dict for {port value} $held {
    set_case_analysis $value [get_ports $port]
  }
  if {[info exists grt_repair_setup] && $grt_repair_setup} {
    # Buffer removal merges nets, which the incremental router cannot follow (GRT-0013)
    repair_setup_on_arrivals $setup_corner -skip_pin_swap -skip_buffer_removal -repair_tns $grt_repair_setup_pct -verbose
  }

  # Hold on the router's parasitics, so that the detailed route carries the delay cells.
  # Left to the ECO, 1,106 cells went in after the route and every wire was routed again
  # (run record R28).
  if {[info exists grt_repair_hold] && $grt_repair_hold} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $grt_hold_margin -verbose
    set_dont_use $delay_cells
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_incremental.rpt -allow_congestion
}

save_stage 5_1_grt

# REPORTS
estimate_parasitics -global_routing
read_constraints
report_stage_timing grt
report_cells grt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
save_stage 5_1_grt
