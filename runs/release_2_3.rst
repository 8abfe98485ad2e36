Release 2.3
===========

Release 2.3 recovers power at 1.25 GHz from RTL as a drop-in for 2.2
(*Mwanza-CPR specification*, Release 2.3 power recovery). Its closing run
was made three times from an empty build folder, each time with a link to
the 2.2 rebuild, which the drop-in check reads. The third, at ``9eb0011``,
is the release's, and its records are commit ``fe23ba2``.

First closing run
-----------------

``make signoff SIGNOFF_FLAGS=--record`` at ``9bb6da3``. Both levels came out
SIGNOFF OPEN on their power goals alone (tile 26 passed, top 27), and the
figures went into ``runs/signoff.csv`` (``de8cf09``). Three checks of the
project's own then failed on the new base, one after the other, as the
remaining steps were run on the same layouts:

* The spare check of the routed top: the three cones listed out of reach
  for the 2.1 base were within reach (8.3, 5.1 and 8.4 um), and eight other
  drivers, shared by both spines' settings copies, lay 12.6 to 23.9 um from
  an island. The list was regenerated for the 2.3 top (``9360cfa``).
* The floorplan figure held the tile's starting utilization to 57 to 58%,
  where the specification's outline allows 57 to 59%; the tile read 58.4%
  (``56dd69d``).
* The drop-in check against 2.2: outline, pin names and list order held,
  but the pin placer had put 156 of the top's pins on other tracks, since
  the netlist had changed. The top's pins are now placed from a table of
  the routed 2.2 top (``f78eba2``).

The fix budget, the metal trial with its sign-off groups and the hand-off
ran on the first run's layouts too. The hand-off's comparison of the top's
timing model with flat timing failed at SS on 41 of 2,136 values, the worst
2.13 ps against the 2 ps tolerance, all on ``apb_rdata`` outputs.

Second closing run
------------------

``make signoff SIGNOFF_FLAGS=--record`` at ``f78eba2``, on cores 8 to 14.

It ran from 00:45 to 01:40 through both sign-offs on a loaded machine.

