Mwanza-CPR top level implementation notes
=========================================

The top level places sixteen copies of the hardened tile in a 4x4 array,
with the strip of top logic and the three SRAMs along the west edge, the
spine logic in the two spine channels and the egress pipeline in the middle
channel. These notes derive its floorplan from the tile outline and the
synthesis of the top, and record its constraints, power grid, placement,
spare islands, clock tree and routing. The arrangement itself is fixed in
the *Mwanza-CPR specification*, section Floorplan.

Release 2.4 is 2.3 closed again with the timing margins that 2.3 gave away
restored and the tile's own budgets kept, at no more than 2.3's power, and
it drops in for 2.3 and so for 2.2 (*Mwanza-CPR specification*, section
Release 2.4 margins and budgets). The RTL, the outline, the floorplan, the
pins, the constraints and the spare rules are those of 2.3. Release 2.3
had closed the top anew from RTL, with the ``jump`` flag of ``STATUS[2]``
in plain RTL, a power recovery in the global-route stage with a margin of
70 ps, a register tree bounded to 40 ps of skew and the pins placed from a
table of the routed 2.2 top. Release 2.4 changes these steps:

* Clock tree. Each SRAM's clock buffer is a BUFx6f at the SRAM's clock pin
  (see Clock tree).
* Global route. The hold repair leaves alone the ends that already meet
  its margin, and the power recovery also keeps the paths between the
  spine and the tiles' pins (see Routing and Power recovery).
* Repair after routing. Tile inputs that come too early get a buffer at
  the tile pin, hold buffers on paths short of setup are trimmed, and setup
  and hold are repaired to 30 and 13 ps on the extracted wires (see Repair
  after routing).
* Checks. Flat timing holds every tile pin to the tile's budgets, the cell
  accounting classes the hold buffers by their paths, and the drop-in check
  compares with 2.3 (see Routed layout, Cell accounting and Flow).

Release 2.2's change in metal alone is history, and its section at the end
says where it lives.

After 2.4 the top's RTL took two mends (an ``EST`` write sets the tracking
centre, the APB response takes no core reset), and the top was laid out
again from RTL with the 2.4 flow and two changes of it: the register
tree's balance measures its first delay buffer before it adds more (see
Clock tree), and islands added after the global route hang their flops on
a leaf of flops, never on one of clock gates. Its trials and closing run,
with its figures beside 2.4's, are in the record *Top mends: tracking
centre on an EST write, APB response through a core reset*. The response
registers' clock gate then went back behind its wrapper, and a closing run
of that RTL gave the same layout with the gate's new name and the same
figures (record *Top: the APB response registers' clock gate behind its
wrapper*). The figures in these notes stay those of 2.4.

Figures are those of the 2.4 closing run at ``516694a``, ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder: both levels' layouts
and sign-off. The project checks, the spare checks, the drop-in check, the
fix budget, the metal trial and the hand-off ran at ``db4f8b6`` on the same
layouts, after the top's list of cones out of reach was written again for
the 2.4 top (see Spare checks). At ``db4f8b6`` the top was laid out again
from its clock tree stage, since a comment of the tree script had changed,
and came out with the same DEF byte for byte. The 2.3 figures beside them
are those of the third 2.3 closing run at ``9eb0011``, made the same way.
Where a section still gives 2.3's figures alone, it says so. For 2.3, a
first closing run at ``9bb6da3`` failed the
drop-in check against 2.2, because the pin placer had moved 156 of the
top's pins, so the top's pins are now placed from a table of the routed
2.2 top (see Flow). The second, at ``f78eba2``, failed the hand-off's
check of the top's timing model at SS, and the top's power recovery now
keeps its port paths (see Power recovery). The tile's netlists, DEF, LEF,
Liberty and SPEF are byte for byte those of the first two runs, and the
third run's top is the second's layout up to the global route's recovery. The 2.2 figures come from the 2.2 closing run (commit
``48b59cc``), which signed off the 2.1 top and the patched 2.2 top.

.. code-block:: text

    +--------+-------+-------+-----+-------+-----+--------+-----+-------+
    |        |       | t3 FN |     | t7 N  |     | t11 FN |     | t15 N |
    | 256x64 |       | t2 FN |     | t6 N  |     | t10 FN |     | t14 N |
    | 128x64 | strip |-------| c01 |-------| c12 |--------| c23 |-------|-> out_* (h12)
    | 128x64 | logic | t1 FN |     | t5 N  |     | t9 FN  |     | t13 N |
    |        |       | t0 FN |     | t4 N  |     | t8 FN  |     | t12 N |
    +--------+-------+-------+-----+-------+-----+--------+-----+-------+
    clk, rst_n, pclk, presetn, apb_*, scan_* on the south edge of the strip
    in_* on the west edge, between the two symbol banks


Floorplan
---------

Sizes
~~~~~

Every size is computed by the floorplan stage from the tile and SRAM views
and from the settings below, so a new tile outline moves the whole plan.

=========================  ====================  ===========================================
quantity                   value                 source
=========================  ====================  ===========================================
tile                       59.13 x 59.13 um      tile view, from its synthesis at 58%
symbol bank (128x64)       16.72 x 21.60 um      SRAM view
history memory (256x64)    16.72 x 42.00 um      SRAM view
core margin                2.16 um               8 rows
spine channels c01, c23    11.718 um             11.88 um set, snapped down, see below
back channel c12           2.214 um              2.16 um set, snapped up
middle channel h12         9.990 um              11.88 um set, snapped down, see below
gap between stacked tiles  1.35 um               M4 track alignment, see below
strip                      50.544 um             SRAMs, halo and logic, see below
die                        317.034 x 253.530 um  the sum below
=========================  ====================  ===========================================

The die follows from these:

.. code-block:: text

   width  = 2 x 2.16 + 50.544 + 4 x 59.13 + 2 x 11.718 + 2.214  = 317.034 um
   height = 2 x 2.16 + 4 x 59.13 + 9.990 + 2 x 1.35             = 253.530 um

Tile grid
~~~~~~~~~

The tile's pins are on M4, so every copy must sit on the top's M4 tracks
(0.048 um pitch) in y, and we also keep it on the row grid (0.27 um) so that
rows are cut cleanly around it. Both hold on a 2.16 um grid. In x we use
0.432 um, which is common to the site (0.054 um), M3 (0.036 um) and M5
(0.048 um). The tile is 59.13 um high, which is not a multiple of the M4
pitch, so stacked tiles cannot abut on track. The rows above tiles 0, 4, 8
and 12 and above tiles 2, 6, 10 and 14 therefore start on the next grid
line, 1.35 um higher. The macro halo of 1.08 um leaves no cell rows in these
gaps.

Columns 0 and 2 are mirrored (FN), so the pins of each column pair face its
spine channel, and the backs of columns 1 and 2 face c12. Where a channel
width is not on the grid, its far column or row is snapped down, so a
channel never grows past its setting. This takes c01 and c23 from 11.88 to
11.718 um and h12 from 11.88 to 9.990 um (37 rows). c12 is snapped up
instead, since it only keeps the tile backs apart.

Spine channels
~~~~~~~~~~~~~~

A spine channel is sized by its wires, not its cells. Each spine connects
eight tiles. Per tile it carries 107 nets of its own (the phase coefficients,
enables, history load, block metrics and results), and 180 nets go to all
eight tiles (symbol, settings, Jones coefficients and old metrics). At the
middle of the channel the nets of the four tiles on one side of h12 meet the
common ones:

.. code-block:: text

   demand   = 4 x 107 + 180                                    = 608 nets
   capacity = 11.718 um / (0.036, 0.048, 0.064 um) on M3, M5, M7 = 325 + 244 + 183
              less the supply stripes (about 32 tracks)        = about 720 tracks

