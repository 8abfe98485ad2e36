// Port registers, block framing, stage valids and window fill of a tile.
module cpr_tile_ctrl (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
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
  output logic                          reset,
  output logic                          root_clock,
  output logic [cpr_pkg::LANES-1:0]     lane_enable,
  output logic                          restart_window,
  output logic                          history_loaded,
  output logic [cpr_pkg::LANES*16-1:0]  old_metric,
  output logic [31:0]                   symbol,
  output logic                          symbol_scored,
  output logic                          modulation_qam16,
  output logic [7:0]                    slice_level,
  output logic [7:0]                    tile_cos,
  output logic [7:0]                    tile_sin,
  output logic [cpr_pkg::LANES*8-1:0]   lane_cos,
  output logic [cpr_pkg::LANES*8-1:0]   lane_sin,
  output logic [8:2]                    stage_valid,
  output logic                          metric_first,
  output logic                          metric_last,
  output logic                          fill_below,
  output logic                          blk_valid,
  output logic                          res_valid,
  output logic                          result_load
);

  // FREE-RUNNING PORT REGISTERS

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_enable <= '0;
    end else begin
      lane_enable <= lane_en;
    end
  end

  logic tile_enable;
  logic restart_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_enable <= 1'b0;
      restart_request <= 1'b0;
      history_loaded <= 1'b0;
    end else begin
      tile_enable <= tile_en;
      restart_request <= restart;
      history_loaded <= hist_load;
    end
  end

  // The old metrics load on the free-running clock with a hold mux, because
  // hist_load arrives in the same cycle as its data and may find the tile idle.
  always_ff @(posedge clk) begin
    if (hist_load) begin
      old_metric <= hist_metric;
    end
  end

  // ROOT CLOCK GATE

  logic       input_valid;
  logic       input_start;
  logic       in_block;
  logic [8:2] stage_first;
  logic [9:2] stage_last;
  logic       pipeline_busy;
  logic       root_enable;

  assign pipeline_busy = input_valid | in_block | (|stage_valid) | (|stage_last) | blk_valid | res_valid;
  logic [3:0] restart_count;

  assign root_enable = tile_enable | restart_request | (|restart_count) | history_loaded | pipeline_busy;

  cpr_clock_gate u_root_gate (
    .clk     (clk),
    .enable  (root_enable),
    .rst     (reset),
    .scan_en (scan_en),
    .gclk    (root_clock)
  );

  // INPUT REGISTER

  logic input_clock;

  cpr_clock_gate u_input_gate (
    .clk     (root_clock),
    .enable  (tile_enable),
    .rst     (reset),
    .scan_en (scan_en),
    .gclk    (input_clock)
  );

  always_ff @(posedge input_clock) begin
    symbol <= sym_data;
  end

  always_ff @(posedge root_clock) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
    end else begin
      input_valid <= sym_valid & tile_enable;
      input_start <= sym_valid & sym_start & tile_enable;
    end
  end

  // COEFFICIENTS AND SLICER SETTINGS

  // These ports are static while a block is in flight, so the registers
  // refresh only while the pipeline is empty. They feed the multipliers, so
  // they load only while the tile is enabled, or a history load that wakes
  // a disabled tile would change its operands.
  logic       settings_clock;
  logic [3:0] window_setting;

  cpr_clock_gate u_settings_gate (
    .clk     (root_clock),
    .enable  (tile_enable & ~pipeline_busy),
    .rst     (reset),
    .scan_en (scan_en),
    .gclk    (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    modulation_qam16 <= qam16;
    slice_level <= level;
    window_setting <= window;
    tile_cos <= phase_cos;
    tile_sin <= phase_sin;
    lane_cos <= rot_cos;
    lane_sin <= rot_sin;
  end

  // BLOCK FRAMING

  localparam logic [5:0] FINAL_POSITION = 6'(cpr_pkg::BLOCK_LEN - 1);

  logic [5:0] position;
  logic       symbol_first;
  logic       symbol_last;

  assign symbol_scored = input_valid & (input_start | in_block);
  assign symbol_first = input_start;
  assign symbol_last = input_valid & ~input_start & in_block & (position == FINAL_POSITION);

  always_ff @(posedge root_clock) begin
    if (reset) begin
      in_block <= 1'b0;
      position <= '0;
    end else if (input_start) begin
      in_block <= 1'b1;
      position <= 6'd1;
    end else if (input_valid & in_block) begin
      in_block <= (position != FINAL_POSITION);
      position <= position + 6'd1;
    end else if (~input_valid) begin
      in_block <= 1'b0;
    end
  end

  // RESTART DELAY

  // A restart can come while the last block of an earlier stint is still
  // draining. The windows are cleared 12 cycles later, after that block has
  // updated its window and before any later block can.
  localparam logic [3:0] RESTART_DELAY = 4'd12;

  always_ff @(posedge root_clock) begin
    if (reset) begin
      restart_count <= '0;
    end else if (restart_request) begin
      restart_count <= RESTART_DELAY;
    end else if (restart_count != 4'd0) begin
      restart_count <= restart_count - 4'd1;
    end
  end

  assign restart_window = (restart_count == 4'd1);

  // STAGE VALIDS

  always_ff @(posedge root_clock) begin
    if (reset) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[7:2], symbol_scored};
      stage_first <= {stage_first[7:2], symbol_first};
      stage_last <= {stage_last[8:2], symbol_last};
    end
  end

  assign metric_first = stage_first[8];
  assign metric_last = stage_last[9];

  // WINDOW FILL

  logic [4:0] window_length;
  logic [4:0] fill;

  assign window_length = {1'b0, window_setting} + 5'd1;
  assign fill_below = (fill < window_length);

  always_ff @(posedge root_clock) begin
    if (reset | restart_window) begin
      fill <= '0;
    end else if (metric_last & fill_below) begin
      fill <= fill + 5'd1;
    end
  end

  // RESULT VALIDS

  assign result_load = blk_valid & (fill == window_length) & (|lane_enable);

  always_ff @(posedge root_clock) begin
    if (reset) begin
      blk_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      blk_valid <= metric_last;
      res_valid <= result_load;
    end
  end

endmodule
