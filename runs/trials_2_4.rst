Trials of release 2.4
=====================

The fixes of release 2.4 (*Mwanza-CPR specification*, section Release 2.4,
and the plan's section Release 2.4 margins and budgets) were tried on
routed, extracted layouts before the closing run. Each trial ran the flow
in one build folder with four threads on cores 0 to 3, reusing the stages
whose inputs had not changed, and was judged by sign-off's own slack and
power (``signoff run ... --only power,slack`` for the tile, ``--only slack``
or ``--only slack,power`` for the top, each with its own ``--out``) and by
``make flat-timing``. The flow's own figures are the ``final func`` lines of
the stage logs. The trials' working tree was main from ``8432c36`` on, with
the changes below not yet committed; the closing run's figures are the
release's.

Tracing the tile's input paths
------------------------------

``scripts/stage_paths.tcl`` times chosen paths at one stage's wires. On the
2.3 closing run's tile and the 2.2 rebuild's, ``rot_cos[4]`` into
``u_ctrl.lane_cos[4]`` read (setup at SS, hold at FF, hold buffers):

=====================  ======================  ======================
stage                  2.2                     2.3
=====================  ======================  ======================
tree (placement)       +41.4, +13.0, 2         +21.2, +20.7, 5
global routes          +39.3, +13.5, 2         +7.8, +23.2, 5
extracted              +40.2, +14.7, 2         +2.2, +28.2, 5
=====================  ======================  ======================

Both layouts need about 48 ps of data delay at FF from the pin to the flop.
In 2.2 an input buffer drove 8.6 fF of wire to a far flop (20 ps) and two
hold buffers gave the rest. In 2.3 the flop stands by its pin and six
BUFx2 of about 11.5 ps each give it all, and each costs 29 to 36 ps at SS.
The tree stage's repair already set the five buffers on placement
estimates. The routes made them slower, and the recovery did not touch them.

On 201 port endpoints of 2.3's tile, sign-off's hold at FF read from 5.1 ps
less to 3.8 ps more than the routes' estimate of the same ends (mean
+0.5 ps, 5th percentile -2.0 ps).

Tile
----

=====  =======================================================  ==================================
trial  change                                                   result
=====  =======================================================  ==================================
t1     port paths out of the recovery; trim of port path hold   12 of 734 removed; flow +1.1 ps
       buffers before the hold repair, margin 10 ps             setup at SS
t2     trim after the recovery, margin 10 ps                    50 removed, 14 put back; flow
                                                                +5.4 ps setup, +6.9 ps hold
t3     margin 6 ps                                              132 removed; flow +8.8 ps setup,
                                                                +3.0 ps hold: not taken
t4     margin 10 ps, and a faster buffer where a removal        sign-off 7.659 mW, setup +24.8,
       leaves the path short                                    hold +5.74 ps (floor +5.6): not taken
t5     margin 12 ps, the routes' hold margin 12 ps              sign-off 7.662 mW, setup +22.9,
                                                                hold +7.9 ps: taken
=====  =======================================================  ==================================

At t5 the trim removed 13 of 739 hold buffers and made 409 faster. The worst
setup path at sign-off is ``hist_load`` into ``u_ctrl.old_metric[19]``, and
the worst hold ``scan_in[1]`` into lane 2's chain.

Top
---

The top trials ran around the t5 tile, but for the first around t4.

=====  ===========================================================  ==========================================
trial  change                                                       result
=====  ===========================================================  ==========================================
top2   early tile inputs buffered (guard 5 ps); hold buffers on     sign-off setup +26.2 ps (the derotator's
       paths under 60 ps of setup trimmed to 15 ps of hold          Jones products), hold +9.3 ps
                                                                    (``apb_wdata[25]``)
top3   global route's hold repair leaves ends that meet the         sign-off +35.2 / +15.4 ps; flat skew
       margin; routed stage repairs setup to 30 and hold to 13 ps;  109.3 ps against 100 ps, the metric
       guard 10 ps                                                  history's SRAM clock at 484.0 ps
top4   SRAM clock buffer (BUFx4) at the SRAM's clock pin            sign-off +37.0 / +15.7 ps; flat +16.7 /
                                                                    +10.6 ps, skew 98.0 ps, tile pins inside
                                                                    their budgets (largest output outside
                                                                    delay 584.8 ps)
top5   BUFx12f for the SRAM clocks                                  sign-off +36.6 / +16.4 ps, the top's own
                                                                    cells and SRAMs 30.355 mW (2.3: 30.41);
                                                                    flat skew 97.6 ps, a symbol bank's SRAM
                                                                    now first at 363.5 ps
top6   BUFx6f for the SRAM clocks                                   flat skew 94.8 ps, SRAMs 374.3 to
                                                                    432.2 ps; largest output outside delay
                                                                    598.7 ps
top7   hold trim on paths under 150 ps of setup                     sign-off +36.8 / +16.8 ps, own cells and
                                                                    SRAMs 30.325 mW; flat as top6, largest
                                                                    output outside delay 598.7 ps
                                                                    (``blk_metric[42]`` of tile 7)
top8   recovery keeps the cells between the spine and the tiles'    sign-off +36.4 / +17.5 ps, own cells and
       pins                                                         SRAMs 30.484 mW; flat +16.7 / +10.6 ps,
                                                                    skew 91.1 ps, largest output outside
                                                                    delay 558.4 ps, earliest input -15.8 ps;
                                                                    2,821 hold buffers
=====  ===========================================================  ==========================================

In top7 the path from tile 7's ``blk_metric[42]`` into
``u_spine_0.write_metric[42]`` ran through two INVx1 and an AO332x1 at RVT
with 110 to 234 ps slews. The recovery had downsized them, since the path
keeps +61.7 ps of setup, and the tile's output budget is not a constraint
of the top.

In top3 the metric history's SRAM clock buffer, a BUFx4 placed at the
nearest register sink, drove 41.4 um and the SRAM's 25 fF clock pin, so
the SRAM's clock came 106 ps after its leaf. Placed at the pin, the same
BUFx4 still took 89 ps for the pin's load (top4).

The early tile input step found 2 to 12 pins in the top trials (6 in top8),
for example ``restart`` of tile 3 at -13.7 ps and ``rot_sin[29]`` of tile 7
at -13.2 ps by the tile's view in top3, and gave each one buffer.

What was not tried
------------------

No trial moved a register's clock, drew a repeater chain on the upper
layers, or changed the tile's clusters or synthesis weight. The trials ran
only sign-off's slack and power groups, not its other checks, and the
project's power workloads were not run on them.
