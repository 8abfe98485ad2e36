// Output pipeline along the middle channel to the east pins.
module cpr_egress (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        result_valid,
  input  logic [31:0] result_data,
  input  logic [11:0] result_phase,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [11:0] out_phase
);

  // Six stages bring the derotator's output, in cycle c+90 for a symbol on
  // the pins in cycle c, to the output pins in cycle c+96.
  localparam int STAGES = 6;

  // STAGE VALIDS

  logic [STAGES-1:0] stage_valid;
  logic              valid_clock;

  cpr_clock_gate u_valid_gate (
    .clk     (clk),
    .enable  (result_valid | (|stage_valid)),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], result_valid};
    end
  end

  assign out_valid = stage_valid[STAGES-1];

  // STAGES

  // A stage loads only with a valid symbol, so out_data and out_phase hold
  // between symbols. Only the output stage needs a reset value.
  logic [STAGES-1:0]       stage_load;
  logic [STAGES:0][31:0]   stage_data;
  logic [STAGES:0][11:0]   stage_phase;

  assign stage_load = {stage_valid[STAGES-2:0], result_valid};
  assign stage_data[0] = result_data;
  assign stage_phase[0] = result_phase;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic        stage_clock;
    logic [31:0] data;
    logic [11:0] phase;

    cpr_clock_gate u_stage_gate (
      .clk     (clk),
      .enable  (stage_load[stage]),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      if (rst & (stage == STAGES - 1)) begin
        data <= '0;
        phase <= '0;
      end else begin
        data <= stage_data[stage];
        phase <= stage_phase[stage];
      end
    end

    assign stage_data[stage+1] = data;
    assign stage_phase[stage+1] = phase;
  end

  assign out_data = stage_data[STAGES];
  assign out_phase = stage_phase[STAGES];

endmodule