The tiles route only up to M5, so M6 and M7 over them take the long runs as
well. After the scan swap the spine cells take 371 and 384 um2, against
about 2,350 um2 of rows in a channel (global placement's region figures),
so the channel is far from full of cells.

Middle channel
~~~~~~~~~~~~~~

h12 carries the egress (44 bits through six stages, 560 cells and 115 um2
after the scan swap) and the buses from the strip to the east spine.

Strip
~~~~~

The strip holds the SRAM column against the west edge, a halo of 1.08 um at
the SRAM pins and the rows of the strip logic, 32.4 um (600 sites) wide.
The width was derived for 1.0 from the strip's cells after the scan swap,
25% for repair and the clock tree, a placement density of 0.55 and a
height no greater than the SRAM stack (96 um from the bottom of bank 0 to
the top of the history memory), so that every SRAM pin and the in_* pins
are close. The 2.1 netlist puts 1,381 um2 in the strip after the scan swap,
so the same allowance fills the strip logic to 0.555:

.. code-block:: text

   density     = 1,381 x 1.25 / (32.4 x 96)                    = 0.555
   strip       = 16.72 + 1.08 + 32.4 = 50.20 um -> 50.544 um on the 0.432 um grid

SRAMs and pins
~~~~~~~~~~~~~~

The SRAMs are mirrored so that their pins, all on one edge on M4, face the
strip logic. The symbol banks sit either side of the middle of h12, at
least 6.48 um apart (8.64 um on the grid), and the in_* pins enter between
them. The history memory sits 2.16 um above bank 1.

====================================  =====  =====  ====================================
pins                                  edge   layer  place
====================================  =====  =====  ====================================
``clk``                               south  M5     first M5 track of the core, x = 2.17
``rst_n``, ``pclk``, ``presetn``      south  M5     x = 2.7 to 52.7 (the strip)
``apb_*``, ``scan_*``                 south  M5     x = 2.7 to 52.7 (the strip)
``in_*``                              west   M4     y = 124.9 to 130.2 (between banks)
``out_*``                             east   M4     y = 125.4 to 129.9 (inside h12)
====================================  =====  =====  ====================================

Pins are 0.24 um long and at least two tracks apart. They stand where
2.0 to 2.2 had them (see Flow).

Clock distance
~~~~~~~~~~~~~~

With this outline, the route from the clock pin to the crossing of c12 and
h12 is 308 um (Manhattan), the H bar along h12 to either spine 66 um, and
the spine bar to the farthest tile clock pin 101 um, 475 um in all, against
the specification's estimate of about 477 um. These lengths follow from
the clock plan that the tree stage printed, the same in 2.3 and 2.4
(trunk at x = 35.79 um, crossing at 183.79, 126.77 um, spines at
x = 117.69 and 249.88 um) and the tile
clock pins at 29.58 um up each tile's edge.


Power grid
----------

=====  =====================  ========  ===========  ========  ======================
layer  use                    width um  spacing um   pitch um  where
=====  =====================  ========  ===========  ========  ======================
M1/M2  rails                  0.018                  0.54      every row
M5     stripes                0.12      0.072        5.4       strip and channels
M6     straps                 0.288     0.096        8.64      whole core
M7     straps                 0.544     0.128        10.8      whole core
M8     straps, three sets     2.0       1.0          21.6      whole core, a pair
                                                               every 7.2 um
M9     straps, supply pins    1.6       1.0          21.6      whole core
M9     two more sets          2.0       1.0          21.6      tile array
M9     two more pairs         1.6       1.0          12.96     SRAM column
=====  =====================  ========  ===========  ========  ======================

* The rails reach M5 through stacked vias, and M5 reaches M6. Over the tiles
  the M5 stripes are cut by the tile's obstructions.
* M6 lands on the tile's own M5 stripes (its supply pins) wherever they
  cross.
* The SRAM supply pins are M4 bars across the macro, so a grid of M5
  stripes over each SRAM, 1.08 um apart, joins them to M6. Its halo
  (0.54 um) stays inside the rows' halo (1.08 um), or the rails next to the
  SRAMs lose their stripes.
* Vias from M6 to M7 and M7 to M8 are spread to a cut pitch of 0.078 um,
  and from M8 to M9 to 0.114 um, because the default arrays break the cut
  spacing there.
* The kit gives M8 and M9 no resistance, which stops the drop analysis.
  The floorplan stage sets them to 8.4e-3 and 8.9e-3, the extraction rules'
  values.
* M8 and M9 need 1.0 um of spacing at this length, and are at most 2.0 um
  wide.
* Over each SRAM, M6 to M8 are four times denser than elsewhere (pitches of
  2.16, 2.7 and 5.4 um), up to the M9 straps.

The M9 straps are the top's supply pins, since the DSP's bumps land on
them. No strap runs to the die edge, where its end would become a pin of
its own. Sign-off feeds the grid at the 693 points of each net that stand
for the 21 VDD and 21 VSS bumps, as the specification derives them (section
Budgets, IR drop), not along every strap. The three M8 sets and the two
more M9 sets over the tile array date from 1.0, where single 1.6 um pairs
dropped 3.7% at the northeast tile (history, *Power and drop at the slow
corner, fed at the bumps*). M8 and M9 carry no signals.


Constraints
-----------

Both modes are timed with 30 ps of setup and 10 ps of hold uncertainty, 5%
derates on cells and nets, and 10% on the two SRAMs, which have a typical
view only. Every input is driven by BUFx4_ASAP7_75t_R and every output
loads 4 fF. The ``set_driving_cell`` lines stand alone under their own
heading, so that a copy without them can be made for views.

=====  ========  ==========  =========  =====================================
mode   ``clk``   ``pclk``    scan_en    port delays
=====  ========  ==========  =========  =====================================
func   800 ps    5000 ps     0          see below
shift  10000 ps  10000 ps    1          4000 ps (40%) on every port
=====  ========  ==========  =========  =====================================

In func, ``in_*`` and ``scan_in[0]`` to ``[7]`` take 320 ps and ``out_*``
and ``scan_out[0]`` to ``[7]`` 360 ps on ``clk``, the APB ports 2500 ps on
``pclk``, and ``scan_in[8]`` and ``scan_out[8]`` 320 and 360 ps on
``pclk``. Minimum delays are 0.

The port budgets count from the mean clock arrival at the port registers,
once the clock tree is built. This is the integration requirement: the
equalizer and the demapper must clock their registers with the same
insertion delay as this block, or the budgets do not hold.

The two clocks are asynchronous, but there are no clock groups and no full
false paths between them. Each crossing is bounded by ``set_max_delay
-ignore_clock_latency`` on its own paths, 800 ps for the toggles and the
resets and 1000 ps for the held buses, and only its hold check is cut:

====================================================  ============================================  =======
from                                                  to                                            bound
====================================================  ============================================  =======
``rst_n``                                             first stages of ``u_core_reset_sync`` and     800 ps
                                                      ``u_core_reset_pclk_sync``
``presetn``                                           first stages of ``u_apb_reset_sync`` and      800 ps
                                                      ``u_apb_reset_clk_sync``
``u_apb_slave.request_toggle``                        ``clk`` (the toggle into ``u_request_sync``)  800 ps
``u_apb_slave.request_*``, held                       ``clk`` (address, write flag and data)        1000 ps
``u_regs.acknowledge_toggle``                         ``pclk`` (the toggle into                     800 ps
                                                      ``u_acknowledge_sync``)
``u_regs.response_*``                                 ``pclk`` (read data and error flag)           1000 ps
====================================================  ============================================  =======

The reset ports carry an input delay of 0 only so that their paths have a
start. They are bounded, not budgeted.


Placement
---------

The scan swap follows the floorplan and replaces every flop by its scan
twin (3,794 flops, 3,793 in 2.1). Global placement (``3_1_global_place``)
is timing driven at a target density of 0.55.

During global placement, regions hold each spine's cells in its channel and
the egress cells in h12, so the rest of the logic stays in the strip.
Synthesis names only registers and clock gates after their module, so each
group also takes the logic cells that feed them, traced back to registers,
macros and ports (2,012 and 2,002 cells in the spines, 560 in the egress,
in the global placement logs of the 2.3 and 2.4 closing runs).
The regions are removed after global placement, because a buffer that is
not a member is fenced out of a region, and the buffers on the spine nets
belong in the channels. Global placement therefore keeps no buffers of its
own.

The spare stage (``3_1_spares``) follows, as in the tile (*Mwanza-CPR
implementation notes*, section Spare islands): legalization, a greedy cover
of the control points within 9 um and of the other flops within 22 um, and
each island's 15 cells put into the free sites nearest its site, tied and
firm. The top's control points are its 96 clock gates (95 before the
``jump`` flag's own gate), their enable drivers and the registers that
match the top's control patterns. No
island can stand in c12, in the gaps between stacked tiles or on a tile's
back, which have no free rows.

The spare flops and clock gates of the cover hang on ``clk``. A fix in the
APB slave needs flops and a clock gate of ``pclk``, so the stage then adds
one island on ``pclk`` at the free site nearest the mean place of the
slave's 85 ``pclk`` registers. In the 2.4 closing run that is island 74,
at (47.59, 65.60) um (island 67 at (47.58, 65.55) um in 2.3 and 2.2).

Placement (``3_2_place``) then starts from the spare stage's database. Port
buffers, design repair, legalization, setup repair, legalization and
mirroring follow. Repair can leave a buffer over a tile, up to half a tile
from the nearest row, so legalization may move a cell by up to 60 um. The
tool layer's placement hook lets the top's setup repair spend more area per
unit of slack than by default, since the repair stopped on the derotator's
Jones products with four times their cells' area still free in rows. At
the end of the stage the rules are read again and islands are added where
they fail. The timing report is taken at SS on estimated wires and an ideal
clock, with the functional constraints.

=================================  ==========================================  ===================  ===================
spare stage and top-ups            2.4 closing run                             2.3                  2.2
=================================  ==========================================  ===================  ===================
control points, flops              817 sites of control cells, 3,794 flops     the same             815, 3,793
``3_1_spares``                     75 islands (71 for control, 3 for flops,    68 (64, 3, 1)        68 (63, 4, 1)
                                   1 on ``pclk``), 1,125 cells
top-up after placement             1 island (for control)                      3                    7
top-up after the tree              11 islands for control, in three rounds     22 (18, 4, 0)        19 (18, 1, 0)
                                   (10, 1 and none)
top-up after global routing        1 island                                    none                 1
in the routed top                  88 islands, 1,320 cells (10.4% of the       93, 1,395            95, 1,425
                                   12,673 cells from synthesis)
=================================  ==========================================  ===================  ===================

The top-ups hang their islands on ``clk``, so island 74 stays the only one
on ``pclk``. The third round of the tree stage found no control cell out
of reach, so the tree had stopped moving gates beyond the rules.


Scan chains
-----------

The chains are stitched by location on the placed database. The top has
nine of them, with all eighteen ports on the south edge under the strip.
Chains 0 to 7 run on ``clk``. Each enters one chain of each of the four
tiles in a column, from north to south (tile 4k + 3 down to tile 4k in
column k), and then takes its share of the top's own ``clk`` flops before it
leaves at its ``scan_out``. Column k serves chains 2k and 2k + 1, with the
tiles' chains 0 and 1. Chain 8 holds the 85 ``pclk`` flops and no tile.
Every instance on the spare lists is left out.

* The RTL wires the tiles' links, from each ``scan_in`` port to the
  northern tile of its column and from tile to tile down the column, and
  ties the ``scan_out`` ports low. Stitching keeps those links, removes the
  tie cells and links the southern tile's ``scan_out`` to the first own
  flop.
* The own flops are ordered as in the tile, along bands of 2.16 um from
  south to north, west to east in even bands and back in odd ones. The run
  of 3,709 ``clk`` flops is cut into eight parts that differ by one flop at
  most, so chain 0 takes the southern band of the top's logic (y = 2.2 to
  94.8 um) and chain 7 the northern one (190.1 to 251.1 um), by the cell
  origins of the stitched DEF. Chain 0's own flops start in the east spine
  at (249.8, 3.5 um).
* Flops are sorted by the clock that the timer traces to them. The stage
  stops if a scan flop is on neither clock.
* Each ``scan_out`` buffer is placed beside the chain's last flop. The last
  ``clk`` flops of chains 1, 2, 4 and 5 lie in the strip and that of chain
  3 in h12 (the egress), chains 0 and 6 end in the west spine and chain 7
  in the east spine at (253.2, 250.6 um), so these ``scan_out`` nets run
  back to the south edge.
* The last flop of chain 8 is kept off the first stage of a synchronizer.
  The chain starts on ``u_apb_slave.request_address[9]`` and ends on
  ``u_apb_slave.request_wdata[18]``.
* Each ``scan_in`` port gets a buffer next to its pin at stitching.
  ``scan_in[0]`` to ``[7]`` drive the northern tiles and have their port
  buffers from placement already, so stitching puts a second one ahead of
  them.

The table is the stitching report of the 2.4 closing run, with the
polarity that the shift test traced through the routed netlists. Lengths
and polarities are those of 2.3, and the wire of every chain changed with
the placement. The positions of chain ends given above are those of the
2.3 top and were not read again from the 2.4 layout.

=====  ==============  ===============  =====  ===================  ==========  =========  =====  ==============  =======
chain  scan in         scan out         clock  tiles (tile chain)   tile flops  own flops  total  polarity        wire um
=====  ==============  ===============  =====  ===================  ==========  =========  =====  ==============  =======
0      ``scan_in[0]``  ``scan_out[0]``  clk    3, 2, 1, 0 (0)       3,788       464        4,252  non-inverting   7,249
1      ``scan_in[1]``  ``scan_out[1]``  clk    3, 2, 1, 0 (1)       3,784       464        4,248  non-inverting   2,153
2      ``scan_in[2]``  ``scan_out[2]``  clk    7, 6, 5, 4 (0)       3,788       464        4,252  non-inverting   2,113
3      ``scan_in[3]``  ``scan_out[3]``  clk    7, 6, 5, 4 (1)       3,784       464        4,248  non-inverting   1,590
4      ``scan_in[4]``  ``scan_out[4]``  clk    11, 10, 9, 8 (0)     3,788       464        4,252  non-inverting   1,836
5      ``scan_in[5]``  ``scan_out[5]``  clk    11, 10, 9, 8 (1)     3,784       463        4,247  inverting       2,245
6      ``scan_in[6]``  ``scan_out[6]``  clk    15, 14, 13, 12 (0)   3,788       463        4,251  inverting       4,472
7      ``scan_in[7]``  ``scan_out[7]``  clk    15, 14, 13, 12 (1)   3,784       463        4,247  inverting       5,834
8      ``scan_in[8]``  ``scan_out[8]``  pclk   none                 0           85         85     inverting       226
=====  ==============  ===============  =====  ===================  ==========  =========  =====  ==============  =======

