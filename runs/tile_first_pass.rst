Tile first pass
===============

The first synthesis of the full tile (four lanes) at SS gave 12,326 cells
(1,893 flip-flops, 45 clock gates), 75.8% RVT, 14.5% LVT and 9.6% SLVT. The
requirements planned about 28,000 cells and accepted three to five lanes.
Five lanes do not fit the 64-bit metric word, and three would move the tile
further from the plan, so we kept four. The tile is therefore 56% under its
planned size, and nothing was added to make up for it. The outline follows
from this netlist: a 55.08 um square core at 57.8% and a 57.24 um die.

Placement with timing repair closed at SS with the ideal clock:

.. code-block:: text

   Startpoint: u_ctrl.lane_cos[19]$_DFF_P_
   Endpoint: g_lane[2].u_lane.x_i_cos[14]$_DFF_P_
                             884.4   data arrival time
                              45.7   slack (MET)

===================  ===========  ============
figure               synthesis    placed
===================  ===========  ============
cells                12,326       13,337 (614 taps)
setup WNS at SS      not timed    +45.7 ps
TNS                  not timed    0
hold, ideal clock    not timed    -8.5 ps at the symbol inputs
===================  ===========  ============

The worst stages are the Jones products, where one coefficient register
drives 34 loads into an 8x8 multiply. No RTL change was needed. Hold was left
for the clock tree stage.
