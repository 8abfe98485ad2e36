Release 2.0 rebuild
===================

Release 2.0 is commit ``ee0102b``. We rebuilt it from that commit alone with
``make rebuild-release COMMIT=ee0102b`` at main's commit ``0b0dc9f``, when
main was still 2.0 with the locked limits of release 2.1 copied in. The
target checked the commit out into a worktree under ``build/rebuild``, where
no locked limits stand beside it, and ran the release's own ``make
signoff`` there from an empty build folder, on cores 8 to 14, in about 60
minutes while other work shared the machine. The worktree's tracked files were
unchanged from ``ee0102b``. That rebuilt the tile and the top from RTL, ran
the sign-off command on the tile and then on the top, and ran every project
check on both levels.

``make signoff`` ended with 0. The lock check had nothing to compare, since
no locked limits stand beside the worktree. The record check passed at both
levels (18 items at the tile, 19 at the top). We also compared each of the
33 figures that 2.0 recorded with the rebuild's sign-off reports, and each
is equal to the precision that was recorded.

.. code-block:: text

   SIGNOFF PASS cpr_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS cpr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       18 of 18 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   rebuild of ee0102b: make signoff ended with 0

The 2.0 column below comes from *Release 2.0 closing run* and from the 2.0
column of the README's Targets and results at ``ee0102b``.

==============================  ==========================  ==========================
figure                          2.0 as released             rebuild
==============================  ==========================  ==========================
verdicts                        tile, top PASS              tile, top PASS
passed checks                   27, 30 (release run)        26, 29 (lock N/A)
record check                    pass (release run)          18 of 18, 19 of 19 pass
setup at SS, tile and top       +6.3, +21.2 ps              +6.3, +21.2 ps
hold at FF, tile and top        +5.1, +15.5 ps              +5.1, +15.5 ps
flat at SS and FF               +21.4, +10.2 ps             +21.4, +10.2 ps
flat shift setup at SS          +168.6 ps                   +168.6 ps
earliest tile input at FF       -10.9 ps                    -10.9 ps
clock insertion, flat at SS     462.9 / 490.3 ps            462.9 / 490.3 ps
clock skew, flat at SS          65.9 / 67.2 ps              65.9 / 67.2 ps
clock insertion, flat at FF     288.4 / 299.6 ps            288.4 / 299.6 ps
clock skew, flat at FF          59.2 / 62.3 ps              59.2 / 62.3 ps
IR drop at SS                   0.299% + 2.212% = 2.512%    0.299% + 2.212% = 2.512%
acquisition power at SS         140.75 mW of cells          140.75 mW of cells
power ratios at SS              6.5% and 32.9%              6.5% and 32.9%
power ratios at TT              3.3% and 30.9%              3.3% and 30.9%
gated flops, tile and top       96.2%, 98.3%                96.2%, 98.3%
SLVT, tile and top              18.9%, 13.1%                18.9%, 13.1%
decision latency                22 and 22                   22 and 22
synthesized cells, tile, top    13,648 and 12,669           13,648 and 12,669
die area, tile and top          3,496.4 and 80,377.6 um2    3,496.4 and 80,377.6 um2
coverage (top)                  99.9%, 99.4%                99.9%, 99.4%
mutants (top)                   90.0%, 70.0%                90.0%, 70.0%
scan shift, four-state          pass                        pass
cell accounting                 pass at ``1cfb79e``         pass
==============================  ==========================  ==========================

The clock figures are the clock budget's, rising and then falling edge. The
decision latency is in RTL and then in the netlist. The passed counts are
one fewer than the release run's at each level because the lock check is
not applicable outside the project's own checkout. The release's closing
run had 26 and 29 as well, with the lock check passing and the record check
not applicable in a recording run.

The top's mutant check lists the same nine survivors as the release (9, 10,
12, 91, 95, 96, 97, 104 and 107, *Mutants of the 2.0 sources*). The scan
shift found no bit wrong in both tile chains and all nine top chains of the
routed netlists, and the four-state resets, idle and holdover runs passed.

In the release's closing make call the cell accounting failed on three
hold-named buffers and stopped make ahead of the clock budget, the risk
paths and the RTL decision latency, which then ran on its layouts after the
fix of ``1cfb79e`` (*Release 2.0 closing run*). ``ee0102b`` carries that
fix, so the rebuild ran every project check in one make call. The
accounting counted the same three buffers against the setup repair:

.. code-block:: text

   hold buffers, global route: 3 of 1,547 hold-named cells counted against the 222 buffers of the setup repair, which kept 216 under timing names
   cell accounting: pass

The TT runs of the typical power and drop (``cpr_tile-tt``, ``cpr_top-tt``)
ran with ``--only power,ir`` as their targets ask, so they read SIGNOFF
PARTIAL by design.

After the rebuild, ``make views-top`` was run in the same worktree to write
the top's LEF, with its Liberty models at SS, TT and FF, on cores 12 to 14.
That is not part of the rebuild proper. It wrote only the top's views and
their logs, after the sign-off reports and figures above, and its log shows
the LEF and the three Liberty models written.

Not run in the rebuild: ``signoff run --release``, ``make handoff`` and CI,
which the release ran at its own time. Release 2.0 has no ECO stage.
