Release 2.0 closing run
=======================

The closing run of the 1.25 GHz grade was one ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 CPUS=4-11`` from an empty build
folder at commit ``8548f53``. It built both levels from RTL, ran the
sign-off command on the tile and then the top with ``--record``, and then
the project's checks. It took 55 minutes.

.. code-block:: text

   SIGNOFF PASS cpr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  slack        36 of 36 items passed, 143 s
   PASS  ir           2 of 2 items passed, 412 s
   PASS  drc          3 of 3 items passed, 1649 s
   PASS  mutants      2 of 2 items passed, 1686 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared

The record check is not applicable in a recording run, so the recorded
figures were compared with nothing. The tile's figures equal those of its
sign-off timing run at ``4a2d054`` (setup +6.3 ps, hold +5.1 ps), and the
top's those of a run of the top alone on the same layout, which had failed
only on the levels and record checks then.

Project checks
--------------

The project checks of the same make call passed the scan shift through
both tile chains and all nine top chains of the routed netlists, the
four-state resets and idle runs, both floorplan checks, the figures, flat
timing, the power workloads and toggle check and the netlist latency. Then
the cell accounting failed:

.. code-block:: text

   global route    ... timing buffers 222 inserted, 216 kept; hold buffers 1,544 inserted, 1,547 kept
   cell accounting: global route: 1547 cells of hold buffers in the layout, the log inserted 1544
   cell accounting: FAIL

and make stopped ahead of the clock budget, the risk paths and the RTL
decision latency. We ran the global route stage again on a copy of the
clock tree database with a count of hold-named cells after each command.
The setup repair left 48 of them and logged 45 hold buffers, and the hold
repair left exactly its logged 1,499. The three come out of the setup
repair's 222 buffers, of which the layout keeps 216 under timing names. The
accounting now counts hold-named cells beyond a stage's hold count against
those spare timing buffers and prints how many (``1cfb79e``). With the log
edited to 217 buffers it still fails. On the closing run's layouts it
passes:

.. code-block:: text

   hold buffers, global route: 3 of 1,547 hold-named cells counted against the 222 buffers of the setup repair, which kept 216 under timing names
   cell accounting: pass

The clock budget, the risk paths and the RTL decision latency then ran on
the same layouts and passed, and ``make project-checks`` at ``1cfb79e``
passed as a whole (80 seconds, mostly from the saved results). The
four-state runs now include ``holdover`` (``754d681``), which passes.

==================================  ==========================================
figure                              closing run layouts
==================================  ==========================================
setup at SS, tile and top           +6.3 and +21.2 ps (sign-off)
hold at FF, tile and top            +5.1 and +15.5 ps (sign-off)
flat timing                         setup +21.4 ps at SS, hold +10.2 ps at FF
flat shift setup at SS              +168.6 ps
earliest tile input at FF           -10.9 ps from the tile's mean clock
clock, flat at SS                   insertion 462.9 / 490.3 ps, skew 65.9 /
                                    67.2 ps (rising / falling)
clock, flat at FF                   insertion 288.4 / 299.6 ps, skew 59.2 /
                                    62.3 ps
IR drop at SS                       tile 0.299%, top 2.212%, 2.512% in all
power at SS, acquisition            140.75 mW of cells; ratios 6.5% idle,
                                    32.9% tracking (TT 3.3%, 30.9%)
SLVT                                tile 18.9%, top 13.1%
gated flops                         tile 96.2%, top 98.3%
decision latency                    22 cycles in RTL and in the netlist
cells at synthesis                  tile 13,648, top 12,669
==================================  ==========================================

Not run here: the decision latency in RTL and the risk paths of the closing
make call itself (they ran after it, on its layouts), and the release bars,
which the release run below gives.

Release run
-----------

``signoff run --release`` on the tile and then the top, on the closing
run's layouts, on cores 4 to 11.

.. code-block:: text

   SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels passed the release bars at ``754d681``, with nothing open and
the recorded figures matched. The mutant check lists the same nine
survivors as the closing run.

Hand-off
--------

``make handoff`` at ``a45febb`` on the same layouts wrote 62 files and
``MANIFEST.txt``, and its checks passed: LEF against DEF (0 faults),
Liberty against flat timing at SS, TT and FF (2,136 values each, 0
faults), port slack in both modes, and the tile alone against its copy in
the top (within 1% at SS and TT). CI passed all 13 steps at ``a45febb`` in a
clean clone (17 minutes 15 seconds).
