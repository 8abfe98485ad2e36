`timescale 1ns/1ps

// Records the ports of one tile copy through the bench's acquisition run.
module cpr_tile_ports_tb;

  cpr_top_tb bench ();

  string vcd_file;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(1, bench.dut.g_tile[6].u_tile);
    end
  end

endmodule
