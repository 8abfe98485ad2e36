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

  // Radix-4 digits of a coefficient, each as one-hot selects of +x, -x, +2x
  // and -2x with the row's carry-in, digit by digit from the lowest.
  function automatic logic [19:0] booth_digits(input logic [7:0] coefficient);
    logic [8:0] bits;
    logic       one;
    logic       two;
    logic       negative;
    logic [19:0] digits;
    bits = {coefficient, 1'b0};
    for (int digit = 0; digit < 4; digit++) begin
      one = bits[2*digit+1] ^ bits[2*digit];
      two = (bits[2*digit+2] ^ bits[2*digit+1]) & ~one;
      negative = bits[2*digit+2];
      digits[5*digit +: 5] = {negative & (one | two), two & negative, two & ~negative, one & negative, one & ~negative};
    end
    return digits;
  endfunction

  // A negative digit selects the complement of its row and adds one in the
  // row's lowest column. Each row enters with its sign bit inverted and no
  // extension, and the constant 16'hab00 takes back the 2^8 that this adds
  // at each row.
  function automatic logic signed [15:0] booth_product(input logic signed [7:0] sample, input logic [19:0] digits);
    logic [8:0]  single;
    logic [8:0]  double;
    logic [4:0]  select;
    logic [8:0]  row;
    logic [15:0] sum;
    single = {sample[7], sample};
    double = {sample, 1'b0};
    sum = 16'hab00;
    for (int digit = 0; digit < 4; digit++) begin
      select = digits[5*digit +: 5];
      row = ({9{select[0]}} & single) | ({9{select[1]}} & ~single)
          | ({9{select[2]}} & double) | ({9{select[3]}} & ~double);
      sum = sum + (16'({~row[8], row[7:0]}) << (2*digit)) + (16'(select[4]) << (2*digit));
    end
    return sum;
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

  // COEFFICIENT DIGITS

  // Both coefficients hold still for a run, so they are recoded here, once
  // for all four products of each, and only the rows follow the symbol.
  logic [19:0] cos_digits;
  logic [19:0] sin_digits;

  assign cos_digits = booth_digits(cosine);
  assign sin_digits = booth_digits(sine);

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
    x_i_cos <= booth_product(x_i, cos_digits);
    x_q_sin <= booth_product(x_q, sin_digits);
    x_i_sin <= booth_product(x_i, sin_digits);
    x_q_cos <= booth_product(x_q, cos_digits);
    y_i_cos <= booth_product(y_i, cos_digits);
    y_q_sin <= booth_product(y_q, sin_digits);
    y_i_sin <= booth_product(y_i, sin_digits);
    y_q_cos <= booth_product(y_q, cos_digits);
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
