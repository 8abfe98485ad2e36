# LOADING

proc read_libraries {corner} {
  foreach lib [kit_liberty $corner] {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
}

# A stage that starts from the database of an earlier one.
proc open_stage {db sdc} {
  read_libraries SS
  read_db $db
  set_dont_use $::dont_use
  read_sdc $sdc
  source $::rc_script
}

# Once the tree is built, the port budgets count from the mean clock arrival
# at the registers, so the SDC is read again with clock_tree_built set. Call
# this after clock_tree_synthesis, ahead of timing repair, and after
# open_stage in every later stage.
proc constrain_built_tree {sdc} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc $sdc
}

# Tool-specific additions, if the tool set has any for this step.
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} {
      puts "hook: $hook"
      uplevel #0 [list source $hook]
    }
  }
}

# PORT PATHS

# Nets from the input ports, clocks aside, through any buffers to the
# first cell that is not one.
proc input_port_nets {block clock_ports} {
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
    set work [list [$bterm getNet]]
    while {[llength $work] > 0} {
      set net [lindex $work end]
      set work [lrange $work 0 end-1]
      if {$net eq "NULL"} continue
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend work [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return $nets
}

# SAVING

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# REPORTS

proc report_stage_timing {name} {
  set file $::build_dir/reports/$name.timing.rpt
  file mkdir [file dirname $file]
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $file
  report_checks -path_delay min -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  set flavours [count_flavours]
  set channel [open $file a]
  puts $channel $flavours
  close $channel
  puts "timing of $name:"
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_design_area
  puts $flavours
}

# Cells by threshold flavour, taps and fillers included.
proc count_flavours {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::flavour_pattern [[$inst getMaster] getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set line "cells $total:"
  foreach {flavour label} {R RVT L LVT SL SLVT} {
    append line [format " %s %d (%.1f%%)" $label [dict get $counts $flavour] \
      [expr {100.0 * [dict get $counts $flavour] / max($total, 1)}]]
  }
  return $line
}
