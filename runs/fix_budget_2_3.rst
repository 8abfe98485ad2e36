Fix budget on the control cones of 2.2 and 2.3
==============================================

A metal-only fix puts a NAND2 and an inverter of a spare island behind the
driver of a control cone. The budget of 56 ps for the SLVT x2 fix at 12 um
was set on a fixed list of driver cells (*Mwanza-CPR specification*,
section Spare cells for metal-only changes, Fix budget), and that list
already held pairs above it (OR3x1 to OR5x1 RVT into clock gate enables,
58.1 to 64.1 ps). Release 2.3 asks for the budget on the netlist's own
drivers, with every pair above 56 ps listed against the cone's slack
(section Release 2.3 power recovery, Control cones, and review finding
DR-26). We ran it on the 2.2 layouts and on a 2.3 build.

Method
------

``make fix-budget-cones-tile`` and ``fix-budget-cones-top``
(``scripts/control_cones.tcl``) open a level's final database with its SPEF
and functional constraints at SS. A cone is taken as the spare checks take
it: the enable of every clock gate and the D pin of every scan register
that matches the level's ``spare_control_patterns``, spares aside. Its
driver is the cell on the sink's own net (master, drive, flavour and
output), and its slack is the worst setup slack at the sink. The tile is
timed alone against its port budgets, as ``make risk-paths-tile-SS`` does
and as a tile fix is signed off. The top is timed with the tile's SS view,
as its final stage does.

``make fix-budget`` then builds one case for every distinct pair of driver
and sink cell, entered on each input of the driver, with the five fix cases
of the fixed list. A pair is shown on its slowest input for the 12 um fix,
and that cost is the cone's cost. The summary ends with the pairs above
56 ps, every cone behind them, the cones behind OR3 to OR5 drivers and a
table per level, each with slack, cost and slack less cost. Every run took
about 5 s on cores 8 to 10, at ``8fa836e``.

