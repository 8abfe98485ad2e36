Release 2.4
===========

Release 2.4 is 2.3 closed again with the timing margins that 2.3 gave away
restored and the tile's own budgets kept, at no more than 0.5% above 2.3's
power, as a drop-in for 2.3 (*Mwanza-CPR specification*, section Release
2.4). The fixes and the trials behind them are in the plan (section
Release 2.4 margins and budgets) and in the record *Trials of release 2.4*.
The release's records are commit ``1cb475b``.

Closing run
-----------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at
``516694a``, on cores 0 to 7, with a link to the 2.3 rebuild, which the
drop-in check reads. Both sign-offs took 40 minutes:

.. code-block:: text

   SIGNOFF OPEN cpr_tile (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cpr_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   fail power_mw: 7.6616 (at most 7.25)
   fail power_mw: 153.07 (at most 145.7)

The tile and the top are byte for byte the trials' t5 and top8. The
project's checks then stopped at the spare check of the routed top:

.. code-block:: text

   FAIL  cones out of reach: 7 drivers of 11 listed registers ... _18319_ is listed but 0.95 um from an island; ...
   FAIL  near rule (12 um): ... 759 instances, worst 17.56 um (_18321_); 4 beyond 12 um: _18321_ 17.56, rebuffer24573 16.69, _18178_ 14.50, _18009_ 12.61

The seven drivers listed for 2.3 lie within reach on 2.4, and four others
of the spine's control registers lie 12.6 to 17.6 um from the nearest
island, since the islands are sited from the registers by the 2.1 rules.
The list was regenerated for this top (``db4f8b6``). The rest of
``make signoff``'s steps (``make project-checks check-drop-in`` and
``make fix-budget metal-trial-check handoff``) ran at ``db4f8b6`` in the same
folder in 41 minutes. A comment of the top's clock tree script had changed
on the way, so the top was laid out again from its clock tree stage, and
its DEF, netlist and SPEF came out byte for byte the same as the signed-off
ones. Every step passed:

* the spare checks of both levels, with four cones out of reach at the top
  (2.3: seven);
* flat timing at SS and FF in both modes, with every tile pin of the sixteen
  copies inside the tile's budgets;
* the power workloads: cells in acquisition at SS 135.179 mW, idle 8.0% and
  tracking 34.5% of it;
* the toggle check, the decision latency of 22 cycles in RTL and netlist,
  the cell accounting with the hold buffers by class, the clock budget and
  the risk paths;
* the drop-in check against the 2.3 rebuild: tile 295 pins and 315 shapes,
  top 185 pins and 268 shapes, outlines and pin order the same;
* the fix budget: 16 of 167 pairs above 56 ps, 10 tile cones and 2 top cones
  short of their fix;
* the metal trial, with its sign-off groups (10 passed);
* the hand-off, with the port slack check (0 differences), the LEF against
  the DEF, and the model against flat timing (0 of 2,136 values off at each
  corner). Its manifest names ``db4f8b6`` with a modified tree and lists
  ``runs/signoff.csv``, which the record step had rewritten.

Release run and rebuild
-----------------------

``signoff run --release`` on the closing run's layouts at ``1cb475b``,
each level with its own ``--out``: SIGNOFF FAIL
for ``cpr_tile`` (27 passed, record 18 of 18; failed: goals) and
``cpr_top`` (28 passed, record 19 of 19; failed: levels, goals). At a
release the pending rows count as failures; every other check passed, the
lock among them.

