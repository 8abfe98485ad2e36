Design review
=============

The plan was reviewed against the requirements alone by working concrete
cases through it. Each row gives the failing case, its severity, the fix now
in the specification (or the reason for none) and the test or run that
covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With ``rst_n`` low and the clock running, no write strobe or enable
       rises, so gated registers keep their power-up value and ``CTRL.run``
       can leave reset at 1 or X.
     - high
     - The clock gate ORs the synchronized reset into its enable.
     - four-state reset simulation; bench run ``resets``
   * - DR-2
     - A tile that leaves the tracking set one cycle before the next block
       freezes symbols 56 to 63 in its pipeline and later reports a stale
       metric.
     - high
     - ``tile_en`` gates only the input register, later stages drain under
       their valids, the root gate closes when all valids are 0, and only
       blocks scored whole count.
     - bench run ``tracking``; toggle check on disabled tiles
   * - DR-3
     - After a write both toggles are 1; ``rst_n`` alone clears the core's
       toggles and the held request is executed again.
     - high
     - Both toggles are held at 0 while either reset is asserted, on both
       sides (second review, case 1, replaced the first fix).
     - bench runs ``resets`` and ``handshake``
   * - DR-4
     - ``run`` cleared mid-block and a rotation written 20 cycles later gives
       a block scored with two rotations.
     - medium
     - ``busy`` stays set until the last scored block has drained, locked
       writes while busy fail, and the derotator latches the winner's
       coefficients with the estimate.
     - bench run ``apb``
   * - DR-5
     - Sixteen tiles of two chains fill eight ``clk`` chains, leaving the
       ``pclk`` flip-flops no chain.
     - low
     - A ninth chain holds the ``pclk`` flip-flops.
     - scan shift simulation of all nine chains (``make shift-top``)
   * - DR-6
     - The kit's ``fakeram_256x64`` model ORs writes, so a rewritten history
       slot reads wrong and the window sum drops.
     - medium
     - Both SRAM wrappers are simulated with replace-on-write models.
     - bench run ``windows`` on RTL; gate-level runs of sign-off
   * - DR-7
     - A shared rotated-symbol register changes under a disabled lane, so
       its multipliers toggle.
     - medium
     - Each lane has its own copy behind its own gate.
     - bench run ``qam16`` (disabled lane); netlist toggle check in
       tracking
   * - DR-8
     - The tile port budget left nothing for uncertainty, setup, skew and
       derate at the boundary.
     - high
     - The tile's constraints put 700 ps outside every port.
     - tile constraints at sign-off; flat timing of both levels
   * - DR-9
     - An SLVT share taken over both levels hides a failing tile.
     - medium
     - Each level is held to 35% of its own cells.
     - SLVT share of each level on the routed netlists
   * - DR-10
     - M7 is vertical in this kit and the insertion plan had no margin at SS.
     - medium
     - LVT clock buffers, horizontal legs on M6, vertical on M7, at double
       width and spacing, 330 ps top and 200 ps tile.
     - flat insertion and skew at SS (448 ps, 73 ps)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Both resets end together with unequal toggles, and loading each side
       from the other only exchanges them, so the core runs a request that
       nobody made.
     - high
     - Both toggles are held at 0 while either reset is asserted, each reset
       pin is synchronized into the other domain, and no access starts until
       both sides are released.
     - bench run ``handshake`` (a reset in each cycle of a transfer) and
       ``resets``, both also from random start states in the four-state
       simulator
   * - 2
     - A broken block inside a window takes a history slot, so a later block
       subtracts a metric that was never added and the error stays.
     - high
     - A broken block takes no block number, writes no history and leaves
       sums and fill counts unchanged.
     - bench run ``broken``
   * - 3
     - The top's port budgets named no clock reference, while the block's
       clock arrives about 530 ps after its pin.
     - medium
     - Budgets count from the mean arrival at the port registers, and
       integration must clock the equalizer and demapper with the same
       insertion, given per corner in the integration notes.
     - sign-off ``sdc`` and ``clocks`` checks; the arrival per corner in the
       integration notes
   * - 4
     - ``run`` cleared and the last block broken leaves ``busy`` set forever.
     - medium
     - ``busy`` clears once ``run`` is 0 and the last scored block has left
       the decision pipeline, whatever its outcome.
     - bench run ``apb``
   * - 5
     - The estimate that picks the tracking set depends on the gap between
       blocks, and an enable one cycle ahead must leave the strip before the
       block start is registered.
     - medium
     - The set is taken at the end of each whole block from the estimate in
       force then, which is always the estimate of the block before. The
       block start picks enables from the input register, and two strip
       alignment stages keep them one cycle ahead of the symbol.
     - bench run ``windows`` (varying gaps)

Changes after the reviews
-------------------------

The two strip alignment stages move the decision from edge 19 to edge 21
and the decision margin from seven cycles to five. We checked that the
derotator's load of the estimate at ``c + 84`` still sees its own block's
decision and never a later one, and that the 96-cycle latency covers the
longer path.

Two more cases came up while the RTL was written. Both were worked through
the plan in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - A tile leaves the set, a one-symbol broken block follows, and the
       tile re-enters at the next start. Its restart arrives while its last
       whole block is still in the pipeline, so that block never reports.
     - medium
     - The tile clears its windows 12 cycles after the restart pulse, after
       the draining block has updated and reported, and no longer clears
       stage valids.
     - tile unit runs during development; bench runs ``tracking`` and
       ``broken`` (the one-symbol case is not in the bench)
   * - R-2
     - ``run`` is cleared, the grid is rewritten, and ``run`` is set again
       before the next block start. No tile is new to the set, so the windows
       mix blocks scored with the old and the new grid.
     - medium
     - Every window restarts at the first block start after the core has
       seen ``run`` at 0.
     - bench run ``apb``
   * - R-3
     - In tracking, a tile that is never enabled still gets a history load
       after every block. The load wakes its clock with an empty pipeline,
       and its coefficient registers, which feed the multipliers, load the
       grid written since reset.
     - low
     - The coefficient registers load only while the tile is enabled and its
       pipeline is empty.
     - netlist toggle check in tracking

