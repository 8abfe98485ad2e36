Power breakdown of the 2.2 tile and top in acquisition
======================================================

Release 2.3 must bring the tile back to 1.0's energy a symbol and every
standard-cell part of the top 10% below 2.2 (*Mwanza-CPR specification*,
section Release 2.3). This record splits the routed 2.2 tile and top, and
the 1.0 tile and top beside them, by class and by unit, to show where 2.0's
extra energy went before any lever is chosen.

We ran ``make power-breakdown`` at SS on two sets of layouts:

- 2.2, release commit ``e866a6f``: the 2.1 tile and the 2.2 top (the routed
  2.1 top changed in metal alone), with the acquisition run of the 2.2
  power workloads on those netlists. These are the defaults of ``make
  power-breakdown CHECKED_RELEASE=2.2`` in a build that holds those
  layouts.
- 1.0, commit ``c380c38``, rebuilt with ``make rebuild-release``, with its
  own acquisition run. The ``BREAKDOWN_`` variables point at the rebuild's
  netlists, SPEF and power folder, and at 1.0's own constraints
  (``git show c380c38:constraints/cpr_tile_func.sdc`` and the top's), with
  ``BREAKDOWN_BESIDE`` naming the 1.0 run's folder on the 2.2 run.

Each level is one session of the router's timer. Both runs cut the tile's
activity from the top's run with ``scripts/saif_tile.py``, and both took
the busiest copy, ``g_tile[6].u_tile``. Every session annotated all of its
pins from the workload (61,339 pins in the 2.2 tile, 1,049,955 in the 2.2
top, none left unannotated). Both levels of one release take about half
a minute on four cores.

Method
------

``scripts/power_breakdown.tcl`` writes internal, switching and leakage power
of every leaf cell (``sta::instance_power``). ``scripts/power_breakdown.py``
sums the table by class and by unit, and fails unless both sums come within
0.1% of the timer's own total from ``report_power``. On the 2.2 tile's
table cut to its first 7,999 cells it printed ``FAIL: classes add up to
2.4040 mW, the timer's total of the cells is 8.3677 mW`` and exited 1.

The classes are the following:

- tree buffers: internal power of the cells on clock nets ahead of the
  flops and clock gates, found by a walk from the clock ports through
  buffers, inverters and clock gates, and of every ``clkbuf*`` and
  ``clkload*`` cell
- clock gates: internal power of the ``ICG*`` cells
- flop clock pins and flop internal: internal power of the flops, split as
  described below
- combinational internal: internal power of every other cell
- net switching: all switching power, which the timer charges to the
  driving cell
- leakage: all leakage

The walk finds 111 tree cells in the 2.2 tile, all of them ``clkbuf*``, and
413 in the 2.2 top, where the clock spines, trunks and SRAM clock buffers
of the top's built tree are among them.

A second pass gives the flop clock pins' share. Every pin of every flop
other than ``CLK`` (``D``, ``SE``, ``SI``, ``QN``) is set to no toggles
with ``set_power_activity``, each with the duty it had from the workload,
and the flop's internal power is read again. What is left is the power of
the ``CLK`` pin's tables with the data held. The rest of the flop's
internal power, mostly its ``CLK`` to ``QN`` arc when a new value is
captured and its ``D`` pin's own tables, is flop internal. The duties are
kept because the ``CLK`` tables of the ASAP7 scan flops are state
dependent (28 tables with ``when`` conditions on ``D``, ``SE``, ``SI`` and
``QN``). Setting ``D`` to a duty of 0.5 in place of its own moved one flop's
internal power by 11%. In the 2.2 tile none of the 1,937 flops gave a clock
pin share above its whole internal power, and 191 gave the two as equal,
the 44 spare flops with their tied data pins among them.

Units go by name for registers, clock gates, spares and tile copies. Every
other cell is attributed by this rule:

- forward: its output is followed through combinational cells to the first
  register ``D``, ``SE`` or ``SI`` pin or clock gate ``ENA`` or ``SE`` pin,
  and the cell is split evenly over the units of the registers reached
- backward: a cell that reaches no register (an output buffer, or a top
  cell that drives only tile or SRAM inputs) is followed back to the
  registers that drive it, split in the same way
- ports: a cell that reaches no register either way

In the 2.2 tile 12,894 cells went forward, 132 backward and none to ports.
In the 2.2 top 14,074 went forward, 1,952 backward and 50 to ports. The
ports row holds buffers and inverters between the top's input ports and the
tiles' inputs, the scan inputs' buffers among them, and draws 0.014 mW, all
of it leakage.

A symbol's energy is the power times the clock period, at one symbol a
cycle in both windows of 2,560 cycles (0.8 ns in 2.2, 1.0 ns in 1.0), as
the workload's log gives them.

Cross-check
-----------

=================================================  ===========  ===========  ========
figure                                             breakdown    power run    change
=================================================  ===========  ===========  ========
2.2 tile alone, ``g_tile[6]``                      8.368 mW     8.368 mW     0.00%
2.2 top, cells (SRAMs apart, 10.591 mW)            141.362 mW   141.359 mW   +0.002%
1.0 top, cells (SRAMs apart, 8.540 mW)             101.467 mW   101.470 mW   -0.003%
1.0 tile alone against its copy in the 1.0 top     6.026 mW     6.029 mW     -0.04%
=================================================  ===========  ===========  ========

The power run columns are the project's own ``make power-workloads``
figures of the same layouts (``power.txt`` of the tile and of the top at
SS). 1.0 had no tile session, so its tile is checked against the same copy
in the 1.0 top's breakdown. The first 1.0 top session read the 2.2
constraints and gave 102.158 mW (+0.68%), all of the difference in the
clock network and the flops' internal power, since the clock period enters
the power of the clock network. The breakdown now
reads each release's own constraints.

Tile
----

=========================  ========  ========  ========  ========  ========
class                      2.2 mW    2.2 pJ    1.0 mW    1.0 pJ    change
=========================  ========  ========  ========  ========  ========
tree buffers               0.447     0.357     0.320     0.320     +0.037
clock gates                0.091     0.073     0.065     0.065     +0.008
flop clock pins            1.838     1.470     1.423     1.423     +0.048
flop internal              0.854     0.683     0.677     0.677     +0.007
combinational internal     1.841     1.473     1.118     1.118     +0.355
net switching              3.093     2.475     2.330     2.330     +0.144
leakage                    0.203     0.163     0.094     0.094     +0.069
total                      8.368     6.694     6.026     6.026     +0.668
=========================  ========  ========  ========  ========  ========

=========================  ========  ========  ========  ========  ========
unit                       2.2 mW    2.2 pJ    1.0 mW    1.0 pJ    change
=========================  ========  ========  ========  ========  ========
phase rotator              0.807     0.645     0.566     0.566     +0.080
Jones rotation, lane 0     0.692     0.553     0.501     0.501     +0.052
Jones rotation, lane 1     1.027     0.822     0.723     0.723     +0.099
Jones rotation, lane 2     1.180     0.944     0.840     0.840     +0.104
Jones rotation, lane 3     1.045     0.836     0.734     0.734     +0.103
slicer                     0.563     0.450     0.429     0.429     +0.021
distance and block sums    1.468     1.175     1.110     1.110     +0.065
window                     0.081     0.065     0.058     0.058     +0.007
control                    0.333     0.267     0.268     0.268     -0.002
tree                       1.086     0.869     0.798     0.798     +0.071
spares                     0.085     0.068     0.000     0.000     +0.068
ports                      0.000     0.000     0.000     0.000     0.000
=========================  ========  ========  ========  ========  ========

A lane's Jones rotation holds its ``phase_rotated`` copy, the eight
products and the four ``x_?_out`` and ``y_?_out`` sums. The slicer is the
four errors, distance and block sums are the squares, ``distance``,
``metric`` and ``block_metric``, and the window is ``window_sum`` and
``prepared``. Control is ``u_ctrl`` and ``u_lane_select``. The tree row
holds all power of the tree buffers, their nets' switching included.
Lane 0 draws less than the other lanes in both releases.

The tile's combinational cells (every cell but flops, clock gates and
tree buffers, with their switching and leakage), a symbol at a time:

======================  ==========  ========  ==========  ========  ========
flavour or drive        2.2 cells   2.2 pJ    1.0 cells   1.0 pJ    change
======================  ==========  ========  ==========  ========  ========
RVT (R)                 6,127       0.945     7,167       1.285     -0.340
LVT (L)                 4,461       1.223     3,262       0.891     +0.332
SLVT (SL)               2,702       0.900     1,076       0.339     +0.561
x1                      8,583       1.915     8,503       2.012     -0.097
x2                      4,156       1.093     2,522       0.441     +0.652
x4                      423         0.040     304         0.039     +0.001
x3 and larger           128         0.020     176         0.022     -0.002
all                     13,290      3.068     11,505      2.515     +0.553
======================  ==========  ========  ==========  ========  ========

Top
---

=========================  =========  =========  =========  ========
class                      2.2 mW     2.2 pJ     1.0 pJ     change
=========================  =========  =========  =========  ========
tree buffers               8.073      6.458      5.683      +0.775
clock gates                1.584      1.267      1.121      +0.146
flop clock pins            31.197     24.958     24.007     +0.951
flop internal              14.305     11.444     11.325     +0.119
combinational internal     29.801     23.841     18.093     +5.748
net switching              52.734     42.187     39.606     +2.581
leakage                    3.668      2.935      1.633      +1.302
cells                      141.362    113.090    101.467    +11.622
=========================  =========  =========  =========  ========