.. code-block:: text

   SIGNOFF FAIL cpr_tile (not signed off): 27 passed; failed: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cpr_top (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults

``make rebuild-release COMMIT=1cb475b`` built the release from an empty
folder in one uninterrupted ``make signoff`` on cores 0 to 7 in 88 minutes:

.. code-block:: text

   SIGNOFF OPEN cpr_tile (not signed off): 26 passed; open: goals; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cpr_top (not signed off): 27 passed; open: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults
   manifest: 62 files in build/handoff/MANIFEST.txt, 54 of them expected by name
   not signed off: cpr_tile is open

The lock check is not applicable in a worktree. DEF, netlists, LEF,
Liberty and parasitics of both levels are byte for byte the closing run's,
and so is every hand-off file but the two GDS, which differ from byte 18,
where the library's dates stand; they were not compared record by record
this time. Every later step passed, the spare check of the top among them,
and the hand-off's manifest names ``1cb475b`` with a clean tree.

Figures
-------

2.2 is its closing run's (the 2.1 top for sign-off, the patched 2.2 top for
the project's checks), 2.3 its third closing run's at ``9eb0011``.

=============================================  ===================  ===================  ===================  ==================
figure                                         2.2                  2.3                  2.4                  2.4 target
=============================================  ===================  ===================  ===================  ==================
setup at SS, sign-off, tile / top              +8.0 / +28.0 ps      +6.3 / +1.7 ps       +22.9 / +36.4 ps     +8.0 / +28.0 ps
setup at SS, flat                              +16.0 ps             +10.1 ps             +16.7 ps             +16.0 ps
hold at FF, sign-off, tile / top               +5.6 / +10.1 ps      +6.4 / +12.9 ps      +7.9 / +17.5 ps      +5.6 / +10.1 ps
hold at FF, flat                               +9.3 ps              +8.7 ps              +10.6 ps             +9.3 ps
earliest tile input at FF (data; scan)         -16.9 ps             -20.3 ps             -15.8; -12.6 ps      -20 ps
latest tile input at SS                        not measured         not measured         438.1 ps             520 ps
tile outputs' outside delay at SS / FF         617.8 ps / -         627.9 ps / -         558.4 / 48.5 ps      600 / 0 ps
model against flat, SS / TT / FF               1.88 / 1.39 / 1.35   2.00 / 1.91 / 1.77   1.35 / 1.15 / 1.23   1.5 ps each
sign-off ``power_mw``, tile / top              8.050 / 159.31 mW    7.640 / 152.65 mW    7.662 / 153.07 mW    7.678 / 153.41 mW
cells in acquisition at SS                     141.36 mW            134.77 mW            135.18 mW            135.44 mW
tracking, idle (of acquisition)                34.5%, 8.5%          34.4%, 7.9%          34.5%, 8.0%          40%, 15%
hold buffers of the top                        3,697                4,117                2,821                -
flat clock skew at SS                          not read here        81.1 ps              91.1 ps              100 ps
mean clock arrival, sign-off, ``clk`` at SS    395.8 ps             393.4 ps             384.3 ps             2.3's
SLVT share, tile / top's own cells             not read here        - / 11.9%            11.5% / 14.4%        35%
fix budget: pairs over 56 ps; cones short      -                    16 of 153; 14 + 1    16 of 167; 10 + 2    -
=============================================  ===================  ===================  ===================  ==================

The 2.2 model figures are the 2.2 layouts' own, made with the project's
scripts on the 2.2 rebuild (record *Top model against flat timing for
2.4*); the 2.1 hand-off had read 1.88 ps at SS. The tile output figures of
2.2 and 2.3 come from the record *Paths under the 2.4 floors and tile pins
against the tile's budgets*; the earlier releases did not measure them.

Power by class in acquisition at SS, from ``make power-breakdown`` on the
closing runs' layouts (2.2 converted from its pJ a symbol at 1.25 GHz):

======================  ==========  ==========  ==========  ==========  ==========  ==========
class                   tile 2.2    tile 2.3    tile 2.4    top 2.2     top 2.3     top 2.4
======================  ==========  ==========  ==========  ==========  ==========  ==========
tree buffers            0.446       0.373       0.373       8.073       6.891       6.949
clock gates             0.091       0.133       0.133       1.584       2.284       2.270
flop clock pins         1.838       1.843       1.843       31.198      31.279      31.283
flop internal           0.854       0.849       0.849       14.305      14.234      14.249
combinational internal  1.841       1.551       1.564       29.801      25.212      25.422
net switching           3.094       3.041       3.040       52.734      52.070      52.028
leakage                 0.204       0.157       0.166       3.669       2.805       2.981
total (mW)              8.368       7.947       7.968       141.363     134.775     135.182
======================  ==========  ==========  ==========  ==========  ==========  ==========

The tile rose 0.021 mW: the trimmed hold buffers' LVT swaps and the port
paths kept out of the recovery add combinational power and leakage. The top
rose 0.41 mW, sixteen times the tile and 0.07 mW of its own cells.

What stays open
---------------

* Both power goals, and with them the top's levels check (the pending list,
  with the 2.4 figures).
* The mean clock arrival at the port registers is not 2.3's. Sign-off's
  ``clk`` mean moved from 393.4 to 384.3 ps at SS (290.1 to 286.0 ps at
  TT, 232.3 to 231.6 ps at FF), ``pclk``'s from 126.0 to 128.8 ps; the
  hand-off's port groups moved by -4.4 ps (``in_*``), +4.7 ps (``out_*``) and
  -0.3 ps (``apb_*``) at SS. The register tree is balanced to the tiles'
  flops within half a buffer, and no step holds it to an earlier release's
  mean. The hand-off's constraints and model count from this layout's own
  reference registers, and its port slack check passes.
* No planned repeater chain was drawn on the upper layers for the ``scan_in``
  routes into the northern tiles and the symbol broadcast. The ``scan_in``
  routes read +45 ps and more at the top's sign-off.
* Flat setup at SS passes with 0.7 ps above its floor, on a path inside
  tile 11. Flat skew rose from 81.1 to 91.1 ps, under its 100 ps.
* The top's own cells take more SLVT (14.4% against 11.9%), from the routed
  stage's setup repair to 30 ps, and two top cones are short of the fix
  budget against one in 2.3.
* The re-timed model reads up to 0.84 ps early between its index points,
  and its lumped clock pin stays 1.1 to 1.2 ps later than flat timing at the
  budget and heavy points.
* No register clock moved, and only the hold buffers of paths under
  150 ps of setup were trimmed at the top.
