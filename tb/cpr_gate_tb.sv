`timescale 1ns/1ps

module cpr_gate_tb;

  localparam int LATENCY = 96;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int RECORD_DEPTH = 8192;
  localparam int READ_DEPTH = 512;
  localparam real RESET_NS = 60.0;
  localparam real PCLK_HALF_NS = 2.5;
  localparam real PCLK_OFFSET_NS = 0.13;
  localparam logic [31:0] FULL = 32'hFFFF_FFFF;

  // Register addresses
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] SLICE = 12'h00C;
  localparam logic [11:0] WINDOW = 12'h010;
  localparam logic [11:0] FILTER = 12'h014;
  localparam logic [11:0] TILE_EN = 12'h018;
  localparam logic [11:0] LANE_EN = 12'h01C;
  localparam logic [11:0] EST = 12'h020;
  localparam logic [11:0] DECISION = 12'h024;
  localparam logic [11:0] COUNT = 12'h028;
  localparam logic [11:0] GRID = 12'h040;
  localparam logic [11:0] ROT = 12'h080;

  localparam logic [31:0] CTRL_RUN = 32'd1;
  localparam logic [31:0] CTRL_TRACK = 32'd3;
  localparam logic [31:0] CTRL_HOLD = 32'd5;

  // DESIGN

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_start;
  logic [31:0] in_data;
  logic        out_valid;
  logic [31:0] out_data;
  logic [11:0] out_phase;
  logic        pclk;
  logic        presetn;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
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

  // RUN SETTINGS

  string test_name = "";
  real   clk_period = 0.8;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
  end

  // CLOCKS

  initial begin
    clk = 1'b0;
    #0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // RESULTS

  int errors = 0;
  int cycle = 0;
  bit finished = 0;
  string step = "start";

  function automatic void fail(input string message);
    if (finished) return;
    errors++;
    if (errors <= 10) $display("BENCH FAIL %s (cycle %0d, %0.3f ns, %s)", message, cycle, $realtime, step);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %s: %0d errors", test_name, errors);
    end
  endfunction

  // JUNK

  logic [31:0] junk_state = 32'h2545_F491;

  function automatic logic [31:0] junk();
    junk_state = junk_state * 32'd1664525 + 32'd1013904223;
    return junk_state;
  endfunction

  // Symbol data has its own generator, so that both passes of a run drive
  // the same symbols whatever junk they drive between them.
  logic [31:0] data_state = 32'h6C07_8965;

  function automatic logic [31:0] data_random();
    data_state = data_state * 32'd22695477 + 32'd1;
    return {data_state[15:0], data_state[31:16]};
  endfunction

  // OUTPUT CHECKS

  // The bench tags every accepted symbol. Pass 0 records the outputs, and
  // pass 1 must give the same ones: every field for symbols of scored
  // blocks, and the phase alone for symbols whose data differs by pass.
  localparam logic [1:0] TAG_FULL = 2'd0;
  localparam logic [1:0] TAG_PHASE = 2'd1;
  localparam logic [1:0] TAG_IDENTITY = 2'd2;

  bit          accepted [0:127];
  logic [1:0]  accepted_tag [0:127];
  logic [31:0] accepted_data [0:127];
  bit          checking = 0;    // from the end of the first reset
  int          pass = 0;
  int          output_index = 0;
  logic [31:0] held_data = '0;
  logic [11:0] held_phase = '0;
  logic [31:0] recorded_data [RECORD_DEPTH];
  logic [11:0] recorded_phase [RECORD_DEPTH];
  int          recorded_total = 0;
  int          phase_checks = 0;
  logic [11:0] expected_phase = '0;

  function automatic void check_symbol(input logic [1:0] tag, input logic [31:0] data);
    if (tag == TAG_IDENTITY && (out_data !== data || out_phase !== 12'd0))
      fail($sformatf("output %0d: 0x%08x phase 0x%03x, expected the input 0x%08x with phase 0", output_index,
                     out_data, out_phase, data));
    if (phase_checks > 0 && out_phase !== expected_phase)
      fail($sformatf("output %0d: phase 0x%03x, expected the written estimate 0x%03x", output_index, out_phase,
                     expected_phase));
    if (output_index >= RECORD_DEPTH) begin
      fail("more outputs than the record holds");
    end else if (pass == 0) begin
      recorded_data[output_index] = out_data;
      recorded_phase[output_index] = out_phase;
      recorded_total = output_index + 1;
    end else if (output_index >= recorded_total) begin
      fail($sformatf("output %0d has no output of pass 0 to compare with", output_index));
    end else if (out_phase !== recorded_phase[output_index]
                 || (tag == TAG_FULL && out_data !== recorded_data[output_index])) begin
      fail($sformatf("output %0d: 0x%08x phase 0x%03x, pass 0 gave 0x%08x phase 0x%03x", output_index, out_data,
                     out_phase, recorded_data[output_index], recorded_phase[output_index]));
    end
    output_index++;
  endfunction

  function automatic void check_outputs();
    int index;
    index = (cycle - LATENCY) & 127;
    if (!checking) return;
    if (out_valid !== accepted[index]) begin
      fail($sformatf("out_valid %b, expected %b", out_valid, accepted[index]));
    end else if (accepted[index]) begin
      check_symbol(accepted_tag[index], accepted_data[index]);
    end else if (out_data !== held_data || out_phase !== held_phase) begin
      fail($sformatf("out_data 0x%08x out_phase 0x%03x changed while out_valid is low, held 0x%08x 0x%03x",
                     out_data, out_phase, held_data, held_phase));
    end
    held_data = out_data;
    held_phase = out_phase;
  endfunction

  // SYMBOL SIDE

  bit          noisy = 0;     // junk on inputs that must be ignored
  logic [31:0] quiet_data = '0;

  task automatic tick();
    @(negedge clk);
    cycle++;
    accepted[cycle & 127] = 0;
    check_outputs();
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog");
      finish_run();
    end
  endtask

  task automatic drive(input logic valid, input logic start, input logic [31:0] data, input logic [1:0] tag);
    tick();
    in_valid = valid;
    in_start = start;
    in_data = data;
    if (valid) begin
      accepted[cycle & 127] = 1;
      accepted_tag[cycle & 127] = tag;
      accepted_data[cycle & 127] = data;
      quiet_data = data;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      if (noisy) drive(1'b0, junk_state[7], junk(), TAG_FULL);
      else drive(1'b0, 1'b0, quiet_data, TAG_FULL);
    end
  endtask

  // QPSK points at level 48, rotated by theta (units of 2*pi/4096), with a
  // little noise so that the low bits of the metrics move.
  function automatic logic [31:0] channel_symbol(input int theta);
    real         angle;
    real         values [4];
    logic [31:0] bits;
    logic [31:0] word;
    int          value;
    angle = 2.0 * 3.141592653589793 * theta / 4096.0;
    bits = data_random();
    for (int pol = 0; pol < 2; pol++) begin
      real in_phase;
      real quadrature;
      in_phase = bits[2 * pol] ? 48.0 : -48.0;
      quadrature = bits[2 * pol + 1] ? 48.0 : -48.0;
      values[2 * pol] = in_phase * $cos(angle) - quadrature * $sin(angle);
      values[2 * pol + 1] = in_phase * $sin(angle) + quadrature * $cos(angle);
    end
    word = '0;
    for (int component = 0; component < 4; component++) begin
      value = int'(values[component]) + int'(bits[8 + 3 * component +: 3]) - 3;
      if (value > 127) value = 127;
      if (value < -128) value = -128;
      word[8 * component +: 8] = 8'(value);
    end
    return word;
  endfunction

  task automatic block(input int theta, input int length = 64, input logic [1:0] tag = TAG_FULL);
    for (int position = 0; position < length; position++)
      drive(1'b1, position == 0, channel_symbol(theta), tag);
  endtask

  // Symbols outside a block, whose data differs between the passes.
  task automatic outside(input int count, input logic [1:0] tag = TAG_PHASE);
    repeat (count) drive(1'b1, 1'b0, data_random() ^ (pass == 0 ? 32'h0 : 32'h5A5A_A5A5), tag);
  endtask

  // APB MASTER

  // The master drives on the falling pclk edge and samples there too, since
  // the slave outputs change only on the rising edge.
  bit apb_busy = 0;

  task automatic apb_idle();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    if (noisy) begin
      apb_write = junk_state[3];
      apb_addr = 12'(junk());
      apb_wdata = junk();
    end
  endtask

  always @(negedge pclk) begin
    if (noisy && !apb_busy) apb_idle();
  end

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits;
    apb_busy = 1;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = write ? wdata : junk();
    @(negedge pclk);
    apb_enable = 1'b1;
    waits = 0;
    while (apb_ready !== 1'b1) begin
      if (apb_ready !== 1'b0) fail("apb_ready unknown");
      if (apb_slverr !== 1'b0 || apb_rdata !== 32'd0) fail("apb_slverr or apb_rdata set before apb_ready");
      if (++waits > 40) begin
        fail($sformatf("no apb_ready at 0x%03x", addr));
        finish_run();
      end
      @(negedge pclk);
    end
    rdata = apb_rdata;
    error = apb_slverr;
    if (write && rdata !== 32'd0) fail($sformatf("apb_rdata 0x%08x at the end of a write", rdata));
    @(negedge pclk);
    apb_idle();
    if (apb_ready !== 1'b0) fail("apb_ready high after the access ended");
    apb_busy = 0;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data, input bit refused = 0);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, addr, data, rdata, error);
    if (error !== refused)
      fail($sformatf("write of 0x%08x to 0x%03x: PSLVERR %b, expected %b", data, addr, error, refused));
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    apb_access(1'b0, addr, 32'd0, data, error);
    if (error !== 1'b0) fail($sformatf("PSLVERR on a read of 0x%03x", addr));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = FULL);
    logic [31:0] data;
    read_register(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read 0x%03x gave 0x%08x, expected 0x%08x (mask 0x%08x)", addr, data, expected, mask));
  endtask

  // Reads that pass 1 compares with pass 0.
  logic [31:0] recorded_reads [READ_DEPTH];
  int          read_index = 0;

  task automatic read_compare(input logic [11:0] addr);
    logic [31:0] data;
    read_register(addr, data);
    if (read_index >= READ_DEPTH) begin
      fail("more reads than the record holds");
    end else if (pass == 0) begin
      recorded_reads[read_index] = data;
      $display("%s: read 0x%03x gave 0x%08x", step, addr, data);
    end else if (data !== recorded_reads[read_index]) begin
      fail($sformatf("read %0d of 0x%03x gave 0x%08x, pass 0 gave 0x%08x", read_index, addr, data,
                     recorded_reads[read_index]));
    end
    read_index++;
  endtask

  // The symbol side idles while the APB side works, so every access lands
  // between blocks.
  task automatic bus_write(input logic [11:0] addr, input logic [31:0] data, input bit refused = 0);
    fork
      write_register(addr, data, refused);
      begin
        #0;
        while (apb_busy) idle(1);
      end
    join
  endtask

  task automatic bus_read_compare(input logic [11:0] addr);
    fork
      read_compare(addr);
      begin
        #0;
        while (apb_busy) idle(1);
      end
    join
  endtask

  task automatic bus_read_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = FULL);
    fork
      read_expect(addr, expected, mask);
      begin
        #0;
        while (apb_busy) idle(1);
      end
    join
  endtask

  task automatic live_reads();
    bus_read_compare(DECISION);
    bus_read_compare(EST);
    bus_read_compare(COUNT);
    bus_read_compare(STATUS);
  endtask

  // RESETS

  // Outputs in flight are lost at a reset, and out_data and out_phase must
  // read 0 from the release on.
  task automatic resets(input bit core, input bit apb);
    realtime began;
    idle(1);
    checking = 0;
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    began = $realtime;
    while ($realtime - began < RESET_NS) idle(1);
    for (int index = 0; index < 128; index++) accepted[index] = 0;
    held_data = '0;
    held_phase = '0;
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1;

    // The first two cycles after rst_n drop symbols, and the APB side sees
    // the core released within four pclk cycles.
    idle(50);
  endtask

  // SETTINGS

  function automatic logic [31:0] grid_word(input int tile);
    int   angle;
    real  turn;
    angle = 64 * tile + 32;
    turn = 2.0 * 3.141592653589793 * angle / 4096.0;
    return {8'(int'($floor(64.0 * $sin(turn) + 0.5))), 8'(int'($floor(64.0 * $cos(turn) + 0.5))), 4'd0, 12'(angle)};
  endfunction

  localparam logic [3:0][15:0] ROTATIONS = {16'h0C3E, 16'hF83F, 16'h083F, 16'h0040};

  task automatic configure(input logic [15:0] tiles, input logic [3:0] lanes, input logic [3:0] window_code,
                           input logic [2:0] shift);
    bus_write(SLICE, 32'd48);
    bus_write(WINDOW, 32'(window_code));
    bus_write(FILTER, 32'(shift));
    bus_write(TILE_EN, 32'(tiles));
    bus_write(LANE_EN, 32'(lanes));
    for (int tile = 0; tile < 16; tile++) bus_write(GRID + 12'(4 * tile), grid_word(tile));
    for (int lane = 0; lane < 4; lane++) bus_write(ROT + 12'(4 * lane), 32'(ROTATIONS[lane]));
  endtask

  // RUN: IDLE STAGES

  // The same scored stream runs twice from reset. Pass 1 drives junk on
  // every input that must be ignored and other data in the symbols that no
  // tile scores, so a stage that loads while it should hold changes a
  // decision or an output of pass 1.
  task automatic idle_pass();
    output_index = 0;
    read_index = 0;
    noisy = (pass == 1);
    junk_state = 32'h2545_F491;
    data_state = 32'h6C07_8965;
    resets(1, 1);
    step = $sformatf("pass %0d acquisition", pass);
    configure(16'hFFFF, 4'b1011, 4'd1, 3'd1);
    bus_write(CTRL, CTRL_RUN);
    for (int index = 0; index < 3; index++) block(650);
    idle(7);
    block(650);
    idle(1);
    outside(20);
    block(660);
    block(660, 30);
    idle(3);
    block(670);
    idle(60);
    live_reads();

    // The tracking set starts in spine 0 and moves east into spine 1, so
    // each spine scores blocks with none of its own tiles in the set.
    step = $sformatf("pass %0d tracking", pass);
    bus_write(CTRL, CTRL_TRACK);
    for (int index = 0; index < 12; index++) begin
      block(650 - 50 * index);
      if (index % 3 == 1) idle(5);
      if (index % 3 == 2) idle(50);
    end
    idle(60);
    live_reads();

    // Held blocks, then unscored blocks with data that differs by pass.
    step = $sformatf("pass %0d holdover and unscored", pass);
    bus_write(CTRL, CTRL_HOLD);
    block(300);
    block(310);
    idle(60);
    live_reads();
    bus_write(CTRL, 32'd0);
    idle(30);
    for (int index = 0; index < 2; index++) begin
      for (int position = 0; position < 64; position++)
        drive(1'b1, position == 0, data_random() ^ (pass == 0 ? 32'h0 : 32'hA5A5_5A5A), TAG_PHASE);
      idle(4);
    end
    idle(60);
    live_reads();

    // Tiles 1 and 9 alone, one from each spine, then all tiles again.
    step = $sformatf("pass %0d single tiles", pass);
    bus_write(TILE_EN, 32'h0202);
    bus_write(CTRL, CTRL_RUN);
    for (int index = 0; index < 4; index++) block(100 + 10 * index);
    bus_write(CTRL, 32'd0);
    idle(60);
    bus_write(TILE_EN, 32'hFFFF);
    bus_write(LANE_EN, 32'h0F);
    bus_write(CTRL, CTRL_RUN);
    for (int index = 0; index < 3; index++) block(900);
    idle(60);
    live_reads();
    bus_write(CTRL, 32'd0);
    idle(30);
  endtask

  // RUN: ESTIMATE WRITES AT THE END OF BUSY

  // A scored block ends with run cleared, and EST is written from a given
  // number of cycles after its last symbol until the write is taken. The
  // decision must never overwrite the written estimate, which the next
  // block's outputs carry.
  task automatic estimate_write_after(input int pause, input int delay, input logic [11:0] value);
    logic [31:0] rdata;
    logic        error;
    int          refused;
    int          last_symbol;
    bit          done;

    bus_write(CTRL, CTRL_RUN);
    idle(pause);
    done = 0;
    fork
      begin
        block(200 + 40 * delay);
        last_symbol = cycle;
        while (!done) idle(1);
      end
      begin
        @(negedge pclk);
        write_register(CTRL, 32'd0);
        done = 1;
      end
    join

    refused = 0;
    done = 0;
    fork
      begin
        repeat (delay) @(negedge clk);
        while (!done) begin
          apb_access(1'b1, EST, 32'(value), rdata, error);
          if (!error) begin
            $display("EST write from %0d cycles after the last symbol: taken after %0d refusals, done %0d cycles after it",
                     delay, refused, cycle - last_symbol);
            done = 1;
          end else if (++refused > 40) begin
            fail("EST write refused 40 times after the last scored block");
            done = 1;
          end
        end
      end
      begin
        idle(delay + 1);
        while (!done) idle(1);
      end
    join

    // A write started with the last symbol crosses in under four pclk
    // cycles, so it reaches the core before the block's decision.
    if (delay == 0 && refused == 0) fail("EST write taken before the block's decision");
    bus_read_expect(EST, 32'(value));
    idle(LATENCY + 4);
    phase_checks = 1;
    expected_phase = value;
    for (int position = 0; position < 64; position++) drive(1'b1, position == 0, junk(), TAG_FULL);
    idle(LATENCY + 4);
    phase_checks = 0;
  endtask

  // RUN: RESET VALUES

  task automatic expect_reset_values();
    bus_read_expect(ID, 32'h4350_5204);
    bus_read_expect(CTRL, 32'd0);
    bus_read_expect(STATUS, 32'd0);
    bus_read_expect(SLICE, 32'd0);
    bus_read_expect(WINDOW, 32'd0);
    bus_read_expect(FILTER, 32'd0);
    bus_read_expect(TILE_EN, 32'd0);
    bus_read_expect(LANE_EN, 32'd0);
    bus_read_expect(EST, 32'd0);
    bus_read_expect(DECISION, 32'd0);
    bus_read_expect(COUNT, 32'd0);
    for (int tile = 0; tile < 16; tile++) bus_read_expect(GRID + 12'(4 * tile), 32'd0);
    for (int lane = 0; lane < 4; lane++) bus_read_expect(ROT + 12'(4 * lane), 32'd0);
  endtask

  // Every register away from its reset value, with a decision, a broken
  // block and a held block in flight when the reset comes.
  task automatic leave_reset_values();
    configure(16'h0020, 4'b0110, 4'd0, 3'd0);
    bus_write(GRID + 12'(4 * 5), 32'h2D3B_0123);
    bus_write(CTRL, CTRL_RUN);
    block(300);
    block(300, 20);
    idle(60);
    bus_read_expect(EST, 32'h123);
    bus_read_expect(DECISION, 32'h8500_0000, 32'hFF00_0000);
    bus_read_expect(COUNT, 32'h0001_0002);

    // The first block decided at +291 codes against the reset estimate 0,
    // which sets jump, and a write of bit 2 clears it alone.
    bus_read_expect(STATUS, 32'h7);
    bus_write(STATUS, 32'h4);
    bus_read_expect(STATUS, 32'h3);
    bus_write(CTRL, CTRL_HOLD | CTRL_TRACK);
    bus_read_expect(CTRL, 32'h7);
    block(300);
    block(300, 10);
  endtask

  // The first scored block after a reset moves the estimate to tile 5's
  // angle, since W = 1 and the shift is 0.
  task automatic first_block_moves();
    configure(16'h0020, 4'b0110, 4'd0, 3'd0);
    bus_write(GRID + 12'(4 * 5), 32'h2D3B_0123);
    bus_write(CTRL, CTRL_RUN);
    block(300);
    idle(60);
    bus_read_expect(EST, 32'h123);
    bus_read_expect(DECISION, 32'h8500_0000, 32'hFF00_0000);
    bus_write(CTRL, 32'd0);
    idle(30);
  endtask

  task automatic reset_pass();
    step = "power-on reset";
    noisy = 1;
    resets(1, 1);
    expect_reset_values();
    outside(40, TAG_IDENTITY);
    idle(LATENCY + 4);
    first_block_moves();

    step = "rst_n alone";
    leave_reset_values();
    resets(1, 0);
    expect_reset_values();
    outside(40, TAG_IDENTITY);
    idle(LATENCY + 4);
    first_block_moves();

    step = "both resets";
    leave_reset_values();
    resets(1, 1);
    expect_reset_values();
    outside(40, TAG_IDENTITY);
    idle(LATENCY + 4);
    first_block_moves();
  endtask

  // MAIN

  initial begin : main
    rst_n = 1'b0;
    presetn = 1'b0;
    in_valid = 1'b0;
    in_start = 1'b0;
    in_data = '0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    apb_idle();
    for (int index = 0; index < 128; index++) accepted[index] = 0;
    #0;
    $display("test %s, clk period %0.3f ns", test_name, clk_period);
    case (test_name)
      "idle_stages": begin
        for (pass = 0; pass < 2; pass++) idle_pass();
        if (output_index != recorded_total) fail("pass 1 gave fewer outputs than pass 0");
      end
      "estimate_write": begin
        resets(1, 1);
        configure(16'hFFFF, 4'b1111, 4'd0, 3'd0);
        // A request crosses on pclk edges, so the pause before the block
        // moves the block's end against pclk, and the first attempts of
        // the later starts reach the core around the cycle that busy falls.
        step = "EST written with the last symbol";
        estimate_write_after(10, 0, 12'h0A5);
        for (int index = 0; index < 12; index++) begin
          step = $sformatf("EST written 12 cycles after the block, pause %0d", 10 + index);
          estimate_write_after(10 + index, 12, 12'(12'h13B + 12'(91 * index)));
        end
      end
      "reset_values": reset_pass();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    idle(LATENCY + 10);
    finish_run();
  end

endmodule