Holdover review
---------------

The estimate holdover (``CTRL.hold``) was specified as a change to the
signed-off design and reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H-1
     - Block ``n`` ends with ``hold`` at 0 and block ``n + 1`` starts right
       after it with ``hold`` at 1. Block ``n``'s decision comes 21 cycles
       after its end (22 in 2.0), so one flag sampled at each block start would freeze
       the estimate for block ``n``, and the reverse case would update it
       for a held block.
     - high
     - The flag sampled at a block start is passed to the decision stage at
       the end of that block, and each decision reads its own block's flag.
     - bench run ``holdover`` (``hold`` changed in the cycles around a block
       start, back-to-back blocks)
   * - H-2
     - A held decision that still raises the derotator's update pulses loads
       the winner's Jones pair, so the output rotation changes during
       holdover although the estimate does not.
     - high
     - A held decision raises neither the estimate update nor the Jones
       update, and the filter's lane register keeps its value.
     - bench run ``holdover`` (``out_data`` and ``out_phase`` against the
       model, with ``ROT`` rewritten during holdover so that a reloaded
       pair differs from the held one)
   * - H-3
     - Gating the accumulator's clock with ``hold`` would also refuse the
       host's ``EST`` write, which is the way to place the estimate during
       holdover.
     - medium
     - ``hold`` masks only the filter's update. A write of ``EST`` while
       ``busy`` is 0 takes effect whatever ``hold`` is.
     - bench run ``holdover`` (``EST`` written with ``hold`` at 1)
   * - H-4
     - A broken block that starts with ``hold`` at 1 between block ``n``'s
       end and its decision would change the flag of that pending decision
       if the flag were passed on at every block end.
     - medium
     - The flag is passed on only at the end of a whole block.
     - bench run ``holdover``
   * - H-5
     - Updating ``k`` at the end of a held block moves the tracking set to
       the estimate of the block before it, so the set during holdover
       would depend on where the holdover began.
     - low
     - ``k`` is not taken at the end of a held block, and every held block's
       set is chosen from the held ``k``.
     - bench run ``holdover`` (holdover in tracking)
   * - H-6
     - ``rst_n`` in mid-holdover with a decision pending could leave a block
       flag set, so that the first block after the reset is held.
     - medium
     - ``hold`` and both block flags are reset with the core.
     - bench run ``holdover`` (``rst_n`` in mid-holdover, an access in the
       first cycle after it); four-state reset runs

Speed grade 2.0
---------------

