Products recoded on the static coefficient
==========================================

Every product of the phase rotator and of the four Jones rotations has one
operand that holds still for a run (``cosine`` and ``sine``, ``jones_cos``
and ``jones_sin``) and one that changes every cycle (the symbol). The
specification's data path lever recodes the static operand, so that only
the partial products follow the symbol (*Mwanza-CPR specification*,
section Release 2.3). We wrote that structure in the RTL and judged it
before layout against the unchanged RTL of ``eb5dfd0``, whose tile sources
are those of 2.2 (``e866a6f``).

What synthesis builds today
---------------------------

Synthesis builds each ``*`` as one operator, with rows of AND gates or
radix-4 digits, whichever rates better. On the 2.2 sources all 40
coefficient products came out as radix-4 digits (``estimate.rpt``: ``16
bits, sum of product 8 x 8 in digits of radix 4, for speed``).

The synthesized netlist shows which operand is recoded. We sorted the cells
in the fan-in of the product registers by the registers that reach them:

=============================  ================  ===========  ===========
cone                           coefficient only  symbol only  both
=============================  ================  ===========  ===========
lane 0, eight Jones products   77                32           1,039
phase rotator, eight products  75                32           1,052
=============================  ================  ===========  ===========

The cells fed only by a coefficient register are the recoder (about 38 for
each coefficient, shared by its four products). The symbol-only cells are
just the 32 inverters of the symbol bits for the negative rows. A symbol
bit drives 23 to 29 select gates (``AO222``, ``AO32``), and a coefficient
bit 3 to 18 cells, apart from the sign bit, which drives the 64 to 79
negations of its rows. So synthesis already recodes the static coefficient,
and no recoder toggles with the symbol. This fits the byte-identical netlist
that an earlier swap of the operands gave.

Structure
---------

``cpr_phase_rotator`` and ``cpr_lane`` recode each coefficient once with
``booth_digits``: four radix-4 digits, each as one-hot selects of +x, -x,
+2x and -2x and a carry-in for a negative digit. ``booth_product`` selects
the four rows of the symbol, inverts each row's sign bit instead of
extending it, and adds the rows, the carry-ins and the constant
``16'hab00``. Every register keeps its name, width and value. A first form,
with a select and an XOR with the sign for each row, synthesized to
1,975.2 um2 both with and without the sign-extension constant.

Synthesis keeps hand-written rows and adders as logic and does not read
them back into its own product unless its script asks for that, which ours
does not. The new netlist has no 8 x 8 coefficient product left (only the
16 squares), and its cones keep the split above: 104 coefficient-only, 32
symbol-only and 1,119 mixed cells in lane 0. ``tools/`` was not changed.

Proof
-----

Before synthesis, a model of ``booth_digits`` and ``booth_product`` was
compared with the signed product over all 65,536 operand pairs, with no
mismatch (a one-off script, not committed).

The equivalence checker compared the stitched netlist of the new tile
(``3_3_stitch``) with a reference built from the 2.2 tile sources
(``git show e866a6f:rtl/...``), through the project's tile job with
``TILE_EQUIVALENCE`` pointed at its own folder. Its verdict:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0; ... instances dropped: 0 in the golden, 647
   in the candidate

We did not list the 647 instances that the checker dropped from the
candidate. The stitched netlist holds the spare islands, which the RTL
lacks. The RTL benches of the tile pass on the recoded sources:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 16 s
   PASS  bench        12 of 12 items passed, 61 s

Figures
-------

Both builds ran the same commands on cores 0 to 3: ``make synth-tile``,
``make route-tile views-tile`` and the tile power run at SS in acquisition
with the 2.2 routed top around the tile (``POWER_TOP_NETLIST`` and
``POWER_TOP_SPEF`` on that top, ``POWER=build/power_2_2``). The unchanged
column is ``eb5dfd0`` with its power recovery stage, the new one
``6f4038b``.

=====================================  ===========  ===========  ========
figure                                 unchanged    recoded      change
=====================================  ===========  ===========  ========
synthesized area (um2)                 1,871.3      1,944.1      +3.9%
synthesized cells                      13,648       14,066       +418
die side (um)                          59.130       60.210       +1.080
acquisition at SS (mW)                 8.100        8.463        +4.5%
tracking at SS (mW)                    7.645        7.965        +4.2%
idle at SS (mW)                        0.529        0.539        +1.9%
final func at SS, setup WNS (ps)       +5.5         +3.2         -2.3
final func at SS, hold WNS (ps)        +39.5        +34.5        -5.0
=====================================  ===========  ===========  ========

The drop-in allows a synthesized tile of 1,850 to 1,915 um2. The recoded
tile leaves that window by 29 um2, and the floorplan, which holds the
utilization at 57.7%, grew the die from 59.130 to 60.210 um. The routed
figures above are therefore on a larger outline than 2.2's.

Logic depth and slack without wires, from ``scripts/logic_depth.tcl`` on
both synthesized netlists (worst path and deepest path in cells):

================  ==========  ==========  ==========  ==========
stage             slack ps    slack ps    depth       depth
                  unchanged   recoded     unchanged   recoded
================  ==========  ==========  ==========  ==========
phase products    55.6        62.7        21 / 25     24 / 24
phase sums        106.5       87.8        23 / 23     20 / 21
Jones products    50.2        59.5        23 / 27     19 / 25
Jones sums        74.5        78.6        22 / 22     23 / 23
slicer            75.8        82.1        28 / 28     27 / 27
squares           88.6        115.5       19 / 20     17 / 22
distance          73.1        53.2        20 / 24     20 / 23
metric            96.5        95.4        20 / 21     20 / 21
window            67.9        72.8        24 / 25     22 / 24
block metric      444.9       314.9       3 / 3       5 / 5
================  ==========  ==========  ==========  ==========

The product stages gain 7 to 9 ps without wires. The stages that the change
does not touch move by up to 27 ps either way, because synthesis draws the
whole tile anew.

Result
------

We do not take this lever. The structure that it asks for is the one that
synthesis already builds from ``*``, and the hand-written form costs 73 um2
more, leaves the drop-in window and draws 0.363 mW more in acquisition at
route. Its extra cells sit in the rows and their sums, which toggle with the
symbol, while the recoder was static in both builds. The recoded products
stay in the history (``6f4038b``) and the next commit restores the plain
products. The data path
saving must come from elsewhere, for example cell choice in the product
stage, where the unchanged tile's products already have 50 ps of slack
without wires.

Not checked
-----------

- Glitch power. Neither figure counts glitches, and no timed gate-level
  run was made.
- The placed power of both builds. The project's power runs read routed
  netlists only, so only the routed figures were taken.
- The equivalence job was not run on a deliberately wrong netlist in this
  work.
- Sign-off's own power, coverage, mutants and the layout checks of the
  recoded tile were not run.
- The unchanged tile was not checked for equivalence again, since its
  sources are those of 2.2.
