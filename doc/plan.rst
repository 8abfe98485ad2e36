Mwanza-CPR specification
========================

Mwanza-CPR is the joint polarization and carrier-phase tracker of a coherent
receiver DSP. It takes one dual-polarization symbol per cycle at 1.25 GHz,
scores every 64-symbol block against a grid of 16 carrier phases times
``LANES`` residual polarization rotations, picks the best hypothesis, refines
its phase with a first-order loop filter, and derotates the block's own
symbols with the refined estimate. The design is one top level (``cpr_top``)
and sixteen copies of one hardened tile (``cpr_tile``), built in ASAP7.

This is speed grade 2.0, with a core clock of 0.8 ns. Releases 1.0 and 1.1
ran at 1.0 ns. The function (estimate holdover included), the ports and their
sides, the register map and the 96-cycle symbol latency are those of 1.1.
Where a 1.x figure is kept, it is there for comparison and is marked 1.x.
Release 2.1 adds spare cells for fixes in metal alone and changes nothing
else (section Spare cells for metal-only changes). Release 2.2 adds one
status flag, ``STATUS.jump`` (section Control, Phase jump flag), and makes
it in metal alone on the routed 2.1 top (section Release 2.2 in metal
alone). Release 2.3 is a new base of both levels, closed from RTL with 2.2's
function, that spends less energy a symbol at the same grade and drops in
for 2.2 (section Release 2.3 power recovery).

The DSP carries 64 such macros, each taking every 64th block of a 64 GBd
carrier, so each macro sees a stream of whole blocks with gaps between them.

This document is the specification. It gives the arithmetic, the pipeline,
the control rules, resets, clocks, the floorplan and the budgets. The ports,
the register map and the order of requests that can meet on one resource are
in the interface document (*Mwanza-CPR interface*).


Parameters
----------

=====================  ======  ==================================================
name                   value   note
=====================  ======  ==================================================
``cpr_pkg::LANES``     4       lanes per tile, 3 or 4 (the metric word is 64 bits)
tiles                  16      one grid phase each
block length           64      symbols
window ``W``           1..16   blocks, from the ``WINDOW`` register
in-to-out latency      96      cycles, for every symbol
decision latency       22      cycles, requirement 26
=====================  ======  ==================================================

``LANES`` is a package constant, so the top instantiates the tile with no
parameter override. Five lanes would need an 80-bit metric word, which the
256x64 history memory cannot hold.


Arithmetic
----------

All values are two's complement unless marked unsigned.

Formats
~~~~~~~

* A symbol is ``{y_q, y_i, x_q, x_i}`` from bit 31 down. Each component is
  8 bits with six fraction bits, so 1.0 is 64.
* A rotation coefficient (``cos``, ``sin``) is 8 bits with six fraction bits.
* The slicer level ``A`` is an 8-bit unsigned number in the same scale.
* The estimate is a 12-bit unsigned phase in units of 2*pi/4096. The loop
  filter keeps it as a 16-bit accumulator with four fraction bits.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Every rotation output is the sum of two 16-bit products, then

.. code-block:: text

   r = sat8((p0 + p1 + 32) >>> 6)        sat8(v) = min(127, max(-128, v))

``>>>`` is an arithmetic shift, so the rounding is half up (towards plus
infinity). The sum needs 17 bits and the shift result 11 bits before
saturation.

Phase rotation
~~~~~~~~~~~~~~

A tile rotates both polarizations by its phase ``(c, s)``:

.. code-block:: text

   xi1 = R(xi*c - xq*s)     xq1 = R(xi*s + xq*c)
   yi1 = R(yi*c - yq*s)     yq1 = R(yi*s + yq*c)

where ``R`` is the rounding and saturation above. These are 8 products.

Jones rotation
~~~~~~~~~~~~~~

Each lane then applies its real Jones rotation ``(a, b)`` across the two
polarizations:

.. code-block:: text

   xi2 = R(xi1*a - yi1*b)   xq2 = R(xq1*a - yq1*b)
   yi2 = R(xi1*b + yi1*a)   yq2 = R(xq1*b + yq1*a)

These are another 8 products per lane.

Slicer and distance
~~~~~~~~~~~~~~~~~~~

Each of the four components ``v`` of the lane's output is sliced:

==========  ======================================
modulation  decision ``d``
==========  ======================================
QPSK        ``A`` if ``v >= 0``, else ``-A``
16QAM       ``3A`` if ``v >= 2A``, ``A`` if ``0 <= v < 2A``,
            ``-A`` if ``-2A <= v < 0``, ``-3A`` if ``v < -2A``
==========  ======================================

The error ``e = v - d`` always fits 9 bits for every ``A`` from 0 to 255,
because ``v`` lies in [-128, 127] and each decision region bounds ``e`` to
[-255, 255]. The squared distance of a symbol is

.. code-block:: text

   dist = (e0^2 + e1^2 + e2^2 + e3^2) >> 6          (unsigned, at most 4064)

Block metric and window sum
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane's block metric is the sum of the 64 distances of a block, saturated at
65,535 after every addition. Its window sum is the exact sum of the metrics of
the last ``W`` whole blocks that the tile scored. The largest window sum is
16 x 65,535 = 1,048,560, which is below 2^20, so the 20-bit window sum can
never saturate and carries no saturation logic.

The window sum is kept recursively. With ``fill`` the number of blocks in the
window (0 to ``W``) and ``old`` the metric of the block ``W`` blocks back,
read from the metric history:

.. code-block:: text

   if fill < W:   sum = sum + m;        fill = fill + 1
   else:          sum = sum - old + m

A tile's result for the block is valid only when ``fill`` equals ``W`` after
the update. The lane result is the smallest window sum over the enabled
lanes, and the lowest lane index wins a tie. A tile with no enabled lane has
no result.

Selection and loop filter
~~~~~~~~~~~~~~~~~~~~~~~~~

Among the tiles that gave a valid result for the block, the smallest window
sum wins, and the lowest tile index wins a tie. The winner's grid angle
``phi`` (12 bits, from its ``GRID`` register) drives the filter:

.. code-block:: text

   est = acc[15:4]
   err = ((phi - est + 512) mod 1024) - 512         (in [-512, 511])
   acc = (acc + ((err * 16) >>> g)) mod 65536       (g = FILTER.shift, 0..7)

The error is unwrapped to the quarter turn because QPSK and 16QAM are
unchanged by a quarter-turn rotation. With no valid result the accumulator
holds. Each update also latches the winner's lane index, whose Jones
coefficients the derotator uses.

Derotator
~~~~~~~~~

The derotator applies the phase rotation with the coefficients of the
estimate, then the Jones rotation of the winner's lane, with the same
arithmetic as a tile. The coefficients of the estimate come from a quarter-wave
table of 65 entries:

.. code-block:: text

   a = ((est + 8) >> 4) mod 256        q = a[7:6]      p = a[5:0]
   S[p] = floor(64 * sin(2*pi*p/256) + 0.5)      for p = 0..64

   q   sin        cos
   0   S[p]       S[64-p]
   1   S[64-p]    -S[p]
   2   -S[p]      -S[64-p]
   3   -S[64-p]   S[p]

The table lives in its own module, generated by a script beside the
reference model. At reset the derotator holds estimate 0 and the Jones pair
``(64, 0)``, which passes symbols unchanged.


Block framing
-------------

A block is 64 consecutive cycles with ``in_valid`` high, the first of them
with ``in_start`` high. ``in_start`` is ignored while ``in_valid`` is low.

* A block is whole when its 64th symbol arrives.
* A drop of ``in_valid``, or a new ``in_start``, before the 64th symbol ends
  the block as broken. A new ``in_start`` also begins the next block.
  A symbol with ``in_start`` always begins a block, so an ``in_start`` on what
  would be the 64th symbol leaves the block broken at 63.
* A valid symbol that is not inside a block (after a whole or broken block and
  before the next ``in_start``) is passed to the output but never scored.
* Blocks are numbered by a 4-bit count of whole blocks. A broken block takes
  no number, writes no metric history and leaves every window sum and fill
  count unchanged, except that a restart at its start still clears them. The next whole block therefore subtracts the same old
  metric exactly once.
* A broken block sets the sticky ``STATUS.broken`` bit and counts in
  ``COUNT.broken``. Its symbols leave with the held estimate.

The tiles frame blocks by the same rule from ``sym_valid`` and ``sym_start``,
so a tile and the top always agree on which blocks are whole.


Control
-------

Scoring
~~~~~~~

The core samples ``CTRL.run``, ``CTRL.track`` and ``CTRL.hold`` at each
block start (the
cycle in which the input register holds a symbol with ``in_start``). The
block is scored if ``run`` was 1 then. Clearing ``run`` therefore stops
scoring at the end of the block in progress, and setting it starts scoring at
the next block start.

At that block start the core also chooses the block's tile set:

* acquisition (``track`` = 0): every tile in ``TILE_EN``;
* tracking (``track`` = 1): the tiles ``k-1``, ``k``, ``k+1`` and ``k+2``
  (mod 16) that are also in ``TILE_EN``, where ``k`` comes from the pending
  estimate described below;
* an unscored block: no tile.

A tile that is in the set of a block but was not in the set of the previous
block start (whole, broken or unscored) restarts its window. Every window
also restarts at the first block start after the core has seen ``run`` at 0,
because the locked registers can change only while ``run`` is 0, and a
window must never hold blocks scored with two settings.

Tracking set
~~~~~~~~~~~~

At the end of every whole block ``n`` not held the core computes
``k = est[9:6]`` from the estimate in force at that moment, which is always
the estimate after block ``n-1``, because block ``n``'s own decision is made
22 cycles later. A write of ``EST`` also sets ``k``, from the written value
(``k = value[9:6]``), and wins over the end of an unscored whole block in the
same cycle. The set for the next block start uses the ``k`` in force. A gap or
a broken block between blocks changes nothing, so the set does not depend on
the timing of the stream. After reset ``k`` is 0.

Busy and register locks
~~~~~~~~~~~~~~~~~~~~~~~

``STATUS.busy`` is 1 while ``run`` is 1, while a scored block is in
progress, and until the last scored block has left the decision pipeline,
whether it produced a new estimate, held the old one or was broken. The grid,
rotation, slice, window, filter, tile-enable, lane-enable and estimate
registers can be written only while ``busy`` is 0. A write to any of them
while busy returns PSLVERR and changes nothing. ``CTRL`` and ``STATUS`` can
be written at any time.

The broadcast drains ``busy`` for 20 cycles after its own stage, so it
falls after edge 22, the edge at which the derotator loads the last block's
estimate and Jones pair, and a locked write reaches the core at edge 23 at
the earliest. After a broken block ``busy`` falls at the same edge, counted
from the cycle that broke it. That is one cycle of margin (two in 1.x). A change of the
decision latency must move the drain with it.

Enables and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~

* ``tile_en`` gates only the tile's input register, and each lane's enable
  gates that lane's own copy of the rotated symbol. A disabled lane or tile
  therefore holds every multiplier operand.
* Later stages are gated by their stage valids and drain the block in flight.
  A tile's root gate closes only when every stage valid is 0, so a tile that
  leaves the set still reports the last block it scored.
* ``restart`` clears a tile's window sums and fill count, after any block
  still in flight in the tile has updated its window. A block that a tile
  scored whole before it left the set therefore always reports.
* Every enable is registered inside the level that owns its gate, on the
  ungated clock, one cycle ahead of the data it gates. The top decides a
  block's enables from the block start in its input register. The symbol then
  passes two alignment registers in the strip, so that the enables reach each
  tile's ports one cycle ahead of the block's first symbol.

