Mwanza-CPR integration notes
============================

Mwanza-CPR is handed over as one hardened block, ``cpr_top``, with sixteen
copies of the tile ``cpr_tile`` and three SRAMs inside it. The DSP places
64 such blocks, each taking every 64th block of symbols of one carrier.
These notes give what integration needs to place, connect, power, clock,
reset and test the block. The ports and registers are defined in the
*Mwanza-CPR interface*.

These notes are for release 2.4, which closes 2.3 again with the timing
margins that 2.3 gave away restored, at no more than 2.3's power
(*Mwanza-CPR specification*, section Release 2.4 margins and budgets).
The specification holds 2.4 to the ports, the register map with
``STATUS[2]`` (``jump``), the latencies, the clock, the port budgets, the
reset bounds, the outline, the supply pins and the pins of both levels of
2.3, and to its mean clock arrival at the port registers, which the port
budgets and the top's timing model count from, so that 2.4 drops in for
2.3 and so for 2.2 (see Pins). What 2.4 changes for integration is every
view written from the layouts, the top's Liberty models among them, whose
output tables are now timed on the layout itself (see Hand-off views).
Against 2.2, release 2.3 changed the length and polarity of scan chains 1
and 4 (see Scan), the power (see Supply) and the mean clock arrivals (see
Clocks).

The block as it stands is 2.4 with two mends of the top's RTL (an ``EST``
write sets the tracking centre, and the APB response takes no core reset),
laid out again from RTL; the tile is 2.4's byte for byte, and the ports,
outlines and pins pass the drop-in check against 2.4. Its closing run at
``44f352b`` ran sign-off and the hand-off in one make, and its hand-off's
manifest names ``44f352b`` with a clean tree. Its figures equal those of
the first closing run of the mends (sign-off at ``0be58a0``, hand-off at
``09bd00f``), whose views differ only in the name of one clock gate
inside the top (``u_regs.u_response_gate.u_icg``). Its clock
arrivals at the port registers and its power differ from 2.4's and are
given under Clocks and Supply; every other figure below is 2.4's.

Figures are those of the 2.4 closing run at ``516694a``, ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder, whose project checks,
drop-in check and hand-off ran at ``db4f8b6`` on the same layouts after
the top's list of control cones out of reach was written again for the
2.4 top (see Spare cells). Below, "the 2.4 closing run" is that run. The
2.3 figures beside them are those of the third 2.3 closing run at
``9eb0011``, ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder, whose records make up release 2.3 (commit ``fe23ba2``). Two
closing runs came before it.
The first, at ``9bb6da3``, placed the top's pins by the pin placer, which
moved 156 of them, and its top failed the drop-in check against 2.2, so the
top's pins are now placed from a table of the routed 2.2 top. The second,
at ``f78eba2`` (records in ``f0bd586``), passed the drop-in check, but its
hand-off failed the check of the top's Liberty model against flat timing
at SS, so the top's power recovery now keeps the port paths (see Checks).
The third run's tile netlists, DEF, LEF, Liberty and SPEF are byte for byte
those of the earlier runs, and its top is the second run's layout up to
the global route's power recovery. Below, "the 2.3 closing run" is the
third. Where a figure comes from another run, the run is named: the
earlier 2.3 closing runs, the 2.1 closing run (commit ``cdeb9ac``) and its
hand-off, whose top is the base of 2.2, and the 2.2 closing run (commit
``48b59cc``), which signed off the patched 2.2 top.
2.0's figures, where they are given for comparison, come from the
*Release 2.0 rebuild*.


Outline and orientation
-----------------------

=========================  =============================================
item                       value
=========================  =============================================
LEF macro                  ``cpr_top``, class BLOCK, origin (0, 0)
size                       317.034 x 253.530 um (80,377.6 um2), as in 2.0
routing inside the block   M2 to M7 (M1 for cell pins only), supply grid
                           on M1, M2 and M5 to M9
obstructions               M1 to M9 over the whole outline
supply pins                VDD and VSS, M9 straps (see Supply)
=========================  =============================================

The block was built and signed off unrotated (N), with the clock pin at
the southwest corner where the DSP's clock spine ends. The M4 signal pins
on the west and east edges are reached by horizontal M4 and the M5 pins
on the south edge by vertical M5, so only orientations that keep edges
upright (N, FN, S, FS) leave every pin reachable. A mirrored copy moves
``clk`` to another corner, which the clock figures below do not cover.

The block routes up to M7 and its grid takes M8 and M9, so nothing of the
DSP may route over it. Its SRAMs stand against the west edge, and
``in_*`` enter between the two symbol banks.


Pins
----

All signal pins are 0.24 um deep from the die edge, one track wide (0.024
um) and at least two tracks (0.096 um) apart. Positions are pin centres,
along the edge (y on the west and east edges, x on the south edge). The
hand-off's ``cpr_top_pins.txt`` gives the full list. The positions are
read from the routed top of the 2.4 closing run (its final DEF), and every
pin stands where the 2.3 top and the patched top of the 2.2 closing run
have it, as in 2.0 and 2.1.

=====  =====  ===================  ====  =========  ==================
side   layer  port                 bits  direction  position (um)
=====  =====  ===================  ====  =========  ==================
west   M4     ``in_start``         1     in         124.860
west   M4     ``in_valid``         1     in         125.340
west   M4     ``in_data[31:0]``    32    in         125.724 to 130.236
east   M4     ``out_valid``        1     out        125.436
east   M4     ``out_data[31:0]``   32    out        125.820 to 129.948
east   M4     ``out_phase[11:0]``  12    out        126.396 to 128.796
south  M5     ``clk``              1     in         2.172
south  M5     ``apb_addr[11:0]``   12    in         2.748 to 50.556
south  M5     ``scan_in[8:0]``     9     in         2.940 to 52.668
south  M5     ``scan_en``          1     in         32.988
south  M5     ``scan_out[8:0]``    9     out        43.260 to 44.028
south  M5     ``rst_n``            1     in         44.604
south  M5     ``presetn``          1     in         44.700
south  M5     ``pclk``             1     in         44.796
south  M5     ``apb_write``        1     in         44.892
south  M5     ``apb_wdata[31:0]``  32    in         44.988 to 52.380
south  M5     ``apb_slverr``       1     out        46.140
south  M5     ``apb_sel``          1     in         46.236
south  M5     ``apb_ready``        1     out        46.332
south  M5     ``apb_rdata[31:0]``  32    out        46.428 to 49.884
south  M5     ``apb_enable``       1     in         46.620
=====  =====  ===================  ====  =========  ==================

