// Scoring tile for one carrier phase and every lane rotation.
module cpr_tile (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [1:0]                    scan_in,
  output logic [1:0]                    scan_out,
  input  logic                          sym_valid,
  input  logic                          sym_start,
  input  logic [31:0]                   sym_data,
  input  logic                          tile_en,
  input  logic [cpr_pkg::LANES-1:0]     lane_en,
  input  logic                          restart,
  input  logic                          qam16,
  input  logic [7:0]                    level,
  input  logic [3:0]                    window,
  input  logic [7:0]                    phase_cos,
  input  logic [7:0]                    phase_sin,
  input  logic [cpr_pkg::LANES*8-1:0]   rot_cos,
  input  logic [cpr_pkg::LANES*8-1:0]   rot_sin,
  input  logic                          hist_load,
  input  logic [cpr_pkg::LANES*16-1:0]  hist_metric,
  output logic                          blk_valid,
  output logic [cpr_pkg::LANES*16-1:0]  blk_metric,
  output logic                          res_valid,
  output logic [1:0]                    res_lane,
  output logic [19:0]                   res_sum
);

  localparam int LANES = cpr_pkg::LANES;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // CONTROL

  logic                  reset;
  logic                  root_clock;
  logic [LANES-1:0]      lane_enable;
  logic                  restart_window;
  logic                  history_loaded;
  logic [LANES*16-1:0]   old_metric;
  logic [31:0]           symbol;
  logic                  symbol_scored;
  logic                  modulation_qam16;
  logic [7:0]            slice_level;
  logic [7:0]            tile_cos;
  logic [7:0]            tile_sin;
  logic [LANES*8-1:0]    lane_cos;
  logic [LANES*8-1:0]    lane_sin;
  logic [8:2]            stage_valid;
  logic                  metric_first;
  logic                  metric_last;
  logic                  fill_below;
  logic                  result_load;

  cpr_tile_ctrl u_ctrl (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .sym_valid        (sym_valid),
    .sym_start        (sym_start),
    .sym_data         (sym_data),
    .tile_en          (tile_en),
    .lane_en          (lane_en),
    .restart          (restart),
    .qam16            (qam16),
    .level            (level),
    .window           (window),
    .phase_cos        (phase_cos),
    .phase_sin        (phase_sin),
    .rot_cos          (rot_cos),
    .rot_sin          (rot_sin),
    .hist_load        (hist_load),
    .hist_metric      (hist_metric),
    .reset            (reset),
    .root_clock       (root_clock),
    .lane_enable      (lane_enable),
    .restart_window   (restart_window),
    .history_loaded   (history_loaded),
    .old_metric       (old_metric),
    .symbol           (symbol),
    .symbol_scored    (symbol_scored),
    .modulation_qam16 (modulation_qam16),
    .slice_level      (slice_level),
    .tile_cos         (tile_cos),
    .tile_sin         (tile_sin),
    .lane_cos         (lane_cos),
    .lane_sin         (lane_sin),
    .stage_valid      (stage_valid),
    .metric_first     (metric_first),
    .metric_last      (metric_last),
    .fill_below       (fill_below),
    .blk_valid        (blk_valid),
    .res_valid        (res_valid),
    .result_load      (result_load)
  );

  // PHASE ROTATION

  logic [31:0] rotated;

  cpr_phase_rotator u_phase_rotator (
    .clk       (root_clock),
    .reset     (reset),
    .scan_en   (scan_en),
    .enable    (symbol_scored),
    .symbol    (symbol),
    .phase_cos (tile_cos),
    .phase_sin (tile_sin),
    .rotated   (rotated)
  );

  // LANES

  logic [LANES*20-1:0] window_sums;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cpr_lane u_lane (
      .clk            (root_clock),
      .reset          (reset),
      .scan_en        (scan_en),
      .enable         (lane_enable[lane]),
      .stage_valid    (stage_valid),
      .metric_first   (metric_first),
      .metric_last    (metric_last),
      .restart_window (restart_window),
      .history_loaded (history_loaded),
      .fill_below     (fill_below),
      .rotated        (rotated),
      .rot_cos        (lane_cos[lane*8 +: 8]),
      .rot_sin        (lane_sin[lane*8 +: 8]),
      .qam16          (modulation_qam16),
      .level          (slice_level),
      .old_metric     (old_metric[lane*16 +: 16]),
      .window_sum     (window_sums[lane*20 +: 20]),
      .block_metric   (blk_metric[lane*16 +: 16])
    );
  end

  // LANE MINIMUM

  cpr_lane_select u_lane_select (
    .clk         (root_clock),
    .reset       (reset),
    .scan_en     (scan_en),
    .load        (result_load),
    .lane_enable (lane_enable),
    .window_sums (window_sums),
    .res_lane    (res_lane),
    .res_sum     (res_sum)
  );

endmodule
