Hold buffers and power recovery of the 2.3 top
==============================================

The 2.3 top carries 4,117 hold buffers against 3,697 in 2.2. We put every
one of them in a class by the worst hold path through it, measured what the
repair left at its stage against sign-off, and priced the power recovery of
both levels against the setup slack it took. This is the analysis that
*Mwanza-CPR specification*, section Release 2.4, asks for before any 2.4
layout. No layout was changed.

Sessions
--------

All timing came from the router's timer, pinned to two cores, on these
databases:

- the 2.3 closing run's routed top (``final/cpr_top.v`` and its SPEF) with
  the tile's FF and SS views, and flat with both netlists and the tile's
  SPEF on every copy (``scripts/hold_paths.tcl``);
- the 2.2 rebuild's metal layout (``cpr_top_2_2``) in the same three
  sessions, and its base top (``cpr_top``) at FF;
- the 2.3 top's ``5_2_route`` database with the flow's own extraction from
  the repair-after-routing stage;
- a replay of each level's global route stage from its clock tree database
  up to and through the power recovery (``scripts/recovery_replay.tcl``),
  with the pin activity of the acquisition workload.

Each session was checked against a figure that the flow or sign-off
printed:

===============================================  ==========  ============================
session                                          worst ps    reference
===============================================  ==========  ============================
2.3 top, FF, hold                                +15.16      sign-off +12.9 (own SPEF)
2.3 flat, FF, hold                               +8.70       flat figure +8.7
2.3 top, SS, setup                               +11.13      flow's end +11.1
2.3 ``5_2_route`` on the flow's extraction, FF   +5.70       stage log +5.7
2.2 top, FF, hold                                +10.02      sign-off +10.1
2.2 flat, FF, hold                               +9.27       flat figure +9.3
2.2 top, SS, setup                               +20.64      flow's end +20.6
===============================================  ==========  ============================

The replays repeat their stage logs exactly. The top's replay inserts
1,509 hold buffers and its recovery changes 2,861, 1,078 and 2,699 cells in
its three passes, as the log does, and its cells differ from the stage's
layout only in the 51 that the repair after the recovery resized. The
tile's replay inserts 50 hold buffers, changes 3,547, 175 and 209 cells,
and matches the stage's layout cell for cell.

Our own sessions on the clock tree and global route databases, with a
fresh global route, read the hold 6 to 12 ps away from the logs, so those
were not used.

Class rule
----------

A hold buffer takes the class of the worst hold path through it at FF on
the routed top, and the first rule that matches wins. The rule is
``hold_class()`` in ``scripts/cell_accounting.py``, which fails when the
classes do not add up to the layout's hold buffers.

===================  ============================================  ====================================
class                path                                          asked for by
===================  ============================================  ====================================
``tile_input``       ends on a tile input                          the tile's -20 ps input budget
``tile_output``      starts on a tile output                       the tile's output budget
``sram``             ends on an SRAM pin                           SRAM hold time, 10% derate
``input_port``       starts on an input port                       port budgets from the mean arrival
``output_port``      ends on an output port                        port budgets from the mean arrival
``clock_gate``       ends on a clock gate enable                   the 20 ps repair margin
``scan``             register to a scan input (SI)                 the 20 ps repair margin, both modes
``register_skew``    register to register, capture > 10 ps late    skew on the register tree
``register_margin``  register to register, skew within 10 ps       the 20 ps repair margin alone
===================  ============================================  ====================================

Note that no top hold buffer ends on a tile input in either release. The
padding for the tile's -20 ps input budget lies inside the tile.

Hold buffers by class
---------------------

Power is sign-off's, at SS on the acquisition workload, by instance.
Slacks are in ps as worst / median through each buffer. "Without" is the
hold slack less the delay of the hold chain on that path.

2.3 (own cells 8.59 mW):

=====================  =====  ======  ========  =========  ==========  ============  =====  ==========  ============
class                  cells  um2     leak uW   total uW   hold FF     without       chain  flat FF     setup SS
=====================  =====  ======  ========  =========  ==========  ============  =====  ==========  ============
``tile_output``        1,892  146.0   3.0       53.2       53.9/80.3   7.1/23.7      53.5   53.6/80.1   11.1/399.5
``scan``               1,487  115.2   2.4       104.6      15.2/29.8   -20.6/9.0     18.4   15.2/29.8   38.5/571.2
``sram``               351    28.9    0.4       84.3       18.1/32.8   -45.3/-6.4    41.1   18.1/32.8   360.1/412.9
``input_port``         168    14.1    0.3       51.7       15.5/27.4   -40.2/-24.6   51.5   15.8/26.2   113.6/189.4
``register_margin``    198    14.9    0.2       24.0       23.6/30.8   -5.6/17.5     12.6   23.6/30.8   33.9/568.0
``register_skew``      21     1.6     0.0       0.9        27.2/31.5   -10.5/-5.3    35.5   27.2/31.5   38.5/527.8
all                    4,117  320.8   6.3       318.7
=====================  =====  ======  ========  =========  ==========  ============  =====  ==========  ============