The bits of the south buses are interleaved between 43 and 53 um, and
``apb_addr[1:0]`` and ``scan_in[8]`` sit next to ``clk``. The north edge
has no pins. Every input drives one buffer next to its pin (``scan_en``
drives the two roots of its tree), and every output comes from a buffer.
``apb_addr[1:0]`` are not connected inside the block.

The top's pins are placed from a table of the routed 2.2 top, since the
pin placer, which places them from the synthesized netlist, moved 156 of
the 182 pins other than ``clk`` in the first 2.3 closing run, once the
``jump`` flag was in the RTL. In the 2.3 and 2.4 closing runs every pin of
the routed top has the layer, shape and place of 2.2's, so a DSP floorplan
routed to the 2.2 block takes the 2.3 and 2.4 blocks unchanged. The
tile's and the top's LEF of the 2.4 closing run are byte for byte those of
the 2.3 closing run, which we read with ``cmp``, and the tile's LEF of the
2.3 closing run is byte for byte that of 2.2.

``make check-drop-in`` compares each level's LEF with that of the release
that it replaces, rebuilt from its commit, which for 2.4 is 2.3 at
``fe23ba2``: outline, pin names, pin list order, order along each edge and
the shapes of every pin (``scripts/compare_lef.py``). ``make signoff`` runs
it after the project checks.

In the 2.4 closing run at ``db4f8b6`` both levels passed against the
rebuilt 2.3 on every item: the same outlines (59.13 um and 317.034 x
253.53 um), 295 and 185 pin names in the same list order and order along
the edges, and 315 and 268 pin shapes. In the 2.3 closing run both levels
passed against 2.2, and each level's LEF was byte for byte that of the
rebuilt 2.2. In the 2.2 closing run both levels passed against 2.1.


Supply
------

The supply pins are the M9 straps of the top's grid, 42 for VDD and 43 for
VSS, running from y = 2.151 to 251.379 um, the same as in 2.0. VDD and VSS
straps stand in pairs, VSS to the west. Each 21.6 um of the core holds one
pair of 1.6 um straps and, over the tile array, two more pairs of 2.0 um
straps:

=====  =====  =====  ================================================
net    width  layer  strap centres (x, um)
=====  =====  =====  ================================================
VSS    1.6    M9     4.32, 17.28 (SRAM column) and 10.8 + 21.6 k,
                     k = 0 to 14 (10.8 to 313.2)
VDD    1.6    M9     6.92, 19.88 (SRAM column) and 13.4 + 21.6 k,
                     k = 0 to 13 (13.4 to 294.2)
VSS    2.0    M9     39.6 + 21.6 k and 46.8 + 21.6 k, k = 0 to 12
                     (39.6 to 306.0)
VDD    2.0    M9     42.6 + 21.6 k and 49.8 + 21.6 k, k = 0 to 12
                     (42.6 to 309.0)
=====  =====  =====  ================================================

The full list is ``cpr_top_pins.txt`` in the hand-off folder, and the LEF
gives each strap as a pin shape.

Feed points
~~~~~~~~~~~

The drop figures assume the bump array of the *Mwanza-CPR specification*
(section Budgets, IR drop): VDD and VSS bumps in a checkerboard at 43.2 um
pitch, each with a 20 um square landing on M9, the first VDD bump at (12.1,
15.66) um from the block's lower-left corner, 7 columns (x = 12.1 + 43.2 i)
and 6 rows (y = 15.66 + 43.2 j), VDD where i + j is even. That is 21 bumps
of each net. Sign-off feeds each net on its own straps under each of its
landings, at points 2 um apart (``signoff/cpr_top_bumps.toml``, written by
``scripts/bump_sources.py`` from the routed top). The top has 693 points
a net, and the file that the 2.4 closing run wrote from its routed top is
the committed file byte for byte, as in 2.3. The DSP's
array must put at least these bumps over the block; a coarser one needs
the top's share analysed again.

The static drop budget of 3% is shared between the levels, 0.5% in the
tile and 2.5% in the top, and both shares are judged at SS (0.63 V,
100 C), at the power of the acquisition workload's window. TT is reported
beside it from sign-off runs of the power and drop checks alone. The 2.4
and 2.3 figures are those of each closing run's sign-off at both corners:

=====  =====  ==========  ==========  ==========  ==========  ==========  ======================================
level  share  2.4 SS      2.4 TT      2.3 SS      2.3 TT      2.2 SS      feed
              (judged)                (judged)                (judged)
=====  =====  ==========  ==========  ==========  ==========  ==========  ======================================
tile   0.5%   0.256%      0.264%      0.254%      0.264%      0.323%      its M5 stripes, from the top's grid
top    2.5%   2.102%      2.090%      2.095%      2.086%      2.210%      the bump array above
sum    3%     2.357%      2.354%      2.350%      2.350%      2.533%
=====  =====  ==========  ==========  ==========  ==========  ==========  ======================================

The 2.4 top's worst drop at SS is on VSS, 2.102% (13.2 mV) at (284.124,
31.718) um over tile 12, and on VDD 1.971% (12.4 mV) at (284.316, 221.812)
um over tile 15, the same points as in 2.3 (2.095% and 1.965%). The 2.2
top dropped 2.157% at TT. In 2.1 the top's worst drop at SS is on VSS, 2.210%
(13.9 mV), and on VDD 2.070% (13.0 mV), at the same two points. The 2.2
top drops by the same figures at the same points, 2.210% at SS and 2.157%
at TT, since the flag adds one flop's share to a block of 3,794 registers
and sixteen tiles.

