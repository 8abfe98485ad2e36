source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/top/timing.tcl
source flow/common/spares.tcl
source flow/common/recover.tcl

set corners {SS FF}
open_top_corners $build_dir/4_1_cts.odb $corners
constrain_built_tree $sdc_file
set_routing_layers -signal $signal_layers -clock $trunk_layers
run_hook global_route

# GLOBAL ROUTE

file mkdir $build_dir/reports
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_top_slack 5_1_routed $corners

# REPAIR

# Cells under the names that repair gives its timing and hold buffers. The
# setup repair's last step adds some that its messages do not count, so the
# stage prints what the call added, for the cell accounting.
proc repair_named_cells {block} {
  set names [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(rebuffer|split)\d+$} $name]} {
      dict set names $name timing
    } elseif {[regexp {^hold\d+$} $name]} {
      dict set names $name hold
    }
  }
  return $names
}

proc new_repair_cells {block before} {
  set counts [dict create timing 0 hold 0]
  dict for {name kind} [repair_named_cells $block] {
    if {![dict exists $before $name]} {
      dict incr counts $kind
    }
  }
  return $counts
}

global_route -start_incremental
repair_design

# scan_en is a constant in both modes, so repair sees no slew on its tree,
# while sign-off limits it all the same. Its nets are repaired once with
# the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design
constrain_built_tree $sdc_file
set named_before [repair_named_cells [ord::get_db_block]]
repair_timing -setup -setup_margin $setup_margin
set added [new_repair_cells [ord::get_db_block] $named_before]
puts "setup repair new cells: timing [dict get $added timing], hold [dict get $added hold]"
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# POWER RECOVERY

estimate_parasitics -global_routing
recover_power $spare_control_patterns $recovery_margin $recovery_hold_margin $recovery_keep_port_paths

# Smaller drives can break a slew or load limit that no timed path shows,
# so the design rules are repaired again, scan_en's tree with them.
report_check_types -max_slew -max_capacitance -max_fanout -violators
unset_case_analysis [get_ports scan_en]
repair_design
constrain_built_tree $sdc_file
detailed_placement -max_displacement $legalize_displacement

# LAST TOP-UP

# Islands where repair has moved a control cell or added an enable driver
# out of reach, on the nearest leaf of the register tree.
set block [ord::get_db_block]
set register_tap [[[$block findInst clock_register_tap] findITerm Y] getNet]
top_up_after_repair $block $build_dir $macro_halo [clock_tree_nets $register_tap]
protect_spare_logic $block [lmap name {spares spares_place spares_tree spares_route} {
  file join $build_dir reports $name.tsv
}]
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repaired.rpt

# The kit has no antenna rules, so this finds nothing today. It stays for
# a kit or a LEF that has them.
repair_antennas

# FILL

# Filler and decap cells go in ahead of detailed routing, so the router sees
# the decaps' M1.
filler_placement $fill_cells
check_placement -verbose

# TIMING

estimate_parasitics -global_routing
report_flat_clock 5_1_grt SS
report_flat_clock 5_1_grt FF
report_top_slack 5_1_grt $corners
report_stage_timing 5_1_grt

save_stage 5_1_grt
