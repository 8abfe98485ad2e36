Release 2.1 closing run
=======================

Release 2.1 is release 2.0 with islands of spare cells in both levels
(*Mwanza-CPR specification*, Spare cells for metal-only changes). We
closed it with one ``make -k signoff SIGNOFF_FLAGS=--record`` from an
empty build folder at commit ``cdeb9ac``, with the flow's stages on cores
4 to 7. The tile and the top were built from RTL, signed off and held to
the project's checks, and their figures were recorded in
``runs/signoff.csv`` (``6d59829``). The make call ended with 0 after 49
minutes, every project check passing.

.. code-block:: text

   SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  near rule (12 um): 816 instances, worst 7.98 um (u_spine_1.read_tile_spine[2]$_DFF_P_)
   PASS  islands by clock: clk 94, pclk 1
   cell accounting: pass
   FIGURE decision_latency_cycles 22

A first closing run at ``8dd0d2f`` (the commit ``ff532a7`` was cut from)
passed sign-off at both levels but failed two project checks, and three
flow changes followed:

* The near rule on the routed top failed on two enable drivers,
  ``rebuffer21637`` at 16.57 um (an inverter that the setup repair after
  the tree added) and ``_15804_`` at 13.40 um (moved 13 um by that
  repair). Both stood where they ended at the end of the tree stage, and
  no control cell moved by more than 2.92 um after it. The top's global
  routing stage now reads the near rule once more after its repair, with
  4 um in hand, and hangs any new island on the nearest leaf of the
  register tree. A first try put this top-up at the end of the tree
  stage instead. It passed the rule, but the changed leaf loads sent the
  global route's setup repair into a take-back, and the routed top ended
  at -0.4 ps in the flow's own timing, so the top-up went after the last
  full repair.
* The hand-off's comparison of the top's Liberty models with flat timing
  failed on ``scan_in[1]``, ``[5]`` and ``[7]`` (31, 15 and 3 of 2,136
  values at SS, TT and FF beyond 2 ps, worst 2.94 ps). Each enters a tile
  on its ``scan_in[1]``, which drove a 62 um net (1,465 ohm, 8.9 fF) to the
  chain's first hold buffer with no buffer at the pin, because the ports
  are buffered before the chains exist. The tile's view can only give that
  net as a lumped pin load. The tile's stitch now buffers each scan input
  at its pin, and the check passes with no value beyond 2 ps.
* The APB slave's registers had no spare flop of ``pclk`` (*Design
  review*, S-2). The top's spare stage now adds one island on ``pclk``.

The scan input buffers moved a few tile cells, and the tile's global
route setup repair was then taken back in full (it ended worse when timed
in full), so the tile closed at +8.0 ps setup and +5.6 ps hold instead of
+15.8 and +9.6 ps. Holding the input port nets during setup repair as well
made it worse (-18.9 ps when timed in full), and no other closure was
tried.

Results
-------

==================================  ==========================  ==========================
figure                              2.1                         2.0 (rebuild of ee0102b)
==================================  ==========================  ==========================
setup at SS, tile / top / flat      +8.0 / +28.0 / +16.0 ps     +6.3 / +21.2 / +21.4 ps
hold at FF, tile / top / flat       +5.6 / +13.9 / +9.3 ps      +5.1 / +15.5 / +10.2 ps
shift setup at SS, flat             +127.9 ps                   +168.6 ps
insertion, flat at SS, rise/fall    457.7 / 488.3 ps            462.9 / 490.3 ps
skew, flat at SS, rise/fall         73.3 / 79.5 ps              65.9 / 67.2 ps
acquisition power, cells, SS        141.36 mW                   140.75 mW
idle / acquisition, SS              8.5% (12.07 mW)             6.5% (9.13 mW)
tracking / acquisition, SS          34.5% (48.73 mW)            32.9% (46.37 mW)
sign-off power, tile / top          8.05 / 159.3 mW             8.06 / 158.8 mW
IR drop at SS, tile + top           0.323% + 2.210% = 2.533%    0.299% + 2.212% = 2.512%
utilization after routing, tile     69%                         68%
utilization after routing, top      78%                         78%
SLVT share, tile / top              17.5% / 18.3%               18.9% / 13.1%
flops behind clock gates            94.0% / 93.6%               96.2% / 98.3%
top's own cells after routing       21,799 without taps         20,410 without taps
  of which spare cells              1,425                       none
  hold buffers                      3,697                       3,882
synthesized cells, tile / top       13,648 / 12,669             13,648 / 12,669
==================================  ==========================  ==========================

The utilization and cell counts are the stage logs' and the cell
accounting's. The spare flops are ungated sinks, so they lower the gated
share, and the spare gates are SLVT, so they raise the SLVT share.

Drop-in
-------

``make check-drop-in`` on the closing run's layouts at ``cdeb9ac``, against the rebuild of
2.0 (``make rebuild-release COMMIT=ee0102b`` and that release's ``make
views-top``):

.. code-block:: text

   build/cpr_tile/views/cpr_tile.lef against build/rebuild/ee0102b/build/cpr_tile/views/cpr_tile.lef
   PASS  outline: 59.13 x 59.13 um against 59.13 x 59.13 um
   PASS  pin names: 295 pins
   PASS  pin order along the edges: north 1, south 1, west 293
   PASS  pin shapes: 315 shapes, every pin's layer, rectangles, direction and use the same
   build/cpr_top/views/cpr_top.lef against build/rebuild/ee0102b/build/cpr_top/views/cpr_top.lef
   PASS  outline: 317.034 x 253.53 um against 317.034 x 253.53 um
   PASS  pin names: 185 pins
   PASS  pin order along the edges: east 45, south 106, west 34
   PASS  pin shapes: 268 shapes, every pin's layer, rectangles, direction and use the same

The script fails on a copy of the 2.0 top LEF with one pin moved by 48 nm
(pin shapes) and on one with two pins' shapes swapped (order along the
south edge and shapes).

Release run
-----------

``signoff run --release`` at both levels on the closing run's layouts, at
``54e7a6a`` (the closing run's commit with its record, the fix budget and
the metal-only trial, none of which touches a layout), each with its own
``--out``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing was open and the record check matched at both levels.

Hand-off
--------

``make handoff`` on the same layouts passed every check and wrote
``MANIFEST.txt`` with 62 files, 54 of them expected by name:

.. code-block:: text

   liberty against flat SS: 2136 values compared, 0 faults, pass
   liberty against flat TT: 2136 values compared, 0 faults, pass
   liberty against flat FF: 2136 values compared, 0 faults, pass
   manifest: 62 files in build/handoff/MANIFEST.txt, 54 of them expected by name

The port slack of the hand-off meets the same budgets as 2.0's in both
modes (0 differences against the project's constraints).

Not run or open
---------------

* The 2.1 figures of the five tile cones listed as not fixable in metal
  alone come from the tile-alone risk-path run (history load enable
  -50.0 ps, input valid and start -42.2, tile and lane enables -41.3,
  restart request -39.3, history loaded flag -11.3 ps of margin). Every
  other tile cone keeps +71.8 ps and every flat cone +33.8 ps.
* The spare checks on the top's own stitched layout are not part of the
  closing run. On an equal layout of a scratch build they failed the near
  rule on one clock gate (``u_metric_history.u_report_gate.u_icg``,
  17.18 um), which the tree then moves into reach.
