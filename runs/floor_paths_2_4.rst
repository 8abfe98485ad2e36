Paths under the 2.4 floors and tile pins against the tile's budgets
====================================================================

Release 2.4 must bring back the timing that 2.3 gave away (*Mwanza-CPR
specification*, section Release 2.4). We listed every path under each 2.4
floor on the 2.2 and 2.3 layouts, with the hold buffers on each setup path,
and measured every pin of the sixteen tile copies in flat timing against
the tile's own port budgets. No layout was changed.

The 2.3 figures come from the 2.3 closing run, whose layouts are the 2.3
release layouts. The 2.2 figures come from the rebuild of 2.2 at
``e866a6f``, whose top is the 2.2 metal layout (``cpr_top_2_2``). Below,
``$CLOSING`` stands for the closing run's build folder, ``$REBUILD`` for
the build folder of the 2.2 rebuild and ``$PNR`` for the router command of
``tools/tools.mk``. Every run was pinned to cores 13 and 14 with two
threads.

Floors
------

=========================  ======  ======  ========
check                      corner  floor   measured
=========================  ======  ======  ========
tile sign-off setup        SS      +8.0    sign-off
tile sign-off hold         FF      +5.6    sign-off
top sign-off setup         SS      +28.0   sign-off
top sign-off hold          FF      +10.1   sign-off
flat setup, func           SS      +16.0   flat
flat hold, func            FF      +9.3    flat
=========================  ======  ======  ========

The floors are 2.2's own figures rounded to 0.1 ps, so a 2.2 path can sit a
few hundredths of a picosecond under its floor. Sign-off keeps one path per
endpoint (its worst), so the sign-off lists below are lists of endpoints.
The session script also looked for further paths into the same endpoints
and found none under the sign-off floors beyond a second path between the
same two pins of the top (``blk_metric[48]`` of copy 7, +20.94 ps).

Sign-off setup, tile
--------------------