Broken blocks and decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A decision is made for every whole scored block. With no valid tile result
the estimate and Jones pair hold and ``DECISION`` is unchanged. A broken block
makes no decision.

Holdover
~~~~~~~~

When the equalizer upstream loses the signal, the loop filter would follow
noise. The host sets ``CTRL.hold`` to freeze the estimate, and clears it to
resume tracking from the frozen value.

A whole scored block that started with ``hold`` at 1 is scored and decided
as usual, so ``DECISION``, ``COUNT``, ``STATUS`` and ``busy`` behave as
without ``hold``. Its decision changes none of these:

* the accumulator, and with it the estimate that ``EST`` reads;
* the estimate and the Jones pair held by the derotator;
* the tracking centre ``k``, which is not taken at the end of the block.

The first whole scored block that starts with ``hold`` at 0 updates them
again, exactly as without holdover. A block's decision is made 22 cycles
after its last symbol, when the next block may already have started, so the
``hold`` sampled at a block start travels with that block. It is passed to
the decision stage at the end of the block, only when the block is whole. A
broken block therefore never changes the flag of a decision still pending.

``hold`` locks nothing. ``EST`` can be written only while ``busy`` is 0, and
such a write sets the accumulator, the derotator's estimate and the tracking
centre ``k`` whatever ``hold`` is, so the host can place the estimate during
holdover and tracking resumes from the placed value. In tracking, every held
block's set is chosen from the ``k`` in force, that of the last whole block
not held or of the last ``EST`` write.

Phase jump flag
~~~~~~~~~~~~~~~

``STATUS.jump`` (bit 2) marks a decision far from the estimate. Each
decision with a winner sets it when its phase error lies outside -128 to
+127 codes, about 11.25 degrees and a quarter of the unwrapping range. The
phase error is the ``err`` that the loop filter takes (section Selection
and loop filter), the winner's grid angle minus the estimate in force,
modulo 1024 as a signed 10-bit number.

The flag is sticky and is cleared by a write of 1 to bit 2. It is 0 after
``rst_n`` and keeps its value through ``presetn``, as every core register
does. Around a decision it behaves as follows:

* A decision of a held block sets it as well, against the held estimate,
  so in acquisition a held estimate that drifts a quarter of the range from
  the best hypothesis is seen.
* A block without a winner raises no decision pulse and leaves it.
* A broken block makes no decision and leaves it.
* A write to ``EST`` neither sets nor clears it. The next decision's error
  is taken against the written estimate.
* A set and a write of 1 in the same core cycle leave it set, as for
  ``broken``.

The filter's error register holds ``err`` as ``error[9:0]``. A signed
10-bit value lies in -128 to +127 exactly when bits 9, 8 and 7 are equal,
because such a value is an 8-bit number with its sign extended. The test is
therefore ``error[9:7]`` not all equal. ``error`` and the decision pulse
load on the same edge, so the set sees its own block's error.

In acquisition every enabled tile is scored, and the flag marks a decision
two grid steps or more from the estimate. In tracking the set is the tiles
``k - 1`` to ``k + 2`` around ``k = est[9:6]``, and the flag sees only part
of the set's upper edge. With a uniform grid of angles ``64t + o`` (tile
``t``, offset ``o`` from 0 to 63) and the estimate's fraction
``f = est[5:0]``, the estimate is ``64k + f`` modulo 1024, and a winner at
``k + j`` has the error ``64j + o - f``. Because ``o - f`` lies in -63
to +63, the four tiles of the set give these errors:

==========  ===============  ============  ===================
winner      error            range         ``jump``
==========  ===============  ============  ===================
``k - 1``   ``o - f - 64``   -127 to -1    never
``k``       ``o - f``        -63 to +63    never
``k + 1``   ``64 + o - f``   +1 to +127    never
``k + 2``   ``128 + o - f``  +65 to +191   only when ``f <= o``
==========  ===============  ============  ===================

For example, with ``o`` = 32 and ``est`` = 360 (``k`` = 5, ``f`` = 40),
tile 7 wins at +120 and tile 4 at -72, and ``jump`` stays 0 while the phase
leaves the set. Held blocks in tracking are scored on the ``k`` in force,
taken from the held estimate or from a write of ``EST``, so the same bound
holds in holdover in tracking. The flag is therefore
specified for acquisition and for holdover in acquisition, and in tracking
only to this bound. A symmetric tracking alarm would need the block's own
centre carried to its decision, four more flops, and is not part of 2.2.


Pipeline and latency
--------------------

Edges are counted after the last symbol of a block is on the input pins, so
the input register captures it at edge 1.

=====  ==================================================================  =====
edge   stage                                                               1.x
=====  ==================================================================  =====
1      input register and framing (strip)                                  1
2-3    broadcast alignment, two stages (strip)                             2-3
4      spine register (channel)                                            4
5      tile input register                                                 5
6-7    phase rotation products, then sum, round and saturate               6-7
8-9    Jones products, then sum, round and saturate                        8-9
10-11  slice and error, then squares                                       10-11
12-13  distance sum, then block accumulator                                12-13
14     window sum                                                          14
15     lane minimum, tile result register                                  15
16     spine result register (channel, beside the tiles)                   none
17-18  spine minimum, two stages: pair, then minimum (channel)             16-17
19     strip minimum and winner                                            18
20-21  filter error, then accumulator                                      19-20
22     estimate and Jones pair at the derotator                            21
=====  ==================================================================  =====

The estimate of a block is therefore visible 22 cycles after its last symbol
was on the pins, four under the requirement of 26.

Every symbol leaves exactly 96 cycles after it entered: a symbol on
``in_data`` in cycle ``c`` is on ``out_data`` in cycle ``c + 96``, with
``out_valid`` high, whatever the control state. The decision, the derotator
and the egress make up the part after a block's last symbol:

==========================================  ======  ======
part                                        2.0     1.x
==========================================  ======  ======
decision (last symbol to the derotator)     22      21
derotator                                   5       5
egress                                      6       7
after the block's last symbol               33      33
block's first symbol to its last symbol     63      63
in to out                                   96      96
==========================================  ======  ======

The sum after the last symbol is fixed at 33. Every register added on the
decision path or in the derotator therefore comes out of the egress, and the
cycles between the decision latency and its requirement are not spare for
the output path. The egress keeps six stages. Its wire from the strip to the
east pins is about 260 um, which at 0.8 ns needs far fewer stages, and the
rest make the latency up.

The symbol buffer makes the delay up in front of the derotator. It has an
output register in 2.0, so the derotator loads its estimate and Jones pair
together with a symbol that carried ``in_start`` at the end of cycle
``c + 85`` for a symbol on the pins in cycle ``c`` (``c + 84`` in 1.x). That
is the first cycle in which the decision of its own block can be visible
(63 + 22). The decision of any later block is visible at the earliest in
cycle ``c + 86``, since that block's last symbol comes at least 64 cycles
after ``c``. So every symbol of a block leaves with the estimate and Jones
pair after its own block's decision, or the held pair when there was none.
A valid symbol outside a block leaves with the pair that was loaded at the
last block start. The derotator's output is registered in cycle ``c + 90``
and the egress takes it to the pins in cycle ``c + 96``.

``out_phase`` is the estimate used for the symbol. ``out_data`` and
``out_phase`` keep their last values while ``out_valid`` is 0, and are 0
after reset.

Short hops at 0.8 ns
~~~~~~~~~~~~~~~~~~~~

We estimated each 1.x path at 0.8 ns by taking 200 ps off its 1.x slack.
Every hop that this put below zero is listed below with its remedy. The
remedies were taken in this order:

* floorplan and drive, for the hops that are bound by their wire;
* cell choice, meaning synthesis and repair at the 0.8 ns clock with LVT and
  SLVT cells (SLVT was 7.9% of the tile and 5.4% of the top in 1.x, against
  the 35% allowed);
* a faster multiplier or square structure;
* a register, only where nothing else closes the stage, counted in the
  latency sum above.

The 2.0 figures come from the risk-path run on the layout of commit
``4a2d054`` (tile ports at 520 ps in and 600 ps out, minimum -20 ps), with
both netlists and the tile's parasitics on each copy: setup at SS and hold
at FF, flat. The last three rows are hops that the estimate put between 0
and +50 ps. All figures are in ps. The SRAM pins are not in the risk-path
run; sign-off's timing check covers them at every corner.

