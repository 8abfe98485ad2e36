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

# The widest cells take the gaps nearest the site first.
set spare_order {flop_0 flop_1 gate xor2 aoi21 oai21 nand2_0 nand2_1 nor2_0 nor2_1 buf inv_0 inv_1 tie_hi tie_lo}

# TARGETS

proc inst_centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The cell that drives a net, behind any buffers that repair put in.
proc logic_driver {net} {
  set seen [dict create]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]
        || [dict exists $seen [$driver getName]]} {
      return $driver
    }
    dict set seen [$driver getName] 1
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

# Clock gates, the cells that drive their enables, and the registers whose
# names match the level's control patterns.
proc spare_control_insts {block patterns} {
  set found [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} continue
    if {[string match ICG* $master]} {
      dict set found [$inst getName] $inst
      set driver [logic_driver [[$inst findITerm ENA] getNet]]
      if {$driver ne "NULL"} {
        dict set found [$driver getName] $driver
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

# The tree builder moves each clock gate to the middle of its sinks, so a
# gate is covered where the tree will put it: the mean of its sinks, with a
# gate among them taken at its own such place.
proc tree_gate_site {inst sites} {
  upvar 1 $sites memo
  set name [$inst getName]
  if {[dict exists $memo $name]} {
    return [dict get $memo $name]
  }
  set net [[$inst findITerm GCLK] getNet]
  set points {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      if {[string match ICG* [[$sink getMaster] getName]]} {
        lappend points [tree_gate_site $sink memo]
      } else {
        lappend points [inst_centre $sink]
      }
    }
  }
  if {[llength $points] == 0} {
    set site [inst_centre $inst]
  } else {
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set site [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  dict set memo $name $site
  return $site
}

proc spare_control_points {block patterns} {
  set points {}
  set memo [dict create]
  foreach inst [spare_control_insts $block $patterns] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend points [tree_gate_site $inst memo]
    } else {
      lappend points [inst_centre $inst]
    }
  }
  return $points
}

proc spare_flop_insts {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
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

proc clamp_to_core {x y margin} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  list [expr {max([$core xMin] / $dbu + $margin, min([$core xMax] / $dbu - $margin, $x))}] \
    [expr {max([$core yMin] / $dbu + $margin, min([$core yMax] / $dbu - $margin, $y))}]
}

# A point on a macro's halo, in a channel without rows, or too near the
# core's edge, moves to the nearest free place: rings of growing Manhattan
# distance are searched in steps of a site pair.
proc nearest_free_site {x y margin} {
  lassign [clamp_to_core $x $y $margin] x y
  if {[spare_site_free $x $y $margin]} {
    return [list $x $y]
  }
  set step 0.54
  for {set ring 1} {$ring <= 100} {incr ring} {
    set reach [expr {$ring * $step}]
    foreach sign {1 -1} {
      for {set k -$ring} {$k <= $ring} {incr k} {
        set dx [expr {$k * $step}]
        set dy [expr {$sign * ($reach - abs($dx))}]
        if {[spare_site_free [expr {$x + $dx}] [expr {$y + $dy}] $margin]} {
          return [list [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
  }
  return [list $x $y]
}

# Greedy cover: each new island goes on the point, kept off the core's
# edge and the halos, that takes in the most points still uncovered, so it
# lands where placement found room. Points that global placement left on a
# halo or in a channel without rows are taken where legalization will put
# them.
proc cover_points {points sites radius} {
  set open {}
  foreach point [lmap point $points { nearest_free_site {*}$point 0.27 }] {
    if {![covered $point $sites $radius]} {
      lappend open $point
    }
  }
  set count [llength $open]
  array set bucket {}
  array set reached_by {}
  for {set i 0} {$i < $count} {incr i} {
    set reached_by($i) {}
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $open $i] x y
    lappend bucket([expr {int(floor($x / $radius))}],[expr {int(floor($y / $radius))}]) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    set point [nearest_free_site {*}[lindex $open $i] $::spare_site_margin]
    set site($i) $point
    set bx [expr {int(floor([lindex $point 0] / $radius))}]
    set by [expr {int(floor([lindex $point 1] / $radius))}]
    set near($i) {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$bx + $dx}],[expr {$by + $dy}]
        if {![info exists bucket($key)]} continue
        foreach j $bucket($key) {
          if {[manhattan $point [lindex $open $j]] <= $radius} {
            lappend near($i) $j
            lappend reached_by($j) $i
          }
        }
      }
    }
    set gain($i) [expr {[spare_site_free {*}$point $::spare_site_margin] ? [llength $near($i)] : 0}]
    set done($i) 0
  }

  set added {}
  set left $count
  while {$left > 0} {
    set best -1
    set best_gain 0
    for {set i 0} {$i < $count} {incr i} {
      if {$gain($i) > $best_gain} {
        set best $i
        set best_gain $gain($i)
      }
    }
    if {$best < 0} {
      set stranded {}
      for {set i 0} {$i < $count} {incr i} {
        if {!$done($i)} {
          lappend stranded [format "(%.2f %.2f)" {*}[lindex $open $i]]
        }
      }
      error "spares: $left points have no free site within $radius um: [join $stranded]"
    }
    lappend added $site($best)
    set gain($best) 0
    foreach j $near($best) {
      if {$done($j)} continue
      set done($j) 1
      incr left -1
      foreach k $reached_by($j) {
        if {$gain($k) > 0} {
          incr gain($k) -1
        }
      }
    }
  }
  return $added
}

# SITES

# Sites for new islands, so that with the standing ones every control point
# lies within the near radius and every flop within the far one, less the
# drift that legalization and repair still bring.
proc spare_sites {block standing} {
  set control [spare_control_points $block $::spare_control_patterns]
  set flops [lmap inst [spare_flop_insts $block] { inst_centre $inst }]
  set near [cover_points $control $standing [expr {$::spare_near_um - $::spare_drift_um}]]
  set far [cover_points $flops [concat $standing $near] [expr {$::spare_far_um - $::spare_drift_um}]]
  puts "spares: [llength $control] control sites, [llength $flops] flops,\
    [llength $near] new islands for control, [llength $far] for flops"
  return [concat $near $far]
}

proc island_centres {islands} {
  lmap {island insts} $islands {
    set x 0.0
    set y 0.0
    foreach inst $insts {
      lassign [inst_centre $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
  }
}

proc add_islands {block islands sites clock_net} {
  foreach site $sites {
    set island [format %02d [expr {[llength $islands] / 2}]]
    lappend islands $island [create_island $block $island $site $clock_net]
  }
  return $islands
}

# ISLANDS

# The nets need names of their own: a net named as a cell breaks netlist
# readers.
proc tie_net {block island level} {
  set name "spare_${island}_$level"
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Creates one island around the site, row by row, and ties its inputs.
proc create_island {block island site clock_net} {
  set db [ord::get_db]
  lassign $site x y

  set insts [dict create]
  foreach {role master_name ties} $::spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    dict set insts $role [odb::dbInst_create $block $master "spare_${island}_$role"]
  }

  set low [tie_net $block $island low]
  set high [tie_net $block $island high]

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

  # Repair would give each tied input a tie cell of its own.
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  foreach role $::spare_order {
    place_in_gap [dict get $insts $role] $x $y
  }
  return [dict values $insts]
}

# GAPS

# The free stretches of every row on the legalized placement, so that each
# spare cell goes legally into the gap nearest its island's site and no
# placed cell has to move for it. Rows are keyed by the height of their
# origin, in database units; macros with their halos and blockages count as
# taken.
proc read_row_gaps {block halo} {
  global spare_gaps spare_row_height spare_site_width
  set dbu [$block getDbUnitsPerMicron]
  array unset spare_gaps
  set taken [dict create]
  set segments [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x0 y0
    set site [$row getSite]
    set spare_row_height [$site getHeight]
    set spare_site_width [$site getWidth]
    set x1 [expr {$x0 + [$row getSiteCount] * $spare_site_width}]
    dict lappend segments $y0 [list $x0 $x1 [$row getOrient]]
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? int(round($halo * $dbu)) : 0}]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set heights [lsort -integer [dict keys $segments]]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach height $heights {
      if {$height + $spare_row_height <= $y0} continue
      if {$height >= $y1} break
      dict lappend taken $height [list $x0 $x1]
    }
  }
  foreach height $heights {
    set gaps {}
    set spans [expr {[dict exists $taken $height] ? [lsort -integer -index 0 [dict get $taken $height]] : {}}]
    foreach segment [dict get $segments $height] {
      lassign $segment start end orient
      set at $start
      foreach span $spans {
        lassign $span x0 x1
        if {$x1 <= $at || $x0 >= $end} continue
        if {$x0 > $at} {
          lappend gaps [list $at [expr {min($x0, $end)}] $start $orient]
        }
        set at [expr {max($at, $x1)}]
      }
      if {$at < $end} {
        lappend gaps [list $at $end $start $orient]
      }
    }
    set spare_gaps($height) $gaps
  }
}

# Puts the cell into the free gap nearest x, y (um), and takes that room
# from the gap. The cell is firm, so that no later legalization moves it
# away from its island.
proc place_in_gap {inst x y} {
  global spare_gaps spare_row_height spare_site_width
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set x [expr {int(round($x * $dbu))}]
  set y [expr {int(round($y * $dbu))}]
  set best {}
  set best_distance inf
  set rows [lsort -real -index 0 [lmap height [array names spare_gaps] {
    list [expr {abs($height + $spare_row_height / 2 - $y)}] $height
  }]]
  foreach row $rows {
    lassign $row rise height
    if {$rise >= $best_distance} break
    set index 0
    foreach gap $spare_gaps($height) {
      lassign $gap start end origin orient
      set left [expr {max($start, min($end - $width, $x - $width / 2))}]
      set left [expr {$origin + (($left - $origin + $spare_site_width - 1) / $spare_site_width) * $spare_site_width}]
      if {$left + $width <= $end} {
        set distance [expr {$rise + abs($left + $width / 2 - $x)}]
        if {$distance < $best_distance} {
          set best [list $height $index $left]
          set best_distance $distance
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "spares: no room for [$inst getName]"
  }
  lassign $best height index left
  lassign [lindex $spare_gaps($height) $index] start end origin orient
  $inst setOrient $orient
  $inst setLocation $left $height
  $inst setPlacementStatus FIRM
  set rest {}
  if {$left > $start} {
    lappend rest [list $start $left $origin $orient]
  }
  if {$left + $width < $end} {
    lappend rest [list [expr {$left + $width}] $end $origin $orient]
  }
  set spare_gaps($height) [lreplace $spare_gaps($height) $index $index {*}$rest]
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

# Instance names of one or more lists, or {island instance} pairs.
proc read_spare_list {files {pairs 0}} {
  set names {}
  foreach file $files {
    set channel [open $file r]
    gets $channel
    while {[gets $channel line] >= 0} {
      lassign [split $line \t] island name
      if {$pairs} {
        lappend names $island $name
      } else {
        lappend names $name
      }
    }
    close $channel
  }
  return $names
}

# TOP-UP

# Repair and legalization move some control cells after the islands are
# sited, and the tree builder moves every clock gate, which the mean of its
# sinks places only roughly. A later stage reads the rules again and adds
# islands where they fail, next in number after the standing ones, in a
# list of its own. Returns how many were added.
proc top_up_islands {block standing_files new_file clock_net halo control flops {drift {}} {leaf_nets {}}} {
  if {$drift eq ""} {
    set drift $::spare_drift_um
  }
  set ::spare_keep_out [spare_keep_out_boxes $block $halo]
  read_row_gaps $block $halo
  set members [dict create]
  foreach {island name} [read_spare_list $standing_files 1] {
    dict lappend members $island [$block findInst $name]
  }
  set standing [island_centres $members]
  set near [cover_points $control $standing [expr {$::spare_near_um - $drift}]]
  set far [cover_points $flops [concat $standing $near] [expr {$::spare_far_um - $drift}]]
  set islands {}
  set next [expr {[lindex [lsort -integer [lmap island [dict keys $members] { scan $island %d }]] end] + 1}]
  set leaves [leaf_sinks $leaf_nets]
  foreach site [concat $near $far] {
    set island [format %02d $next]
    set net [expr {[llength $leaves] ? [nearest_leaf $leaves $site] : $clock_net}]
    lappend islands $island [create_island $block $island $site $net]
    incr next
  }
  global_connect
  if {$new_file in $standing_files} {
    set islands [concat [read_islands $block $new_file] $islands]
  }
  write_spare_list $new_file $islands
  puts "spares: [llength $near] islands added for control cells, [llength $far] for flops"
  return [expr {[llength $near] + [llength $far]}]
}

proc read_islands {block file} {
  set islands [dict create]
  foreach {island name} [read_spare_list [list $file] 1] {
    dict lappend islands $island [$block findInst $name]
  }
  return $islands
}

# After placement the clock gates are still taken where the tree will put
# them.
proc top_up_after_placement {block build_dir clock_net halo} {
  top_up_islands $block [list $build_dir/reports/spares.tsv] $build_dir/reports/spares_place.tsv \
    $clock_net $halo [spare_control_points $block $::spare_control_patterns] \
    [lmap inst [spare_flop_insts $block] { inst_centre $inst }]
}

# Once the tree is built every control cell stands where it will stay.
proc top_up_after_tree {block build_dir clock_net halo} {
  top_up_islands $block [list $build_dir/reports/spares.tsv $build_dir/reports/spares_place.tsv] \
    $build_dir/reports/spares_tree.tsv $clock_net $halo \
    [lmap inst [spare_control_insts $block $::spare_control_patterns] { inst_centre $inst }] {}
}

# In the top, repair and legalization after the tree still move control
# cells by several um, so its top-up keeps spare_tree_drift_um in hand. The
# tree is built again with the new islands' flops on it, which moves gates
# again, so the top-up is repeated, three times at most, since each tree
# moves a few gates anew.
proc top_up_after_tree_rounds {block build_dir clock_net halo cts_args} {
  set tree_file $build_dir/reports/spares_tree.tsv
  set standing [list $build_dir/reports/spares.tsv $build_dir/reports/spares_place.tsv]
  write_spare_list $tree_file {}
  for {set round 1} {$round <= 3} {incr round} {
    set added [top_up_islands $block [concat $standing [list $tree_file]] $tree_file $clock_net $halo \
      [lmap inst [spare_control_insts $block $::spare_control_patterns] { inst_centre $inst }] {} \
      $::spare_tree_drift_um]
    if {!$added} {
      return
    }
    clock_tree_synthesis {*}$cts_args
  }
  puts "spares: the tree moved gates again in the third round; the near rule is judged on the routed top"
}

# Once the tree stands, a late island's flops and clock gate hang on the
# ungated leaf net whose sinks lie nearest its site. Leaves are given as
# pairs of net and sink centres; macros, buffers and clock gates are not
# sinks here, since a net that feeds only gates lies a gate's depth early.
proc leaf_sinks {nets} {
  set leaves {}
  foreach net $nets {
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|ICG)} [$master getName]]} continue
      lappend points [inst_centre [$iterm getInst]]
    }
    if {[llength $points]} {
      lappend leaves $net $points
    }
  }
  return $leaves
}

proc nearest_leaf {leaves site} {
  set best {}
  set best_distance inf
  foreach {net points} $leaves {
    foreach point $points {
      set distance [manhattan $point $site]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# Nets of a clock tree from net down, through its buffers.
proc clock_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set out [[$iterm getInst] findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend nets {*}[clock_tree_nets [$out getNet]]
      }
    }
  }
  return $nets
}

# Repair after the tree still moves control cells and adds drivers of
# enables, by up to 17 um on the top. A last top-up after the last full
# repair reads the near rule again with spare_tree_drift_um in hand, for
# what repair on the routed wires still moves, and lists its islands in a
# list of its own. Flops barely move after the tree, as in the tree's
# top-up.
proc top_up_after_repair {block build_dir halo leaf_nets} {
  set standing [lmap name {spares spares_place spares_tree} { file join $build_dir reports $name.tsv }]
  top_up_islands $block $standing $build_dir/reports/spares_route.tsv {} $halo \
    [lmap inst [spare_control_insts $block $::spare_control_patterns] { inst_centre $inst }] {} \
    $::spare_tree_drift_um $leaf_nets
}

# Gates and ties become dont_touch once the tree is built, so that no repair
# uses, resizes or removes them. The flops and clock gates stay free, since
# a dont_touch sink stops the tree builder.
proc protect_spare_logic {block files} {
  set count 0
  foreach name [read_spare_list $files] {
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