Slack is sign-off's. The hold buffers and their delay at SS come from the
session on the same routed netlist and parasitics. The delay is the
buffers' own arcs. The wires into them add under 2 ps a path, except on
``rot_cos[4]`` of 2.2 (7.2 ps, behind the input buffer's 8 fF net).

.. list-table::
   :header-rows: 1

   * - path
     - slack 2.2
     - slack 2.3
     - hold buffers 2.2
     - hold buffers 2.3
   * - ``rot_cos[4]`` to ``u_ctrl.lane_cos[4]/D``
     - +46.18
     - +6.26
     - 2, 82.9 ps
     - 5, 181.3 ps
   * - ``lane_en[0]`` to ``u_ctrl.lane_enable[0]/D``
     - +17.09
     - +7.35
     - 3, 112.0 ps
     - 3, 123.2 ps
   * - ``hist_metric[53]`` to ``u_ctrl.old_metric[53]/D``
     - +23.03
     - +7.50
     - 2, 86.0 ps
     - 3, 125.7 ps
   * - ``hist_metric[39]`` to ``u_ctrl.old_metric[39]/D``
     - +26.10 (worst from ``hist_load``)
     - +7.60
     - 2, 73.3 ps
     - 3, 125.0 ps
   * - ``phase_cos[0]`` to ``u_ctrl.tile_cos[0]/D``
     - +34.32
     - +7.62
     - 4, 117.8 ps
     - 5, 146.9 ps
   * - ``hist_load`` to ``u_ctrl.old_metric[19]/D``
     - +7.96
     - +16.06
     - 2, 76.6 ps
     - 5, 98.0 ps

Every path under the tile's setup floor starts at a tile input and is padded
for the -20 ps input budget. On ``rot_cos[4]`` the 2.2 layout had an input
buffer (48.8 ps at SS) and two hold buffers, 140.4 ps from pin to flop. The
2.3 layout has no input buffer and five hold buffers, 183.7 ps. Both
reference and capture clocks moved by less than 10 ps. The 2.3 path reads
+25.4 ps of hold slack at FF against +11.9 ps in 2.2, so it gained 13.5 ps
of hold margin that the -20 ps budget does not ask for and lost 39.9 ps of
setup at SS. ``phase_cos[0]`` shows the same (hold +22.7
against +13.7 ps). On ``lane_en[0]`` the buffer count is unchanged and the
hold slack nearly so (+23.9 against +23.0 ps), and we did not trace where
its 9.7 ps went. Why the tile's hold repair put more buffers on these inputs
in 2.3 was not traced.

The one 2.2 path under the floor (``hist_load``, +7.96 ps) reads +16.06 ps
in 2.3, although its hold buffers grew from two to five.

Sign-off setup, top
-------------------

.. list-table::
   :header-rows: 1

   * - path
     - slack 2.2
     - slack 2.3
     - hold buffers 2.2
     - hold buffers 2.3
   * - ``scan_in[5]`` to ``g_tile[11].u_tile/scan_in[1]``
     - +64.07
     - +1.66
     - 0
     - 0
   * - ``scan_in[4]`` to ``g_tile[11].u_tile/scan_in[0]``
     - +60.59
     - +12.75
     - 0
     - 0
   * - ``g_tile[15].u_tile/blk_metric[5]`` to ``u_spine_1.write_metric[5]/D``
     - +200.19
     - +11.76
     - 0
     - 4, 132.5 ps
   * - ``scan_in[6]`` to ``g_tile[15].u_tile/scan_in[0]``
     - +53.85
     - +13.57
     - 0
     - 0
   * - ``g_tile[7].u_tile/blk_metric[48]`` to ``u_spine_0.write_metric[48]/D``
     - +126.29
     - +18.25
     - 3, 89.4 ps
     - 3, 88.5 ps

The ``scan_in`` paths have no hold buffers in the top. Their repeater chains
across the array grew: ``scan_in[5]`` passes 10 buffers and inverters
(155.0 ps of cell delay) in 2.3 against 6 (107.1 ps) in 2.2, and
``scan_in[4]`` and ``scan_in[6]`` pass 10 each against 7 and 8. Inside tile 11
the same path meets the tile's input padding, which flat timing shows below.

The ``blk_metric`` paths end at spine registers whose D hold slack at FF is
about +100 ps (+104.3 ps at ``write_metric[5]``, +108.0 ps at
``write_metric[48]`` in 2.3), so their hold buffers are not needed by
sign-off's hold. On ``write_metric[5]`` the four hold buffers of 2.3 account
for 132.5 ps of the 188 ps lost. On ``write_metric[48]`` the hold buffers
are the same as in 2.2, and the loss is in the wires. The result mux
``_18929_`` drives 10.5 fF in 2.3 against 0.8 fF in 2.2 (135.1 against
90.2 ps), and the two rebuffer inverters after the tile pin are 30.6 ps
slower. The rest of the 108 ps was not traced.

The session read +27.96 ps on the 2.2 top's worst path
(``u_derotator.y_q[0]`` to ``u_derotator.y_q_sin[15]``), where sign-off reads
+28.05 ps. No top path of 2.2 is under the floor at sign-off.

Sign-off hold
-------------

No path is under a hold floor at sign-off on either layout. The tile's worst
hold is +5.62 ps in 2.2 (``phase_cos[4]`` to ``u_ctrl.tile_cos[4]``) and
+6.39 ps in 2.3 (``rot_sin[31]``). The top's is +10.12 ps in 2.2 (a spare
flop's scan input) and +12.86 ps in 2.3 (``u_broadcast.broadcast_tile_enable[3]``
scan input).

Flat setup at SS
----------------

