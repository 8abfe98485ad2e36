Release 2.2
===========

Release 2.2 is the routed 2.1 top with the phase jump flag ``STATUS.jump``
added in metal alone, from 15 spare cells of five of the top's islands
(*Mwanza-CPR specification*, sections Control, Phase jump flag and Release
2.2 in metal alone; *Metal-only change of release 2.2*). The tile is the
2.1 tile. Every figure below comes from the closing run or the release run
named here.

Runs
----

Closing run. ``make -k signoff SIGNOFF_FLAGS=--record`` at commit
``48b59cc``, from a build folder that held only a link to the 2.1 release's
rebuild (``build/rebuild``, which the drop-in check compares against), on
cores 0 to 11 with four threads a layout stage. It took 87 minutes and
make ended with 0.

.. code-block:: text

   SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cpr_top_2_2: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       15 of 15 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  rtl          7 of 7 items passed, 437 s
   PASS  drc          3 of 3 items passed, 1672 s
   PASS  mutants      2 of 2 items passed, 1761 s

* The 2.1 top's final DEF is byte for byte that of the 2.1 closing run
  (``cdeb9ac``), since its synthesis with ``CPR_BASE_2_1`` gives 2.1's
  netlist. The tile's LEF, its Liberty at SS, TT and FF and its DEF are byte
  for byte 2.1's. Its GDS and the 2.1 top's differ from 2.1's only in the
  write dates of the library and structure headers, which the GDS writer
  stamps.
* The change's figures went into ``runs/signoff.csv`` (at ``74226f9``, a commit that did not land on main; they landed as ``ba3b890``); the
  tile's and the 2.1 top's rows came out unchanged.
* ``make project-checks-2-2`` ran every project check on the 2.2 top with
  the 2.2 sources and passed: scan shift through the 2 tile and 9 top
  chains (``scan_in[1]`` with 465 top flops) with no bit wrong, four-state
  resets, idle and holdover, the floorplan checks, the spare checks of the
  routed tile and of the 2.2 top against its used spares, SLVT, gated
  flops, IR drop, flat timing at SS and FF, the power workloads at SS and
  TT and their ratios, the toggle check, decision latency in RTL and
  netlist (22 cycles), cell accounting, the clock budget on both edges, the
  risk paths with the new groups, and the drop-in check of both levels
  against the 2.1 rebuild (``b8984eb``): outline, pin names, order and
  shapes the same.

Release run. ``signoff run --release`` at commit ``74226f9`` on the closing
run's layouts, each configuration with its own ``--out``:

.. code-block:: text

   SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cpr_top_2_2: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       18 of 18 items passed (tile), 19 of 19 (2.1 top), 19 of 19 (change)

The three ran side by side on cores 12 to 14, 0 to 3 and 8 to 11, at three
or four jobs each.

Hand-off. ``make handoff CHECKED_RELEASE=2.2`` in the closing run's folder
at ``74226f9`` (one minute, since the project checks had built the views
and power runs) passed every check and wrote ``build/handoff_2_2`` with
``MANIFEST.txt`` (62 files):

.. code-block:: text

   port slack: 0 differences, pass
   lef against def cpr_top: 0 faults, pass
   liberty against flat SS: 2136 values compared, 0 faults, pass
   liberty against flat TT: 2136 values compared, 0 faults, pass
   liberty against flat FF: 2136 values compared, 0 faults, pass
   tile alone against the same copy in the top: limit 1%, pass

Its scan description lists chain 1 with 4,249 flops, 465 of them the top's
own, inverting where it was non-inverting in 2.1, so shift patterns made
for 2.1 must be made again for that chain.

CI. A clean clone of ``c540b3c`` with an empty HOME and environment passed
17 of 17 steps in 24 minutes 43 seconds on cores 12 to 14. A clone of
``48b59cc`` had failed one step, the spare checks of CI's stitched top,
whose near rule from the drivers found 8 drivers beyond 12 um. The stitched
top is now measured from the registers by which its islands were sited
(*Spare cell checks*).

Before and after
----------------

The 2.1 column is the 2.1 closing run at ``cdeb9ac`` and its project checks
(*Release 2.1*), whose top the closing run below rebuilt byte for byte as
its base. The 2.2 column is the closing run's change and its project checks
(``make project-checks-2-2``, ``build/figures_2_2``, ``build/power_2_2``).