2.2 (own cells 8.68 mW):

=====================  =====  ======  ========  =========  ==========  ============  =====  ==========  ============
class                  cells  um2     leak uW   total uW   hold FF     without       chain  flat FF     setup SS
=====================  =====  ======  ========  =========  ==========  ============  =====  ==========  ============
``tile_output``        1,994  163.3   3.5       68.7       55.7/92.3   -2.9/18.3     68.5   55.8/92.3   26.7/361.6
``scan``               1,155  90.0    1.8       80.5       10.0/29.6   -10.1/10.6    17.2   10.0/29.6   426.9/579.7
``sram``               263    22.8    0.3       89.6       17.9/28.9   -34.7/-11.4   40.0   17.9/28.9   350.4/436.8
``input_port``         203    15.8    0.3       51.4       15.5/27.2   -38.3/-29.3   56.0   15.3/26.9   123.7/188.7
``register_margin``    82     6.2     0.1       8.2        24.1/30.6   6.0/17.9      12.9   24.1/30.6   78.8/569.9
all                    3,697  298.2   6.0       298.4
=====================  =====  ======  ========  =========  ==========  ============  =====  ==========  ============

The 2.2 base top classes exactly as its metal layout does, 3,697 buffers,
because the metal change added none. From 2.2 to 2.3 the scan paths gained
332 buffers, the SRAM inputs 88 and the register paths 137, while the tile
outputs lost 102. The hold buffers draw 3.7% of the top's own power in 2.3
(3.4% in 2.2), although they are 14.5% of its cells.

Loss from repair to sign-off
----------------------------

"Repair left" is the hold slack through each buffer in the replay, right
after the global route stage's hold repair, on the flow's own estimate of
the routes. The loss is that figure less sign-off's hold slack at FF at the
buffer's worst end, taken only where the repair left at most 30 ps, since
only there did the repair size the chain. "Needed" is the top's floor of
+10.1 ps plus the worst loss, which is the margin that the repair would
need for that class. The 11 buffers of the repair after routing are not in
the replay.

=====================  ============  ============  ============  ======  =========  ========  ============
class                  repair left   sign-off      loss          needed  removable  their uW  movable ends
=====================  ============  ============  ============  ======  =========  ========  ============
``tile_output``        39.5/61.4     58.4/84.8     none          -       1,842      53.0      1,887
``scan``               20.1/29.3     12.9/29.1     14.7/-0.3     24.8    851        58.9      1,267
``sram``               24.3/31.8     17.2/31.0     11.1/5.8      21.2    133        32.5      0
``input_port``         20.4/28.0     14.8/27.4     8.2/0.8       18.3    32         15.1      0
``register_margin``    22.1/29.6     22.5/29.9     7.0/-0.4      17.1    178        23.5      195
``register_skew``      24.2/28.4     25.9/30.6     -0.6/-1.3     9.5     14         0.8       21
=====================  ============  ============  ============  ======  =========  ========  ============

"Removable" counts the buffers that each path could lose and still meet
both the sign-off floor (+10.1 ps) and the flat floor (+9.3 ps), at the
mean delay of a buffer in its own chain. "Movable ends" counts the buffers
whose end register is off every port path and launches into no tile
(``HOLD_REGISTERS`` of ``scripts/hold_paths.tcl``), so that its clock could
move under the specification's rule. In all, 3,050 buffers and 184 uW
could go, which is 2.1% of the top's own 8.59 mW. This is not an attempt
on the top's power goal.

Causes
------

- ``tile_output`` (1,892 buffers). The repair left these paths at 39.5 ps
  or more (median 61.4 ps) against its 20 ps margin, and sign-off reads
  them about 23 ps longer still (median 84.8 ps). The paths run from the
  tile pins across the spine, and their chains give 54 ps at FF (median),
  more than either floor needs. By the estimate 1,842 of them could go.
  The padding is not the margin's. Of these paths' 481 ends, 447 read
  20 ps or more just before the global route stage's hold repair (median
  26.8 ps, replay with ``RECOVERY_HOLD_ENDS``), and that stage still added
  1,212 of the class's buffers. The router's reason for padding ends that
  already met its margin was not traced, so a change to these ends needs a
  trial first. All but 5 of their end registers launch into no tile and lie
  on no port path.
- Two tile-output paths sit under the top's setup floor of +28.0 ps. Tile
  15's ``blk_metric[5]`` into ``u_spine_1.write_metric[5]`` reads +11.8 ps
  at sign-off and carries 4 hold buffers that give 133.8 ps at SS but only
  53.4 ps at FF, with the hold at +92.1 ps (flat +91.8 ps). Tile 7's
  ``blk_metric[48]`` into ``u_spine_0.write_metric[48]`` reads +18.2 ps with
  3 buffers (89.2 ps at SS, 35.5 ps at FF, hold +98.2 ps). Removing all 7
  leaves the hold near +38 ps and +62 ps. Removing them is therefore a
  candidate fix for the flat path at +12.8 ps that has no fix planned
  (*Mwanza-CPR specification*, section Release 2.4). It was not tried.