.. list-table::
   :header-rows: 1

   * - path
     - slack 2.2
     - slack 2.3
     - hold buffers 2.2
     - hold buffers 2.3
   * - ``scan_in[5]`` to ``g_tile[11].u_tile/g_lane[2].u_lane.y_i_cos[13]/SI``
     - no such path (the tile's scan order differs)
     - +10.05
     - none
     - 3, 112.4 ps
   * - ``g_tile[15]`` ``g_lane[0].u_lane.block_metric[5]`` to ``u_spine_1.write_metric[5]/D``
     - +188.55
     - +12.77
     - 0
     - 4, 133.6 ps
   * - ``g_tile[7]`` ``g_lane[3].u_lane.block_metric[0]`` to ``u_spine_0.write_metric[48]/D``
     - +126.48
     - +14.12
     - 3, 90.0 ps
     - 3, 89.1 ps

No flat setup path of 2.2 is under +16.0 ps. The flat ``scan_in[5]`` path of
2.3 has 13 repeaters in the top and tile (223.0 ps) and three hold buffers
inside tile 11 (112.4 ps). The worst 2.2 path from ``scan_in[5]`` into tile
11 (+72.37 ps, to ``g_lane[2].u_lane.x_i_out[2]/SI``) has 7 repeaters
(156.2 ps) and two hold buffers (76.4 ps).

Flat hold at FF
---------------

Both layouts have exactly one path per copy under +9.3 ps, a scan hop inside
the tile that carries no hold buffer:

* 2.3: ``u_ctrl.lane_cos[4]`` to ``g_lane[0].u_lane.y_i_cos[4]/SI``, +8.70 ps
  in each of the 16 copies. The 2.2 layout has no such hop.
* 2.2: ``u_ctrl.lane_sin[19]`` to ``g_lane[1].u_lane.x_q_sin[4]/SI``,
  +9.27 ps in each copy, under the rounded floor by 0.03 ps. The 2.3 layout
  has no such hop.

The tile's sign-off reads the 2.3 hop at +8.73 ps. We did not trace why the
hop is short.

Tile pins against the tile's budgets
------------------------------------

The tile is signed off with inputs from -20 to 520 ps and outputs from 0 to
600 ps, counted from the clock at its mean flop arrival. Flat timing now
measures every pin of every copy the same way, with ``clk`` and the constant
``scan_en`` left out. An input is measured by its arrival less the copy's
mean flop clock, the latest at SS and the earliest at FF. An output is
measured by the output delay that would give the pin its flat required time:

* at SS, mean + period - setup uncertainty - (arrival + setup slack),
* at FF, mean + hold uncertainty - (arrival - hold slack).

Both are taken over rise and fall. The mean is the average late (max) clock
arrival at the copy's flops, as the earliest input figure of 2.3 was taken.
The early mean is 66 to 68 ps lower at SS and 39 to 41 ps lower at FF, so
the outside delays at SS would read that much lower from it, and the
earliest inputs at FF that much later. The tile's own sign-off counts from one
register's arrival within the tile alone, and neither flat mean matches it
exactly. We did not work out the exact equivalent.

Data pins, inputs (ps, with the worst pin):

.. list-table::
   :header-rows: 1

   * - copy
     - earliest 2.2
     - earliest 2.3
     - latest 2.2
     - latest 2.3
   * - 0
     - -1.6 ``phase_sin[3]``
     - -12.0 ``phase_sin[0]``
     - 392.0 ``rot_sin[11]``
     - 433.1 ``rot_sin[12]``
   * - 1
     - -16.9 ``phase_cos[1]``
     - -17.7 ``phase_sin[5]``
     - 387.7 ``rot_sin[3]``
     - 413.9 ``rot_sin[13]``
   * - 2
     - -9.7 ``phase_cos[7]``
     - -17.9 ``phase_sin[2]``
     - 377.2 ``rot_sin[31]``
     - 400.4 ``rot_cos[30]``
   * - 3
     - -6.5 ``rot_cos[14]``
     - -16.6 ``phase_cos[1]``
     - 374.7 ``rot_sin[31]``
     - 403.2 ``level[4]``
   * - 4
     - -4.9 ``restart``
     - -3.0 ``hist_metric[2]``
     - 392.3 ``rot_sin[11]``
     - 432.6 ``rot_sin[12]``
   * - 5
     - -16.5 ``phase_cos[4]``
     - -11.2 ``phase_sin[7]``
     - 385.6 ``rot_sin[3]``
     - 424.4 ``rot_cos[29]``
   * - 6
     - -11.2 ``phase_sin[2]``
     - -15.4 ``phase_cos[3]``
     - 376.2 ``rot_sin[31]``
     - 399.6 ``rot_cos[30]``
   * - 7
     - -10.3 ``rot_sin[25]``
     - -20.3 ``phase_cos[6]``
     - 374.4 ``sym_data[12]``
     - 402.6 ``level[4]``
   * - 8
     - 0.1 ``hist_metric[18]``
     - -5.6 ``phase_cos[7]``
     - 386.4 ``level[0]``
     - 429.4 ``rot_sin[8]``
   * - 9
     - -3.8 ``phase_sin[6]``
     - -2.5 ``phase_sin[1]``
     - 374.9 ``level[0]``
     - 430.3 ``rot_sin[12]``
   * - 10
     - -6.8 ``restart``
     - -13.5 ``phase_sin[3]``
     - 393.5 ``rot_sin[30]``
     - 401.5 ``rot_sin[1]``
   * - 11
     - -4.5 ``hist_metric[37]``
     - -5.5 ``phase_sin[2]``
     - 385.7 ``sym_data[19]``
     - 415.0 ``level[4]``
   * - 12
     - -0.1 ``hist_metric[18]``
     - 0.2 ``restart``
     - 386.8 ``level[0]``
     - 430.0 ``rot_sin[8]``
   * - 13
     - 2.7 ``phase_cos[3]``
     - -1.5 ``phase_sin[6]``
     - 377.0 ``level[0]``
     - 430.7 ``rot_cos[29]``
   * - 14
     - -3.3 ``phase_cos[2]``
     - -9.1 ``phase_cos[6]``
     - 394.1 ``rot_sin[30]``
     - 401.0 ``rot_sin[1]``
   * - 15
     - -13.6 ``rot_cos[16]``
     - -7.3 ``phase_cos[0]``
     - 386.1 ``sym_data[19]``
     - 414.7 ``level[4]``

Data pins, outputs (ps, with the worst pin):

.. list-table::
   :header-rows: 1

   * - copy
     - smallest 2.2
     - smallest 2.3
     - largest 2.2
     - largest 2.3
   * - 0
     - 64.9 ``res_sum[14]``
     - 69.8 ``res_sum[8]``
     - 409.4 ``blk_metric[38]``
     - 454.7 ``blk_metric[54]``
   * - 1
     - 55.9 ``res_sum[19]``
     - 68.4 ``res_sum[7]``
     - 430.1 ``blk_valid``
     - 431.2 ``blk_valid``
   * - 2
     - 57.8 ``res_valid``
     - 65.2 ``res_sum[3]``
     - 384.6 ``res_valid``
     - 416.0 ``blk_metric[1]``
   * - 3
     - 65.0 ``res_sum[3]``
     - 63.1 ``res_sum[8]``
     - 425.1 ``res_valid``
     - 463.1 ``blk_metric[1]``
   * - 4
     - 64.1 ``res_sum[13]``
     - 65.3 ``res_sum[13]``
     - 485.7 ``blk_valid``
     - 530.7 ``blk_valid``
   * - 5
     - 68.4 ``res_valid``
     - 67.9 ``res_sum[1]``
     - 369.4 ``res_valid``
     - 403.2 ``res_valid``
   * - 6
     - 64.0 ``res_valid``
     - 69.1 ``res_sum[11]``
     - 373.1 ``res_valid``
     - 405.4 ``blk_metric[5]``
   * - 7
     - 68.7 ``res_lane[1]``
     - 66.4 ``res_sum[18]``
     - 588.5 ``blk_metric[12]``
     - 627.9 ``blk_metric[48]``
   * - 8
     - 83.5 ``res_sum[19]``
     - 69.6 ``res_sum[4]``
     - 467.7 ``blk_metric[54]``
     - 518.5 ``blk_metric[39]``
   * - 9
     - 71.3 ``res_sum[10]``
     - 56.1 ``res_sum[6]``
     - 449.9 ``blk_valid``
     - 458.2 ``blk_metric[54]``
   * - 10
     - 74.4 ``res_sum[17]``
     - 77.2 ``res_lane[1]``
     - 414.6 ``blk_valid``
     - 452.4 ``blk_metric[12]``
   * - 11
     - 82.4 ``res_sum[17]``
     - 73.8 ``res_sum[14]``
     - 429.8 ``blk_metric[39]``
     - 497.3 ``blk_metric[12]``
   * - 12
     - 84.0 ``res_sum[12]``
     - 71.3 ``res_sum[18]``
     - 508.7 ``blk_valid``
     - 540.8 ``blk_valid``
   * - 13
     - 73.7 ``res_sum[8]``
     - 66.7 ``res_sum[18]``
     - 404.6 ``blk_metric[62]``
     - 438.0 ``blk_metric[59]``
   * - 14
     - 87.8 ``blk_valid``
     - 70.9 ``res_lane[1]``
     - 446.5 ``blk_metric[62]``
     - 477.2 ``blk_metric[54]``
   * - 15
     - 82.3 ``res_sum[12]``
     - 72.2 ``res_sum[5]``
     - 617.8 ``blk_metric[20]``
     - 622.8 ``blk_metric[53]``

Scan pins (ps):

.. list-table::
   :header-rows: 1

   * - copy
     - earliest in 2.2
     - earliest in 2.3
     - latest in 2.2
     - latest in 2.3
     - smallest out 2.2
     - smallest out 2.3
     - largest out 2.2
     - largest out 2.3
   * - 0
     - -1.1
     - -1.0
     - 108.4
     - 108.6
     - 93.1
     - 88.9
     - 285.8
     - 277.9
   * - 1
     - 4.8
     - 4.9
     - 115.0
     - 114.9
     - 107.1
     - 127.2
     - 263.6
     - 298.7
   * - 2
     - 8.4
     - 8.7
     - 118.8
     - 119.4
     - 118.7
     - 134.2
     - 292.2
     - 316.2
   * - 3
     - 0.6
     - 0.2
     - 434.0
     - 427.3
     - 124.3
     - 142.3
     - 274.1
     - 317.2
   * - 4
     - -1.0
     - -0.9
     - 108.3
     - 108.5
     - 121.9
     - 94.2
     - 282.8
     - 242.4
   * - 5
     - 4.8
     - 4.9
     - 115.2
     - 114.9
     - 110.7
     - 117.4
     - 261.1
     - 293.7
   * - 6
     - 8.3
     - 8.7
     - 118.8
     - 119.3
     - 114.2
     - 132.9
     - 287.5
     - 323.8
   * - 7
     - 3.0
     - -9.4
     - 413.8
     - 412.6
     - 113.6
     - 126.9
     - 270.8
     - 314.5
   * - 8
     - -1.4
     - -1.2
     - 108.2
     - 108.2
     - 141.3
     - 186.0
     - 341.1
     - 480.3
   * - 9
     - 4.7
     - 6.8
     - 115.0
     - 117.2
     - 107.6
     - 117.4
     - 263.1
     - 300.1
   * - 10
     - 9.9
     - 9.9
     - 120.5
     - 120.8
     - 116.1
     - 141.5
     - 307.3
     - 323.9
   * - 11
     - 32.0
     - 41.8
     - 459.1
     - 493.6
     - 116.9
     - 142.1
     - 280.9
     - 310.3
   * - 12
     - -1.4
     - -1.3
     - 107.9
     - 108.1
     - 126.6
     - 173.4
     - 341.1
     - 477.4
   * - 13
     - 4.7
     - 6.8
     - 114.9
     - 117.2
     - 104.6
     - 111.8
     - 257.3
     - 280.3
   * - 14
     - 10.0
     - 10.0
     - 120.1
     - 120.7
     - 109.9
     - 130.3
     - 287.6
     - 327.7
   * - 15
     - 30.0
     - 33.9
     - 462.9
     - 477.0
     - 117.6
     - 140.8
     - 272.7
     - 312.3

Pins outside the budgets:

.. list-table::
   :header-rows: 1

   * - pin
     - 2.2
     - 2.3
   * - ``g_tile[7]`` ``phase_cos[6]``, earliest input
     - inside
     - -20.3
   * - ``g_tile[7]`` ``blk_metric`` 11, 22, 37, 47, 48, largest outside delay
     - inside
     - 601.3 to 627.9
   * - ``g_tile[15]`` ``blk_metric`` 5, 6, 14, 17, 33, 51, 53, largest outside delay
     - inside
     - 600.6 to 622.8
   * - ``g_tile[15]`` ``blk_metric[20]`` and ``[35]``, largest outside delay
     - 617.8 and 600.1
     - inside

The block metrics of the two far copies (7 and 15) ask for more than the
600 ps that the tile's budget leaves outside, already in 2.2 on two pins.
The tile's own output setup slack on ``blk_metric[5]``, ``[47]``, ``[48]``
and ``[53]`` is +44 to +48 ps in 2.3, which is why the flat paths still meet
timing. The other pins' tile slack was not looked up. The flat paths from
``blk_metric[48]`` of copy 7 and ``blk_metric[5]`` of copy 15 are the ones
padded with hold buffers and the slower mux wire in the top, as above. The
earliest input ``phase_cos[6]`` of copy 7 is the -20.3 ps already reported
for 2.3. All other data and scan pins lie inside the budgets at both
corners. The smallest outside delay is +55.9 ps in 2.2 and +56.1 ps in 2.3.

Commands
--------

Sign-off lists (``floor_paths.py`` exits 2 on a missing table, a slack row
it cannot read and a table without rows of the check)::

  python3 scripts/floor_paths.py --run $CLOSING/signoff/cpr_tile --design cpr_tile \
    --label "cpr_tile 2.3" --against $REBUILD/signoff/cpr_tile --against-label 2.2 \
    --paths build/floor/cpr_tile_2.3.tsv
  python3 scripts/floor_paths.py --run $CLOSING/signoff/cpr_top --design cpr_top \
    --label "cpr_top 2.3" --against $REBUILD/signoff/cpr_top_2_2 --against-label 2.2 \
    --paths build/floor/cpr_top_2.3.tsv

and the same two with the runs exchanged for 2.2. The hold buffers come from
``scripts/floor_paths.tcl`` on each sign-off run's routed netlist
(``layout/final.v``), its SS parasitics and the constraints it wrote out
(``timing/func/SS/effective.sdc``), with the union of both lists::

  PATHS_SDC_UNIT=ns PATHS_DESIGN=cpr_tile PATHS_CORNER=SS PATHS_FLOOR=8.0 \
    PATHS_NETLIST=$RUN/layout/final.v PATHS_SPEF=$RUN/parasitics/SS.spef \
    PATHS_SDC=$RUN/timing/func/SS/effective.sdc PATHS_LIST=build/floor/cpr_tile_union.tsv \
    PATHS_SUMMARY=... PATHS_REPORT=... $PNR scripts/floor_paths.tcl

For the top, ``PATHS_LIBS`` adds both SRAM models and the tile's SS Liberty
of the same build, and ``PATHS_FLOOR=28.0``. The written constraints name
the reference register of every port budget, so the session's slack is
within 0.1 ps of sign-off's. With the project's constraints the mean arrival
picked another register, and the top's worst path read 1.6 ps higher. The
flat paths were timed by the same script with ``PATHS_TILE_NETLIST`` and
``PATHS_TILE_SPEF`` set, on each top's ``flat_sdc/cpr_top_func.sdc``.

Flat timing was run as the ``flat-timing-func_SS`` and ``flat-timing-func_FF``
targets of ``flow/figures.mk`` run it, calling ``scripts/flat_timing.tcl``
with the variables they set, the top from ``$CLOSING/cpr_top`` or
``$REBUILD/cpr_top_2_2`` and the tile from the matching ``cpr_tile``::

  FLAT_MODE=func FLAT_CORNER=SS FLAT_CHECK=setup FLAT_CLOCK=1 \
    FLAT_TOP_NETLIST=$TOP/final/cpr_top.v FLAT_TOP_SPEF=$TOP/final/cpr_top.spef \
    FLAT_TILE_NETLIST=$TILE/final/cpr_tile.v FLAT_TILE_SPEF=$TILE/views/cpr_tile_SS.spef \
    FLAT_SDC=$TOP/flat_sdc/cpr_top_func.sdc FLAT_INSERTION_LIMIT=595 FLAT_SKEW_LIMIT=100 \
    FLAT_REPORT=build/flat_2_3/flat_func_SS.rpt FLAT_SUMMARY=build/flat_2_3/flat_func_SS.txt \
    $PNR scripts/flat_timing.tcl

and likewise at FF with ``FLAT_CHECK=hold FLAT_CLOCK=0``. The per-copy tables
are the "worst per copy" lines of those four summaries, and the shift mode
sessions were run as well, unchanged. Each session took about 7 s.

Results of the checks
---------------------

=====================  ============================  ============================
session                2.2                           2.3
=====================  ============================  ============================
flat func SS           FAIL, 2 tile outputs outside  FAIL, 12 tile outputs outside
flat func FF           pass                          FAIL, 1 tile input outside
flat shift SS and FF   pass                          pass
=====================  ============================  ============================

Both exits were 2. The check was also seen to fail on a bad input. With
``FLAT_TILE_INPUT_MIN=-15`` the 2.2 func FF session, which passes at -20 ps,
failed with exit 2 on ``phase_cos[1]`` of copy 1 (-16.9 ps) and
``phase_cos[4]`` of copy 5 (-16.5 ps). ``floor_paths.tcl`` ended with exit 2
on a list that names ``rot_cos[99]``, and on the 2.2 flat layout, which does
not have the 2.3 scan hops.

Not checked
-----------

* Hold paths at sign-off beyond the worst per endpoint were not listed,
  since no endpoint is under a hold floor.
* The exact frame of the tile's output budget at flat (late against early
  clock mean) was not derived, as noted above. The outside delays at SS
  and the earliest inputs at FF depend on it by up to 68 and 41 ps.
* Causes marked "not traced" above, among them the extra hold padding of
  the 2.3 tile inputs and of ``write_metric[5]`` in the top.
* The 2.2 session read +186.87 ps on ``blk_metric[5]`` of copy 15 into
  ``u_spine_1.write_metric[5]`` at sign-off, where sign-off reads +200.19 ps
  at that endpoint. The difference was not traced.