Sign-off counts the block's power as sixteen tiles at the tile's own run,
each SRAM at its typical Liberty power plus the 3.75 mW of the limits, and
the top's own cells. In the acquisition window at SS the 2.4 tile draws
7.662 mW a copy by its own run (2.3: 7.640 mW, 2.2: 8.050 mW), against its
goal of 7.25 mW, so sixteen copies take 122.6 mW (2.3: 122.2 mW, 2.2:
128.8 mW). The block draws 153.07 mW at SS by sign-off's count in the 2.4
closing run (2.3: 152.655 mW, 2.2: 159.31 mW, 2.0: 158.8 mW), against a
goal of 145.7 mW that follows from the tile's, and the tile's miss leaves
the top's open too, as the pending list records. The top with the two
mends draws 152.95 mW at SS by the same count, with the same tiles. In 2.4
the top's own cells take
8.66 mW of it and the SRAMs 21.82 mW. At TT the same count gives
182.77 mW (2.3: 182.50 mW, 2.2: 187.34 mW), with the tile at 9.408 mW a
copy (2.3: 9.392 mW, 2.2: 9.699 mW). The netlist power runs of the 2.4
closing run gave 135.2 mW of standard cells at SS and 165.9 mW at TT in
the same window (2.3: 134.8 and 165.6 mW, 2.2: 141.4 and 170.3 mW), and
10.6 mW of SRAMs by their typical view (*Mwanza-CPR power and netlist
activity notes*).


Tile power
~~~~~~~~~~

The hand-off gives the tile's own power beside the top's, at SS and TT
from one session per workload and corner. The tile is read alone with its
routed parasitics and the pin activity of one of its copies in the top's
netlist run of the same workload. We take the copy with the most toggles
in the window, so the tile's figure bounds every copy of that run. Each top
session also gives the power of every copy, in ``tiles_SS.txt`` and
``tiles_TT.txt`` of ``cpr_top/power/``. The figures below are those of
the power workloads of the 2.4 closing run, whose reports the hand-off
copies, in mW:

============  =========  ========  ========  ================  ================
workload      copy read  tile, SS  tile, TT  copies, SS        copies, TT
============  =========  ========  ========  ================  ================
acquisition   tile 6     7.968     9.790     7.781 to 7.971    9.562 to 9.793
tracking      tile 4     7.534     9.249     0.564 to 7.537    0.464 to 9.252
idle          tile 0     0.543     0.430     0.543 to 0.545    0.430
============  =========  ========  ========  ================  ================

In 2.3 the tile read 7.947, 7.513 and 0.531 mW at SS, and in 2.2 8.368,
7.898 and 0.612 mW. The sixteen copies draw 126.3 mW of the top's
135.2 mW of standard cells in the acquisition window at SS (93.4%), and
155.2 of 165.9 mW at TT. In the tracking window tiles 8 to 14 are disabled
and draw 0.564 to 0.565 mW each at SS, about as much as a tile at idle,
whose 0.543 mW is 0.227 mW leakage. The tile alone comes within 0.03% of
the same copy in the top in every workload and at both corners. Sign-off
counts 7.662 mW a copy at SS from the tile's own run, 3.9% below the
busiest copy here (2.3: 7.640 mW, 2.2: 8.050 mW).


Clocks
------

``clk`` (1.25 GHz, 0.8 ns) and ``pclk`` (200 MHz) are asynchronous to each
other and enter at the south edge. The port budgets count from the mean
clock arrival at the block's own registers, so the equalizer's output
registers and the demapper's input registers must be clocked with that
insertion delay at every corner. A register of the DSP clocked at the
``clk`` pin sees hold trouble on ``in_*`` that no slower clock cures.

The mean arrival is sign-off's own figure, over the block's registers on
the port paths (``in_*`` and ``out_*`` for ``clk``, ``apb_*`` for
``pclk``). The register tree of the top is bounded to 40 ps of skew, and
its means at sign-off in the 2.4 closing run are, with those of 2.3 and
2.2 beside them:

======  ========  ========  ========  ========  ========  ========
corner  clk       clk       clk       pclk      pclk      pclk
        2.4       2.3       2.2       2.4       2.3       2.2
======  ========  ========  ========  ========  ========  ========
SS      384.3 ps  393.4 ps  395.8 ps  128.8 ps  126.0 ps  127.9 ps
TT      286.0 ps  290.1 ps  292.8 ps  91.6 ps   89.6 ps   91.3 ps
FF      231.6 ps  232.3 ps  235.3 ps  71.2 ps   69.8 ps   71.1 ps
======  ========  ========  ========  ========  ========  ========

The 2.4 ``clk`` mean is 0.7 to 9.1 ps earlier than 2.3's and the ``pclk``
mean 1.4 to 2.8 ps later, so the 2.4 means do not equal 2.3's as the
specification's drop-in asks, and the equalizer and the demapper must
match the 2.4 figures. Sign-off found every register on a ``clk`` port
path within 11.3 ps of the mean at SS (limit 40 ps, 2.3: 13.1 ps, 2.2:
20.7 ps), the farthest being ``u_regs.g_grid[10].cosine[6]``, and every
``pclk`` port register within 4.7 ps (limit 250 ps, 2.3: 1.3 ps, 2.2:
3.3 ps), the farthest being ``u_core_reset_pclk_sync.stage1``, which
sign-off counts among 80 ``pclk`` port registers (79 in 2.3). In 2.0 the means were 406.5, 299.8
and 240.1 ps for ``clk`` and 104.7, 73.6 and 56.7 ps for ``pclk`` at SS,
TT and FF.

The hand-off's flat timing gives the arrival at the port registers of
each group, in ``clock_arrival_SS.txt`` (TT, FF) of its ``checks/``, and
its mode constraints name the reference register that the budgets count
from. In the hand-off of the 2.4 closing run the port registers lie at
these arrivals, earliest to latest:

============  =========  =======  =================  =================  =================
ports         registers  clock    SS                 TT                 FF
============  =========  =======  =================  =================  =================
``in_*``      44         clk      381.3 to 387.1 ps  284.0 to 286.3 ps  229.7 to 231.0 ps
``out_*``     45         clk      382.8 to 393.8 ps  282.7 to 290.8 ps  227.4 to 234.0 ps
``apb_*``     79         pclk     124.6 to 127.9 ps  88.5 to 91.3 ps    68.6 to 71.7 ps
============  =========  =======  =================  =================  =================

In the hand-off of the 2.3 closing run they lay at 385.0 to 388.9 ps
(``in_*``), 379.5 to 398.7 ps (``out_*``) and 125.3 to 127.4 ps
(``apb_*``) at SS. The 2.4 reference registers are
``u_broadcast.block_set[15]`` for ``clk`` and
``u_apb_slave.request_address[5]`` for ``pclk``. In 2.3 they were
``u_regs.g_grid[12].sine[1]`` and ``u_core_reset_pclk_sync.stage1``, and
in the 2.1 hand-off ``u_spine_0.write_metric[60]`` and
``u_apb_slave.request_address[5]``.

