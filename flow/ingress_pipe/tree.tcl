source $::env(FLOW_ROOT)/flow/lib/gates.tcl
source $::env(FLOW_ROOT)/flow/lib/taps.tcl

# CLOCK GATES
split_clock_gates 32

# SRAMS OFF THE TREE
# The macros' clock pins leave the clock net while the tree is built, so that the builder
# balances the registers alone and puts no macro tree beside them.
set block [ord::get_db_block]
set clock_net [$block findNet core_clk]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "[$inst getName] is not clocked from the core_clk port net"
  }
  $pin disconnect
  lappend sram_pins $pin
}

# REGISTER TREE
# LVT buffers, the first Vt of the kit list, up to BUFx12 at the root near the west pin.
# Dummy loads are off: with them the builder stops on CKINVDCx5p33 (CTS-0118).
clock_tree_synthesis -root_buf [kit_cell BUFx12] \
  -buf_list [list [kit_cell BUFx4] [kit_cell BUFx8] [kit_cell BUFx12]] \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM TAPS
# The macros are clocked about their 50 ps hold time ahead of the registers' mean, so that
# the write inputs need no hold buffers
set sram_lead 50.0
set mean [mean_clock_arrival core_clk ss]
tap_clock_pins $sram_pins [clock_tree_nets $clock_net core_clk ss] [expr {$mean - $sram_lead}]
estimate_parasitics -placement
foreach pin $sram_pins {
  set latency [clock_arrival_at [sta_pin $pin] core_clk ss]
  puts [format "SRAM clock: %s at %.1f ps, %.1f ps ahead of the registers" \
    [[$pin getInst] getName] $latency [expr {$mean - $latency}]]
}

# LATE GATED BRANCHES
# The builder balances each gate's branch on its own, and some branches reach their
# registers well after the mean that the port budgets count from: the skid registers
# behind the ingress gates trailed it by about 100 ps, so each in_data input took hold
# buffers and the port registers missed the window of design review DR6 (run record R07).
# A gate whose registers trail the mean by more than gate_lag_limit moves its clock pin to
# an earlier net of the tree, by as much as the lag and as its enable's setup slack allows.
# That slack is read here, before repair_design, and is pessimistic, so few gates move.
# The gate keeps its registers, so function is unchanged.
set gate_lag_limit 20.0
set gate_enable_margin 10.0
set mean [mean_clock_arrival core_clk ss]
set register_taps [clock_tree_nets $clock_net core_clk ss]
set moves {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set total 0.0
  set count 0
  foreach tap [clock_tree_nets [[$gate findITerm GCLK] getNet] core_clk ss] {
    foreach term [[lindex $tap 0] getITerms] {
      set master [[$term getInst] getMaster]
      if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"
          && ![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} {
        set total [expr {$total + [clock_arrival_at [sta_pin $term] core_clk ss]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    continue
  }
  set lag [expr {$total / $count - $mean}]
  if {$lag <= $gate_lag_limit} {
    continue
  }
  set enable [get_property [get_pins [$gate getName]/ENA] slack_max]
  set shift [expr {min($lag, $enable - $gate_enable_margin)}]
  if {$shift <= $gate_lag_limit} {
    puts [format "Gate kept: %s, registers %.1f ps after the mean, enable slack %.1f ps" \
      [$gate getName] $lag $enable]
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set arrival [clock_arrival_at [sta_pin $clock_pin] core_clk ss]
  puts [format "Gate moved: %s, registers %.1f ps after the mean, enable slack %.1f ps, clock %.1f ps earlier" \
    [$gate getName] $lag $enable $shift]
  lappend moves [list $clock_pin [expr {$arrival - $shift}]]
}
foreach move $moves {
  lassign $move clock_pin target
  set taps {}
  foreach tap $register_taps {
    if {[lindex $tap 3] < $target + 10.0} {
      lappend taps $tap
    }
  }
  $clock_pin disconnect
  tap_clock_pins [list $clock_pin] $taps $target
}
estimate_parasitics -placement
puts "Late gated branches: [llength $moves] gates moved to earlier tree nets"