.. list-table::
   :header-rows: 1
   :widths: 26 14 26 22 12

   * - hop
     - 1.x slack less 200 ps
     - remedy
     - 2.0 setup at SS
     - 2.0 hold at FF
   * - spine register to tile input
     - -9
     - floorplan and drive: spine registers in the channel beside the tiles, repair buffers on the channel wire
     - +115.2
     - +59.9
   * - phase rotation products (tile input register to products)
     - -135
     - cell choice
     - +34.9 (sums +43.2)
     - +47.8
   * - Jones products
     - -154
     - cell choice
     - +23.2 (sums +44.5)
     - +42.7
   * - squares
     - -146
     - cell choice
     - +33.7 (slice and error +46.1)
     - +36.1
   * - distance sum
     - -119
     - cell choice
     - +21.4 (block and window sums +34.2)
     - +49.5
   * - tile result to the spine's pair stage
     - -56
     - register: the spine result register, one cycle in the latency sum
     - tile to result register +352.8, result register to pair stage +76.7
     - +46.7 and +25.6
   * - pair stage to spine minimum
     - -118
     - cell choice
     - +66.0
     - +30.9
   * - spine minimum to winner
     - -29
     - drive and cell choice
     - +72.0
     - +39.3
   * - inside the loop filter
     - -33
     - cell choice
     - +107.9 (winner to filter error +52.7)
     - +34.5
   * - derotator products
     - -120 and -115 (+80 and +85 at 1.0 ns)
     - cell choice
     - +22.3 within the derotator
     - +17.1
   * - flat worst inside a tile (tile 7, +29 at 1.0 ns)
     - -171
     - cell choice
     - +21.4 within the tiles
     - +19.6
   * - estimate to the derotator and the strip's gates
     - +18
     - cell choice
     - +98.0
     - +46.8
   * - clock gate enables in the tiles
     - +25
     - none needed
     - +74.7
     - +88.4
   * - clock gate enables in the spines (now the result gate's OR of eight valids)
     - +43
     - none needed
     - +93.3
     - +86.2

No faster multiplier or square structure was needed, and one register was
added. The 2.0 layout before the spine result register missed on the hop
from the tile result to the pair stage, by 2.7 ps at the top's final timing
and by 1.3 ps flat. At the first 2.0 placement the tile's worst placed slack
at 0.8 ns was +20.8 ps and the top's +45.8 ps.


Memories
--------

Symbol buffer
~~~~~~~~~~~~~

Two ``fakeram7_128x64`` banks hold two symbols per word, and bit 0 of the
word address picks the bank. The buffer is a circular delay of fixed length
in cycles. A word is written every second cycle and read every second cycle,
and each bank is written and read in alternate cycles, never both in one
cycle. The valid and start flags travel beside it in flip-flops. A bank is
enabled only for pairs that hold a valid symbol, so an idle stream leaves
both banks idle.

Metric history
~~~~~~~~~~~~~~

One ``fakeram_256x64`` holds ``LANES`` 16-bit metrics per word at address
``{block mod 16, tile}``. After each whole block the top writes the metric of
each tile that reported one, then reads, for each tile, the metric of
``W`` blocks before the next block and loads it into that tile by
``hist_load``. Writes come before reads, so with ``W`` = 1 the next block
subtracts the metric just written. At most 32 accesses fall into one
64-cycle block.

Memory models
~~~~~~~~~~~~~

The kit has no model of ``fakeram7_128x64``, and its ``fakeram_256x64`` model
ORs each write into the old word. Both wrappers are simulated with our own
replace-on-write models in RTL and netlist simulation. Both SRAMs have only a
typical timing view, so their timing is derated by 10% and figures that rest
on them are estimates. Their power is taken as given under Budgets, IR
drop.


Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous at the
pins. Each is synchronized in its own domain by two scan flip-flops, and all
logic uses the synchronized reset synchronously, because no ASAP7 scan
flip-flop has an asynchronous reset. Each reset pin is also synchronized into
the other domain. A reset needs both clocks running. Outside reset, ``pclk``
may stop at any time and ``clk`` while no symbol is in flight; an APB access
then waits for the stopped clock.

Each reset must be held for at least 50 ns, with both clocks running. That is
10 ``pclk`` cycles, which covers the synchronizers of both domains and the
clearing of the handshake on both sides, and 62 ``clk`` cycles, which is
longer than the core's deepest pipeline that a reset must clear.

=====================  ===============================================================
event                  effect
=====================  ===============================================================
``rst_n`` alone        The core, the tiles and every core register return to their
                       reset values. Symbols in flight are lost, and ``out_valid`` is
                       0 until symbols entered after the reset leave. Symbols on the
                       input during reset and in the first 2 cycles with
                       ``rst_n`` high are dropped, and from the third cycle on
                       every symbol is accepted. A rise of ``rst_n`` inside the
                       setup window of a clock edge can add one cycle, because
                       the pin is asynchronous. APB accesses complete with
                       PSLVERR and no effect until the APB side sees the core
                       released, at most 4 ``pclk`` cycles after ``rst_n`` rises.
``presetn`` alone      The APB slave is reset and ``apb_ready`` stays 0, so no
                       access is accepted. The core keeps its registers and keeps
                       processing symbols. An access held by the master across the
                       end of the reset is taken as soon as the slave is released.
both                   Both sides are reset. The handshake toggles are 0 on both
                       sides when both are released, from any start state.
=====================  ===============================================================

APB crossing
~~~~~~~~~~~~

An access crosses by a request toggle and an acknowledge toggle, each through
a ``cpr_sync``. Address, write flag and write data are held stable while the
request crosses, and read data and the error flag while the acknowledge
crosses. Read data and the error flag load only when the core executes an
access and take no reset, so a core reset while the acknowledge crosses
leaves them as they are. Both toggles are held at 0 while either reset is asserted, on both
sides, using each domain's own copy of both resets, and no access starts
until both sides are released. This aligns the toggles after any combination
of resets, from any start state, so no access is replayed or completed early.

While the APB side sees the core in reset, an access completes at once with
PSLVERR and no effect.

Clock gates
~~~~~~~~~~~

Every clock gate is an instance of ``cpr_clock_gate``, the only module that
names the kit's gate cell. It ORs its reset input into its enable, so a gated
flip-flop is clocked while its reset is asserted and takes its reset value.
Each instance takes its domain's synchronized reset there, but the gate of
the core's response registers, which take no reset (section APB crossing),
has it tied to 0. Its test enable comes from ``scan_en``.


Clocks, modes and test
----------------------

=========  =====================  =========  ======  ==================================
clock      func                   shift      1.x     note
=========  =====================  =========  ======  ==================================
``clk``    0.8 ns (1.25 GHz)      10 ns      1.0 ns  core, from the southwest corner
``pclk``   5.0 ns (200 MHz)       10 ns      5.0 ns  APB, asynchronous to ``clk``
=========  =====================  =========  ======  ==================================

Setup uncertainty is 30 ps and hold 10 ps. Timing is signed off at SS 0.63 V
100 C for setup and at FF for hold, with 5% OCV derates on cells and nets and
10% on the SRAMs. Capture uses the functional paths with ``scan_en`` at 0,
so ``func`` covers it.

Crossings
~~~~~~~~~

Every crossing between the clocks, and every asynchronous input, is bounded
by ``set_max_delay -ignore_clock_latency``, with its hold check cut.

=======================================  =======  ==================================
path                                     bound    note
=======================================  =======  ==================================
request and acknowledge toggles          0.8 ns   into the first synchronizer stage
``rst_n`` and ``presetn``                0.8 ns   into the first synchronizer stages
request address, write flag, write data  1.0 ns   held while the request crosses
response data and error flag             1.0 ns   held while the acknowledge crosses
=======================================  =======  ==================================

The toggles and the reset pins are bounded at one core period. The held
buses keep 1.0 ns, the longest bound of the design. The core reads the
request buses two ``clk`` edges after the first synchronizer stage can see
the toggle, so they have more than a core period to settle. The read mux that
takes them had +92.2 ps against 1.0 ns in 1.1 and would miss a 0.8 ns bound
by about 108 ps. The APB side loads the response only after the synchronized
acknowledge has changed.

Scan and clock gates
~~~~~~~~~~~~~~~~~~~~

Full scan: every flip-flop is a scan flip-flop. Each tile has two chains. The
top has nine, chains 0 to 7 on ``clk``, each through its own top flip-flops
and the chains of four tiles, and chain 8 for the ``pclk`` flip-flops. No
chain crosses a clock domain or ends on the first stage of a synchronizer.
The scan ports are declared in the RTL with the outputs tied low, and the
chains are stitched after placement.

Clock gates: one at each tile's root (tile enable or any stage valid), one per
pipeline stage group (stage valid), and one per lane stage (lane enable and
valid). The APB registers are gated by their write strobes.


Floorplan
---------

.. code-block:: text

    +------+---+------+----+------+---+------+----+------+--+
    |SRAM  |   |t3 FN |c01 | t7 N |c12|t11 FN|c23 |t15 N |  |
    |256x64|log|t2 FN | s  | t6 N |   |t10 FN| s  |t14 N |  |
    |SRAM  |ic |------+-p--+------+---+------+-p--+------+--+-> out_* (h12)
    |128x64|   |t1 FN | i  | t5 N |   |t9 FN | i  |t13 N |  |
    |SRAM  |   |t0 FN | ne | t4 N |   |t8 FN | ne |t12 N |  |
    +------+---+------+----+------+---+------+----+------+--+
    clk, rst_n, pclk, presetn, apb_*, scan_* at the southwest corner
    in_* at mid-west

* The tile is square and starts at 58% utilization. Its signal and clock pins
  are on its west edge on M4, with the clock pin at mid-edge. It routes on M1
  to M5 and its supply pins are M5 stripes.
* Columns 0 and 2 are mirrored (FN), so each pair of columns faces one spine
  channel (c01, c23). The spines carry the tile interfaces, the spine
  registers, the result registers and the spine minimum. Tiles 0 to 7 use the west spine and 8 to
  15 the east one.
* Every channel between tiles is 12 um or less. The backs of the tiles face
  c12 and the strip.
* The SRAMs stand against the west edge with their M4 pins facing the strip.
  The symbol banks sit at mid-height beside ``in_*``.
* ``out_*`` leave the east edge at the middle channel h12, which carries the
  egress pipeline.
* The top routes to M7 over the tiles. Its grid uses M6 and M7 over the whole
  die and M8 and M9 above, and joins the tiles' M5 stripes.

The tile outline, die size and channel widths are derived from the grade's
own first synthesis and given under Budgets, Size.


Budgets
-------

Clock
~~~~~

The root buffer at the southwest corner drives a trunk to the crossing of c12
and h12, an H bar along h12 to both spines, and a bar in each spine to the
eight tile clock pins. Horizontal legs run on M6 and vertical ones on M7 at
double width and spacing, with LVT buffers. The strip's own flip-flops and
the SRAMs hang on a branch balanced against the tiles' internal latency.
Insertion must stay within 595 ps and skew within 100 ps, measured flat
across both levels at SS with the 5% late derate on every arrival, on the
rising and on the falling edge.

The route to the farthest tile clock pin was 465 um in 1.x (462 um
measured), not the 630 um first assumed. The 2.0 tile is 59.13 um square
(core 56.97 um) against 57.24 um in 1.x (3,276.4 um2). The route crosses
about 6.5 tile sides, so it grows by about 6.5 x 1.89 = 12 um to about
477 um. We keep the 1.x split of at most 320 ps in the top and 230 ps in the
tile, on either edge and with the derate counted, which leaves 45 ps of the
595 ps.

Skew, not insertion, is the tight figure. 1.x kept 105 ps of insertion
margin but only 12.5 ps of skew (87.5 ps, on the falling edge). Both edges
are budgeted, because the trees' rise and fall delays differ and the clock
gates' latches open on the falling edge. Skew splits into four parts:

* the tile's own spread, from its clock pin to its flops;
* the spread of the top's arrivals at the 16 tile clock pins;
* how far the strip's flops and the SRAMs arrive before the earliest tile
  flop;
* how far they arrive after the latest tile flop.

The strip's branch is balanced to the tiles' mean arrival on both edges, so
the last two parts stay small. The first two bound the tiles' own range,
and the skew is that range plus the two offsets.

==========================  =======  ===========  =======  ===========
share (ps)                  rising   ``4a2d054``  falling  ``4a2d054``
                            budget   layout       budget   layout
==========================  =======  ===========  =======  ===========
tile spread                 40       26.8         42       35.6
spread at the tile pins     20       19.1         22       20.2
strip and SRAMs, early      25       18.5         25       11.3
strip and SRAMs, late       5        1.7          5        0
margin                      10                    6
skew                        100      65.9         100      67.2
==========================  =======  ===========  =======  ===========

The tile's spread was 40 ps on its falling edge in 1.x. The first 2.0
layout, with the tile ports at 600 ps, had its SRAMs 37 ps ahead of the
earliest tile flop and 95.1 ps of skew on the falling edge. The layout of
commit ``4a2d054``, flat at SS with the derate, in ps:

======================  ================  ================
group                   rising            falling
======================  ================  ================
top's own registers     396.9 to 454.0    423.1 to 484.2
SRAMs                   399.3 to 462.9    423.6 to 483.7
tile flops              415.4 to 461.2    434.4 to 490.3
top to the tile pins    281.9             300.4
tile in place           179.4             189.8
insertion               462.9             490.3
skew                    65.9              67.2
======================  ================  ================

At FF the same layout has 288.4 and 299.6 ps of insertion and 59.2 and
62.3 ps of skew, rising and falling.

Tile ports
~~~~~~~~~~

Tile inputs and outputs go straight to or from flip-flops, through one port
buffer each. Budgets count from the mean clock arrival at the tile's flops.
The 1.x split of 700 ps outside the tile would leave the tile about 45 ps at
0.8 ns, so the split was derived again:

=======  ==============  ===========  ============================================
ports    outside (max)   min          what lies outside
=======  ==============  ===========  ============================================
inputs   520 ps          -20 ps       spine register and channel wire
outputs  600 ps          0            channel wire and the spine's result and
                                      history registers beside the tiles
=======  ==============  ===========  ============================================

We found the split on the layouts. The first 2.0 layout, built with 600 ps
outside on every port and a minimum of 0, left the top's side of the
spine-to-tile hop +101.4 ps, while the tile missed setup on its inputs
(hist_load to the 64 enables of old_metric, with hold buffers in front).
At 550 ps the tile still missed by 4.6 ps at sign-off's timing, and at 520
ps it has +6.3 ps setup and +5.1 ps hold. The tile therefore keeps 280 ps
of the cycle on its inputs, 250 ps after the setup uncertainty, for the
pin-to-flop paths with their hold buffers and the early clock of its input
registers (they sit about 35 ps ahead of the mean arrival). The top's side
kept +115.2 ps at 520 ps.

The minimum input delay is -20 ps, not 0, because the top's earliest data
reached a tile pin 19.1 ps ahead of the mean clock arrival at that tile's
flops on the first 2.0 layout (flat at FF). On the layout at 520 ps the
same figure is -10.9 ps. Flat timing at FF prints it on every layout, so
that the minimum can be compared with it.

Hold on the hops between the levels is judged flat at FF, because the
enable hop kept only +20.3 ps in 1.x. The hold column of the hop table
above gives each hop's 2.0 figure. The flow repairs hold to 10 ps in the
tile and 20 ps in the top.

Top ports
~~~~~~~~~

The top's port budgets count from the mean clock arrival at the port
registers:

==========================  ========  ========  ======  ===============
ports                       clock     2.0       1.x     share of period
==========================  ========  ========  ======  ===============
``in_*``, input             ``clk``   320 ps    400 ps  40%
``out_*``, output           ``clk``   360 ps    450 ps  45%
``apb_*``, both ways        ``pclk``  2.5 ns    2.5 ns  50%
==========================  ========  ========  ======  ===============

Against 1.x, the input budget takes 80 ps from the equalizer and the output
budget 90 ps from the demapper. The equalizer and the demapper must clock
their registers with the same insertion delay as this block, which is the
integration requirement that makes these budgets hold. The integration notes
give both changes and the clock arrival at the port registers for each
corner.

IR drop
~~~~~~~

The 3% static drop budget is shared between the levels, because their drops
add: 0.5% in the tile and 2.5% in the top (1.x: 0.75% and 2.25%). Release
1.0 measured 0.228% in the tile and 1.889% in the top at SS. The tile used
under a third of its share, and the top's current grows with the clock, so
the top gets the larger share. Both shares hold at the slow corner (SS,
0.63 V, 100 C), where the current and the leakage are highest; TT is
reported beside it. Where the drop map shows a shortfall, the grid is
strengthened there. The power window is not moved to lower the drop.

The tile is fed over its own supply pins, which the top's grid reaches from
above. The top is fed at points that stand for the DSP's bumps, not along
every strap.

The DSP is a flip-chip die, and the kit ends at M9 without a bump or
redistribution layer, so the bump array over this block is an assumption of
this specification:

* VDD and VSS bumps alternate in a checkerboard at 43.2 um pitch, which is
  two pitches of the top's M9 strap pairs (21.6 um), so that every bump lies
  over straps of its own net. Bumps of one net are then 61 um apart on the
  diagonal and 86.4 um along a row, which is the spacing of a fine-pitch
  copper-pillar array.
* Each bump has a 20 um square landing on M9. The grid is fed on the M9
  straps of the bump's net under that square, at points 2 um apart, since
  one point a bump would put the whole current into one strap's end.
* The first VDD bump stands at (12.1, 15.66) um from the block's
  lower-left corner, and the array covers the block as far as whole pads
  fit. The 2.0 outline still takes 7 columns and 6 rows, 21 bumps of each
  net.

The drop is judged at the power of the acquisition workload's window, the
heaviest of the three, with the tiles' own power. The SRAMs' power for the
drop is their Liberty power and the 3.75 mW of the limits (``macro_mw``),
as the sign-off command reads them: 3.75 mW is the 3 mW assumed at 1.0 GHz
scaled with the clock, and their Liberty gives about 3.5 mW at 1.25 GHz. In
1.x the block drew about 116 mW at SS, or 9 mA a VDD bump. Scaled with the
clock alone, the top's 1.889% of 1.0 would be about 2.36%, close to its
2.5% share, so the 2.0 figure is taken from sign-off's drop check on the
2.0 layout, and the grid is strengthened only where its drop map asks. The integration notes give the bump positions;
the DSP's array must put at least these bumps over the block, or the top's
share has to be analysed again with the real array.

Size
~~~~

With ``LANES`` at 4, the most lanes that the 64-bit metric word holds, the
first synthesis at 0.8 ns came out under the 2.0 estimate, so the planned
sizes were corrected down to it. Nothing was padded or cut to meet them.
Counts are in cells.

==============  ==========  ============  ===============  =======  ========
level           1.x         2.0 estimate  first synthesis  planned  ceiling
                planned                   at 0.8 ns
==============  ==========  ============  ===============  =======  ========
tile            12,500      15,000        13,648           13,700   30,000
top (own)       12,000      13,500        12,647           12,700   27,000
==============  ==========  ============  ===============  =======  ========

The ceilings are those of the sign-off limits, with a size ratio of 1.0, so
each is the limit itself.

The outlines come from the grade's own synthesis at 58% starting
utilization:

=============================  =============================================
item                           2.0
=============================  =============================================
tile die                       59.13 um square, core 56.97 um square
tile utilization at floorplan  58.09% with tap cells, 57.52% without
top die                        317.034 x 253.530 um (80,380 um2)
channels c01 and c23           11.718 um
channel c12 (tile backs)       2.214 um
channel h12                    9.990 um
strip                          50.544 um wide
=============================  =============================================

No die-area goal is locked, and the floorplan checks hold the layout to
this outline. Each level is held to 35% SLVT cells of its own.

Power
~~~~~

Power is measured on three workloads of the testbench: acquisition (every
hypothesis), tracking (the four tiles nearest the estimate) and idle (valid
low). Standard-cell power at idle must be at most 15% of acquisition, and in
tracking at most 40%, measured at SS on the routed netlists with TT
reported beside. At least 92% of flip-flops sit behind a clock gate, and
disabled tiles' multiplier inputs must not toggle in tracking.

Dynamic power grows with the clock and with the added registers. The limits
stay ratios of the same workloads, so they carry over from 1.x unchanged.


Spare cells for metal-only changes
----------------------------------

Release 2.1 is release 2.0 with islands of spare cells in the base layers of
both levels, so that a later fix of a few gates and flops can be made in
metal alone. It is a drop-in for 2.0. The RTL, the synthesized netlists,
the ports, the pin shapes and order, the outlines (tile 59.13 um square, top
317.034 x 253.530 um), the constraints, the function and the latencies are
those of 2.0. Only the layouts change.

What a fix needs
~~~~~~~~~~~~~~~~

A fix that the spares must serve is a few gates on a control or enable cone
(a clock gate enable, a valid, a register decode, a saturation or a
compare) and at most a few flops (a delayed flag, a sticky bit), each under
its own enable. The one real fix so far, the 1.1 holdover change, put gates
on the loop filter's accumulator gate enable and on the estimate update,
and added three registers under three different clock gates. It was placed
with new cells in the base layers, which a metal-only change cannot do.

A tile fix is made once in the tile's view and lands in all 16 copies. A
top fix can fall in the strip (APB registers, symbol buffer control,
selection, loop filter, derotator), in a spine channel (broadcast and
result registers, spine minimum) or in h12 (egress).

Fix budget
~~~~~~~~~~

In a metal-only change no base cell may be moved, resized or swapped in
threshold, so the cone's own driver stays as it is and the spares must be
fast. The kit's xp cells are barred, so the spare gates are SLVT x2. We
budget for the usual fix, an AND term on a clock gate enable made of a
NAND2 and an inverter from an island within 12 um (Manhattan) of the cone's
driver, with the wire running out to the island and back.

``make fix-budget`` times that fix from the kit's Liberty at SS, with the
late derate of 1.05 on cells and nets and the kit's signal wire RC. The
driver is ``AO21x1`` RVT, which drives 37 of the tile's 45 clock gate
enables in 2.0, and the sinks are an ``ICGx1`` and an ``ICGx8DC`` enable
and an ``SDFHx1`` data pin. The cost is the sink's slack lost to the fix, in
ps (*Control cones of the 2.0 layouts*):

=====================  ========  ============
spare gates            distance  cost
=====================  ========  ============
NAND2x2, INVx2 SLVT    12 um     53.4 to 55.5
NAND2x2, INVx2 SLVT    19 um     69.1 to 70.7
NAND2x2, INVx2 SLVT    25 um     81.5 to 83.8
NAND2x1, INVx1 RVT     19 um     101.8 to 105.3
=====================  ========  ============

The fix budget is therefore 56 ps at 12 um, not the 45 ps first estimated.
About 20 ps of it is the driver, which now drives the wire to the island
and cannot be upsized, and each wire takes under 2 ps.

The top's clock gate enables come from other drivers as well. The same run
times the fix behind the five that drive 77 of its 95 enables, all in RVT:

=========  =====================
driver     worst cost at 12 um
=========  =====================
AO21x1     55.5 ps
NAND2x1    46.2 ps
AO32x1     57.8 ps
INVx1      47.1 ps
OR2x2      42.8 ps
=========  =====================

AO32x1 costs 1.8 ps more than the budget. The budget stays 56 ps, because
every flat cone keeps far more margin than either figure. The other 18
enables (OR3x1 to OR5x1, OAI21x1 and NOR2x1) are not timed.

The hold side of a fix is timed at FF against the 10 ps hold uncertainty:
a spare flop on an ungated leaf launches through the island's INVx2, or
its NAND2x2 and INVx2, into a design flop 12 um away whose clock passes a
clock gate. The spare flop and the gate are taken on one leaf, so the
capture clock is later by the gate and any leaf buffer below it, which is
an upper bound. Behind an ``ICGx1`` with three flops or an ``ICGx8DC``
with 17, hold keeps +12.0 ps with the inverter alone. Behind an ``ICGx1``
that drives a ``BUFx12f`` leaf of 32 flops (a clock 36.7 ps later) the
inverter alone misses by 8.5 ps, and the island's BUFx2 (+8.0 ps at FF,
14.3 ps at SS) still leaves it 0.5 ps short. Such a fix takes the NAND2 as
well (+0.9 ps) or a buffer of a second island.

