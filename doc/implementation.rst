Mwanza-CPR implementation notes
===============================

These notes record how the tile is taken from synthesis to its hand-off
views. Release 2.4 is 2.3 closed again with the timing margins that 2.3
gave away restored, at no more than 2.3's power, and it drops in for 2.3
and so for 2.2 (*Mwanza-CPR specification*, section Release 2.4 margins
and budgets). The RTL, the outline, the pins, the constraints and the
spare rules are those of 2.3.

The flow is 2.3's up to the global-route stage. Synthesis prices the
switching of the tile's ports, the outline is fixed at 211 rows, the tree
clusters up to 64 registers, and a recovery step in the global-route stage
moves cells to a higher threshold and a smaller drive where slack allows.
In 2.4 that stage also trims the hold padding of the input paths after the
routes' repair, keeps the port paths out of the recovery and repairs hold
to 12 ps instead of 10 ps (see Routing and power recovery). The tools
behind each step and their versions are listed in the tools notes
(*Tools*, sections Versions and Steps).

Figures are those of the 2.4 closing run at ``516694a``, ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder. The project checks,
the drop-in check, the fix budget, the metal trial and the hand-off ran at
``db4f8b6`` on the same layouts. The tile passed every sign-off check but
its power goal, which stands on the pending list (see Sign-off of the
routed tile). Up to the tree stage (``4_1_cts``) the tile's DEF files are
byte for byte those of the 2.3 closing run at ``f78eba2``, which we read
with ``cmp``, so the figures of those stages hold for both releases. The
2.3 figures beside them come from that run, and the 2.2 figures from the
2.2 closing run (commit ``48b59cc``), whose tile is the 2.1 tile
unchanged.


Tile outline
------------

The outline is that of 2.x, so that the tile drops in for 2.2. It was sized
for 2.0 from the synthesized cell area at 58% utilization and made square on
the site grid. An ASAP7 row is 0.27 um high and a site 0.054 um wide, so a
core of N rows by 5N sites is exactly square. 2.0's 1,871.3 um2 at 58% gave
a core side of 56.80 um, rounded up to 211 rows. A margin of 1.08 um (4
rows, 20 sites) on every side keeps the die square and on grid.

Since 2.3 the floorplan stage no longer derives N from the netlist and
takes the 211 rows from the settings (``outline_rows``). The floorplan check
still holds the synthesized tile within a point of 58%, taps and endcaps
included (18.5 um2), so the synthesized cells must stay below about
1,896 um2. The 2.3 netlist leaves about 2 um2 of that, and any change of
synthesis must read the check again.

``make figures`` (``scripts/floorplan_figures.py``, *Mwanza-CPR figures
across both levels*) also judges the utilization at floorplan, without
taps, against the specification's window of 57 to 59% (section Release 2.3
power recovery, Outline). Up to the first 2.3 closing run it took 57 to
58%, since the derived outline rounded the core up from 58%, and it failed
the 2.3 tile at 58.4%. In the 2.3 closing run at ``f78eba2`` and in the
2.4 closing run the tile reads 58.4% there (58.9% with taps) and passes.

=============================  ===============================  ===============================
quantity                       2.4 and 2.3                      2.2
=============================  ===============================  ===============================
synthesized cell area          1,894.1 um2                      1,871.3 um2
core                           56.97 x 56.97 um (211 rows of    the same
                               1,055 sites)
die                            59.13 x 59.13 um                 the same
utilization at floorplan       58.36% (58.93% with taps and     57.66% (58.23% with taps and
                               endcaps)                         endcaps)
=============================  ===============================  ===============================

The spare cells go in after the floorplan and do not enter the outline.
The scan swap adds 0.073 um2 a flop (SDFHx1 against DFFHQNx1), and the
spare islands, placement repair and its larger cells take the placed tile
to 66%.

Pins
~~~~

All 293 signal and clock pins are on the west edge on M4, each on an M4
track, 0.24 um long. The clock pin is on the track nearest mid-edge
(29.58 um), with 139 pins below it and 153 above. Both halves use one
pitch, the largest whole number of tracks that fits the fuller half between
the margins, which is 3 tracks (0.144 um) for this outline. The pins then
span 9.6 um to 51.6 um.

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
  pins (11 of each net), and the top lands on them from M6.
* Vias from M2 straight up to M5. M3 and M4 carry no supply wires.

Routing is held to M5 and below. Global routing uses M2 to M5 for signals and
M4 to M5 for the clock, and M1 is left to the cell pins and rails.


Channel and die arithmetic
--------------------------

Each spine channel faces the west edges of eight tiles, four on each side,
so the array is two mirrored column pairs:

.. code-block:: text

   width  = 4 x 59.13 + 2 x spine + c12        <= 236.52 + 3 x 12 = 272.52 um
   height = 4 x 59.13 + h12                    <= 236.52 + 12     = 248.52 um

