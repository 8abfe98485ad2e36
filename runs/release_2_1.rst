Release 2.1 closing run
=======================

Release 2.1 is release 2.0 with islands of spare cells in both levels
(*Mwanza-CPR specification*, Spare cells for metal-only changes). We
closed it with one ``make -k signoff SIGNOFF_FLAGS=--record`` from an
empty build folder at commit ``8dd0d2f``, on cores 0 to 7 with the flow's
stages on 4 to 7. The tile and the top were built from RTL, signed off and
held to the project's checks, and their figures were recorded in
``runs/signoff.csv``. The ``-k`` lets make run every project check past
the one that fails (the near rule on the routed top, below).

.. code-block:: text

   SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  near rule (12 um): 815 instances, worst 16.57 um (rebuffer21637); 2 beyond 12 um: rebuffer21637 16.57, _15804_ 13.40
   cell accounting: pass
   LATENCY PASS: 22 cycles, limit 26

How the flow got there
----------------------

A first closing run at ``4185ca0`` passed sign-off at both levels, and
then showed three faults that the earlier layouts had hidden:

* The cell accounting failed on 19 timing and 4 hold-named buffers that
  the top's setup repair at global route added in its last step (a near
  miss worth more), which no message counts. The stage now prints the
  cells that its setup repair added, and the accounting takes those that
  the messages leave out. Edited down to 10, the line makes the check
  fail.
* ``make check-drop-in`` failed on the top: 144 pins on other tracks. The
  top's synthesis times it against the tile's view, so the 2.1 tile's view
  gave the top 36 more cells (12,705), and the pin placer follows the
  netlist. The top is now synthesized against the 2.0 tile's view, kept in
  ``flow/top/cpr_tile_2_0_SS.lib``: its netlist is byte for byte 2.0's, and
  every pin is where 2.0 had it.
* With 2.0's netlist the routed top broke the near rule on four control
  cells, up to 17.2 um from an island. The tree stage's top-up in the top
  now keeps 4 um in hand and repeats with the tree at most three times.
  Two cells still end beyond 12 um (below).

The tile is byte for byte the same in both runs.

Results
-------

==================================  ==========================  ==========================
figure                              2.1                         2.0 (rebuild of ee0102b)
==================================  ==========================  ==========================
setup at SS, tile / top / flat      +15.8 / +24.2 / +18.6 ps    +6.3 / +21.2 / +21.4 ps
hold at FF, tile / top / flat       +9.6 / +14.0 / +11.8 ps     +5.1 / +15.5 / +10.2 ps
shift setup at SS, flat             +203.2 ps                   +168.6 ps
insertion, flat at SS, rise/fall    456.9 / 488.4 ps            462.9 / 490.3 ps
skew, flat at SS, rise/fall         60.2 / 67.1 ps              65.9 / 67.2 ps
acquisition power, cells, SS        143.95 mW                   140.75 mW
idle / acquisition, SS              9.1% (13.09 mW)             6.5% (9.13 mW)
tracking / acquisition, SS          34.8% (50.14 mW)            32.9% (46.37 mW)
sign-off power, tile / top          8.20 / 161.8 mW             8.06 / 158.8 mW
IR drop at SS, tile + top           0.300% + 2.251% = 2.551%    0.299% + 2.212% = 2.512%
utilization after routing, tile     69%                         68%
utilization after routing, top      78%                         78%
SLVT share, tile / top              20.7% / 20.4%               18.9% / 13.1%
flops behind clock gates            94.0% / 93.8%               96.2% / 98.3%
top's own cells after routing       21,654 without taps         20,410 without taps
  of which spare cells              1,365                       none
  hold buffers                      3,585                       3,882
synthesized cells, tile / top       13,648 / 12,669             13,648 / 12,669
==================================  ==========================  ==========================

The utilization and cell counts are the stage logs' and the cell
accounting's. The spare flops are ungated sinks, so they lower the gated
share, and the spare gates are SLVT, so they raise the SLVT share.

Drop-in
-------

``make check-drop-in`` on the closing run's layouts, against the rebuild of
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
``dd3070a`` (the closing run's commit with its record), each with its own
``--out``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing was open and the record check matched at both levels.

Not run or open
---------------

* The near rule of the spare checks fails on the routed top for two
  enable drivers, ``rebuffer21637`` at 16.57 um and ``_15804_`` at 13.40 um
  (*Design review*, S-18). The tile passes every spare check.
* ``make handoff`` (run with ``-k``) wrote the views of both levels. Its
  checks of the top's LEF against its DEF, of the port slack in both modes
  and of the tile's power against its copy in the top passed. Its
  comparison of the top's Liberty models with flat timing failed on
  ``scan_in[1]``, ``[5]`` and ``[7]``: 31, 15 and 3 of 2,136 values at SS, TT
  and FF beyond the 2 ps tolerance, the worst setup 2.94 ps above flat
  timing and the worst hold 2.60 ps below. No ``MANIFEST.txt`` was written.
* The port slack of the hand-off meets the same budgets as 2.0's in both
  modes (0 differences against the project's constraints).
* The RTL decision latency ran by hand in the closing run's build folder
  after the make call (22 cycles, limit 26), since ``make -k`` skips the
  recipe line after the failed check.
* The 2.1 figures of the five tile cones listed as not fixable in metal
  alone come from the tile-alone risk-path run. No metal-only fix was
  tried.
