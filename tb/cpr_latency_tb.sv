`timescale 1ns/1ps

module cpr_latency_tb;

  localparam int BLOCKS = 4;
  localparam int LEVEL = 80;
  localparam real RESET_NS = 50.0;
  localparam real PI = 3.14159265358979;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_start = 1'b0;
  logic [31:0] in_data = '0;
  logic        out_valid;
  logic [31:0] out_data;
  logic [11:0] out_phase;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [8:0]  scan_out;

  cpr_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_start   (in_start),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_phase  (out_phase),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // The estimate register that the derotator loads with each decision.
  wire [11:0] derotator_estimate = dut.u_derotator.pending_estimate;

  real clk_period = 1.0;
  int  max_latency = 26;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("max_latency=%d", max_latency));
    #0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.3;
    forever #2.5 pclk = ~pclk;
  end

  // APB
  task automatic apb_write_word(input logic [11:0] addr, input logic [31:0] data);
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b1;
    apb_addr = addr;
    apb_wdata = data;
    @(negedge pclk);
    apb_enable = 1'b1;
    for (int waits = 0; waits < 64; waits++) begin
      #1.25;
      if (apb_ready === 1'b1) break;
      @(negedge pclk);
    end
    if (apb_ready !== 1'b1 || apb_slverr !== 1'b0) $fatal(1, "LATENCY FAIL: write to 0x%03x refused", addr);
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  function automatic logic signed [7:0] to_fixed(input real value);
    real rounded;
    rounded = $floor(value * 64.0 + 0.5);
    if (rounded > 127.0) rounded = 127.0;
    if (rounded < -128.0) rounded = -128.0;
    return 8'($rtoi(rounded));
  endfunction

  function automatic logic [11:0] tile_angle(input int tile);
    return 12'(64 * tile + 32);
  endfunction

  // Unwrapped to the quarter turn, as the loop filter does with a shift of 0.
  function automatic logic [11:0] next_estimate(input logic [11:0] estimate, input logic [11:0] angle);
    int error;
    error = ((int'(angle) - int'(estimate) + 512) % 1024 + 1024) % 1024 - 512;
    return 12'(int'(estimate) + error);
  endfunction

  // QPSK at the given channel phase, so the tile with that grid angle wins.
  function automatic logic [31:0] symbol(input int angle, input int index);
    real theta;
    real xi;
    real xq;
    real yi;
    real yq;
    theta = 2.0 * PI * angle / 4096.0;
    xi = ((index & 1) != 0 ? LEVEL : -LEVEL) / 64.0;
    xq = ((index & 2) != 0 ? LEVEL : -LEVEL) / 64.0;
    yi = ((index & 4) != 0 ? LEVEL : -LEVEL) / 64.0;
    yq = ((index & 8) != 0 ? LEVEL : -LEVEL) / 64.0;
    return {to_fixed(yq * $cos(theta) - yi * $sin(theta)), to_fixed(yi * $cos(theta) + yq * $sin(theta)),
            to_fixed(xq * $cos(theta) - xi * $sin(theta)), to_fixed(xi * $cos(theta) + xq * $sin(theta))};
  endfunction

  int winners [BLOCKS] = '{15, 3, 12, 0};
  int worst = 0;

  initial begin : run
    logic [11:0] estimate;
    logic [11:0] expected;
    real         angle;
    int          last_cycle;
    int          latency;
    int          cycle;

    fork
      begin
        #(RESET_NS);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        #(RESET_NS);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    repeat (4) @(negedge pclk);

    // SETTINGS
    apb_write_word(12'h00C, LEVEL);
    apb_write_word(12'h010, 0);
    apb_write_word(12'h014, 0);
    apb_write_word(12'h018, 32'hFFFF);
    apb_write_word(12'h01C, 32'h1);
    apb_write_word(12'h080, 32'h0040);
    for (int tile = 0; tile < 16; tile++) begin
      angle = 2.0 * PI * tile_angle(tile) / 4096.0;
      apb_write_word(12'h040 + 12'(4 * tile),
                     {to_fixed($sin(angle)), to_fixed($cos(angle)), 4'd0, tile_angle(tile)});
    end
    apb_write_word(12'h004, 1);
    repeat (20) @(negedge clk);

    // BLOCKS BACK TO BACK
    estimate = 12'd0;
    cycle = 0;
    fork
      begin
        for (int block = 0; block < BLOCKS; block++) begin
          for (int index = 0; index < 64; index++) begin
            @(negedge clk);
            cycle++;
            in_valid = 1'b1;
            in_start = index == 0;
            in_data = symbol(int'(tile_angle(winners[block])), index * 7 + block);
          end
        end
        @(negedge clk);
        in_valid = 1'b0;
        in_start = 1'b0;
      end
      begin
        for (int block = 0; block < BLOCKS; block++) begin
          expected = next_estimate(estimate, tile_angle(winners[block]));
          last_cycle = 64 * (block + 1);
          wait (cycle == last_cycle);
          latency = -1;
          for (int waited = 1; waited <= 60; waited++) begin
            @(negedge clk);
            if (derotator_estimate === expected) begin
              latency = waited;
              break;
            end
          end
          if (latency < 0)
            $fatal(1, "LATENCY FAIL: block %0d never set the estimate to 0x%03x (register holds 0x%03x)",
                   block, expected, derotator_estimate);
          $display("block %0d: estimate 0x%03x after %0d cycles", block, expected, latency);
          if (latency > worst) worst = latency;
          estimate = expected;
        end
      end
    join

    $display("FIGURE decision_latency_cycles %0d", worst);
    if (worst > max_latency) $fatal(1, "LATENCY FAIL: %0d cycles, limit %0d", worst, max_latency);
    $display("LATENCY PASS: %0d cycles, limit %0d", worst, max_latency);
    $finish;
  end

  initial begin
    #50000;
    $fatal(1, "LATENCY FAIL: watchdog");
  end

endmodule
