// Fixed delay of the symbol stream in two SRAM banks of symbol pairs.
module cpr_symbol_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        symbol_valid,
  input  logic        symbol_start,
  input  logic [31:0] symbol_data,
  output logic        delayed_valid,
  output logic        delayed_start,
  output logic [31:0] delayed_data
);

  // A pair written at word w is read back PAIR_DELAY words later, in the
  // cycle that writes word w + PAIR_DELAY. The delay is odd, so that read
  // and write always fall in different banks.
  localparam int PAIR_DELAY = 39;
  localparam int FLAG_STAGES = PAIR_DELAY + 2;
  localparam logic [7:0] READ_OFFSET = 8'(PAIR_DELAY);
  localparam logic [6:0] DRAIN_CYCLES = 7'(2 * PAIR_DELAY + 6);  // input register to output register

  // ACTIVITY

  // The whole buffer stops while no symbol is in flight. The delay does not
  // depend on the phase at which the stream resumes.
  logic       active;
  logic [6:0] drain_count;
  logic       control_clock;

  assign active = symbol_valid | (drain_count != '0);

  cpr_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (active),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (control_clock)
  );

  // PAIR PHASE AND WORD COUNTER

  logic       second;          // the input register holds the second symbol of a pair
  logic [7:0] word;
  logic [6:0] read_row;

  assign read_row = 7'((word - READ_OFFSET) >> 1);

  always_ff @(posedge control_clock) begin
    if (rst) begin
      drain_count <= '0;
      second <= 1'b0;
      word <= '0;
    end else begin
      if (symbol_valid) begin
        drain_count <= DRAIN_CYCLES;
      end else begin
        drain_count <= drain_count - 7'd1;
      end
      second <= ~second;
      if (second) begin
        word <= word + 8'd1;
      end
    end
  end

  // FIRST SYMBOL OF A PAIR

  logic        first_valid;
  logic        first_start;
  logic [31:0] first_data;
  logic        first_clock;

  always_ff @(posedge control_clock) begin
    if (rst) begin
      first_valid <= 1'b0;
      first_start <= 1'b0;
    end else if (~second) begin
      first_valid <= symbol_valid;
      first_start <= symbol_start;
    end
  end

  cpr_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (~second & symbol_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_data <= symbol_data;
  end

  // PAIR FLAGS

  // Flags of a pair are {second start, second valid, first start, first
  // valid}. The chain moves once per pair, beside the word in the SRAM.
  logic [FLAG_STAGES-1:0][3:0] flag_chain;
  logic                        flag_clock;
  logic                        read_needed;

  assign read_needed = flag_chain[PAIR_DELAY-1][0] | flag_chain[PAIR_DELAY-1][2];

  cpr_clock_gate u_flag_gate (
    .clk     (clk),
    .enable  (active & second),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (flag_clock)
  );

  always_ff @(posedge flag_clock) begin
    if (rst) begin
      flag_chain <= '0;
    end else begin
      flag_chain <= {flag_chain[FLAG_STAGES-2:0], {symbol_start, symbol_valid, first_start, first_valid}};
    end
  end

  // SRAM INPUT REGISTERS

  // Both banks are accessed in the cycle after a pair is complete, one for
  // the write and the other for the read of the pair PAIR_DELAY words back.
  logic [1:0]      bank_enable;
  logic [1:0]      bank_write;
  logic [1:0][6:0] bank_address;
  logic [63:0]     write_data;
  logic            pair_valid;
  logic            write_clock;

  assign pair_valid = symbol_valid | first_valid;

  always_ff @(posedge control_clock) begin
    if (rst) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else if (second) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (word[0] == 1'(bank)) begin
          bank_enable[bank] <= pair_valid;
          bank_write[bank] <= 1'b1;
        end else begin
          bank_enable[bank] <= read_needed;
          bank_write[bank] <= 1'b0;
        end
      end
    end else begin
      bank_enable <= '0;
      bank_write <= '0;
    end
  end

  always_ff @(posedge control_clock) begin
    if (second) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (word[0] == 1'(bank)) begin
          bank_address[bank] <= word[7:1];
        end else begin
          bank_address[bank] <= read_row;
        end
      end
    end
  end

  cpr_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (second & pair_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= {symbol_data, first_data};
  end

  // BANKS

  logic [1:0][63:0] read_data;

  cpr_sram_128x64 u_bank_0 (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata (write_data),
    .rdata (read_data[0])
  );

  cpr_sram_128x64 u_bank_1 (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata (write_data),
    .rdata (read_data[1])
  );

  // UNPACK

  // A word read in cycle x is on the bank output in x+1 and x+2. The first
  // symbol is taken in x+1, when the word counter's bit 0 names the bank
  // read, and the second in x+2, when it names the other bank.
  logic        unpack_valid;
  logic        unpack_start;
  logic [31:0] unpack_data;
  logic        next_valid;
  logic        next_start;
  logic [31:0] next_data;
  logic        unpack_clock;
  logic        read_valid;
  logic        read_start;
  logic [31:0] read_symbol;

  always_comb begin
    if (second) begin
      next_valid = flag_chain[PAIR_DELAY][0];
      next_start = flag_chain[PAIR_DELAY][1];
      next_data = read_data[word[0]][31:0];
    end else begin
      next_valid = flag_chain[PAIR_DELAY+1][2];
      next_start = flag_chain[PAIR_DELAY+1][3];
      next_data = read_data[~word[0]][63:32];
    end
  end

  always_ff @(posedge control_clock) begin
    if (rst) begin
      unpack_valid <= 1'b0;
      unpack_start <= 1'b0;
      read_valid <= 1'b0;
      read_start <= 1'b0;
      delayed_valid <= 1'b0;
      delayed_start <= 1'b0;
    end else begin
      unpack_valid <= next_valid;
      unpack_start <= next_start;
      read_valid <= unpack_valid;
      read_start <= unpack_start;
      delayed_valid <= read_valid;
      delayed_start <= read_start;
    end
  end

  cpr_clock_gate u_unpack_gate (
    .clk     (clk),
    .enable  (next_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (unpack_clock)
  );

  always_ff @(posedge unpack_clock) begin
    unpack_data <= next_data;
  end

  // READ REGISTER

  logic read_clock;

  cpr_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (unpack_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_symbol <= unpack_data;
  end

  // OUTPUT REGISTER

  // The extra stage brings a block start to the derotator in the cycle in
  // which the block's decision can first be visible, 22 after its last symbol.
  logic output_clock;

  cpr_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (read_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    delayed_data <= read_symbol;
  end

endmodule
