Release 1.1 rebuild
===================

Release 1.1 is commit ``34a74fc``. Once main moved to the 2.0 grade, we
rebuilt it from that commit alone with ``make rebuild-release
COMMIT=34a74fc`` at main's commit ``cf84565``. The target checked the
commit out into a worktree under ``build/rebuild``, where no locked limits
stand beside it, and ran the release's own ``make signoff`` there from an
empty build folder, on cores 8 to 14, in about 95 minutes while other work
shared the machine. That rebuilt the tile and the 1.0 top from RTL, applied
the holdover patch, ran the ECO stage on the routed 1.0 top, and ran the
sign-off command and the project's checks on all three.

``make signoff`` ended with 0. The lock check had nothing to compare, since
no locked limits stand beside the worktree, and the record check found every
main figure within 2% of the figures that 1.1 recorded.

.. code-block:: text

   SIGNOFF PASS cpr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS cpr_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS  record       19 of 19 items passed, 0 s
   rebuild of 34a74fc: make signoff ended with 0

==============================  ==========================  ==========================
figure                          1.1 as released             rebuild
==============================  ==========================  ==========================
verdicts                        tile, top, ECO PASS         tile, top, ECO PASS
passed checks                   28, 30, 31 (release run)    27, 29, 30 (lock N/A)
setup at SS, tile and top       +36.9, +65.3 ps             +36.9, +65.3 ps
hold at FF, tile, top, ECO      +10.9, +13.1, +13.0 ps      +10.9, +13.1, +13.0 ps
flat at SS and FF (ECO)         +29.0, +11.0 ps             +29.0, +11.0 ps
synthesized cells, tile, top    12,331 and 11,675           12,331 and 11,675
ECO synthesized cells (top)     11,716                      11,716
IR drop at SS                   0.228% + 1.889% = 2.117%    2.117%, top 1.889%
power ratios at SS (ECO)        5.2% and 32.2%              5.2% and 32.2%
scan shift, four-state          pass                        pass
decision latency                21 and 21                   21 and 21
ECO goals and frozen items      pass                        7 of 7 and 6 of 6 pass
==============================  ==========================  ==========================

The passed counts differ from the release run's by one at each level
because the lock check is not applicable outside the project's own
checkout. The TT runs of the typical power and drop (``cpr_tile-tt``,
``cpr_top-tt``) ran with ``--only power,ir`` as their targets ask, so they
read SIGNOFF PARTIAL by design.

Not run in the rebuild: ``signoff run --release`` and the hand-off targets,
which the release did at its own time. The release 1.0 commit ``c380c38``
was not rebuilt; ``make rebuild-release COMMIT=c380c38`` does that.
