Tile back end
=============

The tile was stitched into two chains of 947 and 946 flip-flops, given an
LVT clock tree of 108 buffers and routed on M2 to M5. Four runs changed the
flow before it closed.

* Hold repair after the tree put about 450 buffers on the input ports and
  took SS setup from +16.0 to +3.9 ps. Setup is now repaired a second time
  after hold.
* Fill placement stopped because no LVT filler was allowed. Fill now uses
  every flavour.
* The first view run timed FF hold at -2.7 ps because the extracted
  parasitics never reached the timer. Reading the SPEF back gave +10.4 ps.
* The first sign-off trial failed the grid check on the two ``scan_out``
  buffers, which had no supply. The stitch stage now connects supplies.

=========================  ==========  =========  ==========  =========
stage                      SS setup    SS hold    FF setup    FF hold
=========================  ==========  =========  ==========  =========
tree, before repair        +16.0       -47.6      +157.0      -29.6
after tree repair          +6.5        +22.4      +135.7      +10.1
global route, repaired     +20.8       +26.8      +136.2      +10.3
routed, extracted          +27.3       +31.9      +141.9      +10.4
=========================  ==========  =========  ==========  =========

Routing ended with no router violation, 53,661 um of wire and 128,584 vias.
Clock insertion at SS with the derates is 144 to 190 ps on the rising edge,
inside the 200 ps tile budget. Not checked here: flat timing inside the top,
which is the figure scripts' job.