The top with the two mends has its own tree, and its hand-off gives these
arrivals at the port registers, earliest, mean and latest:

============  =========  =======  =======================  =======================  =======================
ports         registers  clock    SS                       TT                       FF
============  =========  =======  =======================  =======================  =======================
``in_*``      44         clk      382.1, 384.6, 390.5 ps   283.4, 284.3, 286.1 ps   226.9, 228.0, 228.7 ps
``out_*``     45         clk      377.0, 378.2, 384.6 ps   282.6, 283.6, 284.1 ps   225.3, 230.5, 231.1 ps
``apb_*``     79         pclk     114.1, 117.7, 121.0 ps   81.4, 84.5, 87.3 ps      63.2, 66.2, 68.7 ps
============  =========  =======  =======================  =======================  =======================

Sign-off's means on that top are 390.4, 290.2 and 233.9 ps for ``clk`` and
116.9, 84.1 and 65.8 ps for ``pclk`` at SS, TT and FF, with every ``clk``
port register within 15.0 ps of the mean (``u_spine_1.write_metric[52]``)
and every ``pclk`` one within 3.9 ps. Against 2.3 the ``clk`` mean is 3.0
ps earlier at SS and the ``pclk`` mean 9.1 ps earlier, so the equalizer,
the demapper and the APB master must be clocked for these figures. Its
reference registers are ``u_spine_0.write_metric[59]`` for ``clk`` and
``u_apb_slave.request_wdata[30]`` for ``pclk``.


Port budgets
------------

Each budget is the time that the DSP's side of a path may take, counted
from the mean clock arrival above, with a BUFx4_ASAP7_75t_R driving each
input and 4 fF on each output.

==================================  ======  ============  ============  =========
ports                               clock   2.0 to 2.2    1.x           min delay
==================================  ======  ============  ============  =========
``in_*``                            clk     320 ps in     400 ps in     0
``scan_en``, ``scan_in[7:0]``       clk     320 ps in     400 ps in     0
``out_*``                           clk     360 ps out    450 ps out    0
``scan_out[7:0]``                   clk     360 ps out    450 ps out    0
``apb_*``                           pclk    2.5 ns        2.5 ns        0
``scan_in[8]``, ``scan_out[8]``     pclk    320, 360 ps   400, 450 ps   0
every port, shift mode              both    4.0 ns        4.0 ns        0
==================================  ======  ============  ============  =========

The core budgets are 40% and 45% of the 0.8 ns period, as 400 and 450 ps
were of 1.0 ns. Against 1.x, the equalizer therefore loses 80 ps of its
side of the ``in_*`` paths and the demapper 90 ps of its side of the
``out_*`` paths. The APB budget is unchanged. Scan shift runs both clocks
at 10 ns, as in 1.x.

Clock uncertainty is 30 ps for setup and 10 ps for hold, and the derates
are 5% on cells and nets and 10% on the SRAMs.

The slack that this block keeps at the worst port of each group under its
functional constraints (setup at SS, hold at FF) is given below from the
port slack that the hand-off of each closing run wrote
(``sdc_func_project.txt`` of its work folder). The 2.2 columns come from
the project checks on the patched 2.2 top (``flat_sdc/sdc_func.txt`` of
``build/cpr_top_2_2``) in the 2.2 rebuild that the 2.3 closing run's
drop-in check read.

==================================  ==========  ==========  ==========  ==========  ==========  ==========
ports                               setup 2.4   hold 2.4    setup 2.3   hold 2.3    setup 2.2   hold 2.2
==================================  ==========  ==========  ==========  ==========  ==========  ==========
``in_*``                            110.0 ps    19.9 ps     111.6 ps    21.7 ps     123.9 ps    15.8 ps
``scan_en``, ``scan_in[7:0]``       74.0 ps     50.9 ps     10.4 ps     56.7 ps     61.4 ps     59.0 ps
``out_*``                           112.4 ps    49.7 ps     116.1 ps    61.5 ps     93.8 ps     58.6 ps
``scan_out[7:0]``                   71.1 ps     49.3 ps     93.1 ps     63.2 ps     86.6 ps     48.0 ps
``apb_*``                           1,979.6 ps  18.3 ps     1,932.2 ps  15.5 ps     2,008.7 ps  15.4 ps
``scan_in[8]``, ``scan_out[8]``     4,383.7 ps  31.0 ps     4,390.3 ps  19.3 ps     4,368.4 ps  23.2 ps
==================================  ==========  ==========  ==========  ==========  ==========  ==========

The 2.2 figures are within 0.1 ps of the 2.1 hand-off's at the worst port
of each group. In 2.4 the least setup slack of the core inputs is
``in_valid`` (+110.0 ps), and ``scan_in[4]`` keeps +74.0 ps, where 2.3's
``scan_in[5]`` path into tile 11 kept +10.4 ps. The ``apb_rdata``
outputs keep at least +1,979.6 ps (``apb_rdata[14]``), well inside their
2.5 ns budget. Sign-off, which times the top with the tile's views, puts
the worst setup path at SS inside the derotator, from
``u_derotator.work_phase_sin[1]`` into ``u_derotator.x_i_sin[14]``
(+36.4 ps, 2.3: +1.7 ps on the ``scan_in[5]`` path). Its worst hold path
at FF runs from ``apb_write`` into ``u_apb_slave.request_write``
(+17.5 ps, 2.3: +12.9 ps from ``u_regs.level[0]`` into a scan input), and
at SS keeps +44.8 ps (2.3: +38.8 ps).

