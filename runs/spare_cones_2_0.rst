Control cones of the 2.0 layouts
================================

Release 2.1 places spare cells so that a later fix can be made in metal
alone (*Mwanza-CPR specification*, section Spare cells for metal-only
changes). Such a fix adds gates on a control cone, so every cone needs the
delay of those gates as slack. This run measured that delay and the slack
of every control cone on the layouts of release 2.0.

Fix budget
----------

``make fix-budget`` (``scripts/fix_budget.tcl`` in the router, at
``53427fe``, on cores 2 and 3) places a launch flop, the cone's driver
(``AO21x1`` RVT, which drives 37 of the tile's 45 clock gate enables in
2.0) and the sink one row above it. A fix case puts a NAND2 and an inverter
of an island between driver and sink, so the wire runs out to the island
and back. The wires take the kit's signal RC, and timing is at SS with the
late derate of 1.05 on cells and nets. The cost is the sink's slack without
the fix less its slack with it. The summary is kept in ``runs/fix_budget.txt``.

.. code-block:: text

   sink                   fix              out_um back_um    slack    cost  driver     out    nand     inv    back
   ICGx1_ASAP7_75t_R/ENA  none                0.4      -    635.2     0.0    37.6     0.0       -       -       -
   ICGx1_ASAP7_75t_R/ENA  slvt_x2_12um       12.0   12.7    579.7    55.5    57.7     1.3    20.9    11.2     0.7
   ICGx1_ASAP7_75t_R/ENA  rvt_x1_19um        18.8   19.7    533.4   101.8    55.6     1.7    29.3    36.2     1.5
   worst cost slvt_x2_12um      55.5 ps
   worst cost rvt_x1_19um      105.3 ps

The two SLVT x2 gates at 12 um cost 53.4 to 55.5 ps over the three sinks
(``ICGx1`` and ``ICGx8DC`` enables, an ``SDFHx1`` data pin), not the 45 ps
first assumed. About 20 ps of it is the driver, which cannot be resized in a
metal-only change and now drives the wire to the island. The wires
themselves take under 2 ps each way. RVT x1 gates at 19 um cost 101.8 to
105.3 ps. The budget is therefore 56 ps, and ``scripts/risk_paths.tcl``
judges every control cone against it.

What was run
------------

The layouts are those of the rebuild of release 2.0 from its commit
(``make rebuild-release COMMIT=ee0102b``), read in place in its worktree and
never written. Its tile passed sign-off there (26 passed, setup +6.3 ps at
SS, hold +5.1 ps at FF, as released). Its top's sign-off was still running
when these sessions ran on its routed files.

``make risk-paths`` at ``9062cbb``, on cores 2 and 3 with two threads, with
``FIGURES`` set to a folder of its own and these files of the rebuild:

==============================  ==================================================
variable                        file in the rebuild's worktree
==============================  ==================================================
``FIGURES_TOP_NETLIST``         ``build/cpr_top/final/cpr_top.v``
``FLAT_TOP_SPEF``               ``build/cpr_top/final/cpr_top.spef``
``FIGURES_TILE_NETLIST``        ``build/cpr_tile/final/cpr_tile.v``
``TOP_TILE_SPEF_SS``, ``_FF``   ``build/cpr_tile/views/cpr_tile_SS.spef``, ``_FF``
==============================  ==================================================

The constraints are those of this checkout, which are the same files as at
``ee0102b``. The four sessions (flat at SS and FF, tile alone at SS and FF)
took 30 seconds and passed. The groups that the script had before gave the
same lines as the script of ``b19ef99`` on the same files, at SS and at FF,
and the same figures as the hop table of the specification (for example
+115.2 ps from the spine to the tile inputs and +74.7 ps at the tiles' clock
gate enables).

The control groups were seen to fail on a bad input. Copies of the tile
netlist and its SPEF with ``u_root_gate`` renamed gave, at SS on the tile
alone:

.. code-block:: text

   control  tile root gate enable                    no paths, or nothing matches an end: FAIL
   risk paths SS setup: FAIL

and the make target ended with an error.

Results
-------

Flat at SS, every one of the 49 control groups meets the budget. The
tightest:

.. code-block:: text

   control  tile root gate enable                        74.7   453.1   258.2     3.1     0.0   450.1     1%  g_tile[10].u_tile/u_ctrl.stage_last[5]$_SDFF_PP0_/QN -> g_tile[10].u_tile/u_ctrl.u_root_gate.u_icg/ENA
   budget   tile root gate enable                        18.7  margin against the 56 ps fix budget: meets
   control  spine result gate enables                    93.3   457.5   347.7    51.4    77.0   356.2    27%  g_tile[12].u_tile/u_ctrl.blk_valid$_SDFF_PP0_/QN -> u_spine_1.u_report_gate.u_icg/ENA
   budget   spine result gate enables                    37.3  margin against the 56 ps fix budget: meets
   control  broadcast gate enables                       98.0   429.2   285.8     7.2     0.0   496.0     1%  u_loop_filter.track_center[3]$_SDFFE_PP0P_/QN -> u_broadcast.u_align_gate.u_icg/ENA
   budget   broadcast gate enables                       42.0  margin against the 56 ps fix budget: meets
   control cones below the fix budget: 0

