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

Not tried
---------

- The top's synthesis with a weight: at 0.6 it gave 13,666 cells against
  12,673, with SLVT at 0.8%. It was not laid out.
- Tree settings of the top, and recovery margins other than those above.
- Tracking and idle in the timed run.
