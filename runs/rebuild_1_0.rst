Release 1.0 rebuild
===================

Release 1.0 is commit ``c380c38`` (tag ``v1.0``). We rebuilt it from that
commit alone with ``make rebuild-release COMMIT=c380c38`` from main at
``34215c6``, main's head when the rebuild started. The target checked the
commit out into a worktree under ``build/rebuild``, where no locked limits
stand beside it, and ran the release's own ``make signoff`` there from an
empty build folder, on cores 8 to 14, in about 70 minutes while other work
shared the machine. The worktree's tracked files were unchanged from
``c380c38``. That rebuilt the tile and the 1.0 top from RTL, ran the
sign-off command on the tile and then on the top, and ran every project
check of 1.0 on both levels.

``make signoff`` ended with 0. The lock check had nothing to compare, since
no locked limits stand beside the worktree. The record check passed at both
levels (18 items at the tile, 19 at the top). We also compared each of the
33 figures that 1.0 recorded with the rebuild's sign-off reports, and each
is equal to the precision that was recorded.

.. code-block:: text

   SIGNOFF PASS cpr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       18 of 18 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   rebuild of c380c38: make signoff ended with 0

The 1.0 column below comes from the README's Targets and results at
``c380c38``, from *Closing sign-off run* and *Release 1.0 run*, and for the
clock at FF from the clock tree section of the *Mwanza-CPR top level
implementation notes* at ``c380c38``.

==============================  ==========================  ==========================
figure                          1.0 as released             rebuild
==============================  ==========================  ==========================
verdicts                        tile, top PASS              tile, top PASS
passed checks                   28, 30 (release run)        27, 29 (lock N/A)
record check                    18 and 19 items pass        18 of 18, 19 of 19 pass
                                (release run)
setup at SS, tile and top       +36.9, +65.3 ps             +36.9, +65.3 ps
hold at FF, tile and top        +10.9, +13.1 ps             +10.9, +13.1 ps
flat at SS and FF               +29.0, +11.0 ps             +29.0, +11.0 ps
flat shift setup at SS          +167.3 ps                   +167.3 ps
clock insertion, flat at SS     457.1 / 489.9 ps            457.1 / 489.9 ps
clock skew, flat at SS          78.7 / 87.5 ps              78.7 / 87.5 ps
clock insertion, flat at FF     285.5 / 295.2 ps            285.5 / 295.2 ps
clock skew, flat at FF          64.7 / 66.4 ps              64.7 / 66.4 ps
top to the tile pins at SS      276.6 / 295.5 ps            276.6 / 295.5 ps
tile in place at SS             180.7 / 194.5 ps            180.7 / 194.5 ps
IR drop at SS                   0.228% + 1.889% = 2.117%    0.228% + 1.889% = 2.117%
IR drop at TT                   0.235% + 1.890% = 2.125%    0.235% + 1.890% = 2.125%
acquisition power at SS         101.47 mW of cells          101.47 mW of cells
power ratios at SS              5.2% and 32.1%              5.2% and 32.1%
power ratios at TT              3.1% and 30.7%              3.1% and 30.7%
top at TT in sign-off           139.3 mW, tile 7.16 mW      139.3 mW, tile 7.16 mW
gated flops, tile and top       96.2%, 98.1%                96.2%, 98.1%
SLVT, tile and top              7.9%, 5.4%                  7.9%, 5.4%
decision latency                21 and 21                   21 and 21
synthesized cells, tile, top    12,331 and 11,675           12,331 and 11,675
die area, tile and top          3,276.4 and 76,659.3 um2    3,276.4 and 76,659.3 um2
coverage (top)                  99.9%, 99.4%                99.9%, 99.4%
mutants (top)                   93.3%, 75%                  93.3%, 75.0%
risk paths at worst             +65.0 setup, +20.3 ps hold  +65.0 setup, +20.3 ps hold
cell accounting                 23,570 own cells, pass      23,570 own cells, pass
floorplans                      tile 9 items, top 20        tile 9 items, top 20
scan shift, four-state          pass                        pass
==============================  ==========================  ==========================

The clock figures are the clock budget's, rising and then falling edge. The
decision latency is in RTL and then in the netlist. The passed counts are
one fewer than the release run's at each level because the lock check is
not applicable outside the project's own checkout. The closing run had 27
and 29 as well, with the lock check passing and the record check not
applicable in a recording run.

The scan shift found no bit wrong in both tile chains and all nine top
chains of the routed netlists. The four-state runs of 1.0 are the resets and
idle runs, and both passed. The top's
mutant check left two survivors in the draw over all modules (10 and 12)
and five in the control draw (91, 95, 96, 97 and 103). The global route of
the top ended with 7 gcell edges over the adjusted capacity, all with free
tracks, and the router reported no violation at either level.

.. code-block:: text

   clock budget flat SS: pass
   clock budget flat FF: pass
   risk paths SS setup: pass
   risk paths FF hold: pass
   LATENCY PASS: 21 cycles, limit 26

The TT runs of the typical power and drop (``cpr_tile-tt``, ``cpr_top-tt``)
ran with ``--only power,ir`` as their targets ask, so they read SIGNOFF
PARTIAL by design.

Not run in the rebuild: ``signoff run --release``, ``make handoff`` and CI,
which the release ran at its own time. Release 1.0 has no ECO stage.
