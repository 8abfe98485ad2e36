source flow/common/kit.tcl
source flow/common/stage.tcl

set design cpr_top
set build_dir build/cpr_top
if {[info exists ::env(TOP_BUILD_DIR)]} {
  set build_dir $::env(TOP_BUILD_DIR)   ;# a run on stand-in tile views keeps to its own folder
}
set netlist $build_dir/synth/cpr_top.v
set sdc_file constraints/cpr_top_func.sdc

# The tile comes from its own flow's views, and make passes their paths.
set tile_lef $::env(TOP_TILE_LEF)
set tile_lib $::env(TOP_TILE_LIB)
set tile_master cpr_tile

set sram_masters {fakeram7_128x64 fakeram_256x64}
set sram_lefs [lmap name $sram_masters { file join $lef_dir $name.lef }]
set sram_libs [lmap name $sram_masters { file join $lib_dir $name.lib }]

# The kit's cells come first, since the first Liberty sets the units.
proc read_top_libraries {} {
  read_libraries SS
  foreach lib [concat $::sram_libs [list $::tile_lib]] {
    read_liberty $lib
  }
}

proc open_top_stage {db} {
  read_top_libraries
  read_db $db
  set_dont_use $::dont_use
  read_sdc $::sdc_file
  source $::rc_script
}

# FLOORPLAN

set core_margin 2.16                    ;# 8 rows, 40 sites
set spine_channel 11.88                 ;# c01 and c23, 220 sites
set back_channel 2.16                   ;# c12, between tile backs
set middle_channel 11.88                ;# h12, 44 rows
set strip_logic_width 32.4              ;# strip rows east of the SRAMs, 600 sites
set macro_halo 1.08                     ;# rows kept off every macro edge
set sram_gap 2.16                       ;# between stacked SRAMs
set input_gap 6.48                      ;# between the symbol banks, for in_*

# Tiles land on a grid common to the site (0.054), M3 (0.036) and M5
# (0.048) in x, and to the row (0.27) and M4 (0.048) in y, so every copy
# and its mirror sees the same tracks at its pins.
set tile_grid_x 0.432
set tile_grid_y 2.16

set tap_distance 25

# PINS

set pin_length 0.24
set pin_min_tracks 2
set input_pins {in_valid in_start in_data}
set output_pins {out_valid out_data out_phase}
set corner_pins {clk rst_n pclk presetn apb_sel apb_enable apb_write apb_addr apb_wdata
  apb_rdata apb_ready apb_slverr scan_en scan_in scan_out}

# POWER GRID

set rail_width 0.018
set row_height 0.27
# M5 stripes feed the rails of the strip and the channels. Over the tiles
# the tile obstructions cut them.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 1.2
set sram_m5_pitch 1.08
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 8.64
set m6_offset 2.16
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch 10.8
set m7_offset 4.32
set m8_width 1.6
set m8_spacing 1.0                      ;# wires this long need 1.0 um
set m8_pitch 21.6
set m8_offset 8.64
set m8_core_width 2.0                   ;# the core grid's M8, the widest the layer allows
set m8_offsets {8.64 15.84 23.04}       ;# three sets, a pair every 7.2 um
set m9_width 1.6
set m9_spacing 1.0
set m9_pitch 21.6
set m9_offset 8.64
set m9_array_width 2.0                  ;# two more sets over the tile array, the widest allowed
set m9_array_offsets {37.44 44.64}      ;# between the first set's pairs, from x = 39.6 um
set sram_m9_pitch 12.96                 ;# two more pairs over the SRAM column
set sram_m9_offset 2.16
set sram_m6_pitch 2.16
set sram_m6_offset 0.54
set sram_m7_pitch 2.7
set sram_m7_offset 0.54
set sram_m8_pitch 5.4
set sram_m8_offset 1.0

# ROUTING

set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT

set place_density 0.55
set legalize_displacement 60            ;# um, over half a tile
set spine_prefixes {u_spine_0 u_spine_1}

# SPARE CELLS