The tiles are listed in the order the chain passes them. A tile's chain 0
holds 947 flops and its chain 1 946, as the tile's own stitching report
gives. Every scan flop inverts what it passes on, so a chain of odd length
returns the complement of what was shifted in. The traced polarity is the
parity of every chain's flop count, so the inverters that repair put on
the chains' nets come in even numbers on every chain.

The ``jump`` flag is an own ``clk`` flop of the RTL now, so the run of
3,709 own flops gives five chains 464 and three 463. Against 2.2, chain 1
holds 464 own flops (465 with the flag stitched in metal) and chain 4 464
(463), so both chains change length and polarity. The flag
(``u_regs.jump``) is stitched by location like every other flop and lies
on chain 2. The lengths and polarities are those of the first 2.3 closing
run, and the wire and the order of the own flops follow this placement.

``make shift-top`` traces every chain through the top netlist and the
tile's routed netlist, counting flops and inversions, and then shifts random
bits through all nine chains in the simulator, with both clocks at the shift
rate. At least 256 bits are compared at each ``scan_out``. In the 2.4
closing run at ``db4f8b6`` it passed on the routed netlist, with 256 to 261 bits compared on
chains 0 to 7 and 4,423 on chain 8, none wrong. As a check of the bench
itself, a copy that expects chain 1 one flop longer failed in 1.0.


Clock tree
----------

The tiles get the planned trunk, built by hand, and the top's registers get
a tree from the tree builder, delayed to meet the tiles' flops.

1. The tile and SRAM clock pins are taken off ``clk``, and the tree builder
   makes the register trees of ``clk`` and ``pclk`` from LVT buffers. The
   ``clk`` tree is bounded to 40 ps of skew (``-max_skew`` in
   ``register_tree_args``). Left free, the tree builder spent skew on
   timing, a cluster of spare flops near the root came 42 ps ahead of the
   other registers, and the flat skew at SS read 148 ps against its limit
   of 100 ps. The islands that the tree stage adds for control cells the
   tree builder moved come next, and the trees are built again with their
   flops on them. This top-up keeps 4 um in hand (``spare_tree_drift_um``),
   so it covers every control cell within 8 um, because repair after the
   tree still moves enable drivers by a few um. Each new tree moves a few
   gates anew, so the top-up and the tree are repeated, three times at most
   (``top_up_after_tree_rounds``). In the 2.4 closing run the three rounds
   added 10, 1 and no islands. The ``clk`` tree then has 3,967 sinks, 428
   buffers and 9 levels, with 322.8 to 344.0 ps from its own root (2.3:
   3,985 sinks, 405 buffers, 302.0 to 333.3 ps, 2.2: 3,987 sinks, 377
   buffers, 9 levels). The ``pclk`` tree has 88 sinks (the 85 registers
   and island 74's flops and clock gate) and 11 buffers. The spare gates
   and tie cells then turn dont_touch (1,044 cells, 1,116 in 2.3).
2. A root buffer sits at the ``clk`` pin in the southwest corner. The trunk
   climbs the strip between the SRAM column and the tiles (x = 35.8 um),
   then runs east along h12 to the crossing of c12 and h12 (183.8, 126.8),
   with a buffer every 60 um, 306 um from the root. The H bar's driver at
   the crossing feeds one bar driver for each half of each spine, at the
   spine's crossing with h12 (x = 117.7 and 249.9 um). On each bar, a row
   buffer level with the tile clock pins drives the two pins across the
   channel. The farthest tile pin is 473 um from the root, through eight
   buffers.
3. The register tree hangs on a tap of the root. Delay buffers go in ahead
   of it until the mean arrival at the registers meets that of the tiles'
   flops at SS within half a buffer. The first goes in alone, and its
   measured delay sets how many follow. The tiles' flops count as the arrival
   at the tile pin plus the mean of the shortest and longest clock tree
   path of the tile's view, at the slew on the pin. In the 2.4 closing run
   one delay buffer left the register tree's mean 0.8 ps from the tiles'
   (2.3: two buffers and 8.5 ps, 2.2: 15.6 ps), within half a buffer.
4. Each SRAM hangs on the net of the register tree whose sinks are nearest
   its clock pin, through a buffer of its own. Those sinks are mostly clock
   gates, and without the buffer the SRAMs were clocked 40 to 50 ps ahead
   of the flops in 1.0. Spare flops and clock gates are passed over, since
   an SRAM on their leaf is clocked a buffer late. The buffer is a BUFx6f
   (``sram_clock_buffer``) and stands at the SRAM's clock pin, just off the
   halo on the SRAM's nearest edge, so the leaf's driver takes the wire and
   the buffer drives the pin's 25 fF. In 2.3 a BUFx4 stood by the nearest
   sink and drove both. In trial top3 it drove 41 um to the metric
   history's SRAM, whose clock came 106 ps after its leaf, the latest of
   the whole tree (*Trials of release 2.4*). In the 2.4 closing run the
   symbol banks found sinks 9.6 and 15.6 um away and the history memory
   41.4 um away (2.3: 10.2, 16.3 and 28.8 um).
5. The constraints are read again with the tree built, and setup and hold
   are repaired at SS and FF, with a second hold repair in shift mode.

Root, trunk, H bar and spine bars are BUFx16f_ASAP7_75t_L, the row
buffers BUFx12f_ASAP7_75t_L. These nets have a rule of double width and
spacing on M4 to M7 and are kept from repair. Routing puts every clock net
that does not reach a register or a tile on M6 and M7, so the trunk, the H
bar and the spine bars run there. In 1.0 a first version drove four tile
pins from each bar directly, and its pins saw 190 ps of slew on the global
route, against 17 ps with the row buffers.

The tree is measured on the extracted layout in two ways. The final stage
counts the tiles' flops by the tile's view: the arrival at the tile pin plus
the view's shortest and longest clock tree path. By that count the 2.4
insertion at SS is 456.8 ps and the skew on late arrivals 60.7 ps (2.3:
459.1 and 50.7 ps, 2.2: 452.3 and 43.6 ps), and at FF 285.8 and 51.9 ps.
The same count read 53.4 ps of skew at SS after the tree stage and
46.2 ps after global routing, both on estimated wires (2.3: 65.7 and
70.5 ps).
``make clock-budget`` (``scripts/clock_budget.tcl``) reads the tile's
routed netlist and parasitics into each copy and times everything flat, one
corner a session, with the late derate on every arrival as the budget
counts it. It also times the tile alone with its own constraints. The
shares are the specification's, section Budgets.

These figures are from ``make clock-budget`` on the 2.4 closing run's
layouts at ``db4f8b6``, in ps:

=================================  =======  =======  =======  =======  ======  ===============
figure                             SS rise  SS fall  FF rise  FF fall  budget  2.3 SS
                                                                               rise / fall
=================================  =======  =======  =======  =======  ======  ===============
top, root to the tile pins         281.6    300.4    185.2    194.6    320     283.0 / 301.7
tile alone, pin to flops           198.5    201.1    111.3    112.0    230     198.1 / 201.0
tile in place, pin to flops        183.5    186.6    104.1    105.2    230     183.2 / 186.6
latest top register                427.6    447.5    263.0    279.3            455.7 / 485.8
flat insertion                     465.1    486.8    289.3    299.7    595     466.3 / 488.3
flat skew                          91.1     98.3     64.1     64.2     100     81.1 / 80.4
=================================  =======  =======  =======  =======  ======  ===============

The shares are judged at SS and the flat limits at both corners, and all
pass. The top's ``clk`` registers number 3,883 pins and the tiles' flops,
with their 50 spare flops each, 31,088 pins. The latest flops are inside
tile 11 on the rising edge and, on the falling edge, the spare flop
``spare_13_flop_0`` of tile 3, which hangs on the tree ungated. The
earliest register at SS is the clock pin of the symbol bank 1 SRAM
(374.0 ps rising), and the earliest flop ``u_symbol_buffer.delayed_data[23]``
(375.2 ps). The rising edge leaves 8.9 ps of the skew limit and the
falling edge 1.7 ps. Against 2.3 the rising skew is 10.0 ps larger and
the falling skew 17.9 ps larger, because the earliest SRAM and top
register arrivals come about 11 ps earlier while the tiles' flops stay. The flat timing check judges the
rising edge only, and the clock budget judges both.


Routing
-------

Global routing takes a layer adjustment of 0.25 on M2 to M7. In the 2.4
closing run the first route exceeds the adjusted capacity on 39 gcell
edges, by 39 tracks in all and with free tracks left (2.3: 48, 2.2: 36).

The repair after global routing has three points that need care:

* The router's repair can buffer the nets that run into or over the tiles,
  to sharpen their edges against switching neighbours. No limit of ours
  asks for this, and slew, capacitance and fanout are met without it, so
  these cures are off. The setting is the tool layer's (its placement
  hook). In 1.0 they took the top from 18,575 to 28,313 own cells (history,
  *Top repair buffers and the M1 marker*). In the 2.4 closing run the
  repaired route exceeds the adjusted capacity on 31 gcell edges, by 31
  tracks, all with free tracks (2.3: 40, 2.2: 33).
* ``scan_en`` is a constant in both modes, so repair sees no slew on its
  tree, while sign-off limits it all the same. The stage lifts the case
  analysis for one design repair ahead of the timing repair and for the
  one after the power recovery, and reads the constraints again after
  each.
* The router's hold repair also pads ends that already meet its 20 ps
  margin, to keep slack in hand. On the 2.3 closing run it added 1,212
  buffers to the paths from tile outputs into the spine, where 447 of the
  481 ends read 20 ps or more before it ran (*Hold buffers and power
  recovery of the 2.3 top*). Since 2.4 the tool layer's global-route hook
  gives the top's hold repair the router's option to leave those ends
  alone (``hold_repair_options``), and the routed stage mends what the
  extracted wires show (see Repair after routing).

In the 2.4 closing run the global route read -17.2 ps of setup at SS on
2 ends. Its hold repair added 57 hold buffers, the setup repair that
follows resized 2,894 cells and left -1.9 ps on 1 end by its own count,
and the hold repair after it added 91 more. In 2.3 the repair took SS
setup from -62.5 ps on 124 ends to -38.3 ps on 20, and its hold repair
after it added 1,509 hold buffers. In 2.2 the stage ended at -7.5 ps,
with no recovery after the repair.

Power recovery
~~~~~~~~~~~~~~

