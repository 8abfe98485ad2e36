Mwanza-CPR integration notes
============================

Mwanza-CPR is handed over as one hardened block, ``cpr_top``, with sixteen
copies of the tile ``cpr_tile`` and three SRAMs inside it. The DSP places
64 such blocks, each taking every 64th block of symbols of one carrier.
These notes give what integration needs to place, connect, power, clock,
reset and test the block. The ports and registers are defined in the
*Mwanza-CPR interface*.

These notes are for speed grade 2.0, with ``clk`` at 0.8 ns (1.25 GHz).
Its function, ports, pin sides and register map are those of release 1.1.
The clock, the port budgets, the reset bounds and the resets' length in
cycles below are 2.0's. Nothing of 2.0 is signed off or handed off yet.

The measured figures (outline, pin positions, straps, drop, power, clock
arrivals, port slacks, scan chains and the hand-off's checks) are those of
release 1.0 and are marked 1.x. They are to be replaced by the
measurements of the 2.0 hand-off, and no 2.0 figure is estimated from
them. They come from ``make handoff`` at commit ``646ba4b`` on the
signed-off 1.0 layouts, which ``make signoff`` built from an empty build
folder at commit ``2b9f716`` (*Closing sign-off run*; nothing that builds
the layouts changed in between, and the hand-off reused every stage),
unless another run is named. Both levels gave SIGNOFF PASS there (see
Limitations for what that leaves open).


Outline and orientation
-----------------------

=========================  =============================================
item                       value
=========================  =============================================
LEF macro                  ``cpr_top``, class BLOCK, origin (0, 0)
size, 2.0                  317.034 x 253.530 um (80,380 um2), planned from
                           the first synthesis at 0.8 ns
size, 1.x                  309.96 x 247.32 um (76,659.3 um2)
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
full list is ``cpr_top_pins.txt`` in the hand-off folder. 2.0 keeps every
pin's side and layer. The positions below are 1.x's, and the 2.0 outline
is larger, so they are to be replaced by the 2.0 hand-off's list.

=====  =====  ===================  ====  =========  =========  =========
side   layer  port                 bits  direction  from (um)  to (um)
=====  =====  ===================  ====  =========  =========  =========
west   M4     ``in_valid``         1     in         123.132    123.132
west   M4     ``in_data[31:0]``    32    in         123.228    126.300
west   M4     ``in_start``         1     in         124.092    124.092
east   M4     ``out_data[31:0]``   32    out        122.748    127.260
east   M4     ``out_phase[11:0]``  12    out        123.228    126.588
east   M4     ``out_valid``        1     out        127.644    127.644
south  M5     ``clk``              1     in         2.172      2.172
south  M5     ``apb_addr[11:0]``   12    in         2.748      50.172
south  M5     ``scan_in[8:0]``     9     in         2.940      44.796
south  M5     ``scan_en``          1     in         32.988     32.988
south  M5     ``scan_out[8:0]``    9     out        43.260     44.028
south  M5     ``rst_n``            1     in         44.892     44.892
south  M5     ``presetn``          1     in         44.988     44.988
south  M5     ``pclk``             1     in         45.084     45.084
south  M5     ``apb_write``        1     in         45.180     45.180
south  M5     ``apb_wdata[31:0]``  32    in         45.276     52.668
south  M5     ``apb_slverr``       1     out        45.852     45.852
south  M5     ``apb_sel``          1     in         45.948     45.948
south  M5     ``apb_ready``        1     out        46.044     46.044
south  M5     ``apb_rdata[31:0]``  32    out        46.140     49.788
south  M5     ``apb_enable``       1     in         47.004     47.004
=====  =====  ===================  ====  =========  =========  =========

The bits of the south buses are interleaved between 43 and 53 um, and
``apb_addr[1:0]`` and ``scan_in[0]`` sit next to ``clk``. The north edge
has no pins. Every input drives one buffer next to its pin (``scan_en``
drives the two roots of its tree), and every output comes from a buffer.
``apb_addr[1:0]`` are not connected inside the block.


Supply
------

The supply pins are the M9 straps of the top's grid. The figures of this
section are 1.x's, to be replaced by the 2.0 hand-off's. In 1.x there were
41 for VDD and 42 for VSS, running from y = 2.151 to 245.169 um. VDD and VSS straps stand in
pairs, VSS to the west. Each 21.6 um of the core holds one pair of 1.6 um
straps and, over the tile array, two more pairs of 2.0 um straps:

=====  =====  =====  ================================================
net    width  layer  strap centres (x, um)
=====  =====  =====  ================================================
VSS    1.6    M9     4.32, 17.28 (SRAM column) and 10.8 + 21.6 k,
                     k = 0 to 13 (10.8 to 291.6)
VDD    1.6    M9     6.92, 19.88 (SRAM column) and 13.4 + 21.6 k,
                     k = 0 to 13 (13.4 to 294.2)
VSS    2.0    M9     39.6 + 21.6 k and 46.8 + 21.6 k, k = 0 to 12
                     (39.6 to 306.0)
VDD    2.0    M9     42.6 + 21.6 k, k = 0 to 12, and 49.8 + 21.6 k,
                     k = 0 to 11 (42.6 to 301.8)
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
of each net, on the 1.x outline and on the planned 2.0 outline alike.
Sign-off feeds each net on its own straps under each of its landings, at
points 2 um apart (``signoff/cpr_top_bumps.toml``, written by
``scripts/bump_sources.py`` from the routed top). The 1.x top had 693
points a net. The DSP's array must put at least these bumps over the
block; a coarser one needs the top's share analysed again.

The static drop budget of 3% is shared between the levels, and both shares
are judged at SS (0.63 V, 100 C), at the power of the acquisition
workload's window. 2.0 moves the shares to 0.5% in the tile and 2.5% in
the top. The drop measured by the 1.x closing sign-off run, against 1.x's
shares, is to be replaced by the 2.0 sign-off run's:

=====  =====  =====  ==========  ==========  ======================================
level  2.0    1.x    1.x SS      1.x TT      feed
       share  share  (judged)
=====  =====  =====  ==========  ==========  ======================================
tile   0.5%   0.75%  0.228%      0.235%      its M5 stripes, from the top's grid
top    2.5%   2.25%  1.889%      1.890%      the bump array above
sum    3%     3%     2.117%      2.125%
=====  =====  =====  ==========  ==========  ======================================

In 1.x the block drew 116.2 mW at SS in the acquisition window by
sign-off's count (each tile copy at 5.80 mW by its own run, each SRAM at
its typical Liberty power plus the 3 mW that the specification added). The
netlist power runs gave 101.5 mW of standard cells at SS and 125.4 mW at
TT in the same window, and 8.5 mW of SRAMs by their typical view
(*Mwanza-CPR power and netlist activity notes*). In 2.0 the specification
adds 3.75 mW for each SRAM, and the current at each bump grows with the
clock. These 1.x figures are to be replaced by the 2.0 runs'.

