Mwanza-CPR power and netlist activity notes
===========================================

We measure power on the routed netlists, not on the RTL, so that the clock
tree, the port buffers, the repair buffers and the scan flops all carry the
activity of the real workloads. The same netlist runs give the toggle check on
disabled tiles and the decision latency of the layout. The limits are those of
the *Mwanza-CPR specification*, sections Budgets (Power) and Pipeline and
latency.

Release 2.3 is a new base of both levels that spends less energy a symbol
than 2.2 at the same grade (*Mwanza-CPR specification*, section Release 2.3
power recovery). Release 2.4 restores the timing margins that 2.3 gave away
and may draw at most 0.5% more than 2.3 at sign-off and in acquisition
(*Mwanza-CPR specification*, section Release 2.4 margins and budgets). The
workloads, their windows, the bench, the corner and the SRAM figure are
those of 2.x, so the figures compare directly. The 2.4 netlists that we
simulate hold 25 islands of spare cells in the tile (375 cells) and 88 in
the top (1,320 cells, 93 and 1,395 in 2.3), whose flops and clock gates
hang on the clock tree ungated, so the spares add clock pin power and
leakage to every workload.

The 2.4 figures are those of the 2.4 closing run at ``516694a``, ``make
signoff SIGNOFF_FLAGS=--record`` from an empty build folder, whose project
checks ran at ``db4f8b6`` on the same layouts (see Results, Release 2.4).
The 2.3 figures are those of the third 2.3 closing run at ``9eb0011`` (see
Results, Release 2.3). All three 2.3 closing runs made the same tile. The first, at
``9bb6da3``, made a top whose pins failed the drop-in check against 2.2,
and the second, at ``f78eba2``, a top with 2.2's pins whose power recovery
also took the port paths, which failed the hand-off's model check. The
third run's top keeps its port paths as the repair left them. The sections after it keep the figures of the 2.1 closing run
(commit ``cdeb9ac``) and of the 2.2 closing run (commit ``48b59cc``), for
comparison and for the checks' history.


Method
------

Netlist simulation
~~~~~~~~~~~~~~~~~~

The routed top netlist is simulated with the routed tile netlist under each of
its sixteen tile instances, with no delays. The model is built by the
simulator's Verilator front end, which takes Verilator's options, and make
passes its command to the scripts in ``VERILATE``.

* Combinational cells come from the ASAP7 platform's Verilog models, copied
  for the LVT and SLVT names. ``scripts/gate_models.py`` writes them into the
  build folder.
* The kit's models of the scan flops and clock gates rest on UDP tables,
  which Verilator does not accept. We model ``SDFH*`` as a rising-edge flop
  with its scan mux and ``ICG*`` as a latch that is open while the clock is
  low, followed by an AND.
* Fill, decap and tap cells are empty modules.
* Both SRAMs use our replace-on-write models in ``sim/``.
* Every flop starts from a random value (``+verilator+rand+reset+2``), so
  the resets must clear the design before the bench checks any output.

The self-checking bench ``tb/cpr_top_tb.sv`` is instantiated unchanged inside
``scripts/netlist_activity_tb.sv``, which adds the activity dump. Each of the
three runs must end with ``BENCH PASS`` on the netlist before its activity is
used.

Activity window
~~~~~~~~~~~~~~~

Each run prints the start and end of its power window (``FIGURE
power_from_ns`` and ``FIGURE power_to_ns``). The simulator writes SAIF only
when a run ends, so ``scripts/workload_activity.sh`` runs the workload three
times: once to the end to check it, once stopped at the window start and
once stopped at the window end. ``scripts/saif_window.py`` subtracts the two
stopped runs net by net, which gives the toggle counts and high times of the
window alone.

The simulator records nets, while the power analysis reads pin activity and
ignores net names inside the hierarchy. ``scripts/saif_pins.py`` therefore
writes every pin of every cell and macro with the activity of its net, taken
from the netlists' connections, one scope for each tile copy.

Power analysis
~~~~~~~~~~~~~~