The same ports timed from the clock edge at the pin, as the top's Liberty
model of the 2.4 closing run gives them (``model_SS.txt``, TT and FF, of
the hand-off's work folder), with the same driver and load:

======  ==================  ==================  ================  ================
corner  ``in_*`` setup      ``in_*`` hold       ``out_*`` latest  ``out_*`` earliest
======  ==================  ==================  ================  ================
SS      -78.1 ps            287.3 ps            676.3 ps          501.7 ps
TT      -75.8 ps            218.2 ps            483.6 ps          368.4 ps
FF      -68.1 ps            183.0 ps            384.2 ps          293.5 ps
======  ==================  ==================  ================  ================

In 2.3 the model gave -87.0 ps, 300.5 ps, 690.8 ps and 533.3 ps at SS.
A negative setup means that the data may arrive after the clock edge at the
pin. Note that the data must then stay until well after that edge, which
only a launching register with the same insertion delay gives. On these
ports the model is within 0.71 ps of flat timing (0.83 ps in 2.3, see
Checks).

The Liberty models keep the 5% derates inside their setup and hold arcs,
while their clock-to-output arcs are nominal, so the DSP's own derates
apply to the outputs as to any cell. The top's output tables are timed on
the layout without derates (see The top's Liberty model). The models leave
out the exceptions of the constraints, so ``rst_n`` and ``presetn`` show
plain setup and hold arcs. The DSP must time them as asynchronous inputs
instead, bounded to 0.8 ns with no hold check, as the block's own
constraints do.


Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous at
the pins. Each is synchronized inside the block in both clock domains, so
the order of assertion and release is free. The *Mwanza-CPR
specification*, section Resets, gives what each reset clears.

* Both clocks must run while either reset is asserted.
* Each reset must be held for at least 50 ns, which is 10 ``pclk`` cycles
  and 62 ``clk`` cycles.
* Symbols are accepted from the third ``clk`` cycle after ``rst_n`` rises.
  Symbols before that are dropped.
* APB accesses may end with PSLVERR and no effect for up to 4 ``pclk``
  cycles after ``rst_n`` rises. While ``presetn`` is low, ``apb_ready``
  stays 0 and no access is taken.

A reset at power-up is therefore: start both clocks, assert both resets for
at least 50 ns, release them in any order, then wait 4 ``pclk`` cycles
before the first APB access.


Scan
----

Every flop is a scan flop, and no spare flop is on a chain. ``scan_en`` is
1 in shift mode and 0 in functional mode, which also covers capture. Both
clocks run at 100 MHz while shifting (10 ns, the period of the shift
constraints). The chains of 2.4 are those of the top's chain report in the
2.4 closing run, with the polarity that its shift test traced, and ``make
shift-top`` in that run shifted random bits through all nine on the
routed netlist with no bit wrong. Lengths and polarities are those of 2.3:

=====  ==============  ===============  =====  =====  ==========  =============
chain  scan in         scan out         clock  flops  own flops   polarity
=====  ==============  ===============  =====  =====  ==========  =============
0      ``scan_in[0]``  ``scan_out[0]``  clk    4,252  464         non-inverting
1      ``scan_in[1]``  ``scan_out[1]``  clk    4,248  464         non-inverting
2      ``scan_in[2]``  ``scan_out[2]``  clk    4,252  464         non-inverting
3      ``scan_in[3]``  ``scan_out[3]``  clk    4,248  464         non-inverting
4      ``scan_in[4]``  ``scan_out[4]``  clk    4,252  464         non-inverting
5      ``scan_in[5]``  ``scan_out[5]``  clk    4,247  463         inverting
6      ``scan_in[6]``  ``scan_out[6]``  clk    4,251  463         inverting
7      ``scan_in[7]``  ``scan_out[7]``  clk    4,247  463         inverting
8      ``scan_in[8]``  ``scan_out[8]``  pclk   85     85          inverting
=====  ==============  ===============  =====  =====  ==========  =============

Chain 2k passes through chain 0 of the four tiles of column k, and chain
2k + 1 through their chain 1, from north to south (tile 4k + 3 down to
4k), and each then through the top's own flops. A tile's chain 0 holds
947 flops and its chain 1 holds 946, as in 2.2. Every scan flop passes on
the complement of what it stores, so a chain of odd length returns the
complement of what was shifted in.

Against 2.2, chains 1 and 4 change. Chain 1 holds 4,248 flops (464 of the
top's own) and does not invert, where 2.2's held 4,249 (465) with the flag
stitched in metal and inverted. Chain 4 holds 4,252 flops (464) and does
not invert, where 2.2's held 4,251 (463) and inverted. The ``jump`` flag
is now an ordinary flop of chain 2. The order of the top's own flops
within every chain follows the placement, which in 2.4 differs from 2.3's
(the top's chain reports of the two closing runs differ).
Test patterns made for 2.2 or 2.3 must therefore be generated again for
all chains, while the hand-off's scan description of 2.4 is that of 2.3
line for line.
The hand-off's ``cpr_top_scan.txt`` is written from the top's chain report
and routed netlist.


Registers
---------

The APB register map, with the locked registers and the errors, is in the
*Mwanza-CPR interface*, section Registers. The slave follows APB3 with wait
states (*Mwanza-CPR interface*, section APB), and ``apb_addr[1:0]`` are
ignored.

Release 2.3 keeps the register map of 2.2. Release 2.2 added bit 2 of
``STATUS`` (0x008) in metal, and 2.3 makes it in the RTL with the same
behaviour. Every other register and field is that of 2.1:

===  ==========  ======  ==========================  =======================
bit  name        access  behaviour                   reset
===  ==========  ======  ==========================  =======================
0    ``busy``    RO      as in 2.1                   as in 2.1
1    ``broken``  W1C     sticky, as in 2.1           ``rst_n`` only, kept
                                                     through ``presetn``
2    ``jump``    W1C     sticky, set by a decision   ``rst_n`` only, kept
                         whose phase error lies      through ``presetn``
                         outside -128 to +127 codes
===  ==========  ======  ==========================  =======================

A set and a write of 1 to bit 2 in the same core cycle leave the flag set.
The flag is specified for acquisition. In tracking it sees only part of
the upper edge of the tracked set and none of its lower edge
(*Mwanza-CPR specification*, section Control, Phase jump flag). Software
that clears ``broken`` by writing ones to ``STATUS`` now clears ``jump`` as
well, and software that compares ``STATUS`` with a literal must allow for
bit 2. For example, the first block after reset in
the gate bench decides at +291 codes against the reset estimate, so
``STATUS`` then reads 0x7, where 2.1 read 0x3.


Spare cells
-----------

Both levels hold islands of 15 spare cells (two scan flops, a clock gate,
ten gates and a tie-high and tie-low cell), so that a later fix of a few
gates and flops can be made in metal alone (*Mwanza-CPR specification*,
section Spare cells for metal-only changes). The islands are sited and
placed by the flow in three steps. The spare stage after global placement
(``3_1_spares``) legalizes the level, sites islands by a greedy cover of
the clock gates, enable drivers and control registers and of the other
flops, and puts each spare cell into free sites. Placement
(``3_2_place``) ends with a top-up of islands wherever its repair and
legalization moved a control cell or a flop out of reach, and the tree
stage adds islands for the control cells that the tree builder moved and
builds the tree again. Each new tree moves a few gates anew, so the top
repeats this up to three times. In the top the spare stage also puts one
island on ``pclk`` among the APB slave's registers, and global routing ends
with a last top-up after its repair, on the nearest leaf of the register
tree that feeds flops. The 2.4 closing run gave these island counts, from the stage logs
and the spare lists of each level's ``reports/``:

=====  ===============  ===============  ===============  ===============  ===============  ===========  ===========
level  spare stage      end of           tree stage       global route     total            2.3          2.2
                        placement
=====  ===============  ===============  ===============  ===============  ===============  ===========  ===========
tile   22 (330 cells)   2 (30)           1 (15)           none             25 (375)         25 (375)     22 (330)
top    75 (1,125)       1 (15)           11 (165)         1 (15)           88 (1,320)       93 (1,395)   95 (1,425)
=====  ===============  ===============  ===============  ===============  ===============  ===========  ===========

The top's spare stage gave 71 islands for control cells, 3 for flops and
1 on ``pclk`` (island 74), its tree stage added 10, 1 and no islands in
its three rounds, and global routing added one. In 2.3 the spare stage
gave 64, 3 and 1 (island 67 on ``pclk``) and the tree stage 18, 4 and
none. Every island of 2.3 and 2.4 is whole, since the ``jump`` flag is
made of ordinary cells of the RTL.

What integration sees of them:

* Each spare is an instance ``spare_<island>_<role>`` in the netlists,
  GDS and parasitics of its level, 16 x 375 in the tiles and 1,320 in the
  top. An unused spare has its output open and its inputs tied, so it
  changes no port and no function.
* The unused spare flops and clock gates are sinks on the tree, with no
  gate in front of them, so they draw clock power in every workload (see
  Supply and the *Mwanza-CPR power and netlist activity notes*). Island 74
  of the 2.4 top hangs on ``pclk`` and every other island on ``clk``. No
  unused spare is on a scan chain.
* A metal-only fix changes the tile's M1 to M5 or the top's M1 to M7 and
  their vias, never a base cell or the grid on M8 and M9. Its release
  keeps the outline and the pins, so the LEF stays, while the netlists,
  parasitics, Liberty models and GDS are written again.
* A fix in the APB slave's ``pclk`` domain takes the flops and clock gate
  of island 74 (island 67 in 2.3).

The spare checks on the routed layouts (``make check-spares-tile-final``
and ``check-spares-top-final``) passed on both levels in the 2.4 closing
run at ``db4f8b6``, read from its make log, with the 2.3 closing run's and
the 2.2 closing run's on the 2.1 layouts beside them:

=====================  ===============  ===============  ===============
level                  islands by       near rule        far rule
                       clock            (12 um), worst   (25 um), worst
=====================  ===============  ===============  ===============
2.4 tile               ``clk`` 25       8.37 um          15.21 um
2.4 top                ``clk`` 87,      10.98 um         19.28 um
                       ``pclk`` 1
2.3 tile               ``clk`` 25       8.37 um          15.21 um
2.3 top                ``clk`` 92,      10.89 um         21.65 um
                       ``pclk`` 1
2.1 tile               ``clk`` 22       8.86 um          18.24 um
2.1 top                ``clk`` 94,      7.98 um          20.79 um
                       ``pclk`` 1
=====================  ===============  ===============  ===============

Four drivers of control cones of the 2.4 top, placed by repair after the
islands, lie 12.6 to 17.6 um from the nearest island (seven, 12.0 to
19.4 um, in 2.3). The check reports them apart from the near rule from
the top's list of cones out of reach (*Mwanza-CPR top level
implementation notes*, section Spare checks). That list was written for
the 2.3 top, and the 2.4 closing run's spare check failed on it at
``516694a``, since the seven drivers of 2.3 lie within reach on the 2.4
top and four others do not. The list was written again for the 2.4 top
(``db4f8b6``), and the check then passed.

Release 2.2 was the first fix that the spares carried: the ``jump`` flag
took 15 spares of the top's islands 00, 02, 06, 33 and 93 and changed M1
to M4 and V1 to V3 (*Mwanza-CPR top level implementation notes*, section
Release 2.2 in metal alone). Release 2.3 makes the flag in the RTL and
uses no spare.


Hand-off views
--------------

``make handoff`` builds every view from the repository into
``build/handoff/``, reusing the flow's stages whose inputs have not
changed, and since 2.3 ``make signoff`` runs it last. In the 2.4 closing
run at ``db4f8b6``, as in 2.3, it passed every check and wrote all 62
files, 54 of them expected by name, and ``MANIFEST.txt``. Each file has its record of the make target,
source and commit under ``.made/``, from which the manifest is written
once every file is there. When the work tree differs from its commit, the
manifest lists the files that differ below its title, as git's status
lines give them. On the 2.1 closing run's layouts it took 1 min 9 s of
wall time, with the layouts and the power runs already built.

=====================================  =================================================
file (under ``cpr_top/``)              content
=====================================  =================================================
``cpr_top.gds``                        routed layout with the tile's GDS merged, SRAMs
                                       as their abstracts
``cpr_top.lef``                        abstract that integration places
``cpr_top_SS.lib`` (TT, FF)            Liberty model, one corner a session, written
                                       from constraints without a driving cell, its
                                       output tables timed again on the layout
``cpr_top.v``                          routed netlist without fill, decap and tap cells
``cpr_top_physical.v``                 routed netlist with them
``cpr_top_SS.spef`` (TT, FF)           parasitics; one extraction, since the kit has
                                       one set of rules
``cpr_top_func.sdc``, ``_shift.sdc``   mode constraints with the budgets' reference
                                       register named
``cpr_top_scan.txt``                   scan chains, lengths, ports and shift clocks
``cpr_top_pins.txt``                   pins by side and layer
``power/``                             power report of each workload and corner with
                                       the pin activity file that produced it, and
                                       each tile copy's power (``tiles_SS.txt``, TT)
``checks/``                            reports of the checks below
=====================================  =================================================

``cpr_tile/`` holds the same views of the tile (the LEF and Liberty that
the top places sixteen times). Its ``power/`` folder holds the tile's own
report of each workload at SS and TT with the pin activity of the copy
that both read, and ``power.txt`` names that copy.

The top's power folder holds each workload's report at SS and at TT, each
from a session of its own, with the pin activity file that both read.

The top's Liberty model
~~~~~~~~~~~~~~~~~~~~~~~

The view session of each corner (``flow/top/views.tcl``) keeps the model
that ``write_timing_model`` extracts as ``cpr_top_CORNER_extracted.lib``
under the top's ``views/``, and the model handed off is that file with its
output tables timed again. The extracted late tables stood above the
layout's own timing at their own index points, while the early ones
agreed (*Top model against flat timing for 2.4*). The session therefore
works in three steps:

1. ``scripts/model_tables.py`` lists every index point of the
   ``cell_rise`` and ``cell_fall`` tables of the outputs, early and late,
   with the clock transitions and the total loads of each.
2. The session times every output at each point on the routed layout, from
   the clock edge at its clock pin, with the point's transition on the
   clock pin and its total load less the pin's own capacitance on the
   output. Derates and uncertainty are left out, because a design that
   reads the model derates its arcs, and so are the paths from data
   inputs.
3. The script writes those times over the output tables into
   ``cpr_top_CORNER.lib``, with a comment below its first line that says
   so. The arcs, axes, output transitions, pin capacitances and input
   checks stay as extracted.

The script exits 2 on an index point without an arrival, on a value more
than 5 ps from the extracted one, which would mean that the two sessions
did not time the same layout, and on a file without table templates. The
view session exits 1 without writing the model when the script cannot
run. Each case was seen to fail once, on a cut or edited copy of the 2.3
SS arrivals, on the SS constraints given in place of a model and with
``PYTHON=false`` (*Top model against flat timing for 2.4*).

Views of 2.4
~~~~~~~~~~~~

Release 2.4 is a new layout of both levels, so every view that is written
from a layout is new: the GDS, the netlists, the parasitics, the Liberty
models, made as above, the mode constraints, with new reference registers
(see Clocks), and the power reports of both levels. The tile's and the
top's LEF of the 2.4 closing run are byte for byte those of 2.3 (see
Pins), and the scan description is 2.3's line for line, so the DSP's
floorplan keeps the 2.3 abstracts.

The hand-off of the 2.4 closing run passed every check (see Checks) and
its manifest lists every view. It names commit ``db4f8b6`` with a
modified tree, because the run's ``--record`` had rewritten
``runs/signoff.csv`` before the hand-off. Those records are commit
``1cb475b``.

Views of 2.3
~~~~~~~~~~~~

Release 2.3 is a new layout of both levels, so every view that is written
from a layout is new: the GDS, the netlists, the parasitics, the Liberty
models, the mode constraints, the scan description and the power reports
of both levels. The tile's and the top's LEF of the 2.3 closing run are
byte for byte those of 2.2 (see Pins), so the DSP's floorplan keeps the
2.2 abstracts. The manifest at 2.3 no longer names a patched top, and the
views come from ``build/cpr_top`` and ``build/cpr_tile`` alone.

The hand-off of the 2.3 closing run passed every check (see Checks) and
its manifest lists every view. It names commit ``9eb0011`` with a modified
tree, because the run's ``--record`` had rewritten ``runs/signoff.csv``
before the hand-off; those records are the release commit ``fe23ba2``,
whose rebuild writes the views again from a clean tree. Release 2.2's views were those of the
patched top (``make handoff CHECKED_RELEASE=2.2`` at commit ``e866a6f``,
into ``build/handoff_2_2/``) with the 2.1 tile, whose LEF, Liberty models,
parasitics, routed netlist and DEF were byte for byte those of 2.1.


Checks
~~~~~~

Sign-off judges the tile's LEF and Liberty where the top places them, so
no check of ours repeats that. The top's own views are compared with the
layout they came from, and both levels' LEF with those of the release they
replace. The results are those of the hand-off of the 2.4 closing run at
``db4f8b6``, with the drop-in check against 2.3:

==========================  ==========================================  ======================
check                       rule                                        result
==========================  ==========================================  ======================
LEF against routed DEF      outline and all 185 pins equal to 1 nm,     pass
                            obstructions cover every shape on M1 to M9
Liberty against flat        every port's setup, hold, latest and        pass, 0 of 2,136
timing, each corner         earliest time within 2 ps, at three         values off at each
                            driver and load points                      corner, worst
                                                                        1.35 / 1.15 /
                                                                        1.23 ps at SS /
                                                                        TT / FF
mode constraints            each port's slack at each corner equal to   pass, both modes
                            the project's constraints, to 0.01 ps       and levels (534 of
                                                                        555 ports and
                                                                        corners timed in
                                                                        the top, 873 of
                                                                        885 in the tile)
tile power against its      the tile alone within 1% of the same copy   pass, worst
copy in the top             in the top, each workload and corner        -0.03%
manifest                    every file that make expects is present     pass, 62 files,
                            with a record of how it was made            54 expected by
                                                                        name
drop-in                     each level's LEF against that of the        pass, both levels
(``make check-drop-in``)    release it replaces (2.3 for 2.4):          (its comparison run
                            outline, pin names, list order, order       on the hand-off's
                            along each edge and shapes                  LEFs, see Pins)
==========================  ==========================================  ======================

The pins and the outline are written from the same database as the DEF on
its 1 nm grid, so any difference is a fault. Flat timing and the model see
the same cells, wires and derates, and two things part them:

* The model's tables hold values at their index points alone and are
  interpolated between them. Since 2.4 every output table holds the
  layout's own timing at its index points (see The top's Liberty model),
  so on the outputs only the interpolation is left. The input checks stay
  as extracted.