Tile power
~~~~~~~~~~

The hand-off gives the tile's own power beside the top's, at SS and TT
from one session per workload and corner. The tile is read alone with its
routed parasitics and the pin activity of one of its copies in the top's
netlist run of the same workload. We take the copy with the most toggles
in the window, so the tile's figure bounds every copy of that run. Each top
session also gives the power of every copy, in ``tiles_SS.txt`` and
``tiles_TT.txt`` of ``cpr_top/power/``.

The figures below are 1.x's, from ``make handoff`` at commit ``ca536d2``
on the signed-off layouts of release 1.0, in mW. They are to be replaced by
the 2.0 hand-off's.

============  =========  ========  ========  ==============  ==============
workload      copy read  tile, SS  tile, TT  copies, SS      copies, TT
============  =========  ========  ========  ==============  ==============
acquisition   tile 6     6.03      7.45      5.88 to 6.03    7.27 to 7.45
tracking      tile 4     5.69      7.03      0.27 to 5.69    0.18 to 7.03
idle          tile 0     0.27      0.17      0.27            0.17
============  =========  ========  ========  ==============  ==============

The sixteen copies draw 95.5 mW of the top's 101.5 mW of standard cells in
the acquisition window at SS (94.1%), and 118.0 of 125.4 mW at TT. In the
tracking window tiles 8 to 14 are disabled and draw 0.27 mW each at SS,
half of it leakage, while tile 4 is enabled for 1,596.5 of the window's
1,664 ns and draws 95% of its acquisition power. The tile alone comes within 0.04% of the
same copy in the top in every workload and at both corners. Sign-off
counts 5.80 mW a copy at SS from the tile's own run, 3.8% below the
busiest copy here.


