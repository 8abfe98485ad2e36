Metal-only fix trial on the top
===============================

Release 2.1 put islands of spare cells into the base layers of both levels
so that a later fix can be made in metal alone. No such fix had been tried.
We made the budgeted one on the routed top: an AND term on a clock gate
enable from a spare NAND2 and a spare inverter, with the NAND2's B input
left on the island's tie-high net. The function is unchanged, so the
released RTL, synthesized netlist and benches all stay valid, and only the
layout and its timing change.

The start is the routed top in ``build/cpr_top/final``. Its stage stamps
hash equal to the flow files of ``cdeb9ac``, so nothing there was rebuilt.
The stage is ``make metal-trial`` (``flow/eco/metal.mk`` and
``flow/eco/metal_fix.tcl``), which writes ``build/cpr_top_metal``.

The cone
--------

We took the enable of ``u_metric_history.u_report_gate.u_icg``
(``ICGx5p33DC`` RVT). Among the clock gate enables of the APB slave, the
metric history and the egress, it had the least setup slack at SS in
sign-off's timing of the start layout (+131.9 ps). Its driver ``_15877_``
(``AO32x2`` LVT) drives the enable net ``_06718_`` directly, with no repair
buffer, and the net has one sink. Island 32 is 4.9 um from the driver. Note
that the gate stands about 69 um from its driver (driver at 50.8, 123.7 um,
gate at 47.0, 192.5 um), so the enable net is a long wire both before and
after the fix.

The stage
---------

``flow/eco/metal_fix.tcl`` opens the start at SS and FF, reads the start's
SPEF and reports the cone. It finds the island nearest the enable's driver
from the four spare lists, refuses one beyond ``spare_near_um`` (12 um) or
one whose ``nand2_0`` or ``inv_0`` is no longer tied with an open output,
and then changes connections only:

=============================  ============================================================
net                            pins after the fix
=============================  ============================================================
``_06718_``                    ``_15877_/Y``, ``spare_32_nand2_0/A``
``metal_fix_inverted_enable``  ``spare_32_nand2_0/Y``, ``spare_32_inv_0/A``
``metal_fix_enable``           ``spare_32_inv_0/Y``, ``u_metric_history.u_report_gate.u_icg/ENA``
``spare_32_high``              as before, less ``spare_32_nand2_0/A``
``spare_32_low``               as before, less ``spare_32_inv_0/A``
=============================  ============================================================

The spare gates and their tie nets are dont_touch, which also refuses a new
connection, so the stage lifts dont_touch for the edit and sets it again
afterwards. The wires of all five nets are destroyed (the tie nets lose a
pin each, so their old wires would leave a stub on it), then
``global_route -end_incremental`` and ``detailed_route`` route them with the
top's own options (M2 to M7). No cell is placed, moved or sized, and fill
is left alone. The detailed router found one M2 short in its first
iteration and none after the second. ``check_antennas`` found 0. The
database is saved as the stage after the routed repair, so the top's own
``flow/top/final.tcl`` writes the final DEF, netlist and SPEF, and the same
GDS merge as the top's follows. The whole target took 23 s on cores 8 to 11.

The stage's guard was seen to fail once. Run with the patched database as
its start, it stopped with ``metal fix: spare_32_nand2_0 or spare_32_inv_0
is already in use``.

Sign-off
--------

``signoff/cpr_top_metal_trial.toml`` is ``signoff/cpr_top.toml`` on the
patched DEF and GDS, with a ``[frozen]`` table whose start is the released
DEF and which keeps ``base_layers``, ``pins``, ``pin_order``, ``outline``
and ``ports``. Each run had its own folder:

.. code-block:: text

   taskset -c 8-11 signoff run signoff/cpr_top.toml --only slack,electrical -j 4 --out build/signoff/metal_start
   taskset -c 8-11 signoff run signoff/cpr_top_metal_trial.toml --only frozen -j 4 --out build/signoff/metal_trial_frozen
   taskset -c 8-11 signoff run signoff/cpr_top_metal_trial.toml \
     --only frozen,equiv,rtl,structure,slack,electrical,routing,lvs,antenna,placement -j 4 --out build/signoff/metal_trial
   taskset -c 8-11 signoff run signoff/cpr_top_metal_trial.toml --only drc -j 4 --out build/signoff/metal_trial_drc

The first configuration listed the layers that a fix may change, M1 to M7
and V1 to V6, as ``layers``. It was run in ``build/signoff/metal_trial``
with the groups of the third command but antenna and placement, and the
third run later emptied that folder. Base layers, pins, pin order, outline and
ports passed, but every listed layer failed. The check holds the layers it
lists, so it reported each via of the fix as a change:

.. code-block:: text

   FAIL  frozen       5 of 18 items passed, 92 s
           fail layer/M1: 4 changes: metal_fix_enable (VIA12 new at 47.871 124.353), metal_fix_inverted_enable (VIA12 new at 47.925 125.361), ...
           fail layer/V6: 2 changes: _06718_ (VIA67 gone from 50.768 159.44), metal_fix_enable (VIA67 new at 50.832 175.888)