``scripts/workload_power.tcl`` reads the kit's Liberty of one corner, the
SRAM views, both routed netlists, the functional SDC, the top's SPEF and the
tile's SPEF of that corner on each of the sixteen copies, then one
workload's pin activity, and reports power. Each workload and corner has a
session of its own, SS (0.63 V, 100 C, the specification's corner) and TT;
the activity is the same simulation for both. Standard-cell power is the
total less the SRAM macros, which the specification takes as 3 mW each. The
tile cells are part of the standard-cell figure, because the tiles are read
as netlists and not as their timing views.

``scripts/power_ratios.py`` fails when a workload gives activity to fewer
than 95% of the pins, and at SS when a ratio to acquisition is over its
limit. At TT it prints the ratios without judging them.

Tile alone and tile copies
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each top session also reports the power of the sixteen tile copies. The
report can list every leaf cell of a copy, so ``scripts/tile_power.py``
sums it by copy and fails on any line that it cannot read or when a copy
is missing.

The tile alone has a session of its own for each workload and corner
(``scripts/tile_power.tcl``), with the routed tile netlist, its SPEF of
that corner and the tile's functional SDC. Its activity is that of one
copy in the same workload run, which ``scripts/saif_tile.py`` writes with
the tile as the scope. By default that is the copy with the most toggles
in the window, and ``POWER_TILE_COPY`` can name another. The tile alone
must come within 1% (``POWER_TILE_TOLERANCE``) of the same copy in the
top, since only its ports' drivers and loads differ, and it must read
activity on 95% of its pins as the top must. The figures are in the
*Mwanza-CPR integration notes*, section Supply.


Results
-------

Top with the two mends
~~~~~~~~~~~~~~~~~~~~~~

The top's RTL was mended after 2.4 (an ``EST`` write sets the tracking
centre, the APB response takes no core reset) and laid out again; the tile
is 2.4's, byte for byte. The figures are those of its closing run at
``44f352b`` (record *Top: the APB response registers' clock gate behind
its wrapper*), and equal those of the first closing run's project checks
at ``09bd00f`` (record *Top mends: tracking centre on an EST write, APB
response through a core reset*). Every run passed the bench on the netlist,
and every pin read its activity. The tracking case now writes ``EST`` under
the new rule, so its blocks and tiles differ from 2.4's. At SS, in mW:

===========  ===========  =======  ========  =========  =======  ======  =============
workload     window (ns)  cells    internal  switching  leakage  clock   ratio (limit)
===========  ===========  =======  ========  =========  =======  ======  =============
acquisition  2132-4180    135.059  80.207    51.857     2.996    22.619
tracking     732-2063.2   46.482   26.422    16.541     3.519    9.668   34.4% (40%)
idle         1092-3492    11.017   4.551     2.410      4.056    4.117   8.2% (15%)
===========  ===========  =======  ========  =========  =======  ======  =============

The SRAMs add 10.59, 10.58 and 10.47 mW. At TT the cells take 165.73,
54.31 and 9.34 mW (32.8% and 5.6%, not judged). The tile alone reads
7.968, 7.807 and 0.543 mW at SS for the copies the top's runs name, within
0.04% of the same copies in the top. Sign-off's own power check gives
152.95 mW for the top (2.4: 153.07 mW) and 7.662 mW for the tile. The
toggle check is under Toggle check below.

Release 2.4
~~~~~~~~~~~

The project checks of the 2.4 closing run at ``db4f8b6`` ran the three
workloads at SS and TT on the routed 2.4 top and tile, with results in
``build/power/``. Every run passed the bench on the netlist from a random
start, and every pin read its activity (1,063,702 pins in each workload,
none unannotated). At SS, in mW, with the third 2.3 closing run beside it:

============  ===================  ===============  ===============  =============
workload      cells 2.4, 2.3       leakage          clock            ratio
                                   2.4, 2.3         2.4, 2.3         2.4, 2.3
============  ===================  ===============  ===============  =============
acquisition   135.179, 134.771     2.981, 2.805     22.705, 22.721
tracking      46.673, 46.344       3.491, 3.295     9.773, 9.770     34.5%, 34.4%
idle          10.804, 10.611       4.038, 3.805     3.969, 3.992     8.0%, 7.9%
============  ===================  ===============  ===============  =============