The power recovery follows the routes' repair in the same stage, as in the
tile (*Mwanza-CPR implementation notes*, section Routing and power
recovery): each combinational cell is tried at a higher threshold and then
at a smaller drive, and a change is taken back when a setup slack around
the cell falls under the recovery margin or a hold slack under the hold
margin of 20 ps. The control cones, the cells on a clock's way to the
registers and the cells without a timed path are kept, and the design
rules are repaired after it. The top also keeps its port paths, every
cell from an input port to the first register or macro and from the last
register or macro to an output port (``recovery_keep_port_paths``): its
timing model is handed off, and with those paths recovered the second
closing run's model at SS read up to 2.07 ps later than flat timing on 14
``apb_rdata`` values, over the hand-off check's 2 ps. With them kept, a
trial on that run's tree and the third closing run read no value over it
(worst 2.00 ps), and ``apb_rdata[29]``'s latest fall came 26.5 ps earlier.

Since 2.4 the recovery also keeps the cells between the spine and the
tiles' pins (``recovery_boundary_masters``), from every tile output to the
first register or macro and from the last register or macro to every
tile input but ``clk``. These paths count against the tile's own budgets,
which the recovery cannot see. In trial top7 it had downsized the path
from tile 7's ``blk_metric[42]`` into the spine to INVx1 and AO332x1 at
RVT, which then took 598.7 ps of the tile's 600 ps output budget while its
setup slack stayed at +61.7 ps (*Trials of release 2.4*).

The top's margin is 70 ps (``recovery_margin``). Every control group of
the risk paths must keep the 56 ps of a metal-only fix, and some groups,
such as the register file's loads, lie outside the cones that the recovery
keeps whole. At 35 ps the register file's ``whole_count`` loads fell from
119.4 to 46.2 ps.

In the 2.4 closing run the recovery kept 1,759 control cone cells, 645
clock network cells and 3,735 port path cells, the paths between the
spine and the tiles among them, and moved 1,674 and then 539 cells to a
higher threshold and 1,436 to a smaller drive. The design repair after it
resized 50 cells and buffered 10 nets. The stage ended at +11.5 ps of
setup at SS by the global route's estimate, and +19.8 ps of hold at FF.
In the third 2.3 closing run the recovery kept 1,810, 629 and 875 cells,
moved 2,861, 1,078 and 2,699 cells, and the stage ended at -37.7 ps of
setup at SS on 4 ends and +18.9 ps of hold at FF.

The stage ends with a last spare top-up after its repair
(``top_up_after_repair`` in ``flow/common/spares.tcl``). Repair after the
tree still moves control cells and adds enable drivers, and in the 2.1
closing run at commit ``8dd0d2f`` it left two enable drivers of the routed
top 13.4 and 16.6 um from an island. The top-up reads the near rule
again with 4 um in hand (``spare_tree_drift_um``), so it covers every
control cell within 8 um, and lists its islands in
``reports/spares_route.tsv``. Their flops and clock gate hang on the leaf
net of the register tree whose sinks lie nearest the island, since the
tree stands by then. In the 2.4 closing run it added one island (none in
2.3), and the spare gates and tie cells stay dont_touch (1,056 cells).

Filler and decap cells (62,955, 63,275 in 2.3) go in before detailed
routing, which then runs on M2 to M7 and ends with no violations,
492,286 um of wire and 248,108 vias (2.3: 494,999 um and 262,630 vias,
2.2: 487,037 um and 251,117 vias). M1 carries only the
cells' pins and the router's pin access: a router segment on M1 beside a
cell's own via broke V0.M1.AUX.3 once in 1.0 (*Top repair buffers and the
M1 marker*). The kit has no antenna rules, so the antenna repair after
global routing and the check after detailed routing find nothing.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

Global routing's estimate lets a few ends through that the extracted wires
judge otherwise, so ``5_3_repair`` reads the routed top on extracted wires,
as sign-off reads it. With the fillers taken out and the incremental route
open, three steps follow:

1. Early tile inputs (``delay_early_tile_inputs`` in
   ``flow/top/timing.tcl``). The tile's own sign-off lets an input change
   no earlier than 20 ps ahead of the mean clock at its flops, and the top
   must keep to that rather than lean on the tile's hold padding. At FF
   every tile input but ``clk`` and ``scan_en`` is measured from its copy's
   mean flop clock, taken as the late arrival at the tile's clock pin plus
   the midpoint of the shortest and longest clock tree path of the tile's
   view. An input earlier than -10 ps, the budget (``tile_input_budget``,
   -20 ps) plus a guard (``tile_input_guard``, 10 ps), gets a BUFx2
   (``early_input_buffer``) at the tile pin, and up to two more while it
   stays earlier than that. The view's midpoint is not the mean of late
   flop arrivals that flat timing takes, so the guard is wider than the
   budget needs, and flat timing checks every pin afterwards (see Routed
   layout). The spine's hops into the tiles keep ample setup for these
   buffers. The log gives each buffered pin with its offset before and
   after and its setup slack.
2. Hold trim (``trim_slow_holds`` in ``flow/common/hold_trim.tcl``). Every
   hold buffer on a path with less than 150 ps of setup slack
   (``hold_trim_setup``) is removed, or made faster, where the paths
   through it keep 15 ps of hold (``hold_trim_margin``), by the rules of
   the tile's trim (*Mwanza-CPR implementation notes*, section Routing and
   power recovery). The estimates of the earlier stages asked for these
   buffers, and the extracted wires, which sign-off reads within a ps at
   FF, may no longer need them.
3. Setup is repaired to 30 ps (``routed_setup_margin``), above the top's
   2.4 setup floor of +28.0 ps, and hold to 13 ps (``routed_hold_margin``),
   which leaves room for sign-off's own extraction above the +10.1 ps
   floor. Up to 2.3 both margins were 0.

The repairs mend only the ends under these margins, by sizing and
buffers, and every cell that no step changes keeps its place and its
wires. A net on a new, resized or moved cell loses its wires and is routed
again incrementally, and the fill and detailed route follow.

In the 2.4 closing run the extracted top read +24.4 ps of setup at SS and
+5.5 ps of hold at FF when the stage began. Six tile inputs were earlier
than -10 ps, from -10.3 to -15.8 ps (``rot_sin[29]`` of tile 7), and got
one buffer each, which left them between -4.1 and +7.5 ps. The hold trim
found 16 hold buffers under 150 ps of setup slack and removed 9, put 1
back and made 7 faster. The setup repair resized 23 cells, and the hold
repair resized 251 and added 528 hold buffers, so 799 cells changed and
1,587 nets were routed again. The detailed route ended with no violations,
492,820 um of wire and 250,431 vias. The final stage then reads +30.9 ps
of setup at SS and +18.8 ps of hold at FF (+18.3 ps in the shift mode),
so the repair raised hold above its 13 ps margin.

In the third 2.3 closing run, with both margins at 0, the repair resized
24 cells and added 11 hold buffers on 70 nets and left +11.1 ps of setup
at SS and +13.2 ps of hold at FF. In the second 2.3 run it changed 57
cells and 11 hold buffers on 118 nets, and in 2.2 it found nothing to
mend.


Final layout
------------

The final stage writes ``final/cpr_top.odb``, ``.def``, ``.v`` and an
extracted ``.spef``, and times the layout with each corner reading the SPEF
on its own. The GDS merges the routed DEF with the kit's cells and the
tile's GDS, both as instances. The kit has no layout of either SRAM, so both
stay empty cells with their LEF pins and are black boxes at sign-off.
``picture-top`` draws the routed layout 800 pixels wide, with M1 to M5
only and without the supply nets, so that the straps and the routes over
the tiles leave the array, the SRAMs and the channels in view. The tiles
and SRAMs are outlined and each tile carries its index. The 1.0 picture
(``doc/images/cpr_top.png``) is a copy of ``build/cpr_top/cpr_top.png``,
and the README's picture of release 1.1 (``doc/images/cpr_top_eco.png``) a
copy of ``build/cpr_top_eco/cpr_top.png``, which ``make picture-eco`` draws
from the ECO's routed DEF with the same script.


Flow
----

The make targets keep a hash of their inputs and rerun a stage only when it
changes. Stage databases and DEF files, logs and reports go to
``build/cpr_top/``.

==========================  ====================================================
target                      stages and outputs
==========================  ====================================================
``synth-top``               ``synth/cpr_top.v``, reports in ``synth/``
``floorplan-top``           ``2_1_floorplan`` (die, macros, taps, pins, grid),
                            ``2_2_scan`` (scan flops swapped in)
``place-top``               ``3_1_global_place`` (regions, global placement),
                            ``3_1_spares`` (spare islands,
                            ``reports/spares.tsv``), ``3_2_place`` (repair,
                            legalization, island top-up,
                            ``reports/spares_place.tsv``, timing at SS)
``stitch-top``              ``3_3_stitch`` (nine chains), ``3_3_stitch.v``,
                            ``reports/scan_chains.txt``
``cts-top``                 ``4_1_cts`` (register trees, up to three island
                            top-ups, ``reports/spares_tree.tsv``, trunk,
                            SRAM clock buffers, balance, repair at SS and FF)
``global-route-top``        ``5_1_grt`` (global route, repair, power
                            recovery, design repair, last island top-up,
                            ``reports/spares_route.tsv``, fill)
``route-top``               ``5_2_route`` (detailed route, antenna check)
``final-top``               ``5_3_repair`` (early tile input buffers, hold
                            trim and repair on extracted wires, incremental
                            route), ``final/cpr_top.odb``, ``.def``, ``.v``,
                            ``.spef``, timing on extracted wires
``gds-top``                 ``final/cpr_top.gds``
``picture-top``             ``cpr_top.png``
``shift-top``               shift test of the nine chains
``flat-top``                ``logs/7_flat_SS.log``, ``logs/7_flat_FF.log``
``views-top``               ``views/cpr_top.lef``, Liberty at SS, TT and FF
                            with re-timed output tables, one corner a
                            session
``check-spares-top``        spare checks on the stitched top
``check-spares-top-final``  spare checks on the routed top, all four lists
``check-drop-in``           both levels' LEF against those of the rebuilt 2.3
==========================  ====================================================

Run times per target were not measured in 2.3.

Synthesis reads the tile as one macro, from the SS Liberty view of the
release 2.0 tile that is kept in ``flow/top/cpr_tile_2_0_SS.lib``
(``TOP_SYNTHESIS_TILE_LIB``). The floorplan reads the LEF and SS Liberty
view of the tile flow (``TOP_TILE_LEF`` and ``TOP_TILE_LIB``). The clock
tree and the later stages also read its FF view (``TOP_TILE_LIB_FF``),
the GDS takes the tile's GDS (``TOP_TILE_GDS``), and the shift test and flat
timing its routed netlist and parasitics (``TOP_TILE_NETLIST``,
``TOP_TILE_SPEF_SS``, ``TOP_TILE_SPEF_FF``). Each may point at a copy of
the tile's files, and a top run on copies never starts the tile's flow.
``shift-top`` checks the stitched netlist by default, and the routed one
with ``TOP_SHIFT_NETLIST=build/cpr_top/final/cpr_top.v``. ``make
TOP=FOLDER`` moves every stage of the top to another folder, which a run on
other tile views needs so that ``build/cpr_top/`` stays as it is.
``views-top`` writes the top's abstract and its Liberty models for the
hand-off, which the integration notes describe (*Mwanza-CPR integration
notes*, section Hand-off views).

