source flow/top/settings.tcl
source flow/common/spares.tcl

open_top_stage $build_dir/3_1_global_place.odb
run_hook spares
set block [ord::get_db_block]

# LEGAL PLACES

# Global placement leaves some registers on halos and in channels without
# rows, so the sites are found on the legalized logic, and the islands go
# into its gaps.
detailed_placement -max_displacement $legalize_displacement

# ISLANDS

# The tiles, the SRAMs and their halos hold no rows for islands. Spare flops
# and clock gates hang on clk, the clock of all but the APB slave's
# registers.
set spare_keep_out [spare_keep_out_boxes $block $macro_halo]
set clock_net [clock_port_net $block clk]
read_row_gaps $block $macro_halo
set islands [add_islands $block {} [spare_sites $block {}] $clock_net]

# APB ISLAND

# A fix in the APB slave needs flops and a clock gate of pclk, so one
# island on pclk goes to the middle of its registers.
proc clock_domain_flops {block port} {
  set flops {}
  set nets [list [clock_port_net $block $port]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend nets $gated
        }
      } elseif {[$inst findITerm SI] ne "NULL"} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

set apb_flops [clock_domain_flops $block pclk]
if {![llength $apb_flops]} {
  error "spares: no flops on pclk"
}
set x 0.0
set y 0.0
foreach inst $apb_flops {
  lassign [inst_centre $inst] cx cy
  set x [expr {$x + $cx / [llength $apb_flops]}]
  set y [expr {$y + $cy / [llength $apb_flops]}]
}
set apb_site [nearest_free_site $x $y $spare_site_margin]
set islands [add_islands $block $islands [list $apb_site] [clock_port_net $block pclk]]
puts [format "spares: island %s on pclk at %.2f %.2f, among %d pclk flops" \
  [lindex $islands end-1] {*}$apb_site [llength $apb_flops]]

write_spare_list $build_dir/reports/spares.tsv $islands
puts "spares: [expr {[llength $islands] / 2}] islands, [expr {[llength $islands] / 2 * [llength $spare_cells] / 3}] cells"

save_stage 3_1_spares