Acquisition rises by 0.30%, inside the 0.5% that the specification allows
(135.44 mW), to 108.1 pJ a symbol. The goal of 127.2 mW (101.8 pJ) stays
missed, by 6.3%. Both ratios stay under their limits at SS. Of the
0.408 mW added in acquisition, 0.176 mW is leakage and 0.273 mW internal
power, while switching fell by 0.042 mW. The routed tile holds 1,813 SLVT
cells against 1,742 in 2.3, and the top's own cells 2,994 against 2,645.
At TT the cells draw 165.899, 54.571 and 9.097 mW (2.3: 165.641,
54.412 and 9.116), with ratios of 32.9% and 5.5%.

The tile alone, read with the activity of the busiest copy of each run, in
mW:

============  =========  =============  =============  =================
workload      copy read  tile SS, 2.4   tile SS, 2.3   tile TT, 2.4
============  =========  =============  =============  =================
acquisition   tile 6     7.968          7.947          9.790
tracking      tile 4     7.534          7.513          9.249
idle          tile 0     0.543          0.531          0.430
============  =========  =============  =============  =================

The tile alone comes within 0.03% of the same copy in the top in every
workload and at both corners. The sixteen copies draw 126.312 of the top's
135.179 mW at SS in acquisition (93.4%), from 7.781 to 7.971 mW a copy. In
idle a copy draws 0.543 mW, of which 0.227 mW is leakage (2.3: 0.531 and
0.215 mW).

The breakdown of the 2.4 closing run (``make power-breakdown``) gives the
tile's and the top's energy a symbol in acquisition at SS by class, in pJ,
against that of the third 2.3 closing run:

==========================  =========  =========  =========  =========
class                       tile 2.4   tile 2.3   top 2.4    top 2.3
==========================  =========  =========  =========  =========
tree buffers                0.299      0.299      5.559      5.513
clock gates                 0.107      0.107      1.816      1.827
flop clock pins             1.474      1.474      25.026     25.023
flop internal               0.679      0.679      11.399     11.387
combinational internal      1.251      1.241      20.338     20.170
net switching               2.432      2.433      41.622     41.656
leakage                     0.133      0.126      2.385      2.244
total                       6.375      6.358      108.145    107.820
==========================  =========  =========  =========  =========

The tile's clock classes and flops are 2.3's, since its tree and registers
are 2.3's. Its 0.017 pJ more is combinational internal power (0.010 pJ)
and leakage (0.007 pJ), both in the cells that the 2.4 global-route stage
changed. The top spends 0.325 pJ more, 0.272 pJ of it in the tile copies
(101.050 against 100.778 pJ), and its own cells give the other 0.053 pJ.

The toggle check passes with every count of 2.3, and the seven tiles that
are disabled for the whole tracking window toggle none of their 240
operand bits. The decision latency on the routed netlist is 22 cycles,
limit 26 (``build/power/latency/run.log``).

Sign-off's own power check, on the acquisition workload over the bench's
window at SS, gave in mW:

==========================  ========  ========  ===========  ===========
figure                      2.4       2.3       2.4 limit    goal
==========================  ========  ========  ===========  ===========
tile, ``power_mw``          7.662     7.640     7.678        7.25
  internal                  4.597     4.583
  switching                 2.897     2.897
  leakage                   0.168     0.159
  clock network             1.225     1.226
  sequential cells          3.126     3.127
  combinational cells       3.311     3.287
top, ``power_mw``           153.07    152.65    153.41       145.7
  sixteen tiles             122.59    122.24                 116.0
  the top's own cells       8.66      8.59                   7.8
  SRAMs                     21.82     21.82                  21.85
==========================  ========  ========  ===========  ===========

The tile draws 0.28% more than 2.3 and the top 0.27% more, both inside
the limit of the *Mwanza-CPR specification*, section Release 2.4 margins
and budgets. The tile's 0.022 mW is its combinational cells (0.024 mW),
of which leakage is 0.009 mW. The tile's energy a symbol is 6.13 pJ (2.3:
6.11 pJ). The top's parts are read from its ``macro_power_mw`` figure,
sixteen copies of the tile's run and the SRAMs, and the top's own cells are
the rest. At TT the sign-off power check gave 9.408 mW for the tile and
182.77 mW for the top, figures that are not judged.

Both power goals stay missed. The tile is 5.7% over its goal of 7.25 mW,
so the tile level ends OPEN with its goal on the pending list. The top
misses 145.7 mW by 7.37 mW, of which the sixteen tiles give 6.59 mW
(16 x 0.412 mW). With the tile at its goal the top would still come to
about 146.5 mW, so the top level ends OPEN on its goal and on the tile's
open level, both on the pending list.

