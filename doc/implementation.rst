Mwanza-CPR implementation notes
===============================

These notes derive the tile's outline from its first synthesis and record
how the tile was taken through synthesis, floorplan and placement. The
tools behind each step and their versions are listed in ``tools/README.rst``.


Tile outline
------------

The core is sized from the synthesized cell area at 58% utilization and made
square on the site grid. An ASAP7 row is 0.27 um high and a site 0.054 um
wide, so a core of N rows by 5N sites is exactly square. We round N up, which
keeps the starting utilization just under 58%. A margin of 1.08 um (4 rows,
20 sites) on every side keeps the die square and on grid.

=============================  ===============================
quantity                       value
=============================  ===============================
synthesized cell area          1,754.6 um2
core side at 58%               54.99 um, rounded up to 204 rows
core                           55.08 x 55.08 um (204 rows of 1,020 sites)
die                            57.24 x 57.24 um
utilization at floorplan       57.8% (58.4% with taps and endcaps)
=============================  ===============================

The flow recomputes this from every new netlist, so the numbers above move
with the RTL. The scan swap adds 0.073 um2 a flop (SDFHx1 against DFFHQNx1),
and placement repair adds buffers and larger cells, which takes the placed
tile to about 64%.

Pins
~~~~

All 293 signal and clock pins are on the west edge on M4, each on an M4
track, 0.24 um long. The clock pin is on the track nearest mid-edge, with 139
pins below it and 153 above. Both halves use one pitch, the largest whole
number of tracks that fits the fuller half between the margins, which is 3
tracks (0.144 um) for this outline. The pins then span 8.6 um to 50.7 um.

From south to north:

===============  ========================================================
group            ports
===============  ========================================================
symbol           ``sym_valid``, ``sym_start``, ``sym_data``
control          ``rst``, ``scan_en``, ``scan_in``, ``scan_out``, ``tile_en``,
                 ``lane_en``, ``restart``, ``qam16``, ``level``, ``window``
coefficients     ``phase_cos``, ``phase_sin``, ``rot_cos``, ``rot_sin``
clock            ``clk``, at mid-edge
history          ``hist_load``, ``hist_metric``
result           ``blk_valid``, ``blk_metric``, ``res_valid``, ``res_lane``,
                 ``res_sum``
===============  ========================================================

Mirroring a tile (FN) keeps this order, since it flips the tile about its
vertical axis only.

Power grid
~~~~~~~~~~

* M1 and M2 rails on every row, 0.018 um wide.
* M5 stripes, 0.12 um wide, a VDD and VSS pair every 5.4 um with 0.072 um
  between them, starting 0.3 um into the core. These are the tile's supply
  pins, and the top lands on them from M6.
* Vias from M2 straight up to M5. M3 and M4 carry no supply wires.

Routing is held to M5 and below. Global routing uses M2 to M5 for signals and
M4 to M5 for the clock, and M1 is left to the cell pins and rails.


Channel and die arithmetic
--------------------------

Each spine channel faces the west edges of eight tiles, four on each side,
so the array is two mirrored column pairs:

.. code-block:: text

   width  = 4 x 57.24 + 2 x spine + c12        <= 228.96 + 3 x 12 = 264.96 um
   height = 4 x 57.24 + h12                    <= 228.96 + 12     = 240.96 um

These bounds take every channel at the plan's 12 um limit and let tiles in a
column abut except at h12. A spine 12 um wide has 333 M3, 250 M5 and 187 M7
vertical tracks, less the supply stripes. The tile itself asks nothing of
the channel but a horizontal M4 stub to each pin, 0.144 um apart.

The tile's clock pin is at most 57.24 + 28.62 = 85.9 um (Manhattan) from its
farthest register, against the 200 ps that the clock budget leaves inside
the tile.


Flow
----