# Every clock gate, enable driver and control register lies within 12 um of
# an island, and every other flop within 25 um.
set spare_near_um 12
set spare_far_um 25
set spare_drift_um 3                    ;# siting allowance for legalization
set spare_tree_drift_um 4               ;# after the tree: repair still moves control cells
set spare_site_margin 1.62              ;# an island's half height, off the core and the halos
set spare_control_patterns {
  u_apb_slave.complete* u_apb_slave.crossing* u_apb_slave.error* u_apb_slave.request_toggle*
  u_apb_slave.request_write* u_apb_slave.request_address*
  u_regs.acknowledge_toggle* u_regs.broken* u_regs.decided* u_regs.request_seen*
  u_regs.response_error* u_regs.run* u_regs.settings_load* u_regs.track* u_regs.estimate_hold*
  u_regs.filter_shift* u_regs.qam16* u_regs.window* u_regs.level* u_regs.lane_enable*
  u_regs.tile_enable*
  u_broadcast.align_start* u_broadcast.align_valid* u_broadcast.broadcast_reset*
  u_broadcast.broadcast_restart* u_broadcast.broadcast_start* u_broadcast.broadcast_tile_enable*
  u_broadcast.broadcast_valid* u_broadcast.drain_count* u_broadcast.held_open*
  u_broadcast.reset_stage* u_broadcast.run_dropped* u_broadcast.scored_open* u_broadcast.block_set*
  u_ingress.block_* u_ingress.symbol_valid* u_ingress.symbol_start*
  u_symbol_buffer.bank_enable* u_symbol_buffer.bank_write* u_symbol_buffer.*_start*
  u_symbol_buffer.*_valid* u_symbol_buffer.drain_count* u_symbol_buffer.second*
  u_symbol_buffer.flag_chain*
  u_select.winner_valid* u_loop_filter.* u_derotator.stage_valid* u_egress.stage_valid*
  u_metric_history.memory_enable* u_metric_history.memory_write* u_metric_history.read_select_*
  u_metric_history.read_slot* u_metric_history.round_active* u_metric_history.step*
  u_metric_history.tile_reported* u_metric_history.write_select_* u_metric_history.write_slot*
  u_metric_history.block_number*
  u_spine_*.minimum_valid* u_spine_*.pair_valid* u_spine_*.result_valid* u_spine_*.reported*
  u_spine_*.read_select_spine* u_spine_*.read_tile_spine* u_spine_*.write_select_spine*
  u_spine_*.write_tile_spine* u_spine_*.settings_load_spine* u_spine_*.tile_en*
  u_spine_*.tile_lane_en* u_spine_*.tile_restart* u_spine_*.tile_rst* u_spine_*.tile_sym_start*
  u_spine_*.tile_sym_valid* u_spine_*.tile_hist_load* u_spine_*.tile_qam16* u_spine_*.tile_window*
  u_spine_*.tile_level*
}

# CORNERS

# The SRAMs have one typical view, read at every corner. Make passes the
# tile's view of each corner as TOP_TILE_LIB_<corner>, SS as TOP_TILE_LIB.
proc tile_liberty {corner} {
  if {[info exists ::env(TOP_TILE_LIB_$corner)]} {
    return $::env(TOP_TILE_LIB_$corner)
  }
  if {$corner eq "SS"} {
    return $::tile_lib
  }
  error "no tile view for corner $corner: set TOP_TILE_LIB_$corner"
}

proc open_top_corners {db corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [kit_liberty $corner] $::sram_libs [list [tile_liberty $corner]]] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $db
  set_dont_use $::dont_use
  read_sdc $::sdc_file
  source $::rc_script
}

# CLOCK TREE

set clock_buffer BUFx16f_ASAP7_75t_L    ;# root, trunk, H bar and spine bars
set row_buffer BUFx12f_ASAP7_75t_L      ;# the two tile pins of a row
set clock_delay_buffer BUFx4_ASAP7_75t_R ;# balances the register tree
set sram_clock_buffer BUFx6f_ASAP7_75t_L ;# drives an SRAM's 25 fF clock pin
set trunk_step 60                       ;# um between trunk buffers
set trunk_layers M6-M7
# Left free, the tree builder spent skew on timing: a cluster of spare
# flops near the root came 42 ps ahead of the other registers, and the flat
# skew at SS read 148 ps against its 100 ps.
set register_tree_args {
  -root_buf BUFx12f_ASAP7_75t_L
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  -max_skew 40
}
set shift_sdc_file constraints/cpr_top_shift.sdc
set setup_margin 10                     ;# ps, for the routed wires
set hold_margin 20                      ;# ps, for flat timing and sign-off's extraction
set hold_repair_options {}              ;# the router's own, from its hook
set routed_setup_margin 30              ;# ps, on the extracted wires, for the 28 ps floor
set routed_hold_margin 13               ;# ps, sign-off's extraction reads up to 2.3 ps less at FF

# EARLY TILE INPUTS

set tile_input_budget -20               ;# ps, the tile's minimum input delay
set tile_input_guard 10                 ;# ps, the tile view's mean reads about 5 ps late
set early_input_buffer BUFx2_ASAP7_75t_R

# HOLD TRIM

# On the extracted wires, which sign-off reads within a ps at FF.
set hold_trim_setup 150                 ;# ps, setup slack below which hold buffers are reviewed
set hold_trim_margin 15                 ;# ps, hold slack they must leave

# POWER RECOVERY

# Setup slack that a cell must keep, on the global routes, to take a higher
# threshold or a smaller drive. Every control group of the risk paths must
# keep the 56 ps of a metal-only fix, and some of them, such as the
# register file's loads, lie outside the cones that the recovery keeps
# whole: at 35 ps the counter ``whole_count`` fell from 119.4 to 46.2 ps.
set recovery_margin 70
set recovery_hold_margin $hold_margin

# The top's timing model is handed off and checked against flat timing
# within 2 ps. A recovery on the paths from and to its ports slowed the
# APB read data's late falls by 90 to 135 ps, and the model's tables then
# read up to 2.07 ps later than flat timing at SS, so those paths keep the
# repair's cells.
set recovery_keep_port_paths 1

# The paths between the spine and the tiles count against the tiles' own
# budgets, which the recovery cannot see. Downsized to INVx1 and AO332x1 at
# RVT, the path from tile 7's blk_metric[42] into the spine took 598.7 ps of
# the tile's 600 ps output budget while its setup slack stayed at +61.7 ps.
set recovery_boundary_masters {cpr_tile}

# ROUTING

set routing_adjustment 0.25
set top_routing_layer M7
set fill_cells {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}

# PICTURE

set picture_width 800                   ;# px, for the README
