// Smallest window sum over the enabled lanes of a tile.
module cpr_lane_select (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          load,
  input  logic [cpr_pkg::LANES-1:0]     lane_enable,
  input  logic [cpr_pkg::LANES*20-1:0]  window_sums,
  output logic [1:0]                    res_lane,
  output logic [19:0]                   res_sum
);

  localparam int LANES = cpr_pkg::LANES;

  // PAIRWISE COMPARISONS

  // A lane wins against a higher lane on a tie, so every pair needs only one
  // comparator and all of them work in parallel.
  logic [19:0]      sums [LANES];
  logic [LANES-1:0] beats [LANES];
  logic [LANES-1:0] winner;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sums[lane] = window_sums[lane*20 +: 20];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      beats[lane] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = lane + 1; other < LANES; other++) begin
        beats[lane][other] = (sums[lane] <= sums[other]);
        beats[other][lane] = ~beats[lane][other];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      winner[lane] = lane_enable[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          winner[lane] = winner[lane] & (beats[lane][other] | ~lane_enable[other]);
        end
      end
    end
  end

  // WINNER

  logic [1:0]  best_lane;
  logic [19:0] best_sum;

  always_comb begin
    best_lane = '0;
    best_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (winner[lane]) begin
        best_lane = best_lane | 2'(lane);
        best_sum = best_sum | sums[lane];
      end
    end
  end

  // RESULT REGISTER

  logic result_clock;

  cpr_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (load),
    .rst     (reset),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (reset) begin
      res_lane <= '0;
      res_sum <= '0;
    end else begin
      res_lane <= best_lane;
      res_sum <= best_sum;
    end
  end

endmodule