Moving the plan to the 0.8 ns clock of grade 2.0 raised five findings. Each
row gives the finding, the fix now in the specification and the run that
covers it. Sections named in a fix are those of the *Mwanza-CPR
specification*.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-11
     - The plan counted five spare decision cycles against the requirement
       of 26 and left the derotator and the egress out of the 96-cycle
       sum, so a register added on the decision path had nowhere to come
       from.
     - high
     - Decision, derotator and egress add to 22 + 5 + 6 = 33 after a
       block's last symbol, with the decision at 26 or less. Every short hop
       at 0.8 ns is listed with its remedy, and a register is added only
       where nothing else closes the stage. The egress keeps what its wire
       needs plus the stages that make the latency up, and gives up one for
       every register added before it (section Pipeline and latency).
     - pipeline table with the latency sum; the locked bench (96 cycles);
       decision latency run on RTL and netlist (26 or less)
   * - DR-12
     - At 0.8 ns the 700 ps outside the tile's ports left the tile about
       45 ps, and the two worst hops between the levels (spine register to
       tile input, tile result to the spine's pair stage) did not fit the
       period.
     - high
     - The tile's split is derived again: 520 ps outside on inputs with a
       minimum of -20 ps from the measured earliest arrival, 600 ps outside
       on outputs. The tile results are registered in the spine beside the
       tiles. Hold on the hops between the levels is judged flat at FF
       (section Budgets, Tile ports).
     - flat timing at SS and FF; the risk-path report
   * - DR-13
     - A bound of one 0.8 ns period on every crossing would fail the held
       APB read bus, whose read mux had +92.2 ps against 1.0 ns in 1.1.
     - medium
     - Toggles and reset pins are bounded at 0.8 ns, and the held buses keep
       1.0 ns with the reason stated (section Crossings).
     - sign-off's crossings and timing checks in both modes; the bench's
       APB runs at 1.25 GHz
   * - DR-14
     - The clock was derived again from the 630 um route first assumed,
       and insertion was treated as the tight figure, while 1.x kept only
       12.5 ps of skew margin against 105 ps of insertion margin.
     - medium
     - Insertion and skew are derived from the 465 um route of 1.x and the
       2.0 tile side, and skew is budgeted on both edges (section Budgets,
       Clock).
     - clock budget run, both edges, flat at SS
   * - DR-15
     - The cell limit allowed three times the planned size, the SRAM power
       for the drop was not scaled with the clock, and the removed outline
       goals had nothing in their place.
     - low
     - Size ratio 1.0, so the ceiling is the limit itself; 3.75 mW per
       SRAM; floorplan checks on the 2.0 outline from its synthesis at 58%
       (sections Budgets, IR drop and Budgets, Size).
     - sign-off's size and drop checks; the floorplan checks

Review of the 2.0 plan
----------------------

The 2.0 plan was reviewed by reading alone, apart from its writing: the
specification, the interface document, the integration notes, the
constraints, the limits and the RTL of the changed stages. No builds were
run for it. The reading gave eleven findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V-1
     - The plan gave no 2.0 estimate of the drop. Scaling 1.0's top drop with the clock gives about 2.36% against the 2.5% share, before the added registers, and the text read as if 3.75 mW were an SRAM's whole power.
     - high
     - The drop is taken from sign-off's ir check on the 2.0 layouts, at SS with the acquisition window, and the specification (Budgets, IR drop) states that each SRAM enters it as its Liberty power and the 3.75 mW of the limits, as the sign-off command reads them. The grid is strengthened only where the drop map asks.
     - sign-off's ir check and the drop figure of the project checks (0.5% + 2.5%)
   * - V-2
     - The skew shares sat about 1 ps above the first 2.0 layout, with 2 ps of margin on the falling edge, the strip's branch was 25 to 30 ps early against the tiles' mean, and the budget counted only one side of the strip's offset.
     - medium
     - The budget (Budgets, Clock) now has an early and a late share for the strip and SRAMs, and gives the layout at 520 ps tile inputs, where the branch is later and the skew is 65.9 and 67.2 ps. Margins are 10 and 6 ps in the budget.
     - the clock budget run, both edges, flat at SS and at FF
   * - V-3
     - Insertion and skew were budgeted at SS only, yet hold between the levels is judged at FF.
     - medium
     - The FF figures of the same run are given beside the SS budget (Budgets, Clock).
     - the clock budget run at FF
   * - V-4
     - The 520 ps tile input split had no derivation, the 280 ps ignored the setup uncertainty, and the -20 ps minimum had 0.9 ps of margin on a layout built with other constraints.
     - medium
     - Budgets, Tile ports derives the split from the layouts at 600, 550 and 520 ps and counts the uncertainty. On the layout at 520 ps the earliest tile input is -10.9 ps, so -20 ps has 9 ps of margin, and flat timing at FF prints the figure on every layout.
     - tile sign-off timing; flat timing at FF (earliest tile input)
   * - V-5
     - The hold paragraph quoted setup slacks, and the plan gave no 2.0 hold figure for the hops.
     - medium
     - The hop table has a hold column at FF, and the hold repair targets (10 ps in the tile, 20 ps in the top) are stated.
     - the risk-path run, hold at FF
   * - V-6
     - Hops that the estimate put between 0 and +50 ps (the estimate to the strip's gates, the clock gate enables in the tiles and the spines) had no 2.0 figure, nor did the SRAM pins.
     - medium
     - Those three hops are rows of the hop table. The SRAM pins are left to sign-off's timing check, which times them at every corner.
     - the risk-path run; sign-off's slack and corners checks
   * - V-7
     - The verification notes still described 1.0 ns and 21 cycles.
     - medium
     - The *Mwanza-CPR verification* notes give the runs at 0.8 ns and the latency of 22 cycles.
     - the bench at 0.8 ns; the decision latency run in RTL and netlist
   * - V-8
     - The hop figures came from a layout built with the 600 ps tile split, not the 520 ps one that the constraints hold.
     - medium
     - The hop table now gives the layout of commit 4a2d054, built with the constraints as they stand.
     - the risk-path run on that layout
   * - V-9
     - The busy drain of the broadcast stays at 20 cycles, so busy now falls one cycle before the derotator would see a locked ROT write, where 1.x had two. The plan does not tie the drain to the decision latency, and no run writes ROT in the first cycle busy reads 0.
     - low
     - Not changed. The margin of one cycle is enough by the RTL, and the rule is stated in Control, Busy and register locks as a condition on any change to the decision latency. The ``rotation_write`` run of ``cpr_busy_tb`` writes ROT after polling STATUS and, in two rounds, in the first cycle with busy at 0, and the last block keeps the old pair. A copy with the drain at 18 cycles fails it, and one at 19 passes, which is the margin of one cycle.
     - ``cpr_busy_tb`` run ``rotation_write``; closed
   * - V-10
     - The comments of the limits files call 15,000 and 13,500 planned, while the specification plans 13,700 and 12,700.
     - low
     - The limits files are the specification's own and are not edited; the specification (Budgets, Size) gives both figures. The limits of release 2.1 call 13,700 and 12,700 planned.
     - sign-off's size check; closed in 2.1
   * - V-11
     - Several places still described 1.x: the bump feed file, the clock arrivals in the integration notes, a tile port description, an RTL comment, and the pclk scan port budgets scaled with the core clock.
     - low
     - The bump feed file is checked against the routed 2.0 top by make check-bump-sources, which passed. The RTL comment and the tile port text are corrected. The integration notes mark their measured figures as 1.x until the 2.0 hand-off replaces them. scan_in[8] and scan_out[8] take the limits' budget for every other port in func (320 and 360 ps).
     - check-bump-sources; the hand-off's checks

Release 2.1
-----------

The plan for spare cells raised four findings. Each row gives the failing
case, the fix now in the *Mwanza-CPR specification* (section Spare cells
for metal-only changes) and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-16
     - A metal fix must close with the spares as placed. An AND term on a
       tile lane gate enable from RVT x1 gates at 19 um costs about 88 ps
       at SS, which turns the tile gate enables, the loop filter and the
       tile's worst path negative.
     - high
     - Spare gates are SLVT x2 (x1 for AOI21 and OAI21, which the kit has
       in no x2), and every clock gate, enable driver and control register
       lies within 12 um of an island. Worked from the kit's Liberty, the
       fix costs 56 ps at 12 um, not 45, and that is the budget. The
       control cones are listed with their margin against it. Five tile
       cones loaded from the tile's pins stay below it and are not
       fixable in metal alone.
     - ``make fix-budget``; the near rule of the spare checks on the
       stitched and routed layouts; the control groups of the risk-path
       run
   * - DR-17
     - The scan stitch takes every instance with an SI pin, so it would
       chain the spare flops with their SE tied and their gate shut, and
       every flop after them would shift a constant.
     - high
     - The stitch skips every instance on the spare list, and the islands
       that the tree stage adds come after the stitch.
     - the spare checks' chain item (every other flop on a chain, no spare
       on one), which fails on a copy with a spare chained or a flop
       dropped; the scan shift through every chain of the routed netlists
   * - DR-18
     - A dont_touch spare clock gate is a tree sink that the tree builder
       cannot reconnect, and two flops under one gate tied low can serve
       neither a delayed flag nor a sticky bit with reset.
     - high
     - The spare flops hang on the tree ungated, the spare clock gate is
       separate with its output open, and only the gates and tie cells
       turn dont_touch, once the tree is built. The tie nets are
       dont_touch from the spare stage on, since placement's repair
       otherwise gives every tied input a tie cell of its own (23 of 27
       per island on the first try).
     - the gated-flop figure; the clock budget on both edges; the
       four-state runs on the routed netlists; the spare checks' contents
       and ties items on the routed layouts
   * - DR-19
     - The first top plan put islands on a pitch that leaves flops 32 to
       36 um from any island, and fell back on c12 and the tile backs,
       which have no rows.
     - medium
     - Sites follow the control logic and the two distance rules, by a
       greedy cover of the legalized placement, and never lie on a macro,
       its halo or a blockage. The count is what the rules give: 95
       islands and 1,425 cells in the top, more than twice the 40 and
       600 first expected, because its 815 control points run along both
       spines and h12.
     - the near and far rules of the spare checks on the stitched and
       routed top

Two more cases came up in the flow:

* The tree builder moves each clock gate to its sinks, which a gate's
  place at global placement does not show. The islands site a gate at the
  mean of its sinks, and the end of placement and the tree stage add
  islands wherever a control cell then lies outside the near rule (1 and 1
  in the tile, 13 and 15 in the top).
* Synthesis times the top against the tile's view, so the 2.1 tile's view
  gave the top 36 more cells, and the pin placer then moved 144 of its
  pins. The top is now synthesized against the 2.0 tile's view, kept in
  the flow, and its netlist and pins are 2.0's (``make check-drop-in``).
* Islands put on top of placed cells made the legalizer push the cells
  under them aside. The islands now go into the free sites of the
  legalized placement, so no placed cell moves for them.

Review of the spare-cell plan
-----------------------------

The specification's section Spare cells for metal-only changes was
reviewed by reading alone, apart from its writing, against the flow that
builds the islands, the spare checks, the fix budget and the risk paths,
and a build of the layouts before the top-up after placement. The reading
gave nineteen findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - Nothing made the control cones keep the fix budget: the risk paths
       printed a cone below it and passed.
     - high
     - The risk-path run fails on any control cone below 56 ps that the
       specification does not list as not fixable in metal alone. Repair
       gives the control ends no margin of their own.
     - the control groups of the risk-path run, which fail on a copy
       with a listed cone taken off the list
   * - S-2
     - The APB slave's 85 ``pclk`` registers and its three clock gates have
       no spare flop or clock gate of their clock.
     - high
     - The spare stage puts one island on ``pclk`` at the mean place of
       those registers.
     - the islands-by-clock item of the spare checks, which fails on a
       tile copy with one spare flop moved onto another clock
   * - S-3
     - Placement's legalization moved control cells up to 15.6 um after the
       islands were sited, so the stitched top broke its own near rule.
     - medium
     - Islands are added at the end of placement where the rules fail, as
       after the tree.
     - the near rule on the stitched and routed top
   * - S-4
     - The fix budget models one driver, AO21x1, which drives 37 of the
       tile's 42 gate enables, while the top's enables come from NAND2x1,
       AO21x1, AO32x1, inverters and OR gates.
     - medium
     - The budget run times NAND2x1, AO32x1, INVx1 and OR2x2 as well. The
       worst, AO32x1, costs 57.8 ps at 12 um, 1.8 ps over the budget,
       which the top's cones keep with far more margin. OR3x1 to OR5x1,
       OAI21x1 and NOR2x1 (18 enables) are not timed.
     - ``make fix-budget``
   * - S-5
     - The hold side of a fix is not budgeted: a spare flop on the
       ungated tree against a gated design flop, through one or two fast
       spare gates.
     - medium
     - The budget run times it at FF against the 10 ps hold uncertainty.
       Only a single inverter behind an ICGx1 with a buffered leaf misses
       (-8.5 ps), and such a fix must take the NAND2 as well. The clock
       offset is an upper bound, not read from the routed tree.
     - ``make fix-budget``
   * - S-6
     - The five tile cones are judged not fixable from 2.0 and the tile's
       10 ps hold repair target; two would keep a few ps of hold at the
       budget.
     - medium
     - Open. The specification's table gives their 2.1 slack on the tile
       alone. No closure was tried to raise them.
     - the tile-alone risk-path run
   * - S-7
     - The near rule takes a register, not its cone's driver, and the
       enable driver is traced through buffers but not inverter pairs.
     - medium
     - The rule measures every clock gate, the driver of its enable and
       the driver of each control register's D cone, each traced back
       through buffers and inverter pairs. It now fails on the routed 2.1
       top, on three strip drivers 13.1 to 20.3 um from an island, and no
       island can be added to the 2.1 base. Their cones are not yet
       judged against the budget.
     - the near rule of the spare checks, which fails on a tile copy with
       an inverter pair put at a gate's enable, its driver moved and the
       islands near its new place taken out, and on one with a register's
       cone driver treated the same way, where the old rule passed
       (``make check-spares-faults``)
   * - S-8
     - Spare cells moved up to 7.4 um from their listed places in later
       legalization, and an island's spread is not checked.
     - medium
     - Spare cells are firm once placed. The spread stays unchecked.
     - the contents and near rule of the spare checks on the routed
       layouts
   * - S-9
     - No project check looks at the spares' supply pins, and the islands
       added after the tree had none connected.
     - medium
     - The stage connects them. Sign-off's grid check failed on the 60
       unconnected pins and passes since.
     - sign-off's grid check
   * - S-10
     - The project's equivalence runs on the stitched tile only, before the
       islands of the tree stage.
     - medium
     - Sign-off's equiv and rtl checks compare the routed netlists of both
       levels, spares in them, and pass.
     - sign-off's equiv and rtl checks
   * - S-11
     - The run records described an earlier flow.
     - medium
     - The records give the closing run's figures (*Release 2.1 closing
       run*, *Spare cell checks*).
     - the records
   * - S-12
     - The check passed with any island count and with control patterns
       that match nothing.
     - low
     - A pattern that matches nothing fails. The count is not compared
       with the stage logs.
     - the spare checks' control item, which fails on a settings copy with
       an unmatched pattern
   * - S-13
     - The text said an enable with the reset term gives a spare flop its
       reset value, though SDFHx1 has no reset.
     - medium
     - The specification now puts the reset term on D. The 1.1 fix was
       mapped onto the routed 2.1 top's islands without an edit. Each of
       its three registers takes the reset on D (a NOR2, or the net that
       already carries it) and a spare clock gate whose enable carries the
       reset term. It takes 26 spares in five islands, and its filter
       update keeps the fix budget's 12 um case. Two connections to the
       tracking centre lie beyond the near rule (12.3 and 13.6 um).
     - ``make hold-dry-run`` (*Dry run of the 1.1 holdover change on the
       2.1 islands*), which ends with exit 1 on those two connections
   * - S-14
     - The reason given for keeping flops off the spare clock gate was the
       dont_touch one, which the flow does not apply to it.
     - low
     - Reworded. The latency step of a flop behind the spare gate is not
       measured.
     - not covered
   * - S-15
     - The budgets used the first island counts.
     - low
     - The budgets give the closing run's counts and figures.
     - the closing run
   * - S-16
     - No flow step reads the density near the critical stages.
     - medium
     - Open. The spares go into free sites, so no placed cell moves for
       them.
     - not covered
   * - S-17
     - No metal-only fix has been tried.
     - medium
     - ``make metal-trial`` splices one top gate enable through two spare
       gates, connections only. It showed that the frozen table's
       ``layers`` holds the layers it names, so a fix lists the grid's
       layers there, not the routing layers.
     - the sign-off command's frozen, equiv, rtl and slack checks on the
       patched top (*Metal-only fix trial on the top*)
   * - S-18
     - The tree is rebuilt after the tree-stage islands with no check in
       the stage.
     - low
     - The top reads the rule again after each new tree, three times at
       most. Each tree still moves a few gates, and repair after it moved
       enable drivers, so two control cells of the first routed 2.1 top
       ended 13.4 and 16.6 um from an island. The top now reads the rule
       once more after global routing's repair, and hangs any new island
       on the nearest leaf of the register tree.
     - the near rule of the spare checks on the routed top
   * - S-19
     - The implementation notes did not name the spare stage, and small
       figures of the specification were loose.
     - low
     - The notes give the 2.1 stages.
     - the notes