Clocks
------

``clk`` (1.25 GHz, 0.8 ns; 1.0 GHz in 1.x) and ``pclk`` (200 MHz) are
asynchronous to each other and enter at the south edge. The port budgets
count from the mean clock arrival at the block's own registers, so the equalizer's output registers
and the demapper's input registers must be clocked with that insertion
delay at every corner. A register of the DSP clocked at the ``clk`` pin
sees hold trouble on ``in_*`` that no slower clock cures.

The arrivals below are 1.x's and are to be replaced by the 2.0 hand-off's,
which the equalizer and the demapper must then match. The mean arrival is
sign-off's own figure, from a run of its clock checks on the 1.0 layout
(``build/signoff/handoff-top-clocks``, all 16 items passed). The port
registers are the block's flops behind ``in_*`` and ``out_*``
(``apb_*`` for ``pclk``), from the hand-off's flat timing.

======  ===========  ===================  ===================  ===================
corner  mean, clk    clk, ``in_*`` regs   clk, ``out_*`` regs  pclk mean (regs)
======  ===========  ===================  ===================  ===================
SS      386.4 ps      376.5 to 379.3 ps    381.4 to 386.3 ps    105.1 (101.1 to 102.7) ps
TT      284.1 ps      275.5 to 277.6 ps    280.0 to 284.0 ps    74.4 (70.6 to 73.4) ps
FF      227.0 ps      218.3 to 222.0 ps    223.2 to 226.7 ps    57.7 (54.2 to 57.7) ps
======  ===========  ===================  ===================  ===================

In 1.x sign-off found the registers on port paths within 10.2 ps of the
mean. The mode constraints of the 1.x hand-off named the reference
register that the budgets count from (``u_egress.g_stage[6].phase[11]`` for ``clk``,
``u_apb_slave.request_wdata[14]`` for ``pclk``).


Port budgets
------------

Each budget is the time that the DSP's side of a path may take, counted
from the mean clock arrival above, with a BUFx4_ASAP7_75t_R driving each
input and 4 fF on each output.

==================================  ======  ============  ============  =========
ports                               clock   2.0           1.x           min delay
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

The slack that this block kept at the worst port of each group under its
1.x functional constraints (setup at SS, hold at FF), from the port slack
that the 1.x hand-off wrote, is given below for comparison. It was measured
against the 1.x budgets at 1.0 ns and is to be replaced by the 2.0
hand-off's.

==================================  ================  ===============
ports                               1.x setup slack   1.x hold slack
==================================  ================  ===============
``in_*``                            166.2 ps          18.9 ps
``scan_en``, ``scan_in[7:0]``       147.3 ps          54.6 ps
``out_*``                           196.5 ps          75.9 ps
``scan_out[7:0]``                   162.6 ps          51.3 ps
``apb_*``                           2,001.1 ps        13.5 ps
``scan_in[8]``, ``scan_out[8]``     4,323.1 ps        15.6 ps
==================================  ================  ===============

The same ports timed from the clock edge at the pin, as the 1.x Liberty
model gave them, with the same driver and load, are also 1.x figures:

======  ==================  ==================  ================  ================
corner  ``in_*`` setup      ``in_*`` hold       ``out_*`` latest  ``out_*`` earliest
======  ==================  ==================  ================  ================
SS      -11.5 ps            292.9 ps            735.1 ps          533.5 ps
TT      -31.7 ps            220.2 ps            511.9 ps          382.8 ps
FF      -39.1 ps            181.2 ps            398.4 ps          296.6 ps
======  ==================  ==================  ================  ================

A negative setup means that the data may arrive after the clock edge at the
pin. Note that the data must then stay until well after that edge, which
only a launching register with the same insertion delay gives.

