Timed power of the 2.2 tile in acquisition
==========================================

The project's netlist power runs and sign-off simulate without delays, so
they count no glitches. A release 2.3 lever that changes the data path's
logic is kept only if a timed gate-level run of the tile's workload (SDF at
SS) shows its saving against 2.2's tile run the same way (*Mwanza-CPR
specification*, section Release 2.3, and review finding DR-25). This record
is that run on the 2.2 tile.

We ran ``make timed-power-tile`` on the closing layouts of release 2.2
(``e866a6f``), with ``TIMED_TILE_NETLIST``, ``TIMED_TILE_DB`` and
``TIMED_TILE_SPEF`` pointing at that build's ``final/cpr_tile.v``,
``final/cpr_tile.odb`` and ``views/cpr_tile_SS.spef``, on four cores.

What the target does
--------------------

- The router's timer reads the routed database with the SS Liberty, the
  tile's functional constraints and the SS parasitics, and writes the SDF
  with ``write_sdf`` (``scripts/timed_sdf.tcl``), one session at one
  corner.
- The locked bench runs the acquisition workload (``+test=workload``, the
  cases in ``tests/cases``). A SystemVerilog configuration takes
  ``g_tile[6].u_tile``, the copy that the project's tile power uses, from a
  library that holds the routed netlist, and everything else from the RTL:
  the top, the SRAM models and the other fifteen tiles. The routed netlist
  runs on the kit's cell models with their specify blocks, the LVT and SLVT
  cells renamed from the RVT models as ``scripts/gate_models.py`` does, and
  the kit's own sequential models for the scan flops and clock gates. The
  SDF is annotated at its max values on that copy alone.
