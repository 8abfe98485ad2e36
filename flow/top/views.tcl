source flow/top/settings.tcl
source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/common/views.tcl

# One corner a session: with several loaded, a view takes the slow corner's
# clock-to-output. The tile is read by its own view of the same corner.
set corner $::env(VIEW_CORNER)
set view_sdc [sdc_without_drivers $sdc_file $build_dir/views/${design}_$corner.sdc]

define_corners $corner
foreach lib [concat [kit_liberty $corner] $sram_libs [list [tile_liberty $corner]]] {
  read_liberty -corner $corner $lib
}
read_db $build_dir/final/$design.odb
read_sdc $view_sdc
source $rc_script

# The final stage's extraction, as sign-off and flat timing read it.
read_spef $build_dir/final/$design.spef
constrain_built_tree $view_sdc
run_hook views

# TIMING MODEL

set extracted $build_dir/views/${design}_${corner}_extracted.lib
write_timing_model -library_name ${design}_$corner $extracted

# OUTPUT TABLES

# The extracted late output tables stand above this session's own timing
# of the layout at their index points, while the early ones agree. Every
# output table is timed again at each of its own index points and written
# over, and the arcs, axes and other tables stay as extracted.
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set points_file $build_dir/views/${design}_${corner}_points.txt
set arrivals_file $build_dir/views/${design}_${corner}_arrivals.txt
if {[catch {exec $python scripts/model_tables.py points $extracted --out $points_file 2>@1} result]} {
  puts "views $corner: $result"
  exit 1
}
puts $result

set slews {}
set ports {}
set channel [open $points_file]
while {[gets $channel line] >= 0} {
  switch -- [lindex $line 0] {
    clock { dict set slews [lindex $line 1] [lrange $line 2 end] }
    port { dict set ports [lindex $line 1] [lrange $line 2 end] }
  }
}
close $channel

# The tables carry no derate, because a design that reads the model
# derates its arcs. Uncertainty and paths from data inputs are left out,
# and each output is timed from the clock edge at its clock pin.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set sram_cells [get_lib_cells [lmap name $sram_masters { string cat */ $name }]]
set_timing_derate -early 1.0 -cell_delay $sram_cells
set_timing_derate -late 1.0 -cell_delay $sram_cells
unset_clock_uncertainty -setup -hold [all_clocks]
set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] $clock
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {![dict exists $clock_of [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set_false_path -from $data_inputs
unset_output_delay [all_outputs]

proc arrival {port period property} {
  set slack [get_property $port $property]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return none
  }
  format %.3f [expr {[string match slack_max* $property] ? $period - $slack : $slack}]
}

set channel [open $arrivals_file w]
puts $channel "# clock slew_ps port load_ff latest_rise latest_fall earliest_rise earliest_fall"
dict for {clock_pin clock_slews} $slews {
  set clock [dict get $clock_of $clock_pin]
  set period [get_property $clock period]
  set outputs [dict keys [dict filter $ports script {name point} { expr {[lindex $point 0] eq $clock_pin} }]]
  set_output_delay 0 -clock $clock [get_ports $outputs]
  set steps [tcl::mathfunc::max {*}[lmap name $outputs { expr {[llength [dict get $ports $name]] - 2} }]]
  foreach slew $clock_slews {
    set_input_transition $slew [get_ports $clock_pin]
    for {set step 0} {$step < $steps} {incr step} {
      foreach name $outputs {
        lassign [dict get $ports $name] - capacitance
        set loads [lrange [dict get $ports $name] 2 end]
        set load [lindex $loads [expr {min($step, [llength $loads] - 1)}]]
        set_load [expr {max(0.0, $load - $capacitance)}] [get_ports $name]
      }
      foreach name $outputs {
        set loads [lrange [dict get $ports $name] 2 end]
        if {$step >= [llength $loads]} {
          continue
        }
        set port [get_ports $name]
        set values [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
          arrival $port $period $property
        }]
        puts $channel "$clock_pin $slew $name [lindex $loads $step] $values"
      }
    }
  }
  set_input_transition 0 [get_ports $clock_pin]
}
close $channel

set model $build_dir/views/${design}_$corner.lib
if {[catch {exec $python scripts/model_tables.py apply $extracted --arrivals $arrivals_file --out $model 2>@1} result]} {
  puts "views $corner: $result"
  exit 1
}
puts $result
puts "views $corner: $model"