We then listed the layers above the top's routing, which a fix must not
change: V7, M8, V8 and M9. The check passed with no ``except`` entry:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 89 s

================  =======  ================================================================
check             verdict  figures and notes
================  =======  ================================================================
frozen            PASS     cells added, removed, resized and moved 0, nets rerouted 5
equiv             PASS     compared with ``scan_en`` = 0
rtl               PASS     126 of 14,929 compare points rest on 20,000 random cycles
structure         PASS
slack             PASS     setup +28.0 ps at SS, hold +13.9 ps at FF, as at the start
electrical        PASS
routing           PASS
lvs               PASS     the kit has no LVS deck, so metal and vias were traced to pins
placement         PASS
antenna           N/A      the kit has no antenna rules
drc               PASS     run alone, 1,760 s. The deck ran on 167 of the die's 832 windows
                           and the note does not say which, so it may have missed the fix
================  =======  ================================================================

The router rerouted exactly the five nets that the stage touched, and no
neighbour.

Timing of the cone
------------------

The setup path runs from ``u_metric_history.step[1]`` to the gate's
``ENA`` before and after. Sign-off's figures come from ``sta.tsv`` of the
two runs, the stage's from its own reports on the extracted wires
(``reports/metal_fix_start.rpt`` and ``reports/metal_fix_routed.rpt``). All
figures are in ps.

=====================  ======  ======  ======
figure                 start   fixed   change
=====================  ======  ======  ======
sign-off, setup at SS  +131.9  +115.2  -16.7
sign-off, hold at FF   +137.0  +147.1  +10.1
stage, setup at SS     +123.7  +107.5  -16.2
stage, hold at FF      +129.4  +143.6  +14.2
=====================  ======  ======  ======

The lines of the stage's path that changed (load fF, slew, delay, arrival):

.. code-block:: text

   start:
        1   12.3   90.1   95.7  878.8 ^ _15877_/Y (AO32x2_ASAP7_75t_L)
                   93.1    9.2  887.9 ^ u_metric_history.u_report_gate.u_icg/ENA (ICGx5p33DC_ASAP7_75t_R)
                        -129.9 1011.6   library setup time
   fixed:
        1    3.1   34.2   71.8  854.8 ^ _15877_/Y (AO32x2_ASAP7_75t_L)
        1    1.4   14.1    8.5  863.3 v spare_32_nand2_0/Y (NAND2x2_ASAP7_75t_SL)
        1   13.5   76.0   31.8  895.1 ^ spare_32_inv_0/Y (INVx2_ASAP7_75t_SL)
                   80.4   10.3  905.4 ^ u_metric_history.u_report_gate.u_icg/ENA (ICGx5p33DC_ASAP7_75t_R)
                        -128.7 1012.8   library setup time

The fix cost 16.7 ps of setup slack in sign-off, well inside the fix budget
of 56 ps. The two spares add 40.3 ps, but the driver now drives 3.1 fF to
the island instead of the 12.3 fF of the long wire, which saves it 23.9 ps,
and the sharper slew at ``ENA`` takes 1.2 ps off the gate's setup time. The
budget's case is a sink next to its driver with the island 12 um away, where
the spares add their delay and the driver gains nothing. This cone is
therefore a mild case, and the trial does not measure the budget itself.

Spare check
-----------

``scripts/check_spares.py``, with the inputs of ``make
check-spares-top-final``, passed on the start DEF and failed on the patched
one, as it must, since it expects every spare tied with an open output:

.. code-block:: text

   FAIL  ties: 2 faults in 2850 spare inputs and 190 tie nets: spare_32_inv_0/A on metal_fix_inverted_enable of spare_32_nand2_0 instead of spare_32_low, spare_32_nand2_0/A on _06718_ of _15877_ instead of spare_32_high
   FAIL  no spare on a used net: 2 spare outputs connected: spare_32_inv_0/Y on metal_fix_enable, spare_32_nand2_0/Y on metal_fix_inverted_enable; ...
   PASS  near rule (12 um): 815 instances, worst 7.98 um (u_spine_1.read_tile_spine[2]$_DFF_P_)

Every other item passed. The check has no list of used spares yet, so after
a fix these two failures are expected and stay listed here.

Not run
-------

* The flat timing of both levels and ``make risk-paths`` were not run on
  the patched top. The cone's figures above are from the top with the
  tile's timing view.
* The sign-off groups bench, coverage, mutants, gatesim, power, ir, clocks,
  sdc, constrained, exceptions, crossings, macros and grid were not run. The
  function is unchanged and equiv and rtl passed, but the gate-level
  simulation of the patched netlist was not run.
* The scan chains are unchanged, since neither spare is a flop, and the
  shift test was not run.
* The views of the patched top and the hand-off were not written.