* The model's clock pin is a lumped capacitance, where flat timing gives
  the check's driver the port's RC net. The lumped pin slows the driver,
  and on the 2.2 and 2.3 layouts this made 1.1 to 1.2 ps of the worst
  ``apb_rdata`` departures at the budget and heavy points, with the model
  late (*Top model against flat timing for 2.4*). No table can carry it,
  since the model's tables are indexed by the transition at its own clock
  pin.

We allow 2 ps, a fifth of the 10 ps hold uncertainty, which is the
smallest margin that the constraints keep for such differences.

In the 2.4 closing run the worst differences are 1.35 ps at SS, on the
latest falling ``scan_out[7]`` at the budget load point with the model
earlier than flat timing, 1.15 ps at TT, on the latest falling
``apb_rdata[15]`` at the budget point with the model later, and 1.23 ps
at FF, on the rising hold of ``scan_in[8]`` at the heavy point. Every
value lies within 1.5 ps, the specification's bound for 2.4, and 2 of
the 2,136 values at SS lie above 1.25 ps, by our count from the flat and
model reports of the hand-off's work folder. The ``apb_rdata`` outputs
stay within 1.18 ps at every corner, and ``scan_in[0]`` to ``[7]`` within
0.76 ps.

In the 2.3 closing run the worst differences were on the latest falling
``apb_rdata`` outputs at the budget load point, with the model later than
flat timing: 2.00 ps at SS (``apb_rdata[26]``), 1.91 ps at TT and 1.77 ps
at FF. At SS that check passed with no room, and 34 of the 2,136 values
lay above 1.9 ps. ``scan_in[0]`` to ``[7]`` stayed within 0.75 ps. On the layouts of the 2.1
closing run at commit ``8dd0d2f`` the check failed on ``scan_in[1]``,
``[5]`` and ``[7]``, by up to 2.94 ps at SS. Each tile scan input then
drove its chain's first flop across the tile, which the tile's Liberty
view can only give as a lumped pin load. The tile's stitch stage now puts
a buffer at each scan input pin (*Mwanza-CPR implementation notes*,
section Port buffers), and the check passed at every corner in the 2.1
hand-off, worst 1.88 ps at SS on an ``apb_rdata`` output.

