// Integrated clock gate with its reset input ORed into its enable.
module cpr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gclk
);

  // Gated flops must see the clock while reset is asserted, or they keep
  // their power-up value.
  logic open_gate;
  assign open_gate = enable | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
