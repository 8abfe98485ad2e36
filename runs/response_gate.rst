Top: the APB response registers' clock gate behind its wrapper
==============================================================

The mend of the APB response registers (``555574a``, record *Top mends:
tracking centre on an EST write, APB response through a core reset*) put a
bare ``ICGx1_ASAP7_75t_R`` into ``cpr_regs`` in place of a
``cpr_clock_gate``. The RTL then named a kit cell outside its wrappers,
against the requirements' Deliverable, and the risk paths' group "APB
register gate enables", which finds its gates as ``u_regs.*u_icg``, no
longer reached that gate's enable. The top was laid out again from RTL and
signed off.

Mend
----

``u_response_gate`` is a ``cpr_clock_gate`` again, with its reset input
tied to 0 (``44f352b``). The gate opens on an execute alone and the
registers take no reset, as the specification's section APB crossing
states; its section Clock gates now says that every gate is a wrapper
instance and that this one has its reset input tied off.

A one-off search of ``rtl/`` for instances of modules that no source there
defines found three: ``ICGx1_ASAP7_75t_R`` in ``cpr_clock_gate``,
``fakeram7_128x64`` in ``cpr_sram_128x64`` and ``fakeram_256x64`` in
``cpr_sram_256x64``. No other module names a kit cell. The search is not a
committed check.

Checks of the change
--------------------

* Synthesis at ``44f352b`` gave the previous top's netlist (12,648 cells)
  with one difference: the gate's instance is named
  ``u_regs.u_response_gate.u_icg``. A text comparison with that name put
  back found no other difference.
* The group's pattern, read by a one-off session of the open timing
  analyzer that lists the D and ENA pins of the cells matching
  ``u_regs.*u_icg``, as the risk-path script's group does: 34 endpoints,
  ``u_regs.u_response_gate.u_icg/ENA`` among them, on both the synthesized
  and the routed netlist of this top; 33 endpoints without it on both
  netlists of the previous closing run.
* The sign-off command's function checks of the top at ``44f352b`` (``--only
  lock,design,bench,coverage,mutants``, six jobs): lock, design and bench
  16 of 16 passed; coverage 99.9% of lines and 99.4% of branches; mutants
  90.0% (control 70.0%) with the survivors of the 2.0 draw.
* A trial ``make gds-top check-spares-top-final`` at ``44f352b`` on cores 0
  to 6 with four threads: the tile's DEF is byte for byte the previous
  closing run's, and the top's DEF is the previous closing run's apart from
  the gate's name on its ten lines. The stage figures are those of trial 3
  of the previous record: global route setup -14.5 ps (2 ends), final setup
  +39.8 ps, hold at FF +18.9 ps, flat skew on late arrivals 68.6 ps. The
  spare check passed with the committed list of cones out of reach.

Closing run
-----------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a
clean clone of ``44f352b``, with a link to the 2.4 rebuild for the drop-in
check, on cores 8 to 14 with four threads. Make ran from 00:00 to 01:19
UTC (78 min 42 s) without a stop: both layouts and both sign-offs by 00:38,
the project checks and the drop-in check, then the fix budget, the metal
trial and the hand-off.

.. code-block:: text

   SIGNOFF OPEN cpr_tile (not signed off): 25 passed; open: goals; not applicable: lock, frozen,
     macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cpr_top (not signed off): 26 passed; open: levels, goals; not applicable: lock,
     frozen, antenna, rebuilt, faults, record
   fail power_mw: 7.6616 (at most 7.25)      [tile, pending]
   fail power_mw: 152.95 (at most 145.7)     [top, pending]
   manifest: 62 files in build/handoff/MANIFEST.txt, 54 of them expected by name
   not signed off: cpr_tile is open

The lock check is N/A beside a clone; ``signoff lock`` in the working copy
at ``44f352b`` passed (0 of 4 locked files changed). The record step's
figures are those already in ``runs/signoff.csv``, which it left
unchanged, so the hand-off's manifest names ``44f352b`` with a clean tree.
Make ended with 2 at its last step, which fails unless both levels pass.

Every figure of the sign-off, the project checks, the drop-in check (tile
295 pins and 315 shapes, top 185 and 268, against the 2.4 rebuild), the fix
budget, the metal trial and the hand-off equals that of the previous
closing run (record *Top mends: tracking centre on an EST write, APB
response through a core reset*): tile setup +22.9 ps and hold +7.9 ps, top
setup +36.5 ps and hold +18.7 ps, 152.95 mW. The sign-off reports of both
levels differ from the previous run's only in run times and in the hashes
of the changed inputs. Of the text reports compared file by file (the
figures, the hand-off's checks and the power reports), and of the layout
files, only these differ:

* The tile's DEF, netlist, Liberty, LEF and parasitics are byte for byte
  the previous run's. The top's DEF, netlists, parasitics and activity
  files differ from the previous run's only in the gate's instance name,
  and its Liberty, LEF and picture are byte for byte the same (the picture
  in ``doc/images/cpr_top_mends.png`` is therefore this run's as well).
  Both GDS files differ in bytes; they were not compared further.
* The risk paths at FF: the group "APB register gate enables" now ends its
  worst hold path on this gate's enable,
  ``u_regs.request_seen -> u_regs.u_response_gate.u_icg/ENA``, +75.5 ps
  (previous run: +77.2 ps into ``u_regs.u_broken_count_gate.u_icg/ENA``).
  At SS its worst setup path is unchanged (+168.7 ps, margin +112.7 ps
  over the 56 ps fix budget).
* The fix budget lists the gate under its new name, with the same margin.

CI on a clean clone of ``44f352b`` with an empty HOME and environment, on
cores 0 to 3 beside the closing run's first half: 17 of 17 steps passed in
18 min 34 s.

No ECO script or patch was needed; ``make final-eco`` still runs at
``34a74fc`` only.
