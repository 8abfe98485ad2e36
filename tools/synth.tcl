lassign $argv top file_list sdc out_dir
if {$out_dir eq ""} {
  error "usage: synth.tcl TOP FILE_LIST SDC OUT_DIR \[-lib LIBERTY\] \[-blackbox MODULE\] \[-define NAME=VALUE\] \[-power WEIGHT -activity VCD -scope SCOPE\] ..."
}
set block_libs {}
set blackboxes {}
set defines {}
set power_weight 0
set activity ""
set activity_scope ""
foreach {flag value} [lrange $argv 4 end] {
  switch -- $flag {
    -lib { lappend block_libs $value }
    -blackbox { lappend blackboxes $value }
    -define { lappend defines $value }
    -power { set power_weight $value }
    -activity { set activity $value }
    -scope { set activity_scope $value }
    default { error "synth.tcl: unknown option $flag" }
  }
}
file mkdir $out_dir
source flow/common/kit.tcl
set_thread_count $::env(THREADS)

# LIBRARIES

# Macros and hardened blocks come last, since the first file sets the units.
foreach lib [concat [kit_liberty SS] $block_libs] {
  read_liberty $lib
}
set_dont_use $synthesis_dont_use
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
flow_source $rc_script

# SETTINGS

set_tie_cells -high $tie_high -low $tie_low -per_port
set_layout_estimate -no_port_buffers

# Registers pair by name and keep their polarity, so the RTL check and the
# equivalence check can follow every flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN

set sources {}
foreach line [split [string trim [read [set channel [open $file_list]]]] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
    lappend sources $line
  }
}
close $channel

set box_options {}
foreach module $blackboxes {
  lappend box_options -blackbox $module
}
set define_options {}
foreach define $defines {
  lappend define_options -define $define
}
read_rtl -top $top {*}$box_options {*}$define_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# A weight on power prices switching by the workload's activity at the
# ports. It would also turn on clock gating, which stays off: the clock
# gates are the RTL's own, as the gated-flop figures and the control cones
# count them.
set power_options {}
if {$power_weight > 0} {
  if {$activity eq "" || $activity_scope eq ""} {
    error "synth.tcl: -power needs -activity and -scope"
  }
  set_clock_gating -off
  read_activity -scope $activity_scope -clock clk $activity
  set power_options [list -power $power_weight]
}
synthesize {*}$power_options -stages $out_dir/stages

# REPORTS

report_results > $out_dir/results.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_self_check > $out_dir/self_check.rpt
write_netlist $out_dir/$top.v

# Cell count by threshold flavour, from the written netlist.
set counts [dict create R 0 L 0 SL 0 other 0]
set netlist [open $out_dir/$top.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*\S+_ASAP7_75t_(R|L|SL)\s} $line -> flavour]} {
    dict incr counts $flavour
  } elseif {[regexp {^\s*(fakeram\S*|cpr_\S+)\s+\S+\s*\(} $line]} {
    dict incr counts other
  }
}
close $netlist
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set report [open $out_dir/vt.rpt w]
puts $report [format "%-6s %8s %7s" flavour cells share]
foreach {flavour label} {R RVT L LVT SL SLVT} {
  set count [dict get $counts $flavour]
  puts $report [format "%-6s %8d %6.1f%%" $label $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-6s %8d" total $total]
puts $report [format "%-6s %8d" macros [dict get $counts other]]
close $report
puts [read [set channel [open $out_dir/vt.rpt]]]
close $channel