The timed run of the tile (``make timed-power-tile``) was not made on the
2.4 tile, so its glitch share is not measured in 2.4.

Release 2.3
~~~~~~~~~~~

The project checks of the third 2.3 closing run ran the three workloads at SS
and TT on the routed 2.3 top (``build/cpr_top/final/cpr_top.v``) and tile,
with results in ``build/power/``. Every run passed the bench on the
netlist from a random start, and every pin read its activity (1,066,865
pins in each workload, none unannotated). The windows are those of 2.x. At
SS, in mW, with the 2.2 closing run's patched top beside it:

============  ===================  ===============  ===============  =============
workload      cells 2.3, 2.2       leakage          clock            ratio
                                   2.3, 2.2         2.3, 2.2         2.3, 2.2
============  ===================  ===============  ===============  =============
acquisition   134.771, 141.359     2.805, 3.668     22.721, 22.768
tracking      46.344, 48.732       3.295, 4.483     9.770, 9.762     34.4%, 34.5%
idle          10.611, 12.072       3.805, 5.220     3.992, 4.191     7.9%, 8.5%
============  ===================  ===============  ===============  =============

Acquisition falls by 4.7%, to 107.8 pJ a symbol, against the
specification's 127.2 mW (101.8 pJ), so that goal is missed by 6.0%.
Tracking and idle fall with it, and both ratios stay under their limits
at SS. Most of the saving is internal power (79.900 against 84.960 mW) and
leakage (-0.863 mW), while switching fell by 0.664 mW and the clock group
by 0.047 mW. At TT the cells draw 165.641, 54.412 and 9.116 mW (2.2:
170.348, 55.436 and 9.414), with ratios of 32.8% and 5.5%. Against the
second 2.3 closing run, whose tile is the same, keeping the port paths
out of the recovery adds 0.010 mW in acquisition, 0.015 mW in tracking
and 0.004 mW in idle at SS.

The tile alone, read with the activity of the busiest copy of each run, in
mW:

============  =========  =============  =============  =================
workload      copy read  tile SS, 2.3   tile SS, 2.2   tile TT, 2.3
============  =========  =============  =============  =================
acquisition   tile 6     7.947          8.368          9.775
tracking      tile 4     7.513          7.898          9.234
idle          tile 0     0.531          0.612          0.429
============  =========  =============  =============  =================

The tile alone comes within 0.03% of the same copy in the top in every
workload and at both corners. The sixteen copies draw 125.973 of the top's
134.771 mW at SS in acquisition (93.5%), from 7.759 to 7.950 mW a copy. In
idle a copy draws 0.531 mW against 0.612 mW, of which 0.215 mW is leakage
(2.2: 0.295 mW).

The breakdown of the third 2.3 closing run (``make power-breakdown``, the same
method as the record *Power breakdown of the 2.2 tile and top in
acquisition*) gives the tile's and the top's energy a symbol in
acquisition at SS by class, in pJ, with 2.2's beside it:

==========================  =========  =========  =========  =========
class                       tile 2.3   tile 2.2   top 2.3    top 2.2
==========================  =========  =========  =========  =========
tree buffers                0.299      0.357      5.513      6.458
clock gates                 0.107      0.073      1.827      1.267
flop clock pins             1.474      1.470      25.023     24.958
flop internal               0.679      0.683      11.387     11.444
combinational internal      1.241      1.473      20.170     23.841
net switching               2.433      2.475      41.656     42.187
leakage                     0.126      0.163      2.244      2.935
total                       6.358      6.694      107.820    113.090
==========================  =========  =========  =========  =========

The top's figure holds its sixteen tiles. The combinational internal power
gives 0.232 pJ of the tile's 0.336 pJ saved, and the tree buffers,
fewer with clusters of 64, 0.059 pJ, while the clock gates take 0.034 pJ
more. Net switching, the largest class, moved by 0.042 pJ, and the flop
clock pins by 0.004 pJ, since the registers stay. The top saves 5.270 pJ,
5.202 pJ of it in the tile copies, and the top's own cells give the rest.
The tile's breakdown is that of the first 2.3 closing run, the same tile,
and the top's moved by 0.012 pJ against the second run's.

