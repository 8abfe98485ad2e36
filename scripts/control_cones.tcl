set level $::env(CONES_LEVEL)                  ;# tile or top
set settings $::env(CONES_SETTINGS)
set out $::env(CONES_OUT)
set summary $::env(CONES_SUMMARY)

proc fail {text} {
  puts "control cones: $text"
  exit 2
}

foreach name {CONES_DB CONES_SPEF CONES_SETTINGS} {
  if {![file readable $::env($name)]} {
    fail "cannot read $name = $::env($name)"
  }
}
if {$level ni {tile top}} {
  fail "CONES_LEVEL is $level, not tile or top"
}
source $settings
source flow/common/stage.tcl
if {![info exists spare_control_patterns] || [llength $spare_control_patterns] == 0} {
  fail "$settings gives no spare_control_patterns"
}

# ROUTED LEVEL AT SS

# The parasitics go in ahead of the constraints, whose port budgets count
# from the annotated tree. The constraints are read twice, as in the flow's
# stages, since the clocks must exist before they can be propagated.
set libraries [kit_liberty SS]
if {$level eq "top"} {
  lappend libraries {*}$sram_libs $tile_lib
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(CONES_DB)
if {[[ord::get_db_block] getName] ne $design} {
  fail "$::env(CONES_DB) holds [[ord::get_db_block] getName], not $design"
}
read_spef $::env(CONES_SPEF)
read_sdc $sdc_file
constrain_built_tree $sdc_file

# CONES

# As the spare checks take them: the enable of every clock gate and the D
# pin of every scan register whose name matches a control pattern, spares
# aside.
set block [ord::get_db_block]
set sinks {}
set gates 0
set matched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} continue
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend sinks [list $inst ENA]
    incr gates
    continue
  }
  if {[$inst findITerm SI] eq "NULL"} continue
  foreach pattern $spare_control_patterns {
    if {[string match $pattern $name]} {
      dict incr matched $pattern
      lappend sinks [list $inst D]
      break
    }
  }
}
set unmatched {}
foreach pattern $spare_control_patterns {
  if {![dict exists $matched $pattern]} {
    lappend unmatched $pattern
  }
}
if {[llength $unmatched]} {
  fail "[llength $unmatched] control patterns match no register: $unmatched"
}
if {$gates == 0} {
  fail "no clock gate in $design"
}

# The driver is the cell on the sink's own net, as the fix cuts in after
# it. The cell behind it through buffers and inverters is listed as well.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc logic_cell {iterm} {
  set seen [dict create]
  while {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]]} break
    dict set seen [$inst getName] 1
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} break
    if {[net_driver $net] eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] { $bterm getName }]
      return [expr {[llength $ports] ? "port:[lindex $ports 0]" : "none"}]
    }
    set iterm [net_driver $net]
  }
  [[$iterm getInst] getMaster] getName
}

set rows {}
set missing {}
foreach sink $sinks {
  lassign $sink inst pin_name
  set cone [$inst getName]
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL" || [set driver [net_driver $net]] eq "NULL"} {
    lappend missing "$cone/$pin_name"
    continue
  }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {[get_lib_cells -quiet */$driver_master] eq "" || [string match {TIE*} $driver_master]
      || [$driver_inst isBlock]} {
    lappend missing "$cone/$pin_name ($driver_master)"
    continue
  }
  set slack [get_property [get_pins $cone/$pin_name] slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    lappend missing "$cone/$pin_name (unconstrained)"
    continue
  }
  lappend rows [list $level [string map {\\ {}} $cone] $pin_name [[$inst getMaster] getName] \
    [$driver_inst getName] $driver_master [[$driver getMTerm] getName] [logic_cell $driver] [format %.1f $slack]]
}
if {[llength $missing]} {
  fail "[llength $missing] cones without a timed cell driver: [lrange $missing 0 9]"
}

set channel [open $out w]
puts $channel [join {level cone pin sink driver driver_cell driver_pin behind slack_ss} \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
set channel [open $summary w]
puts $channel [format "control cones of %s: %d clock gate enables, %d register loads, worst setup slack %.1f ps at SS" \
  $design $gates [expr {[llength $rows] - $gates}] [tcl::mathfunc::min {*}[lmap row $rows { lindex $row end }]]]
close $channel
