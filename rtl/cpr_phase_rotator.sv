// Rotation of both polarizations by the tile's carrier phase.
module cpr_phase_rotator (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] symbol,
  input  logic [7:0]  phase_cos,
  input  logic [7:0]  phase_sin,
  output logic [31:0] rotated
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

  // OPERANDS

  logic signed [7:0] x_i;
  logic signed [7:0] x_q;
  logic signed [7:0] y_i;
  logic signed [7:0] y_q;
  logic signed [7:0] cosine;
  logic signed [7:0] sine;

  assign x_i = symbol[7:0];
  assign x_q = symbol[15:8];
  assign y_i = symbol[23:16];
  assign y_q = symbol[31:24];
  assign cosine = phase_cos;
  assign sine = phase_sin;

  // PRODUCTS

  logic               product_clock;
  logic signed [15:0] x_i_cos;
  logic signed [15:0] x_q_sin;
  logic signed [15:0] x_i_sin;
  logic signed [15:0] x_q_cos;
  logic signed [15:0] y_i_cos;
  logic signed [15:0] y_q_sin;
  logic signed [15:0] y_i_sin;
  logic signed [15:0] y_q_cos;

  cpr_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (enable),
    .rst     (reset),
    .scan_en (scan_en),
    .gclk    (product_clock)
  );

  always_ff @(posedge product_clock) begin
    x_i_cos <= x_i * cosine;
    x_q_sin <= x_q * sine;
    x_i_sin <= x_i * sine;
    x_q_cos <= x_q * cosine;
    y_i_cos <= y_i * cosine;
    y_q_sin <= y_q * sine;
    y_i_sin <= y_i * sine;
    y_q_cos <= y_q * cosine;
  end

  // SUM, ROUND AND SATURATE

  // The lanes register these sums in their own copies of the rotated symbol.
  logic signed [16:0] x_i_sum;
  logic signed [16:0] x_q_sum;
  logic signed [16:0] y_i_sum;
  logic signed [16:0] y_q_sum;

  assign x_i_sum = 17'(x_i_cos) - 17'(x_q_sin);
  assign x_q_sum = 17'(x_i_sin) + 17'(x_q_cos);
  assign y_i_sum = 17'(y_i_cos) - 17'(y_q_sin);
  assign y_q_sum = 17'(y_i_sin) + 17'(y_q_cos);

  assign rotated = {round_saturate(y_q_sum), round_saturate(y_i_sum), round_saturate(x_q_sum), round_saturate(x_i_sum)};

endmodule
