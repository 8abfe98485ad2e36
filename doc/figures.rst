Mwanza-CPR figures across both levels
=====================================

Several budgets of the specification (*Mwanza-CPR specification*, sections
Budgets, Floorplan and Clocks) are not judged by sign-off, either because
sign-off looks at one level at a time or because it has no check for them.
We measure them with our own scripts on the layout files of both levels.
Every script exits with 1 when a figure misses its limit and with 2 when an
input is missing or cannot be read, so a figure that was not measured never
passes.

================================  ==============================================  ====================
script                            figure                                          limit
================================  ==============================================  ====================
``scripts/vt_share.py``           SLVT share of each level's own cells            35% each
``scripts/gated_flops.py``        flops behind a clock gate, per level            92% each, at least
``scripts/floorplan_figures.py``  tile utilization at floorplan, channel widths   57 to 59%, 12 um
``scripts/ir_drop_levels.py``     static IR drop of both levels added             0.75% + 2.25% = 3%
``scripts/flat_timing.tcl``       setup, hold, clock insertion and skew, flat     0, 595 and 100 ps
``scripts/cell_accounting.py``    own cells of the top by class and reason        every cell classed
``scripts/clock_budget.tcl``      clock insertion of each level, both edges       320 and 230 ps, 595 and 100 ps
``scripts/risk_paths.tcl``        worst flat path of each hop of the three risks  0 ps
================================  ==============================================  ====================

``make figures`` runs the first four and ``make flat-timing`` the fifth, in
four sessions (``flat-timing-func_SS``, ``-shift_SS``, ``-func_FF`` and
``-shift_FF``). ``make cell-accounting``, ``make clock-budget`` (the tile
alone and flat, at SS and FF) and ``make risk-paths`` (SS and FF) run the
last three. All of them rerun on every call and write their output to
``build/figures/``. With ``make -k`` every figure is measured even when an
earlier one fails. The inputs default to the routed files of both flows and
can be changed on the command line (``FIGURES_TILE_NETLIST``,
``FIGURES_TOP_NETLIST``, ``FIGURES_TILE_FLOORPLAN``, ``FIGURES_TOP_FLOORPLAN``,
``FIGURES_TOP_PLACED``, ``FIGURES_TILE_REPORT``, ``FIGURES_TOP_REPORT``,
``FLAT_TOP_SPEF``, ``TOP_TILE_SPEF_SS`` and ``TOP_TILE_SPEF_FF``). The
sign-off reports default to ``build/signoff/cpr_tile/`` and
``build/signoff/cpr_top/``.


What is measured
----------------

Cell flavours
~~~~~~~~~~~~~

``vt_share.py`` counts the cells of each routed netlist by their flavour
suffix. Fill, decap and tap cells carry no logic and are left out. At the top
the tile instances and the SRAMs are left out, so each level is judged on its
own cells. The combined figure counts every copy of the tile, taking the
number of copies from the top netlist, and is given for information.

Clock gating
~~~~~~~~~~~~

``gated_flops.py`` follows the clock pin of every flop back through buffers
and inverters. The flop is gated when the trace ends on the output of an
integrated clock gate, and ungated when it ends on a port or on any other
cell. Pin directions, flops, clock gates, buffers and inverters are taken
from the Liberty files of the kit, the SRAMs and the tile, so a cell without
a Liberty entry stops the script. The ungated flops are listed by their
top-level instance and the root of their clock.

Floorplan
~~~~~~~~~

``floorplan_figures.py`` divides the cell area of the tile at floorplan
(before the scan swap) by its row area, with taps left out as in the
outline's sizing. The tile must start between 57% and 58%, since the flow
rounds the core up from 58%. The top's figure at floorplan is printed for
information.

The channels are measured on the placed top. For every tile we take the
nearest tile to the east and to the north whose span overlaps its own, and
the gap between them. The strip has no macro edge, so its side of the gap to
column 0 is the east edge of its easternmost logic cell beside each tile of
column 0. Every gap must lie between 0 and 12 um.