Synthesis times the top's paths through the tile pins by the tile view
that it reads. In the first 2.1 closing run (commit ``4185ca0``) it read
the 2.1 tile's view, and the new tile layout gave the top 36 more cells
(12,705 against 2.0's 12,669), after which the pin placer moved 144 pins
onto other tracks. The top is therefore synthesized against the 2.0 tile's
view, and only the stages from the floorplan on read the tile of the
build. In 2.3 the sources hold the ``jump`` flag, and synthesis gives
12,673 cells, 3,794 of them registers, as the 2.2 synthesis of the same
sources did.

The top's signal and clock pins are placed from a table of the routed 2.2
top, ``flow/top/pins_2_x.tsv``, which holds each pin's name, layer, centre
and size. ``make pin-table-top`` (``scripts/pin_table.py``) writes it from
the final DEF of the rebuilt 2.2 top, and it is committed and written again
only by hand. The floorplan stage (``flow/top/pins.tcl``) places every pin
of the table and stops on a pin that the top lacks or on a port that the
table lacks. Up to the first 2.3 closing run the pin placer placed the pins
from the synthesized netlist, and with the ``jump`` flag in the RTL it
moved 156 of the 182 pins other than ``clk`` onto other tracks, 79 of the
103 on the south edge, all 45 on the east edge and 32 of the 34 on the
west edge. In the 2.3 closing run at ``f78eba2`` and in the 2.4 closing
run the floorplan log reads 183 pins placed from the table. In 2.3 all 185
pins of the routed top (the
two supply pins among them) have the shapes and places of the patched 2.2
top's, which we read by comparing the two final DEF files. The pins are
FIXED in the 2.3 DEF, where 2.2's were PLACED.

The stage scripts use OpenROAD's commands only. In 1.0 we ran the
floorplan, scan and place stages once under OpenROAD 26Q2 itself as a check
of that (history, not repeated since).

``make check-drop-in`` (``scripts/compare_lef.py``) holds the tile's and the
top's LEF against those of the rebuilt release that this one replaces,
2.3 (``DROP_IN_RELEASE``, commit ``fe23ba2``), whose top LEF the rebuild
writes from its own ``build/cpr_top`` (``DROP_IN_TOP``, with
``DROP_IN_VIEWS_GOAL=views-top``): outline, pin names, list order, order
along each edge and shapes. Release 2.2 shipped the routed 2.1 top changed
in metal alone, so against 2.2 the check takes ``DROP_IN_RELEASE=e866a6f``,
``DROP_IN_TOP=build/cpr_top_2_2`` and ``DROP_IN_VIEWS_GOAL=views-top-2-2``,
and the reference top LEF is written in that rebuild from the patched
layout. The check fails on a copy with one pin moved and on one with two
pins swapped. ``make signoff`` runs it after the project checks. In the
2.4 closing run at ``db4f8b6`` both levels passed against the rebuilt
2.3, the top as follows, and in the 2.3 closing run the same lines were
read against 2.2:

.. code-block:: text

   PASS  macro: cpr_top BLOCK against cpr_top BLOCK
   PASS  outline: 317.034 x 253.53 um against 317.034 x 253.53 um
   PASS  pin names: 185 pins
   PASS  pin list order: the same order
   PASS  pin order along the edges: east 45, south 106, west 34
   PASS  pin shapes: 268 shapes, every pin's layer, rectangles, direction and use the same

The top's LEF of the 2.4 closing run is byte for byte that of the 2.3
closing run, and that in turn that of the rebuilt 2.2, as the tile's is
(*Mwanza-CPR implementation notes*, section Hand-off views), which we read
with ``cmp``. In the first 2.3 closing run, with the
pins of the pin placer, the top failed on the order along the east, south
and west edges and on the shapes of 156 pins.


Checks in CI
------------

CI cannot wait for the routed tile, so it places the top on stand-in
views. ``views-tile-placed`` writes the tile's LEF abstract and a Liberty
model at SS, TT and FF from the stitched tile (``3_3_stitch.odb``), with
an ideal clock and estimated wires, from the tile's constraints without
``set_driving_cell``, as for the routed views. They go to
``build/ci/cpr_tile_views/``. ``stitch-top-ci`` runs the top from synthesis
to stitching on them in ``build/ci/cpr_top/``, with ``TOP`` and the three
``TOP_TILE_*`` view variables set, and four checks follow:

* ``check-floorplan-top`` (``scripts/check_floorplan_top.py``) holds the
  stitched DEF, the tile and SRAM views, the top's settings and the chain
  report to the floorplan and scan targets of the specification.
* ``check-spares-top`` (``scripts/check_spares.py``) holds the stitched
  DEF and the first two spare lists to the island contents, ties, islands
  by clock, chains and distance rules.
* ``check-flow-top`` (``flow/top/rules.tcl``) loads the stitched database
  with the func and then the shift constraints. It fails on an
  unconstrained endpoint, on a constraint that names nothing or an
  exception that does nothing, on an illegal cell or macro, on a supply
  pin off its net, on a VDD or VSS grid that is not in one piece or misses
  a cell or macro, and on a chain flop that is not on its chain's clock. A
  log that stops before its last line fails as well.
* ``early-top-ci`` runs the sign-off command's early check on
  ``3_3_stitch.def`` with ``tile_views`` set to the stand-ins, so that
  paths through the tiles are judged too. It judges constraints,
  unconstrained endpoints, exceptions and taps, but not legal placement or
  the grid, which is why the flow rules cover those.

The floorplan check fails unless:

* tile t stands in column t / 4 and row t % 4 from the southwest, with
  columns 0 and 2 mirrored (FN) and 1 and 3 not (N), and every tile's
  pins face its spine channel,
* every channel between tiles, c01, c12, c23, h12 and the gaps between
  stacked tiles, is 0 to 12 um wide,
* the three SRAMs stand against the west edge of the core, mirrored, with
  their pins facing the strip, the symbol banks either side of the middle
  of h12 and the history memory above them,
* all macros lie inside the die and apart,
* ``in_*`` are on the west edge between the symbol banks, ``out_*`` on the
  east edge inside h12, and ``clk``, the resets, the APB and the scan ports
  on the south edge under the strip, with no other signal pin,
* no routing layer in the top's settings goes above M7, and the tile view
  has no pin or obstruction above M5,
* the die is at most 80,400 um2 and the tile square and at most 3,500 um2,
* every flop is a scan flop,
* the report has nine chains on ``scan_in[k]`` and ``scan_out[k]``, chains
  0 to 7 each through the same chain of the four tiles of one column and
  own flops, chain 8 through own flops alone, every one of the 32 tile
  chains used once, no flop twice, and no chain ending on the first stage
  of a synchronizer.

The limits come from the make target, not from the settings under test. A
check that cannot read its inputs exits with 2. Each rule was seen to fail
on a broken input in 1.0 (*Top CI checks*). The closing run does not run
CI, so CI's step times were not measured in 2.3.


Results
-------

Placed top
~~~~~~~~~~

The top is placed on the tile's routed views. The figures of the first
placement on stand-in views (1.0, *Top first placement*) are history.

=============================  ==================================  ==================================  ==================================
figure                         2.4                                 2.3                                 2.2 (the 2.1 top)
=============================  ==================================  ==================================  ==================================
cells after synthesis          12,673 (3,794 flops)                12,673 (3,794 flops)                12,669 (3,793 flops)
own cells after placement      17,077, of which 1,140 spare        17,123, of which 1,065 spare        17,030, of which 1,125 spare
                               cells (taps and end caps aside)     cells                               cells
SLVT share of own cells        10.4%                               11.1%                               11.2%
setup WNS / TNS, placed, SS    -1.4 ps / -2.1 ps                   -26.5 ps / -430.1 ps                -10.1 ps / -43.3 ps
hold WNS, placed, SS           +20.3 ps (ideal clock)              +19.3 ps (ideal clock)              +19.3 ps (ideal clock)
=============================  ==================================  ==================================  ==================================

The SLVT share is counted from the placed DEF, by our count for 2.4. The
ends that fail at the 2.4 placement were not listed again. In 2.3, 40 ends failed at placement,
24 of them in the derotator's products, with the loop filter's
accumulator, the minimum stage of spine 0 and four tile scan inputs among
them. The worst path of each of the first starts:

=====================================  ====================================  ======
start                                  end                                   slack
=====================================  ====================================  ======
``u_derotator.work_phase_sin[3]``      ``u_derotator.x_i_sin[14]``           -26.5
``u_derotator.work_phase_cos[2]``      ``u_derotator.x_i_cos[15]``           -25.1
``u_derotator.x_q_rotated[1]``         ``u_derotator.x_q_a[15]``             -22.7
``u_regs.filter_shift[0]``             ``u_loop_filter.accumulator[15]``     -21.1
``scan_in[4]``                         tile 11 ``scan_in[0]``                -7.5
``u_spine_0.pair_sum[23]``             ``u_spine_0.minimum_sum[19]``         -5.6
=====================================  ====================================  ======

Every end meets setup in the routed top (see Routed layout), so no path
needs a change of the RTL at this stage.


Routed layout
~~~~~~~~~~~~~

These figures come from the tile's routed views and the extracted top.
The sign-off command ran on the top in the 2.4 closing run at ``516694a``
and ended OPEN: 27 checks passed, frozen, antenna, rebuilt, faults and
record were not applicable, and two were open. The goals check failed on
``power_mw``, 153.07 mW against the goal of 145.7 mW, and the levels check
on the tile's own run, which is OPEN on its power goal alone. Both stand
on the pending list (``signoff/pending``). Its DRC of the GDS found no
violation (157,678 markers in the rules that the kit's stock blocks break
too are not judged), and its trace of the GDS found none of the 21,789
nets open. The kit has no antenna rules. The 2.2 column is the patched
2.2 top of the 2.2 closing run, whose layout is the 2.1 top's.

=============================  ==============================  ==============================  ==============================
figure                         2.4                             2.3                             2.2
=============================  ==============================  ==============================  ==============================
own cells, routed              20,812, 1,320 of them spare     22,298, 1,395 of them spare     21,799, 1,425 of them spare
                               cells (taps, fill and macros    cells                           cells
                               aside)
SLVT share of own cells        14.4%                           11.9%                           18.3%
own cell area (sign-off)       3,146.0 um2                     3,244.6 um2                     3,249.8 um2
utilization with macros        77.9%                           78.0%                           78.0%
global route, repaired         27 gcells over the adjusted     50 gcells                       33 edges
                               capacity, all with free tracks
router violations              0                               0                               0
wire, vias                     492,820 um, 250,431             495,009 um, 262,665             487,179 um, 251,298
setup WNS / TNS, SS, flow      +30.9 ps / 0 ps                 +11.1 ps / 0 ps                 +20.6 ps / 0 ps
setup WNS, SS, sign-off        +36.4 ps                        +1.7 ps                         +28.0 ps
hold WNS, FF, flow / sign-off  +18.8 ps / +17.5 ps             +13.2 ps / +12.9 ps             +10.0 ps / +10.1 ps
hold WNS, SS, sign-off         +44.8 ps                        +38.8 ps                        +35.8 ps
shift hold WNS, SS / FF, flow  +46.5 ps / +18.3 ps             +38.2 ps / +15.2 ps             +36.4 ps / +10.0 ps
sign-off clock figures         latency 384.3 ps, skew          393.4, 43.1, 13.1, 24.4 ps      395.8, 48.2, 20.7, 25.2 ps
                               29.2 ps, port skew 11.3 ps,
                               slew 26.8 ps
flat setup WNS, SS             +16.7 ps, inside tile 11        +10.1 ps, ``scan_in[5]`` into   +16.0 ps, inside tile 15 (Jones
                               (Jones product)                 tile 11 (a scan input)          product)
flat hold WNS, FF              +10.6 ps, inside tile 2 (a      +8.7 ps, inside tile 9 (a scan  +9.3 ps, inside tile 13 (a scan
                               scan input)                     input)                          input)
earliest tile input, flat FF   -15.8 ps from the tile's mean   -20.3 ps                        -16.9 ps
                               clock
flat clock, SS                 insertion 465.1 ps, skew        466.3, 81.1 ps                  457.7, 73.1 ps
                               91.1 ps
power at SS, bench window      153.07 mW, leakage 0.70 mW      152.65 mW, leakage 0.67 mW      159.31 mW, leakage 0.78 mW
static IR drop at SS, top      2.102%                          2.095%                          2.210%
=============================  ==============================  ==============================  ==============================

The project's figures of the 2.4 closing run at ``db4f8b6`` (``make
figures``) count 14.4% SLVT among the top's own cells and 11.5% in the
tile, against 35% each (2.3: 11.9% and 11.1%), and 3,728 of the top's
3,970 flops behind a clock gate (93.9%) and 1,821 of the tile's 1,943
(93.7%), against a floor of 92%. The flops that no gate serves are the 50
spare flops of the tile and the top's spare flops, the tile's 72 port
registers in ``u_ctrl``, and in the top the spines' registers, the
synchronizers and a few registers of the strip, as in 2.3. Both levels'
static drop passes there, 2.357% in all against 3% (2.3: 2.350%).

