// Derotation of the delayed symbols by the estimate and the winner's Jones pair.
module cpr_derotator
  import cpr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [11:0]           estimate,
  input  logic                  estimate_update,
  input  logic                  decision_done,
  input  logic [1:0]            jones_lane,
  input  logic [LANES-1:0][7:0] rot_cos,
  input  logic [LANES-1:0][7:0] rot_sin,
  input  logic                  symbol_valid,
  input  logic                  symbol_start,
  input  logic [31:0]           symbol_data,
  output logic                  result_valid,
  output logic [31:0]           result_data,
  output logic [11:0]           result_phase
);

  function automatic logic signed [7:0] round_saturate(input logic signed [16:0] sum);
    logic signed [10:0] shifted;
    shifted = 11'((sum + 17'sd32) >>> 6);
    if (shifted > 11'sd127) begin
      return 8'sd127;
    end
    if (shifted < -11'sd128) begin
      return -8'sd128;
    end
    return shifted[7:0];
  endfunction

  // PENDING ESTIMATE AND JONES PAIR

  // Loaded 22 cycles after a block's last symbol. Only a decision with a
  // winner changes the Jones pair, and a write of EST changes only the
  // estimate.
  logic [11:0]       pending_estimate;
  logic signed [7:0] pending_jones_cos;
  logic signed [7:0] pending_jones_sin;
  logic              estimate_clock;
  logic              jones_clock;

  cpr_clock_gate u_estimate_gate (
    .clk     (clk),
    .enable  (estimate_update),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (estimate_clock)
  );

  always_ff @(posedge estimate_clock) begin
    if (rst) begin
      pending_estimate <= '0;
    end else begin
      pending_estimate <= estimate;
    end
  end

  cpr_clock_gate u_jones_gate (
    .clk     (clk),
    .enable  (decision_done),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (jones_clock)
  );

  always_ff @(posedge jones_clock) begin
    if (rst) begin
      pending_jones_cos <= 8'sd64;
      pending_jones_sin <= 8'sd0;
    end else begin
      pending_jones_cos <= rot_cos[jones_lane];
      pending_jones_sin <= rot_sin[jones_lane];
    end
  end

  // COEFFICIENTS OF THE ESTIMATE

  logic [7:0]        angle;
  logic [1:0]        quadrant;
  logic [6:0]        position;
  logic [6:0]        sine_direct;
  logic [6:0]        sine_mirror;
  logic signed [7:0] phase_cos;
  logic signed [7:0] phase_sin;

  assign angle = 8'((pending_estimate + 12'd8) >> 4);
  assign quadrant = angle[7:6];
  assign position = {1'b0, angle[5:0]};

  cpr_sine_table u_sine_direct (
    .index (position),
    .value (sine_direct)
  );

  cpr_sine_table u_sine_mirror (
    .index (7'd64 - position),
    .value (sine_mirror)
  );

  always_comb begin
    case (quadrant)
      2'd0: begin
        phase_sin = 8'(sine_direct);
        phase_cos = 8'(sine_mirror);
      end
      2'd1: begin
        phase_sin = 8'(sine_mirror);
        phase_cos = -8'(sine_direct);
      end
      2'd2: begin
        phase_sin = -8'(sine_direct);
        phase_cos = -8'(sine_mirror);
      end
      default: begin
        phase_sin = -8'(sine_mirror);
        phase_cos = 8'(sine_direct);
      end
    endcase
  end

  // WORKING PAIR

  // Loaded with every start symbol, so each symbol leaves with the pair of
  // the last block start before it.
  logic [11:0]       work_estimate;
  logic signed [7:0] work_phase_cos;
  logic signed [7:0] work_phase_sin;
  logic signed [7:0] work_jones_cos;
  logic signed [7:0] work_jones_sin;
  logic              work_clock;

  cpr_clock_gate u_work_gate (
    .clk     (clk),
    .enable  (symbol_valid & symbol_start),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (work_clock)
  );

  always_ff @(posedge work_clock) begin
    if (rst) begin
      work_estimate <= '0;
      work_phase_cos <= 8'sd64;
      work_phase_sin <= 8'sd0;
      work_jones_cos <= 8'sd64;
      work_jones_sin <= 8'sd0;
    end else begin
      work_estimate <= pending_estimate;
      work_phase_cos <= phase_cos;
      work_phase_sin <= phase_sin;
      work_jones_cos <= pending_jones_cos;
      work_jones_sin <= pending_jones_sin;
    end
  end

  // STAGE VALIDS

  logic [4:0] stage_valid;
  logic       valid_clock;

  cpr_clock_gate u_valid_gate (
    .clk     (clk),
    .enable  (symbol_valid | (|stage_valid)),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], symbol_valid};
    end
  end

  assign result_valid = stage_valid[4];

  // INPUT REGISTER

  logic signed [7:0] x_i;
  logic signed [7:0] x_q;
  logic signed [7:0] y_i;
  logic signed [7:0] y_q;
  logic              input_clock;

  cpr_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (symbol_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (input_clock)
  );

  always_ff @(posedge input_clock) begin
    x_i <= symbol_data[7:0];
    x_q <= symbol_data[15:8];
    y_i <= symbol_data[23:16];
    y_q <= symbol_data[31:24];
  end

  // PHASE PRODUCTS

  logic signed [15:0] x_i_cos;
  logic signed [15:0] x_q_sin;
  logic signed [15:0] x_i_sin;
  logic signed [15:0] x_q_cos;
  logic signed [15:0] y_i_cos;
  logic signed [15:0] y_q_sin;
  logic signed [15:0] y_i_sin;
  logic signed [15:0] y_q_cos;
  logic [11:0]        phase_estimate;
  logic signed [7:0]  phase_jones_cos;
  logic signed [7:0]  phase_jones_sin;
  logic               phase_clock;

  cpr_clock_gate u_phase_gate (
    .clk     (clk),
    .enable  (stage_valid[0]),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (phase_clock)
  );

  always_ff @(posedge phase_clock) begin
    x_i_cos <= x_i * work_phase_cos;
    x_q_sin <= x_q * work_phase_sin;
    x_i_sin <= x_i * work_phase_sin;
    x_q_cos <= x_q * work_phase_cos;
    y_i_cos <= y_i * work_phase_cos;
    y_q_sin <= y_q * work_phase_sin;
    y_i_sin <= y_i * work_phase_sin;
    y_q_cos <= y_q * work_phase_cos;
    phase_estimate <= work_estimate;
    phase_jones_cos <= work_jones_cos;
    phase_jones_sin <= work_jones_sin;
  end

  // PHASE SUMS

  logic signed [7:0] x_i_rotated;
  logic signed [7:0] x_q_rotated;
  logic signed [7:0] y_i_rotated;
  logic signed [7:0] y_q_rotated;
  logic [11:0]       rotated_estimate;
  logic signed [7:0] rotated_jones_cos;
  logic signed [7:0] rotated_jones_sin;
  logic              rotated_clock;

  cpr_clock_gate u_rotated_gate (
    .clk     (clk),
    .enable  (stage_valid[1]),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (rotated_clock)
  );

  always_ff @(posedge rotated_clock) begin
    x_i_rotated <= round_saturate(17'(x_i_cos) - 17'(x_q_sin));
    x_q_rotated <= round_saturate(17'(x_i_sin) + 17'(x_q_cos));
    y_i_rotated <= round_saturate(17'(y_i_cos) - 17'(y_q_sin));
    y_q_rotated <= round_saturate(17'(y_i_sin) + 17'(y_q_cos));
    rotated_estimate <= phase_estimate;
    rotated_jones_cos <= phase_jones_cos;
    rotated_jones_sin <= phase_jones_sin;
  end

  // JONES PRODUCTS

  logic signed [15:0] x_i_a;
  logic signed [15:0] y_i_b;
  logic signed [15:0] x_q_a;
  logic signed [15:0] y_q_b;
  logic signed [15:0] x_i_b;
  logic signed [15:0] y_i_a;
  logic signed [15:0] x_q_b;
  logic signed [15:0] y_q_a;
  logic [11:0]        jones_estimate;
  logic               jones_product_clock;

  cpr_clock_gate u_jones_product_gate (
    .clk     (clk),
    .enable  (stage_valid[2]),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (jones_product_clock)
  );

  always_ff @(posedge jones_product_clock) begin
    x_i_a <= x_i_rotated * rotated_jones_cos;
    y_i_b <= y_i_rotated * rotated_jones_sin;
    x_q_a <= x_q_rotated * rotated_jones_cos;
    y_q_b <= y_q_rotated * rotated_jones_sin;
    x_i_b <= x_i_rotated * rotated_jones_sin;
    y_i_a <= y_i_rotated * rotated_jones_cos;
    x_q_b <= x_q_rotated * rotated_jones_sin;
    y_q_a <= y_q_rotated * rotated_jones_cos;
    jones_estimate <= rotated_estimate;
  end

  // JONES SUMS

  logic result_clock;

  cpr_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (stage_valid[3]),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_data[7:0] <= round_saturate(17'(x_i_a) - 17'(y_i_b));
    result_data[15:8] <= round_saturate(17'(x_q_a) - 17'(y_q_b));
    result_data[23:16] <= round_saturate(17'(x_i_b) + 17'(y_i_a));
    result_data[31:24] <= round_saturate(17'(x_q_b) + 17'(y_q_a));
    result_phase <= jones_estimate;
  end

endmodule
