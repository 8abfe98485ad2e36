// Spine channel of eight tiles: broadcast registers, history bus and minimum.
module cpr_spine
  import cpr_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_in,         // core reset, two strip stages late
  input  logic                        scan_en,

  // broadcast from the strip
  input  logic                        symbol_valid,
  input  logic                        symbol_start,
  input  logic [31:0]                 symbol_data,
  input  logic [7:0]                  tile_enable_in,
  input  logic [7:0]                  restart_in,

  // tile settings from the registers
  input  logic                        settings_load,
  input  logic [7:0][7:0]             phase_cos_in,
  input  logic [7:0][7:0]             phase_sin_in,
  input  logic [LANES*8-1:0]          rot_cos_in,
  input  logic [LANES*8-1:0]          rot_sin_in,
  input  logic                        qam16_in,
  input  logic [7:0]                  level_in,
  input  logic [3:0]                  window_in,
  input  logic [LANES-1:0]            lane_enable_in,

  // metric history
  input  logic                        write_select_valid,
  input  logic [2:0]                  write_select_tile,
  output logic [LANES*16-1:0]         write_metric,
  output logic [7:0]                  reported,
  input  logic                        read_select_valid,
  input  logic [2:0]                  read_select_tile,
  input  logic [LANES*16-1:0]         read_metric,

  // spine minimum
  output logic                        minimum_valid,
  output logic [19:0]                 minimum_sum,
  output logic [1:0]                  minimum_lane,
  output logic [2:0]                  minimum_tile,

  // tile ports
  output logic                        tile_rst,
  output logic                        tile_sym_valid,
  output logic                        tile_sym_start,
  output logic [31:0]                 tile_sym_data,
  output logic [7:0]                  tile_en,
  output logic [7:0]                  tile_restart,
  output logic                        tile_qam16,
  output logic [7:0]                  tile_level,
  output logic [3:0]                  tile_window,
  output logic [LANES-1:0]            tile_lane_en,
  output logic [7:0][7:0]             tile_phase_cos,
  output logic [7:0][7:0]             tile_phase_sin,
  output logic [LANES*8-1:0]          tile_rot_cos,
  output logic [LANES*8-1:0]          tile_rot_sin,
  output logic [7:0]                  tile_hist_load,
  output logic [LANES*16-1:0]         tile_hist_metric,
  input  logic [7:0]                  tile_blk_valid,
  input  logic [7:0][LANES*16-1:0]    tile_blk_metric,
  input  logic [7:0]                  tile_res_valid,
  input  logic [7:0][1:0]             tile_res_lane,
  input  logic [7:0][19:0]            tile_res_sum
);

  logic rst;

  assign rst = reset_in;

  // RESET TO THE TILES

  always_ff @(posedge clk) begin
    tile_rst <= reset_in;
  end

  // REGISTERED ENABLES

  // These registers drive gates of this spine and the tile ports, so they
  // run on the free clock.
  logic       settings_load_spine;
  logic       write_select_spine;
  logic [2:0] write_tile_spine;
  logic       read_select_spine;
  logic [2:0] read_tile_spine;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_en <= '0;
      tile_restart <= '0;
      settings_load_spine <= 1'b0;
      write_select_spine <= 1'b0;
      read_select_spine <= 1'b0;
    end else begin
      tile_en <= tile_enable_in;
      tile_restart <= restart_in;
      settings_load_spine <= settings_load;
      write_select_spine <= write_select_valid;
      read_select_spine <= read_select_valid;
    end
    write_tile_spine <= write_select_tile;
    read_tile_spine <= read_select_tile;
  end

  // SYMBOL REGISTER

  logic symbol_clock;

  cpr_clock_gate u_symbol_gate (
    .clk     (clk),
    .enable  (|tile_en),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (symbol_clock)
  );

  always_ff @(posedge symbol_clock) begin
    if (rst) begin
      tile_sym_valid <= 1'b0;
      tile_sym_start <= 1'b0;
    end else begin
      tile_sym_valid <= symbol_valid;
      tile_sym_start <= symbol_start;
    end
    tile_sym_data <= symbol_data;
  end

  // TILE SETTINGS

  logic settings_clock;

  cpr_clock_gate u_settings_gate (
    .clk     (clk),
    .enable  (settings_load_spine),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    if (rst) begin
      tile_qam16 <= 1'b0;
      tile_level <= '0;
      tile_window <= '0;
      tile_lane_en <= '0;
      tile_phase_cos <= '0;
      tile_phase_sin <= '0;
      tile_rot_cos <= '0;
      tile_rot_sin <= '0;
    end else begin
      tile_qam16 <= qam16_in;
      tile_level <= level_in;
      tile_window <= window_in;
      tile_lane_en <= lane_enable_in;
      tile_phase_cos <= phase_cos_in;
      tile_phase_sin <= phase_sin_in;
      tile_rot_cos <= rot_cos_in;
      tile_rot_sin <= rot_sin_in;
    end
  end

  // BLOCK METRIC REPORTS

  logic report_clock;

  cpr_clock_gate u_report_gate (
    .clk     (clk),
    .enable  ((|tile_blk_valid) | (|reported)),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (report_clock)
  );

  always_ff @(posedge report_clock) begin
    if (rst) begin
      reported <= '0;
    end else begin
      reported <= tile_blk_valid;
    end
  end

  // HISTORY WRITE MUX

  logic write_clock;

  cpr_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_select_spine),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_metric <= tile_blk_metric[write_tile_spine];
  end

  // HISTORY READ BUS

  logic metric_clock;
  logic load_clock;

  cpr_clock_gate u_metric_gate (
    .clk     (clk),
    .enable  (read_select_spine),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (metric_clock)
  );

  always_ff @(posedge metric_clock) begin
    tile_hist_metric <= read_metric;
  end

  cpr_clock_gate u_load_gate (
    .clk     (clk),
    .enable  (read_select_spine | (|tile_hist_load)),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (load_clock)
  );

  always_ff @(posedge load_clock) begin
    if (rst) begin
      tile_hist_load <= '0;
    end else if (read_select_spine) begin
      tile_hist_load <= 8'(1) << read_tile_spine;
    end else begin
      tile_hist_load <= '0;
    end
  end

  // TILE RESULTS

  // The results are registered beside the tiles, so that the channel wire
  // and the pair compare take a cycle each.
  logic             result_clock;
  logic [7:0]       result_valid;
  logic [7:0][1:0]  result_lane;
  logic [7:0][19:0] result_sum;

  cpr_clock_gate u_result_gate (
    .clk     (clk),
    .enable  ((|tile_res_valid) | (|result_valid)),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (rst) begin
      result_valid <= '0;
    end else begin
      result_valid <= tile_res_valid;
    end
    result_lane <= tile_res_lane;
    result_sum <= tile_res_sum;
  end

  // MINIMUM, FIRST STAGE

  // Neighbours 2i and 2i+1 share a column, and the lower index wins a tie.
  logic [3:0]       take_upper;
  logic             pair_clock;
  logic [3:0]       pair_valid;
  logic [3:0]       pair_upper;
  logic [3:0][19:0] pair_sum;
  logic [3:0][1:0]  pair_lane;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      take_upper[pair] = result_valid[2*pair+1] & (~result_valid[2*pair] | (result_sum[2*pair+1] < result_sum[2*pair]));
    end
  end

  cpr_clock_gate u_pair_gate (
    .clk     (clk),
    .enable  ((|result_valid) | (|pair_valid)),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (rst) begin
        pair_valid[pair] <= 1'b0;
      end else begin
        pair_valid[pair] <= result_valid[2*pair] | result_valid[2*pair+1];
      end
      pair_upper[pair] <= take_upper[pair];
      pair_sum[pair] <= take_upper[pair] ? result_sum[2*pair+1] : result_sum[2*pair];
      pair_lane[pair] <= take_upper[pair] ? result_lane[2*pair+1] : result_lane[2*pair];
    end
  end

  // MINIMUM, SECOND STAGE

  logic        low_upper;
  logic        high_upper;
  logic        low_valid;
  logic        high_valid;
  logic [19:0] low_sum;
  logic [19:0] high_sum;
  logic        take_high;
  logic        minimum_clock;

  assign low_upper = pair_valid[1] & (~pair_valid[0] | (pair_sum[1] < pair_sum[0]));
  assign high_upper = pair_valid[3] & (~pair_valid[2] | (pair_sum[3] < pair_sum[2]));
  assign low_valid = pair_valid[0] | pair_valid[1];
  assign high_valid = pair_valid[2] | pair_valid[3];
  assign low_sum = low_upper ? pair_sum[1] : pair_sum[0];
  assign high_sum = high_upper ? pair_sum[3] : pair_sum[2];
  assign take_high = high_valid & (~low_valid | (high_sum < low_sum));

  cpr_clock_gate u_minimum_gate (
    .clk     (clk),
    .enable  ((|pair_valid) | minimum_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (minimum_clock)
  );

  always_ff @(posedge minimum_clock) begin
    if (rst) begin
      minimum_valid <= 1'b0;
    end else begin
      minimum_valid <= low_valid | high_valid;
    end
    if (take_high) begin
      minimum_sum <= high_sum;
      minimum_lane <= high_upper ? pair_lane[3] : pair_lane[2];
      minimum_tile <= {1'b1, high_upper, high_upper ? pair_upper[3] : pair_upper[2]};
    end else begin
      minimum_sum <= low_sum;
      minimum_lane <= low_upper ? pair_lane[1] : pair_lane[0];
      minimum_tile <= {1'b0, low_upper, low_upper ? pair_upper[1] : pair_upper[0]};
    end
  end

endmodule