- The RTL top changes the tile's inputs at the clock edge, while the tile's
  flops see the clock 151 to 179 ps later through the tile's tree. The
  inputs therefore reach the routed tile 0.25 ns after the edge
  (``TIMED_INPUT_DELAY_NS``), as they would from the spine registers. That
  keeps hold at every input flop and is earlier than the latest arrival
  that the constraints allow (520 ps after the tile's clock).
- Every register and memory word starts at 0, because an X from an unwritten
  SRAM word would stop the toggle counts of the nets it reaches (from X,
  ``hist_metric`` was X for 131 ns of the window).
- A run without delays on the same bench (the same configuration, with the
  cells' specify blocks off) gives the zero-delay figure and the power
  window. The timed bench then runs to its end to check the result and the
  timing checks, and a second timed run records the copy's net activity
  over the window, 2132.0 to 4180.0 ns, and stops there. The activity is
  SAIF with every transition counted. ``scripts/timed_pins.py`` moves it to
  the cell pins, and ``scripts/tile_power.tcl``, the project's own tile
  session, reports the power of each run at SS with the SS SPEF.

The run fails unless the bench prints BENCH PASS with the SDF and the same
window as without delays, every SDF cell is matched, no timing check fails
in the routed tile after the bench's 50 ns reset, and every cell pin has
activity.

Results
-------

``build/timed/2_2/power.txt``, in mW:

==============  ===========  ==========  ==========  ==========  ==========
group           run          internal    switching   leakage     total
==============  ===========  ==========  ==========  ==========  ==========
sequential      zero delay   2.7007      0.5561      0.0075      3.2643
sequential      SDF at SS    2.8305      0.5561      0.0075      3.3941
combinational   zero delay   1.8394      1.8006      0.1922      3.8322
combinational   SDF at SS    2.5007      2.2725      0.1921      4.9653
clock           zero delay   0.5290      0.7360      0.0038      1.2688
clock           SDF at SS    0.5288      0.7359      0.0038      1.2685
total           zero delay   5.0691      3.0927      0.2036      8.3653
total           SDF at SS    5.8601      3.5645      0.2034      9.6280
total           glitches     +0.7910     +0.4718     -0.0001     +1.2627
==============  ===========  ==========  ==========  ==========  ==========

The glitch share of the 2.2 tile in acquisition at SS is +1.263 mW, 15.1%
of the zero-delay total. The combinational cells carry 1.133 mW of it, and
the flops 0.130 mW, all of it internal power. The clock network is
unchanged. The timed run counted 29.7%
more net toggles than the run without delays (16,013,236 against
12,348,338).

The zero-delay run agrees with the project's own figure for the same copy:

==================================  ================  ================
run                                 total (mW)        net toggles
==================================  ================  ================
project tile power, 2.2 power run   8.368             12,356,244
this bench, without delays          8.365             12,348,338
this bench, SDF at SS               9.628             16,013,236
==================================  ================  ================

The project's run starts from random flop and memory values, where this
bench starts from 0, and the difference of 0.03% in power and 0.06% in
toggles is of that order.

The simulator took 124 s for the two timed runs and the zero-delay activity
run on four cores, with the two timed runs side by side on two threads
each, and the whole target took 2 min 12 s. The SDF session takes about
2 s. A second run gave the same figures to the last digit.

Checks
------

The simulator annotated the whole SDF and reported no timing check
violation in the routed tile over the whole run::

    [sdf] ... cells 15346/15346 matched (0 not found, 0 CELLTYPE mismatch); IOPATH 235902 (235902 applied);
    INTERCONNECT/PORT 44517 (44427 applied, 0 unresolved); TIMINGCHECK 82761 (82761 applied); ...
    NTC (31.9) 5945 delayed nets shifted on 2004 instances (max 60 ticks), 26882 check offsets
    (10701 looser than their own limit from sharing), 1823 infeasible
    [tchk] timing checks (report-only, unit 1ps): 0 violation(s) on 0 instance(s)

The 90 interconnects not applied are those to the tile's 90 output pins,
whose loads lie outside the copy. The 1,823 check pairs that the simulator
calls infeasible for negative limits were not looked into.

The timer left two kinds of arcs out of the SDF::

    [WARNING STA-3198] write_sdf left out 10507 cell delays that start at a pin that is not an input,
    such as _15202_/CON to _15202_/SN, ...
    [WARNING STA-3199] write_sdf: 696 IOPATH rows are of arcs that the timer leaves out, so most hold 0
    (set or reset: 0, from constants: 696, disabled or cut: 0).

The full adders' ``SN`` outputs keep their own arcs from ``A``, ``B`` and
``CI``, which the SDF holds. The 696 rows are of pins tied to a constant,
which never switch.

To see the checks fail, we ran the target with the inputs at the clock edge
(``TIMED_INPUT_DELAY_NS=0``), where the RTL top's values race the tile's
clock tree. It stopped with::

    FATAL: tb/cpr_top_tb.sv:188: BENCH FAIL workload: 302 errors
    timed activity: the timed run printed another window: 2132.0
    timed activity: 1924 timing check violations in the routed tile, see build/timed/bad_input/timing_checks.tsv
    timed activity: the timed activity run failed the bench before the window's end

The inputs at 0.4 ns gave the same glitch share (+1.2626 mW, 9.6279 mW
timed) and no violation after the reset. That run listed 144 setup and hold
violations in its first nanosecond, where the start values arrive from time
zero while reset is held. These led to the 50 ns start of the checks.

Not covered
-----------

- Acquisition alone. Tracking and idle were not run timed.
- SS alone, with the max values of the SDF. The timer's slews at SS set
  every delay, and the clock tree's skew is in the SDF too.
- The simulator's default pulse handling was kept, so a pulse shorter than
  a cell's delay is filtered out and one longer is counted as a full
  transition. The power analysis charges every counted transition with the
  full internal energy and ``C V^2`` switching, so a partial swing counts
  whole.
- All inputs of the copy switch together, 0.25 ns after the edge. The spread
  of the real spine registers and the top's wires is not modelled, and the
  0.4 ns run is the only check of that choice.
- The top and the other tiles are RTL, so their own glitches are not
  counted, and only the copy's own power is reported.
- The 2.3 tile has not been run. A lever's saving is judged by running the
  same target on its layouts and comparing its timed total with 9.628 mW.
