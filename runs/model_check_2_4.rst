Top model against flat timing for 2.4
=====================================

The hand-off compares the top's Liberty model, read in a wrapper, with
flat timing of both routed netlists and their parasitics at three points
(bare, budget and heavy) with a 2 ps tolerance. Release 2.3 read a worst of
2.00 / 1.91 / 1.77 ps at SS / TT / FF, all on latest ``apb_rdata`` at the
budget and heavy points with the model late. The 2.4 target is 1.5 ps by a
change to the model, with the check, its points and its tolerance as they
are (*Mwanza-CPR specification*, section Release 2.4).

We traced the departure on the 2.3 release layouts (fe23ba2) and on the
2.2 layouts of the rebuild at e866a6f, changed the top's view session, and
ran the check on both again. No layout was written. The make targets ran
with ``TOP``, ``TILE`` and ``HANDOFF`` pointed at folders of our build that
link to the released final files, and with ``-o`` on those files and on
the tile's views, so that only the view sessions and the check ran. The
runs were pinned to two cores with two threads, at commit ``43770c4``.

Cause
-----

We ran flat timing of each layout and the model in its wrapper under the
check's own conditions, once with an ideal ``pclk`` transition and the
output load set on and between the index points of the tables, and once
with the budget driver. The worst value at SS is on ``apb_rdata[26]``
(2.3) and ``apb_rdata[14]`` (2.2), latest fall. Its late table has
transition points 0, 20, 40, 80, 160 and 310 ps and total load points from
the pin's own capacitance (0.88 fF in 2.3, 0.48 fF in 2.2) through 2.88,
5.76, 23.04, 46.08 and 92.16 fF. At the budget point the model's ``pclk``
pin sees 41.8 ps (2.3) or 42.5 ps (2.2), and the output sees 4 fF plus the
pin's capacitance, so both fall inside the table. Figures below are in ps
with the check's 5% derate, from the edge at the clock pin.

=============================================  ======  ======  =======
2.3, ``apb_rdata[26]`` latest fall, SS           flat   model   model
                                                        (2.3)   - flat
=============================================  ======  ======  =======
index point 0 ps, 0.88 fF                      620.79  621.63   +0.84
index point 40 ps, 2.88 fF                     637.65  638.50   +0.84
index point 40 ps, 5.76 fF                     646.64  647.47   +0.83
index point 80 ps, 5.76 fF                     652.16  653.00   +0.84
ideal 41.8 ps, 4.88 fF (interpolated)          644.17  644.98   +0.80
budget point (driver, 4 fF)                    661.44  663.44   +2.00
=============================================  ======  ======  =======

The parts of the +2.00 ps are:

* The extracted late tables. At every index point of this arc the table
  stands 0.80 ps (0.84 ps derated) above the layout's timing under the same
  conditions. Over all outputs and both layouts the late tables stand +0.25
  to +1.03 ps above it at SS before derating, and the early tables agree
  within 0.09 ps. We did not
  find where the extraction adds this, and the step that writes the model
  takes no option for it.
* Load interpolation, -0.01 ps at 4.88 fF between 2.88 and 5.76 fF.
* Transition interpolation, -0.03 ps at 41.8 ps between 40 and 80 ps.
* The clock's input, +1.20 ps. The model's ``pclk`` is a lumped 8.96 fF
  pin, so the budget's ``BUFx4`` driver takes 18.47 ps with a 41.8 ps
  transition. In flat timing the same driver sees the port's RC net and
  takes 16.71 ps with 45.0 ps, then 4.74 ps of wire to the first clock
  buffer at 46.5 ps. No table can carry this, since the model's tables are
  indexed by the transition at its own pin.
* No extrapolation.

The 2.2 layouts give the same split for ``apb_rdata[14]``. The table
stands +0.82 ps above flat timing at every index point, interpolation
gives -0.04 ps (measured at 41.8 ps) and the clock input +1.10 ps. There
the model's driver takes 18.84 ps at 42.5 ps against 17.19 ps at 45.5 ps
and 4.52 ps of wire. In both releases ``scan_out[8]`` reads within 0.1 ps
at the bare point but +0.9 to +1.1 ps at the budget point, from the same
clock input.