- ``scan`` (1,487). These are Q to SI hops, timed in the functional mode
  too, since the SE case analysis leaves the SI check in place. The worst
  loss of 14.7 ps sets the needed margin at 24.8 ps, above today's 20 ps, but
  the median loss is nil and 851 buffers lie on paths with room. Their end
  registers are mostly off the port paths (1,267 buffers), so clocks could
  move. A move also shifts the register's own launch, which was not timed.
- ``sram`` and ``input_port`` (519). These have removable causes neither in
  the clocks (every end is an SRAM pin or a port register) nor in the
  budgets, which stay. Their needed margins are 21.2 and 18.3 ps.
- ``register_margin`` and ``register_skew`` (219). The loss is at most 7 ps,
  so a repair margin of 17.1 ps would hold the floor for these classes.

Power recovery against the slack it took
----------------------------------------

Both levels recover power in the global route stage, after that stage's
hold repair (``recover_power`` in ``flow/common/recover.tcl``). Its log
gives only the cells kept and changed per pass, so the replay priced each
change. The saving is at SS on the acquisition workload's pin activity,
with the routes' estimate. Groups are by the end of each changed cell's
worst setup path. "Taken" is the largest fall of setup slack through one
cell, and "worst after" the lowest setup slack through a changed cell.

=======================================  ======  ========  ======  ===========
group, top (4,932 cells changed)         cells   saved uW  taken   worst after
=======================================  ======  ========  ======  ===========
``u_derotator``                          1,048   168.2     145.6   69.6
tile inputs, all                         998     154.4     137.5   70.1
``u_spine_1``                            1,139   65.5      232.6   70.0
``u_spine_0``                            960     42.5      230.5   70.1
``u_symbol_buffer``                      243     10.0      56.2    84.3
``u_metric_history``                     226     3.7       118.4   79.0
``u_regs``                               205     3.3       223.2   70.1
others                                   113     4.1       89.6    69.0
all                                      4,932   465.3
=======================================  ======  ========  ======  ===========

The top's own cells read 9.400 mW before the recovery and 8.935 mW after
it at this stage, against 8.59 mW at sign-off. The specification's figure
of 0.09 mW for the top's saving was not reproduced here, so the two should
not be mixed. The worst setup at SS stayed at -32.95 ps (``scan_in[5]`` into
tile 11) through the recovery, and no change left a path under about
69 ps at the flow's timing.

=======================================  ======  ========  ======  ===========
group, tile (3,738 cells changed)        cells   saved uW  taken   worst after
=======================================  ======  ========  ======  ===========
``g_lane[*]``                            3,081   190.7     117.7   17.5
``u_phase_rotator``                      468     44.2      100.9   19.9
``u_ctrl``                               73      2.1       21.4    20.4
output ports                             78      3.2       15.5    20.0
``u_lane_select``                        38      0.4       28.0    20.2
all                                      3,738   242.1
=======================================  ======  ========  ======  ===========

The tile saves 242 uW a copy (3.87 mW over 16 copies), and its worst
setup at SS stayed at +7.17 ps.

A few changes lie on paths that sign-off now puts under the 2.4 setup
floors:

- Top (+28.0 ps). Three cells on the two ``write_metric`` paths above
  (``_18734_`` AND3x2 SLVT to RVT and ``rebuffer23107`` BUFx6f to BUFx5 on
  ``write_metric[48]``, ``_19026_`` AO32x2 to x1 on ``write_metric[5]``).
  They save 0.3 uW and each left at least 82 ps at the flow's timing, so
  they are not what holds those paths down.
- Tile (+8.0 ps). One hold buffer (``hold1974``, BUFx4 to BUFx3) on
  ``u_ctrl.old_metric[53]`` at +7.5 ps. It saved 0.01 uW, and its path
  gained 4.4 ps at the flow's timing.

The recovery is therefore not on the paths that miss, and undoing it would
cost 465 uW on the top and 242 uW a tile copy at this stage.

Not checked
-----------

- The removable counts are estimates from the mean buffer delay of each
  chain. No buffer was removed and no layout was timed without them.
- Why the global route stage's repair padded tile-output ends that already
  met its 20 ps margin was not traced in the router.
- The 2.2 loss from repair to sign-off was not measured, because no replay
  of the 2.2 stage was run.
- The loss at the clock tree stage (2,513 buffers of 2.3) is folded into
  the global route figure, because our sessions on that database did not
  repeat its log.
- Shift-mode hold was not timed per buffer. Only the functional mode at FF
  sets a buffer's class.
- The recovery's changes were not checked against the flat +16.0 ps floor,
  and their saving was not measured at sign-off.
