# GUIDE REGIONS

# Global placement holds each spine in its channel and the egress in h12,
# which leaves the strip to the rest of the logic. Synthesis names only the
# registers and clock gates by module, so a group also takes the logic cells
# that feed them, traced back to registers, macros and ports.
set block [ord::get_db_block]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

proc guide_region {name boxes} {
  global block registers
  set members [dict create]
  set work {}
  foreach inst [$block getInsts] {
    if {[string match "$name.*" [$inst getName]]} {
      dict set members [$inst getName] 1
      lappend work $inst
    }
  }
  set named [dict size $members]

  while {[llength $work] > 0} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[[$source getMaster] isBlock] || [dict exists $registers [$source getName]]} continue
        if {[dict exists $members [$source getName]]} continue
        dict set members [$source getName] 1
        lappend work $source
      }
    }
  }

  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  set group [odb::dbGroup_create $region $name]
  foreach member [dict keys $members] {
    $group addInst [$block findInst $member]
  }
  puts [format "region %s: %d cells, %d of them named" $name [dict size $members] $named]
}

# TILE ARRAY

# Column and row edges of the placed tiles, in database units.
set column_left {}
set column_right {}
set row_low {}
set row_high {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  regexp {g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> index
  set box [$inst getBBox]
  dict set column_left [expr {$index / 4}] [$box xMin]
  dict set column_right [expr {$index / 4}] [$box xMax]
  dict set row_low [expr {$index % 4}] [$box yMin]
  dict set row_high [expr {$index % 4}] [$box yMax]
}
set core [$block getCoreArea]

# SPINES

foreach name $spine_prefixes left {0 2} {
  guide_region $name [list [list [dict get $column_right $left] [$core yMin] \
    [dict get $column_left [expr {$left + 1}]] [$core yMax]]]
}

# EGRESS

# h12 from the strip to the east edge, less the spine crossings.
set egress_boxes {}
foreach {left right} {0 0 1 2 3 3} {
  lappend egress_boxes [list [dict get $column_left $left] [dict get $row_high 1] \
    [dict get $column_right $right] [dict get $row_low 2]]
}
guide_region u_egress $egress_boxes