Control cones
~~~~~~~~~~~~~

Every control cone should keep the fix budget as setup slack at SS, so that
a fix on it still closes. ``make risk-paths`` times each cone as a group of
its own (clock gate enables, valids, register loads, the accumulator gate
enable and the estimate update) and prints its margin against 56 ps, flat
across both levels and on the tile alone. A tile fix is signed off on the
tile alone against the port budgets, so the tile's cones are judged there.

On the 2.0 layouts every flat cone keeps the budget. The tightest are the
tiles' root gate enable (+74.7 ps), the spines' report gate enable
(+93.3 ps) and the broadcast's alignment gate enable (+98.0 ps). The
accumulator gate enable keeps +187.3 ps and the estimate update +254.5 ps.
On the tile alone, the registers that load from the tile's pins fall below
it:

==========================  =====  ====================================  ========  ========  =======================
cone                        level  endpoints                             2.0 at    meets     in 2.1
                                                                         SS        56 ps
==========================  =====  ====================================  ========  ========  =======================
history load enable         tile   ``u_ctrl.old_metric*``, select of     +8.1      no        not fixable in metal
                                   the hold mux from ``hist_load``                             alone
history loaded flag         tile   ``u_ctrl.history_loaded``             +11.9     no        not fixable in metal
                                                                                               alone
input valid and start       tile   ``u_ctrl.input_valid``,               +14.4     no        not fixable in metal
                                   ``u_ctrl.input_start``                                      alone
tile and lane enables       tile   ``u_ctrl.tile_enable``,               +15.8     no        not fixable in metal
                                   ``u_ctrl.lane_enable*``                                     alone
