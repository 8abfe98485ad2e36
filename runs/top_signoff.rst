Top sign-off
============

The first whole sign-off run of the routed top passed 24 checks and failed
six.

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 168 s
           fail macros: 32 of 3471 macro inputs differ from the synthesised
           netlist: g_tile[9].u_tile/scan_in[0], g_tile[9].u_tile/scan_in[1], ...
   FAIL  ir           0 of 2 items passed, 368 s
           fail drop/VDD: 3.0611 % (at most 2.25), 21.4 mV at u_symbol_buffer.u_bank_1.u_ram
   FAIL  gatesim      0 of 22 items passed
   FAIL  levels       fail cpr_tile: build/signoff/tile-full1/report.json says FAIL

* ``equiv`` and ``rtl`` compare every input of every macro. The layout had
  taken the tiles' scan inputs off their RTL ties and chained them, which
  no setting can declare for an instance pin. The RTL now chains the four
  tiles of each column, and the layout only appends the top's own flops
  after the last tile.
* The drop sat at the west symbol bank, whose 3 mW ran along its M4 supply
  bars to M5 stripes 5.4 um apart. M5 over the SRAMs is now 1.08 um apart.
* ``gatesim`` failed for the same reason as the tile's first run, and
  ``levels`` because the tile had not passed yet.

The top was laid out again (about 95 s from floorplan to GDS) and the
second whole run passed.

.. code-block:: text

   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  =================  =================
figure                 first run          second run
=====================  =================  =================
setup slack, SS        +36.4 ps           +53.5 ps
hold slack, FF         +14.4 ps           +15.1 ps
IR drop                3.06%              1.84%
equiv, rtl             fail (32 pins)     pass
placed cells (own)     27,815             29,110
verdict                FAIL               PASS
=====================  =================  =================

Flat timing on the second layout: setup +27.3 ps at SS, hold +10.4 ps at FF,
insertion 448.2 ps and skew 72.7 ps. Not judged by sign-off: the power
ratios and the toggle check, which are the project's own scripts, and the
feed of the grid at bump points.
