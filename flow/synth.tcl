yosys -import
package require json

set root $::env(FLOW_ROOT)
set out $::env(FLOW_OUT)
source $root/flow/lib/kit.tcl
source $root/flow/lib/sources.tcl
source $root/flow/$::env(FLOW_BLOCK)/setup.tcl

# LIBRARIES
# Mapping is done at the slow corner. Macros and hardened partitions are black boxes.
set cell_libs [kit_cell_liberty ss]
set box_libs {}
foreach macro $macros {
  lappend box_libs [kit_macro_liberty $macro]
}
foreach box $black_boxes {
  set views [expr {[info exists ::env(FLOW_VIEW_DIR)] ? $::env(FLOW_VIEW_DIR) : "abstract"}]
  lappend box_libs $::env(FLOW_BUILD)/$box/$views/$box.ss.lib
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$box_libs

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $kit_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# READ RTL
set sources [design_sources $root $::env(FLOW_BLOCK)]
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  dict set sources files $::env(RTL_FILES)
}
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions --unroll-limit 100000]
foreach folder [dict get $sources include] {
  lappend slang_args -I $folder
}
foreach define [dict get $sources defines] {
  lappend slang_args -D $define
}
foreach box [concat $macros $black_boxes] {
  lappend slang_args --blackboxed-module $box
}
read_slang {*}$slang_args {*}[dict get $sources files]
# Registers take their values from resets: the kit's flops have no initial state
setattr -unset init
hierarchy -check -top $design

# REGISTER ARRAYS
# Small arrays such as the per-queue counts are mapped to flops here, one word per element,
# so that each flop is named by element and bit (count[1][3]). Left to the generic
# synthesis, they were widened to two 160-bit words and one read port was retimed into an
# address register, and the flops no longer matched their RTL registers. The SRAMs are
# macros behind wrappers and are not inferred.
yosys proc
memory_collect
memory_map

# GENERIC SYNTHESIS
# Adders take Yosys's own Kogge-Stone map, not the kit's full-adder cells.
synth -top $design -flatten -run :fine
synth -top $design -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# FLOPS
# Each flop is named after the register bit it holds, so that scan, timing reports and
# equivalence can find it by name.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
set flop_lib [lsearch -inline -glob $cell_libs *SEQ_[lindex $kit_vts 0]_*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# LOGIC MAPPING
setundef -zero
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell [kit_cell BUFx2]"
puts $channel "set_load 3.898"   ;# fF, about four buffer inputs
close $channel
# Yosys's own ABC script leaves XOR and AND chains as the RTL writes them: the SEC-DED check
# came out 19 gates deep. Balancing sums of products (&if -g) before mapping made it 6.
abc -D $clock_period -script $root/flow/scripts/abc.script -constr $constraints {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
# One tie cell of each kind, split per load before placement
hilomap -singleton -hicell [kit_cell TIEHIx1] H -locell [kit_cell TIELOx1] L
insbuf -buf [kit_cell BUFx2] A Y
check -assert -mapped

# NETLIST
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v

# REPORTS
file mkdir $out/reports
# Areas are the standard cells' alone: the macro views are left out of the statistics
tee -q -o $out/reports/synth_stat.txt stat {*}$liberty_args
tee -q -o $out/reports/synth_stat.json stat -json {*}$liberty_args

set channel [open $out/reports/synth_stat.json]
set text [read $channel]
close $channel
set stat [json::json2dict [string range $text [string first "\{" $text] end]]
set module [dict get $stat modules \\$design]
set cells 0
set flops 0
set clock_gates 0
set macro_count 0
array set by_vt {L 0 R 0 SL 0}
dict for {type count} [dict get $module num_cells_by_type] {
  if {$type in [concat $macros $black_boxes]} {
    incr macro_count $count
    continue
  }
  incr cells $count
  if {[regexp {^(DFF|SDF)} $type]} {
    incr flops $count
  }
  if {[regexp {^ICG} $type]} {
    incr clock_gates $count
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $type -> suffix]} {
    incr by_vt($suffix) $count
  }
}
set channel [open $out/reports/synth_cells.txt w]
puts $channel [format "%-22s %s" design $design]
puts $channel [format "%-22s %d" cells $cells]
puts $channel [format "%-22s %d" flops $flops]
puts $channel [format "%-22s %d" clock_gates $clock_gates]
puts $channel [format "%-22s %d" macros $macro_count]
puts $channel [format "%-22s %.1f" cell_area_um2 [dict get $module area]]
foreach {suffix vt} {L LVT R RVT SL SLVT} {
  puts $channel [format "%-22s %d (%.1f%%)" cells_$vt $by_vt($suffix) [expr {100.0 * $by_vt($suffix) / max(1, $cells)}]]
}
close $channel