IR drop
~~~~~~~

The static drops of the two levels add, because the tile's grid hangs on the
top's. ``ir_drop_levels.py`` reads ``ir_drop_pct`` from the sign-off report
of each level and checks each against its share and their sum against 3%,
at the corner that it is given (SS for the judged figures, TT with
``--information`` for the figures that are only shown). It rejects a report
from another corner, a top report whose grid was not fed at its
``power.sources`` (the bump points), and a top report that draws less power
than sixteen tiles of the tile's report, since its drop then leaves out the
tiles' current. It also notes when a layout named in a report has changed
since the report was made.

Flat timing
~~~~~~~~~~~

``flat_timing.tcl`` runs in the router's shell with OpenROAD's timing
commands. Each session reads the kit's Liberty for one corner and the SRAM
models, both routed netlists, the top's SPEF and the tile's SPEF on each of
the sixteen copies (``read_spef -path``), and then the top's constraints for
one mode with ``clock_tree_built`` set.

* The parasitics are read ahead of the constraints, because the port
  budgets pick their reference register from the annotated clock tree.
* The constraints are the top's own with the port budgets' reference
  registers named, as ``scripts/handoff_sdc.tcl`` writes them from the top
  alone at SS, TT and FF (``build/cpr_top/flat_sdc/``). The sign-off
  command's ``at_mean_arrival``, left to pick in a flat session, takes the mean over the tiles'
  30,288 registers as well, which at FF chose a tile register 43 ps after
  the top's mean and failed output hold by 1.3 ps.
* Every driver must have parasitics, except those on dangling nets (the
  unused carry outputs of adders, 15 a tile and one at the top).
* WNS and TNS are given for setup and hold in every session. Setup is judged
  at SS and hold at FF, and the other side is for information.
* The worst paths across the tile boundary are those through a tile input
  pin and those through a tile output pin, clock pins aside. The worst one
  of each is written out in full to ``build/figures/flat_MODE_CORNER.rpt``.
* Clock insertion and skew are measured at SS in the functional session,
  over the rising ``clk`` arrival at every register clock pin of both levels
  and at the three SRAMs. The budget counts the late derate on every
  arrival, so the early derate is set to 1.05 as well. Insertion is the
  latest arrival and skew the latest less the earliest. The window from the
  earliest early arrival to the latest late one, with the constraints' own
  derates, is given for information.


Results
-------

These figures come from ``make signoff`` at commit ``2b9f716``, in its
project checks on the signed-off layouts (*Closing sign-off run*). All of
them passed. They read these files:

===========================================  ===============================================
file                                         read for
===========================================  ===============================================
``build/cpr_tile/final/cpr_tile.v``          cell flavours, clock gating, flat timing
``build/cpr_top/final/cpr_top.v``            cell flavours, clock gating, flat timing
``build/cpr_tile/2_1_floorplan.def``         tile utilization
``build/cpr_top/2_1_floorplan.def``          top utilization
``build/cpr_top/3_2_place.def``              channels
``build/cpr_tile/views/cpr_tile.lef``        tile outline, for the channels
``build/cpr_tile/views/cpr_tile_SS.lib``     tile pin directions, for the clock trace
``build/cpr_top/final/cpr_top.spef``         flat timing
``build/cpr_tile/views/cpr_tile_SS.spef``    flat timing at SS (``cpr_tile_FF.spef`` at FF)
``build/cpr_top/flat_sdc/``                  flat timing's constraints
``build/signoff/cpr_tile/report.json``       tile IR drop at SS
``build/signoff/cpr_top/report.json``        top IR drop at SS
``build/signoff/cpr_tile-tt/report.json``    tile IR drop at TT, shown only
``build/signoff/cpr_top-tt/report.json``     top IR drop at TT, shown only
===========================================  ===============================================

Cells and gating
~~~~~~~~~~~~~~~~