The two earlier 2.3 closing runs failed this check at SS. In the second,
at ``f78eba2``, it passed at TT and FF with no value off and failed at SS
on 14 of 2,136 values, all ``apb_rdata`` latest falling outputs at the
budget load point, worst +2.07 ps (``apb_rdata[20]`` and ``[29]``, model
later than flat). The first had failed the same way on 41 values, worst
``apb_rdata[23]`` at +2.13 ps. In the second run the cause was the top's
power recovery, which had moved cells on the port paths to a higher
threshold and a smaller drive. Since ``ed762e1`` the recovery keeps every
cell from an input port to the first register or macro and from the last
register or macro to an output port (875 cells in the 2.3 closing run),
so those paths keep the cells that the repair gave them (*Mwanza-CPR top
level implementation notes*, section Power recovery). The hand-off of the
2.3 closing run then passed at every corner.

Each check was seen to fail once on a bad input, in copies under
``build/cpr_top/handoff/bad/``. These runs were made on the release 1.0
hand-off and were not repeated on 2.1's, so their figures are 1.0's:

=============================================  =============================================
input                                          result
=============================================  =============================================
LEF with ``in_data[7]`` moved up 48 nm          ``a shape is off by 48 DBU``, exit 1
LEF without its M6 obstruction                 51,834 shapes of M6 uncovered, exit 1
SS model with ``out_valid``'s clock-to-output  12 values off by 6.05 to 8.95 ps, exit 1
tables scaled by 1.01
functional constraints with 390 ps on the      126 port slacks differ, exit 1
core inputs instead of 400
TT power reports given as SS as well           wrong Liberty in the session log, exit 2
power runs without SS                          ``no SS reports``, exit 1
stitching report with 420 own flops on         ``419 own flops traced, 420 reported``, exit 2
chain 0
a file in the hand-off folder without a        named, no manifest, exit 1
record
tile TT power logs given as SS                 wrong Liberty in the session log, exit 2
tile reports without the record of the copy    ``no record of the copy``, exit 2
they read
hand-off without                               ``1 expected files are not in the hand-off``,
``checks/power_against_top_TT.txt``            exit 1
acquisition tile report replaced by            ``differs from its copy by more than 1%``
tracking's                                     (-5.57%), exit 1
=============================================  =============================================

