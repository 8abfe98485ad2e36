# Replaces every plain flop by its scan twin of the same size and flavour.
# The scan enable goes to the scan_enable port; the scan inputs stay open
# until the chains are stitched after placement.

set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set missing {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(.+?)(_ASAP7_75t_\w+)$} $master_name -> cell flavour]} continue
  if {![dict exists $scan_twins $cell]} continue
  set twin_name [dict get $scan_twins $cell]$flavour
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    lappend missing $twin_name
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}

if {[llength $missing]} {
  error "scan swap: no master for [lsort -unique $missing]"
}
puts "scan swap: $swapped flops replaced by scan flops"
global_connect