====================  =======  =======  ======  ======  ==========  ========================
level                 cells    RVT      LVT     SLVT    SLVT share  gated flops
====================  =======  =======  ======  ======  ==========  ========================
tile                  13,537   9,105    3,356   1,076   7.9%        1,821 of 1,893 (96.2%)
top, own cells        17,647   14,991   1,709   947     5.4%        3,367 of 3,433 (98.1%)
16 tiles and the top  234,239  160,671  55,405  18,163  7.8%        32,503 of 33,721 (96.4%)
====================  =======  =======  ======  ======  ==========  ========================

The tile's 72 ungated flops are in ``u_ctrl`` and take the port clock
directly. At the top, 26 in each spine, two each in ``u_broadcast``,
``u_regs`` and ``u_apb_slave``, and the eight flops of the four reset
synchronizers are ungated.

Floorplan
~~~~~~~~~

=====================  ==========================================  ==========
figure                 value                                       limit
=====================  ==========================================  ==========
tile utilization       57.7% (1,751.5 of 3,033.8 um2),             57 to 58%
                       58.3% with taps
top utilization        10.4%, 11.4% with taps
c01, c23               11.88 um                                    12 um
c12                    2.376 um                                    12 um
h12                    11.88 um                                    12 um
between stacked tiles  1.08 um                                     12 um
strip to column 0      1.188 um                                    12 um
=====================  ==========================================  ==========

IR drop
~~~~~~~

======  =======  =======  =======  ==================
level   SS       TT       share    result at SS
======  =======  =======  =======  ==================
tile    0.228%   0.235%   0.75%    pass
top     1.889%   1.890%   2.25%    pass
sum     2.117%   2.125%   3%       pass
======  =======  =======  =======  ==================

The figures are the worse of VDD and VSS. The top is fed at the 693 points
a net of the bump array, the tile over its M5 supply pins. The top's worst
drop is 11.9 mV at SS, at tile 15 (279.1, 216.5), and sign-off puts 116.2
mW on the top at SS and 139.3 mW at TT, with each tile copy at its own
run's 5.80 and 7.16 mW.

Flat timing
~~~~~~~~~~~

Slack in ps. TNS is 0 in every session.

=======  ======  =======  =======  ======================  ======================
mode     corner  setup    hold     worst into the tiles    worst out of the tiles
=======  ======  =======  =======  ======================  ======================
func     SS      +29.0    +37.5    +147.3 (setup)          +144.2 (setup)
shift    SS      +167.3   +37.5    +5,547.3 (setup)        +9,144.2 (setup)
func     FF      +327.0   +11.0    +19.2 (hold)            +68.5 (hold)
shift    FF      +583.1   +11.0    +19.2 (hold)            +68.5 (hold)
=======  ======  =======  =======  ======================  ======================

The worst setup path of the design lies inside tile 7, from
``u_ctrl.lane_cos[9]`` to ``g_lane[1].u_lane.y_q_cos[14]``, and the worst
hold path inside tile 3, from ``g_lane[3].u_lane.metric[1]`` to the scan
input of ``g_lane[2].u_lane.metric[8]``. Out of the tiles the tightest
setup is tile 11's result into the east spine's pair stage; into the tiles
the tightest hold is on the phase coefficients from ``u_spine_0``.

Clock arrivals at SS with the late derate on both sides:

==================  ======  ===================
group               pins    arrival
==================  ======  ===================
top registers       3,348   378.5 to 431.6 ps
tile flops          30,288  408.5 to 457.1 ps
SRAMs               3       417.6 to 453.8 ps
insertion                   457.1 ps (595 ps)
skew                        78.7 ps (100 ps)
window                      114.7 ps
==================  ======  ===================

The latest flop is in tile 0, and the earliest register is
``u_loop_filter.jones_lane[0]`` in the strip.

Cells, clock budget and risk paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The results of the last three scripts are in the top's implementation notes
(*Mwanza-CPR top level implementation notes*, sections Clock tree, Cell
accounting and Risk paths).