The Liberty models keep the 5% derates inside their setup and hold arcs,
while their clock-to-output arcs are nominal, so the DSP's own derates
apply to the outputs as to any cell. The models leave out the exceptions
of the constraints, so ``rst_n`` and ``presetn`` show plain setup and hold
arcs. The DSP must time them as asynchronous inputs instead, bounded to
0.8 ns (1.0 ns in 1.x) with no hold check, as the block's own constraints
do.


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

Every flop is a scan flop. ``scan_en`` is 1 in shift mode and 0 in
functional mode, which also covers capture. Both clocks run at 100 MHz
while shifting (10 ns, the period of the shift constraints), as in 1.x.
The chains below are those of 1.x, traced through the routed 1.0 netlists
by the hand-off (``cpr_top_scan.txt``), and ``make shift-top`` on that
netlist shifted random bits through all nine with no bit wrong. The 2.0
top has other flops (the spine result registers, the symbol buffer's
output register, one egress stage fewer), so its lengths and polarities
are to be replaced by the 2.0 hand-off's.

=====  ==============  ===============  =====  =====  ==========  =============
chain  scan in         scan out         clock  flops  own flops   polarity
=====  ==============  ===============  =====  =====  ==========  =============
0      ``scan_in[0]``  ``scan_out[0]``  clk    4,207  419         inverting
1      ``scan_in[1]``  ``scan_out[1]``  clk    4,203  419         inverting
2      ``scan_in[2]``  ``scan_out[2]``  clk    4,207  419         inverting
3      ``scan_in[3]``  ``scan_out[3]``  clk    4,203  419         inverting
4      ``scan_in[4]``  ``scan_out[4]``  clk    4,206  418         non-inverting
5      ``scan_in[5]``  ``scan_out[5]``  clk    4,202  418         non-inverting
6      ``scan_in[6]``  ``scan_out[6]``  clk    4,206  418         non-inverting
7      ``scan_in[7]``  ``scan_out[7]``  clk    4,202  418         non-inverting
8      ``scan_in[8]``  ``scan_out[8]``  pclk   85     85          inverting
=====  ==============  ===============  =====  =====  ==========  =============

Chain 2k passes through chain 0 of the four tiles of column k, and chain
2k + 1 through their chain 1, from north to south (tile 4k + 3 down to
4k), and each then through the top's own flops. A tile's chain 0 holds
947 flops and its chain 1 holds 946. Every scan flop passes on the
complement of what it stores, so a chain of odd length returns the
complement of what was shifted in.


Registers
---------

The APB register map, with the locked registers and the errors, is in the
*Mwanza-CPR interface*, section Registers. The slave follows APB3 with wait
states (*Mwanza-CPR interface*, section APB), and ``apb_addr[1:0]`` are
ignored.


Hand-off views
--------------