=========================  =========  =========  =========  ========
unit                       2.2 mW     2.2 pJ     1.0 pJ     change
=========================  =========  =========  =========  ========
spines                     1.890      1.512      1.276      +0.236
symbol buffer              0.758      0.606      0.598      +0.008
selection                  0.011      0.009      0.008      +0.001
filter                     0.018      0.014      0.012      +0.002
derotator                  2.009      1.607      1.396      +0.211
egress                     0.739      0.591      0.648      -0.057
ingress and broadcast      0.458      0.366      0.387      -0.020
metric history             0.259      0.207      0.209      -0.002
registers and APB          0.061      0.049      0.032      +0.017
tree                       2.309      1.847      1.421      +0.426
spares                     0.362      0.290      0.000      +0.290
ports                      0.014      0.011      0.011      0.000
top's own cells            8.887      7.110      5.997      +1.113
16 tile copies             132.475    105.980    95.470     +10.510
=========================  =========  =========  =========  ========

The specification's top list has no row for the ingress, the broadcast,
the metric history or the register file and APB slave, so they stand in
rows of their own. The SRAMs (10.591 mW in 2.2, 8.540 mW in 1.0) are not
cells and stay out of both tables. The sixteen copies average 6.624 pJ a
symbol, 1% below the busiest copy that the tile session reads.

Where 2.0's extra energy went
-----------------------------

The 2.2 tile is the 2.1 tile, so the change from 1.0 holds both 2.0's
timing closure at 1.25 GHz and 2.1's spare islands. The tile spends
0.668 pJ (11.1%) more a symbol than 1.0, the top's cells 11.622 pJ
(11.5%), of which 10.510 pJ are the tile copies.

- The combinational cells take 0.553 pJ of the tile's 0.668 pJ. The x2
  cells grew from 2,522 to 4,156 and their energy from 0.441 to 1.093 pJ,
  and SLVT cells from 1,076 to 2,702 and from 0.339 to 0.900 pJ. The
  combinational internal class alone rose 32% a symbol, net switching 6%
  and leakage 73%.
- The clock network barely moved a symbol at a time. Tree buffers, clock
  gates and flop clock pins rose 0.093 pJ in all, and 0.044 pJ of that is
  the 44 spare flops, whose ungated clock pins draw 0.055 mW a tile
  (about 0.875 mW in the array, and 0.233 mW for the top's 190).
- By unit the rise sits in the data path: the four Jones rotations
  +0.357 pJ (13%), the phase rotator +0.080 pJ (14%), distance and block
  sums +0.065 pJ, while control and the window are unchanged.
- The top's own cells rose 1.113 pJ: tree +0.426, spares +0.290, spines
  +0.236 and derotator +0.211 pJ.

Recovery at the tile therefore lies first in the combinational cells of
the Jones rotations, the phase rotator and the distance stage, by size and
threshold flavour, and then in the spare flops' clock pins. The flop clock
pins themselves (1.470 pJ, 22%) are the largest single class after net
switching, but they did not grow from 1.0.

Limits
------

- The activity has no delays, so glitch power is not counted in any class
  (*Mwanza-CPR specification*, section Release 2.3).
- The clock pin split is the timer's state-weighted ``CLK`` tables with the
  data held. The energy of a clock edge that captures a new value sits in
  the ``CLK`` to ``QN`` arc and is counted as flop internal.
- The split of a shared cone is even, not weighted by the units' loads.
- The tile alone and the busiest copy stand for all 16 copies; the copies
  in the top range from 8.156 to 8.370 mW in 2.2.
- Sign-off's own power figures (8.050 mW for the tile in 2.2) come from
  sign-off's activity and were not broken down here.
- The 2.0 layouts (``ee0102b``) were not run, so 2.0's closure and 2.1's
  spares are separated only by the spare rows.
