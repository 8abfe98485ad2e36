Top mends: tracking centre on an EST write, APB response through a core reset
==============================================================================

Two faults of the top's RTL were mended after release 2.4, and the top was
laid out again from RTL. The tile's sources did not change, and its layout
and views came out byte for byte those of the 2.4 rebuild.

Faults and mends
----------------

* An ``EST`` write set the accumulator but left the tracking centre ``k`` at
  the value of the last whole block not held. After a placement during
  holdover, the held block and the first resumed block were scored on the
  set of the old ``k``. ``cpr_loop_filter`` now loads ``k`` from
  ``value[9:6]`` on the write, which wins over the end of an unscored whole
  block in the same cycle (``555574a``, both mends).
* ``u_regs.response_rdata`` and ``response_error`` took the core reset, in
  their gate and in their flops. A core reset between the execute and the
  APB side's load cleared them while the acknowledge crossed, and the
  access ended OKAY with zero data. They now load on an execute alone,
  through a gate with no reset term. The other registers that cross were
  read for the same fault: the request registers change only under
  ``presetn``, which holds both ends of the handshake, and the APB side's
  response copy belongs to its own domain.

Bench before and after
----------------------

The locked bench (``c5dc386``) judges accesses cut by a reset. The cases at
``441ea55`` add to ``handshake`` reads of ``ID`` and writes to ``ID``,
0x02C and ``SLICE`` (while ``run`` is 1) cut by ``rst_n`` at each clk cycle
0 to 34 into the access, and to ``holdover`` a phase that places the
estimate with ``EST`` during holdover in tracking and writes it again before
a scored tracking block. The model takes ``k`` from the write. Each run was
made in the simulator at 0.8 ns on four cores, with the design.json seeds
for ``resets``, ``handshake``, ``holdover`` and ``jump``, and seed 1
elsewhere.

Before, RTL of ``ee234b1``:

.. code-block:: text

   handshake seed 3  BENCH FAIL read 0x000 cut by a reset ended OKAY with 0x00000000,
                     expected 0x43505204 (mask 0xffffffff) or PSLVERR (cycle 35189, phase 4)
   holdover seed 2   BENCH FAIL output 1740: out_data 0xd0f97310 out_phase 0x260,
                     expected 0xb9ca4935 0x120 (cycle 6281, phase 5)
   tracking seed 1   BENCH FAIL output 0: out_data 0xc2bd44c0 out_phase 0x0a0,
                     expected 0xb7ca37b5 0x120 (cycle 1012, phase 1)
   windows seed 1    BENCH FAIL output 3840: out_data 0xc542c646 out_phase 0x150,
                     expected 0xd44cd550 0x1d0 (cycle 6956, phase 3)
   workload, idle, qam16, broken, apb, resets, winners, ties, jump: BENCH PASS

``tracking`` and ``windows`` write ``EST`` and start tracking with no whole
block in between, so their expected outputs follow the new rule too. A
scratch copy of the bench that does not stop at the first failure gave the
rest: the new holdover phase reads ``STATUS`` 0x5 for 0x1 (``jump`` set by
the resumed block) and the estimate 844, 902, 931, 945, 953 where the model
gives 972 down to 961; the cut accesses end OKAY at offsets 10 to 19 (and
20 for 0x02C), 41 in all, with reads returning 0.

After, the same RTL with the two mends: all twelve runs and ``jump`` passed
(``handshake`` 12.1 s, ``holdover`` 4.3 s). The cut read of ``ID`` ends with
PSLVERR at offsets 0 to 9 and OKAY with the ``ID`` value from 10 to 34, so
both allowed outcomes are seen. ``holdover`` also passed at seeds 1, 3 and
4, and ``handshake`` at seeds 1, 2 and 4. The sign-off command's bench,
coverage and mutants on these cases are in the closing run below.

Layouts
-------

The changed RTL gave a new synthesis (12,667 cells against 12,692, met by 5
ps against 1 ps in its estimate), and with it a new placement and tree. Each
trial ran ``make gds-top`` on cores 0 to 3 with four threads.

=========================  =================  ================  ================  ===============
figure                     2.4 rebuild        trial 1           trial 2           trial 3
=========================  =================  ================  ================  ===============
sources                    ``1cb475b``        ``555574a``       + ``2f812d8``     + ``ec81112``
clock balance              1 buffer, 0.8 ps   3, -33.1 ps       2, -1.6 ps        2, -1.6 ps
setup at SS, global route  +11.5              -47.8             -14.6             -14.5
setup at SS, final         +30.9              -3.5 (2 ends)     +38.2             +39.8
hold at FF, final          +18.8              +19.4             +19.2             +18.9
earliest top register, SS  338.4              320.1             235.3             336.2
flat skew, late, final     60.7               100.7             186.8             68.6
=========================  =================  ================  ================  ===============