Change
------

The top's view session keeps the model that ``write_timing_model`` writes
as ``cpr_top_CORNER_extracted.lib``, and ``scripts/model_tables.py``
lists every index point of the output pins' ``cell_rise`` and
``cell_fall`` tables, early and late. The session then times every output
again at each of those points, with the transition set on the clock pin
and the table's total load less the pin's capacitance set on the output.
Derates, uncertainty and paths from data inputs are left out, as the
extracted tables leave them out. The script writes those times over the
tables into ``cpr_top_CORNER.lib``. The arcs, axes, output transitions,
pin capacitances and input checks stay as extracted, and every extracted
file came out byte for byte the same as the released one.

The new values are a true model of each layout at every index point of
every table that changed. We timed every index point again at SS with
the tile's routed netlist and parasitics in place of its view (12,768
arrivals on the 2.3 layouts and 12,680 on the 2.2 layouts), and every
arrival equals the view session's to 0.001 ps. On ``apb_rdata[26]`` the new model reads within
0.01 ps of flat timing at its index points.

The script exits 2 on a table whose index point has no arrival, on a value
that moves more than 5 ps from the extracted one, and on a file without
table templates. The view session exits 1 without writing the model when
the script cannot run. Each case was run once, on a cut or edited copy of
the 2.3 SS arrivals, on the SS constraints in place of a model, and with
``PYTHON=false``.

Results
-------

The worst model minus flat over all 2,136 values at each point, in ps.

=======  ======  =======================  =======  ======  ======
layout   corner  model                     bare    budget  heavy
=======  ======  =======================  =======  ======  ======
2.2      SS      2.2 release                +0.89   +1.88   +1.79
2.2      SS      re-timed tables            -0.58   +1.07   +1.08
2.2      TT      2.2 release                +0.49   +1.39   +1.35
2.2      TT      re-timed tables            -0.45   +1.01   +1.01
2.2      FF      2.2 release                +0.63   +1.35   +1.31
2.2      FF      re-timed tables            -0.35   +1.09   +1.09
2.3      SS      2.3 release                +0.83   +2.00   +1.92
2.3      SS      re-timed tables            +0.59   +1.17   +1.19
2.3      TT      2.3 release                +0.77   +1.91   +1.84
2.3      TT      re-timed tables            +0.45   +1.15   +1.12
2.3      FF      2.3 release                +0.57   +1.77   +1.71
2.3      FF      re-timed tables            +0.47   +1.21   +1.19
=======  ======  =======================  =======  ======  ======

Values above 1.5 ps fell from 121 (2.2, SS) and 136 / 128 / 2 (2.3) to
none. The worst is now +1.21 ps on latest fall ``apb_rdata[26]`` at FF on
the 2.3 layouts, and it is the clock input above. Every check passes with
0 faults. The 2.3 release rows are the closing run's own check tables,
whose flat tables our runs reproduce byte for byte. The 2.2 release rows
are from the 2.2 Liberty views of the rebuild at e866a6f, which had no
check tables of their own.

::

  liberty against flat SS: 2136 values compared, 0 faults, pass
  model tables: 352 tables, 9201 values timed, largest change -1.01 ps
    (out_data[20] latest_rise at 40 ps, 92.16 fF)

Not checked
-----------

* The clock input part (+1.1 to +1.2 ps at the budget and heavy points)
  stays. The input checks at the budget point, up to +1.19 ps on hold of
  ``apb_addr[9]``, were not traced and are unchanged.
* Between index points the new tables interpolate like the old. Flat
  timing is concave in load and transition, so an off-index point reads
  early, where the old tables' offset had hidden it. On ``apb_rdata[26]``
  this reaches 0.84 ps (10 ps, 11.52 fF), and at the bare point of the
  2.3 layouts ``scan_out[4]`` reads -0.58 ps, since its load axis goes from
  the pin's own 10.5 fF straight to 23.04 fF.
* The index-point comparison with the tile's routed netlist was run at SS
  only. TT and FF were checked through the hand-off check alone.
* Neither sign-off nor the hand-off manifest was run on the new views.