Release 2.2
-----------

The plan for the phase jump flag in metal alone raised three findings. Each
row gives the failing case, the fix now in the *Mwanza-CPR specification*
(sections Control, Phase jump flag and Release 2.2 in metal alone) and the
test or run that covers it. The case ``jump``, the benches' patch and the
change's sign-off ran in the 2.2 closing run (*Release 2.2*).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-20
     - In tracking the flag cannot see the lower edge of the set. With grid
       angles ``64t + o`` and ``f = est[5:0]``, a winner at ``k - 1`` gives
       ``o - f - 64``, always -127 to -1, and one at ``k + 2`` gives
       ``128 + o - f``, which sets the flag only when ``f <= o``. With
       ``o`` = 32 and ``est`` = 360, tile 7 wins at +120 and tile 4 at -72,
       and ``jump`` stays 0 while the phase leaves the set. Held blocks in
       tracking use the held ``k``, so the same bound holds.
     - medium
     - The flag is specified for acquisition and for holdover in
       acquisition, and the specification gives the tracking bound with its
       derivation. The tracking rows of the case are those the model can
       produce (``k + 2`` with and without a set, ``k - 1`` never). A
       symmetric tracking alarm needs the block's own centre carried to its
       decision, four more flops, and is not part of 2.2.
     - the directed case ``jump``; the tracking bound of the specification
   * - DR-21
     - The gate bench's reset values run decides tile 5 with ``GRID`` angle
       0x123 against the reset estimate 0, an error of +291, which sets
       ``jump``. The run expects ``STATUS`` = 0x3 under a full mask and
       reads 0x7, so the bench and gate-level checks of the release run
       fail.
     - medium
     - The patch changes each hand-written read of ``STATUS`` in the extra
       benches with its reason (here 0x7, then a write of 0x4 and a read
       of 0x3), and the specification says so instead of having the 2.1
       benches pass unchanged. The locked bench and the latency bench stay as they are,
       because their ``STATUS`` reads come from the model's cases or are
       absent.
     - the extra benches' ``STATUS`` reads in the bench and gate-level
       checks of the change's sign-off
   * - DR-22
     - The mask count was wrong. The 2.1 trial's splice rips each touched
       net and routes it again on M2 to M7, and its two gates already
       changed V6 and M7, so only V7 to M9 could stay frozen. 2.2 touches
       more and longer strip nets, so a frozen table written for changes
       on M1 to M4 fails.
     - high
     - The edit keeps the wires of the base nets it branches from where the
       router allows, routes new connections on M2 to M4, and branches from
       the nearest leaf of each buffered tree. The frozen table lists every
       unchanged layer, so sign-off proves the count, and the release
       states it (12 masks if the edit climbs as the trial did).
     - sign-off's frozen check on the change; the release notes