Slack and arrivals are in ps from the stage reports (placement or global
route parasitics, and the flow's extraction at the final stage).

* Trial 1. The tree's balance put in ``round(gap / 25 ps)`` delay buffers at
  once. The gap was 64.3 ps, three went in at about 32.5 ps each, and the
  register tree came out 33.1 ps later than the tiles' flops; the loop stops
  on an overshoot. Setup from the top's registers into the tiles and flat
  skew suffered. Fix (``2f812d8``): the first buffer goes in alone and its
  measured delay sizes the rest. A gap under two buffers, as in 2.4, is
  balanced as before.
* Trial 2. Four spare islands added after the global route's repair hung
  their flops on the nearest leaf of the register tree. One such leaf fed
  only clock gates, a gate's depth early, and two spare flops arrived at
  244.7 ps (global route) against 281.5 ps and later for every other
  register. Fix (``ec81112``): clock gates are no longer sink points of a
  leaf. The tile does not call this step.
* Trial 3 is the layout that the closing run rebuilt byte for byte.

Closing run
-----------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a
clean clone of ``0be58a0``, with a link to the 2.4 rebuild for the drop-in
check, on cores 8 to 14 (21:32 to 22:19 UTC for both layouts and both
sign-offs):

.. code-block:: text

   SIGNOFF OPEN cpr_tile (not signed off): 25 passed; open: goals; not applicable: lock, frozen,
     macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cpr_top (not signed off): 26 passed; open: levels, goals; not applicable: lock,
     frozen, antenna, rebuilt, faults, record
   fail power_mw: 7.6616 (at most 7.25)      [tile, pending]
   fail power_mw: 152.95 (at most 145.7)     [top, pending]

The lock check has no locked set to read beside a clone, so it is N/A
there; ``signoff lock`` in the working copy passed (0 of 4 locked files
changed, every pending row on the locked list). The record step wrote its
figures to ``runs/signoff.csv``, committed with this record. The top's
bench passed 16 of 16 items, coverage 99.9% of lines and 99.4% of branches,
mutants 90.0% and 75.0% (70.0% by the locked bench alone) with the eight
survivors of the 2.0 draw at the same places.

The project checks then stopped on the top's spare check: the four drivers
listed for 2.4 lie 2.4 to 10.5 um from an island on this top, and the NOR2
that drives ``u_broadcast.broadcast_valid`` lies 12.78 um from the nearest
one. The list was written again for this top (``09bd00f``), and the
remaining steps ran at ``09bd00f`` on the same layouts
(``make project-checks check-drop-in``, 18 min 32 s, then ``make
fix-budget metal-trial-check handoff``, 20 min 21 s); every one passed.
Make's last step, which fails unless both levels pass, was not run there.

================================  ================  ================
figure                            2.4               this top
================================  ================  ================
setup at SS, sign-off, top        +36.4 ps          +36.5 ps
hold at FF, sign-off, top         +17.5 ps          +18.7 ps
setup at SS, flat                 +16.7 ps          +16.7 ps
hold at FF, flat                  +10.6 ps          +10.6 ps
flat skew at SS, rise / fall      91.1 / 98.3 ps    93.5 / 87.8 ps
flat insertion at SS, rise/fall   465.1 / 486.8 ps  465.0 / 486.5 ps
``clk`` mean at port registers    384.3 ps          390.4 ps
sign-off power, top               153.07 mW         152.95 mW
cells in acquisition at SS        135.18 mW         135.06 mW
tracking, idle                    34.5%, 8.0%       34.4%, 8.2%
top cell area (sign-off)          3,146.0 um2       3,217.8 um2
top hold buffers                  2,821             3,342
spare islands, top                88                103
SLVT, tile / top                  11.5% / 14.4%     11.5% / 14.4%
model against flat, SS/TT/FF      1.35/1.15/1.23    0.77/0.63/0.62 ps
fix budget, short cones           10 tile, 2 top    10 tile, 0 top
================================  ================  ================

The tile's figures are 2.4's (setup +22.9 ps, hold +7.9 ps, 7.662 mW). The
top's hold buffers rose by 521: the routed stage's hold repair added 1,010
against 528, and the class from a tile output into the spine holds 1,077
against 691. The extra islands come from the tree stage's three rounds
and the global route's top-up on the new placement (each island 15 cells).
Neither was traced further; the power went down by 0.12 mW all the same.

Toggle check on this top
------------------------

The tracking run's window is 732.0 to 2063.2 ns. The check judged 80
stretches and 19,988 disabled edges in all 16 tiles, and found no operand
toggle. The symbol registers and the lane copies load on the last open edge
before each of the 64 stretches that start inside the window and on the
first open edge after each of the 68 that end inside it, so the rule is
exact to the cycle. The tracking case changed with the new rule of ``k``,
so the stretches differ from those of the 2.4 netlists (90 stretches, the
same 19,988 edges, since twelve tiles are disabled at any moment).
