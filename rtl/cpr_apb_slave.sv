// APB3 slave that carries each access to the core by a toggle handshake.
module cpr_apb_slave (
  input  logic        pclk,
  input  logic        rst,               // APB reset
  input  logic        core_reset,        // core reset, as seen in this domain
  input  logic        scan_en,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        request_toggle,
  output logic [9:0]  request_address,   // word address
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  // ACKNOWLEDGE SYNCHRONIZER

  logic acknowledge_level;

  cpr_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_level)
  );

  // ACCESS STATE

  // An access starts on apb_sel alone, in the setup or the access phase, so
  // that one held across the end of the APB reset is still taken.
  logic crossing;
  logic complete;
  logic starts;
  logic acknowledged;
  logic finishes;
  logic refused;
  logic state_clock;

  assign starts = apb_sel & ~crossing & ~complete;
  assign acknowledged = crossing & (acknowledge_level == request_toggle);
  assign refused = core_reset & (starts | crossing);
  assign finishes = refused | acknowledged;

  cpr_clock_gate u_state_gate (
    .clk     (pclk),
    .enable  (apb_sel | crossing | complete | core_reset),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (state_clock)
  );

  // Both toggles stay at 0 while either reset is asserted, so they agree
  // after any combination of resets.
  always_ff @(posedge state_clock) begin
    if (rst) begin
      crossing <= 1'b0;
      complete <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      crossing <= (starts | crossing) & ~finishes;
      complete <= finishes | (complete & ~apb_enable);
      if (core_reset) begin
        request_toggle <= 1'b0;
      end else if (starts) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

  // REQUEST

  // Held while the request crosses.
  logic request_clock;

  cpr_clock_gate u_request_gate (
    .clk     (pclk),
    .enable  (starts),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_address <= apb_addr[11:2];
    request_write <= apb_write;
    request_wdata <= apb_wdata;
  end

  // RESPONSE

  logic [31:0] read_data;
  logic        error;
  logic        response_clock;

  cpr_clock_gate u_response_gate (
    .clk     (pclk),
    .enable  (finishes),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (rst) begin
      read_data <= '0;
      error <= 1'b0;
    end else if (refused) begin
      read_data <= '0;
      error <= 1'b1;
    end else begin
      read_data <= response_rdata;
      error <= response_error;
    end
  end

  assign apb_ready = complete;
  assign apb_slverr = complete & error;
  assign apb_rdata = (complete & ~request_write) ? read_data : '0;

endmodule
