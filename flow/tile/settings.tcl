source flow/common/kit.tcl

set design cpr_tile
set build_dir build/cpr_tile
set netlist $build_dir/synth/cpr_tile.v
set sdc_file constraints/cpr_tile_func.sdc

# FLOORPLAN

set utilization 0.58

# The drop-in outline of 2.x: 211 rows. The floorplan check holds the
# synthesized tile to the utilization above within one point.
set outline_rows 211
set core_margin 1.08                    ;# 4 rows, 20 sites: the die stays square and on grid
set pin_layer M4
set pin_length 0.24
set pin_min_tracks 2

# West edge, south to north. The clock pin sits at mid-edge.
set pin_order {
  sym_valid sym_start sym_data
  rst scan_en scan_in scan_out tile_en lane_en restart qam16 level window
  phase_cos phase_sin rot_cos rot_sin
  clk
  hist_load hist_metric
  blk_valid blk_metric res_valid res_lane res_sum
}
set clock_port clk

set tap_distance 25

# SCAN

set scan_enable_port scan_en

# SPARE CELLS

# Every clock gate, enable driver and control register lies within 12 um of
# an island, and every other flop within 25 um.
set spare_near_um 12
set spare_far_um 25
set spare_drift_um 3                    ;# siting allowance for legalization
set spare_site_margin 1.62              ;# an island's half height, off the core edge
set spare_control_patterns {
  u_ctrl.stage_* u_ctrl.position* u_ctrl.fill* u_ctrl.window_setting* u_ctrl.restart_*
  u_ctrl.lane_enable* u_ctrl.tile_enable* u_ctrl.reset* u_ctrl.res_valid* u_ctrl.input_*
  u_ctrl.in_block* u_ctrl.history_loaded* u_ctrl.blk_valid* u_ctrl.slice_level*
  u_ctrl.modulation_* u_lane_select.res_lane*
}

# POWER RECOVERY

# Setup slack that a cell must keep, on the global routes, to take a higher
# threshold or a smaller drive. At 10 ps the routed tile lost 6 ps of
# setup against 20 ps.
set recovery_margin 20

# The tile's timing model is these paths' arcs, and the top's worst paths
# run through them, so they keep the repair's cells as the top's do.
set recovery_keep_port_paths 1

# POWER GRID

set supply_layer M5
set stripe_width 0.12
set stripe_spacing 0.072
set stripe_pitch 5.4
set stripe_offset 0.3

# ROUTING

# M1 carries the cell pins and rails. Global routing starts on M2, as the
# platform does, and nothing of the tile goes above M5.
set signal_layers M2-M5
set clock_layers M4-M5

# PLACEMENT

set place_density 0.70
