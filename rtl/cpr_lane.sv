// One polarization hypothesis of a tile, from its rotated symbol to its window sum.
module cpr_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [8:2]  stage_valid,
  input  logic        metric_first,
  input  logic        metric_last,
  input  logic        restart_window,
  input  logic        history_loaded,
  input  logic        fill_below,
  input  logic [31:0] rotated,
  input  logic [7:0]  rot_cos,
  input  logic [7:0]  rot_sin,
  input  logic        qam16,
  input  logic [7:0]  level,
  input  logic [15:0] old_metric,
  output logic [19:0] window_sum,
  output logic [15:0] block_metric
);

  function automatic logic signed [7:0] round_saturate(input logic signed [16:0] sum);
    logic signed [16:0] rounded;
    rounded = (sum + 17'sd32) >>> 6;
    if (rounded > 17'sd127) begin
      return 8'sd127;
    end else if (rounded < -17'sd128) begin
      return -8'sd128;
    end
    return rounded[7:0];
  endfunction

  function automatic logic signed [8:0] slice_error(input logic signed [7:0] value, input logic [7:0] amplitude, input logic use_qam16);
    logic signed [10:0] sample;
    logic signed [10:0] single;
    logic signed [10:0] double;
    logic signed [10:0] decision;
    sample = 11'(value);
    single = {3'b000, amplitude};
    double = {2'b00, amplitude, 1'b0};
    if (~use_qam16) begin
      decision = (sample >= 0) ? single : -single;
    end else if (sample >= double) begin
      decision = single + double;
    end else if (sample >= 0) begin
      decision = single;
    end else if (sample >= -double) begin
      decision = -single;
    end else begin
      decision = -(single + double);
    end
    return 9'(sample - decision);
  endfunction

  // ROTATED SYMBOL COPY

  logic        copy_clock;
  logic [31:0] phase_rotated;

  cpr_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (stage_valid[2] & enable),
    .rst     (reset),
    .scan_en (scan_en),
    .gclk    (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    phase_rotated <= rotated;
  end

  // JONES PRODUCTS

  logic               product_clock;
  logic signed [7:0]  x_i;
  logic signed [7:0]  x_q;
  logic signed [7:0]  y_i;
  logic signed [7:0]  y_q;
  logic signed [7:0]  jones_cos;
  logic signed [7:0]  jones_sin;
  logic signed [15:0] x_i_cos;
  logic signed [15:0] y_i_sin;
  logic signed [15:0] x_q_cos;
  logic signed [15:0] y_q_sin;
  logic signed [15:0] x_i_sin;
  logic signed [15:0] y_i_cos;
  logic signed [15:0] x_q_sin;
  logic signed [15:0] y_q_cos;

  assign x_i = phase_rotated[7:0];
  assign x_q = phase_rotated[15:8];
  assign y_i = phase_rotated[23:16];
  assign y_q = phase_rotated[31:24];
  assign jones_cos = rot_cos;
  assign jones_sin = rot_sin;

  cpr_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (stage_valid[3] & enable),
    .rst     (reset),
    .scan_en (scan_en),
    .gclk    (product_clock)
  );

  always_ff @(posedge product_clock) begin
    x_i_cos <= x_i * jones_cos;
    y_i_sin <= y_i * jones_sin;
    x_q_cos <= x_q * jones_cos;
    y_q_sin <= y_q * jones_sin;
    x_i_sin <= x_i * jones_sin;
    y_i_cos <= y_i * jones_cos;
    x_q_sin <= x_q * jones_sin;
    y_q_cos <= y_q * jones_cos;
  end

  // JONES SUM, ROUND AND SATURATE

  logic              jones_clock;
  logic signed [7:0] x_i_out;
  logic signed [7:0] x_q_out;
  logic signed [7:0] y_i_out;
  logic signed [7:0] y_q_out;

  cpr_clock_gate u_jones_gate (
    .clk     (clk),
    .enable  (stage_valid[4] & enable),
    .rst     (reset),
    .scan_en (scan_en),
    .gclk    (jones_clock)
  );

  always_ff @(posedge jones_clock) begin
    x_i_out <= round_saturate(17'(x_i_cos) - 17'(y_i_sin));
    x_q_out <= round_saturate(17'(x_q_cos) - 17'(y_q_sin));
    y_i_out <= round_saturate(17'(x_i_sin) + 17'(y_i_cos));
    y_q_out <= round_saturate(17'(x_q_sin) + 17'(y_q_cos));
  end

  // SLICER ERROR

  logic              error_clock;
  logic signed [8:0] x_i_error;
  logic signed [8:0] x_q_error;
  logic signed [8:0] y_i_error;
  logic signed [8:0] y_q_error;

  cpr_clock_gate u_error_gate (
    .clk     (clk),
    .enable  (stage_valid[5] & enable),
    .rst     (reset),
    .scan_en (scan_en),
    .gclk    (error_clock)
  );

  always_ff @(posedge error_clock) begin
    x_i_error <= slice_error(x_i_out, level, qam16);
    x_q_error <= slice_error(x_q_out, level, qam16);
    y_i_error <= slice_error(y_i_out, level, qam16);
    y_q_error <= slice_error(y_q_out, level, qam16);
  end

  // SQUARES

  // Every error is within 255 in magnitude, so the low 16 bits of each
  // signed square hold its exact unsigned value.
  logic        square_clock;
  logic [15:0] x_i_square;
  logic [15:0] x_q_square;
  logic [15:0] y_i_square;
  logic [15:0] y_q_square;

  cpr_clock_gate u_square_gate (
    .clk     (clk),
    .enable  (stage_valid[6] & enable),
    .rst     (reset),
    .scan_en (scan_en),
    .gclk    (square_clock)
  );

  always_ff @(posedge square_clock) begin
    x_i_square <= 16'(x_i_error * x_i_error);
    x_q_square <= 16'(x_q_error * x_q_error);
    y_i_square <= 16'(y_i_error * y_i_error);
    y_q_square <= 16'(y_q_error * y_q_error);
  end

  // DISTANCE

  logic        distance_clock;
  logic [17:0] square_sum;
  logic [11:0] distance;

  assign square_sum = 18'(x_i_square) + 18'(x_q_square) + 18'(y_i_square) + 18'(y_q_square);

  cpr_clock_gate u_distance_gate (
    .clk     (clk),
    .enable  (stage_valid[7] & enable),
    .rst     (reset),
    .scan_en (scan_en),
    .gclk    (distance_clock)
  );

  always_ff @(posedge distance_clock) begin
    distance <= 12'(square_sum >> 6);
  end

  // BLOCK ACCUMULATOR

  logic        metric_clock;
  logic [15:0] metric;
  logic [16:0] metric_sum;

  assign metric_sum = 17'(metric) + 17'(distance);

  cpr_clock_gate u_metric_gate (
    .clk     (clk),
    .enable  (stage_valid[8] & enable),
    .rst     (reset),
    .scan_en (scan_en),
    .gclk    (metric_clock)
  );

  always_ff @(posedge metric_clock) begin
    if (metric_first) begin
      metric <= 16'(distance);
    end else if (metric_sum[16]) begin
      metric <= 16'hffff;
    end else begin
      metric <= metric_sum[15:0];
    end
  end

  // WINDOW SUM

  // The sum is kept exact without saturation, because sixteen full-scale
  // metrics stay below 2^20.
  logic        window_clock;
  logic        prepared_clock;
  logic [19:0] prepared;
  logic [19:0] window_base;

  cpr_clock_gate u_prepared_gate (
    .clk     (clk),
    .enable  (history_loaded & enable),
    .rst     (reset),
    .scan_en (scan_en),
    .gclk    (prepared_clock)
  );

  always_ff @(posedge prepared_clock) begin
    prepared <= window_sum - 20'(old_metric);
  end

  assign window_base = fill_below ? window_sum : prepared;

  cpr_clock_gate u_window_gate (
    .clk     (clk),
    .enable  ((metric_last & enable) | restart_window),
    .rst     (reset),
    .scan_en (scan_en),
    .gclk    (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (reset | restart_window) begin
      window_sum <= '0;
    end else begin
      window_sum <= window_base + 20'(metric);
    end
  end

  // BLOCK METRIC PORT

  logic block_clock;

  cpr_clock_gate u_block_gate (
    .clk     (clk),
    .enable  (metric_last),
    .rst     (reset),
    .scan_en (scan_en),
    .gclk    (block_clock)
  );

  always_ff @(posedge block_clock) begin
    if (reset | ~enable) begin
      block_metric <= '0;
    end else begin
      block_metric <= metric;
    end
  end

endmodule
