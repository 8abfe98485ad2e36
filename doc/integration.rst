Mwanza-CPR integration notes
============================

Mwanza-CPR is handed over as one top level, ``cpr_top``, with sixteen
copies of the hardened tile ``cpr_tile`` inside it. The DSP places 64 such
macros, each taking every 64th block of one carrier. These notes give what
the surrounding design must provide. Ports and registers are in the
*Mwanza-CPR interface*.

Hand-off views
--------------

``make signoff`` builds every view from the repository. The build folders
hold, for each level, the GDS, the routed netlist, the DEF and the SPEF, and
for the tile also its LEF and its Liberty at SS, TT and FF, each written in
a session of its own from constraints without a driving cell. The top's
constraints are by mode in ``constraints/``.

Clock arrival at the port registers
-----------------------------------

The top's port budgets (400 ps input and 450 ps output on ``clk``, 2.5 ns
on APB) count from the mean clock arrival at the registers behind the
ports, not from the ``clk`` pin. The equalizer's output registers and the
demapper's input registers must therefore be clocked with the same
insertion delay as this block's port registers, at every corner. A register
clocked at the pin would see hold trouble on ``in_*`` that no slower clock
cures. The arrivals below are from the whole sign-off run of the routed
top.

========  =========================  =========================
corner    ``clk`` at port registers  ``pclk`` at port registers
========  =========================  =========================
SS        380 ps                     102 ps
TT        280 ps                     72 ps
FF        224 ps                     56 ps
========  =========================  =========================

The registers on port paths lie within 10 ps of the mean arrival at SS.

Clock and resets
----------------

* ``clk`` enters at the southwest corner, where the DSP's clock spine ends,
  and ``pclk`` beside it. The two clocks are asynchronous.
* Both resets are asynchronous at the pins and must be held for at least
  50 ns with both clocks running.
* ``scan_en`` is 0 in functional mode. In shift mode both clocks run at
  100 MHz and ``scan_in[7:0]`` and ``scan_out[7:0]`` are on ``clk``,
  ``scan_in[8]`` and ``scan_out[8]`` on ``pclk``.

Power
-----

The top's supply pins are its M9 straps, on a 21.6 um pitch over the whole
die. The static drop of 1.96% (tile and top added, against 3%) was taken
with the grid fed over every M9 strap. The DSP's bumps must land on those
straps, and the drop with the real bump pattern has not been analysed.
Each SRAM is taken as 3 mW.
