`timescale 1ns/1ps

// The operand dump's file, which the probes in the tile copies write.
// verilator tracing_off
package cpr_operand_dump;
  int file = 0;
endpackage
// verilator tracing_on

// Runs the self-checking bench on a netlist and records its activity from time 0.
module cpr_activity_tb;

  cpr_top_tb bench ();

  // The bench reads on past its last command in the time step of its
  // $finish, where it expects zeros. A random start fills that part of the
  // list with junk, so the list is cleared before the bench loads its case.
  initial begin
    foreach (bench.ops[index]) bench.ops[index] = '0;
  end

  // The two runs of a window stop at different times, and the window script
  // refuses a net whose counts go back, so the settings are not traced.
  // verilator tracing_off
  string saif_file;
  string operand_file;
  real   stop_ns;
  // verilator tracing_on

  // The activity file is written when the run ends, so a run that stops at
  // the start of the power window and one that stops at its end give the
  // window by difference.
  initial begin
    if ($value$plusargs("operands=%s", operand_file)) begin
      cpr_operand_dump::file = $fopen(operand_file, "w");
      if (cpr_operand_dump::file == 0) $fatal(1, "cannot write %s", operand_file);
    end
    if ($value$plusargs("saif=%s", saif_file)) begin
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
    end
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("ACTIVITY STOP %0.1f", $realtime);
      $finish;
    end
  end

  // The closing line tells the check that the dump was not cut short.
  final begin
    if (cpr_operand_dump::file != 0) begin
      $fwrite(cpr_operand_dump::file, "end %0d\n", $rtoi($realtime * 1000.0 + 0.5));
      $fclose(cpr_operand_dump::file);
    end
  end

endmodule

// OPERAND DUMP

// The toggle check binds a probe into every tile copy (the bind file is made
// from the tile netlist) and reads the values of the tile's enables and of its
// multiplier operand registers in every cycle. The probe samples at the
// falling edge, after every register has settled from the rising one, and
// writes a line only when a value has changed.
// verilator tracing_off
module cpr_operand_probe #(
  parameter int          LANES  = 4,
  parameter int          SYMBOL = 32,
  parameter int          PHASE  = 16,
  parameter int          JONES  = 64,
  parameter int          COPIES = 128,
  parameter logic [31:0] NETS   = '0   // checksum of the operand net list
) (
  input logic              clk,
  input logic              rst,
  input logic              scan_en,
  input logic              tile_en,
  input logic [LANES-1:0]  lane_en,
  input logic [SYMBOL-1:0] symbol,
  input logic [PHASE-1:0]  phase,
  input logic [JONES-1:0]  jones,
  input logic [COPIES-1:0] copies
);

  int    cycle = 0;
  string values;
  string written = "";

  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    if (cpr_operand_dump::file != 0) begin
      if (written == "") begin
        $fwrite(cpr_operand_dump::file, "probe %m nets %h widths %0d %0d %0d %0d %0d\n", NETS, LANES, SYMBOL,
                PHASE, JONES, COPIES);
      end
      values = $sformatf("%b %b %b %h %h %h %h %h", rst, scan_en, tile_en, lane_en, symbol, phase, jones, copies);
      if (values != written) begin
        $fwrite(cpr_operand_dump::file, "%0d %0d %m %s\n", cycle, $rtoi($realtime * 1000.0 + 0.5), values);
        written = values;
      end
    end
  end

endmodule
// verilator tracing_on