The loop filter's accumulator gate enable keeps +187.3 ps and the estimate
update +254.5 ps. On the tile alone, five of its 24 cones fall below the
budget, all of them registers loaded from the tile's pins against the
520 ps input budget:

.. code-block:: text

   control  tile input valid and start                   14.4   710.3   157.0     1.1    85.4    79.0    52%  sym_valid -> u_ctrl.input_start$_SDFF_PP0_/D
   control  tile and lane enable registers               15.8   710.2   159.9     1.2   147.9    33.2    82%  lane_en[0] -> u_ctrl.lane_enable[0]$_SDFF_PP0_/D
   control  tile restart request                         19.7   710.2   160.3     0.9   145.1    31.5    82%  restart -> u_ctrl.restart_request$_SDFF_PP0_/D
   control  tile history loaded flag                     11.9   710.4   159.6     1.4   140.4    30.0    83%  hist_load -> u_ctrl.history_loaded$_SDFF_PP0_/D
   control  tile history load enable                      8.1   710.3   159.7     6.2    53.0   116.2    34%  hist_load -> u_ctrl.old_metric[27]$_DFFE_PP_/D
   control cones below the fix budget: 5

=============================  =====  ================================  =========  ==========  =======
cone                           level  endpoints                         2.0 setup  2.0 hold    budget
                                                                        at SS      at FF
=============================  =====  ================================  =========  ==========  =======
history load enable            tile   ``u_ctrl.old_metric*`` (hold      +8.1       +4.9        below
                                      mux select, from ``hist_load``)
history loaded flag            tile   ``u_ctrl.history_loaded``         +11.9      +26.2       below
input valid and start          tile   ``u_ctrl.input_valid``,           +14.4      +9.9        below
                                      ``input_start``
tile and lane enables          tile   ``u_ctrl.tile_enable``,           +15.8      +12.9       below
                                      ``lane_enable*``
restart request                tile   ``u_ctrl.restart_request``        +19.7      +19.8       below
tile root gate enable          tile   ``u_ctrl.u_root_gate.u_icg``      +74.6      +152.8      meets
=============================  =====  ================================  =========  ==========  =======

The tile's worst path at sign-off (+6.3 ps) ends on the same
``old_metric`` registers, through the data leg of their hold mux
(``hist_metric[29]``). The tile-alone session above puts that leg at
+3.6 ps, 2.7 ps under sign-off's own timing, and the enable leg at +8.1 ps.

Each of the five paths carries hold buffers, and a hold buffer costs about
twice at SS what it gives at FF (``hold1311`` on ``hist_load``: 52.0 ps at
SS, 22.7 ps at FF). Taking out enough of them to reach 56 ps would leave
hold below the tile's 10 ps repair target on every one of the five. By these
figures a fix on these conditions belongs before the spine's registers in
the top, whose groups keep +174.8 ps, or behind the tile's own registers.

The island's power from the same session as the budget: the clock pins of
its two flops and its clock gate take 3.14 uW at SS and 1.25 GHz, and its
15 cells leak 514 nW.

``make figure-gating`` and ``make figure-floorplan`` on the same files
gave the figures that the spares' budgets start from:

.. code-block:: text

   tile: 1821 of 1893 flops behind one of 45 clock gates, 96.2% against 92%, pass
   top (own): 3727 of 3793 flops behind one of 95 clock gates, 98.3% against 92%, pass
   tile at floorplan: 1871.3 um2 of cells in 3245.6 um2 of rows, utilization 57.7% (58.2% with taps)
   top at floorplan: 1975.0 um2 of cells in 17366.5 um2 of rows, utilization 11.4% (12.4% with taps)
   columns 1-2: 4 gaps, 2.214 to 2.214 um
   rows 0-1: 4 gaps, 1.350 to 1.350 um

Not run or not checked
----------------------

* The 2.1 slacks of these cones. They come from the 2.1 closing run.
* Flat timing read the top's own constraints, as ``make risk-paths`` does,
  not the flat constraints that the hand-off writes with the reference
  registers named.
* The fix budget models one driver cell and a straight route. A cone whose
  driver is stronger costs less, a longer detour more.
* The island power leaves out the wire and the leaf buffers that its clock
  pins add to the tree.