The last four were run on copies under ``build/power/bad/``. The checks of
the tile's power are part of ``make power-workloads``, and the *Mwanza-CPR
power and netlist activity notes* list the rest of their failures.

Estimate holdover ECO
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 added estimate holdover (``CTRL[2]``) as an ECO on the 1.0
routed top, and ``make handoff-eco`` still builds that ECO's views into
``build/handoff_eco/`` with the same rules and checks. Holdover has been
part of the sources since 2.0, so these views are history, and their
figures are in *Estimate holdover ECO*.


Limitations
-----------

* Both SRAMs have a typical view only. Timing through them is derated by
  10%, their power is taken as their typical Liberty power plus 3.75 mW
  each, and the figures that rest on them (timing at SS and FF, power and
  IR drop) are estimates.
* The drop figures assume the bump array under Feed points. Current
  density is not judged: the kit gives no limits.
* The Liberty models leave out the reset bounds, as described under Port
  budgets.
* The power reports are at SS and TT; the fast corner is not reported.
* The SPEF of each corner is the same extraction, since the kit has one set
  of extraction rules.
* The clock figures assume the block unrotated (N); a mirrored copy moves
  ``clk`` to another corner.
* The tile misses its power goal of 7.25 mW (7.662 mW in 2.4, 7.640 mW in
  2.3), and the top's goal follows from it (153.07 mW against 145.7 mW).
  Both misses stand on the pending list.
* On the top with the two mends the mean ``clk`` arrival at the port
  registers is 3.0 ps earlier at SS than 2.3's (390.4 against 393.4 ps)
  and the ``pclk`` mean 9.1 ps earlier (116.9 against 126.0 ps); in 2.4
  they were 9.1 ps earlier and 2.8 ps later (see Clocks). The equalizer,
  the demapper and the APB master must be clocked for the figures of the
  block they receive.
* In the 2.3 closing run the top's Liberty model passed the 2 ps check
  against flat timing with no room at SS (2.00 ps on ``apb_rdata[26]``).
  In 2.4 its worst value is 1.35 ps (see Checks).
* In the flat timing of the 2.3 closing run at FF, the earliest tile input
  (``phase_cos[6]`` of tile 7) arrived 20.3 ps ahead of the tile's mean
  flop clock, 0.3 ps beyond the tile's minimum input delay of -20 ps. In
  the 2.4 closing run every tile pin lies inside the tile's budgets at SS
  and FF. The earliest data input at FF is ``phase_sin[2]`` of tile 2 at
  -15.8 ps and the earliest scan input ``scan_in[0]`` of tile 7 at
  -12.6 ps, and flat hold into the tiles keeps at least +40.2 ps at FF.