Review of the 2.2 metal-only section
------------------------------------

The specification's section Release 2.2 in metal alone was reviewed by
reading alone, apart from its writing, against the requirements, the
layout stage (``flow/eco/jump_edit.tcl``, ``spare_map.tcl``, ``jump.mk``),
the change's sign-off configuration and the RTL of the flag, with the
stage's logs and reports of the first routed edit. The reading gave twelve
findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J-1
     - The section said the read term is qualified by neither a write nor
       the reset, while the recipe qualifies it by both, as it must: the
       term is ORed in after the base's own qualification.
     - high
     - Reworded: the term is active only with no write and no ``rst``, and
       ``refused`` needs no term since a STATUS read is never refused.
     - sign-off's equiv and rtl checks on the change (the first edit
       without the reset term failed both on ``response_rdata[2]``)
   * - J-2
     - The stage's own timing took the first path group, not the worst,
       and never timed the flag's own path to the response bit.
     - medium
     - Paths are sorted by slack, and the flag's path is reported.
     - the stage's log; flat timing and the risk paths on the patched top
   * - J-3
     - The read path was called one core cycle, but its select and
       ``request_write`` legs start at held request registers under the
       1.0 ns bound.
     - medium
     - The budgets list the crossing legs apart from the flag's core leg.
     - sign-off's crossings and exceptions checks; the risk paths
   * - J-4
     - The body gave figures of a stage run while the figures table said
       none was measured, and no run was named.
     - medium
     - The table is filled from the closing run, which the body names.
     - the closing run
   * - J-5
     - When every copy of a tree signal has wire above M4 the mapper takes
       the nearest anyway, which it did for ``request_wdata[2]``.
     - medium
     - The stage lists such nets in its mapping report, and the section
       says that the frozen check guards their upper wire.
     - sign-off's frozen check on the change
   * - J-6
     - The figures table left out the gate enable, both SI holds, the
       worst hold before and after, the crossings, the rerouted nets, DRC
       and antenna counts, gated flops, clock, drop, power and the release
       verdict.
     - medium
     - Each is in the table or in the release record's before-and-after
       table.
     - the closing and release runs
   * - J-7
     - The hold list of the flag flop named the STATUS decode and the write
       data, which end at the gate's enable on the undelayed leaf.
     - low
     - The list names the paths into D and SI, and the enable apart.
     - the stage's timing; sign-off's slack check
   * - J-8
     - The islands hold no antenna diode, and the stage printed antenna
       and rule counts without stopping on them.
     - low
     - The stage stops on any antenna or rule fault that the router
       leaves. The density of the upper layers is left to sign-off's deck.
     - the stage; sign-off's drc check
   * - J-9
     - The scan description must grow by one, and the chain report was
       written unchanged when no summary line matched.
     - low
     - The hand-off's scan description reads the longer report, and the
       stage stops without a summary line for the chain.
     - scan shift through every chain; the hand-off's scan description
   * - J-10
     - ``make jump-dry-run`` did not pass the edit's layers.
     - low
     - It does.
     - ``make jump-dry-run``
   * - J-11
     - The section did not say that the broken flag stands in for the
       STATUS decode when the island is chosen, nor name the spare checks
       against the used list in the sign-off list.
     - low
     - Both are said.
     - the spare checks of the patched top
   * - J-12
     - "A decision without a winner" should be a block without one, since
       the decision pulse follows the winner.
     - low
     - Reworded in the interface and the function.
     - the directed case ``jump``

