# ISLAND CONTENTS

# Role, master and the tie each input takes. Flops and the clock gate are the
# design's own RVT cells; the gates are SLVT at x2, or x1 where the kit has
# no x2 and no xp cell is allowed.
set spare_cells {
  flop_0  SDFHx1_ASAP7_75t_R    {D lo SE lo SI lo}
  flop_1  SDFHx1_ASAP7_75t_R    {D lo SE lo SI lo}
  gate    ICGx1_ASAP7_75t_R     {ENA lo SE lo}
  inv_0   INVx2_ASAP7_75t_SL    {A lo}
  inv_1   INVx2_ASAP7_75t_SL    {A lo}
  buf     BUFx2_ASAP7_75t_SL    {A lo}
  nand2_0 NAND2x2_ASAP7_75t_SL  {A hi B hi}
  nand2_1 NAND2x2_ASAP7_75t_SL  {A hi B hi}
  nor2_0  NOR2x2_ASAP7_75t_SL   {A lo B lo}
  nor2_1  NOR2x2_ASAP7_75t_SL   {A lo B lo}
  aoi21   AOI21x1_ASAP7_75t_SL  {A1 lo A2 lo B lo}
  oai21   OAI21x1_ASAP7_75t_SL  {A1 hi A2 hi B hi}
  xor2    XOR2x2_ASAP7_75t_SL   {A lo B lo}
  tie_hi  TIEHIx1_ASAP7_75t_R   {}
  tie_lo  TIELOx1_ASAP7_75t_R   {}
}

# Three rows of cells, centred on the island's site.
set spare_rows {
  {flop_0 gate tie_hi}
  {flop_1 inv_0 inv_1 buf tie_lo}
  {nand2_0 nand2_1 nor2_0 nor2_1 aoi21 oai21 xor2}
}

# TARGETS

proc inst_centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Clock gates, the cells that drive their enables, and the registers whose
# names match the level's control patterns.
proc spare_control_insts {block patterns} {
  set found [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      dict set found [$inst getName] $inst
      set net [[$inst findITerm ENA] getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set found [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    } elseif {[$inst findITerm SI] ne "NULL"} {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          dict set found [$inst getName] $inst
          break
        }
      }
    }
  }
  return [dict values $found]
}

proc spare_flop_insts {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# SITES

# Free for an island: inside the core by a margin, and off every macro with
# its halo and every placement blockage.
proc spare_site_free {x y margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  if {$x < [$core xMin] / double($dbu) + $margin || $x > [$core xMax] / double($dbu) - $margin ||
      $y < [$core yMin] / double($dbu) + $margin || $y > [$core yMax] / double($dbu) - $margin} {
    return 0
  }
  foreach box $::spare_keep_out {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 0
    }
  }
  return 1
}

