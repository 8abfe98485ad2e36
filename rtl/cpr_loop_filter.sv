// Phase error unwrapping, first-order loop filter and tracking centre.
module cpr_loop_filter (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              winner_valid,
  input  logic [3:0]        winner_tile,
  input  logic [1:0]        winner_lane,
  input  logic [19:0]       winner_sum,
  input  logic [15:0][11:0] grid_phi,
  input  logic [2:0]        filter_shift,
  input  logic              estimate_write,
  input  logic [11:0]       estimate_value,
  input  logic              block_whole,
  input  logic              block_held,       // the block in progress is scored and held
  output logic [11:0]       estimate,
  output logic [3:0]        track_center,
  output logic              decision_valid,
  output logic [3:0]        decision_tile,
  output logic [1:0]        decision_lane,
  output logic [19:0]       decision_sum,
  output logic              estimate_update,  // the estimate changed at the last edge
  output logic              decision_done,    // a decision was made at the last edge
  output logic [1:0]        jones_lane,       // lane of the last winner
  output logic              phase_jump        // the error in force lies outside -128 to +127
);

  logic [15:0] accumulator;

  assign estimate = accumulator[15:4];

  // PHASE ERROR

  // Taking the difference modulo 1024 unwraps it to a quarter turn.
  logic [9:0]        difference;
  logic signed [9:0] error;
  logic              error_clock;

  assign difference = 10'(grid_phi[winner_tile] - estimate);

  cpr_clock_gate u_error_gate (
    .clk     (clk),
    .enable  (winner_valid | decision_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (error_clock)
  );

  always_ff @(posedge error_clock) begin
    if (rst) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= winner_valid;
    end
    error <= difference;
    decision_tile <= winner_tile;
    decision_lane <= winner_lane;
    decision_sum <= winner_sum;
  end

  assign phase_jump = (error[9:7] != 3'b000) & (error[9:7] != 3'b111);

  // ACCUMULATOR

  logic signed [13:0] scaled_error;
  logic signed [13:0] correction;
  logic               accumulator_clock;
  logic               decision_held;
  logic               filter_update;

  assign scaled_error = {error, 4'b0000};
  assign correction = scaled_error >>> filter_shift;

  // A held block is decided, but its decision leaves the accumulator, the
  // lane and the derotator's pair as they are.
  assign filter_update = decision_valid & ~decision_held;

  cpr_clock_gate u_accumulator_gate (
    .clk     (clk),
    .enable  (filter_update | estimate_write),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (accumulator_clock)
  );

  // A write of EST is refused while a block is being scored, so it never
  // meets a filter update.
  always_ff @(posedge accumulator_clock) begin
    if (rst) begin
      accumulator <= '0;
    end else if (estimate_write) begin
      accumulator <= {estimate_value, 4'b0000};
    end else begin
      accumulator <= accumulator + 16'(correction);
    end
  end

  always_ff @(posedge accumulator_clock) begin
    if (rst) begin
      jones_lane <= '0;
    end else if (~estimate_write) begin
      jones_lane <= decision_lane;
    end
  end

  // UPDATE PULSES

  logic pulse_clock;

  cpr_clock_gate u_pulse_gate (
    .clk     (clk),
    .enable  (decision_valid | estimate_write | estimate_update),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (pulse_clock)
  );

  always_ff @(posedge pulse_clock) begin
    if (rst) begin
      estimate_update <= 1'b0;
      decision_done <= 1'b0;
    end else begin
      estimate_update <= filter_update | estimate_write;
      decision_done <= filter_update & ~estimate_write;
    end
  end

  // TRACKING CENTRE

  // k is taken from the estimate in force at the end of each whole block
  // that is not held, which is still the estimate after the block before,
  // and from the written value on a write of EST. A write is refused while
  // a block is scored, so the only block end it can meet is that of an
  // unscored block, and the write wins. The block's hold flag is passed on
  // here to its decision, which comes 22 cycles later, when the next block
  // may already have sampled its own.
  logic center_clock;

  cpr_clock_gate u_center_gate (
    .clk     (clk),
    .enable  (block_whole | estimate_write),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (center_clock)
  );

  always_ff @(posedge center_clock) begin
    if (rst) begin
      track_center <= '0;
      decision_held <= 1'b0;
    end else begin
      if (estimate_write) begin
        track_center <= estimate_value[9:6];
      end else if (~block_held) begin
        track_center <= estimate[9:6];
      end
      if (block_whole) begin
        decision_held <= block_held;
      end
    end
  end

endmodule