The toggle check passes with every count of 2.2, and the seven tiles that
are disabled for the whole tracking window toggle none of their 240
operand bits. The decision latency on the routed netlist is 22 cycles,
limit 26 (``build/power/latency/run.log``).

Sign-off's own power check reads the acquisition workload over the bench's
window (2132 to 4180 ns) at SS, with no delays. In the third 2.3 closing
run it gave, in mW:

==========================  ========  ========  ===========
figure                      2.3       2.2       goal
==========================  ========  ========  ===========
tile, ``power_mw``          7.640     8.050     7.25
  internal                  4.583     4.893
  switching                 2.897     2.950
  leakage                   0.159     0.207
  clock network             1.226     1.240
  sequential cells          3.127     3.165
  combinational cells       3.287     3.645
top, ``power_mw``           152.65    159.31    145.7
  sixteen tiles             122.24    128.81    116.0
  the top's own cells       8.59      8.68      7.8
  SRAMs                     21.82     21.82     21.85
==========================  ========  ========  ===========

The tile draws 5.1% less than 2.2 and 5.4% more than its goal, so the tile
level ends OPEN with its goal on the pending list. The combinational cells
give 0.358 mW of the 0.410 mW saved. Leakage, which runs through both
classes, fell by 0.048 mW, with 1,742 SLVT cells in the routed tile
against 2,702. The clock network and the
sequential cells moved by less than 0.04 mW each. The energy a symbol is 6.11 pJ against 6.44 pJ in 2.2
and 5.80 pJ in 1.0.

Sign-off counts the top as sixteen tiles at the tile's own run, each SRAM
at its typical Liberty power plus 3.75 mW, and the top's own cells. The
top's goal therefore follows from the tile's, and its miss of 6.95 mW is
mostly the tiles' (16 x 0.390 mW = 6.24 mW). The top's own cells fell by
0.09 mW (1.0%), against the 10% that the specification planned. The top
level ends OPEN on its goal and on the tile's open level, both on the
pending list. The 2.2 column is the patched 2.2 top of the 2.2 closing
run, the goal column the specification's parts.

The tile's synthesis reads the switching of its ports from the same
bench's acquisition run on the RTL (copy ``g_tile[6]``), so the power
figures and the synthesis see the same workload. A change of the bench's
cases or windows therefore moves both.

Neither sign-off nor the power workloads count glitches. The timed run of
the release's tile (``make timed-power-tile``, SDF at SS) is recorded in
the *Mwanza-CPR specification*, section Release 2.3 power recovery,
Glitches.

Power
~~~~~

The figures below come from ``make power-workloads`` in the project checks
of the 2.1 closing run, on the routed top (``build/cpr_top/final/cpr_top.v``)
and the routed tile with its SPEF of each corner. They are in
``build/power/SS/power.txt`` and ``build/power/TT/power.txt``, with the
group reports beside them. Every run passed the bench on the netlist from a
random start, and every pin read its activity from the simulation
(1,049,757 pins in each workload, none unannotated).

============  ==================  =========  =========  =======  ======  ======  ======  =====
workload      window (ns)         cells, SS  cells, TT  leakage  clock   ratio   ratio   limit
                                  (mW)       (mW)       SS       SS      SS      TT
============  ==================  =========  =========  =======  ======  ======  ======  =====
acquisition   2132 to 4180        141.36     170.35     3.67     22.77
tracking      732 to 2063.2       48.73      55.44      4.48     9.76    34.5%   32.5%   40%
idle          1092 to 3492        12.07      9.42       5.22     4.19    8.5%    5.5%    15%
============  ==================  =========  =========  =======  ======  ======  ======  =====

The clock column is the clock group (tree buffers and clock gates) and is
part of the cell figure. The SRAMs' own Liberty gives 10.47 to 10.59 mW for
the three together, which is left out as the specification asks. Both
ratios are within their limits at SS, where they are judged. Dynamic power
falls at SS with the lower supply (acquisition 137.7 mW of internal and
switching power against 169.8 at TT), while leakage is about seven times
that of TT, so the idle ratio rises from 5.5% to 8.5%.

Against 2.0, at SS and in the same windows, in mW:

============  =======  =======  =============  =============  =============
workload      cells    cells    leakage        clock          ratio
              2.0      2.1      2.0, 2.1       2.0, 2.1       2.0, 2.1