restart request             tile   ``u_ctrl.restart_request``            +19.7     no        not fixable in metal
                                                                                               alone
==========================  =====  ====================================  ========  ========  =======================

The tile's worst path at sign-off (+6.3 ps) ends on the same
``old_metric`` registers, through the data leg of their hold mux. Each of
these paths runs from a tile pin through the hold buffers that the -20 ps
minimum input delay needs, and a hold buffer costs about twice at SS what
it gives at FF. Taking out enough of them to reach 56 ps would leave hold
at FF below the tile's 10 ps repair target on every one (they keep +4.9 to
+26.2 ps in 2.0), and moving the registers on the tree trades hold for
setup in the same way. No cell choice or placement in the tile gives them
the budget, so a fix on these conditions is made before the spine's
registers in the top, which keep 118.8 ps of margin, or behind the tile's
own registers. Every other control cone must keep the budget in 2.1.

Measured from the drivers of the cones rather than from their registers,
three cones of the routed 2.1 top lie beyond the near rule. Their drivers
were placed by repair after the islands, and the 2.1 base layers take no
new island, so these cones are not fixable in metal alone either. A fix on
them is made at their registers, each 1.7 to 5.5 um from an island, or
waits for new islands in a later base.

========================================  =====================  ========
cone                                      driver                 distance
========================================  =====================  ========
``tile_sym_valid`` of both spines         AND2x2 (repair)        20.3 um
``tile_sym_start`` of both spines         NOR2x2                 18.5 um
``u_spine_0.tile_rst``                    INVx8 (repair)         13.1 um
========================================  =====================  ========

The spare checks read this list from ``flow/top/spares_out_of_reach.tsv``,
report the listed drivers apart and fail on a listed driver that lies
within reach.

Island contents
~~~~~~~~~~~~~~~

An island holds 15 cells with 2.25 um2 of cell area, placed into the free
sites of the legalized placement nearest the island's site, so that no
placed cell has to move for it:

============  =====  ================================  =============================================
cell          count  type                              connection
============  =====  ================================  =============================================
scan flop     2      ``SDFHx1`` RVT                    clock pin on the tree and ungated, SE and SI
                                                       tied, out of the chains
clock gate    1      ``ICGx1`` RVT                     clock pin on the tree, enable tied low, output
                                                       open
inverter      2      ``INVx2`` SLVT                    input tied
buffer        1      ``BUFx2`` SLVT                    input tied
NAND2         2      ``NAND2x2`` SLVT                  inputs tied
NOR2          2      ``NOR2x2`` SLVT                   inputs tied
AOI21         1      ``AOI21x1`` SLVT                  inputs tied
OAI21         1      ``OAI21x1`` SLVT                  inputs tied
XOR2          1      ``XOR2x2`` SLVT                   inputs tied
tie cells     2      ``TIEHIx1``, ``TIELOx1`` RVT      one high, one low
============  =====  ================================  =============================================

The flops are the design's own scan flop and the clock gate is the
design's own type, as synthesis and the scan swap place them. The kit has
no AOI21 or OAI21 in x2, so those two are x1. The gates cover an AND or OR
term on an enable (NAND2, NOR2 and the inverters), a hold mux for a flop's
own enable (AOI21 or OAI21), a compare bit (XOR2) and a repowered net
(buffer). The tie cells hold the spares' inputs and give a fix a constant.

The flops hang on the tree directly, so the tree builder balances and times
them as it will a used flop. A fix gives one its own enable through spare
gates (a hold mux from an AOI21 or OAI21 and an inverter), or stitches it
into a chain in metal. The flops are not put under the spare clock gate,
because two flops under one gate tied low could not serve a delayed flag
and a sticky bit, which need an enable each. The spare clock gate serves a
flop that needs a gate of its own. A flop moved behind it is clocked one
gate later than the islands' ungated flops, which the fix's own timing
must take. We have not measured that step.

SDFHx1 has no reset, and the design's flops take their synchronous reset
through D. A used spare flop therefore needs the reset term on D as well
(an AND of the data with the inverted reset, from a NOR2 or an AOI21), and
the enable of its gate must be open while reset is asserted, as a design
enable net that carries the reset term is.

The spare gates and tie cells turn dont_touch once the tree is built. The
islands' tie nets are dont_touch from the spare stage on, since placement's
repair would otherwise give every tied input a tie cell of its own.

Sites and distance rules
~~~~~~~~~~~~~~~~~~~~~~~~

Islands stand by the control logic, not on a grid:

* every clock gate, control register and enable driver lies within 12 um
  (Manhattan) of an island, the distance of the fix budget;
* every other flop lies within 25 um of an island.

The distance runs from the instance's centre to the island's centre, the
mean of its cells' centres. A clock gate is any ``ICG`` cell, its enable
driver the cell that drives its enable behind any repair buffers, and a
control register a flop whose name matches the level's control patterns
in the flow settings: the valids, starts, enables, counters, settings and
state of ``u_ctrl`` in the tile, and in the top the APB slave's request
and response state, the registers, the broadcast, ingress and symbol
buffer control, the selection valid, the whole loop filter, the stage
valids of the derotator and egress, the metric history's control and each
spine's valids, selects and tile settings.

Channel c12 (2.214 um, less two macro halos of 1.08 um) and the 1.35 um
gaps between stacked tiles have no free rows, and a tile's back is
hardened area, so none of them can take a top island.

The sites are found on the placement, in three steps:

* After global placement the level is legalized, and a greedy cover puts
  each new island on the point that takes in the most points still
  uncovered, first the control points within 9 um and then the other
  flops within 22 um. The 3 um kept in hand are for the cells that
  repair and legalization still move. The tree builder moves each clock
  gate to its sinks, so a gate is sited at the mean of its sinks.
* Placement's repair and legalization move a few control cells farther
  than that (up to 15.6 um in the top), so at the end of placement the
  rules are read again and islands are added where they fail.
* The mean of its sinks misses a few gates by tens of um, so once the tree
  is built the control points are read again where they stand, islands are
  added wherever one lies outside 9 um (8 um in the top, where repair
  after the tree moves enable drivers by several um), and the tree is
  built again with their flops on it. Each new tree moves a few gates
  anew, so the top repeats this three times at most.
* In the top, repair after the tree still moves enable drivers and adds
  new ones (an inverter of the setup repair ended 16.6 um from an island
  on the first 2.1 layout). After the repair of the global routing stage,
  the last full repair, the control points are read once more, and an
  island is added wherever one lies outside 8 um. New islands hang their
  flops and clock gate on the nearest leaf of the register tree that feeds
  flops, so the tree is not built again; a leaf that feeds only clock gates
  lies a gate's depth early and is passed over. After the tree, control cells moved by at most
  2.9 um on the first 2.1 layout.

Each spare cell goes into the free sites of the legalized placement
nearest its island's site, and is then firm, so that no later legalization
moves it off its island.

Counts
~~~~~~

The rules give these counts on the 2.1 layouts (closing run at ``cdeb9ac``):

=====  ============  ============  ==========  ==========  =======  =====  ===============
level  spare stage   end of        after the   after       islands  cells  share of the
                     placement     tree        global                      level's own
                                               routing                     cells
=====  ============  ============  ==========  ==========  =======  =====  ===============
tile   20            1             1           (none)      22       330    2.4% of 13,648
top    68            7             19          1           95       1,425  11.2% of 12,669
=====  ============  ============  ==========  ==========  =======  =====  ===============

The top's spare stage gives 63 islands for control points, 4 for other
flops and the ``pclk`` island. Its tree stage added 18, 1 and 0 islands in
its three rounds. The routed top has every control cell within 8.0 um of
an island and every other flop within 20.8 um.

The top needs more than twice the 40 islands and 600 cells first expected,
because its 815 control points (95 clock gates, 93 enable drivers and 627
control registers) lie along both spines and h12 as well as in the strip,
and a 9 um cover along a channel needs an island about every 18 um. The
count is what the rules give. Each spare is named
``spare_<island>_<role>``. The spare stage lists its islands in
``reports/spares.tsv`` of each level, the end of placement its own in
``reports/spares_place.tsv``, the tree stage in ``reports/spares_tree.tsv``
and the top's global routing stage in ``reports/spares_route.tsv``. The
scan stitch skips the first two lists, and the others come after it.

The top's spare flops and clock gates hang on ``clk``, except in one
island that the spare stage puts at the mean place of the APB slave's 85
``pclk`` registers, whose flops and clock gate hang on ``pclk``. A fix in
the APB slave therefore has flops and a clock gate of its own clock, and
needs no crossing.

Using a spare
~~~~~~~~~~~~~

A metal-only fix changes wires and vias only:

* In the tile it may change M1 to M5 and the vias between them. In the top
  it may change the top's routing layers, M1 to M7 and their vias. No base
  cell changes, and neither does the grid on M8 and M9.
* A used flop gets its enable through a spare gate from an existing enable
  net (a hold mux), or from the spare clock gate, with the gate's enable
  driven from a design enable net that carries the reset term.
* Its clock is already on the tree, ungated, so the tree does not change.
* It stays off the scan chains, or is stitched into a chain in metal. A
  stitched flop needs the chain report and the shift run updated.

The sign-off configuration of a fix freezes the released 2.1 layout. Its
``[frozen]`` table takes that layout as ``start`` and keeps
``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``ports``. Its
``layers`` are the layers that must stay as they are, which in the top are
the grid's V7, M8, V8 and M9, not the routing layers that the fix may
change. The check then fails on any base cell that was added, moved,
resized or swapped, fill included. An ``except`` entry needs its own
reason.

The spare gates and their tie nets are dont_touch, which also refuses a
new connection, so a fix lifts dont_touch for its edit and sets it again
afterwards. The tie nets lose a pin, so their wires are routed again too.
The spare checks expect every spare tied with its output open, so after a
fix they need the list of the spares it used.

``make metal-trial`` makes one such fix on the routed top as a trial
(*Metal-only fix trial on the top*). It splices the report gate enable of
the metric history through the NAND2 and inverter of the island 4.9 um
from its driver. Only connections changed, and 5 nets were routed again.
The sign-off command's frozen, equiv, rtl, slack, electrical, routing and
lvs checks passed on the patched top. The cone lost 16.7 ps of setup at
SS, less than the budget, because that enable runs 69 um to its gate and
the spare inverter took over the long wire from the driver. A cone whose
gate sits next to its driver has not been tried.

After the tree is built the spare gates and tie cells are dont_touch, so no
repair uses, resizes or removes them. The spare flops and the clock gate
stay free for the tree builder. Equivalence stays RTL against the routed
netlist, with the spares' outputs unobserved. The cell accounting gives the
spares a class of their own.

Budgets
~~~~~~~

* Clock gating. In 2.0, 1,821 of the tile's 1,893 flops are gated (96.2%)
  and 3,727 of the top's 3,793 (98.3%). The tile's 44 ungated spare flops
  give 94.0%, and the 92% limit would be reached at 86. The top's 190 give
  93.6% (3,727 of 3,983). The spare clock gates gate no flop.
* Power. One island's clock pins take 3.14 uW at SS and 1.25 GHz, and its
  cells leak 514 nW. The 447 islands over the 16 tiles and the top (16 x 22
  + 95) add about 1.4 mW of clock pins and 0.2 mW of leakage, and their
  leaf buffers and wires add to that. The closing run at ``cdeb9ac``
  measured idle at 12.07 of 141.36 mW (8.5%), against 9.13 of 140.75 mW in
  2.0 (6.5%), under the limit of 15%.