The 2.2 files are those of the rebuild of ``e866a6f`` (the tile's final
database and its SS SPEF and view, the 2.2 top's final database and SPEF),
given through ``BUDGET_TILE_DB``, ``BUDGET_TILE_SPEF``, ``BUDGET_TOP_DB``,
``BUDGET_TOP_SPEF`` and ``BUDGET_TOP_TILE_LIB``. The 2.3 files are those of
main's build at ``cda0fe0``, whose working tree held uncommitted changes
to the recovery step (it keeps the whole control cones). Its top reports
setup +15.0 ps at SS in its final stage. The summaries are kept as
``runs/fix_budget_2_2.txt`` and ``runs/fix_budget_2_3.txt``.

``make risk-paths-tile-SS`` was run on the same tile files. Of its 24
control groups, 23 end their worst path on a cone of this list, and in
both releases each gives the same slack there as the cone list (for
example +4.9 ps at ``u_ctrl.lane_enable[0]`` in 2.3). The 24th ends on the
select of the ``old_metric`` hold mux, which is not such a cone. With ``BUDGET_LEVELS`` empty the
script times its own list as before, and the summary is the same as
``runs/fix_budget.txt`` byte for byte.

The checks were seen to fail once each. A copy of the tile's settings with
one more pattern (``u_ctrl.no_such_register*``) stopped the cone list with
"1 control patterns match no register" and make with an error. Copies of
the 2.2 tile's cone list whose first driver was made a
``fakeram7_128x64``, or given the output ``Q``, stopped the budget with
"fakeram7_128x64 is not in the kit's Liberty" and "cannot time
OR2x2_ASAP7_75t_R as the driver of ... no output Q".

Results
-------

================================================  ============  ============
figure                                            2.2           2.3
================================================  ============  ============
tile cones (gate enables, register loads)         45, 65        45, 65
top cones                                         95, 627       96, 627
distinct pairs of driver and sink                 146           152
pairs above 56 ps                                 17            19
cones behind those pairs, tile and top            4, 68         5, 59
least margin among them                           +26.3         +39.4
cones behind OR3 to OR5, tile and top             1, 16         1, 15
least margin among them                           +63.1         +56.0
tile cones whose slack is below their cost        8             14
top cones whose slack is below their cost         0             0
worst cone slack, tile and top                    +13.8, +58.0  +4.9, +82.8
================================================  ============  ============

Margin is the cone's routed setup slack at SS less the cost of the 12 um
fix behind its own driver. All times are in ps. The 2.3 top's extra gate enable is
``u_regs.u_jump_gate``, now in the RTL.

Pairs above 56 ps
~~~~~~~~~~~~~~~~~

The cost is set by the two cells alone, so a pair costs the same in both
releases. Cones are counted as tile / top.

==============  ===============  ========  ========  ========
driver, input   sink             cost ps   2.2       2.3
==============  ===============  ========  ========  ========
FAx1_SL, A      SDFHx1 D         102.0     0 / 2     0 / 4
FAx1_SL, A      SDFHx3 D         97.1      0 / 1
FAx1_SL, A      SDFHx2 D         97.1                0 / 1
AOI211x1_R, A2  SDFHx1 D         68.4      0 / 2     2 / 0
AOI211x1_R, A2  SDFHx2 D         65.3      0 / 4     0 / 2
AOI211x1_R, A2  SDFHx3 D         65.0                0 / 1
OR5x1_R, D      ICGx8DC ENA      64.1      0 / 1
OR5x1_R, E      ICGx5 ENA        64.0                0 / 1
OR5x1_R, D      ICGx3 ENA        62.8      0 / 4     0 / 1
OR4x1_R, B      ICGx3 ENA        61.6      0 / 1     0 / 1
OR4x1_R, B      ICGx2 ENA        61.5      0 / 1     0 / 1
OR4x1_R, B      ICGx1 ENA        61.5                0 / 1
OA331x1_R, A3   SDFHx1 D         59.6      1 / 1     1 / 0
AO331x1_R, C    ICGx1 ENA        59.5                0 / 1
OR3x1_R, B      ICGx2 ENA        58.1      0 / 3
OR3x1_R, B      ICGx1 ENA        58.1      0 / 1     0 / 2
OR3x1_R, B      ICGx3 ENA        58.0      0 / 1     0 / 1
AO331x1_R, C    SDFHx1 D         57.8      0 / 1     0 / 1
AO32x1_R, B2    ICGx2 ENA        57.8      0 / 2
AO32x1_R, B2    ICGx1 ENA        57.8                0 / 2
AO32x1_R, B2    ICGx4 ENA        57.8                0 / 2
AO32x1_R, B2    SDFHx3 D         56.5      0 / 2
AO32x1_R, B2    SDFHx2 D         56.5      0 / 6     0 / 1
AO32x1_R, B2    SDFHx1 D         56.3      3 / 35    2 / 36
==============  ===============  ========  ========  ========

Every cone behind these pairs keeps its fix in both releases. The
tightest are the loop filter's error bits behind a full adder's sum
(``u_loop_filter.error[6]``, +123.4 ps against 97.1 ps in 2.2, and
``error[7]``, +136.5 ps against 97.1 ps in 2.3). The budget of 56 ps is
therefore a typical cost, not a bound, and a fix behind one of these
drivers must be timed on its own cells.

Cones behind OR3 to OR5 drivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every gate that has an OR3 to OR5 driver in either release, by its 2.3
margin. 13 of the 2.2 top's 16 are x1 RVT.

=======================================  ==========  =======  ====  =======  ==========  =======  ====  =======
cone                                     2.2 driver  slack    cost  margin   2.3 driver  slack    cost  margin
=======================================  ==========  =======  ====  =======  ==========  =======  ====  =======
``u_spine_0.u_report_gate``              OR5x1_R     +161.0   62.8  +98.2    OR5x2_SL    +98.3    42.3  +56.0
``u_broadcast.u_align_gate``             OR5x2_SL    +127.5   39.4  +88.1    OR5x1_SL    +109.9   47.0  +62.9
``u_spine_0.u_result_gate``              OR5x1_R     +204.2   62.8  +141.4   OR5x2_SL    +110.3   38.9  +71.4
``u_metric_history.u_round_gate``        NAND2x1_R   +226.3   46.1  +180.2   OR3x1_R     +138.6   52.8  +85.8
``u_spine_1.u_result_gate``              OR5x1_R     +214.9   62.8  +152.1   OR5x1_R     +176.8   64.0  +112.8
``u_spine_1.u_report_gate``              OR5x1_R     +127.2   64.1  +63.1    OR5x1_SL    +163.1   50.0  +113.1
tile ``u_phase_rotator.u_product_gate``  OR3x1_R     +168.3   52.8  +115.5   OR3x1_L     +172.9   44.3  +128.6
``u_spine_1.u_pair_gate``                OR3x2_L     +239.9   40.9  +199.0   OR4x1_R     +218.6   61.6  +157.0
``u_regs.u_settings_gate``               OR3x4_SL    +207.5   32.1  +175.4   OR3x1_R     +218.4   58.1  +160.3
``u_spine_1.u_load_gate``                OR5x1_R     +290.1   62.8  +227.3   OR5x1_R     +226.9   62.8  +164.1
``u_loop_filter.u_accumulator_gate``     OR3x1_R     +203.6   58.1  +145.5   OR3x1_SL    +227.6   42.2  +185.4
``u_loop_filter.u_pulse_gate``           OR3x1_R     +260.2   58.1  +202.1   OR3x1_R     +246.8   58.1  +188.7
``u_derotator.u_valid_gate``             OR4x1_R     +343.0   61.5  +281.5   OR4x1_R     +274.1   61.5  +212.6
``u_spine_1.u_minimum_gate``             OR3x1_R     +260.8   58.1  +202.7   OR4x1_R     +289.0   61.5  +227.5
``u_spine_0.u_load_gate``                OR3x1_R     +270.2   58.0  +212.2   OR3x1_R     +338.0   58.0  +280.0
``u_broadcast.u_score_gate``             OR4x1_R     +318.5   61.6  +256.9   INVx1_R     +331.2   47.1  +284.1
``u_broadcast.u_set_gate``               OR3x1_R     +267.9   52.8  +215.1   OR3x1_R     +346.4   52.8  +293.6
``u_apb_slave.u_state_gate``             OR3x1_R     +2152.4  58.1  +2094.3  INVx1_R     +2232.2  47.1  +2185.1
=======================================  ==========  =======  ====  =======  ==========  =======  ====  =======

A fix behind any of them still closes. The least margin fell from
+63.1 ps (2.2, ``u_spine_1.u_report_gate``) to +56.0 ps (2.3,
``u_spine_0.u_report_gate``), because that gate's enable lost 62.7 ps of
slack, not because its driver got slower.

Tile cones below their cost
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All are registers loaded from the tile's pins through hold buffers, timed
against the 520 ps input budget.

====================================  =========  ====  ======  =========  ====  ======
cone                                  2.2 slack  cost  margin  2.3 slack  cost  margin
====================================  =========  ====  ======  =========  ====  ======
``u_ctrl.lane_enable[0]``             +17.0      36.9  -19.9   +4.9       33.8  -28.9
``u_ctrl.restart_request``            +16.7      36.9  -20.2   +10.2      37.4  -27.2
``u_ctrl.window_setting[2]``          +43.7      34.4  +9.3    +10.4      36.9  -26.5
``u_ctrl.lane_enable[3]``             +14.7      36.9  -22.2   +9.5       33.8  -24.3
``u_ctrl.lane_enable[2]``             +20.2      36.9  -16.7   +11.2      33.4  -22.2
``u_ctrl.reset``                      +44.6      36.9  +7.7    +13.0      33.8  -20.8
``u_ctrl.lane_enable[1]``             +18.9      36.9  -18.0   +13.6      33.8  -20.2
``u_ctrl.tile_enable``                +33.2      33.8  -0.6    +13.6      33.8  -20.2
``u_ctrl.window_setting[0]``          +39.3      34.4  +4.9    +17.6      34.4  -16.8
``u_ctrl.slice_level[7]``             +47.4      33.8  +13.6   +20.5      36.9  -16.4
``u_ctrl.window_setting[1]``          +42.1      34.4  +7.7    +18.0      34.4  -16.4
``u_ctrl.slice_level[6]``             +51.2      33.8  +17.4   +24.7      36.9  -12.2
``u_ctrl.input_start``                +16.0      33.8  -17.8   +24.6      33.4  -8.8
``u_ctrl.modulation_qam16``           +41.0      33.8  +7.2    +28.6      33.8  -5.2
``u_ctrl.input_valid``                +13.8      36.9  -23.1   +42.2      39.0  +3.2
====================================  =========  ====  ======  =========  ====  ======

The input valid, enable and restart registers are the cones that the
specification already lists as not fixable in metal alone. In 2.3 the
settings registers loaded from ``window``, ``level``, ``qam16`` and
``rst`` join them: they kept +4.9 to +17.4 ps of margin in 2.2 and now
lack 5.2 to 26.5 ps. ``make risk-paths`` has no group for these registers,
so only this run shows it. ``u_ctrl.lane_enable[0]`` at +4.9 ps is also
the worst cone slack of the 2.3 tile, against +13.8 ps in 2.2.

Not covered
-----------

- The cost is that of the pair alone at 12 um, with the sink as the
  driver's only load and wires by the kit's RC. The cone's own distance to
  its island, the driver's other loads and routed wires are not taken.
- Where a hold buffer drives the sink, the fix is timed behind that
  buffer. A fix cut in ahead of the buffer chain was not timed.
- Setup only, at SS. The hold cases are the fixed ones of the script, not
  the cones'. Flat timing of the cones was not rerun, and the top's cones
  are timed with the tile's view.
- Cones outside the spare checks' definition are not listed, for example
  the select of the tile's ``old_metric`` hold mux, which ``make
  risk-paths`` times (+10.5 ps in 2.3).
- The run fails on a pair it cannot time or a cone without a driver, not on
  a margin below zero.
- The 2.3 layouts were a build in progress with uncommitted recovery
  changes. The run must be repeated on the release's own layouts with
  ``make fix-budget``.
