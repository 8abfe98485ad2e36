# LOADING

# A stage that is timed and repaired at several corners. Each corner's
# Liberty is read under its own name.
proc open_stage_corners {db sdc corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_liberty $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $db
  set_dont_use $::dont_use
  read_sdc $sdc
  source $::rc_script
}

# REPORTS

# Worst setup and hold slack, and the sum of failing setup slack, of each
# corner.
proc report_corner_slack {name corners} {
  foreach corner $corners {
    set line [format "%s at %s:" $name $corner]
    foreach {side label} {max setup min hold} {
      set paths [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1]
      set worst [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "nan"}]
      set failing [find_timing_paths -scenes $corner -path_delay $side -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
      }
      append line [format " %s WNS %.1f TNS %.1f (%d ends)" $label $worst $total [llength $failing]]
    }
    puts $line
  }
}