* Clock tree. The spare sinks load the tree, so the clock budget is run
  again on both edges against 595 ps of insertion and 100 ps of skew.
* Density. The spares take rows that the repair and hold buffers used in
  2.0, where the tile closed at +6.3 ps setup and +5.1 ps hold. The density
  near the critical stages is therefore read after the spares are placed and
  before the trees are built.
* Utilization. The starting utilization stays 58%, so the outlines do not
  change. The tile's 22 islands add 49.5 um2 to its 3,245.6 um2 of rows
  (1.5 points); after routing it is at 69%, against 68% in 2.0. The top is
  at 78% after routing, as in 2.0.


Release 2.2 in metal alone
--------------------------

Release 2.2 is the routed 2.1 top with the phase jump flag (section
Control, Phase jump flag) added in its wiring, from the top's spare
islands. It is the first functional change that the spares carry. Each base
cell keeps its place and size, and the pins, outline, tile and budgets are
those of 2.1. The tile's views and GDS stay 2.1's byte for byte, and the
latencies stay 22 cycles for a decision and 96 for a symbol.

In release 2.2 (commit ``e866a6f``) the 2.1 base was the same sources
with a macro that left the flag and its wiring out, and the top's layout
was built from that base. Since 2.3 the flag is plain RTL, and the 2.2
recipes rebuild only from the release's own commit (``make rebuild-release
COMMIT=e866a6f``). The 2.2 synthesis of the top had 12,673 cells against the
base's 12,669.

Logic
~~~~~

The flag takes about ten gates, one flop and one clock gate, all in the
strip between the loop filter and the register file. In the RTL's names:

===========  ===================================================================
term         logic
===========  ===================================================================
test         ``u_loop_filter.error[9:7]`` not all equal, two XOR2 and an OR
set          the test and the decision pulse ``decision_valid``
clear        the STATUS write decode (``writes & select_status``) and
             ``request_wdata[2]``
gate enable  set, clear or the core reset ``rst``
flop input   set and not ``rst``
read term    ``select_status``, the flag, no write and no ``rst``, ORed into bit 2
             after the base's read mux, ahead of the response register
===========  ===================================================================

A set with a clear in the same cycle opens the gate and loads the set, so
the set wins as it does in the RTL. Four points differ from the RTL's view
of the same logic:

* The spare clock gate is a bare ``ICGx1``. The RTL's wrapper ORs the
  synchronized reset into each gate's enable (section Resets, Clock gates),
  so the reset term must be wired into the spare's enable, or the flag
  keeps its power-up value through reset.
* ``SDFHx1`` has no reset, so the flop takes ``rst`` through D as the design
  flops do.
* The response register loads 0 on a write and in reset. The term is ORed
  in after the base's own qualification, so it must carry both itself:
  it is active only with no write and no ``rst``. A STATUS read is never
  refused, so ``refused`` needs no term.
* ``SDFHx1`` has QN only, so the flag comes into every term as its
  complement, and the read term takes it through an inverter.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

``make jump-cones`` compares the 2.1 synthesis with that of the 2.2 sources
in the equivalence checker, with registers paired by name or behaviour,
and lists what differs in ``reports/cones.tsv``: the data of
``u_regs.response_rdata[2]``, and the new flag register and its clock gate,
which have no partner. The edit's recipe must cover exactly these points,
and the stage stops on any other.

The recipe (``flow/eco/jump_edit.tcl``) maps each function onto the
island's cell types: ``INVx2``, ``BUFx2``, ``NAND2x2``, ``NOR2x2``,
``AOI21x1``, ``OAI21x1`` and ``XOR2x2``, all SLVT, the scan flop ``SDFHx1``
and the clock gate ``ICGx1``. With ``e`` the complements of ``error[9:7]``
from the flops' QN, ``r`` the core reset and ``q`` the flag's QN:

=============  =======  ==========================================================
cell           type     function
=============  =======  ==========================================================
upper, lower   XOR2     ``e9 ^ e8`` and ``e8 ^ e7``
inside         NOR2     error within -128 to +127 (neither XOR true)
set            NOR2     ``decision_valid`` (from its QN) and not inside
idle           NOR2     neither set nor ``r``
data           NOR2     neither idle nor ``r``: the set without the reset
decode_n       NAND2    not (the STATUS write decode of ``broken``'s enable)
data_n         INV      not ``request_wdata[2]``
enable         OAI21    set, clear or ``r``: ``NOT((decode_n | data_n) & idle)``
flag_live      NOR2     the flag and not ``r``: ``NOR(q, r)``
flag_held      INV      its complement
read_select    NAND2    not (``select_status`` and not ``request_write``)
read           OAI21    bit 2 of the response: ``NOT((read_select | flag_held) & read_bar)``
flag, gate     SDFHx1,  the flag and its clock gate
               ICGx1
=============  =======  ==========================================================

``read_bar`` is the output of the base's read mux for bit 2, which an
inverter used to drive onto the response register. The register's D is cut
from that inverter and joined to ``read``, so the base term stays in the
OR and the inverter is left with no load.

The stage finds each base signal by query, never by a net's number:
registers by their RTL names, the STATUS select as the OR partner of the
broken flag in the read mux, the write decode as the other AND term of the
broken flag's enable, and tree signals (``scan_en``, the core reset, the
decision pulse, ``request_write`` and ``request_wdata[2]``) as the copy of
the right polarity whose pins lie nearest, among those whose wires keep to
M4. Every copy of ``request_wdata[2]`` has wire on M5 or above, so the
nearest is taken and the stage lists it in ``reports/jump_mapping.txt``;
the frozen check then guards that net's upper wire, which the router kept.
The broken flag stands in for the STATUS decode when the flag's island is
chosen, since its enable and read terms are the decode's loads. Each mapped
cell then takes the free spare of its type nearest the
centre of its loads and its fan-in, in two passes, starting with the flag
and its gate in the island nearest the error register and the broken
flag. The spares used, from ``reports/spares_used.tsv`` and
``reports/jump_mapping.txt`` of ``build/cpr_top_2_2`` (distance of the
spare from the centre it was placed by):

======  ==================  =============  ===============  =========
island  spare               cell           term             distance
======  ==================  =============  ===============  =========
00      ``flop_1``          SDFHx1         flag             4.5 um
00      ``gate``            ICGx1          flag_gate        1.6 um
00      ``oai21``           OAI21x1        enable           1.2 um
00      ``nor2_0``          NOR2x2         idle             5.7 um
00      ``nor2_1``          NOR2x2         data             1.8 um
00      ``nand2_1``         NAND2x2        decode_n         0.9 um
00      ``inv_0``           INVx2          data_n           1.1 um
33      ``nor2_1``          NOR2x2         set              1.8 um
33      ``nor2_0``          NOR2x2         flag_live        3.3 um
33      ``inv_1``           INVx2          flag_held        1.2 um
33      ``nand2_1``         NAND2x2        read_select      2.8 um
02      ``oai21``           OAI21x1        read             1.2 um
93      ``xor2``            XOR2x2         upper            4.5 um
93      ``nor2_0``          NOR2x2         inside           3.9 um
06      ``xor2``            XOR2x2         lower            5.6 um
======  ==================  =============  ===============  =========

That is 15 cells over five islands, against the 13 over three that the
plan expected. The read term's reset qualifier and the split of the set
and read terms between the loop filter's corner and the response register
take the extra two cells and islands. Only connections change: ties lifted,
spare pins connected, and the response bit cut and rejoined. No base cell is
added, moved, resized or swapped.

Scan
~~~~

The used flop keeps full scan. It is stitched in metal into the ``clk``
chain whose link it lengthens least, one of chains 0 to 7. Its SI takes the
net that fed the next element's SI, its SE goes on the nearest ``scan_en``
leaf, and the next element's SI moves to the new flop's QN. The flag went
into chain ``scan_in[1]`` ahead of ``u_regs.whole_count[9]``, taking over
the hold buffer that fed it, at no added wire by the Manhattan estimate.
That chain grows from 464 to 465 flops, and the chain report
(``reports/scan_chains.txt``) that the scan shift run, the spare checks and
the hand-off's scan description read is written with the new length. The
stage stops if the report has no summary line for the chain.

Clock gate and hold
~~~~~~~~~~~~~~~~~~~

The used clock gate keeps its clock pin on the tree as placed. Its enable
takes the set, clear and reset terms, and its test enable goes on
``scan_en`` as on the design's other clock gates. The flag flop's clock pin
moves from its tree leaf to the gate's output, so the flop is clocked one
gate delay later than before.

That delay comes off the hold of each path into the flag flop's D and SI,
from the error register, the decision pulse, the core reset and the chain's
previous flop. Hold at FF must cover it. The STATUS decode and the write
data end at the gate's enable, which is clocked by the undelayed leaf, and
hold from the held write data is not timed, as for every crossing. No base
cell can be added, so the spare buffers are the only delay cells, and a
path short of hold would take a spare ``BUFx2``. In the stage's own timing
on extracted wires, the flag's D keeps +43.4 ps of hold at FF and its SI
+10.0 ps, which is the top's worst hold at FF after the change (+16.1 ps
before). No buffer was needed.

Branches, layers and masks
~~~~~~~~~~~~~~~~~~~~~~~~~~

