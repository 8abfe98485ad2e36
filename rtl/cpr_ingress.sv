// Input register and block framing of the symbol stream.
module cpr_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [31:0] in_data,
  output logic        symbol_valid,
  output logic        symbol_start,
  output logic [31:0] symbol_data,
  output logic        block_member,  // the symbol belongs to a block
  output logic        block_whole,   // the symbol is the 64th of its block
  output logic        block_broken   // a block ended broken at this symbol
);

  // FRAMING RULE

  logic       block_open;
  logic [5:0] block_count;
  logic       begins;
  logic       continues;
  logic       breaks;
  logic       completes;

  assign begins = in_valid & in_start;
  assign continues = in_valid & ~in_start & block_open;
  assign breaks = block_open & ~continues;
  assign completes = continues & (block_count == 6'd63);

  // FLAGS AND FRAMING STATE

  logic flag_clock;
  logic flag_enable;

  assign flag_enable = in_valid | symbol_valid | block_open | block_broken;

  cpr_clock_gate u_flag_gate (
    .clk     (clk),
    .enable  (flag_enable),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (flag_clock)
  );

  always_ff @(posedge flag_clock) begin
    if (rst) begin
      symbol_valid <= 1'b0;
      symbol_start <= 1'b0;
      block_member <= 1'b0;
      block_whole <= 1'b0;
      block_broken <= 1'b0;
      block_open <= 1'b0;
      block_count <= '0;
    end else begin
      symbol_valid <= in_valid;
      symbol_start <= begins;
      block_member <= begins | continues;
      block_whole <= completes;
      block_broken <= breaks;
      block_open <= begins | (continues & ~completes);
      if (begins) begin
        block_count <= 6'd1;
      end else if (continues) begin
        block_count <= block_count + 6'd1;
      end else begin
        block_count <= '0;
      end
    end
  end

  // SYMBOL DATA

  logic data_clock;

  cpr_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (in_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    symbol_data <= in_data;
  end

endmodule
