Power levers of release 2.3
===========================

We tried each candidate lever of the 2.3 plan (*Mwanza-CPR specification*,
section Release 2.3 power recovery) on the tile alone, before the release's
own layout. Every trial ran the tile flow from RTL (about three minutes on
two cores), wrote its views, and then ran the project's power workloads
with the routed 2.2 top around the trial tile, so the figure is the tile
session of copy ``g_tile[6]`` in acquisition at SS without delays, as for
2.2. The trials ran from working copies of main at ``eb5dfd0`` (recovery)
and ``c2fc7a6`` (synthesis weight and tree), each with the one change named
in its row; only the chosen set was committed.

Trials
------

=========================================================  =========  =========  ==========
trial                                                      tile mW    clock mW   setup ps
=========================================================  =========  =========  ==========
2.2 tile as released (``e866a6f``)                          8.368      1.269      +6.0
A: recovery after the tree, on placement estimates          9.082      1.265
B: recovery after the routes' repair, margin 10 ps          8.099      1.270      +8.4
B with drive before threshold                               8.151      1.270      +8.3
B, tree clusters of 48                                      8.134      1.217      -1.4
B, tree clusters of 64                                      8.001      1.136      +1.8
B, synthesis weight 0.3 with the ports' activity            8.063      1.243      +5.3
B, synthesis weight 0.6 with the ports' activity            7.908      1.300      +9.4
B, synthesis weight 1 with random inputs                    7.907      1.312      -2.0
V2: weight 0.6 on 211 rows, B                               7.831                 +3.6
V1: weight 0.6 on 211 rows, tree 64, recovery at 20 ps      7.739      1.049      +3.1
=========================================================  =========  =========  ==========

The setup column is the flow's final setup at SS (``final func at SS``),
whose 2.2 value of +6.0 ps came out +8.0 ps at sign-off. V2's figure is the
timed run's own run without delays, which equals the project's within
0.04%.

Trial A shows why the recovery moved into the global-route stage: on
placement estimates it left paths 15 ps above their margin, which the
routes then read as misses, and the routes' repair took 3,200 of the
recovered cells back to SLVT (4,926 SLVT cells against 2,702 in 2.2).

The synthesis weight was tried before the outline was fixed, so its rows
had a derived outline (211 rows at weight 0.3, 213 at weight 0.6). On the
2.x outline of 211 rows (V2) the same netlist sits at 58.6% and its setup
fell from +9.4 to +3.6 ps. A weight of 1 with the ports' activity gives
1,937.2 um2 at synthesis (59.7%), outside the drop-in window, and was not
laid out.

Synthesized area and threshold flavours:

==========================================  ==========  =======  =======
netlist                                     area um2    cells    SLVT
==========================================  ==========  =======  =======
2.2                                         1,871.3     13,648   23.4%
weight 0.3, ports' activity                 1,878.6     13,505   10.2%
weight 0.6, ports' activity                 1,902.5     13,780   4.2%
weight 1, random inputs                     1,890.2     13,628   6.6%
weight 1, ports' activity                   1,937.2     14,357   3.2%
weight 2, ports' activity                   1,972.1     14,765   3.1%
==========================================  ==========  =======  =======

Timed runs
----------

``make timed-power-tile`` on V1 and V2, with the SDF at SS of each trial
tile (record *Timed power of the 2.2 tile* for the method):

==============  ===========  ===========  ==========  =====================
tile            no delays    timed        glitches    checks after reset
==============  ===========  ===========  ==========  =====================
2.2             8.365        9.628        +1.263      0
V2              7.831        9.035        +1.204      0
V1              7.737        8.982        +1.245      0
2.3 release     7.945        9.216        +1.271      0
==============  ===========  ===========  ==========  =====================

V1 was the set first chosen (weight 0.6). The release's tile (weight 0.5,
the recovery with whole control cones, its tile byte for byte that of both
2.3 closing runs, run from main's build at ``cea471a``) saves 0.412 mW with
glitches counted against 0.420 mW without, so the synthesis weight moved no
power into glitches.

Attempts on the sign-off figure
-------------------------------

The specification keeps a missed power goal on the pending list after three
different and well-founded attempts, each with its breakdown. The attempts
below were each laid out from RTL on main's flow at ``b79a526`` (the
release's tile flow, about three minutes on four threads), each with one
more lever than the one before, and judged two ways:

- sign-off's own power (``signoff run signoff/cpr_tile.toml --only power``
  with an ``--out`` of its own), whose ``power_mw`` is the goal's figure, with
  the classes that sign-off reports;
- ``make power-breakdown BREAKDOWN_LEVELS=tile`` with the routed 2.3 top of
  the second closing run around the attempt's tile (``POWER_TOP_NETLIST`` and
  ``POWER_TOP_SPEF``), by class and by unit, copy ``g_tile[6]`` in
  acquisition at SS, beside the release's own breakdown.

The attempts:

