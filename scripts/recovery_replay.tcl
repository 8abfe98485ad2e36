set level $::env(RECOVERY_LEVEL)
set out_dir $::env(RECOVERY_OUT)
file mkdir $out_dir

# The global route stage of each level up to its recovery, on the stage
# database before it, as flow/tile/global_route.tcl and
# flow/top/global_route.tcl run it. The cells are written before and after
# the recovery, so each change can be priced and timed on the flow's own
# estimate of the routes.
# Hold slack at both corners of the named ends, one a line.
proc write_hold_ends {names file} {
  set source [open $names]
  set channel [open $file w]
  puts $channel [join {end hold_ss hold_ff} \t]
  foreach name [split [string trim [read $source]] \n] {
    set line [list $name]
    foreach scene {SS FF} {
      set path [lindex [find_timing_paths -scenes $scene -to [get_pins $name] -path_delay min \
        -group_path_count 1 -sort_by_slack] 0]
      lappend line [expr {$path eq "" ? "-" : [format %.2f [get_property $path slack]]}]
    }
    puts $channel [join $line \t]
  }
  close $source
  close $channel
}

if {$level eq "top"} {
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
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  global_route
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  unset_case_analysis [get_ports scan_en]
  repair_design
  constrain_built_tree $sdc_file
  repair_timing -setup -setup_margin $setup_margin
  if {[info exists ::env(RECOVERY_HOLD_ENDS)]} {
    write_hold_ends $::env(RECOVERY_HOLD_ENDS) $out_dir/hold_ends_before_repair.tsv
  }
  repair_timing -hold -hold_margin $hold_margin
  set scope cpr_activity_tb/bench/dut
} else {
  source flow/tile/settings.tcl
  source flow/common/stage.tcl
  source flow/common/corners.tcl
  source flow/common/recover.tcl
  set corners {SS FF}
  set setup_margin 20
  set hold_margin 10
  open_stage_corners $build_dir/4_1_cts.odb $sdc_file $corners
  constrain_built_tree $sdc_file
  set_routing_layers -signal $signal_layers -clock $clock_layers
  run_hook global_route
  set_global_routing_layer_adjustment $signal_layers 0.25
  global_route
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  set port_nets [input_port_nets [ord::get_db_block] [list $clock_port]]
  foreach net $port_nets {
    $net setDoNotTouch 1
  }
  repair_timing -hold -hold_margin $hold_margin
  foreach net $port_nets {
    $net setDoNotTouch 0
  }
  set scope cpr_tile
}

# ACTIVITY

# The workload's pin activity of the routed layout. A cell keeps its name
# through the later stages, so its pins find their toggles.
read_saif -scope $scope $::env(RECOVERY_ACTIVITY)

# CELL TABLES

# Worst slack through a cell's outputs and the end of that path.
proc worst_output_path {inst side scene} {
  set worst ""
  set end -
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set paths [find_timing_paths -scenes $scene -through $pin -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} continue
    set slack [get_property [lindex $paths 0] slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set end [get_full_name [get_property [lindex $paths 0] endpoint]]
    }
  }
  list [expr {$worst eq "" ? "-" : [format %.2f $worst]}] $end
}

proc write_cells {file} {
  set channel [open $file w]
  puts $channel [join {instance master internal_w switching_w leakage_w setup_ss setup_end hold_ff hold_end} \t]
  set scene [sta::find_scene SS]
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    if {$master eq "cpr_tile" || [string match fakeram* $master]} continue
    lassign [sta::instance_power $inst $scene] internal switching leakage
    puts $channel [join [concat [list [get_full_name $inst] $master $internal $switching $leakage] \
      [worst_output_path $inst max SS] [worst_output_path $inst min FF]] \t]
  }
  close $channel
}

proc corner_worst {label} {
  foreach {scene side} {SS max FF min} {
    set path [lindex [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    puts [format "recovery replay %s: worst %s slack at %s %.2f ps, %s" $label $side $scene \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# RECOVERY

estimate_parasitics -global_routing
corner_worst before
write_cells $out_dir/before.tsv
if {$level eq "top"} {
  recover_power $spare_control_patterns $recovery_margin $recovery_hold_margin $recovery_keep_port_paths
} else {
  recover_power $spare_control_patterns $recovery_margin $hold_margin
}
estimate_parasitics -global_routing
corner_worst after
write_cells $out_dir/after.tsv
