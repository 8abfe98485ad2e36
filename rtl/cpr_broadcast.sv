// Block control and the strip stages of the symbol broadcast to the spines.
module cpr_broadcast (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        symbol_valid,
  input  logic        symbol_start,
  input  logic [31:0] symbol_data,
  input  logic        block_member,
  input  logic        block_whole,
  input  logic        block_broken,
  input  logic        run,
  input  logic        track,
  input  logic        estimate_hold,
  input  logic [15:0] tile_enable,
  input  logic [3:0]  track_center,    // k of the tracking set
  output logic        broadcast_reset,
  output logic        broadcast_valid,
  output logic        broadcast_start,
  output logic [31:0] broadcast_data,
  output logic [15:0] broadcast_tile_enable,
  output logic [15:0] broadcast_restart,
  output logic        scored_whole,    // last symbol of a scored whole block is in the input register
  output logic        held_open,       // the block in progress is scored and held
  output logic        scoring_busy
);

  localparam logic [4:0] DRAIN_CYCLES = 5'd20;  // last symbol to estimate at the derotator

  // RESET PIPELINE

  // The core reset follows the symbols out to the spines and the tiles, so
  // it has the same register stages as the broadcast.
  logic reset_stage;

  always_ff @(posedge clk) begin
    reset_stage <= rst;
    broadcast_reset <= reset_stage;
  end

  // TILE SET

  logic [15:0] tracking_set;
  logic [15:0] chosen_set;
  logic [15:0] block_set;       // set of the last block start
  logic [15:0] enable_next;
  logic [15:0] restart_next;

  // Tiles k-1 to k+2 have offsets 0 to 3.
  always_comb begin
    logic [3:0] offset;
    for (int tile = 0; tile < 16; tile++) begin
      offset = 4'(tile) - track_center + 4'd1;
      tracking_set[tile] = (offset < 4'd4);
    end
  end

  always_comb begin
    if (!run) begin
      chosen_set = '0;
    end else if (track) begin
      chosen_set = tracking_set & tile_enable;
    end else begin
      chosen_set = tile_enable;
    end
  end

  // A breaking drop still goes to the tiles of the block, so that they see
  // the block end broken by the same rule as the top.
  // Every window restarts at the first block start after run was seen at 0,
  // because locked registers can only have changed while run was 0.
  logic        run_dropped;
  logic [15:0] continuing_set;

  assign continuing_set = run_dropped ? '0 : block_set;

  always_comb begin
    if (symbol_start) begin
      enable_next = chosen_set;
      restart_next = chosen_set & ~continuing_set;
    end else if (block_member | block_broken) begin
      enable_next = block_set;
      restart_next = '0;
    end else begin
      enable_next = '0;
      restart_next = '0;
    end
  end

  logic set_clock;

  cpr_clock_gate u_set_gate (
    .clk     (clk),
    .enable  (symbol_start | ~run),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (set_clock)
  );

  always_ff @(posedge set_clock) begin
    if (rst) begin
      block_set <= '0;
    end else if (symbol_start) begin
      block_set <= chosen_set;
    end
  end

  always_ff @(posedge set_clock) begin
    if (rst) begin
      run_dropped <= 1'b0;
    end else if (symbol_start) begin
      run_dropped <= 1'b0;
    end else begin
      run_dropped <= 1'b1;
    end
  end

  // STRIP ENABLE REGISTER

  logic enable_clock;
  logic enable_active;

  assign enable_active = symbol_valid | block_broken | (|broadcast_tile_enable);

  cpr_clock_gate u_enable_gate (
    .clk     (clk),
    .enable  (enable_active),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (enable_clock)
  );

  always_ff @(posedge enable_clock) begin
    if (rst) begin
      broadcast_tile_enable <= '0;
      broadcast_restart <= '0;
    end else begin
      broadcast_tile_enable <= enable_next;
      broadcast_restart <= restart_next;
    end
  end

  // ALIGNMENT STAGES

  logic        align_clock;
  logic        align_valid;
  logic        align_start;
  logic [31:0] align_data;
  logic        output_clock;

  cpr_clock_gate u_align_gate (
    .clk     (clk),
    .enable  (|enable_next),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (align_clock)
  );

  always_ff @(posedge align_clock) begin
    if (rst) begin
      align_valid <= 1'b0;
      align_start <= 1'b0;
    end else begin
      align_valid <= symbol_valid;
      align_start <= symbol_start;
    end
    align_data <= symbol_data;
  end

  cpr_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (|broadcast_tile_enable),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (rst) begin
      broadcast_valid <= 1'b0;
      broadcast_start <= 1'b0;
    end else begin
      broadcast_valid <= align_valid;
      broadcast_start <= align_start;
    end
    broadcast_data <= align_data;
  end

  // SCORING AND BUSY

  logic       scored_open;     // the block in progress is scored
  logic       scored_broken;
  logic [4:0] drain_count;
  logic       score_clock;
  logic       score_enable;

  assign scored_whole = block_whole & scored_open;
  assign scored_broken = block_broken & scored_open;
  assign score_enable = symbol_start | block_whole | block_broken | (drain_count != '0);
  assign scoring_busy = scored_open | (drain_count != '0);

  cpr_clock_gate u_score_gate (
    .clk     (clk),
    .enable  (score_enable),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (score_clock)
  );

  always_ff @(posedge score_clock) begin
    if (rst) begin
      scored_open <= 1'b0;
      held_open <= 1'b0;
      drain_count <= '0;
    end else begin
      if (symbol_start) begin
        scored_open <= run;
        held_open <= run & estimate_hold;
      end else if (block_whole | block_broken) begin
        scored_open <= 1'b0;
        held_open <= 1'b0;
      end
      if (scored_whole | scored_broken) begin
        drain_count <= DRAIN_CYCLES;
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 5'd1;
      end
    end
  end

endmodule