==============================================  ================================  ================================
figure                                          2.1                               2.2
==============================================  ================================  ================================
sign-off                                        tile PASS, top PASS               tile PASS, 2.1 top PASS, change
                                                                                  PASS
setup at SS, flat (func)                        +16.0 ps                          +16.0 ps
hold at FF, flat (func)                         +9.3 ps                           +9.3 ps
shift setup at SS, flat                         +127.9 ps                         +127.6 ps
flat insertion at SS, rise and fall             457.7, 488.3 ps                   457.7, 488.3 ps
flat skew at SS, rise and fall                  73.3, 79.5 ps                     73.1, 79.3 ps
IR drop at SS, tile + top                       0.323% + 2.210% = 2.533%          0.323% + 2.210% = 2.533%
acquisition power at SS                         141.359 mW                        141.359 mW
idle / acquisition at SS                        8.5% (12.074 mW)                  8.5% (12.072 mW)
tracking / acquisition at SS                    34.5% (48.733 mW)                 34.5% (48.732 mW)
top's gated flops                               3,727 of 3,983, 93.6%             3,728 of 3,983, 93.6%
SLVT share, tile and top                        17.5%, 18.3%                      17.5%, 18.3%
synthesized cells of the top                    12,669                            12,673 (2.2 sources)
base cells added, removed, resized, moved       (release)                         0, 0, 0, 0
nets rerouted                                   (release)                         37
spares used and left                            0 and 1,425                       15 and 1,410
islands whole                                   95                                90
clk chain ``scan_in[1]``                        464 top flops                     465 top flops
scan shift, every chain                         no bit wrong                      no bit wrong
masks changed                                   (release)                         7: M1, V1, M2, V2, M3, V3, M4
decision latency, RTL and netlist               22 and 22                         22 and 22
coverage, lines and branches                    99.9%, 99.4%                      99.9%, 99.4%
mutants, all and control                        90.0%, 75.0%                      90.0%, 75.0%
==============================================  ================================  ================================

The new paths, from the risk-path run on the change at SS and FF:

================================  ==============  ==============
group                             setup at SS     hold at FF
================================  ==============  ==============
error bits 9 to 7 to the flag     +466.2 ps       +50.8 ps
decision pulse to the flag        +536.1 ps       +43.4 ps
flag gate enable                  +321.4 ps       +64.5 ps
flag to response bit 2            +530.4 ps       +51.6 ps
response bit 2, every path        +147.9 ps       +42.9 ps
================================  ==============  ==============

Response bit 2 of the read mux is the one existing cone that the change
enters. Its worst path, from the core reset through the base's read mux,
read +156.1 ps at SS on the 2.1 top (the risk-path script's same group on
a copy of the 2.1 layout) and +147.9 ps after the change, so the read
term cost 8.2 ps against the fix budget's 56 ps. The flag's SI keeps
+10.0 ps of hold at FF in the stage's own timing, the top's worst hold
there after the change.

Spares
------

Used, by island: 00 (flop, clock gate, OAI21, two NOR2, NAND2, inverter),
33 (two NOR2, NAND2, inverter), 93 (XOR2, NOR2), 06 (XOR2) and 02
(OAI21). Left, by cell: 189 scan flops, 94 clock gates, 188 inverters, 95
buffers, 188 NAND2, 185 NOR2, 95 AOI21, 93 OAI21, 93 XOR2 and the 190 tie
cells. 90 of the 95 islands are still whole (89 of 94 on ``clk`` and the
``pclk`` island).

What stays open
---------------

* ``signoff/pending`` is empty.
* S-6 and S-7: five tile cones and three top cones stay not fixable in
  metal alone; the fix budget is exceeded by 2.1 to 8.1 ps behind OR3x1,
  OR4x1 and OR5x1 enable drivers, whose cones' slack was not compared with
  that cost.
* S-13: the 1.1 holdover change does not fit the islands under the near
  rule in the dry run (two connections of 12.3 and 13.6 um).
* S-14: the latency step of a flop behind a spare gate is measured only
  for the flag (the gate's delay of 24.9 ps at SS in the stage's report);
  S-16: no density reading before the trees.
* DR-20: the flag is specified for acquisition; its tracking bound stands.
* The tile's and the 2.1 top's GDS differ from 2.1's in their header dates
  only.

The release run at ``74226f9`` was made again on the layouts of the
release's rebuild, at commits on main (*Release 2.2 rebuild*).
