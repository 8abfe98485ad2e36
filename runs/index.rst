Runs
====

One row per run that decided something. Slack is in ps at SS for setup and
at FF for hold (SS where FF was not run), overflow is global-route overflow,
DRC is the router's count, and area is standard-cell area in um2. Each row
names its record.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - tile first synthesis and placement
     - tile
     - global placement
     - +45.7
     - 0
     - -8.5 (ideal clock)
     - not run
     - not run
     - 1,755 (synthesis)
     - *Tile first pass*
   * - tile back end
     - tile
     - routed, views, GDS
     - +27.3
     - 0
     - +10.4
     - 0
     - 0
     - 2,019
     - *Tile back end*
   * - tile sign-off, first full run
     - tile
     - sign-off
     - +28.7
     - 0
     - +10.3
     - 0
     - 0
     - 2,019
     - *Tile first sign-off*
   * - tile sign-off, second full run (PASS)
     - tile
     - sign-off
     - +28.7
     - 0
     - +10.3
     - 0
     - 0
     - 2,019
     - *Tile sign-off pass*
   * - top placement on stand-in tile views
     - top
     - global placement
     - +80.0
     - 0
     - +19.5 (ideal clock)
     - 0 (trial route)
     - not run
     - see record
     - *Top first placement*
   * - top sign-off, first full run
     - top
     - sign-off
     - +36.4
     - 0
     - +14.4
     - 0
     - 0
     - 3,706
     - *Top sign-off*
   * - top laid out again, second full run (PASS)
     - top
     - sign-off
     - +53.5
     - 0
     - +15.1
     - 0
     - 0
     - 3,784
     - *Top sign-off*
   * - both levels after the coefficient fix
     - tile, top
     - sign-off
     - +36.9, +64.9
     - 0
     - +10.9, +12.5
     - 0
     - 0
     - 2,015, 3,691
     - *Disabled tile coefficients*
   * - top without noise cures, M2 as lowest routing layer
     - top
     - routed, partial sign-off
     - +70.7
     - 0
     - +10.5
     - 25
     - 0
     - 2,728
     - *Top repair buffers and the M1 marker*
   * - mutants, first draw
     - top
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - *Mutants first draw*
   * - top on the tile's placed views, CI checks on broken inputs
     - top
     - scan stitching
     - -181.1 (``scan_out[2]``, ideal clock)
     - -253.0
     - +19.3 (ideal clock)
     - not run
     - not run
     - not measured
     - *Top CI checks*
   * - both levels at SS with the bump feed, first closing run (``333b08f``)
     - both
     - sign-off PASS at both levels; flat FF hold -1.3 ps
     - tile +36.9, top +75.2
     - 0
     - tile +10.9, top +9.9 (flat -1.3)
     - 27
     - 0
     - 2,666.9
     - *Power and drop at the slow corner, fed at the bumps*
   * - top grid with three M8 sets and two more M9 sets, window power
     - top
     - routed, power and drop checks
     - +59.3 (flow)
     - 0
     - +11.9 (flow)
     - 7
     - 0
     - not measured
     - *Power and drop at the slow corner, fed at the bumps*
   * - closing run from an empty build folder (``2b9f716``)
     - both
     - sign-off PASS at both levels, every project check
     - tile +36.9, top +65.3, flat +29.0
     - 0
     - tile +10.9, top +13.1, flat +11.0
     - 7
     - 0
     - tile 2,014.5, top 2,676.7
     - *Closing sign-off run*
   * - release 1.0 run (``646ba4b``, layouts of ``2b9f716``)
     - both
     - sign-off PASS at both levels with the release bars
     - tile +36.9, top +65.3
     - 0
     - tile +10.9, top +13.1
     - 7
     - 0
     - tile 2,014.5, top 2,676.7
     - *Release 1.0 run*
   * - holdover mutants, eleven made by hand
     - top
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - *Holdover mutants*
   * - estimate holdover ECO, closing run from an empty build folder (``62c7ebd``)
     - ECO top
     - sign-off PASS for the tile, the 1.0 top and the ECO, every project check
     - top +65.3, flat +29.0
     - 0
     - top +13.0, flat +11.0
     - 4 after the incremental route, none stored after its reroute
     - 0
     - top 2,687.0
     - *Estimate holdover ECO*
   * - release 1.1 run (``4e4bbca``, layouts of ``62c7ebd``)
     - tile, 1.0 top, ECO top
     - sign-off PASS for all three with the release bars
     - tile +36.9, top +65.3, ECO +65.3
     - 0
     - tile +10.9, top +13.1, ECO +13.0
     - not run
     - 0
     - tile 2,014.5, top 2,676.7, ECO 2,687.0
     - *Release 1.1 run*
   * - release 1.1 rebuild (``34a74fc`` in a worktree, from main at ``cf84565``)
     - tile, 1.0 top, ECO top
     - sign-off PASS for all three, record within 2%
     - tile +36.9, top +65.3, ECO +65.3
     - 0
     - tile +10.9, top +13.1, ECO +13.0
     - not run
     - 0
     - tile 2,014.5, top 2,676.7, ECO 2,687.0
     - *Release 1.1 rebuild*
   * - mutants of the 2.0 sources, before and after ``cpr_gate_tb``
     - top
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - *Mutants of the 2.0 sources*
   * - 2.0 closing run (``8548f53``, ``make signoff SIGNOFF_FLAGS=--record``)
     - tile, top
     - sign-off PASS at both levels, recorded; cell accounting fixed at ``1cfb79e``
     - tile +6.3, top +21.2, flat +21.4
     - 0
     - tile +5.1, top +15.5, flat +10.2
     - top: 30 edges over the adjusted capacity, all with free tracks
     - 0
     - tile 2,178.5, top 3,010.3
     - *Release 2.0 closing run*
   * - ``cpr_busy_tb``: ROT writes at the end of busy, abandoned APB accesses, mutants
     - top
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - *ROT writes at the end of busy and abandoned accesses*
   * - control cones of the 2.0 layouts (rebuild of ``ee0102b``, ``make fix-budget`` and ``make risk-paths`` at ``9062cbb``)
     - tile, top
     - routed (read only)
     - risk paths flat +21.4; control cones flat +74.7, tile alone +8.1
     - 
     - risk paths flat +17.1, tile alone +4.9
     - 
     - 
     - 
     - *Control cones of the 2.0 layouts*
   * - spare cell checks on the main build's layouts (checks ``e162fb2``)
     - tile, top
     - scan stitching, tile also routed; three spare checks fail on split tie nets
     - 
     - 
     - 
     - 
     - 
     - 
     - *Spare cell checks*
   * - release 2.0 rebuild (``ee0102b`` in a worktree, from main at ``0b0dc9f``)
     - tile, top
     - sign-off PASS at both levels, record and every project check passed
     - tile +6.3, top +21.2, flat +21.4
     - 0
     - tile +5.1, top +15.5, flat +10.2
     - top: 30 edges over the adjusted capacity, all with free tracks
     - 0
     - tile 2,178.5, top 3,010.3
     - *Release 2.0 rebuild*
   * - release 1.0 rebuild (``c380c38`` in a worktree, from main at ``34215c6``)
     - tile, top
     - sign-off PASS at both levels, record and every project check passed
     - tile +36.9, top +65.3, flat +29.0
     - 0
     - tile +10.9, top +13.1, flat +11.0
     - 7
     - 0
     - tile 2,014.5, top 2,676.7
     - *Release 1.0 rebuild*
   * - first release 2.1 closing run (``make -k signoff SIGNOFF_FLAGS=--record`` at ``8dd0d2f``, empty build folder), superseded
     - tile, top
     - sign-off PASS at both levels; project checks passed but the near rule on the routed top
     - tile +15.8, top +24.2, flat +18.6
     - 0
     - tile +9.6, top +14.0, flat +11.8
     - not read
     - 0
     - tile 2,234.4, top 3,238.5
     - *Release 2.1 closing run*
   * - release 2.1 closing run (``make -k signoff SIGNOFF_FLAGS=--record`` at ``cdeb9ac``, empty build folder)
     - tile, top
     - sign-off PASS at both levels, every project check and the hand-off passed
     - tile +8.0, top +28.0, flat +16.0
     - 0
     - tile +5.6, top +13.9, flat +9.3
     - not read
     - 0
     - tile 2,213.5, top 3,249.8
     - *Release 2.1 closing run*
   * - metal-only trial fix on the routed top (``make metal-trial`` on the layout of ``cdeb9ac``)
     - top
     - frozen, equiv, rtl, structure, slack, electrical, routing, lvs, placement and drc passed (``--only``)
     - top +28.0
     - 0
     - top +13.9
     - not read
     - 0
     - unchanged
     - *Metal-only fix trial on the top*
   * - release 2.1 rebuild (``b8984eb`` in a worktree)
     - tile, top
     - sign-off PASS at both levels, record and every project check passed
     - tile +8.0, top +28.0, flat +16.0
     - 0
     - tile +5.6, top +13.9, flat +9.3
     - not read
     - 0
     - tile 2,213.5, top 3,249.8
     - *Release 2.1 rebuild*
   * - metal-only change of 2.2 on the routed 2.1 top (``make jump-top``, six routing runs)
     - top
     - routed, 0 router violations, 0 antennas; frozen, equiv and rtl passed on the committed stage
     - top +28.0
     - 0
     - top +10.1
     - not read
     - 0
     - unchanged (15 spares used)
     - *Metal-only change of release 2.2*
   * - dry run of the 1.1 holdover change on the 2.1 islands (``make hold-dry-run``)
     - top
     - mapping only: 26 spares over five islands, two connections beyond 12 um
     - not run
     - not run
     - not run
     - not run
     - not run
     - unchanged
     - *Dry run of the 1.1 holdover change on the 2.1 islands*
   * - release 2.2 closing run (``make -k signoff SIGNOFF_FLAGS=--record`` at ``48b59cc``, empty build folder)
     - tile, 2.1 top, change
     - sign-off PASS for all three, every project check on the 2.2 top passed, drop-in against 2.1 passed
     - tile +8.0, top +28.0, change +28.0, flat +16.0
     - 0
     - tile +5.6, top +13.9, change +10.1, flat +9.3
     - not read
     - 0
     - tile 2,213.5, top 3,249.8
     - *Release 2.2*
   * - release 2.2 release run (``signoff run --release`` on the closing run's layouts at ``74226f9``, a commit that did not land on main; made again on the 2.2 rebuild's layouts)
     - tile, 2.1 top, change
     - sign-off PASS with the release bars: tile 28, 2.1 top 30, change 31, record matching
     - as the closing run
     - 0
     - as the closing run
     - not read
     - 0
     - as the closing run
     - *Release 2.2*
   * - release 2.2 rebuild (``make rebuild-release COMMIT=e866a6f``) and its release run
     - tile, 2.1 top, change
     - sign-off PASS for all three, records matching, every project check passed; release run PASS 27, 29 and 30
     - tile +8.0, top +28.0, change +28.0, flat +16.0
     - 0
     - tile +5.6, top +13.9, change +10.1, flat +9.3
     - not read
     - 0
     - tile 2,213.5, top 3,249.8
     - *Release 2.2 rebuild*
   * - power breakdown of 2.2 and 1.0 (``make power-breakdown``)
     - tile, top
     - routed layouts read, no layout made
     - not run
     - not run
     - not run
     - not run
     - not run
     - as released
     - *Power breakdown of the 2.2 tile and top in acquisition*
   * - timed power of the 2.2 tile (``make timed-power-tile``)
     - tile
     - routed layout read, SDF at SS
     - not run
     - not run
     - not run
     - not run
     - not run
     - as released
     - *Timed power of the 2.2 tile in acquisition*
   * - 2.3 lever trials, tile flow with the 2.2 top around it
     - tile
     - routed, views; final setup at SS from -2.0 to +9.4
     - -2.0 to +9.4 (flow)
     - 0 or less
     - not read
     - not read
     - not read
     - synthesized 1,871.3 to 1,902.5
     - *Power levers of release 2.3*
   * - products recoded on the static coefficient
     - tile
     - routed, views; not taken
     - +3.2 (flow)
     - 0
     - +34.5 (flow)
     - not read
     - not read
     - synthesized 1,944.1
     - *Products recoded on the static coefficient*
   * - first 2.3 closing run (``make signoff SIGNOFF_FLAGS=--record`` at ``9bb6da3``)
     - tile, top
     - sign-off OPEN on the power goals; project checks stopped on three checks of the project's own
     - tile +6.3, top +33.0, flat +17.3
     - 0
     - tile +6.4, top +10.2, flat +7.4
     - not read
     - 0
     - tile 2,265.0, top 3,246.4
     - *Release 2.3*
   * - second 2.3 closing run (``make signoff SIGNOFF_FLAGS=--record`` at ``f78eba2``)
     - tile, top
     - sign-off OPEN on the power goals; every project check passed but the hand-off's model check at SS
     - tile +6.3, top +0.9, flat +10.2
     - 0
     - tile +6.4, top +13.4, flat +8.7
     - not read
     - 0
     - tile 2,265.0, top 3,242.1
     - *Release 2.3*
   * - 2.3 power attempts on the sign-off figure (four tiles from RTL, sign-off's power and the breakdown)
     - tile
     - routed, views; sign-off's power alone
     - -23.1 to +9.0 (flow)
     - not read
     - not read
     - not read
     - not read
     - synthesized 1,871.3 to 1,946.8
     - *Power levers of release 2.3*
   * - third 2.3 closing run (``make signoff SIGNOFF_FLAGS=--record`` at ``9eb0011``)
     - tile, top
     - sign-off OPEN on the power goals; every project check, the drop-in check, the fix budget, the metal trial and the hand-off passed
     - tile +6.3, top +1.7, flat +10.1
     - 0
     - tile +6.4, top +12.9, flat +8.7
     - not read
     - 0
     - tile 2,265.0, top 3,244.6
     - *Release 2.3*
   * - 2.3 release run (``signoff run --release`` at ``fe23ba2`` on the third closing run's layouts)
     - tile, top
     - sign-off FAIL on the pending goals alone; records 18 of 18 and 19 of 19; lock passed
     - tile +6.3, top +1.7
     - 0
     - tile +6.4, top +12.9
     - not read
     - 0
     - as the closing run
     - *Release 2.3*
   * - 2.3 rebuild (``make rebuild-release COMMIT=fe23ba2``)
     - tile, top
     - sign-off OPEN as the closing run; DEF, netlists, Liberty and SPEF byte for byte the closing run's; every later step passed
     - tile +6.3, top +1.7, flat +10.1
     - 0
     - tile +6.4, top +12.9, flat +8.7
     - not read
     - 0
     - as the closing run
     - *Release 2.3*
   * - 2.4 analysis of the 2.2 and 2.3 layouts (floor paths, tile budgets in flat timing)
     - tile, top
     - no layout
     - tile +6.26, top +1.66, flat +10.05 (2.3)
     - 0
     - flat +8.70 (2.3); tile budgets fail on 2.2 (SS) and 2.3 (SS, FF)
     - not run
     - not run
     - as 2.3
     - *Paths under the 2.4 floors and tile pins against the tile's budgets*
   * - 2.4 top hold buffers by class, recovery replays (2.2, 2.3)
     - top
     - no layout
     - top +11.13 (2.3 flow)
     - 0
     - 4,117 hold buffers in 2.3, 3,697 in 2.2
     - not run
     - not run
     - as 2.3
     - *Hold buffers and power recovery of the 2.3 top*
   * - 2.4 top model re-timed at its index points (2.2, 2.3 layouts)
     - top
     - views
     - not read
     - not read
     - model check worst 1.21 ps (was 2.00)
     - not run
     - not run
     - as 2.3
     - *Top model against flat timing for 2.4*
   * - 2.4 trials t1 to t5 (tile) and top2 to top6
     - tile, top
     - routed, extracted
     - tile +22.9 (t5), top +37.0 (top4), flat +16.7
     - 0
     - tile +7.9, top +15.7, flat +10.6
     - not read
     - 0
     - not read
     - *Trials of release 2.4*
   * - 2.4 closing run (``make signoff SIGNOFF_FLAGS=--record`` at ``516694a``, rest at ``db4f8b6``)
     - tile, top
     - sign-off OPEN on the power goals alone (tile 26 passed, top 27); every later step passed after the top's cones out of reach were regenerated
     - tile +22.9, top +36.4, flat +16.7
     - 0
     - tile +7.9, top +17.5, flat +10.6
     - not read
     - 0
     - tile 2,268.6 (sign-off)
     - *Release 2.4*
   * - 2.4 release run (``signoff run --release`` at ``1cb475b`` on the closing run's layouts)
     - tile, top
     - FAIL on the pending rows alone (tile 27 passed, record 18 of 18; top 28 passed, record 19 of 19)
     - as the closing run
     - 0
     - as the closing run
     - not read
     - 0
     - as the closing run
     - *Release 2.4*
   * - 2.4 rebuild (``make rebuild-release COMMIT=1cb475b``)
     - tile, top
     - sign-off OPEN as the closing run; DEF, netlists, LEF, Liberty and SPEF byte for byte the closing run's; every later step passed
     - tile +22.9, top +36.4, flat +16.7
     - 0
     - tile +7.9, top +17.5, flat +10.6
     - not read
     - 0
     - as the closing run
     - *Release 2.4*
   * - top trials 1 to 3 of the two RTL mends (``make gds-top``)
     - top
     - routed, extracted
     - -3.5 (trial 1), +38.2, +39.8 (flow's final report)
     - -4.4, 0, 0
     - +19.4, +19.2, +18.9
     - not read
     - 0
     - not read
     - *Top mends: tracking centre on an EST write, APB response through a core reset*
   * - closing run of the two mends (``make signoff SIGNOFF_FLAGS=--record`` at ``0be58a0``, rest at ``09bd00f``)
     - tile, top
     - sign-off OPEN on the power goals alone (tile 25 passed, top 26, lock not applicable in the clone); every later step passed after the top's cones out of reach were written again
     - tile +22.9, top +36.5, flat +16.7
     - 0
     - tile +7.9, top +18.7, flat +10.6
     - not read
     - 0
     - top 3,217.8 (sign-off)
     - *Top mends: tracking centre on an EST write, APB response through a core reset*
   * - closing run of the response registers' gate behind its wrapper (``make signoff SIGNOFF_FLAGS=--record`` at ``44f352b``)
     - tile, top
     - sign-off OPEN on the power goals alone (tile 25 passed, top 26, lock not applicable in the clone); every later step passed in the same make; layouts the previous closing run's apart from the gate's name
     - tile +22.9, top +36.5, flat +16.7
     - 0
     - tile +7.9, top +18.7, flat +10.6
     - not read
     - 0
     - top 3,217.8 (sign-off)
     - *Top: the APB response registers' clock gate behind its wrapper*
