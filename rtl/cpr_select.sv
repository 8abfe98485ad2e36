// Strip minimum of the two spine results and the winner register.
module cpr_select (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [1:0]       spine_valid,
  input  logic [1:0][19:0] spine_sum,
  input  logic [1:0][1:0]  spine_lane,
  input  logic [1:0][2:0]  spine_tile,
  output logic             winner_valid,
  output logic [3:0]       winner_tile,
  output logic [1:0]       winner_lane,
  output logic [19:0]      winner_sum
);

  // The west spine holds the lower tile indices, so it wins a tie.
  logic take_east;
  logic winner_clock;

  assign take_east = spine_valid[1] & (~spine_valid[0] | (spine_sum[1] < spine_sum[0]));

  cpr_clock_gate u_winner_gate (
    .clk     (clk),
    .enable  ((|spine_valid) | winner_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (winner_clock)
  );

  always_ff @(posedge winner_clock) begin
    if (rst) begin
      winner_valid <= 1'b0;
    end else begin
      winner_valid <= |spine_valid;
    end
    winner_tile <= {take_east, spine_tile[take_east]};
    winner_lane <= spine_lane[take_east];
    winner_sum <= spine_sum[take_east];
  end

endmodule