Release 2.3
-----------

The plan for the power recovery raised five findings. Each row gives the
failing case, the fix now in the *Mwanza-CPR specification* (section
Release 2.3 power recovery) and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-23
     - The top's goal was scaled from 1.0's whole figure, but sign-off's top
       figure counts each tile at the tile's own run, each SRAM at its
       Liberty power plus the limits' figure, and the top's own cells. The
       first goal left the top's own cells 15% below 2.2.
     - medium
     - The goal is built from its parts: 16 x 7.25 mW, the top's own cells
       10% below 2.2 and the SRAMs as in 2.2, so 145.7 mW.
     - sign-off's power figure at both levels; the breakdown's top rows
   * - DR-24
     - The drop-in keeps the tile outline, so a synthesis lever may move the
       synthesized tile only within the floorplan check's 57% to 59%.
     - medium
     - The outline is fixed at 2.x's 211 rows, each lever's synthesized
       area is read before layout, downsizing comes after placement, and
       nothing is added to stay in the window. The check counts taps, so
       the tile's weight is 0.5 (58.9% with taps, 58.4% without).
     - the floorplan check on the 2.3 tile; the drop-in check against 2.2
   * - DR-25
     - No power figure of the project or of sign-off counts glitches, so a
       lever that adds logic to a data path stage can move power into
       them.
     - medium
     - A timed run of the tile's workload with its SDF at SS
       (``make timed-power-tile``) compares a lever with 2.2 run the same
       way. The products recoded by hand were not taken. No data path
       register was removed.
     - the timed runs of the trials and of the release's tile; glitch power
       stays a listed limit
   * - DR-26
     - A recovery that downsizes a control cone's driver moves the cone over
       the fix budget while its slack stays positive.
     - medium
     - The recovery keeps every cell of the control cones, and the fix
       budget times the 2.3 netlists' own drivers, with every pair above
       56 ps and its cone's slack listed.
     - ``make fix-budget`` on the 2.3 layouts
   * - DR-27
     - The goals are locked before the breakdown that must show them
       reachable.
     - medium
     - The breakdown came first, the specification says that the levers do
       not add up to the goals, and each miss stands on the pending list
       with its figure and what limits it. Four attempts were each laid out
       from RTL and broken down by class and unit before the miss was
       left standing.
     - the breakdown's run record; the attempts in the levers' record; the
       pending list at the release

Review of the power recovery plan
---------------------------------