============  =======  =======  =============  =============  =============
acquisition   140.75   141.36   3.57, 3.67     22.05, 22.77
tracking      46.37    48.73    4.55, 4.48     8.23, 9.76     32.9%, 34.5%
idle          9.13     12.07    5.39, 5.22     2.36, 4.19     6.5%, 8.5%
============  =======  =======  =============  =============  =============

2.1 draws 0.6 to 2.9 mW more in every workload. At idle, where the
design's clock gates are shut, most of the rise is the clock group (1.83
of 2.94 mW). The spare flops and clock gates hang on the tree behind no
gate, so their branches run at idle as in every other workload. Of the
2.94 mW, 2.22 mW is in the sixteen tile copies (0.611 to 0.613 mW each,
against 0.472 to 0.474 mW in 2.0). The idle ratio of 8.5% stays under the
10% that the *Mwanza-CPR specification* expected with the spares
(section Spare cells for metal-only changes, Budgets) and under the 15%
limit.

Sign-off's own power check reads the acquisition workload over the same
window. In the 2.1 closing run it gave 8.050 mW for the tile alone (8.063 mW in
2.0) and 159.3 mW for the top with its sixteen tiles and the SRAMs at SS
(158.8 mW in 2.0).

Toggle check
~~~~~~~~~~~~

The check judges every tile over every stretch in which its ``tile_en`` pin
is low in the tracking window (1,331.2 ns), in the same routed-netlist run
that gives the tracking activity. A probe bound into each tile copy writes
``tile_en``, ``lane_en``, reset, scan enable and the outputs of the 240
registers that feed the multipliers at every change
(``build/power/tracking.operands``): the input symbol register (32), the
phase coefficients (16), the Jones coefficients of the four lanes (64) and
the four lanes' copies of the rotated symbol (128). The probe is not traced,
so the activity files are the same with it.

Each toggle is judged against the port value that gates its edge. Edge n is
the n-th rising edge and cycle n the cycle after it:

=========================  ==================================================
registers                  gate closed at edge n when
=========================  ==================================================
symbol, phase, Jones       ``tile_en`` was low in cycle n - 2
lane copies                ``tile_en`` was low in cycle n - 4, or the lane's
                           ``lane_en`` in cycle n - 2
=========================  ==================================================

A stretch of cycles a to b with ``tile_en`` low therefore closes edges a + 2
to b + 2 (a + 4 to b + 4 for the copies), and a register may load on the
last edge its enable opens. The check passes only if some edge was judged
and no operand bit toggles on a judged edge. It fails when reset or scan
shift is active in the window, when the dump is cut short, names another
netlist or misses a tile, and when its toggle counts or ``tile_en`` high
times differ from ``build/power/tracking.saif``. The counts are in
``build/power/toggles.txt``. The extra gating of the coefficient registers
by the tile's busy pipeline is not judged on its own, and glitches are not
seen (the runs have no delays).

In the closing run of the top with the two mends (``make toggle-check`` at
``44f352b``, *Top: the APB response registers' clock gate behind its
wrapper*; the same at ``09bd00f``, *Top mends: tracking centre on an EST
write, APB response through a core reset*) the check passes: 80 stretches and 19,988 disabled edges in
all 16 tiles, and no operand toggle. The symbol registers and the lane
copies load on the last open edge before each of the 64 stretches that
start inside the window and on the first open edge after each of the 68
that end inside it, so the rule is exact to the cycle. Every lane is
enabled wherever its tile is.

====  =============  =========  ============  ======  =====  =====  ======  =======
tile  disabled (ns)  stretches  judged edges  symbol  phase  jones  copies  verdict
====  =============  =========  ============  ======  =====  =====  ======  =======
0     1,331.2        1          1,664         0       0      0      0       quiet
1     819.2          11         1,024         0       0      0      0       quiet
2     768.0          12         960           0       0      0      0       quiet
3     665.6          12         832           0       0      0      0       quiet
4     2.8            1          5             0       0      0      0       quiet
5     514.8          11         645           0       0      0      0       quiet
6     566.0          12         709           0       0      0      0       quiet
7     668.4          12         837           0       0      0      0       quiet
8     1,331.2        1          1,664         0       0      0      0       quiet
9     1,331.2        1          1,664         0       0      0      0       quiet
10    1,331.2        1          1,664         0       0      0      0       quiet
11    1,331.2        1          1,664         0       0      0      0       quiet
12    1,331.2        1          1,664         0       0      0      0       quiet
13    1,331.2        1          1,664         0       0      0      0       quiet
14    1,331.2        1          1,664         0       0      0      0       quiet
15    1,331.2        1          1,664         0       0      0      0       quiet
====  =============  =========  ============  ======  =====  =====  ======  =======