* ``cell_accounting.py`` reads the final DEF of the top, the saved layout of
  each stage and the stage logs. A cell present before placement comes from
  synthesis, and any other cell takes the first stage that holds it and a
  class from its name. The reason of a repair buffer that is named for slew
  is the one that its stage's log found on the most nets. The repair
  messages that it reads are listed in the tool layer
  (``tools/repair_messages.tsv``).
* ``clock_budget.tcl`` times the tile alone with its own constraints, and
  both levels flat, with the late derate on every arrival. It gives the
  rising and falling insertion of the top to the tile pins, of the tile
  from its pin to its flops, and flat. The shares are judged at SS, the flat
  limits at SS and FF.
* ``risk_paths.tcl`` times both levels flat and gives the worst path of each
  hop, setup at SS and hold at FF, with the clock at both registers and the
  data path split into wires, buffers and other cells. Scan inputs are left
  out of the ends. A hop without paths fails, as does negative slack.


Seen to fail
------------

We gave each script bad inputs, kept under ``build/figures/bad/``:

* ``vt_share.py`` on a copy of the tile netlist with every RVT logic cell
  but the flops and clock gates renamed to SLVT: the tile came to 61.2% SLVT
  and the script exited with 1. On the netlist cut in half (a module without
  ``endmodule``) and on a copy with one ``.CLK((`` it exited with 2.
* ``gated_flops.py`` on a copy of the tile netlist whose lane flops take
  ``clk`` directly: 317 of 1,893 flops gated (16.7%), exit 1.
* ``floorplan_figures.py`` with the placed tile given as the floorplan
  (63.9%) and the tiles of column 3 moved east by 1.08 um (c23 12.96 um):
  both figures failed, exit 1. A placed DEF that does not exist gave exit 2.
* ``ir_drop_levels.py`` on a report with ``ir_drop_pct`` set to 2.5 as the
  top's: the top's share failed, exit 1. A report without the figure, and a
  report that does not exist, gave exit 2.
* ``flat_timing.tcl`` with every capacitance of the tile's SS SPEF made six
  times larger: setup WNS -419.4 ps over 16,374 endpoints and 179.5 ps of
  skew, exit 1. With the tile's stitched netlist against its routed SPEF,
  2,544 drivers with loads had no parasitics, exit 2. A SPEF cut in half
  stopped the session with a syntax error, exit 1.
* ``cell_accounting.py`` on a copy of the top's final DEF with
  ``load_slew60437`` renamed ``spare60437``: that cell could not be classed,
  exit 1. With a copy of the global route log that lacks its lines on nets
  into or over the tiles, 5,240 repaired nets stood against 2,653 with a
  reason, exit 1. A DEF that does not exist gave exit 2.
* ``clock_budget.tcl`` with the tile's first share of 200 ps: the tile alone
  failed at SS on its falling edge (202.9 ps), exit 1. A tile SPEF that does
  not exist gave exit 2.
* ``risk_paths.tcl`` on a copy of the top's netlist and SPEF with
  ``u_loop_filter`` renamed: the three hops that end in it had no paths,
  exit 1.
* ``ir_drop_levels.py`` with the tile's TT report given as SS: ``is from
  corner TT, not SS``, exit 1. With a copy of the top's report whose drop
  was fed over its M9 pin shapes: ``was not fed at the bumps``, exit 1. On
  a top report whose tiles carried no power (a partial tile run): ``draws 21.08 mW, less than 16 tiles of 3.052 mW, so
  its drop leaves out the tiles' current``, exit 1.
* ``flat_timing.tcl`` with the project's constraints as written, so that
  the sign-off command's ``at_mean_arrival`` picked the reference register in the flat session:
  func FF hold -1.3 ps on ``scan_out[0]``, exit 1 (the first closing run,
  commit ``333b08f``).
* ``cell_accounting.py`` before it read the routing-margin message:
  ``repair buffered 112 nets, but its log found only 88 nets with a
  reason`` at stitching, exit 1.


Not covered
-----------

* Hold at SS and setup at FF are printed but not judged.
* ``pclk`` has no flat budget, and its insertion and skew are not measured.