These bounds take every channel at the plan's 12 um limit and let tiles in a
column abut except at h12. A spine 12 um wide has 333 M3, 250 M5 and 187 M7
vertical tracks, less the supply stripes. The tile itself asks nothing of
the channel but a horizontal M4 stub to each pin, 0.144 um apart.

The tile's clock pin is at most 59.13 + 29.57 = 88.7 um (Manhattan) from its
farthest register, against the 230 ps that the clock budget leaves inside
the tile.


Flow
----

The root ``Makefile`` runs each stage from the project's root, with every
tool pinned to four threads. A stage keeps a hash of its inputs (sources,
scripts, settings, the previous stage's database and the tool versions) in a
stamp file, and reruns only when that hash changes, so edits to a later stage
restart the flow there. Stage databases, DEF files, logs and reports go to
``build/cpr_tile/``.

===========================  ======================================================
target                       stages and outputs
===========================  ======================================================
``synth-tile``               ``activity/ports.vcd`` (the tile's ports in the
                             bench's acquisition run), ``synth/cpr_tile.v``,
                             reports in ``synth/``
``logic-depth-tile``         ``reports/logic_depth.txt``, depth and slack
                             without wires of each data path stage
``floorplan-tile``           ``2_1_floorplan`` (outline, pins, taps, grid),
                             ``2_2_scan`` (scan flops swapped in)
``place-tile``               ``3_1_global_place`` (global placement alone),
                             ``3_1_spares`` (spare islands, ``reports/spares.tsv``),
                             ``3_2_place`` (repair, legalization, island top-up,
                             ``reports/spares_place.tsv``, timing at SS)
``check-floorplan-tile``     ``scripts/check_floorplan.py``
===========================  ======================================================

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

Synthesis weighs power against area with a weight of 0.5
(``TILE_POWER_WEIGHT``), on the activity of the tile's ports in the
bench's acquisition run. The simulator runs the locked bench on the RTL
with ``scripts/tile_ports_tb.sv`` and dumps the ports of copy
``g_tile[6]``, the copy that the tile's power session reads. Clock gating
is left off, so the clock gates stay the RTL's own. The weight takes SLVT
in the synthesized tile from 23.4% to 4.7%. A change of the bench's cases
or of the simulator changes the activity and synthesizes the tile again.
A weight of 0.6 gave 1,902.5 um2, which the floorplan check failed at
59.19% (*Power levers of release 2.3*).

Global placement is timing driven and routability driven at a target
density of 0.70. It is a stage of its own, so that the spare stage can site
the islands on its result before any repair.

Spare islands
~~~~~~~~~~~~~

The spare stage legalizes the global placement and sites the islands by a
greedy cover. Each new island goes on the point that takes in the most
points still uncovered, first the control points (clock gates, their enable
drivers and the registers that match the tile's control patterns) within
9 um, then the other flops within 22 um. The rules are 12 and 25 um, and the
3 um kept in hand are for the cells that repair and legalization still
move. A clock gate is sited at the mean of its sinks, where the tree
builder will put it.

Each of an island's 15 cells goes into the free sites of the legalized
placement nearest the island's site, so no placed cell moves for it, and is
then firm. The inputs are tied to the island's own tie cells, and the tie
nets are dont_touch from here on, since placement's repair would otherwise
give every tied input a tie cell of its own. The stage writes the island
list to ``reports/spares.tsv``.

Placement then starts from the spare stage's database. Design repair, setup
repair, legalization and mirroring follow. Repair and legalization move a
few control cells after the islands are sited, so the end of the stage
reads the rules again and adds islands where they fail, in
``reports/spares_place.tsv``. The timing report is taken at SS with the 5%
derates and 30 ps of setup uncertainty from the functional constraints, on
estimated wires and an ideal clock.

=================================  ======================================
spare stage and top-ups            2.4 and 2.3 closing runs
=================================  ======================================
control points, flops              152 sites of control cells, 1,893 flops
``3_1_spares``                     22 islands, 330 cells (2.2: 20)
top-up after placement             2 islands (2.2: 1)
top-up after the tree              1 island (2.2: 1)
in the routed tile                 25 islands, 375 cells (2.2: 22, 330)
=================================  ======================================

The stitch skips every instance on the spare lists, so the spare flops stay
off the chains. Once the tree is built the 300 spare gates and tie cells
(12 an island) turn dont_touch, so no repair uses, resizes or removes them.
The spare flops and clock gates stay free, since a dont_touch sink stops
the tree builder.

The stage scripts use OpenROAD's commands only. In 1.0 we ran them once
under OpenROAD 26Q2 itself as a check of that (history, not repeated since).

After clock tree synthesis the constraints are read again with
``clock_tree_built`` set, so that the port budgets count from the mean clock
arrival. ``constrain_built_tree`` in ``flow/common/stage.tcl`` does that.


Results
-------

=========================  =======================================  =======================================
figure                     2.4 and 2.3                              2.2
=========================  =======================================  =======================================
cells after synthesis      13,757 (1,893 flops, 45 clock gates)     13,648 (1,893 flops, 45 clock gates)
  RVT / LVT / SLVT         9,391 / 3,714 / 652                      7,114 / 3,334 / 3,200
                           (68.3% / 27.0% / 4.7%)                   (52.1% / 24.4% / 23.4%)
cells after placement      15,215, of which 635 taps and endcaps    14,938, of which 635 taps and endcaps
                           and 360 spare cells                      and 315 spare cells
  RVT / LVT / SLVT         8,754 / 4,754 / 1,707                    7,698 / 4,512 / 2,728
                           (57.5% / 31.2% / 11.2%)                  (51.5% / 30.2% / 18.3%)
scan flops                 1,893 of 1,893, and 48 spare flops       1,893 of 1,893, and 42 spare flops
utilization                58.4% at floorplan, 66% placed           57.7% at floorplan, 65% placed
setup WNS / TNS, placed    +30.3 ps / 0 ps at SS                    +23.9 ps / 0 ps at SS
=========================  =======================================  =======================================

The specification plans 13,700 cells for four lanes. Synthesis gives 13,757
from the RTL, 109 more than 2.2 for the same registers, and nothing was
added or removed to approach the plan.

Synthesis reported its worst path at the ``blk_valid`` output, 56 ps short
by its own layout estimate. That estimate charges the whole clock tree to a
path from a register to a port on an ideal clock, and the constraints take
it back once the port budget counts from the mean arrival. The ten paths of
its path report all run from the ``hist_load`` port into
``u_ctrl.old_metric`` (-84.9 ps), through one inverter with 64 loads.
In 2.2 the report's worst
path was a register path at -41.3 ps, into a Jones product. After placement
every path meets.

The worst placed paths all end in the lanes' Jones rotation:

==========================================  =======================================  ================  ======
start                                       end                                      stage             slack
==========================================  =======================================  ================  ======
``u_ctrl.lane_sin[24]``                     ``g_lane[3].u_lane.x_i_sin[14]``         Jones products    +30.3
``g_lane[0].u_lane.x_q_cos[5]``             ``g_lane[0].u_lane.x_q_out[6]``          Jones sums        +31.2
``u_ctrl.lane_cos[24]``                     ``g_lane[3].u_lane.y_i_cos[15]``         Jones products    +32.1
``u_ctrl.lane_sin[16]``                     ``g_lane[2].u_lane.x_i_sin[14]``         Jones products    +32.4
==========================================  =======================================  ================  ======

Hold on the ideal clock misses by up to 28.6 ps at the input registers
(``sym_data`` to ``u_ctrl.symbol``), which is expected with a minimum input
delay of -20 ps and 10 ps of hold uncertainty. Hold is repaired after the
tree.

Early sign-off
~~~~~~~~~~~~~~

The sign-off command's early run takes ``3_2_place.def``. It needs port
entries in the tile's configuration for the budgets of the constraints, or
its sdc check fails on every port. This was found on the 1.0 tile, and the
closing run did not repeat the early run.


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
inputs exits with 2. In the 2.4 closing run at ``db4f8b6`` every item
passed, as in 2.3, read from the run's make log: 58.36% at floorplan
without taps and 58.93% with them,
a core of 56.970 um square, 293 pins on the west edge on M4, ``clk`` at
29.580 um against a mid-edge of 29.565 um, 11 stripes of each net on M5,
and 1,941 scan flops in the placed tile (the 1,893 of the design and 48
spare flops). In the 2.2 closing run it passed with 1,935 (42 spare
flops).

We ran it on bad inputs of the 1.0 tile to see it fail:

* A copy of the placed DEF with ``res_sum[19]`` moved to the north edge on
  M5 and ``clk`` moved up by 1.008 um failed the pin and mid-edge checks,
  with exit code 1.
* With the floorplan DEF given as the placed tile and a copy of the settings
  whose signal layers end at M7, the scan check failed on 1,893 plain flops
  and the layer check on M7, with exit code 1.
* A placed DEF that does not exist gave exit code 2.


Back end
--------

After placement the tile is stitched, given its clock tree, repaired at SS
and FF together, routed on M1 to M5 and written out as hand-off views. Each
stage after placement loads the SS and FF Liberty as two corners, so setup
and hold are repaired against both at once.

===========================  ===================================================
target                       stages and outputs
===========================  ===================================================
``stitch-tile``              ``3_3_stitch`` (port buffers, scan chains,
                             scan input buffers),
                             ``3_3_stitch.v``, ``reports/scan_chains.txt``
``cts-tile``                 ``4_1_cts`` (tree, island top-up,
                             ``reports/spares_tree.tsv``, tree again, repair in
                             both modes)
``global-route-tile``        ``5_1_grt`` (repair on routed wires, power
                             recovery, design repair, hold trim of the
                             input paths, fill)
``route-tile``               ``5_2_route``, ``final/cpr_tile.odb``, ``.def``,
                             ``.v``, ``views/cpr_tile.lef``
``views-tile``               SPEF and Liberty at SS, TT and FF
``gds-tile``                 ``final/cpr_tile.gds``
``picture-tile``             ``cpr_tile.png``
``shift-tile``               shift test of both chains
``equivalence-tile``         stitched netlist against the RTL
``check-spares-tile``        spare checks on the stitched tile
``check-spares-tile-final``  spare checks on the routed tile, all three lists
===========================  ===================================================

Run times per target were not measured in 2.3 or 2.4. The trials of
2.3 ran the tile from RTL to route in about three minutes on two cores
(*Power levers of release 2.3*).

Port buffers
~~~~~~~~~~~~

Sign-off's electrical check wants a buffer on every port that switches, so
the stitch stage puts 189 input and 88 output buffers on the ports before
the chains are made. The scan ports have no loads yet at that point. The
scan outputs get a buffer of their own from the stitching, and once the
chains stand each scan input gets a BUFx2 next to its pin
(``scan_in0_input_buffer``, ``scan_in1_input_buffer``).

The input buffer is there for the timing view. Without it each scan input
drove its chain's first flop across the tile, and the view can only give
such a net as a lumped pin load. In the 2.1 closing run at commit
``8dd0d2f`` ``scan_in[1]`` was a 62 um net to a hold buffer, and the top's
Liberty model read three of the top's scan inputs up to 2.94 ps off flat
timing. With the buffers that check passes (*Mwanza-CPR integration
notes*, section Checks).

``scan_en`` is held by case analysis and keeps its tree from placement
(in 2.2, 102 buffers and inverters in 4 levels, at most 47 loads a net,
traced in the routed DEF). A first 2.3 run left 119 slew misses on
that tree, after which the power recovery skips cells without a timed path
and the design rules are repaired after it (see Routing and power
recovery).

Scan chains
~~~~~~~~~~~

The chains are stitched by location on the placed tile. The flops are sorted
into horizontal bands of eight rows (2.16 um), west to east in even bands
and back in odd ones, from south to north, and the run is cut in two. Chain 0
starts in the southwest corner next to the scan ports. In 1.0, bands of
four, six, ten, twelve and sixteen rows all gave longer chains. The spare
flops are left out. The wire below is the stitch stage's own estimate and
does not count the scan input buffers, which go in after it.

=========  ==============  ===============  ======  ==============  ===========  ===========
chain      from            to               flops   polarity        wire         2.0 wire
=========  ==============  ===============  ======  ==============  ===========  ===========
0          ``scan_in[0]``  ``scan_out[0]``  947     inverting       1,519 um     1,504 um
1          ``scan_in[1]``  ``scan_out[1]``  946     non-inverting   1,325 um     1,321 um
=========  ==============  ===============  ======  ==============  ===========  ===========

ASAP7's SDFH has QN only and its scan input stores the true value, so every
flop inverts what it passes on. A chain of odd length therefore returns the
complement of what was shifted in. We keep that inversion rather than add
inverters, and the shift test expects it. The tile has no synchronizer, so
no chain end had to be moved. ``keep_off_chain_end`` in
``flow/common/scan_stitch.tcl`` does that for the top.

``make shift-tile`` runs ``scripts/scan_shift.py``, which reads the chain
report and writes a bench that holds ``scan_en`` at 1 and shifts random bits
into both chains for 1,958 cycles. From cycle L on, every bit at a scan
output must equal the bit shifted in L cycles before (complemented for an
odd L), so 1,012 and 1,013 bits are compared. The netlist runs with the
kit's RVT cell models and no delays. The kit has no LVT or SLVT models, so
the script writes renamed copies of the RVT ones under
``build/cpr_tile/shift/``. A mismatch ends the run with an
error (exit 1), and an unreadable report or netlist exits with 2. In the
2.4 closing run at ``db4f8b6`` it passed on the routed netlist, with no bit
wrong on either chain (1,012 and 1,013 bits compared), as in 2.3 and 2.2.

To see it fail we gave it, in 1.0, a copy of the stitched netlist in which
``g_lane[0].u_lane.x_q_square[8]`` takes its scan input from the flop before
its neighbour, so chain 1 loses one flop. Chain 0 passed and chain 1 failed
with 516 of 1,013 bits wrong.

Equivalence check
~~~~~~~~~~~~~~~~~

``make equivalence-tile`` proves the stitched netlist equal to the RTL. The
RTL is written as the checker's reference without ``scan_out``, and the
netlist is written from ``3_3_stitch.odb`` with the ``scan_out`` ports
removed. ``scan_en`` is held at 0, registers are free to be merged or
copied, and the synthesis stages serve as hints. The checker refuses a
netlist with open scan inputs, which is why the check runs on the stitched
netlist rather than on ``3_2_place``. ``TILE_EQUIVALENCE_DB`` picks another
database, and ``TILE_EQUIVALENCE_NETLIST`` another netlist.

The closing run does not run this target. Its equivalence rests on
sign-off's equiv and rtl checks, which compare the routed netlist, spares
included, with the RTL and passed (5 and 6 items). In 1.0 the target proved
the stitched and the routed netlist equivalent, and failed with exit 1 on a
copy with one NAND2x1 changed to an AND2x2, naming ``blk_metric[13]`` as the
first output that differs (history).

Clock tree
~~~~~~~~~~

The tree is built from LVT buffers (BUFx12f at the root, BUFx4 to BUFx12f
below), and the 45 clock gates stay RVT. A leaf buffer drives up to 64
registers (``-sink_clustering_size``), which in the trials took the tile's
clock power from 1.270 to 1.136 mW at a register slew near 50 ps (*Power
levers of release 2.3*). The spare flops and spare clock gates are sinks of
the tree, ungated. The first tree had 98 buffers and 6 levels for 1,965
sinks. The top-up after it added one island for a control cell that the
tree builder had moved, and the tree built again has 99 buffers (91 of them
leaves) in 6 levels for 1,968 sinks, the 1,893 flops and 75 spare flops
and gates (2.2: 111 buffers for 1,959 sinks). The tree builder reported
186.1 to 198.9 ps without derates and 49.6 ps of slew at the worst
register. The constraints are then read again with the tree built, so the
port budgets count from the mean clock arrival, and setup and hold are
repaired with 10 ps of margin each.

Before repair, hold missed by 63.0 ps at SS on 200 ends and by 47.9 ps at
FF on 201. The tree stage leaves 799 hold buffers in the layout, and global
routing 46 more after its repair and the hold trim, 845 in the routed tile
(counted by name in each stage's DEF; 2.3: 799 and 52, 2.2: 578 and 54).
Hold buffers on the inputs take setup slack from them, so setup is repaired
a second time after hold. The shift constraints are then loaded for a hold
repair of the scan paths.

Sign-off gives the routed 2.4 tile a mean clock latency of 173.3 ps at SS,
as in 2.3 (2.2: 165.5 ps), 12.4 ps of skew (2.3: 13.5 ps) and 35.8 ps of
slew (2.2: 22.9 ps), the larger clusters' price. Clock arrival at the flops of the routed tile
alone, from the extracted wires, with its own constraints and the late
derate on every arrival, as the clock budget counts it (``make
clock-budget``). The 1,943 sinks are the design's 1,893 flops and the 50
spare flops.

=======  ===================  ==================  ===================  ===================
edge     SS                   FF                  2.3 at SS            2.2 at SS
=======  ===================  ==================  ===================  ===================
rising   167.3 to 198.5 ps    93.6 to 111.3 ps    167.2 to 198.1 ps    158.4 to 187.9 ps
falling  169.0 to 201.1 ps    92.8 to 112.0 ps    168.9 to 201.0 ps    161.0 to 199.4 ps
=======  ===================  ==================  ===================  ===================

The latest falling arrival is at a spare flop (``spare_13_flop_0``), which
hangs on the tree ungated, and it keeps 28.9 ps of the tile's share of
230 ps (*Mwanza-CPR specification*, section Budgets). In the top the
tile's clock pin sees a sharper edge than the driver of its own
constraints, and the same tree takes at most 183.5 ps (rising) and
186.6 ps (falling) from the pin to the flops (2.3: 183.2 and 186.7 ps).

Routing and power recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing uses M2 to M5 with a capacity adjustment of 0.25 and the
clock on M4 and M5. Repair on the global-route parasitics keeps 20 ps of
setup in hand for the detailed wires. At 2.2's 10 ps the 2.3 tile came
out of routing at +1.9 ps of setup at SS, against +4.5 ps at 20 ps. In the
2.4 closing run, as in 2.3, it took SS setup from -0.9 ps on three ends to
+7.3 ps, by its own timing.

The hold repair of this stage keeps 12 ps of margin for flat timing at the
top (10 ps up to 2.3), and it holds the nets of the input ports. The tree
stage padded the paths from those ports to the margin, and the routed tile
keeps that within a ps, but the global route's estimate reads their hold
about 5 ps shorter and would pad them again. That costs the far tiles'
setup at the top a buffer's delay on ``scan_in`` (28 ps). The padding of
these paths is trimmed instead, once the routes are repaired (see
below).

The power recovery (``flow/common/recover.tcl``) runs next, on the same
global-route parasitics at SS and FF. It tries each combinational cell at
the next higher threshold (SLVT to LVT, LVT to RVT), then at a smaller
drive of the same flavour. A change is timed on the cell and its drivers
and taken back if a setup slack there falls under the recovery margin of
20 ps (``recovery_margin``) or a hold slack under the hold margin of 12 ps.
The recovery runs after the routes' repair, because run on placement
estimates it left paths that the routes then read short, and their repair
took most of the cells back to SLVT. It keeps these cells as they are:

* every cell of the control cones, from each clock gate's enable and each
  control register's data back to registers, ports and macros, so that a
  metal-only fix keeps its 56 ps,
* every cell of the port paths, from an input port to the first register
  and from the last register to an output port
  (``recovery_keep_port_paths``, since 2.4), as in the top, because the
  tile's timing model is made of these paths' arcs and the top's worst
  paths run through them,
* every cell on a clock's way to the registers, found by a walk of the
  clock network, not by name,
* cells without a timed path, flops, clock gates, ties, fill and spares.

The design rules are repaired after it, since a smaller drive can break a
slew or load limit that no timed path shows. In the 2.4 closing run the
recovery kept 519 control cone cells, 169 clock network cells and 1,306
port path cells, moved 3,475 and then 158 cells to a higher threshold and
139 to a smaller drive (2.3, without the port paths kept: 3,547, 175 and
209), and the design repair found nothing to mend.

The hold trim comes last. The tree stage sets the padding of the input
paths for the -20 ps input budget on placement estimates, a whole buffer
at a time, and the routes leave some of those paths well past the margin.
A hold buffer of the tile costs about two and a half times at SS what it
gives at FF, and in 2.3 these paths set the tile's worst setup
(*Mwanza-CPR specification*, section Release 2.4 margins and budgets).
After the recovery and its design repair, the stage therefore estimates
the routes again and trims that padding (``trim_port_holds`` in
``flow/common/hold_trim.tcl``):

* Every hold buffer on a path from an input port to its first register is
  taken in turn. A dont_touch buffer is left alone, and so is a buffer
  whose output keeps less than 1 ps of hold above the margin.
* A buffer whose hold slack less its own delay still meets the margin is
  removed. If a path through it then reads under the margin at SS or FF,
  the buffer is put back where it stood, under its name with ``_kept``
  added.
* A buffer that stays, put back or not, is tried as BUFx2, BUFx3, BUFx4
  and BUFx4f at RVT and LVT, the dont_use cells aside, and the one that
  leaves the least hold above the margin is kept.

The margin is 12 ps (``port_hold_margin``). On 2.3's port endpoints
sign-off read hold up to 5.1 ps below the routes' estimate (*Trials of
release 2.4*), so the margin leaves at least 6.9 ps against the tile's
2.4 hold floor of +5.6 ps. No buffer is added to an input path. Legalization
and the incremental route follow, and the congestion of the trimmed routes
is reported in ``reports/5_1_congestion_trimmed.rpt``. The stage log's
``hold trim:`` line counts the buffers removed, put back and made faster.
In the 2.4 closing run it read 739 hold buffers on the port paths, of which
13 were removed, none put back and 409 made faster. The stage ended at
+8.1 ps of setup at SS and +10.1 ps of hold at FF (2.3: +6.5 and +9.9 ps).

Filler and decap cells of all three flavours go in before detailed routing
(12,095 of them, 12,139 in 2.3), because the decaps carry M1 obstructions
that the router must see.

Detailed routing finished with no violations, 59,497 um of wire and 142,902
vias by sign-off's count, none of the wire on M1 (2.3: 59,517 um and
143,302 vias, 2.2: 57,390 um and 138,141 vias). ASAP7's LEF has no antenna
rules, and the antenna check found nothing.

Hand-off views
~~~~~~~~~~~~~~

==================================  ==================================================
file (under ``build/cpr_tile/``)    content
==================================  ==================================================
``final/cpr_tile.odb``, ``.def``    routed tile, written before any extraction
``final/cpr_tile.v``                routed netlist, fill and taps included
``final/cpr_tile.gds``              DEF merged with the kit's cell GDS
``views/cpr_tile.lef``              abstract: M4 pins on the west edge, M5 supply
                                    stripes, obstructions over the layers in use
``views/cpr_tile_SS.lib``           timing model at SS (also TT and FF)
``views/cpr_tile_SS.spef``          extracted parasitics (also TT and FF)
``cpr_tile.png``                    picture of the routed tile
==================================  ==================================================

Each corner's model is written in a session of its own, with only that
corner's Liberty loaded, from a copy of the functional constraints without
``set_driving_cell``. With several corners loaded a model takes the slow
corner's clock-to-output, and a driving cell on ``clk`` would be counted
into every arc. The kit has one set of extraction rules, so the three SPEF
files hold the same values. The GDS is merged by KLayout with the flow's
``def2stream.py``, using a technology file written for the DEF's own folder,
since KLayout finds the LEF files from there.

The specification makes 2.4 a drop-in for 2.3. ``make check-drop-in``
(``scripts/compare_lef.py``) holds the tile's LEF against that of the
release it replaces, rebuilt from its commit with ``make rebuild-release``
(``DROP_IN_RELEASE``, 2.3's ``fe23ba2``): outline, pin names, list order,
order along the edges and shapes. ``make signoff`` runs it after the
project checks. Against 2.2 it takes ``DROP_IN_RELEASE=e866a6f`` and the
top's variables given in the *Mwanza-CPR top level implementation notes*,
section Flow.

In the 2.4 closing run at ``db4f8b6`` the tile passed it against the
rebuilt 2.3: the same outline (59.13 um square), the same 295 pin names in
the same list order and order along the edges, and the same 315 pin
shapes. The tile LEF of the 2.4 closing run and that of the 2.3 closing run
are the same byte for byte, which we read with ``cmp``, and in the 2.3
closing run the tile's LEF was byte for byte that of the rebuilt 2.2. The
top passed the same check against 2.3 (*Mwanza-CPR top level
implementation notes*, section Flow).

Back-end results
~~~~~~~~~~~~~~~~

Slack in ps. Up to global routing the wires are estimated, and the routed
rows are timed on the extracted SPEF, one corner a session. Cells exclude
the 635 taps and endcaps and the fill.

======================  =========  =========  =========  =========  ======
stage                   SS setup   SS hold    FF setup   FF hold    cells
======================  =========  =========  =========  =========  ======
``3_3_stitch`` (ideal)  -72.6      -14.4                             14,859
tree, before repair     -100.5     -63.0      +36.6      -47.9
``4_1_cts``             +2.5       +34.0      +81.3      +10.1      15,666
global route, before    -0.9       +32.6      +91.2      +8.2
``5_1_grt``             +8.1       +32.7      +91.7      +10.1      15,733
routed, extracted       +15.0      +34.7      +92.9      +7.1       15,733
``5_1_grt``, 2.3        +6.5       +36.1      +91.4      +9.9       15,739
routed, 2.3             +4.5       +35.5      +93.9      +7.5       15,739
routed, 2.2             +6.0       +39.6      +88.9      +5.9       15,405
======================  =========  =========  =========  =========  ======

The rows up to the global route's repair are the same in 2.3 and 2.4. The
two misses at the stitch are the ``scan_out`` ports on an ideal clock
(the worst register path keeps +12.2 ps there), and the tree stage's repair
mends them. Total negative slack is 0 at both corners after the tree stage
and on the extracted routed tile, and in the shift mode too (worst hold
+38.2 ps at SS and +10.6 ps at FF, 2.3: +35.5 and +8.7 ps). The worst
routed setup path of the views' session is the ``blk_metric[19]`` output
from ``g_lane[1].u_lane.block_metric[3]`` (+15.0 ps), against the 600 ps
output budget. In 2.3 it ran from the ``rot_sin[24]`` port through its
input buffer and three hold buffers into ``u_ctrl.lane_sin[24]``.

The routed tile holds 15,733 cells, 375 of them spare cells, besides 635
taps and 12,095 fill cells. Of the 15,733, 10,805 are RVT, 3,115 LVT and
1,813 SLVT (11.5% SLVT, 11.1% in 2.3 and 17.5% in 2.2). By the final
stage's count its cells take 2,287 um2, 70% of the core (2.3: 2,284 um2,
2.2: 2,232 um2, 69%).

Sign-off of the routed tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command ran on the routed tile in the 2.4 closing run at
``516694a`` and ended OPEN: 26 checks passed, and frozen, macros, antenna,
rebuilt, levels, faults and record were not applicable (a recording run
writes its figures and compares none). The goals check failed on
``power_mw``, 7.662 mW against the goal of 7.25 mW, which the pending list
carries (``signoff/pending``, *Mwanza-CPR specification*, section Release
2.3 power recovery). Power and drop are judged with the tile in the top's
bench, at SS over the bench's power window. Its figures, against those of
2.3 and 2.2:

=============================  ============  ============  ============
figure                         2.4           2.3           2.2
=============================  ============  ============  ============
setup slack, SS                +22.9 ps      +6.3 ps       +8.0 ps
hold slack, FF                 +7.9 ps       +6.4 ps       +5.6 ps
hold slack, SS                 +38.2 ps      +35.6 ps      +39.8 ps
clock latency (mean), SS       173.3 ps      173.3 ps      165.5 ps
clock skew                     12.4 ps       13.5 ps       13.2 ps
port skew                      5.2 ps        5.1 ps        6.0 ps
clock slew                     35.8 ps       35.8 ps       22.9 ps
router violations              0             0             0
cell area                      2,268.6 um2   2,265.0 um2   2,213.5 um2
utilization                    70.5%         70.4%         68.8%
static IR drop, SS             0.256%        0.254%        0.323%
power, SS                      7.662 mW      7.640 mW      8.050 mW
  of which leakage             0.168 mW      0.159 mW      0.207 mW
  of which clock               1.225 mW      1.226 mW      1.240 mW
=============================  ============  ============  ============

The power is 0.28% above 2.3's, inside the 0.5% that the specification
allows (7.678 mW), 4.8% below 2.2 and 5.7% above the goal. The setup
slack at SS is 14.9 ps above 2.2's +8.0 ps and the hold slack at FF 2.3 ps
above 2.2's +5.6 ps, so both floors of the *Mwanza-CPR specification*,
section Release 2.4 margins and budgets, are met. Sign-off's worst setup
path at SS runs from the ``hist_load`` port into ``u_ctrl.old_metric[19]``,
and the next from ``rot_sin[1]`` into ``u_ctrl.lane_sin[1]`` (+24.2 ps),
both timed against the tile's 520 ps input budget. In 2.3 the worst ran
from ``rot_cos[4]`` into ``u_ctrl.lane_cos[4]``. The worst hold path at FF
is the scan path from ``scan_in[1]`` into ``g_lane[2].u_lane.y_i_cos[13]``.
The drop is 0.26% against the tile's share of 0.5%.

The stitch stage runs ``global_connect`` after the chains and the scan input
buffers, because the buffers it adds otherwise have no supply connection. Sign-off's grid
check failed on them on the first 1.0 tile.

Spare checks
~~~~~~~~~~~~

``scripts/check_spares.py`` reads a placed or routed DEF with the spare
lists, the chain report and the tile's settings. It fails unless every
island holds its 15 cells with their masters, every spare input is on its
own island's tie nets or the clock, each island's flops and clock gate
hang on the tree of one clock port and every clock port has an island,
no spare is on a chain and every other
flop is, the spare outputs are open, every control pattern of the settings
matches a register, every control cell lies within 12 um of an island and
every other flop within 25 um. ``make check-spares-tile`` runs it on the
stitched tile with the first two lists, and ``make check-spares-tile-final``
on the routed tile with all three. ``make check-spares-faults``
(``scripts/check_spares_faults.py``) writes bad copies of the spare stage's
layout and lists, each of which must fail its own check (*Spare cell
checks*).

In the 2.4 closing run at ``db4f8b6`` ``check-spares-tile-final`` passed on
the routed tile, read from the run's make log, with every figure as in
2.3. 2.2's figures are beside them:

=======================  ===================================  ===================================
item                     routed 2.4 and 2.3 tile              routed 2.2 tile
=======================  ===================================  ===================================
islands                  25 islands, 375 cells, each of the   22 islands, 330 cells
                         15 cells
ties                     750 spare inputs on their island's   660 inputs, 44 tie nets
                         tie nets or the clock, 50 tie nets
                         with only their island's pins
islands by clock         ``clk`` 25                           ``clk`` 22
scan chains              1,893 flops on the two chains, no    the same
                         spare
control cells            45 clock gates, 42 enable drivers,   the same
                         65 registers (16 patterns)
near rule (12 um)        152 cells, worst 8.37 um             152 cells, worst 8.86 um
far rule (25 um)         1,879 flops, worst 15.21 um          1,828 flops, worst 18.24 um
=======================  ===================================  ===================================

The stitched-tile check and the fault copies run in CI, not in the closing
run.

Not done yet
------------

* No metal-only fix has been tried in the tile. The one trial is on the
  top (*Metal-only fix trial on the top*). The fix budget's hold side takes
  an upper bound of the clock offset, not the routed tree's (*Design
  review*, section Review of the spare-cell plan).
* The tile misses its power goal, 7.662 mW against 7.25 mW (2.3:
  7.640 mW), and the miss stands on the pending list. The levers that are
  left either leave the drop-in area window (a larger synthesis weight) or
  cost setup that the tile needs for its 2.4 floors (a smaller recovery
  margin), see the *Mwanza-CPR specification*, section Release 2.3 power
  recovery.
* Ten of the tile's 110 control cones keep less setup slack than their
  metal-only fix costs on the tile alone (14 in 2.3), by the fix budget of
  the 2.4 closing run at ``db4f8b6``. They are the settings registers
  loaded from ``window`` and ``qam16``, the lane enables, the restart
  request and the input start, short by 0.5 to 7.5 ps (*Fix budget on the
  control cones of 2.2 and 2.3*).

Flow rules
----------

``make check-flow-tile`` reads the stitched tile once per mode and fails on
an unconstrained endpoint, a constraint that matches nothing or an
exception that does nothing, illegal placement or a supply pin with no
net. On the 1.0 tile, placed but not yet stitched, it failed on the 1,893
open scan inputs, which the timer reports as unconstrained endpoints. On
the stitched 1.0 tile it passed in both modes. The closing run does not run
it, and CI does.