The SRAM figures rest on typical-only views. Sign-off's worst hold at FF
runs from the ``apb_write`` port into ``u_apb_slave.request_write``
(+17.5 ps, above 2.2's +10.1 ps), and its worst hold at SS keeps +44.8 ps
(2.2: +35.8 ps). Its worst setup at SS is +36.4 ps, 8.4 ps above 2.2's
+28.0 ps, inside the derotator from ``u_derotator.work_phase_sin[1]``
into ``u_derotator.x_i_sin[14]``. The ``scan_in[5]`` path that set 2.3's
worst setup is no longer among the worst.

In the third 2.3 closing run sign-off's worst hold at FF ran from
``u_regs.level[0]`` into the scan input of
``u_broadcast.broadcast_tile_enable[3]`` (+12.9 ps), and its worst setup
at SS was +1.7 ps, 26.3 ps under 2.2's +28.0 ps. It was a scan
path of the functional mode: from the ``scan_in[5]`` port, with its input
delay of 320 ps, through the port's two buffers, two BUFx12f rebuffers and
six INVx8 and INVx11 rebuffers, all SLVT, to ``scan_in[1]`` of tile 11, the
northern tile of column 2. The data take 225.6 ps from the pin across the
array, against a tile clock pin reached through the trunk, the H bar and
the spine at 1,050.2 ps. In 2.2 the worst setup path was inside the
derotator (``u_derotator.y_q[0]`` into ``y_q_sin[15]``), and in the first
2.3 closing run this same scan path kept +33.0 ps, and in the second
+0.9 ps. In 2.3 the flow's hold at FF on the top's own paths (+13.2 ps)
stayed under the hold margin of 20 ps, since the repair after routing had
no hold margin. In 2.4 the repair after routing mends hold to 13 ps, and
the flow reads +18.8 ps at FF (+18.3 ps in shift mode), which sign-off
reads at +17.5 ps.

Flat timing (``make flat-timing``, ``scripts/flat_timing.tcl``) reads the
top's routed netlist and parasitics with the tile's in every copy, and
times the design flat in four sessions, func and shift at SS for setup and
at FF for hold. A session fails on a negative slack of its own check, and
func at SS also on the flat clock insertion (595 ps) and skew (100 ps).
The func sessions list every path under the release floors (+16.0 ps of
setup at SS, +9.3 ps of hold at FF) for information. Since 2.4 they also
hold every tile pin of the sixteen copies but ``clk`` and ``scan_en`` to
the tile's own budgets, read from the tile's functional constraints and
counted from each copy's mean flop clock, the mean of the late clock
arrivals at its flops:

=======  =================================  ==========================================
session  tile inputs                        tile outputs
=======  =================================  ==========================================
func SS  latest arrival at most 520 ps      largest outside delay at most 600 ps
func FF  earliest arrival at least -20 ps   smallest outside delay at least 0 ps
=======  =================================  ==========================================

The outside delay of an output is the output delay that would give the
pin its flat required time. At SS that is the mean plus the period less
the 30 ps setup uncertainty and the required time, and at FF the mean plus
the 10 ps hold uncertainty less the hold required time. The worst pin of
each group and copy is printed, scan pins apart, with every pin outside
its budget, and a pin outside ends the session with exit 2. This replaces
the earliest tile input that 2.3 gave for information.
``FLAT_TILE_INPUT_MIN`` and the like tighten a budget for one run, and with
``FLAT_TILE_INPUT_MIN=-15`` the func FF session of the 2.2 layouts, which
passes at -20 ps, failed with exit 2.

In the 2.4 closing run flat timing passed at both corners and in both
modes. Its worst setup at SS is +16.7 ps, inside tile 11 from
``g_lane[3].u_lane.phase_rotated[1]`` into ``g_lane[3].u_lane.x_i_cos[14]``,
and its worst hold at FF +10.6 ps, inside tile 2 from
``u_ctrl.lane_cos[30]`` into the scan input of
``g_lane[2].u_lane.y_i_sin[3]``. Both lie above 2.2's +16.0 and +9.3 ps,
the floors of the *Mwanza-CPR specification*, section Release 2.4 margins
and budgets, and no path lies under the hold floor. The flat clock
reaches 465.1 ps of insertion and 91.1 ps of skew at SS, against 595 and
100 ps. Every tile pin of the sixteen copies lies inside the tile's
budgets at SS and FF. The earliest data input at FF is ``phase_sin[2]``
of tile 2 at -15.8 ps, the earliest scan input ``scan_in[0]`` of tile 7
at -12.6 ps, and the smallest outside delay of an output 48.5 ps
(``res_valid`` of tile 13). At SS the latest input arrives at 436.7 ps
(``rot_sin[8]`` of tile 12) and the largest outside delay is 558.4 ps
(``blk_metric[10]`` of tile 15). Flat hold into the tiles keeps at least
+40.2 ps at FF.

In the third 2.3 closing run flat timing passed as well, with its worst
setup at SS, +10.1 ps, and its worst hold at FF, +8.7 ps, 5.9 and 0.6 ps
under 2.2's, on these paths:

* Setup runs from the ``scan_in[5]`` port into tile 11, through its
  ``scan_in[1]`` pin to the first flop of the tile's chain 1
  (``g_lane[2].u_lane.y_i_cos[13]``), the path of sign-off's worst setup
  timed into the tile. The other ``scan_in`` ports into the northern tiles
  follow at +17.2 ps (``scan_in[4]``, tile 11), +22.3 ps (``scan_in[6]``,
  tile 15) and +33.2 ps (``scan_in[7]``, tile 15). Out of the tiles the
  tightest path runs from a block metric of tile 15 into
  ``u_spine_1.write_metric[5]`` (+12.8 ps).
* Hold runs inside tile 9, from ``u_ctrl.lane_cos[4]`` into the scan input
  of ``g_lane[0].u_lane.y_i_cos[4]``, a scan path inside the tile, timed
  here with the clock that the top's tree brings to the tile pin. In the
  first 2.3 closing run the worst hold was the ``apb_wdata[19]`` port path
  at +7.4 ps, and in the second the same path inside tile 1 at +8.7 ps.

The 2.3 worst hold at SS was +35.5 ps, on the same scan path inside tile
6. The earliest tile input at FF, ``phase_cos[6]`` of tile 7, arrived
20.3 ps ahead of the tile's mean flop clock, 0.3 ps beyond the tile's
minimum input delay of -20 ps, with +43.7 ps of flat hold into the tile.
In 2.4 the early tile inputs are buffered in the repair after routing, and
the budget check passes (see above).

Of the top's 153.07 mW at SS, sixteen tiles at the tile's own run take
122.59 mW (7.662 mW each), and the SRAMs, counted at their typical Liberty
power plus 3.75 mW each, take 21.82 mW. The top's own cells take 8.66 mW
against 8.59 mW in 2.3, 8.68 mW in 2.2 and a goal of 7.8 mW. Against 2.3
the tiles add 0.35 mW and the top's own cells 0.07 mW. In 2.3 keeping the
port paths out of the recovery (875 cells) cost 0.012 mW at sign-off
against the second closing run.

Spare checks
~~~~~~~~~~~~

``scripts/check_spares.py`` holds a layout to its spare lists as in the
tile (*Spare cell checks*). On the top it takes ``--clock-port clk
--clock-port pclk``, and its item "islands by clock" fails unless each
island's flops and clock gate hang on the tree of one of them and each of
them has an island. ``make check-spares-top-final`` runs on the routed top
with all four lists and the cones out of reach
(``flow/top/spares_out_of_reach.tsv``). In the 2.4 closing run at
``516694a`` it failed on the list written for 2.3. The seven drivers of
that list lay 0.95 to 4.44 um from an island on the 2.4 top, and four
other drivers lay beyond 12 um, so both the cones out of reach and the
near rule failed. The list was written again for the 2.4 top
(``db4f8b6``), and at ``db4f8b6`` the check passed, read from the run's
make log, with the 2.3 and 2.1 results beside it:

=======================  ===================================  ===============================  ===================================
item                     routed 2.4 top                       routed 2.3 top                   routed 2.1 top
=======================  ===================================  ===============================  ===================================
islands                  88 islands, 1,320 cells, each of     93 islands, 1,395 cells          95 islands, 1,425 cells
                         the 15 cells
ties                     2,640 spare inputs on their          2,790 spare inputs, 186 tie      2,850 inputs, 190 tie nets
                         island's tie nets or the clock,      nets
                         176 tie nets with only their
                         island's pins
islands by clock         ``clk`` 87, ``pclk`` 1               ``clk`` 92, ``pclk`` 1           ``clk`` 94, ``pclk`` 1
scan chains              3,794 flops and 32 tile chains, no   the same                         3,793 flops, no spare
                         spare
control cells            96 clock gates, 94 enable drivers,   96, 94, 627 (77), 562 drivers    95 clock gates, 94 enable drivers,
                         627 registers (77 patterns), 565                                      627 registers (77 patterns)
                         drivers of their D cones
cones out of reach       4 drivers of 5 listed registers,     7 drivers of 11 registers,       3 cones, 13.1 to 20.3 um
                         12.61 to 17.56 um, reported apart    12.02 to 19.42 um
near rule (12 um)        762 cells, worst 10.98 um            756 cells, worst 10.89 um        816 cells, worst 7.98 um
far rule (25 um)         3,781 flops, worst 19.28 um          3,781 flops, worst 21.65 um      3,166 flops, worst 20.79 um
=======================  ===================================  ===============================  ===================================

The cones out of reach are listed again for each top, since the drivers
that repair places lie elsewhere in each layout. The four drivers of 2.4
feed ``u_spine_0.tile_en[0]``, ``u_spine_0.tile_restart[1]``,
``tile_window[2]`` of both spines and ``u_spine_1.write_tile_spine[0]``.
They are placed by repair after the islands, and the islands are sited
from the registers by the 2.1 rules.

The check has one weakness on the stitched top. The spare stage sites a
clock gate at the mean of its sinks, where the tree builder will put it,
while the check measures the gate where placement left it. On the top's
own stitched 2.1 layout the near rule therefore fails on one clock gate,
``u_metric_history.u_report_gate.u_icg`` at 17.18 um. This was seen on the
equal stitched layout of a scratch build, since the closing run does not
run ``check-spares-top``. CI's stitched top (placed on the tile's placed
views) passes, and so does the routed top.