``make handoff`` builds every view from the repository into
``build/handoff/``, reusing the flow's stages whose inputs have not
changed. For 1.x, on four cores, after the closing run had built the
layouts and the power runs, it took about two minutes (the top's views and checks).
An earlier run from an empty build folder, before the power runs covered
SS, took 9.5 minutes on three cores, most of it in the power runs.
``MANIFEST.txt`` lists each file with its size, hash, the make
target and source it came from, and the commit (and whether the work tree
was clean) at which it was written.

=====================================  =================================================
file (under ``cpr_top/``)              content
=====================================  =================================================
``cpr_top.gds``                        routed layout with the tile's GDS merged, SRAMs
                                       as their abstracts
``cpr_top.lef``                        abstract that integration places
``cpr_top_SS.lib`` (TT, FF)            Liberty model, one corner a session, written
                                       from constraints without a driving cell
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

Checks
~~~~~~

Sign-off judges the tile's LEF and Liberty where the top places them, so
no check of ours repeats that. The top's own views are compared with the
layout they came from. The results below are those of the 1.x hand-off, to
be replaced by the 2.0 hand-off's.

==========================  ==========================================  =================
check                       rule                                        result
==========================  ==========================================  =================
LEF against routed DEF      outline and all 185 pins equal to 1 nm,     pass
                            obstructions cover every shape on M1 to M9
Liberty against flat        every port's setup, hold, latest and        pass, worst
timing, each corner         earliest time within 2 ps, at three         1.47 ps (SS,
                            driver and load points                      ``apb_rdata``)
mode constraints            each port's slack at each corner equal to   pass, both modes
                            the project's constraints, to 0.01 ps       and levels
tile power against its      the tile alone within 1% of the same copy   pass, worst
copy in the top             in the top, each workload and corner        -0.04%
manifest                    every file that make expects is present     pass, 62 files,
                            with a record of how it was made            54 named
==========================  ==========================================  =================

The pins and the outline are written from the same database as the DEF on
its 1 nm grid, so any difference is a fault. Flat timing and the model see
the same cells, wires and derates, so only the model's tables can part
them. We allow 2 ps, a fifth of the 10 ps hold uncertainty, which is the
smallest margin that the constraints keep for such differences. The worst
differences were 1.47 ps at SS, 1.46 ps at TT and 1.03 ps at FF, all on a
clock-to-output.

Each check was seen to fail once on a bad input, in copies under
``build/cpr_top/handoff/bad/``:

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
routed top. In 2.0 holdover is part of the sources, and this section
records the 1.1 hand-off only. ``make handoff-eco`` builds its views into
``build/handoff_eco/`` with the same rules and checks, so the folder holds
the same files as 1.0's. The top's views come from the ECO's layout in
``build/cpr_top_eco/``, and its power runs read the ECO netlist with the
patched testbench and cases. The tile is the 1.0 tile, and every file under
``cpr_tile/`` is the same as in 1.0's hand-off. ``MANIFEST.txt`` names the
ECO and the patch (``eco/holdover.patch``) with its hash. ``make handoff``
still builds the 1.0 views into ``build/handoff/``.

We ran both at commit ``03f8d51`` on three cores. The ECO's took 6.7
minutes from an empty folder, most of it in the power runs. 1.0's gave the
hand-off figures of these notes again (checks, reference registers and
power tables). Every check passed on the ECO's views (185 pins, Liberty
within 2 ps, mode constraints, tile power within 0.04%, 62 files with 54
named). The LEF, the pin list and every tile copy's power are unchanged.
These views differ:

==============================  ===================================  ===================================
view                            1.0                                  ECO
==============================  ===================================  ===================================
scan chains 4, 5 and 6          4,206, 4,202 and 4,206 flops, 418    4,207, 4,203 and 4,207 flops, 419
                                own each, non-inverting              own each, inverting
``clk`` reference register      ``u_egress.g_stage[6].phase[11]``    ``u_egress.g_stage[6].data[0]``
``pclk`` reference register     ``u_apb_slave.request_wdata[14]``    ``u_apb_slave.request_toggle``
Liberty against flat, worst     1.47, 1.46, 1.03 ps                  1.49, 1.48, 1.04 ps
at SS, TT, FF
==============================  ===================================  ===================================

The reference registers are again the ones nearest the mean arrival at
every corner, and the arrival at the port registers moved by 0.8 ps at
most. The power of the top's standard cells, in mW:

============  =========  =========  =========  =========
workload      1.0, SS    ECO, SS    1.0, TT    ECO, TT
============  =========  =========  =========  =========
acquisition   101.478    101.478    125.408    125.418
tracking      32.690     32.693     38.673     38.676
idle          5.283      5.284      3.892      3.893
============  =========  =========  =========  =========

The ratios stay at 5.2% (idle) and 32.2% (tracking) at SS, and 3.1% and
30.8% at TT. The figures under Clocks and Port budgets are 1.0's, since no
sign-off run on the ECO's layout was read for these notes.


Limitations
-----------

* Both SRAMs have a typical view only. Timing through them is derated by
  10%, their power is taken as their typical Liberty power plus 3.75 mW
  each (3 mW in 1.x), and the figures that rest on them (timing at SS and FF, power and IR
  drop) are estimates.
* The drop figures assume the bump array under Feed points. Current
  density is not judged: the kit gives no limits.
* The Liberty models leave out the reset bounds, as described under Port
  budgets.
* The power reports are at SS and TT; the fast corner is not reported.
* The SPEF of each corner is the same extraction, since the kit has one set
  of extraction rules.
* The clock figures assume the block unrotated (N); a mirrored copy moves
  ``clk`` to another corner.
* The measured figures of these notes are 1.x's until the 2.0 hand-off
  replaces them.
