// Mwanza-CPR joint polarization and carrier-phase tracker.
module cpr_top
  import cpr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [11:0] out_phase,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET SYNCHRONIZERS

  logic core_reset;
  logic apb_reset;
  logic core_reset_pclk;   // rst_n in the APB domain
  logic apb_reset_clk;     // presetn in the core domain

  cpr_sync u_core_reset_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (core_reset)
  );

  cpr_sync u_apb_reset_sync (
    .clk (pclk),
    .d   (~presetn),
    .q   (apb_reset)
  );

  cpr_sync u_core_reset_pclk_sync (
    .clk (pclk),
    .d   (~rst_n),
    .q   (core_reset_pclk)
  );

  cpr_sync u_apb_reset_clk_sync (
    .clk (clk),
    .d   (~presetn),
    .q   (apb_reset_clk)
  );

  // APB

  logic        request_toggle;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge_toggle;
  logic [31:0] response_rdata;
  logic        response_error;

  cpr_apb_slave u_apb_slave (
    .pclk               (pclk),
    .rst                (apb_reset),
    .core_reset         (core_reset_pclk),
    .scan_en            (scan_en),
    .apb_sel            (apb_sel),
    .apb_enable         (apb_enable),
    .apb_write          (apb_write),
    .apb_addr           (apb_addr),
    .apb_wdata          (apb_wdata),
    .apb_rdata          (apb_rdata),
    .apb_ready          (apb_ready),
    .apb_slverr         (apb_slverr),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_rdata     (response_rdata),
    .response_error     (response_error)
  );

  // REGISTERS

  logic                  scoring_busy;
  logic                  block_whole;
  logic                  block_broken;
  logic                  decision_valid;
  logic [3:0]            decision_tile;
  logic [1:0]            decision_lane;
  logic [19:0]           decision_sum;
  logic [11:0]           estimate;
  logic                  run;
  logic                  track;
  logic                  estimate_hold;
  logic                  qam16;
  logic [7:0]            level;
  logic [3:0]            window;
  logic [2:0]            filter_shift;
  logic [15:0]           tile_enable;
  logic [LANES-1:0]      lane_enable;
  logic [15:0][11:0]     grid_phi;
  logic [15:0][7:0]      grid_cos;
  logic [15:0][7:0]      grid_sin;
  logic [LANES-1:0][7:0] rot_cos;
  logic [LANES-1:0][7:0] rot_sin;
  logic                  settings_load;
  logic                  estimate_write;
  logic [11:0]           estimate_value;
  logic                  phase_jump;

  cpr_regs u_regs (
    .clk                (clk),
    .rst                (core_reset),
    .apb_reset          (apb_reset_clk),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .scoring_busy       (scoring_busy),
    .block_whole        (block_whole),
    .block_broken       (block_broken),
    .decision_valid     (decision_valid),
    .decision_tile      (decision_tile),
    .decision_lane      (decision_lane),
    .decision_sum       (decision_sum),
    .estimate           (estimate),
    .phase_jump         (phase_jump),
    .run                (run),
    .track              (track),
    .estimate_hold      (estimate_hold),
    .qam16              (qam16),
    .level              (level),
    .window             (window),
    .filter_shift       (filter_shift),
    .tile_enable        (tile_enable),
    .lane_enable        (lane_enable),
    .grid_phi           (grid_phi),
    .grid_cos           (grid_cos),
    .grid_sin           (grid_sin),
    .rot_cos            (rot_cos),
    .rot_sin            (rot_sin),
    .settings_load      (settings_load),
    .estimate_write     (estimate_write),
    .estimate_value     (estimate_value)
  );

  // INGRESS

  logic        symbol_valid;
  logic        symbol_start;
  logic [31:0] symbol_data;
  logic        block_member;

  cpr_ingress u_ingress (
    .clk          (clk),
    .rst          (core_reset),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_start     (in_start),
    .in_data      (in_data),
    .symbol_valid (symbol_valid),
    .symbol_start (symbol_start),
    .symbol_data  (symbol_data),
    .block_member (block_member),
    .block_whole  (block_whole),
    .block_broken (block_broken)
  );

  // BROADCAST

  logic        broadcast_reset;
  logic        broadcast_valid;
  logic        broadcast_start;
  logic [31:0] broadcast_data;
  logic [15:0] broadcast_tile_enable;
  logic [15:0] broadcast_restart;
  logic        scored_whole;
  logic        held_open;
  logic [3:0]  track_center;

  cpr_broadcast u_broadcast (
    .clk                   (clk),
    .rst                   (core_reset),
    .scan_en               (scan_en),
    .symbol_valid          (symbol_valid),
    .symbol_start          (symbol_start),
    .symbol_data           (symbol_data),
    .block_member          (block_member),
    .block_whole           (block_whole),
    .block_broken          (block_broken),
    .run                   (run),
    .track                 (track),
    .estimate_hold         (estimate_hold),
    .tile_enable           (tile_enable),
    .track_center          (track_center),
    .broadcast_reset       (broadcast_reset),
    .broadcast_valid       (broadcast_valid),
    .broadcast_start       (broadcast_start),
    .broadcast_data        (broadcast_data),
    .broadcast_tile_enable (broadcast_tile_enable),
    .broadcast_restart     (broadcast_restart),
    .scored_whole          (scored_whole),
    .held_open             (held_open),
    .scoring_busy          (scoring_busy)
  );

  // METRIC HISTORY

  logic [1:0]                write_select_valid;
  logic [2:0]                write_select_tile;
  logic [1:0][LANES*16-1:0]  write_metric;
  logic [1:0][7:0]           reported;
  logic [1:0]                read_select_valid;
  logic [2:0]                read_select_tile;
  logic [LANES*16-1:0]       read_metric;

  cpr_metric_history u_metric_history (
    .clk                (clk),
    .rst                (core_reset),
    .scan_en            (scan_en),
    .block_whole        (block_whole),
    .scored_whole       (scored_whole),
    .window             (window),
    .write_select_valid (write_select_valid),
    .write_select_tile  (write_select_tile),
    .write_metric       (write_metric),
    .reported           (reported),
    .read_select_valid  (read_select_valid),
    .read_select_tile   (read_select_tile),
    .read_metric        (read_metric)
  );

  // SPINES

  logic [1:0]                spine_rst;
  logic [1:0]                spine_sym_valid;
  logic [1:0]                spine_sym_start;
  logic [1:0][31:0]          spine_sym_data;
  logic [1:0]                spine_qam16;
  logic [1:0][7:0]           spine_level;
  logic [1:0][3:0]           spine_window;
  logic [1:0][LANES-1:0]     spine_lane_en;
  logic [1:0][LANES*8-1:0]   spine_rot_cos;
  logic [1:0][LANES*8-1:0]   spine_rot_sin;
  logic [1:0][LANES*16-1:0]  spine_hist_metric;
  logic [1:0]                minimum_valid;
  logic [1:0][19:0]          minimum_sum;
  logic [1:0][1:0]           minimum_lane;
  logic [1:0][2:0]           minimum_tile;

  logic [15:0]               tile_en;
  logic [15:0]               tile_restart;
  logic [15:0][7:0]          tile_phase_cos;
  logic [15:0][7:0]          tile_phase_sin;
  logic [15:0]               tile_hist_load;
  logic [15:0]               tile_blk_valid;
  logic [15:0][LANES*16-1:0] tile_blk_metric;
  logic [15:0]               tile_res_valid;
  logic [15:0][1:0]          tile_res_lane;
  logic [15:0][19:0]         tile_res_sum;

  cpr_spine u_spine_0 (
    .clk                (clk),
    .reset_in           (broadcast_reset),
    .scan_en            (scan_en),
    .symbol_valid       (broadcast_valid),
    .symbol_start       (broadcast_start),
    .symbol_data        (broadcast_data),
    .tile_enable_in     (broadcast_tile_enable[7:0]),
    .restart_in         (broadcast_restart[7:0]),
    .settings_load      (settings_load),
    .phase_cos_in       (grid_cos[7:0]),
    .phase_sin_in       (grid_sin[7:0]),
    .rot_cos_in         (rot_cos),
    .rot_sin_in         (rot_sin),
    .qam16_in           (qam16),
    .level_in           (level),
    .window_in          (window),
    .lane_enable_in     (lane_enable),
    .write_select_valid (write_select_valid[0]),
    .write_select_tile  (write_select_tile),
    .write_metric       (write_metric[0]),
    .reported           (reported[0]),
    .read_select_valid  (read_select_valid[0]),
    .read_select_tile   (read_select_tile),
    .read_metric        (read_metric),
    .minimum_valid      (minimum_valid[0]),
    .minimum_sum        (minimum_sum[0]),
    .minimum_lane       (minimum_lane[0]),
    .minimum_tile       (minimum_tile[0]),
    .tile_rst           (spine_rst[0]),
    .tile_sym_valid     (spine_sym_valid[0]),
    .tile_sym_start     (spine_sym_start[0]),
    .tile_sym_data      (spine_sym_data[0]),
    .tile_en            (tile_en[7:0]),
    .tile_restart       (tile_restart[7:0]),
    .tile_qam16         (spine_qam16[0]),
    .tile_level         (spine_level[0]),
    .tile_window        (spine_window[0]),
    .tile_lane_en       (spine_lane_en[0]),
    .tile_phase_cos     (tile_phase_cos[7:0]),
    .tile_phase_sin     (tile_phase_sin[7:0]),
    .tile_rot_cos       (spine_rot_cos[0]),
    .tile_rot_sin       (spine_rot_sin[0]),
    .tile_hist_load     (tile_hist_load[7:0]),
    .tile_hist_metric   (spine_hist_metric[0]),
    .tile_blk_valid     (tile_blk_valid[7:0]),
    .tile_blk_metric    (tile_blk_metric[7:0]),
    .tile_res_valid     (tile_res_valid[7:0]),
    .tile_res_lane      (tile_res_lane[7:0]),
    .tile_res_sum       (tile_res_sum[7:0])
  );

  cpr_spine u_spine_1 (
    .clk                (clk),
    .reset_in           (broadcast_reset),
    .scan_en            (scan_en),
    .symbol_valid       (broadcast_valid),
    .symbol_start       (broadcast_start),
    .symbol_data        (broadcast_data),
    .tile_enable_in     (broadcast_tile_enable[15:8]),
    .restart_in         (broadcast_restart[15:8]),
    .settings_load      (settings_load),
    .phase_cos_in       (grid_cos[15:8]),
    .phase_sin_in       (grid_sin[15:8]),
    .rot_cos_in         (rot_cos),
    .rot_sin_in         (rot_sin),
    .qam16_in           (qam16),
    .level_in           (level),
    .window_in          (window),
    .lane_enable_in     (lane_enable),
    .write_select_valid (write_select_valid[1]),
    .write_select_tile  (write_select_tile),
    .write_metric       (write_metric[1]),
    .reported           (reported[1]),
    .read_select_valid  (read_select_valid[1]),
    .read_select_tile   (read_select_tile),
    .read_metric        (read_metric),
    .minimum_valid      (minimum_valid[1]),
    .minimum_sum        (minimum_sum[1]),
    .minimum_lane       (minimum_lane[1]),
    .minimum_tile       (minimum_tile[1]),
    .tile_rst           (spine_rst[1]),
    .tile_sym_valid     (spine_sym_valid[1]),
    .tile_sym_start     (spine_sym_start[1]),
    .tile_sym_data      (spine_sym_data[1]),
    .tile_en            (tile_en[15:8]),
    .tile_restart       (tile_restart[15:8]),
    .tile_qam16         (spine_qam16[1]),
    .tile_level         (spine_level[1]),
    .tile_window        (spine_window[1]),
    .tile_lane_en       (spine_lane_en[1]),
    .tile_phase_cos     (tile_phase_cos[15:8]),
    .tile_phase_sin     (tile_phase_sin[15:8]),
    .tile_rot_cos       (spine_rot_cos[1]),
    .tile_rot_sin       (spine_rot_sin[1]),
    .tile_hist_load     (tile_hist_load[15:8]),
    .tile_hist_metric   (spine_hist_metric[1]),
    .tile_blk_valid     (tile_blk_valid[15:8]),
    .tile_blk_metric    (tile_blk_metric[15:8]),
    .tile_res_valid     (tile_res_valid[15:8]),
    .tile_res_lane      (tile_res_lane[15:8]),
    .tile_res_sum       (tile_res_sum[15:8])
  );

  // TILE SCAN CHAINS

  // Column k carries chains 2k and 2k + 1 through its four tiles, north to
  // south. The tiles' links are wired here so that the layout adds only the
  // top's own flops, after the last tile of each chain.
  logic [15:0][1:0] tile_scan_in;
  logic [15:0][1:0] tile_scan_out;

  for (genvar t = 0; t < 16; t++) begin : g_tile_scan
    if (t % 4 == 3) begin : g_first
      assign tile_scan_in[t] = scan_in[2 * (t / 4) + 1 : 2 * (t / 4)];
    end else begin : g_next
      assign tile_scan_in[t] = tile_scan_out[t + 1];
    end
  end

  // TILES

  for (genvar t = 0; t < 16; t++) begin : g_tile
    localparam int SPINE = t / 8;

    cpr_tile u_tile (
      .clk         (clk),
      .rst         (spine_rst[SPINE]),
      .scan_en     (scan_en),
      .scan_in     (tile_scan_in[t]),
      .scan_out    (tile_scan_out[t]),
      .sym_valid   (spine_sym_valid[SPINE]),
      .sym_start   (spine_sym_start[SPINE]),
      .sym_data    (spine_sym_data[SPINE]),
      .tile_en     (tile_en[t]),
      .lane_en     (spine_lane_en[SPINE]),
      .restart     (tile_restart[t]),
      .qam16       (spine_qam16[SPINE]),
      .level       (spine_level[SPINE]),
      .window      (spine_window[SPINE]),
      .phase_cos   (tile_phase_cos[t]),
      .phase_sin   (tile_phase_sin[t]),
      .rot_cos     (spine_rot_cos[SPINE]),
      .rot_sin     (spine_rot_sin[SPINE]),
      .hist_load   (tile_hist_load[t]),
      .hist_metric (spine_hist_metric[SPINE]),
      .blk_valid   (tile_blk_valid[t]),
      .blk_metric  (tile_blk_metric[t]),
      .res_valid   (tile_res_valid[t]),
      .res_lane    (tile_res_lane[t]),
      .res_sum     (tile_res_sum[t])
    );
  end

  // SELECTION AND LOOP FILTER

  logic        winner_valid;
  logic [3:0]  winner_tile;
  logic [1:0]  winner_lane;
  logic [19:0] winner_sum;
  logic        estimate_update;
  logic        decision_done;
  logic [1:0]  jones_lane;

  cpr_select u_select (
    .clk          (clk),
    .rst          (core_reset),
    .scan_en      (scan_en),
    .spine_valid  (minimum_valid),
    .spine_sum    (minimum_sum),
    .spine_lane   (minimum_lane),
    .spine_tile   (minimum_tile),
    .winner_valid (winner_valid),
    .winner_tile  (winner_tile),
    .winner_lane  (winner_lane),
    .winner_sum   (winner_sum)
  );

  cpr_loop_filter u_loop_filter (
    .clk             (clk),
    .rst             (core_reset),
    .scan_en         (scan_en),
    .winner_valid    (winner_valid),
    .winner_tile     (winner_tile),
    .winner_lane     (winner_lane),
    .winner_sum      (winner_sum),
    .grid_phi        (grid_phi),
    .filter_shift    (filter_shift),
    .estimate_write  (estimate_write),
    .estimate_value  (estimate_value),
    .block_whole     (block_whole),
    .block_held      (held_open),
    .estimate        (estimate),
    .track_center    (track_center),
    .decision_valid  (decision_valid),
    .decision_tile   (decision_tile),
    .decision_lane   (decision_lane),
    .decision_sum    (decision_sum),
    .estimate_update (estimate_update),
    .decision_done   (decision_done),
    .jones_lane      (jones_lane),
    .phase_jump      (phase_jump)
  );

  // SYMBOL BUFFER

  logic        delayed_valid;
  logic        delayed_start;
  logic [31:0] delayed_data;

  cpr_symbol_buffer u_symbol_buffer (
    .clk           (clk),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .symbol_valid  (symbol_valid),
    .symbol_start  (symbol_start),
    .symbol_data   (symbol_data),
    .delayed_valid (delayed_valid),
    .delayed_start (delayed_start),
    .delayed_data  (delayed_data)
  );

  // DEROTATOR AND EGRESS

  logic        result_valid;
  logic [31:0] result_data;
  logic [11:0] result_phase;

  cpr_derotator u_derotator (
    .clk             (clk),
    .rst             (core_reset),
    .scan_en         (scan_en),
    .estimate        (estimate),
    .estimate_update (estimate_update),
    .decision_done   (decision_done),
    .jones_lane      (jones_lane),
    .rot_cos         (rot_cos),
    .rot_sin         (rot_sin),
    .symbol_valid    (delayed_valid),
    .symbol_start    (delayed_start),
    .symbol_data     (delayed_data),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_phase    (result_phase)
  );

  cpr_egress u_egress (
    .clk          (clk),
    .rst          (core_reset),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_phase (result_phase),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_phase    (out_phase)
  );

endmodule