.. code-block:: text

   SIGNOFF OPEN cpr_tile (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cpr_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   fail power_mw: 7.6399 (at most 7.25)
   fail power_mw: 152.64 (at most 145.7)

The tile is byte for byte that of the first run. The top, with its pins at
2.2's places, was laid out again: setup at SS fell from +33.0 to +0.9 ps,
on the scan input ``scan_in[5]`` to tile 11's chain in the functional mode,
and hold at FF rose from +10.2 to +13.4 ps. The figures went into
``runs/signoff.csv`` (``f0bd586``).

The top's spare check then failed again on its list of cones out of reach,
since the new placement put other drivers beyond 12 um: seven drivers 12.0
to 19.4 um from an island. The list was written for this top, and the rest
of ``make signoff``'s steps ran with ``make -k`` on the same layouts at
``f0bd586``:

* every project check passed: scan shift, four-state, the floorplan and
  spare checks of both levels, the figures (SLVT 11.1% and 11.7%, gated
  flops 93.7% at both levels, drop 0.254% + 2.095%), flat timing (setup
  +10.2 ps, hold at FF +8.7 ps), the power workloads (134.761 mW in
  acquisition, ratios 7.9% and 34.4%), the toggle check, decision latency
  of 22 cycles in RTL and netlist, cell accounting, the clock budget (flat
  skew 82.2 ps at SS) and the risk paths;
* the drop-in check against the 2.2 rebuild passed at both levels (tile 295
  pins and 315 shapes, top 185 pins and 268 shapes);
* the fix budget: 16 of 153 pairs over 56 ps, every OR3 to OR5 cone with
  slack for its fix (least margin +36.4 ps), 15 tile cones and one top cone
  short of it;
* the metal trial: its fix on the report gate's enable through island 04's
  gates, and its sign-off groups all passed (10 passed);
* the hand-off: port slack 0 differences, LEF against DEF 0 faults, the top's
  Liberty against flat timing 0 of 2,136 values off at TT and FF, and 14 at
  SS, up to 2.07 ps against 2 ps, all late falling arrivals at ``apb_rdata``
  outputs. That check failed, and the hand-off wrote no manifest.

``f0bd586`` was first named as the release. Its hand-off miss was then
cured at its cause, and the closing run was made a third time.

Third closing run
-----------------

The top's power recovery had taken cells on the paths from and to its
ports, and the Liberty model that the hand-off writes from those paths
read up to 2.07 ps later than flat timing at SS, over the check's 2 ps.
``ed762e1`` keeps every cell from an input port to the first register or
macro and from the last register or macro to an output port out of the
top's recovery (875 cells). A trial on the second run's tree, with the
top laid out again from its global route, read 0 of 2,136 values off at
SS, TT and FF (worst 2.00 ps), and ``apb_rdata[29]``'s latest fall at the
budget point came 26.5 ps earlier (662.4 to 635.9 ps). The tile's global
route came out byte for byte the same.

``make signoff SIGNOFF_FLAGS=--record`` at ``9eb0011`` from an empty build
folder, on cores 7 to 14, from 03:50 to 05:15 (85 minutes):

.. code-block:: text

   SIGNOFF OPEN cpr_tile (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cpr_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   fail power_mw: 7.6399 (at most 7.25)
   fail power_mw: 152.65 (at most 145.7)
   liberty against flat SS: 2136 values compared, 0 faults, pass
   liberty against flat TT: 2136 values compared, 0 faults, pass
   liberty against flat FF: 2136 values compared, 0 faults, pass
   manifest: 62 files in build/handoff/MANIFEST.txt, 54 of them expected by name

The tile is byte for byte that of both earlier runs, and the top's DEF is
that of the trial. The top's sign-off power rose by 0.012 mW to
152.655 mW, setup at SS from +0.9 to +1.7 ps on the same ``scan_in[5]``
path, and hold at FF fell from +13.4 to +12.9 ps, now on a scan path of
the top's own chain (``u_regs.level[0]`` into
``u_broadcast.broadcast_tile_enable[3]``). The figures went into
``runs/signoff.csv`` (``fe23ba2``). Every later step of the same make
passed:

* every project check: scan shift, four-state, the floorplan and spare
  checks of both levels (the cones out of reach of the second run's list
  stand, seven drivers), the figures (SLVT 11.1% and 11.9%, gated flops
  93.7% at both levels, drop 0.254% + 2.095%), flat timing (setup
  +10.1 ps, hold at FF +8.7 ps), the power workloads (134.771 mW in
  acquisition, ratios 7.9% and 34.4%), the toggle check, decision latency
  of 22 cycles in RTL and netlist, cell accounting, the clock budget (flat
  skew 81.1 ps at SS) and the risk paths;
* the drop-in check against the 2.2 rebuild at both levels (tile 295 pins
  and 315 shapes, top 185 pins and 268 shapes);
* the fix budget: 16 of 153 pairs over 56 ps, every OR3 to OR5 cone with
  slack for its fix (least margin +39.7 ps), 14 tile cones and one top
  cone (``u_loop_filter.error[7]``, 0.9 ps) short of it;
* the metal trial: its fix on the report gate's enable through island
  04's gates, and its sign-off groups (10 passed);
* the hand-off: port slack 0 differences, LEF against DEF 0 faults, the
  top's Liberty against flat timing 0 of 2,136 values off at every corner,
  and the manifest.

Make ended with 2 at its last step, which fails unless both levels pass.
Flat timing at FF puts the earliest tile input (``phase_cos[6]`` of tile
7) 20.3 ps ahead of the tile's mean flop clock, 0.3 ps beyond the tile's
-20 ps input budget (second run: -18.3 ps), for information; flat hold
into the tiles keeps +43.7 ps. It stands as a listed limit.

Figures, 2.2 against 2.3
------------------------

The third run's figures:

==========================================  ==============  ==============
figure                                      2.2             2.3
==========================================  ==============  ==============
sign-off power, tile                        8.050 mW        7.640 mW
sign-off power, top                         159.31 mW       152.65 mW
cells in acquisition at SS                  141.359 mW      134.771 mW
tracking, idle at SS                        48.732, 12.072  46.344, 10.611
setup at SS: tile, top, flat                +8.0, +28.0,    +6.3, +1.7,
                                            +16.0 ps        +10.1 ps
hold at FF: tile, top, flat                 +5.6, +10.1,    +6.4, +12.9,
                                            +9.3 ps         +8.7 ps
synthesized tile                            13,648 cells,   13,757 cells,
                                            1,871.3 um2     1,894.1 um2
islands, tile and top                       22, 95          25, 93
==========================================  ==============  ==============

Release run and rebuild of the second run
-----------------------------------------

``signoff run --release`` at ``f0bd586`` on the second closing run's
layouts, each level with its own ``--out``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL cpr_tile (not signed off): 27 passed; failed: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL cpr_top (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults

At a release nothing may stand open, so the power goals on the pending list
fail, and with them the top's levels check. Every other check passed.

``make rebuild-release COMMIT=f0bd586`` ran the release's own ``make
signoff`` from an empty folder on cores 0 to 6. Both levels came out SIGNOFF
OPEN as in the closing run (tile 26 passed, top 27), with the records
matching (18 of 18 and 19 of 19), the DEF, netlists, Liberty and
parasitics of both levels byte for byte those of the closing run, and
every project check and the drop-in check passing. The fix budget and the
metal trial (10 groups passed) ran as in the closing run, and make ended
with 2 at the hand-off's model check at SS, with the same 14 values off.

Release run and rebuild
-----------------------

``signoff run --release`` at ``fe23ba2`` on the third closing run's
layouts, each level with its own ``--out``, the tile on cores 0 to 2 and
the top on cores 3 to 6:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL cpr_tile (not signed off): 27 passed; failed: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL cpr_top (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults

At a release nothing may stand open, so the power goals on the pending list
fail, and with them the top's levels check. Every other check passed.

``make rebuild-release COMMIT=fe23ba2`` ran the release's own ``make
signoff`` from an empty folder on cores 8 to 14, from 05:16 to 06:44
(88 minutes):

.. code-block:: text

   SIGNOFF OPEN cpr_tile (not signed off): 26 passed; open: goals; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cpr_top (not signed off): 27 passed; open: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults
   liberty against flat SS: 2136 values compared, 0 faults, pass
   manifest: 62 files in build/handoff/MANIFEST.txt, 54 of them expected by name
   rebuild of fe23ba2: make signoff ended with 2

Both levels came out as in the closing run, with the records matching (18
of 18 and 19 of 19). The tile's and the top's DEF, netlists, Liberty views
and parasitics are byte for byte those of the closing run, read with
``cmp``. The GDS files differ only in their library and structure dates:
a script that compared them record by record with the dates left out
found them equal, and found a copy with one flipped byte different. Every
project check, the drop-in check, the fix budget (16 of 153 pairs), the
metal trial (10 groups) and the hand-off passed, and the hand-off's
manifest names ``fe23ba2`` with a clean tree. Make ended with 2 at its
last step, which fails unless both levels pass.

CI on a clean clone of ``98010ba`` with an empty HOME passed all 16 steps
in 17 minutes 56 seconds on four cores.
