// Block metric history of every tile, written after each scored whole block.
module cpr_metric_history
  import cpr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           block_whole,
  input  logic                           scored_whole,
  input  logic [3:0]                     window,         // W - 1
  output logic [1:0]                     write_select_valid,
  output logic [2:0]                     write_select_tile,
  input  logic [1:0][LANES*16-1:0]       write_metric,
  input  logic [15:0]                    reported,
  output logic [1:0]                     read_select_valid,
  output logic [2:0]                     read_select_tile,
  output logic [LANES*16-1:0]            read_metric
);

  // Steps count cycles from the edge that takes the block's last symbol into
  // the input register, so step s is cycle c+s for a last symbol on the pins
  // in cycle c. The tiles give blk_valid in c+14 and take hist_load in
  // c+36 to c+51.
  localparam logic [5:0] FIRST_STEP = 6'd2;
  localparam logic [5:0] WRITE_SELECT_STEP = 6'd13;   // spine mux, tile t at 13+t
  localparam logic [5:0] REPORT_STEP = 6'd15;         // blk_valid seen in the spines
  localparam logic [5:0] READ_SELECT_STEP = 6'd33;    // spine bus, tile t at 33+t
  localparam logic [5:0] READ_DATA_STEP = 6'd34;      // read register, tile t at 34+t
  localparam logic [5:0] LAST_STEP = 6'd49;

  // BLOCK NUMBER

  logic [3:0] block_number;
  logic       number_clock;

  cpr_clock_gate u_number_gate (
    .clk     (clk),
    .enable  (block_whole),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (number_clock)
  );

  always_ff @(posedge number_clock) begin
    if (rst) begin
      block_number <= '0;
    end else begin
      block_number <= block_number + 4'd1;
    end
  end

  // SEQUENCER

  logic       round_active;
  logic [5:0] step;
  logic [3:0] write_slot;
  logic [3:0] read_slot;
  logic       round_clock;

  cpr_clock_gate u_round_gate (
    .clk     (clk),
    .enable  (scored_whole | round_active),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (round_clock)
  );

  // With W = 1 the read slot is the one written in the same round.
  always_ff @(posedge round_clock) begin
    if (rst) begin
      round_active <= 1'b0;
      step <= '0;
    end else if (scored_whole) begin
      round_active <= 1'b1;
      step <= FIRST_STEP;
    end else begin
      round_active <= (step != LAST_STEP);
      step <= step + 6'd1;
    end
  end

  always_ff @(posedge round_clock) begin
    if (scored_whole) begin
      write_slot <= block_number;
      read_slot <= block_number - window;
    end
  end

  // STEP DECODE

  logic [5:0] write_select_offset;
  logic [5:0] read_select_offset;
  logic [5:0] read_data_offset;
  logic       write_select_next;
  logic       read_select_next;
  logic       read_data_next;
  logic       write_step;
  logic       read_step;
  logic [3:0] access_tile;

  assign write_select_offset = step - WRITE_SELECT_STEP;
  assign read_select_offset = step - READ_SELECT_STEP;
  assign read_data_offset = step - READ_DATA_STEP;
  assign write_select_next = round_active & (write_select_offset < 6'd16);
  assign read_select_next = round_active & (read_select_offset < 6'd16);
  assign read_data_next = round_active & (read_data_offset < 6'd16);
  assign write_step = round_active & (step[5:4] == 2'b01);
  assign read_step = round_active & (step[5:4] == 2'b10);
  assign access_tile = step[3:0];

  // SPINE SELECTS

  logic select_clock;

  cpr_clock_gate u_select_gate (
    .clk     (clk),
    .enable  (round_active | (|write_select_valid) | (|read_select_valid)),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (select_clock)
  );

  always_ff @(posedge select_clock) begin
    if (rst) begin
      write_select_valid <= '0;
      read_select_valid <= '0;
    end else begin
      write_select_valid[0] <= write_select_next & ~write_select_offset[3];
      write_select_valid[1] <= write_select_next & write_select_offset[3];
      read_select_valid[0] <= read_select_next & ~read_select_offset[3];
      read_select_valid[1] <= read_select_next & read_select_offset[3];
    end
    write_select_tile <= write_select_offset[2:0];
    read_select_tile <= read_select_offset[2:0];
  end

  // REPORTS

  logic [15:0] tile_reported;
  logic        report_clock;

  cpr_clock_gate u_report_gate (
    .clk     (clk),
    .enable  (round_active & (step == REPORT_STEP)),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (report_clock)
  );

  always_ff @(posedge report_clock) begin
    if (rst) begin
      tile_reported <= '0;
    end else begin
      tile_reported <= reported;
    end
  end

  // SRAM INPUT REGISTERS

  // Every tile that reported a metric is written first, then every tile
  // reads the slot of W blocks before the next block.
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_wdata;
  logic [63:0] memory_rdata;
  logic        data_clock;

  always_ff @(posedge round_clock) begin
    if (rst) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= (write_step & tile_reported[access_tile]) | read_step;
      memory_write <= write_step;
    end
    if (write_step) begin
      memory_address <= {write_slot, access_tile};
    end else begin
      memory_address <= {read_slot, access_tile};
    end
  end

  cpr_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (write_step),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    memory_wdata <= 64'(write_metric[access_tile[3]]);
  end

  cpr_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_address),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

  // READ REGISTER

  logic read_clock;

  cpr_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_data_next),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_metric <= memory_rdata[LANES*16-1:0];
  end

endmodule