The section Release 2.3 power recovery was read by one reviewer, reading
only, after the first trials. Eighteen findings came back (P-1 to P-18).
Rows that name a release figure point at the 2.3 closing run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - what was done
     - covered by
   * - P-1
     - The floorplan check counts taps, and the netlist at weight 0.6 read
       59.19% with them, outside the window that the section claimed.
     - high
     - The weight is 0.5 (1,894.1 um2, 58.9% with taps). The window is
       given as the check reads it. The margin is about 2 um2, so any
       change of synthesis must read the check again.
     - the floorplan check
   * - P-2
     - The chosen trial's setup at the flow's end was below 2.2's, which
       the section did not say, and no trial recorded hold.
     - high
     - The tile's global-route repair keeps 20 ps for the wires. The
       release's setup and hold at sign-off stand beside 2.2's in the
       targets table, and a lower figure is listed with its path.
     - sign-off's slack at both levels; the targets table
   * - P-3
     - The recovery kept only the first cell of each control cone, so the
       rest of a cone could give up the 56 ps of a fix.
     - high
     - Every cell of each cone is kept.
     - ``make fix-budget``; the stage log's count of cone cells
   * - P-4
     - The recovery ignored slew, load and fanout limits and could undo the
       top's repair of the scan_en tree. The first tile sign-off failed 119
       slew pins on that tree.
     - high
     - Cells without a timed path are skipped, and the design rules are
       repaired after the recovery, the top's scan_en with its case
       analysis lifted.
     - sign-off's electrical check
   * - P-5
     - Clock cells that are not named as the tree names them, such as the
       top's balance and SRAM buffers, were open to the recovery.
     - medium
     - Clock cells are found by a walk of the clocks.
     - the stage log's count of clock cells; the clock budget
   * - P-6
     - The tree change's figures had no run behind them, and its clock
       checks were not measured.
     - medium
     - The release's figures come from its own run: sign-off's clocks
       check, the clock budget on both edges and the tile's insertion.
     - sign-off's clocks check; ``make clock-budget``
   * - P-7
     - Top and flat timing with the new tile, and the top's recovery, had
       not been run.
     - medium
     - They run in the release's flow and checks.
     - flat timing at SS and FF; sign-off of the top
   * - P-8
     - No record showed registers, clock gates or equivalence for the
       weighted netlist.
     - medium
     - Sign-off's equiv, rtl and structure checks and the gated-flop figure
       run on the release's tile.
     - sign-off of the tile; the gated-flop figure
   * - P-9
     - The weight reads one copy's ports, and the synthesis now reruns when
       a test case or the simulator changes.
     - medium
     - The copy is the one the tile's power session reads; every copy's
       power is listed by the top's power run. The dependence on the cases
       is stated in the specification.
     - the top's power run, each copy
   * - P-10
     - Tracking and idle were not watched at the trials.
     - medium
     - The trials' top runs give both ratios, and the release's run judges
       them.
     - the power workloads at SS
   * - P-11
     - Several figures had no run named.
     - medium
     - Each figure of the section now names its run or is marked as an
       estimate with its derivation.
     - the section and the trials' record
   * - P-12
     - The levers table mixed outlines and baselines.
     - medium
     - The trials' record gives each row's outline and baseline.
     - the trials' record
   * - P-13
     - "No stage gets deeper" was false for the block metric (3 to 5
       cells).
     - medium
     - Reworded, with the table from the weight 0.5 netlist.
     - ``make logic-depth-tile``
   * - P-14
     - The section gave no expected saving a lever, named no untried
       lever, and had no pending rows.
     - medium
     - A table of the specification's candidate levers gives each one's
       outcome. The pending rows are written from the release's figures.
     - the pending list
   * - P-15
     - The control cone subsection left out the cones out of reach and the
       OR3 to OR5 comparison.
     - medium
     - Both are in ``make fix-budget`` and its record.
     - ``make fix-budget``
   * - P-16
     - The glitch subsection stated no limits.
     - low
     - Its limits are stated, and glitch power stays a listed limit.
     - the timed runs
   * - P-17
     - The flop clock pins are the third class, not the second, and they
       grew 0.048 pJ.
     - low
     - Reworded.
     - the breakdown's record
   * - P-18
     - Record titles were shortened, runs/index.rst had no 2.3 rows, and the
       levers were judged at route, not at placement.
     - low
     - Titles are cited in full and the index has the 2.3 rows. The
       project's power runs read routed netlists, and a tile runs from RTL
       to route in three minutes, so levers were judged at route.
     - the run index

Findings of the 2.3 closing runs
--------------------------------

The project's own checks found these in the 2.3 closing runs, after the
review above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - what was done
     - covered by
   * - C-1
     - With the top's port paths in the power recovery, the top's timing
       model at SS read up to 2.07 ps later than flat timing on 14
       ``apb_rdata`` values in the second closing run (41 values, 2.13 ps,
       in the first), over the hand-off check's 2 ps.
     - high
     - The top's recovery keeps every cell from an input port to the first
       register or macro and from the last register or macro to an output
       port. The third closing run read no value over 2 ps, the worst at
       2.00 ps, so the check passes without room.
     - the hand-off's Liberty against flat check at SS, TT and FF
   * - C-2
     - In the third closing run the earliest tile input at FF in flat
       timing arrives 20.3 ps ahead of the tile's mean flop clock, 0.3 ps
       beyond the -20 ps minimum input delay of the tile's own sign-off.
     - low
     - Not changed. Flat timing times those inputs into the tiles' flops
       and keeps at least +43.7 ps of hold there, and the figure is listed
       in the release's open items.
     - flat timing at FF (the earliest tile input, for information)
   * - C-3
     - The README counted 15 tile cones short of the fix budget, where the
       fix budget's report gives 14 in both the second and the third
       closing run.
     - low
     - Corrected from the report.
     - ``make fix-budget``

Release 2.4
-----------

Findings of the specification's review of the 2.4 plan, with what the
release did.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - what was done
     - covered by
   * - DR-28
     - A re-derived tile input budget or a re-stitch of the scan chains
       would pad every tile input, on paths already short of their floors.
     - high
     - The -20 ps budget stays. The tile's input padding beyond its hold
       margin is trimmed, and no buffer is added on a tile input. The top
       buffers a tile input that its view reads earlier than -10 ps.
     - flat timing's tile budget check at SS and FF; the tile's sign-off
   * - DR-29
     - No cure in the paths brings the model check to 1.5 ps, since only
       the model's tables part it from flat timing.
     - high
     - Traced on the 2.2 and 2.3 layouts to the extracted late output
       tables (0.25 to 1.03 ps above the layout's own timing at their index
       points) and the model's lumped clock pin (1.1 to 1.2 ps). Every
       output table is timed again at its own index points. The check and
       its tolerance are unchanged.
     - the hand-off's Liberty against flat check at SS, TT and FF; record
       *Top model against flat timing for 2.4*
   * - DR-30
     - The tile's recovery never slowed the +6.3 ps path, so no recovery
       margin restores +8.0 ps.
     - high
     - The worst tile paths were traced through the tree stage, the
       global routes and the extracted layout. They are input paths padded
       by the tree stage's hold repair, and the padding beyond the margin
       is trimmed after the routes' repair. The clusters and the synthesis
       weight stay.
     - the tile's sign-off setup and power; record *Paths under the 2.4
       floors and tile pins against the tile's budgets*
   * - DR-31
     - Hold-buffer classes sized against the old margin, clock moves that
       shift the port registers' mean arrival, and a saving counted as an
       attempt on the top's goal.
     - medium
     - Every top hold buffer is in one class, sized against the 2.4 floors
       and the loss from repair to sign-off. No clock moved. The top's
       routes leave ends that meet the hold margin alone, and the saving is
       reported against the top's own cells.
     - the cell accounting with hold buffers by class; the port slack
       check; flat timing at FF
   * - DR-32
     - Fixes judged at placement or global route, one path a row.
     - medium
     - Every trial was judged on routed, extracted layouts at sign-off's
       slack and power with flat timing beside it. The floor path lists
       hold every path under each floor, on 2.2 and 2.3.
     - the sign-off runs and flat timing of the closing run

