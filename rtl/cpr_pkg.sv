// Sizes shared by the tile and the top.
package cpr_pkg;

  localparam int LANES = 4;             // residual polarization rotations per tile
  localparam int TILES = 16;            // carrier phases, one per tile
  localparam int BLOCK_LEN = 64;        // symbols per block
  localparam int LATENCY = 96;          // input to output, in cycles

endpackage