The root ``Makefile`` runs each stage from the project's root, with every
tool pinned to four threads. A stage keeps a hash of its inputs (sources,
scripts, settings, the previous stage's database and the tool versions) in a
stamp file, and reruns only when that hash changes, so edits to a later stage
restart the flow there. Stage databases, DEF files, logs and reports go to
``build/cpr_tile/``.

===========================  ===============================================  ========
target                       stages and outputs                               run time
===========================  ===============================================  ========
``synth-tile``               ``synth/cpr_tile.v``, reports in ``synth/``      2.2 s
``floorplan-tile``           ``2_1_floorplan`` (outline, pins, taps, grid),   1.1 s
                             ``2_2_scan`` (scan flops swapped in)
``place-tile``               ``3_1_global_place``, ``3_2_place`` (repair,     4.1 s
                             legalization, timing at SS)
``check-floorplan-tile``     ``scripts/check_floorplan.py``                   0.5 s
===========================  ===============================================  ========

Each stage writes its database and a DEF of the same name. The placed tile
for the early sign-off run is ``build/cpr_tile/3_2_place.def``, and the
netlist for ``files.synth`` is ``build/cpr_tile/synth/cpr_tile.v``.

Synthesis reads the SS Liberty of RVT, then LVT and SLVT, and keeps flops and
clock gates RVT. Cells without a scan twin (DFFHQx4, falling-edge and
asynchronous flops, latches) are barred, so every flop comes out as DFFHQN
and the swap after the floorplan can replace each by the SDFH of the same
size. ASAP7's SDFH has only QN, as DFFHQN does, so the swap keeps every
connection and adds the scan enable. The scan inputs stay open until the
chains are stitched after placement. Registers keep their RTL names and
polarity.

Placement is timing driven and routability driven at a target density of
0.70. Design repair, setup repair, legalization and mirroring follow, and the
timing report is taken at SS with the 5% derates and 30 ps of setup
uncertainty from the functional constraints, on estimated wires and an ideal
clock.

The stage scripts use OpenROAD's commands only. As a check of that, we ran
them once under OpenROAD 26Q2 itself, in a copy under ``build/``. It placed
the tile at -10.0 ps, and its design repair left ``scan_en`` unbuffered with
1,939 loads, because the port is held by case analysis. The usual run builds
a tree of 78 buffers there (5 levels, at most 47 loads each).

After clock tree synthesis (not yet in the flow) the constraints must be read
again with ``clock_tree_built`` set, so that the port budgets count from the
mean clock arrival. ``constrain_built_tree`` in ``flow/common/stage.tcl``
does that, and was tried once on the placed tile with a trial tree.


Results
-------

=========================  ===========================================
figure                     value
=========================  ===========================================
cells after synthesis      12,326 (1,893 flops, 45 clock gates)
  RVT / LVT / SLVT         9,347 / 1,791 / 1,188 (75.8% / 14.5% / 9.6%)
cells after placement      13,337, of which 614 taps and endcaps
  RVT / LVT / SLVT         8,789 / 3,285 / 1,263 (65.9% / 24.6% / 9.5%)
scan flops                 1,893 of 1,893
utilization                57.8% at floorplan, 64.5% placed
setup WNS / TNS, placed    +45.7 ps / 0 ps at SS
=========================  ===========================================

The plan expects about 28,000 cells for four lanes. Synthesis gives 12,326
from the current RTL, and nothing was added or removed to approach the plan.

Synthesis reported its worst path at the ``blk_valid`` output, 28 ps short
by its own layout estimate. That estimate charges the whole clock tree to a
path from a register to a port on an ideal clock, and the constraints take
it back once the port budget counts from the mean arrival. The worst path
on ideal wires ran from ``hist_load`` through a fan-out of 64 to the
``old_metric`` enables (-65 ps before any buffering). After placement that
path meets.

The worst placed paths all end in the lanes:

==========================================  =======================================  ================  ======
start                                       end                                      stage             slack
==========================================  =======================================  ================  ======
``u_ctrl.lane_cos[19]``                     ``g_lane[2].u_lane.x_i_cos[14]``         Jones products    +45.7
``g_lane[2].u_lane.x_i_error[1]``           ``g_lane[2].u_lane.x_i_square[15]``      squares           +54.5
``g_lane[0].u_lane.phase_rotated[27]``      ``g_lane[0].u_lane.y_q_cos[14]``         Jones products    +63.2
``g_lane[2].u_lane.x_i_square[5]``          ``g_lane[2].u_lane.distance[10]``        distance sum      +80.7
==========================================  =======================================  ================  ======

Hold on the ideal clock misses by up to 8.5 ps at the input registers
(``sym_data`` to ``u_ctrl.symbol``), which is expected with a minimum input
delay of 0. Hold is repaired after the tree.

Early sign-off
~~~~~~~~~~~~~~

The early run on ``3_2_place.def`` passed lock, placement (taps), sdc,
constrained and exceptions in both modes, once the tile's configuration had
port entries for the budgets of the constraints. These give every port 0 to
0.7 ns in ``func`` and 0 to 40% of the period in ``shift``, each with the
BUFx4 driver and 4 fF of load. Without them the sdc check fails on every
port. The run took about 50 s, with the configuration and design file copied
under ``build/cpr_tile/early/``, since the project's design file for the
tile did not exist yet.


Floorplan check
---------------

``scripts/check_floorplan.py`` reads the floorplan DEF (before the scan
swap), the placed DEF, the cell LEF and sequential Liberty files and the
tile's settings. It fails unless:

* the utilization at floorplan, taps included, is within a point of 58%,
* the core is square,
* every signal and clock pin lies on the west die edge on M4,
* the clock pin is within one M4 pitch of mid-edge,
* neither the signal nor the clock layer range in the settings goes above
  M5,
* VDD and VSS have stripes on M5 and no wiring above it, and the supply pins
  are on M5,
* every flop in the placed tile is a scan flop.

The utilization, pin layer, clock port and top layer come from the make
target, not from the settings under test. A check that cannot read its
inputs exits with 2.

We ran it on bad inputs to see it fail:

* A copy of the placed DEF under ``build/cpr_tile/bad/`` has ``res_sum[19]``
  moved to the north edge on M5 and ``clk`` moved up by 1.008 um. The pin
  and mid-edge checks failed, and the script exited with 1.
* With the floorplan DEF given as the placed tile and a copy of the settings
  whose signal layers end at M7, the scan check failed on 1,893 plain flops
  and the layer check on M7, with exit code 1.
* A placed DEF that does not exist gave exit code 2.


Not done yet
------------

* Clock tree synthesis, routing and the tile's timing views.
* Scan stitching. The scan inputs of the flops are unconnected.
* Hold repair, which waits for the tree.
* An equivalence check of the placed netlist.