Review of the 2.4 plan
----------------------

The section Release 2.4 margins and budgets was read by one reviewer,
reading only, after the trials and before the closing run. Fifteen findings
came back (M-1 to M-15).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - what was done
     - covered by
   * - M-1
     - The trial figures that the fixes rest on are in no run record.
     - high
     - Record *Trials of release 2.4* gives each trial, its change and its
       sign-off and flat figures.
     - the record; the closing run
   * - M-2
     - The power caps of the top (153.41 mW) and of the cells in acquisition
       (135.44 mW) are not measured on a trial.
     - high
     - Trial top5 read the top's own cells and SRAMs at 30.355 mW against
       2.3's 30.41 mW. The closing run measures both figures.
     - the top's sign-off power and the workload runs of the closing run
   * - M-3
     - Nothing checks that the mean clock arrival at the port registers
       stays at 2.3's.
     - high
     - The hand-off's clock arrival tables of the closing run are compared
       with 2.3's in the release's notes.
     - the hand-off's clock arrival tables; the port slack check
   * - M-4
     - The SRAM clock buffer at the pin was not tried, and an earlier layout
       had dropped that arrangement.
     - high
     - Tried as top4 to top6 on routed, extracted layouts: a BUFx4 at the pin
       took 89 ps for the pin's 25 fF, a BUFx12f made a symbol bank's SRAM
       the earliest sink, and a BUFx6f kept the three SRAMs inside the
       registers' and tiles' range (flat skew 94.8 ps).
     - flat timing's clock skew; the clock budget
   * - M-5
     - The cause of 2.3's extra input padding was not traced, and the plan
       said the recovery never touched these paths.
     - medium
     - The stage trace of ``rot_cos[4]`` is in the trials' record. The text
       now says where the padding was set, that one hold buffer was changed
       by the recovery, and that why 2.3's flops stand by their pins was not
       traced.
     - the trials' record
   * - M-6
     - The direction of the routes' hold estimate against sign-off was
       stated two ways.
     - medium
     - Measured on 201 port endpoints of 2.3: sign-off read from 5.1 ps less
       to 3.8 ps more. The comment and the plan now say so.
     - the trials' record; the tile's sign-off hold
   * - M-7
     - The ``scan_in[5]`` loss was credited mostly to the tile's padding,
       and the repeater chain that the specification asks for was dropped.
     - medium
     - The text gives both halves. The chain is listed as not done, with
       the route's sign-off slack of trial top4.
     - the README's open items
   * - M-8
     - The flat hold hop of 2.2 is another hop, and raising the tile's
       hold margin is not shown to reach it.
     - medium
     - Corrected. Trial top4 read +10.6 ps flat hold.
     - flat timing at FF
   * - M-9
     - Other hold-buffer classes can lose buffers too, and only the tile
       output class was acted on.
     - medium
     - The text gives the record's counts per class. The scan and SRAM
       classes keep their margin, since their loss from repair to sign-off
       reaches 14.7 and 11.1 ps.
     - the cell accounting by class
   * - M-10
     - The 1,212-buffer figure overstated the record, and the tree stage's
       hold buffers are untouched.
     - medium
     - Reworded to the record's counts. The tree stage keeps its repair.
     - the cell accounting by class
   * - M-11
     - The recovery's saving was not checked against the flat floor nor
       measured at sign-off.
     - medium
     - Listed in the plan as not checked.
     - the closing run's flat timing
   * - M-12
     - The flat reference for the tile budgets is a choice, and 2.2 already
       failed the output side under it.
     - medium
     - The plan states the choice, its effect and 2.2's outputs.
     - flat timing's tile budget check
   * - M-13
     - The re-timed model reads early between index points by up to
       0.84 ps, and the check has not run on a 2.4 layout.
     - medium
     - Listed as a limit of the model. The closing run's hand-off runs the
       check on the 2.4 top.
     - the hand-off's Liberty against flat check
   * - M-14
     - The early-input guard is argued from an unrecorded offset, and no
       check follows the later repairs.
     - low
     - The guard is argued from how the view's mean is taken. Flat timing's
       budget check reads every pin of the final layout.
     - flat timing's tile budget check at FF
   * - M-15
     - The buffer cost ratio was stated as 2.5, and the trials ran only
       sign-off's slack and power.
     - low
     - The ratio now reads 2.5 to 3.2. The closing run runs every check.
     - the closing run

Findings of the 2.4 closing run
-------------------------------

The project's own checks and the hand-off found these in the 2.4 closing
run, after the review above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - what was done
     - covered by
   * - E-1
     - The top's spare check failed on its list of cones out of reach: the
       seven drivers listed for 2.3 lie within reach on 2.4, and four others
       lie 12.6 to 17.6 um from an island.
     - medium
     - The list was regenerated for the 2.4 top, and the remaining steps
       of ``make signoff`` ran on the same layouts and passed.
     - the spare checks of the routed top
   * - E-2
     - Sign-off's ``clk`` mean at the registers moved from 393.4 to
       384.3 ps at SS (the ``in_*`` and ``out_*`` registers by -4.4 and
       +4.7 ps), against the drop-in's unchanged mean arrival.
     - medium
     - Not changed in 2.4, since a new layout would need a new closing run.
       The hand-off counts from this layout's own reference registers, its
       port slack check passes, and the move is listed in the README and
       the release's notes.
     - the hand-off's clock arrival tables; sign-off's reference registers
   * - E-3
     - Flat skew on falling edges reads 98.3 ps against 100 ps (2.3:
       80.4 ps), and flat setup +16.7 ps against the +16.0 ps floor.
     - low
     - Listed as thin margins.
     - flat timing and the clock budget