A branch from a buffered tree is taken from the nearest leaf of that tree,
not from its root. This holds for ``scan_en`` (the flop's SE and the gate's
test enable), the core reset (the gate enable and the flop input) and the
clock (the gate's clock pin, which is on its leaf already). A branch from a
root would run a long wire across the strip and load a driver that the tree
was not built for.

The edit keeps the wires of the base nets that it branches from where the
router allows, and routes its new connections on M2 to M4. The 2.1 trial
ripped each touched net and routed it again on M2 to M7, which changed V6
and M7 for two gates and left only V7 to M9 as they were, so 12 masks
(*Metal-only fix trial on the top*). Three steps keep the 2.2 edit lower:

* The incremental global route starts with the signal and clock layers set
  to M2 to M4, so the touched nets get guides there.
* The detailed router routes the touched nets first, on their guides'
  layers, and keeps the top's own layer range for everything else. Setting
  its top layer to M4 instead routed anew every net with wire above M4.
* A tree signal branches from the nearest leaf whose wire keeps to M4. The
  router had moved the M5 wire of a reset leaf that an earlier run took.

Of the 37 nets that the edit touches, 15 are new, 12 only gain a pin and
keep their wires, and 10 lose a pin and are routed anew: seven tie nets,
the clock leaf that the flag flop leaves, the response bit's old D net and
the chain link. The frozen check counts 37 rerouted nets, so no other net
moved. The islands hold no antenna diode, so an antenna fault could only be
cured by routing, and the stage stops on any antenna or rule fault that the
router leaves.

The frozen table of the change's sign-off lists each layer that did not
change, so that the frozen check proves the mask count. It lists V4 to M9,
and the check passes. A trial table that also listed M1 failed on the
``VIA12`` landings of the new pins, so the change alters M1, V1, M2, V2, M3,
V3 and M4: 7 masks.

Budgets
~~~~~~~

* Set and read paths. The set path (error register, the test, the AND with
  the decision pulse, the flop's input logic) and the read path (the flag,
  the select term, the OR into bit 2, the response register) are new paths
  with a whole 0.8 ns cycle inside the strip. Their setup is set by the
  wire between the islands used, not by the 56 ps fix budget, which holds
  for a gate inserted into an existing cone.
* Read mux. Bit 2 of the read mux is such a cone. Its 2.1 slack at SS is
  read before the term is inserted and compared with the fix budget.
* Read path. Its select and ``request_write`` legs start at the held
  request registers of the APB handshake, so they are crossings under the
  1.0 ns bound, and ``request_write`` into ``read_select`` is a new such
  endpoint. Only the flag's leg into the response register is a core path
  of one cycle.
* Clear path. The clear starts at the held write data
  (``u_apb_slave.request_wdata[2]``), so it is a crossing under the
  existing 1.0 ns bound (section Crossings), like the clear of ``broken``.
* Gated flops. The flag flop moves from the tree to its own gate and adds no
  ungated sink, so the top's gated figure rises by one flop from 3,727 of
  3,983.
* Drop and power. The drop and the power ratios move by one flop's share.

Everything else keeps the budgets of 2.1.

Sign-off and tests
~~~~~~~~~~~~~~~~~~

The change has its own sign-off configuration, ``signoff/cpr_top_2_2.toml``,
which must pass with ``--release``. It takes the top's locked limits, and
the 2.2 RTL and its synthesis, so that equivalence holds the routed netlist
to the 2.2 RTL. Its ``[frozen]`` table starts from 2.1's routed top and
keeps the base layers, pins, pin order, outline and ports and the unchanged
upper layers. The project's 2.1 checks all run on the patched top:

* flat timing at SS and FF with the tile, and the clock budget on both
  edges;
* the risk paths and the control cones, with the set and read paths listed;
* drop, the power ratios and the toggle check, gated flops and SLVT;
* gate-level simulation of the whole bench and the new case on the routed
  netlist, and the decision and symbol latency;
* scan shift through every chain, and four-state;
* the spare checks against the list of used spares;
* the drop-in check against 2.1, and the hand-off views with their checks.

The model generates a new directed case, ``jump``. It decides blocks whose
phase errors are -129, -128, +127 and +128 codes and the range ends -512
and +511, in acquisition and in holdover in acquisition. In tracking it has
a winner at ``k + 2`` that sets the flag, one at ``k + 2`` with the
fraction above the offset that does not, and one at ``k - 1``, which never
does. It also has a broken block, a write of 1 to clear alone and in the
cycle of a set, an ``EST`` write, and ``rst_n`` with the flag set followed
by an access in the first cycle after it.

The locked bench and the latency bench are not edited and must pass, with
the locked bench's cases regenerated from the model. The hand-written
extra benches that read ``STATUS`` as a literal change with the patch, each
read with its reason. In the gate bench's reset values run, the first block
decides tile 5 at +291 codes against the reset estimate 0, which sets the
flag, so ``STATUS`` reads 0x7, and a write of 0x4 then leaves 0x3. The new
lines enter the mutant runs, and no bar is lowered.

Figures of the change
~~~~~~~~~~~~~~~~~~~~~

From the 2.2 closing run (*Release 2.2*): the stage's log, the change's
sign-off and the project checks on the patched top.

==================================================  ==================================
figure                                              value
==================================================  ==================================
cones that differ                                   ``response_rdata[2]`` data, the flag,
                                                    its clock gate
islands and spares used                             5 islands, 15 spares; 1,410 left,
                                                    90 of 95 islands whole
flag flop's chain                                   ``scan_in[1]``, 464 to 465 top flops,
                                                    now inverting
read mux bit 2, setup at SS on the 2.1 top          +156.1 ps (risk-path script on a copy
                                                    of the 2.1 layout)
read mux bit 2, setup at SS after the term          +147.9 ps (8.2 ps of the 56 ps budget)
set path, setup at SS and hold at FF                +466.2 and +50.8 ps (error bits),
                                                    +536.1 and +43.4 ps (decision pulse)
flag gate enable, setup at SS and hold at FF        +321.4 and +64.5 ps
flag to response bit 2, setup at SS and hold at FF  +530.4 and +51.6 ps
hold at FF into the flag's SI                       +10.0 ps (stage), the top's worst;
                                                    sign-off's top hold at FF +10.1 ps
                                                    (2.1: +13.9 ps)
base cells added, removed, resized, moved           0, 0, 0, 0
nets rerouted                                       37
router and antenna faults                           0 and 0
masks changed, and which                            7: M1, V1, M2, V2, M3, V3, M4
==================================================  ==================================



Release 2.3 power recovery
--------------------------

Release 2.3 is a new base of the tile and the top, closed from RTL, with
2.2's function (the jump flag is plain RTL), ports, register map, latencies,
outlines, pins and spare rules. It drops in for 2.2. The goals are sign-off's
``power_mw`` of 7.25 mW for the tile (1.0's energy a symbol at 1.25 GHz) and
145.7 mW for the top, and 127.2 mW of cells in acquisition at SS on the
project's workload (2.2's 141.36 mW less 10%). Setup and hold at sign-off
stay no lower than 2.2's (tile +8.0 and +5.6 ps, top +28.0 and +10.1 ps,
flat +16.0 and +9.3 ps), or are listed with their path.

Where the energy went
~~~~~~~~~~~~~~~~~~~~~

The breakdown of the routed 2.2 levels (``make power-breakdown``, record
*Power breakdown of the 2.2 tile and top in acquisition*) puts the tile at
6.694 pJ a symbol against 1.0's 6.026 pJ, with the same registers. The
combinational cells take 0.553 pJ of the 0.668 pJ rise: cells of drive x2
grew from 2,522 to 4,156 and SLVT cells from 1,076 to 2,702. The Jones
rotations take 0.357 pJ of it and the phase rotator 0.080 pJ. The clock
network rose 0.093 pJ, 0.044 pJ of which is the 44 spare flops, which DR-18
keeps on the tree ungated. Net switching is the largest class (2.475 pJ,
37%), then combinational internal power (1.473 pJ) and the flop clock pins
(1.470 pJ, which grew 0.048 pJ, nearly all of it the spare flops).

Levers
~~~~~~

The specification's candidate levers, with what each gave. The trials ran
the tile flow from RTL with the routed 2.2 top around the trial tile, and
were judged by the project's tile power session (copy ``g_tile[6]``,
acquisition at SS, no delays) and the flow's final setup at SS (record
*Power levers of release 2.3*). The project's power runs read routed
netlists and a tile runs from RTL to route in three minutes, so the levers
were judged at route, not at placement.

=============================================  ==========================  ==========================
lever                                          trial                       outcome
=============================================  ==========================  ==========================
data path: recode on the static coefficient    synthesis already does it;  not taken
                                               by hand +73 um2, +0.36 mW
data path: operand order                       same netlist                nothing to take
data path: squares from the magnitude          +52.7 um2, +0.096 mW at     not taken
                                               sign-off
cells: recovery after the routes' repair       -3.2% (2.2 netlist)         taken
cells: recovery on placement estimates         +8.5%, the routes' repair   not taken
                                               took SLVT back
synthesis weight on the ports' activity        0.3: -3.6%, 0.6: -5.5%      taken at 0.5 (area)
                                               (with recovery)
clock: tree clusters of 64                     -4.4% with recovery on the  taken
                                               2.2 netlist; 99 buffers
                                               against 111 in the
                                               release; -0.010 mW at
                                               sign-off on the weighted
                                               netlist
clock: spare flops' clock pins                 0.055 mW a tile             not taken (DR-18)
wire: broadcast and spines                     not tried                   open
top: synthesis weight                          +1,000 cells at 0.6         not laid out
top: recovery                                  margin 70 ps (risk paths)   taken
=============================================  ==========================  ==========================

The levers taken:

- Cells. A recovery step in each level's global-route stage, after the
  routes' repair, moves a cell to a higher threshold and then to a smaller
  drive where every setup slack around it stays above the margin (20 ps in
  the tile, 70 ps in the top) and no hold slack falls under the hold
  margin. It keeps every cell of the control cones (from each clock gate's
  enable and each control register's data back to registers and ports),
  every cell on a clock's way to the registers (by a walk of the clocks),
  and every cell without a timed path, and the design rules are repaired
  after it. The top's margin keeps the 56 ps of a metal-only fix in every
  control group of the risk paths: at 35 ps the register file's loads fell
  to 46.2 ps.
- Synthesis. The tile is synthesized with a power weight of 0.5 on the
  activity of its ports in the bench's acquisition run (copy ``g_tile[6]``,
  the one the tile's power session reads). Clock gating stays off, so the
  clock gates remain the RTL's own. The weight selects cells and sizes by
  what moves, and takes SLVT in the synthesized tile from 23.4% to 4.7%.
  The activity is a simulation of the locked bench, so a change of its
  cases or of the simulator synthesizes the tile again.
- Clock. The tile's tree clusters up to 64 registers under a buffer.

What they add up to
~~~~~~~~~~~~~~~~~~~

They do not reach the goals. The release's tile signs off at 7.640 mW
against 7.25 mW (2.2: 8.050 mW), 5.1% down, and the top at 152.65 mW
against 145.7 mW (2.2: 159.31 mW): sixteen tiles at 122.24 mW, the SRAMs
at 21.82 mW and the top's own cells at 8.59 mW (2.2: 8.68 mW). The
project's cells in acquisition come to about 134.8 mW against 127.2 mW. The goals stay as locked, and each miss stands
on the pending list with the release's figure and what limits it.

Four attempts were each laid out from RTL and judged by sign-off's own
power and by the breakdown (record *Power levers of release 2.3*, section
Attempts on the sign-off figure): the recovery alone gave 7.834 mW, with
the synthesis weight 7.650 mW, with the tree's larger clusters 7.640 mW
(the release), and squares taken from the error's magnitude 7.736 mW with
52.7 um2 more at synthesis, so that one was not taken.

What limits the recovery is the part that does not move with cell choice.
The registers, and with them the flop clock pins, stay, since no data path
register is removed. The products are already recoded on the coefficient.
A larger synthesis weight leaves the drop-in area window (1.0 gives
1,937.2 um2), which would make 2.3 a new outline, and a smaller recovery
margin costs setup that the tile no longer has: its setup at sign-off is
+6.3 ps against 2.2's +8.0 ps. Net switching, the largest class, moves
only with fewer toggles at the same registers.

Setup at sign-off comes out below 2.2's at every level (tile +6.3, top
+1.7 and flat +10.1 ps, against +8.0, +28.0 and +16.0 ps), and flat hold
at FF at +8.7 ps against +9.3 ps. The top's and the flat worst path is the
scan input ``scan_in[5]`` to tile 11's chain in the functional mode, from
a pin that stays at 2.2's place. Each is listed with its path in the
release's notes rather than closed.

Area and depth
~~~~~~~~~~~~~~

The outline is fixed at 2.x's 211 rows. The floorplan check counts taps and
allows 58% within a point. The synthesized tile at weight 0.5 is
1,894.1 um2, 58.4% without taps and 58.9% with them, so about 2 um2 of
room is left, and any change of synthesis must read the check again. At
0.6 (1,902.5 um2) the check read 59.19% and failed. Recovery and the tree
act after placement and leave the starting figure as it is (DR-24).

