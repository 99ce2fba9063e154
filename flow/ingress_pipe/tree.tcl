source $::env(FLOW_ROOT)/flow/lib/gates.tcl
source $::env(FLOW_ROOT)/flow/lib/taps.tcl

# CLOCK GATES
split_clock_gates 32 15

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
# A leaf cluster spans at most 15 um, less than the 19 um between the flops on the two
# sides of a macro, so that no leaf net crosses a macro row: the clock layers have no
# horizontal track over a macro, and a leaf of capture flops in two channels overflowed
# the global route there (run record R16). Buffers keep off the macros.
# A gate with few registers, all within 15 um once split, drives them itself. The builder
# gave each such net about three buffers of its own, which with the 2,032 gate copies of the
# split took utilization from 49.9 to 53.2% (run record R18).
set direct_sinks 8
# The builder reads -clk_nets as names split at spaces, with the brackets escaped as in the
# database
set tree_nets [list [$clock_net getName]]
set direct_gates {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {[$gated getITermCount] - 1 > $direct_sinks} {
    lappend tree_nets [$gated getName]
  } else {
    lappend direct_gates $gate
  }
}
clock_tree_synthesis -root_buf [kit_cell BUFx12] \
  -buf_list [list [kit_cell BUFx4] [kit_cell BUFx8] [kit_cell BUFx12]] \
  -sink_clustering_enable -sink_clustering_max_diameter 15 -obstruction_aware \
  -balance_levels -dont_use_dummy_load -clk_nets [join $tree_nets]
set_propagated_clock [all_clocks]

# Gates that drive their registers are sized to them: an ICGx1 on four registers within
# 14 um gave 67 ps of slew at TT
foreach gate $direct_gates {
  set sinks [expr {[[[$gate findITerm GCLK] getNet] getITermCount] - 1}]
  set size [expr {$sinks <= 2 ? "ICGx1" : $sinks <= 5 ? "ICGx2" : "ICGx3"}]
  regsub {^ICGx[0-9p]+(DC)?} [[$gate getMaster] getName] $size name
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no clock gate $name for [$gate getName]"
  }
  $gate swapMaster $master
}
puts "Clock gates: [llength $direct_gates] drive their registers, [expr {[llength $tree_nets] - 1}] have trees"
detailed_placement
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

# INPUT REGISTERS AHEAD
# The registers behind the ingress gates take in_data from the pins, with only an input
# buffer between, against an input delay of 0 ps from the mean arrival at the fast corner.
# Clocked at the mean or after it, the 544 inputs took 2,069 hold buffers, most of them in
# the south band where the router fails (run record R15). Their gates move so that their
# registers arrive input_register_lead ps ahead of the mean at SS, within the port window
# of design review DR6.
set input_register_gates {u_ingress.u_skid_gate.* u_ingress.u_stage_gate.*}
set input_register_lead 35.0
set input_gates {}
set other_gates {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set input_gate 0
  foreach pattern $input_register_gates {
    if {[string match $pattern [$gate getName]]} {
      set input_gate 1
    }
  }
  if {$input_gate} {
    lappend input_gates $gate
  } else {
    lappend other_gates $gate
  }
}
set moved [advance_gates $clock_net $other_gates 0.0 $gate_lag_limit $gate_enable_margin]
puts "Late gated branches: $moved gates moved to earlier tree nets"

# The ingress gates' enables come through nets that repair_design buffers: before it their
# slack read about -640 ps and after it +23 to +66 ps, so these gates move once the tree's
# repair has run (flow/cts.tcl calls this procedure then)
# Each group of moved gates within 20 um, six at most, gets a branch buffer of its own, on
# a tree net within 60 um
proc tree_after_repair {} {
  global clock_net input_gates input_register_lead gate_enable_margin
  set moved [branch_gates $clock_net $input_gates $input_register_lead 5.0 $gate_enable_margin 20.0 6 20.0 60.0]
  puts "Input registers ahead: $moved of [llength $input_gates] ingress gates moved to branches of their own"
}