Up to release 2.4 the check judged only the tiles that are disabled for the
whole window, seven of the twelve disabled at any moment. In 1.0 the check
failed until the coefficient registers of a tile loaded only while the tile
is enabled (*Disabled tile coefficients*).

Decision latency
~~~~~~~~~~~~~~~~

``make latency-netlist`` builds ``tb/cpr_latency_tb.sv`` on the routed
netlists with the probe moved onto the netlist's estimate register. The
register is the row of scan flops ``\u_derotator.pending_estimate[N]$_SDFF_PP0_``
in ``cpr_top.v``, read as the complement of each flop's ``QN``.
``scripts/netlist_latency.sh`` finds the twelve flops by name and fails if
any is missing.

=====  ========  =======
block  estimate  latency
=====  ========  =======
0      0xfe0     22
1      0x0e0     22
2      0xf20     22
3      0x020     22
=====  ========  =======

The decision latency on the netlist is 22 cycles, limit 26, as in 2.0. The
log is ``build/power/latency/run.log``. The 2.1 closing run's make call also
ran the RTL latency bench (``scripts/decision_latency.sh``), which gave
22 cycles as well, as 2.0's RTL did.

Release 2.2
~~~~~~~~~~~

The project checks of the 2.2 closing run, ``make signoff`` from an empty
build folder at commit ``48b59cc``, repeat the three workloads at SS and
TT, the tile alone, the toggle check and the netlist latency on the
patched top (``build/cpr_top_2_2/final/cpr_top.v``) with the 2.1 tile.
Their results go to ``build/power_2_2/``. Every run passed the bench on
the netlist from a random start, and every pin read its activity
(1,049,772 pins in each workload, none unannotated). The windows are those
of 2.1. At SS, in mW:

============  ===================  ===============  ===============  =============
workload      cells 2.1, 2.2       leakage          clock            ratio
                                   2.1, 2.2         2.1, 2.2         2.1, 2.2
============  ===================  ===============  ===============  =============
acquisition   141.359, 141.359     3.668, 3.668     22.767, 22.768
tracking      48.733, 48.732       4.483, 4.483     9.761, 9.762     34.5%, 34.5%
idle          12.074, 12.072       5.219, 5.220     4.191, 4.191     8.5%, 8.5%
============  ===================  ===============  ===============  =============

At TT the cells draw 170.348, 55.436 and 9.414 mW (2.1: 170.348, 55.437
and 9.416), and the ratios stay 32.5% and 5.5%. Every figure moves by
0.002 mW or less, about one flop's share as the specification expects
(section Release 2.2 in metal alone, Budgets). The cells that the flag
uses drew leakage in 2.1 already, and the flag flop, an ungated spare in
2.1, now sits behind its own gate, so only the activity on their pins
changes. Both ratios stay under their limits at SS.

Each tile copy and the tile alone give 2.1's figures to 0.001 mW in every
workload and at both corners, and the tile alone still comes within 0.04%
of its copy. Sign-off's power check gave 159.3 mW for the top at SS and
187.3 mW at TT (159.316 and 187.343 mW in 2.1, 159.314 and 187.342 mW in
2.2). Its drop is 2.210% at SS and 2.157% at TT, with the same worst
points as in 2.1.

The toggle check passes with every count of 2.1, and the seven disabled
tiles toggle none of their operand bits. The decision latency on the
patched netlist is 22 cycles, limit 26
(``build/power_2_2/latency/run.log``). The RTL latency bench on the 2.2
sources is not among these figures.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check was run once on a bad input, in scratch folders under
``build/power/``. These runs were made on the release 1.0 build and were
not repeated on the 2.1 layouts, so their figures are 1.0's, but for the
toggle check's, which were made on the 2.4 rebuild's netlists with the
present check.