Logic depth of each data path stage, in cells on the worst path into the
stage and the most on any path, with slack without wires
(``make logic-depth-tile``, the 2.2 netlist and the release's):

================  =================  =================
stage             2.2 (ps, cells)    2.3 (ps, cells)
================  =================  =================
phase products    +55.6, 21 / 25     +43.2, 18 / 23
phase sums        +106.5, 23 / 23    +64.4, 23 / 23
Jones products    +50.2, 23 / 27     +31.9, 22 / 26
Jones sums        +74.5, 22 / 22     +44.9, 21 / 24
slicer            +75.8, 28 / 28     +63.2, 24 / 25
squares           +88.6, 19 / 20     +57.9, 18 / 20
distance          +73.1, 20 / 24     +43.9, 20 / 22
metric            +96.5, 20 / 21     +51.5, 18 / 20
window            +67.9, 24 / 25     +53.3, 20 / 25
block metric      +444.9, 3 / 3      +350.8, 4 / 4
================  =================  =================

The Jones sums and the block metric gain a cell on their deepest path, the
other stages keep or lose depth. The cells are slower (RVT in place of
SLVT), so the slack without wires falls, and the layout's repair takes part
of it back.

Glitches
~~~~~~~~

Neither the project's power runs nor sign-off count glitches (DR-25). The
timed run (``make timed-power-tile``, record *Timed power of the 2.2 tile in
acquisition*) runs the acquisition workload with one routed tile and its SDF at SS. The
release's tile draws 9.216 mW there against 2.2's 9.628 mW, and 7.945 mW
against 8.365 mW without delays, so its glitch share is 1.271 mW (16.0%)
against 1.263 mW (15.1%): the saving holds with glitches counted. The run
covers acquisition at SS with one copy timed and its inputs switching
together, and glitch power stays a limit that no goal counts.

Control cones
~~~~~~~~~~~~~

The recovery keeps every cell of the control cones. ``make fix-budget``
times the 2.3 netlists' own control cone drivers into their sinks with the
fix cases, lists every pair above 56 ps and every cone behind such a pair
or an OR3 to OR5 driver with its routed slack against the fix cost, and
lists the cones out of reach (record *Fix budget on the control cones of
2.2 and 2.3*). The risk paths hold every control group to the
56 ps of a fix at SS.



Release 2.4 margins and budgets
-------------------------------

Release 2.4 is 2.3 closed again with the timing margins that 2.3 gave away
restored and the tile's own budgets kept, at no more than 2.3's power. It
drops in for 2.3, and so for 2.2: the RTL, function, ports, register map,
latencies, outlines, pins and spare rules are 2.3's. The mean clock
arrival at the port registers, which the port budgets and the top's timing
model count from, was to stay 2.3's too; the closing run moved sign-off's
``clk`` mean 9.1 ps earlier at SS, which the release's notes list as open.
No RTL changed.

=====================================================  ================  ================  ==================
figure                                                 2.2               2.3               2.4 target
=====================================================  ================  ================  ==================
setup at SS, sign-off, tile / top                      +8.0 / +28.0 ps   +6.3 / +1.7 ps    2.2's or more
setup at SS, flat                                      +16.0 ps          +10.1 ps          +16.0 ps or more
hold at FF, sign-off, tile / top                       +5.6 / +10.1 ps   +6.4 / +12.9 ps   2.2's or more
hold at FF, flat                                       +9.3 ps           +8.7 ps           +9.3 ps or more
tile inputs and outputs, flat SS and FF                earliest -16.9    earliest -20.3    inputs -20 to 520,
                                                                                           outputs 0 to 600 ps
top's timing model against flat, worst of SS, TT, FF   1.88 ps (2.1)     2.00 ps           1.5 ps or less
sign-off ``power_mw``, tile / top                      8.050 / 159.31    7.640 / 152.65    7.678 / 153.41 mW
cells in acquisition at SS                             141.36 mW         134.77 mW         135.44 mW
=====================================================  ================  ================  ==================

The tile's budgets count from the mean clock arrival at its flops. Flat
timing takes that mean over each copy's late flop clock arrivals, as the
2.3 figure of -20.3 ps did, on both sides of every pin. That is the stricter
reading on every side but the earliest input, and on that side it is the
figure the specification names. Taken from the early arrivals, the outputs'
outside delays would read 66 to 68 ps lower at SS and the inputs 39 to 41 ps
later at FF. Read this way, 2.2 already had two outputs of tile 15 past
600 ps (up to 617.8 ps), and 2.3 twelve on tiles 7 and 15 (up to 627.9 ps).

What the analysis found
~~~~~~~~~~~~~~~~~~~~~~~

The analysis read the 2.3 closing run's databases and the 2.2 rebuild's,
before any layout of 2.4 (records *Paths under the 2.4 floors and tile pins
against the tile's budgets*, *Hold buffers and power recovery of the 2.3 top* and *Top
model against flat timing for 2.4*).

* Every tile setup path under +8.0 ps starts at a tile input and is padded
  for the -20 ps input budget. The tree stage pads on placement estimates,
  a whole buffer at a time, and in 2.3 the flops stood by their pins, so
  the padding was all buffers: ``rot_cos[4]`` carried five (181.3 ps at SS)
  for +25.4 ps of hold at FF, where 2.2 had two and +11.9 ps. A hold buffer
  of the tile gives about 11 to 17 ps at FF and costs 2.5 to 3.2 times that
  at SS,
  so the surplus cost about 40 ps of setup. The tree stage's repair had
  already set the five buffers on placement estimates, and the global route
  stage left ``rot_cos[4]`` at +7.8 ps before the recovery (record *Trials of
  release 2.4*). The recovery did change one hold buffer on an
  ``old_metric`` path. Why 2.3's flops stand by their pins was not traced,
  so the clusters of 64 and the synthesis weight are not ruled out as its
  cause.
* The same padding sits on the tile's scan inputs. The tile model's setup on
  ``scan_in[1]`` rose from about 17 ps in 2.2 to 48 ps in 2.3 (the tiles'
  SS views), half the top's loss on ``scan_in[5]`` into tile 11 (+64.1 to
  +1.7 ps). The top's repeaters on that route grew from 6 to 10 (107.1 to
  155.0 ps), which is the other half.
* The two spine paths under +28.0 ps (tile 15's ``blk_metric[5]`` into
  ``u_spine_1.write_metric[5]`` at +11.8 ps, tile 7's ``blk_metric[48]`` at
  +18.2 ps) carry hold buffers (132.5 and 88.5 ps at SS) at ends that read
  about +100 ps of hold at FF. The router's hold repair keeps slack in hand
  at ends that already meet its margin: the global route stage added 1,212
  buffers to the paths from tile outputs into the spine, where 447 of the
  481 ends read 20 ps or more before it ran. These paths also set the
  tile's largest output outside delay, 627.9 ps against 600 ps in 2.3
  (617.8 ps in 2.2).
* The top's hold buffers by class, 2.3 (2.2): tile outputs into the spine
  1,892 (1,994), scan inputs 1,487 (1,155), SRAM pins 351 (263), input ports
  168 (203), registers without skew 198 (82), registers with a capture more
  than 10 ps late 21 (0). No top hold buffer ends on a tile input. Sized
  against the floors and each class's loss from repair to sign-off, about
  3,050 could go without moving a clock (tile outputs 1,842, scan 851,
  registers 192, SRAM pins 133, input ports 32), but only the tile output
  class needs no margin beyond the floor, since its paths lost nothing
  between repair and sign-off.
* The recovery saved 465 uW of the top's own cells and 242 uW a tile
  (replayed on the global routes, acquisition at SS). It left no changed cell
  under 69 ps at the top's flow, and 3 top cells (0.3 uW) and 1 tile cell
  (0.01 uW) lie on paths under the sign-off floors, so the recovery stays at
  both levels. Its changes were not checked against the flat floor, and its
  saving was not measured at sign-off, whose 2.3 figure for the top's
  recovery was 0.09 mW.
* Flat hold at FF is set inside the tiles by a scan hop without a hold
  buffer, from ``u_ctrl.lane_cos[4]`` into a lane on 2.3 (+8.7 ps) and from
  ``u_ctrl.lane_sin[19]`` on 2.2 (+9.27 ps). Why these hops are short was
  not traced.
* The model check departs on the latest falling ``apb_rdata`` at the budget
  load. The extracted late output tables stand 0.25 to 1.03 ps above the
  layout's own timing at their own index points, and the lumped clock pin
  of the model adds 1.1 to 1.2 ps. At the budget point, interpolation
  between the old tables' index points moved it by under 0.05 ps.

Fixes
~~~~~

* Tile, global route stage. After the routes' repair and the recovery,
  every hold buffer on a path from an input port is removed, or swapped for
  a faster buffer (BUFx2 to BUFx4, RVT or LVT), where the paths through it
  keep 12 ps of hold on the routes' estimate. On 2.3's port endpoints
  sign-off read from 5.1 ps less to 3.8 ps more than that estimate, so the
  margin leaves at least 6.9 ps against the 5.6 ps floor. No buffer is added
  to a tile input. The tile's port paths keep the repair's cells through the
  recovery, and the routes' hold margin of the other paths rises from 10 to
  12 ps. The tree keeps 2.3's clusters of 64 and the synthesis weight stays,
  since dropping the weight costs 0.184 mW (DR-30).
* Top, global route stage. The hold repair leaves the ends that meet its
  20 ps margin alone.
* Top, routed stage, on the extracted wires. An early tile input, earlier
  than 10 ps ahead of the copy's mean flop clock by the tile's view, gets a
  buffer at the tile pin, up to three. The view's mean is the midpoint of
  its shortest and longest tree path, not the mean of late arrivals that
  flat timing takes, so the guard is wider than the budget needs, and flat
  timing checks every pin afterwards. Hold buffers on paths under 150 ps of
  setup come out, or get faster, where their paths keep 15 ps of hold. Setup is then repaired to 30 ps and hold
  to 13 ps, where the routed stage of 2.3 took 0 and 0.
* Top, recovery. The recovery keeps the cells between the spine and the
  tiles' pins as it keeps the port paths, since those paths count against
  the tiles' budgets, which it cannot see. Downsized to INVx1 and AO332x1 at
  RVT, the path from tile 7's ``blk_metric[42]`` took 598.7 ps of the tile's
  600 ps output budget while its setup slack stayed at +61.7 ps (trial
  top7).
* Top, clock tree. Each SRAM's clock buffer stands at its clock pin and is a
  BUFx6f. A BUFx4 at the nearest register sink drove up to 41 um and the
  pin's 25 fF, and the metric history's SRAM clock came 106 ps after its
  leaf, which took flat skew to 109.3 ps against 100 ps in a trial.
* Model. Each output table of the top's model is timed again at every one of
  its own index points on the routed layout, without derates, and written
  over the extracted one. Arcs, axes, transitions, pin loads and input checks
  stay as extracted. The check, its points and its 2 ps tolerance stay.
* Not done. No register clock moved. No planned repeater chain was drawn on
  the upper layers, which the specification asks for: with the tile's
  padding trimmed, the ``scan_in`` routes into the northern tiles read
  +45.3 ps and more at the top's sign-off in trial top4, so the chain was
  left out and stands as an open item of the release.

Trials
~~~~~~

Each fix was judged on routed, extracted layouts, at sign-off's own slack
and power, with flat timing beside them (record *Trials of release 2.4*).
The tile of trial t5 signed off (``--only power,slack``) at +22.9 ps setup,
+7.9 ps hold and 7.662 mW. The top of trial top8, with every fix, read
+36.4 ps setup and +17.5 ps hold at sign-off's slack and 30.484 mW for its
own cells and SRAMs, and in flat timing +16.7 ps setup at SS (inside tile
11), +10.6 ps hold at FF, every tile pin inside its budgets (largest output
outside delay 558.4 ps, earliest input -15.8 ps) and a skew of 91.1 ps. The model check on the 2.2 and 2.3 layouts
read at most 1.21 ps. The trials ran no other sign-off check and none of
the project's power workloads, and the mean clock arrival at the port
registers is read from the closing run's hand-off against 2.3's. The
release's figures are those of its closing run.