Cell accounting
---------------

Synthesis gives the top 12,673 cells of its own. The routed top of the
2.4 closing run holds 26,872, or 20,812 without taps and end caps, besides
62,890 fill and decap cells and the 19 macros (counted in its final DEF;
2.3: 28,358, 22,298 and 63,266). ``make cell-accounting``
(``scripts/cell_accounting.py``) puts every own cell of the final DEF in
one class, so that each cell added after synthesis has a reason. The
table is that of the 2.4 closing run at ``db4f8b6``, with those of the
third 2.3 closing run and of the 2.2 closing run on the 2.1 top beside it:

======================================  ======  =====  ===================================  ======  ======
class                                   cells   share  added in                             2.3     2.2
======================================  ======  =====  ===================================  ======  ======
taps and end caps                       6,060   22.6%  floorplan                            6,060   6,060
clock gates (from the RTL)              96      0.4%   synthesis                            96      95
register tree buffers                   439     1.6%   clock tree                           416     389
planned trunk and spine bars            18      0.1%   clock tree                           18      18
register tree delay                     2       0.0%   clock tree                           3       3
SRAM clock buffers                      3       0.0%   clock tree                           3       3
hold buffers                            2,821   10.5%  clock tree 2,141, global route 152,  4,117   3,697
                                                       repair after routing 528
hold buffers put back by the hold trim  1       0.0%   repair after routing                 none    none
early tile input buffers                6       0.0%   repair after routing                 none    none
input port buffers                      82      0.3%   placement                            84      82
output port buffers                     79      0.3%   placement                            79      79
scan port buffers                       17      0.1%   stitching                            18      17
slew repair                             1,245   4.6%   placement 1,110, stitching 135       1,303   1,161
capacitance repair                      0       0.0%                                        0       0
routing margin of slew and capacitance  12      0.0%   global route 12                      13      7
long wires                              0       0.0%                                        0       0
edges of nets into or over the tiles    0       0.0%                                        0       0
timing repair rebuffering               2,091   7.8%   placement 1,496, clock tree 587,     2,179   2,259
                                                       global route 8
logic as synthesized                    8,559   31.9%  synthesis                            8,676   8,260
logic resized or moved to another Vt    3,907   14.5%  synthesis                            3,768   4,199
logic rebuilt by timing repair          114     0.4%   placement 13, clock tree 69, global  130     105
                                                       route 32
logic cloned by timing repair           0       0.0%                                        0       0
spare cells of the spare lists          1,320   4.9%   spare stage and top-ups              1,395   1,425
own cells                               26,872  100%                                        28,358  27,859
======================================  ======  =====  ===================================  ======  ======

A cell is classed as follows:

* A cell that stands in the layout after the scan swap, before placement,
  comes from synthesis. It counts as resized when its master has changed
  since. Of the 12,673, 111 were taken out by later stages (133 in 2.3).
* A cell on the spare lists is a spare cell, whichever stage added it. The
  script checks that every listed cell is in the layout and that no other
  cell carries a spare name (1,320 of 1,320, none more).
* Any other cell was added by the first stage whose saved layout holds it,
  and its name gives its class: ``clkbuf`` (register trees), ``clock_*`` (our
  trunk, delay and SRAM buffers), ``hold``, ``hold*_kept*`` (hold buffers
  that a hold trim put back), ``early_input`` (early tile input buffers),
  ``input`` and ``output``, ``scan_*`` (stitching), ``rebuffer`` (timing
  repair), ``max_length`` and ``wire`` (long wires) and ``remap`` (rebuilt
  logic). Each class of a stage needs its line in that stage's log, such
  as ``hold trim:`` or ``early tile input``.
* Repair names every buffer that it adds for slew, for capacitance, for the
  routing margin of either or for the edges of nets into or over the tiles
  ``load_slew``. Such a buffer takes the reason that its stage's log found
  on the most nets. At the 2.4 placement that is slew (1,187 nets), and
  the 411 capacitance violations and 143 nets within the margin found
  there are counted with it, so the capacitance row stays empty. After
  global routing the most are the nets within the margin (70, against 5
  slew violations).
* The kept cells of each stage are checked against the number that its log
  says were inserted, and the nets that repair buffered against those for
  which its log found a reason. The script fails on a cell it cannot class,
  a log line it cannot find, or totals that do not agree with the DEF, the
  final log and the synthesis report.

In the first 2.1 closing run (commit ``4185ca0``) the script failed on the
global route stage, whose setup repair logged no inserted buffers while its
saved layout held new timing-named cells and more hold-named cells than the
hold repairs logged. The global route stage now prints the timing and
hold-named cells that its setup repair added, and the script counts those
that the repair's messages leave out (commit ``685606d``), where it was
seen to fail on a log with that count edited down. On the 2.4 closing
run's routed top it passes with the table above:

.. code-block:: text

   global route    repair buffers 12 inserted, 12 kept; timing buffers 8 inserted, 8 kept; hold buffers 155 inserted, 152 kept
   repair after routing hold buffers 528 inserted, 528 kept
   hold buffers, global route: the setup repair added 8 timing and 7 hold-named buffers
                   that its messages do not count, by the stage's own count of the cells it added
   cell accounting: pass

The power recovery adds no cell and changes masters only, so a cell that
it changed counts as resized unless it ended on its synthesized master.

Of the 8,250 cells added after synthesis (9,758 in 2.3, 9,245 in 2.2),
34% are hold buffers, 41% repair buffers (slew, margin and timing), 16%
spare cells, 6% the clock tree, 2% port buffers and 1% logic that timing
repair rebuilt. With the cures over the tiles off (see Routing), no class
is there without a limit that asks for it: slew and capacitance at
placement, hold, timing and the spares. Timing repair reports 868
buffers taken out at placement and 518 at the clock tree stage, and 7 of
the 89 input buffers are gone after it. The hold buffers fell by 1,296
against 2.3: 372 fewer in the tree stage and 1,441 fewer after global
routing, while the repair after routing added 517 more.

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

On a final layout ``make cell-accounting`` first runs ``make hold-paths``
(``scripts/hold_paths.tcl``). It times the routed top at FF from its
netlist and SPEF with the tile's view, and writes the worst hold path
through every hold buffer to ``hold_paths_FF.tsv``, with the kinds of pin
at its ends, the clock arrivals at launch and capture and the delay of the
hold chain on it. The accounting reads that table (``--hold-paths``) and
puts each buffer of the ``hold`` class in one class by its path, the first
rule that matches:

======================================  ========================================  ==============================================
class                                   path                                      asked for by
======================================  ========================================  ==============================================
into a tile input                       ends at a tile pin                        the tile's -20 ps input budget
from a tile output into the spine       starts at a tile pin                      the tile's 0 ps output budget
into SRAM pins                          ends at an SRAM                           the SRAM's hold time under its 10% derate
from input ports                        starts at a port                          the port budgets, 0 ps after the mean arrival
to output ports                         ends at a port                            the port budgets, 0 ps after the mean arrival
into clock gate enables                 ends at a clock gate                      the 20 ps repair margin
scan paths into SI                      register to a register's scan input       the 20 ps repair margin, both modes
between top registers, capture late     capture more than 10 ps after launch      skew on the register tree
between top registers, no skew          any other register to register path       the 20 ps repair margin alone
on no timed hold path                   none                                      nothing
======================================  ========================================  ==============================================

The buffers that a hold trim put back and the early tile input buffers
have rows of their own and are not classed by path. The script fails when
the classes do not add up to the layout's hold buffers, when a buffer has
no row or a row names no buffer of the layout, and when a path fits no
class. With the row of one buffer deleted from the 2.3 closing run's
table, it named the buffer, gave classes that add up to one buffer fewer
than the layout holds, and failed with exit 1.

In the 2.4 closing run the 2,821 hold buffers fall in these classes
(``make cell-accounting`` at ``db4f8b6``):

======================================  ======  =====  ========
class                                   cells   share  area um2
======================================  ======  =====  ========
into a tile input                       0       0.0%   0.00
from a tile output into the spine       691     24.5%  60.49
into SRAM pins                          255     9.0%   20.24
from input ports                        200     7.1%   15.19
to output ports                         0       0.0%   0.00
into clock gate enables                 0       0.0%   0.00
scan paths into SI                      1,468   52.0%  115.04
between top registers, capture late     0       0.0%   0.00
between top registers, no skew          207     7.3%   15.73
on no timed hold path                   0       0.0%   0.00
all classes                             2,821   100%   226.69
======================================  ======  =====  ========

Scan paths into a register's scan input take half of them, asked for by
the repair margin in both modes. The 2.3 closing run's accounting had no
classes by path, so there is no 2.3 column.


Risk paths
----------

The requirements name three risks of this floorplan: the decision path out
to the farthest tile and back through the selection and the loop filter,
the symbol word that feeds every multiplier in the array, and the tile and
clock gate enables from the west strip, which must beat a clock launched
from the southwest corner. ``make risk-paths`` (``scripts/risk_paths.tcl``)
times both routed levels flat and reports the worst path of each hop, setup
at SS and hold at FF. Scan inputs are left out of the ends, since they
belong to the shift chains. The same run times every control cone as a
group of its own (see Control cones below).

In the tables the wire column gives the share of the setup path's data
delay in wires and in the buffers along them, against the other cells,
clock-to-output included. The tables' figures are from the second 2.3
closing run's layouts (``f78eba2``), in ps, with the 2.2 closing run's on
the 2.1 top beside it, and were not copied again from the 2.4 run. The
2.4 closing run's report (``db4f8b6``) was read for its least figures:
the three risks keep 22.8 ps of setup at SS (tile input register to the
products, in tile 1) and 21.9 ps of hold at FF (result register to the
pair stage), every row passes, and every control group keeps the 56 ps of
the fix budget, the least with 21.1 ps to spare (the APB register loads).
The third 2.3 run's report (``9eb0011``) was read for
its least figures only: the risks keep 22.4 ps of setup at SS (the same
hop, tile input register to the products) and 18.7 ps of hold at FF
(winner to the filter error, 18.8 ps in the second run), every row
passes, and every control group keeps the 56 ps of the fix budget, the
least with 23.0 ps to spare (the APB register loads, 22.4 ps in the second
run); its rows move by a few picoseconds and were not copied here. The
top's recovery margin of 70 ps is set so that every control group keeps
the 56 ps of a fix (see Power recovery).