==============================================  ==============================================================
input                                           result
==============================================  ==============================================================
idle report replaced by tracking's, at SS       ``idle/acquisition: 32.1%, limit 15%, FAIL``, exit 1;
                                                the same at TT is printed as not judged, exit 0
idle activity left as nets, not pins            ``power: FAIL, idle gives activity to 0.1% of the pins only``
operand dump of the 2.4 netlists, tile 1's      ``FAIL, 2 operand toggles on edges where the tile``
symbol[5] flipped on the first closed edge      ``was disabled``, exit 1
the same in tile 9, in the dump and the         the same failure
activity file
the same in tile 9, in the dump alone           ``the dump and the activity file disagree on 1 tiles``
``make toggle-check-cases``: 16 made-up dumps,  each fails with its own message, and the clean one
one fault each, and one clean                   passes (``17 passed, 0 failed``)
latency limit 20                                ``LATENCY FAIL: 21 cycles, limit 20``, exit 1
tile's acquisition report replaced by           ``limit 1%, FAIL in acquisition`` (-5.57%), exit 1
tracking's, at SS
a line of the idle copies report cut short      ``line 2000: not an instance line``, exit 2
tile 9 left out of the idle copies report       ``15 tile copies, not 16``, exit 2
tile's idle session naming ``g_tile[16]``       ``which the top's report lacks``, exit 2
tile's idle activity without its cells          ``gives activity to 0.5% of the pins only``, exit 2
``saif_tile.py --copy g_tile[16].u_tile``       ``no tile instance g_tile[16].u_tile``, exit 1
==============================================  ==============================================================

The second row guards a real hazard. The power analysis keeps an earlier
activity file's values on every pin that a later file does not name, so each
workload runs in a session of its own, and a file whose names do not match
fails on its pin count instead of reporting the previous workload's power.


Make targets
------------

======================  ==========================================================  ==========================
target                  what it does                                                output
======================  ==========================================================  ==========================
``power-workloads``     netlist model, three workloads, power analysis and ratios   ``build/power/SS/power.txt``
                        at SS and TT, each tile copy's power, the tile alone        and ``TT/power.txt``,
                                                                                    ``SS/tiles.txt``,
                                                                                    ``tile/SS/power.txt``
``toggle-check``        operand toggles of disabled tiles in the tracking window    ``build/power/toggles.txt``
``toggle-check-cases``  the toggle check on made-up dumps, one clean and 16 with a  ``build/toggle_cases/``
                        fault each; no layout or simulator needed (CI)
``latency-netlist``     decision latency bench on the netlist, limit 26             ``build/power/latency/run.log``
``power-breakdown``     each level's power at SS in acquisition by class and by     ``build/power/breakdown/``
                        unit (*Power breakdown of the 2.2 tile and top in
                        acquisition*)
``timed-power-tile``    one tile copy timed with its SDF at SS in acquisition,      ``build/timed/``
                        against a run without delays (*Timed power of the 2.2
                        tile in acquisition*)
======================  ==========================================================  ==========================

The netlists and SPEFs can be changed with ``POWER_TILE_NETLIST``,
``POWER_TOP_NETLIST``, ``POWER_TILE_SPEF_SS``, ``POWER_TILE_SPEF_TT`` and
``POWER_TOP_SPEF``. The corners are ``POWER_CORNERS`` (SS and TT), and the
ratios are judged at ``POWER_JUDGED_CORNER`` (SS).


Not covered
-----------

* Glitches. The netlist runs have no delays, so each net toggles at most
  once per edge, and the figures hold no glitch power. ``make
  timed-power-tile`` gives one tile's glitch share in acquisition at SS,
  and no goal counts it.
* The fast corner. Power is reported at SS and TT. The SRAMs have a typical
  view alone, so their share is the same at both.
* The scan shift mode, and the ``qam16`` run, which disables lane 3.
* The bench reads on past its last command in the time step of its
  ``$finish``, where a random start leaves junk. The wrapper clears that
  list before the bench loads it. On the bench's own, a random start from
  the sign-off's gate-level runs can hit the same junk.
* Unknown values. The model is two-state, and the simulator's four-state
  mode was not tried for these runs.
* Runtimes. The closing runs do not time the power runs, and no 2.3 or 2.4
  runtime was measured.