- 1, recovery: the 2.2 netlist (synthesis without a weight,
  ``TILE_POWER_WEIGHT=0``, 13,648 cells, 1,871.3 um2), the 2.2 tree, and the
  recovery after the routes' repair at a margin of 20 ps;
- 2, synthesis weight: 1 with the tile synthesized at a power weight of 0.5
  on its ports' activity (13,757 cells, 1,894.1 um2);
- 3, tree clusters: 2 with clusters of up to 64 registers, which is the
  release's tile;
- 4, squares from the magnitude: 3 with each error squared from its one's
  complement magnitude, ``m * m`` plus ``2m + 1`` for a negative error, so
  that small errors of either sign leave the product's upper rows at zero
  (exact on all 512 values of a 9-bit error, checked by a script that
  enumerated them). Its registers are the release's.

Sign-off's figures, mW (the 2.2 row is the rebuild of ``e866a6f``):

===================  ========  =========  =========  =======  =====  ==========  =============
tile                 power_mw  internal   switching  leakage  clock  sequential  combinational
===================  ========  =========  =========  =======  =====  ==========  =============
2.2                  8.050     4.893      2.950      0.207    1.240  3.165       3.645
1, recovery          7.834     4.735      2.938      0.161    1.241  3.169       3.424
2, weight            7.650     4.626      2.872      0.152    1.261  3.132       3.257
3, clusters (2.3)    7.640     4.583      2.897      0.159    1.226  3.127       3.287
4, squares           7.736     4.600      2.971      0.165    1.051  3.111       3.574
goal                 7.25
===================  ========  =========  =========  =======  =====  ==========  =============

The breakdown, pJ a symbol (power-breakdown's ``total`` is the project's
workload, which reads higher than sign-off's own bench):

=========================  ======  ============  =========  ============  ==========
class                      2.2     1, recovery   2, weight  3, clusters   4, squares
=========================  ======  ============  =========  ============  ==========
tree buffers               0.357   0.357         0.372      0.299         0.206
clock gates                0.073   0.073         0.069      0.107         0.090
flop clock pins            1.470   1.472         1.473      1.474         1.480
flop internal              0.683   0.688         0.681      0.679         0.685
combinational internal     1.473   1.330         1.229      1.241         1.347
net switching              2.475   2.465         2.411      2.433         2.484
leakage                    0.163   0.127         0.120      0.126         0.130
total                      6.694   6.511         6.356      6.358         6.421
=========================  ======  ============  =========  ============  ==========

=========================  ======  ============  =========  ============  ==========
unit                       2.2     1, recovery   2, weight  3, clusters   4, squares
=========================  ======  ============  =========  ============  ==========
phase rotator              0.645   0.618         0.590      0.600         0.574
Jones rotation, lane 0     0.553   0.533         0.512      0.521         0.547
Jones rotation, lane 1     0.822   0.796         0.765      0.790         0.792
Jones rotation, lane 2     0.944   0.914         0.877      0.880         0.882
Jones rotation, lane 3     0.836   0.798         0.769      0.797         0.790
slicer                     0.450   0.440         0.415      0.450         0.449
distance and block sums    1.175   1.146         1.121      1.133         1.330
window                     0.065   0.063         0.065      0.066         0.071
control                    0.267   0.266         0.266      0.288         0.292
tree                       0.869   0.870         0.902      0.755         0.620
spares                     0.068   0.068         0.074      0.077         0.074
=========================  ======  ============  =========  ============  ==========

What they show:

- The recovery takes the combinational cells' internal power and the
  leakage (-0.143 and -0.036 pJ), and leaves the registers, their clock pins
  and the nets' switching as they were.
- The synthesis weight takes another 0.10 pJ of combinational internal
  power and 0.05 pJ of switching, spread over the rotators and the slicer;
  it costs 22.8 um2, which leaves about 2 um2 of the drop-in window.
- Larger tree clusters move power between the tree, the clock gates and
  the control unit (tree -0.147 pJ, clock gates and control +0.060) and
  change the sign-off figure by 0.010 mW. On the 2.2 netlist the same
  lever had given 1.2% in the trials above; on the weighted netlist it
  gives nothing that counts.
- Squares from the magnitude raise the squares' unit by 0.197 pJ: the
  magnitude's inverting row and the added row switch with the error's
  sign, and by the unit's figure they cost more than the quiet upper rows
  save (its cells were not traced one by one). It also
  took 52.7 um2 more at synthesis (1,946.8 um2, out of the drop-in window)
  and missed setup by 23.1 ps at the flow's end. It was not taken.
- What stays is the part that no lever here moves: the flop clock pins and
  flop internal power (2.15 pJ, a third of the tile, with the registers the
  specification keeps) and the nets' switching (2.43 pJ), which follows the
  data path's toggles at the same registers.

Attempt 1 was laid out twice, and its sign-off figure came out the same
both times (7.834 mW).

Not tried
---------

- The top's synthesis with a weight: at 0.6 it gave 13,666 cells against
  12,673, with SLVT at 0.8%. It was not laid out.
- Tree settings of the top, and recovery margins other than those above.
- Tracking and idle in the timed run.
