`timescale 1ns/1ps

module cpr_top_tb;

  // STIMULUS FORMAT
  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_HEADER = 4'd1;
  localparam logic [3:0] OP_STREAM = 4'd2;
  localparam logic [3:0] OP_IDLE = 4'd3;
  localparam logic [3:0] OP_POST = 4'd4;
  localparam logic [3:0] OP_WAIT = 4'd5;
  localparam logic [3:0] OP_CHECK_DONE = 4'd6;
  localparam logic [3:0] OP_CORE_RESET = 4'd7;
  localparam logic [3:0] OP_WAIT_PRESET_LOW = 4'd8;
  localparam logic [3:0] OP_MARK = 4'd9;
  localparam logic [3:0] OP_PHASE = 4'd10;
  localparam logic [3:0] OP_ALIGN = 4'd11;
  localparam logic [3:0] OP_CHOICE = 4'd12;
  localparam logic [3:0] OP_SWEEP = 4'd13;

  localparam logic [3:0] REQ_READ = 4'd0;
  localparam logic [3:0] REQ_WRITE = 4'd1;
  localparam logic [3:0] REQ_RETRY = 4'd2;
  localparam logic [3:0] REQ_XFER_RESET = 4'd3;
  localparam logic [3:0] REQ_RESET_ACCESS = 4'd4;
  localparam logic [3:0] REQ_XFER_RESET_READ = 4'd5;

  localparam logic [1:0] ERR_OK = 2'd0;
  localparam logic [1:0] ERR_FAIL = 2'd1;

  localparam logic [3:0] START_AFTER_CORE_RESET = 4'd1;
  localparam logic [3:0] START_IN_CORE_RESET = 4'd2;
  localparam logic [3:0] START_LATE_AFTER_CORE_RESET = 4'd3;

  localparam logic [3:0] IDLE_JUNK = 4'd0;
  localparam logic [3:0] IDLE_START_HIGH = 4'd1;
  localparam logic [3:0] IDLE_QUIET = 4'd2;

  localparam int OPS_DEPTH = 4096;
  localparam int SYMBOLS_DEPTH = 16384;
  localparam int SLOTS = 64;
  localparam int LATENCY = 96;
  localparam int DROPPED_AFTER_RESET = 2;    // cycles after rst_n rises
  localparam int GRACE = 5;                  // cycles for rst_n to reach the outputs
  localparam real RESET_NS = 50.0;
  localparam real PCLK_HALF_NS = 2.5;

  typedef struct packed {
    logic [3:0]  opcode;
    logic [3:0]  kind;
    logic [1:0]  err;
    logic        record;
    logic        alternative;
    logic [3:0]  start;
    logic [15:0] count;
    logic [3:0]  resets;
    logic [3:0]  sub;
    logic [11:0] addr;
    logic [11:0] aux;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
  } command_t;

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
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  logic core_reset_stream;    // rst_n from the symbol side
  logic core_reset_apb;       // rst_n from the APB side
  logic apb_reset;

  assign rst_n = !(core_reset_stream || core_reset_apb);
  assign presetn = !apb_reset;
  assign scan_en = 1'b0;
  assign scan_in = '0;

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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  string       test_name = "";
  string       cases_dir = "tests/cases";
  int          seed = 1;
  real         clk_period = 1.0;
  real         pclk_phase = 0.1;
  logic [31:0] junk_state = 32'h1;

  // Settings are read before the clocks start, because both clocks depend on them.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    junk_state = 32'h9E3779B9 ^ seed;
    pclk_phase = 0.1 + 0.1 * (seed % 4);
  end

  // CLOCKS
  initial begin
    clk = 1'b0;
    #0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The APB clock is offset from clk so that no edges of the two coincide.
  initial begin
    pclk = 1'b0;
    #0;
    #(pclk_phase);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  function automatic logic [31:0] junk();
    junk_state = junk_state * 32'd1664525 + 32'd1013904223;
    return junk_state;
  endfunction

  function automatic logic junk_bit();
    logic [31:0] value;
    value = junk();
    return value[31];
  endfunction

  // RESULTS
  int    errors = 0;
  int    first_error_cycle = 0;
  int    phase = 0;
  int    cycle = 0;

  // Code after $finish still runs until the process waits, and gate-level
  // runs reach it, so nothing is judged once the run has ended.
  bit    finished = 0;

  function automatic void fail(input string message);
    if (finished) return;
    errors++;
    if (errors == 1) first_error_cycle = cycle;
    if (errors <= 10) $display("BENCH FAIL %s (cycle %0d, %0.3f ns, phase %0d)", message, cycle, $realtime, phase);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %s: %0d errors", test_name, errors);
    end
  endfunction

  // STIMULUS FILES
  logic [159:0] ops [0:OPS_DEPTH-1];
  logic [32:0]  symbols [0:SYMBOLS_DEPTH-1];
  logic [43:0]  outputs [0:SYMBOLS_DEPTH-1];
  int           symbol_total = 0;
  int           output_total = 0;
  int           alternative_total = 0;
  int           watchdog_cycles = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case();
    string   base;
    command_t header;
    base = {cases_dir, "/", test_name};
    if (test_name == "" || !file_exists({base, ".ops"}) || !file_exists({base, ".sym"})
        || !file_exists({base, ".exp"})) begin
      fail($sformatf("no stimulus for test '%s' under %s", test_name, cases_dir));
      finish_run();
    end
    $readmemh({base, ".ops"}, ops);
    $readmemh({base, ".sym"}, symbols);
    $readmemh({base, ".exp"}, outputs);
    header = command_t'(ops[0]);
    if (header.opcode !== OP_HEADER) begin
      fail("stimulus file has no header");
      finish_run();
    end
    output_total = header.data;
    watchdog_cycles = header.expected;
    symbol_total = header.mask;
    alternative_total = header.count;
    if (symbol_total > SYMBOLS_DEPTH || output_total + alternative_total > SYMBOLS_DEPTH) begin
      fail("stimulus longer than the bench memories");
      finish_run();
    end
  endtask

  // APB QUEUE
  command_t apb_queue [$];
  bit       apb_active = 0;
  bit       apb_checking = 0;
  bit       either_ok = 0;
  int       served = 0;
  int       presetn_low_cycles = 0;
  int       pclk_count = 0;
  int       core_rise_pclk = 0;
  bit       core_seen_low = 0;

  // FREE OUTCOMES
  // A slot holds a stretch of outputs that may instead match its alternatives, which follow the
  // expected outputs in the file. Its outcome is 1 once the outputs match only the alternatives.
  int choice_first [SLOTS];
  int choice_length [SLOTS];
  int choice_alternative [SLOTS];
  int choice_outcome [SLOTS];    // -1 while no output has told the two apart
  int slots_open = 0;
  int pclk_falls = 0;

  function automatic int slot_of(input int index);
    for (int slot = 0; slot < slots_open; slot++)
      if (index >= choice_first[slot] && index < choice_first[slot] + choice_length[slot]) return slot;
    return -1;
  endfunction

  function automatic void check_sweep(input int first, input int length, input int reference);
    int switched;
    int reference_switched;
    switched = -1;
    for (int slot = first; slot < first + length; slot++) begin
      if (choice_outcome[slot] < 0) begin
        fail($sformatf("sweep: slot %0d has no outcome yet", slot));
        return;
      end
      if (slot > first && choice_outcome[slot] < choice_outcome[slot - 1]) begin
        fail($sformatf("sweep: slot %0d takes the write after the start, slot %0d before it", slot, slot - 1));
        return;
      end
      if (switched < 0 && choice_outcome[slot] == 1) switched = slot - first;
    end
    $display("sweep of slots %0d to %0d: the write is taken first from position %0d", first, first + length - 1,
             switched);
    if (switched < 1 || switched > length - 2) begin
      fail($sformatf("sweep of slots %0d to %0d does not surround the cycle that the write reaches the core",
                     first, first + length - 1));
      return;
    end
    if (reference > 0) begin
      reference_switched = -1;
      for (int slot = reference - 1; slot < reference - 1 + length; slot++)
        if (reference_switched < 0 && choice_outcome[slot] == 1) reference_switched = slot - reference + 1;
      if (switched != reference_switched)
        fail($sformatf("sweep of slots %0d to %0d switches at position %0d, the one from slot %0d at %0d",
                       first, first + length - 1, switched, reference - 1, reference_switched));
    end
  endfunction

  initial forever begin
    @(negedge pclk);
    pclk_falls++;
  end

  // OUTPUT CHECKS
  bit          accepted [0:127];
  int          after_rise [0:127];     // cycles after rst_n rose, for a dropped symbol
  int          entered = 0;
  int          emitted = 0;
  int          next_output = 0;
  logic [31:0] held_data = '0;
  logic [11:0] held_phase = '0;
  bit          checking = 0;
  bit          core_was_low = 1;
  int          grace_left = 0;
  int          last_low_cycle = 0;
  int          throughput_begin = -1;
  int          throughput_end = -1;
  int          throughput_outputs = 0;

  function automatic bit core_low();
    return core_reset_stream || core_reset_apb;
  endfunction

  function automatic void check_outputs();
    bit expect_valid;

    if (core_low() && !core_was_low && checking) grace_left = GRACE;
    core_was_low = core_low();
    if (!checking) return;

    expect_valid = accepted[(cycle - LATENCY) & 127];
    if (out_valid === 1'b1 && cycle >= throughput_begin + LATENCY && throughput_begin >= 0
        && (throughput_end < 0 || cycle < throughput_end + LATENCY))
      throughput_outputs++;

    // Outputs in flight may still leave in the first cycles of rst_n.
    if (grace_left > 0) begin
      grace_left--;
      if (out_valid === 1'b1) begin
        if (!expect_valid) fail("out_valid high for no symbol while rst_n takes effect");
        else check_symbol();
      end
      if (grace_left == 0) begin
        next_output += entered - emitted;
        emitted = entered;
        for (int index = 0; index < 128; index++) accepted[index] = 0;
        held_data = '0;
        held_phase = '0;
      end
      return;
    end

    if (out_valid === 1'b1 && !expect_valid && after_rise[(cycle - LATENCY) & 127] > 0) begin
      fail($sformatf("a symbol driven in cycle %0d after rst_n rose left the design, the first %0d are dropped",
                     after_rise[(cycle - LATENCY) & 127], DROPPED_AFTER_RESET));
      return;
    end
    if (out_valid !== expect_valid) begin
      fail($sformatf("out_valid %b, expected %b", out_valid, expect_valid));
      return;
    end
    if (expect_valid) begin
      check_symbol();
    end else if (out_data !== held_data || out_phase !== held_phase) begin
      fail($sformatf("out_data/out_phase 0x%08x/0x%03x changed while out_valid is low, held 0x%08x/0x%03x",
                     out_data, out_phase, held_data, held_phase));
      held_data = out_data;
      held_phase = out_phase;
    end
  endfunction

  function automatic void check_symbol();
    logic [43:0] expected;
    logic [43:0] alternative;
    int          slot;
    if (next_output >= output_total) begin
      fail("more output symbols than the model gives");
      return;
    end
    expected = outputs[next_output];
    slot = slot_of(next_output);
    if (slot >= 0) begin
      alternative = outputs[output_total + choice_alternative[slot] + next_output - choice_first[slot]];
      if (choice_outcome[slot] < 0 && {out_phase, out_data} !== expected
          && {out_phase, out_data} === alternative) begin
        choice_outcome[slot] = 1;
      end else if (choice_outcome[slot] < 0 && {out_phase, out_data} === expected
                   && {out_phase, out_data} !== alternative) begin
        choice_outcome[slot] = 0;
      end
      if (choice_outcome[slot] == 1 || (choice_outcome[slot] < 0 && {out_phase, out_data} === alternative))
        expected = alternative;
      if (choice_outcome[slot] < 0 && next_output == choice_first[slot] + choice_length[slot] - 1)
        fail($sformatf("slot %0d: the outputs never told the two outcomes apart", slot));
    end
    if ({out_phase, out_data} !== expected)
      fail($sformatf("output %0d: out_data 0x%08x out_phase 0x%03x, expected 0x%08x 0x%03x%s",
                     next_output, out_data, out_phase, expected[31:0], expected[43:32],
                     slot >= 0 && choice_outcome[slot] < 0
                       ? $sformatf(" or 0x%08x 0x%03x", alternative[31:0], alternative[43:32]) : ""));
    next_output++;
    emitted++;
    held_data = out_data;
    held_phase = out_phase;
  endfunction

  // SYMBOL SIDE
  int symbol_index = 0;

  task automatic tick();
    @(negedge clk);
    cycle++;
    accepted[cycle & 127] = 0;
    after_rise[cycle & 127] = 0;
    check_outputs();
    if (cycle > watchdog_cycles && watchdog_cycles > 0) begin
      fail("watchdog: the run took far longer than its stimulus");
      finish_run();
    end
    if (errors > 0 && cycle > first_error_cycle + 300) finish_run();
  endtask

  task automatic drive(input logic valid, input logic start, input logic [31:0] data);
    in_valid = valid;
    in_start = start;
    in_data = data;
    if (core_low()) last_low_cycle = cycle;
    if (valid && !core_low() && cycle - last_low_cycle > DROPPED_AFTER_RESET) begin
      accepted[cycle & 127] = 1;
      entered++;
    end else if (valid && !core_low()) begin
      after_rise[cycle & 127] = cycle - last_low_cycle;
    end
  endtask

  task automatic drive_idle(input logic [3:0] mode);
    case (mode)
      IDLE_START_HIGH: drive(1'b0, 1'b1, junk());
      IDLE_QUIET:      drive(1'b0, 1'b0, in_data);
      default:         drive(1'b0, junk_bit(), junk());
    endcase
  endtask

  task automatic drive_symbol();
    logic [32:0] entry;
    if (symbol_index >= symbol_total) begin
      fail("stimulus asks for more symbols than its file holds");
      finish_run();
    end
    entry = symbols[symbol_index];
    symbol_index++;
    drive(1'b1, entry[32], entry[31:0]);
  endtask

  task automatic idle_until_apb_done();
    int waited;
    waited = 0;
    while (apb_queue.size() != 0 || apb_active) begin
      tick();
      drive_idle(IDLE_JUNK);
      waited++;
      if (waited > 20000) begin
        fail("APB accesses did not complete");
        finish_run();
      end
    end
  endtask

  task automatic core_reset(input real length_ns);
    realtime started;
    tick();
    core_reset_stream = 1'b1;
    started = $realtime;
    drive(1'b1, junk_bit(), junk());
    forever begin
      tick();
      if ($realtime - started >= length_ns) break;
      drive(1'b1, junk_bit(), junk());
    end
    core_reset_stream = 1'b0;
    drive(1'b1, junk_bit(), junk());
    repeat (DROPPED_AFTER_RESET - 1) begin
      tick();
      drive(1'b1, junk_bit(), junk());
    end
  endtask

  task automatic finish_stimulus();
    idle_until_apb_done();
    repeat (LATENCY + 40) begin
      tick();
      drive_idle(IDLE_JUNK);
    end
    if (next_output != output_total)
      fail($sformatf("%0d output symbols seen, the model gives %0d", next_output, output_total));
    if (symbol_index != symbol_total)
      fail($sformatf("%0d symbols driven, the stimulus holds %0d", symbol_index, symbol_total));
    if (throughput_begin >= 0 && throughput_end > throughput_begin)
      $display("FIGURE throughput_symbols_per_cycle %0.4f",
               real'(throughput_outputs) / real'(throughput_end - throughput_begin));
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  endtask

  initial begin : symbol_side
    command_t command;
    int       op_index;
    int       waited;

    in_valid = 1'b0;
    in_start = 1'b0;
    in_data = '0;
    core_reset_stream = 1'b1;
    for (int index = 0; index < 128; index++) begin
      accepted[index] = 0;
      after_rise[index] = 0;
    end
    #0;
    load_case();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    // Both resets start at time zero and last their minimum length.
    while ($realtime < RESET_NS) begin
      tick();
      drive_idle(IDLE_JUNK);
    end
    tick();
    core_reset_stream = 1'b0;
    checking = 1;
    held_data = '0;
    held_phase = '0;
    drive_idle(IDLE_JUNK);
    while (!presetn) begin
      tick();
      drive_idle(IDLE_JUNK);
    end

    for (op_index = 1; op_index < OPS_DEPTH; op_index++) begin
      command = command_t'(ops[op_index]);
      case (command.opcode)
        OP_END: finish_stimulus();
        OP_STREAM: begin
          repeat (int'(command.count)) begin
            tick();
            drive_symbol();
          end
        end
        OP_IDLE: begin
          repeat (int'(command.count)) begin
            tick();
            drive_idle(command.kind);
          end
        end
        OP_POST: apb_queue.push_back(command);
        OP_WAIT: idle_until_apb_done();
        OP_CHECK_DONE: begin
          if (served < int'(command.count))
            fail($sformatf("posted access %0d still open where the stimulus needs it complete", command.count));
        end
        OP_CORE_RESET: core_reset(real'(command.count));
        OP_WAIT_PRESET_LOW: begin
          waited = 0;
          while (presetn) begin
            tick();
            drive_idle(IDLE_JUNK);
            if (++waited > 1000) begin
              fail("presetn never fell");
              finish_run();
            end
          end
        end
        OP_MARK: begin
          if (command.kind[0]) begin
            $display("FIGURE power_to_ns %0.1f", $realtime);
            if (command.kind[1]) throughput_end = cycle + 1;
          end else begin
            $display("FIGURE power_from_ns %0.1f", $realtime);
            if (command.kind[1]) throughput_begin = cycle + 1;
          end
        end
        OP_PHASE: phase = int'(command.count);
        OP_ALIGN: begin
          waited = pclk_falls;
          while (pclk_falls == waited) begin
            tick();
            drive_idle(IDLE_JUNK);
          end
        end
        OP_CHOICE: begin
          if (int'(command.count) != slots_open || slots_open >= SLOTS
              || int'(command.expected) + int'(command.mask) > alternative_total) begin
            fail($sformatf("slot %0d out of order or past the alternatives", command.count));
            finish_run();
          end
          choice_first[slots_open] = int'(command.data);
          choice_length[slots_open] = int'(command.mask);
          choice_alternative[slots_open] = int'(command.expected);
          choice_outcome[slots_open] = -1;
          slots_open++;
        end
        OP_SWEEP: check_sweep(int'(command.count), int'(command.data), int'(command.expected));
        default: begin
          fail($sformatf("unknown stimulus opcode %0d at line %0d", command.opcode, op_index));
          finish_run();
        end
      endcase
    end
    fail("stimulus has no end");
    finish_run();
  end

  // APB SIDE

  // The master drives on the falling pclk edge and samples a quarter period later, where the slave
  // outputs hold the values that the next rising edge will see.
  function automatic void apb_check();
    pclk_count++;
    if (core_low()) begin
      core_seen_low = 1;
    end else if (core_seen_low) begin
      core_seen_low = 0;
      core_rise_pclk = pclk_count;
    end
    if (apb_reset) presetn_low_cycles++;
    else presetn_low_cycles = 0;
    if (!apb_checking) return;
    if (apb_ready !== 1'b0 && apb_ready !== 1'b1) fail("apb_ready unknown");
    if (presetn_low_cycles > 3 && apb_ready !== 1'b0) fail("apb_ready high while presetn is low");
    if (apb_ready !== 1'b1 && apb_slverr !== 1'b0) fail("apb_slverr high without apb_ready");
    if (!(apb_ready === 1'b1 && apb_write === 1'b0) && apb_rdata !== 32'h0)
      fail($sformatf("apb_rdata 0x%08x outside the end of a read", apb_rdata));
  endfunction

  initial begin : apb_monitor
    forever begin
      @(negedge pclk);
      #(PCLK_HALF_NS / 2.0);
      apb_check();
    end
  end

  function automatic void bus_idle();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endfunction

  // Called at the falling edge that begins the setup phase. Returns a quarter period after the
  // falling edge before the rising edge that completes the access.
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            input bit abandon, output bit done, output logic error, output logic [31:0] rdata);
    done = 0;
    error = 1'b0;
    rdata = '0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = write ? wdata : junk();
    @(negedge pclk);
    if (abandon && apb_reset) begin
      bus_idle();
      return;
    end
    apb_enable = 1'b1;
    for (int waits = 0; waits < 64; waits++) begin
      #(PCLK_HALF_NS / 2.0);
      if (abandon && apb_reset) return;
      if (apb_ready === 1'b1) begin
        done = 1;
        error = apb_slverr;
        rdata = apb_rdata;
        if (error !== 1'b0 && error !== 1'b1) fail("apb_slverr unknown at the end of an access");
        if (waits < 2 && error === 1'b0)
          fail($sformatf("access to 0x%03x ended OKAY after %0d wait states, before its acknowledge could cross",
                         addr, waits));
        return;
      end
      @(negedge pclk);
    end
    fail($sformatf("no apb_ready within 64 pclk cycles at 0x%03x", addr));
  endtask

  function automatic void judge(input command_t command, input logic write, input bit done, input logic error,
                                input logic [31:0] rdata);
    logic [31:0] expected;
    if (!done) begin
      fail($sformatf("access to 0x%03x abandoned", command.addr));
      return;
    end
    if (command.err == ERR_OK && error)
      fail($sformatf("PSLVERR on %s at 0x%03x", write ? "write" : "read", command.addr));
    if (command.err == ERR_FAIL && !error)
      fail($sformatf("no PSLVERR on %s at 0x%03x", write ? "write" : "read", command.addr));
    if (command.record) either_ok = !error;
    if (!write && !error) begin
      expected = command.alternative && !either_ok ? command.data : command.expected;
      if (command.alternative && command.count != 0) begin
        if (int'(command.count) > slots_open || choice_outcome[command.count - 1] < 0) begin
          fail($sformatf("read of 0x%03x needs the outcome of slot %0d, not yet seen", command.addr,
                         command.count - 1));
          return;
        end
        expected = choice_outcome[command.count - 1] == 1 ? command.data : command.expected;
      end
      if ((rdata & command.mask) !== (expected & command.mask))
        fail($sformatf("read 0x%03x gave 0x%08x, expected 0x%08x (mask 0x%08x)",
                       command.addr, rdata, expected, command.mask));
    end
  endfunction

  function automatic void judge_cut(input command_t command, input logic write, input bit done, input logic error,
                                    input logic [31:0] rdata);
    if (!done || error !== 1'b0) return;
    if (command.err == ERR_FAIL)
      fail($sformatf("%s at 0x%03x cut by a reset ended OKAY, its normal outcome is PSLVERR",
                     write ? "write" : "read", command.addr));
    else if (!write && (rdata & command.mask) !== (command.expected & command.mask))
      fail($sformatf("read 0x%03x cut by a reset ended OKAY with 0x%08x, expected 0x%08x (mask 0x%08x) or PSLVERR",
                     command.addr, rdata, command.expected, command.mask));
  endfunction

  task automatic wait_for_start(input command_t command);
    bit seen_low;
    int waited;
    seen_low = 0;
    waited = 0;
    case (command.start)
      START_AFTER_CORE_RESET: begin
        forever begin
          if (core_low()) seen_low = 1;
          else if (seen_low) break;
          bus_idle();
          @(negedge pclk);
          if (++waited > 2000) begin
            fail("rst_n never rose");
            break;
          end
        end
      end
      START_LATE_AFTER_CORE_RESET: begin
        while (pclk_count - core_rise_pclk < int'(command.aux)) begin
          bus_idle();
          @(negedge pclk);
        end
      end
      START_IN_CORE_RESET: begin
        while (!core_low()) begin
          bus_idle();
          @(negedge pclk);
          if (++waited > 2000) begin
            fail("rst_n never fell");
            break;
          end
        end
        repeat (int'(command.aux)) begin
          bus_idle();
          @(negedge pclk);
        end
      end
      default: ;
    endcase
  endtask

  function automatic void set_resets(input logic [3:0] which, input logic level);
    if (which[0]) core_reset_apb = level;
    if (which[1]) apb_reset = level;
  endfunction

  task automatic serve(input command_t command);
    bit          done;
    logic        error;
    logic [31:0] rdata;
    int          attempts;
    int          refused;

    case (command.kind)
      REQ_READ, REQ_WRITE: begin
        wait_for_start(command);
        apb_access(command.kind == REQ_WRITE, command.addr, command.data, 1, done, error, rdata);
        judge(command, command.kind == REQ_WRITE, done, error, rdata);
      end

      // A locked register written until accepted; busy must clear in bounded time.
      REQ_RETRY: begin
        refused = 0;
        for (attempts = 0; attempts < int'(command.count); attempts++) begin
          if (attempts > 0) @(negedge pclk);
          apb_access(1'b1, command.addr, command.data, 0, done, error, rdata);
          if (!error) break;
          refused++;
        end
        if (attempts == int'(command.count))
          fail($sformatf("write to 0x%03x refused %0d times, busy never cleared", command.addr, refused));
        if (refused < command.sub)
          fail($sformatf("write to 0x%03x accepted while a scored block was in flight", command.addr));
      end

      // A write or a read with a reset asserted a given number of clk cycles after its setup phase
      // began. It completes either normally or with PSLVERR, so an access whose normal outcome is
      // PSLVERR never ends OKAY, and a read that ends OKAY returns the expected value.
      REQ_XFER_RESET, REQ_XFER_RESET_READ: begin
        fork
          begin
            repeat (int'(command.count)) @(negedge clk);
            #(clk_period / 4.0);
            set_resets(command.resets, 1'b1);
            #(RESET_NS);
            set_resets(command.resets, 1'b0);
          end
          begin
            apb_access(command.kind == REQ_XFER_RESET, command.addr, command.data, 1, done, error, rdata);
            judge_cut(command, command.kind == REQ_XFER_RESET, done, error, rdata);
            @(negedge pclk);
            bus_idle();
          end
        join
      end

      // A reset pulse of the given number of pclk cycles, with one access begun a given number of
      // cycles into it. The master holds that access across the end of presetn.
      REQ_RESET_ACCESS: begin
        fork
          begin
            set_resets(command.resets, 1'b1);
            repeat (int'(command.aux)) @(negedge pclk);
            set_resets(command.resets, 1'b0);
          end
          begin
            bus_idle();
            repeat (int'(command.count)) @(negedge pclk);
            apb_access(command.sub[0], command.addr, command.data, 0, done, error, rdata);
            judge(command, command.sub[0], done, error, rdata);
            @(negedge pclk);
            bus_idle();
          end
        join
      end

      default: fail($sformatf("unknown APB request %0d", command.kind));
    endcase
    served++;
  endtask

  initial begin : apb_master
    command_t command;
    core_reset_apb = 1'b0;
    apb_reset = 1'b1;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    bus_idle();
    #0;
    while ($realtime < RESET_NS) @(negedge pclk);
    apb_reset = 1'b0;
    apb_checking = 1;
    forever begin
      @(negedge pclk);
      if (apb_queue.size() != 0) begin
        command = apb_queue.pop_front();
        apb_active = 1;
        serve(command);
        apb_active = 0;
      end else begin
        bus_idle();
      end
    end
  end

endmodule
