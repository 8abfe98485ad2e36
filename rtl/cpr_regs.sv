// Core registers and the core side of the APB handshake.
module cpr_regs
  import cpr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  apb_reset,          // APB reset, as seen in this domain
  input  logic                  scan_en,

  // request from the APB slave
  input  logic                  request_toggle,
  input  logic [9:0]            request_address,
  input  logic                  request_write,
  input  logic [31:0]           request_wdata,
  output logic                  acknowledge_toggle,
  output logic [31:0]           response_rdata,
  output logic                  response_error,

  // status
  input  logic                  scoring_busy,
  input  logic                  block_whole,
  input  logic                  block_broken,
  input  logic                  decision_valid,
  input  logic [3:0]            decision_tile,
  input  logic [1:0]            decision_lane,
  input  logic [19:0]           decision_sum,
  input  logic [11:0]           estimate,
  input  logic                  phase_jump,         // the decision's phase error lies outside -128 to +127

  // settings
  output logic                  run,
  output logic                  track,
  output logic                  estimate_hold,
  output logic                  qam16,
  output logic [7:0]            level,
  output logic [3:0]            window,
  output logic [2:0]            filter_shift,
  output logic [15:0]           tile_enable,
  output logic [LANES-1:0]      lane_enable,
  output logic [15:0][11:0]     grid_phi,
  output logic [15:0][7:0]      grid_cos,
  output logic [15:0][7:0]      grid_sin,
  output logic [LANES-1:0][7:0] rot_cos,
  output logic [LANES-1:0][7:0] rot_sin,
  output logic                  settings_load,      // tile settings changed at the last edge
  output logic                  estimate_write,
  output logic [11:0]           estimate_value
);

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_SLICE = 10'h003;
  localparam logic [9:0] ADDRESS_WINDOW = 10'h004;
  localparam logic [9:0] ADDRESS_FILTER = 10'h005;
  localparam logic [9:0] ADDRESS_TILE_EN = 10'h006;
  localparam logic [9:0] ADDRESS_LANE_EN = 10'h007;
  localparam logic [9:0] ADDRESS_EST = 10'h008;
  localparam logic [9:0] ADDRESS_DECISION = 10'h009;
  localparam logic [9:0] ADDRESS_COUNT = 10'h00A;
  localparam logic [9:0] ADDRESS_GRID = 10'h010;      // 16 words
  localparam logic [9:0] ADDRESS_ROT = 10'h020;       // LANES words

  // REQUEST SYNCHRONIZER

  logic request_level;
  logic request_seen;
  logic hold;
  logic execute;

  cpr_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_level)
  );

  assign hold = rst | apb_reset;
  assign execute = ~hold & (request_level != request_seen);

  // DECODE

  logic       busy;
  logic       select_id;
  logic       select_ctrl;
  logic       select_status;
  logic       select_slice;
  logic       select_window;
  logic       select_filter;
  logic       select_tile_enable;
  logic       select_lane_enable;
  logic       select_estimate;
  logic       select_decision;
  logic       select_count;
  logic       select_grid;
  logic       select_rot;
  logic [3:0] grid_index;
  logic [3:0] rot_index;
  logic       mapped;
  logic       read_only;
  logic       locked;
  logic       refused;
  logic       writes;

  assign busy = run | scoring_busy;
  assign select_id = (request_address == ADDRESS_ID);
  assign select_ctrl = (request_address == ADDRESS_CTRL);
  assign select_status = (request_address == ADDRESS_STATUS);
  assign select_slice = (request_address == ADDRESS_SLICE);
  assign select_window = (request_address == ADDRESS_WINDOW);
  assign select_filter = (request_address == ADDRESS_FILTER);
  assign select_tile_enable = (request_address == ADDRESS_TILE_EN);
  assign select_lane_enable = (request_address == ADDRESS_LANE_EN);
  assign select_estimate = (request_address == ADDRESS_EST);
  assign select_decision = (request_address == ADDRESS_DECISION);
  assign select_count = (request_address == ADDRESS_COUNT);
  assign select_grid = (request_address[9:4] == ADDRESS_GRID[9:4]);
  assign select_rot = (request_address[9:4] == ADDRESS_ROT[9:4]) & (request_address[3:0] < 4'(LANES));
  assign grid_index = request_address[3:0];
  assign rot_index = request_address[3:0];

  assign mapped = select_id | select_ctrl | select_status | select_slice | select_window | select_filter
                | select_tile_enable | select_lane_enable | select_estimate | select_decision | select_count
                | select_grid | select_rot;
  assign read_only = select_id | select_decision | select_count;
  assign locked = select_slice | select_window | select_filter | select_tile_enable | select_lane_enable
                | select_estimate | select_grid | select_rot;
  assign refused = ~mapped | (request_write & (read_only | (locked & busy)));
  assign writes = execute & request_write & ~refused;

  // HANDSHAKE

  // Both toggles stay at 0 while either reset is asserted, so they agree
  // after any combination of resets.
  logic handshake_clock;

  cpr_clock_gate u_handshake_gate (
    .clk     (clk),
    .enable  (execute | apb_reset),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (handshake_clock)
  );

  always_ff @(posedge handshake_clock) begin
    if (hold) begin
      request_seen <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_seen <= request_level;
      acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

  // READ DATA

  logic [31:0] read_data;
  logic [2:0]  status_field;
  logic        jump;
  logic [31:0] decision_field;
  logic [31:0] count_field;
  logic        broken;
  logic        decided;
  logic [3:0]  decided_tile;
  logic [1:0]  decided_lane;
  logic [19:0] decided_sum;
  logic [15:0] whole_count;
  logic [15:0] broken_count;

  assign status_field = {jump, broken, busy};
  assign decision_field = {decided, 3'b000, decided_tile, 2'b00, decided_lane, decided_sum};
  assign count_field = {broken_count, whole_count};

  always_comb begin
    read_data = '0;
    if (select_id) begin
      read_data = {24'h435052, 8'(LANES)};
    end
    if (select_ctrl) begin
      read_data = {29'd0, estimate_hold, track, run};
    end
    if (select_status) begin
      read_data = 32'(status_field);
    end
    if (select_slice) begin
      read_data = {23'd0, qam16, level};
    end
    if (select_window) begin
      read_data = {28'd0, window};
    end
    if (select_filter) begin
      read_data = {29'd0, filter_shift};
    end
    if (select_tile_enable) begin
      read_data = {16'd0, tile_enable};
    end
    if (select_lane_enable) begin
      read_data = 32'(lane_enable);
    end
    if (select_estimate) begin
      read_data = {20'd0, estimate};
    end
    if (select_decision) begin
      read_data = decision_field;
    end
    if (select_count) begin
      read_data = count_field;
    end
    if (select_grid) begin
      read_data = {grid_sin[grid_index], grid_cos[grid_index], 4'd0, grid_phi[grid_index]};
    end
    if (select_rot) begin
      read_data = {16'd0, rot_sin[rot_index[1:0]], rot_cos[rot_index[1:0]]};
    end
  end

  // Held while the acknowledge crosses. They load on an execute alone, so a
  // core reset between the execute and the APB side's load leaves them as
  // they are; the APB side's own copy is reset by presetn. The gate's reset
  // input is tied off for the same reason.
  logic response_clock;

  cpr_clock_gate u_response_gate (
    .clk     (clk),
    .enable  (execute),
    .rst     (1'b0),
    .scan_en (scan_en),
    .gclk    (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_rdata <= (request_write | refused) ? 32'd0 : read_data;
    response_error <= refused;
  end

  // CONTROL

  logic control_clock;

  cpr_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (writes & select_ctrl),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (rst) begin
      run <= 1'b0;
      track <= 1'b0;
      estimate_hold <= 1'b0;
    end else begin
      run <= request_wdata[0];
      track <= request_wdata[1];
      estimate_hold <= request_wdata[2];
    end
  end

  // STATUS

  logic clear_broken;
  logic broken_clock;

  assign clear_broken = writes & select_status & request_wdata[1];

  cpr_clock_gate u_broken_gate (
    .clk     (clk),
    .enable  (block_broken | clear_broken),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (broken_clock)
  );

  always_ff @(posedge broken_clock) begin
    if (rst) begin
      broken <= 1'b0;
    end else begin
      broken <= block_broken;
    end
  end

  // Built like broken, so a set wins over a clear in the same cycle.
  logic set_jump;
  logic clear_jump;
  logic jump_clock;

  assign set_jump = decision_valid & phase_jump;
  assign clear_jump = writes & select_status & request_wdata[2];

  cpr_clock_gate u_jump_gate (
    .clk     (clk),
    .enable  (set_jump | clear_jump),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (jump_clock)
  );

  always_ff @(posedge jump_clock) begin
    if (rst) begin
      jump <= 1'b0;
    end else begin
      jump <= set_jump;
    end
  end

  // SLICER, WINDOW, FILTER AND ENABLES

  logic slice_clock;
  logic window_clock;
  logic filter_clock;
  logic tile_enable_clock;
  logic lane_enable_clock;

  cpr_clock_gate u_slice_gate (
    .clk     (clk),
    .enable  (writes & select_slice),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (slice_clock)
  );

  always_ff @(posedge slice_clock) begin
    if (rst) begin
      level <= '0;
      qam16 <= 1'b0;
    end else begin
      level <= request_wdata[7:0];
      qam16 <= request_wdata[8];
    end
  end

  cpr_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (writes & select_window),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (rst) begin
      window <= '0;
    end else begin
      window <= request_wdata[3:0];
    end
  end

  cpr_clock_gate u_filter_gate (
    .clk     (clk),
    .enable  (writes & select_filter),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (filter_clock)
  );

  always_ff @(posedge filter_clock) begin
    if (rst) begin
      filter_shift <= '0;
    end else begin
      filter_shift <= request_wdata[2:0];
    end
  end

  cpr_clock_gate u_tile_enable_gate (
    .clk     (clk),
    .enable  (writes & select_tile_enable),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (tile_enable_clock)
  );

  always_ff @(posedge tile_enable_clock) begin
    if (rst) begin
      tile_enable <= '0;
    end else begin
      tile_enable <= request_wdata[15:0];
    end
  end

  cpr_clock_gate u_lane_enable_gate (
    .clk     (clk),
    .enable  (writes & select_lane_enable),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (lane_enable_clock)
  );

  always_ff @(posedge lane_enable_clock) begin
    if (rst) begin
      lane_enable <= '0;
    end else begin
      lane_enable <= request_wdata[LANES-1:0];
    end
  end

  // GRID

  for (genvar tile = 0; tile < 16; tile++) begin : g_grid
    logic        grid_clock;
    logic [11:0] phi;
    logic [7:0]  cosine;
    logic [7:0]  sine;

    cpr_clock_gate u_grid_gate (
      .clk     (clk),
      .enable  (writes & select_grid & (grid_index == 4'(tile))),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (grid_clock)
    );

    always_ff @(posedge grid_clock) begin
      if (rst) begin
        phi <= '0;
        cosine <= '0;
        sine <= '0;
      end else begin
        phi <= request_wdata[11:0];
        cosine <= request_wdata[23:16];
        sine <= request_wdata[31:24];
      end
    end

    assign grid_phi[tile] = phi;
    assign grid_cos[tile] = cosine;
    assign grid_sin[tile] = sine;
  end

  // JONES ROTATIONS

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rot
    logic       rot_clock;
    logic [7:0] cosine;
    logic [7:0] sine;

    cpr_clock_gate u_rot_gate (
      .clk     (clk),
      .enable  (writes & select_rot & (rot_index == 4'(lane))),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (rot_clock)
    );

    always_ff @(posedge rot_clock) begin
      if (rst) begin
        cosine <= '0;
        sine <= '0;
      end else begin
        cosine <= request_wdata[7:0];
        sine <= request_wdata[15:8];
      end
    end

    assign rot_cos[lane] = cosine;
    assign rot_sin[lane] = sine;
  end

  // ESTIMATE

  assign estimate_write = writes & select_estimate;
  assign estimate_value = request_wdata[11:0];

  // TILE SETTINGS LOAD

  logic settings_written;
  logic settings_clock;

  assign settings_written = writes & (select_slice | select_window | select_lane_enable | select_grid | select_rot);

  cpr_clock_gate u_settings_gate (
    .clk     (clk),
    .enable  (settings_written | settings_load),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    if (rst) begin
      settings_load <= 1'b0;
    end else begin
      settings_load <= settings_written;
    end
  end

  // DECISION

  logic decision_clock;

  cpr_clock_gate u_decision_gate (
    .clk     (clk),
    .enable  (decision_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    if (rst) begin
      decided <= 1'b0;
      decided_tile <= '0;
      decided_lane <= '0;
      decided_sum <= '0;
    end else begin
      decided <= 1'b1;
      decided_tile <= decision_tile;
      decided_lane <= decision_lane;
      decided_sum <= decision_sum;
    end
  end

  // BLOCK COUNTS

  logic whole_clock;
  logic broken_count_clock;

  cpr_clock_gate u_whole_gate (
    .clk     (clk),
    .enable  (block_whole),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (whole_clock)
  );

  always_ff @(posedge whole_clock) begin
    if (rst) begin
      whole_count <= '0;
    end else begin
      whole_count <= whole_count + 16'd1;
    end
  end

  cpr_clock_gate u_broken_count_gate (
    .clk     (clk),
    .enable  (block_broken),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (broken_count_clock)
  );

  always_ff @(posedge broken_count_clock) begin
    if (rst) begin
      broken_count <= '0;
    end else begin
      broken_count <= broken_count + 16'd1;
    end
  end

endmodule