Decision loop
~~~~~~~~~~~~~

=======================================  ========  =====  =======  ========  =======
hop                                      setup SS  wire   hold FF  2.2       2.2
                                                                   setup     hold
=======================================  ========  =====  =======  ========  =======
tile result to the spine's result        +358.2    70%    +53.7    +335.5    +55.8
register
result register to the pair stage        +79.4     2%     +23.5    +78.8     +28.2
pair stage to the spine minimum          +36.9     15%    +34.1    +75.5     +26.9
spine minimum to the winner              +70.6     13%    +36.6    +88.4     +33.0
winner to the filter error               +56.1     9%     +18.8    +58.2     +22.7
within the loop filter                   +113.8    0%     +32.3    +156.5    +37.0
estimate to the derotator and tile set   +156.5    1%     +46.3    +127.8    +35.7
=======================================  ========  =====  =======  ========  =======

The loop has one hop for each register stage of the specification's
pipeline, from the tile result register (edge 15) to the estimate at the
derotator (edge 22). A far tile reaches only the result register of its
own spine, in the channel beside it, and that hop keeps +358.2 ps. The two
spine stages leave one result per spine for the strip, so no hop crosses
the array. The tightest hop is the pair stage into the spine minimum of
spine 1 (+36.9 ps, from ``pair_sum[22]`` into ``minimum_sum[13]``), 85%
cells, so the arithmetic sets the margin. Against 2.2 that hop lost
38.6 ps of setup, the spine minimum into the winner 17.8 ps and the hop
within the loop filter 42.7 ps, while the estimate hop gained 28.7 ps.
Hold is tightest from the winner into the loop filter, at +18.8 ps.

Symbol broadcast
~~~~~~~~~~~~~~~~

=======================================  ========  =====  =======  ========  =======
hop                                      setup SS  wire   hold FF  2.2       2.2
                                                                   setup     hold
=======================================  ========  =====  =======  ========  =======
strip to the spine symbol registers      +155.6    23%    +37.3    +200.4    +36.4
spine to the tile input registers        +99.6     61%    +53.6    +132.1    +58.9
tile input register to the products      +22.4     1%     +41.1    +32.7     +51.9
=======================================  ========  =====  =======  ========  =======

The symbol leaves the strip's second alignment register, is registered
again in each spine, and reaches the input register of every tile one cycle
later (edges 3 to 5). Each spine register drives the eight tiles along its
channel, and the hop into the tiles keeps +99.6 ps (tile 12, from
``u_spine_1``). The tightest hop is inside the tile, from the input
register to the phase rotation products, at +22.4 ps with no wire to
speak of, so the arithmetic sets the margin, not the broadcast.

Enables
~~~~~~~

=======================================  ========  =====  =======  ========  =======
hop                                      setup SS  wire   hold FF  2.2       2.2
                                                                   setup     hold
=======================================  ========  =====  =======  ========  =======
strip to the spine enable registers      +192.0    39%    +38.3    +89.8     +23.8
spine to the tile enable registers       +108.1    32%    +51.0    +131.5    +55.7
clock gate enables in the tiles          +118.6    4%     +81.8    +127.8    +82.7
clock gate enables in the spines         +100.4    33%    +79.9    +127.2    +87.8
=======================================  ========  =====  =======  ========  =======

Every enable is registered in the level that owns its gate, on the free
clock, one cycle ahead of the data that it gates (*Mwanza-CPR
specification*, section Control). An enable from the strip therefore
crosses one channel a cycle: to the spine's registers, through the tile
pins to the tile's own enable register, and only then to a clock gate.
Setup keeps at least 100.4 ps on each of these hops, the least into the
result gate of spine 1 from the block valid of tile 12. Hold is tightest
from the strip to the spine's enable registers, at +38.3 ps.

In all, the three risks keep at least 22.4 ps of setup at SS and 18.8 ps of
hold at FF (18.7 ps in the third run). The flat worst of the design is
+10.1 ps of setup, on the
``scan_in[5]`` path into tile 11, and +8.7 ps of hold at FF, on a scan
path inside tile 1 (see Routed layout). Hold repair aims for 20 ps in the
top up to global routing and 13 ps on its extracted wires, and for 10 ps
in the tile's tree stage and 12 ps on its routes.

Control cones
~~~~~~~~~~~~~

Each control cone of the specification (clock gate enables, valids,
register loads, the loop filter's accumulator gate enable and the estimate
update) is timed as a group of its own, and its setup slack at SS is held
to the fix budget of 56 ps (*Mwanza-CPR specification*, section Spare cells
for metal-only changes). The run fails on a cone below the budget that the
specification does not list as not fixable in metal alone. Flat, none of
the 49 cones of the 2.4 closing run's layouts is below the budget, as
none of the third 2.3 closing run's (``9eb0011``) was. The tightest, and
the cones that the specification names, with their margin over it:

=======================================  ========  ======  ========  ========
cone (flat)                              setup SS  margin  2.3       2.2
                                                           margin    margin
=======================================  ========  ======  ========  ========
APB register loads                       +77.1     +21.1   +23.0     +65.0
broadcast gate enables                   +109.3    +53.3   +80.8     +71.8
tile root gate enable                    +124.4    +68.4   +62.6     +94.5
tile and lane enable registers           +149.7    +93.7   +53.7
spine result gate enables                +152.2    +96.2   +47.6     +71.2
APB register gate enables                +153.1    +97.1
spine broadcast gate enables             +158.4    +102.4  +73.2
tile input valid and start               +173.7    +117.7  +57.7
spine enable registers                   +172.2    +116.2  +115.9    +33.8
loop filter accumulator gate enable      +177.1    +121.1  +137.4    +153.7
loop filter estimate update              +223.9    +167.9  +196.1    +240.4
=======================================  ========  ======  ========  ========

The APB register loads lie outside the cones that the recovery keeps
whole, and they are why the top's recovery margin is 70 ps: at 35 ps the
loads of ``whole_count`` fell to 46.2 ps (see Power recovery). On the tile
alone, against the tile's port budgets, the five cones that load from the
tile's pins stay below the budget, as the specification lists them:

=======================================  ========  ======  =======  ========  ========
cone (tile alone)                        setup SS  margin  hold FF  2.3       2.2
                                                                    setup     setup
=======================================  ========  ======  =======  ========  ========
history load enable                      +20.7     -35.3   +12.0    +12.6     +6.0
history loaded flag                      +54.0     -2.0    +14.4    +46.4     +44.7
input valid and start                    +36.1     -19.9   +10.1    +14.9     +13.8
tile and lane enable registers           +29.9     -26.1   +12.8    +6.0      +14.7
restart request                          +30.9     -25.1   +13.9    +10.4     +16.7
=======================================  ========  ======  =======  ========  ========

All five still miss the budget in 2.4, so they stay not fixable in metal
alone, though each gained 7.6 to 23.9 ps of setup against 2.3 and every
one lies above its 2.2 figure. Their hold at FF fell by 0.8 to 9.5 ps
against 2.3 (2.3: +12.8, +17.9, +19.6, +20.1 and +22.9 ps). Every other
tile cone meets the budget on the tile alone.


IR drop and the SRAM grid
-------------------------

The drop is judged by sign-off at SS, fed at the specification's bump
array, at the power of the acquisition window, with the tiles' own drop
added. The SRAM grid (M5 at a 1.08 um pitch over the SRAMs, M6 to M8 four
times denser and two more M9 pairs over the SRAM column) and the wider M8
and M9 sets date from 1.0, whose first whole sign-off run read 3.06% at
the west symbol bank (history, *Power and drop at the slow corner, fed at
the bumps*). In the 2.4 closing run, with 2.3's and 2.2's beside it:

=============  ==========  ==========  ==========  ==========  ==========  ======
level          2.4 SS      2.4 TT      2.3 SS      2.3 TT      2.2 SS      share
=============  ==========  ==========  ==========  ==========  ==========  ======
tile           0.256%      0.264%      0.254%      0.264%      0.323%      0.5%
top            2.102%      2.090%      2.095%      2.086%      2.210%      2.5%
both levels    2.357%      2.354%      2.350%      2.350%      2.533%      3%
=============  ==========  ==========  ==========  ==========  ==========  ======

The top's worst drop at SS is 13.2 mV, on VSS (VDD 1.97%), at the same
points as in 2.3. Both levels drop a little more than in 2.3, with a
little more power drawn, and less than in 2.2. TT is reported and not
judged.

Release 2.2 in metal alone
--------------------------

Release 2.2 was the routed 2.1 top with the phase jump flag
(``STATUS[2]``) added in its wiring, from 15 spare cells of islands 00, 02,
06, 33 and 93, and it changed M1 to M4 and V1 to V3 (7 masks). Its stage
(``make jump-top``, ``flow/eco/jump_edit.tcl``), its sign-off configuration
and its targets are those of commit ``e866a6f``, where ``make
rebuild-release COMMIT=e866a6f`` runs them, and main no longer has them.
The change and its figures are in *Release 2.2* and *Metal-only change of
release 2.2*. In the 2.2 closing run the patched top signed off at +28.0 ps
of setup at SS and +10.1 ps of hold at FF, flat timing gave +16.0 and
+9.3 ps, 1,410 spares were left, and chain 1 held 465 own flops and
inverted.

Release 2.3 takes the flag into the RTL, so its top is built from the
sources with the flag, and its spares are all free. The metal-only
machinery (mapping by query, the frozen table, the spare checks) stays, and
``make signoff`` tries it on the 2.3 base with the metal trial (``make
metal-trial-check``, *Metal-only fix trial on the top*).


Not done yet
------------

* The cell accounting cannot tell capacitance repairs from slew repairs,
  since repair gives both the same name and its log counts nets, not
  buffers, by reason.
* The top's power goal of 145.7 mW follows from sixteen tiles at the
  tile's goal, which the 2.4 tile misses (7.662 mW against 7.25 mW), and
  the miss stands on the pending list with the top's levels check. The
  top signs off at 153.07 mW, 0.27% above 2.3's 152.65 mW.
* The top's list of cones out of reach holds the drivers of one layout and
  must be written again for every new top, as it was for 2.4 (see Spare
  checks).
* The mean ``clk`` arrival at the port registers at sign-off is 9.1 ps
  earlier at SS than 2.3's (384.3 against 393.4 ps), and the ``pclk`` mean
  2.8 ps later (*Mwanza-CPR integration notes*, section Clocks).
* The spare check measures a clock gate where placement left it, while the
  spare stage sites it where the tree will put it, so the near rule can
  fail on the stitched top although the routed top passes (see Spare
  checks).