proc spare_keep_out_boxes {block halo} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / $dbu - $halo}] [expr {[$box yMin] / $dbu - $halo}] \
      [expr {[$box xMax] / $dbu + $halo}] [expr {[$box yMax] / $dbu + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  return $boxes
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc covered {point sites radius} {
  foreach site $sites {
    if {[manhattan $point $site] <= $radius} {
      return 1
    }
  }
  return 0
}

# COVER

# Sweeps the points west to east. The westmost point still uncovered gets an
# island up to half a radius east of it, at the median height of the
# uncovered points it can reach, so that each island takes in as many as it
# can while that point stays inside its radius. Where that site is not free,
# the island goes on the point itself, which placement already found free.
proc cover_points {points sites radius} {
  set open {}
  foreach point $points {
    if {![covered $point $sites $radius]} {
      lappend open $point
    }
  }
  set open [lsort -real -index 0 $open]
  set added {}
  while {[llength $open] > 0} {
    lassign [lindex $open 0] x y
    set reach {}
    foreach point $open {
      lassign $point px py
      if {$px - $x > $radius} break
      if {abs($py - $y) <= $radius} {
        lappend reach $point
      }
    }
    set east [expr {min($radius / 2.0, ([lindex [lindex $reach end] 0] - $x) / 2.0)}]
    set heights [lsort -real [lmap point $reach { lindex $point 1 }]]
    set height [lindex $heights [expr {[llength $heights] / 2}]]
    set swing [expr {$radius - $east}]
    set site [list [expr {$x + $east}] [expr {max($y - $swing, min($y + $swing, $height))}]]
    if {![spare_site_free {*}$site $::spare_site_margin]} {
      set site [list $x $y]
    }
    lappend added $site
    lappend sites $site
    set open [lmap point $open {
      if {[manhattan $point $site] <= $radius} continue
      set point
    }]
  }
  return $added
}

# ISLANDS

proc tie_net {block island kind} {
  set name "spare_${island}_tie_$kind"
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Creates one island around the site, row by row, and ties its inputs.
proc create_island {block island site clock_net} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
  lassign $site x y

  set insts [dict create]
  foreach {role master_name ties} $::spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    dict set insts $role [odb::dbInst_create $block $master "spare_${island}_$role"]
  }

  set low [tie_net $block $island lo]
  set high [tie_net $block $island hi]
  [[dict get $insts tie_lo] findITerm L] connect $low
  [[dict get $insts tie_hi] findITerm H] connect $high
  foreach {role master_name ties} $::spare_cells {
    set inst [dict get $insts $role]
    foreach {pin level} $ties {
      [$inst findITerm $pin] connect [expr {$level eq "hi" ? $high : $low}]
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      $clock connect $clock_net
    }
  }

  set heights [lsort -real -unique [lmap row [$block getRows] {
    expr {[lindex [$row getOrigin] 1] / double($dbu)}
  }]]
  set base 0
  foreach height $heights {
    if {$height > $y - 1.5 * $row_height} break
    incr base
  }
  set base [expr {min($base, [llength $heights] - 3)}]
  set origin [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  foreach row_roles $::spare_rows bottom [lrange $heights $base [expr {$base + 2}]] {
    set width 0.0
    foreach role $row_roles {
      set width [expr {$width + [[[dict get $insts $role] getMaster] getWidth] / double($dbu)}]
    }
    set left [expr {$origin + round(($x - $width / 2.0 - $origin) / $site_width) * $site_width}]
    foreach role $row_roles {
      set inst [dict get $insts $role]
      $inst setLocation [expr {int(round($left * $dbu))}] [expr {int(round($bottom * $dbu))}]
      $inst setPlacementStatus PLACED
      set left [expr {$left + [[$inst getMaster] getWidth] / double($dbu)}]
    }
  }
  return [dict values $insts]
}

proc clock_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no net on clock port $port"
  }
  return [$bterm getNet]
}

# LIST

proc write_spare_list {file islands} {
  file mkdir [file dirname $file]
  set channel [open $file w]
  puts $channel "island\tinstance\tmaster\tx\ty"
  foreach {island insts} $islands {
    foreach inst $insts {
      lassign [inst_centre $inst] x y
      puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f" $island [$inst getName] \
        [[$inst getMaster] getName] $x $y]
    }
  }
  close $channel
}

proc read_spare_list {file} {
  set channel [open $file r]
  gets $channel
  set names {}
  while {[gets $channel line] >= 0} {
    lappend names [lindex [split $line \t] 1]
  }
  close $channel
  return $names
}

# Gates and ties become dont_touch once the tree is built, so that no repair
# uses, resizes or removes them. The flops and clock gates stay free, since
# a dont_touch sink stops the tree builder.
proc protect_spare_logic {block file} {
  set count 0
  foreach name [read_spare_list $file] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "spares: $name is gone"
    }
    if {[regexp {_(flop_\d|gate)$} $name]} continue
    $inst setDoNotTouch 1
    incr count
  }
  puts "spares: $count gates and ties dont_touch"
}
