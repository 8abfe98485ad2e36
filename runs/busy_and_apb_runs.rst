ROT writes at the end of busy and abandoned accesses
====================================================

Review row V-9 (*Design review*, section Review of the 2.0 plan) left open a
run that writes ``ROT`` in the first cycle in which ``STATUS.busy`` is 0.
Survivor 96 of the 2.0 draw (run record *Mutants of the 2.0 sources*) shows
only with a master that drops ``apb_sel`` before ``apb_ready``, and the
interface gave no outcome for that. We added a third testbench of the top,
``cpr_busy_tb`` (*Mwanza-CPR verification*, section Busy-end and
abandoned-access testbench), with one run for each, stated the outcome of an
abandoned access in the interface (*Mwanza-CPR interface*, section Requests
that meet on one resource) and registered the bench as an extra bench. The
RTL was not changed.

Runs
----

All runs were pinned to cores 0 and 1, on the sources of ``3f99a07``:

.. code-block:: text

   taskset -c 0-1 signoff run signoff/cpr_top.toml --only design,bench -j 2 --out build/signoff/busy-bench
   taskset -c 0-1 signoff run signoff/cpr_top.toml --only coverage -j 2 --out build/signoff/busy-coverage
   taskset -c 0-1 signoff run signoff/cpr_top.toml --only mutants -j 2 --out build/signoff/mutants-busy

The bench check runs only the bench of ``design.json`` (16 of 16 items, the
twelve runs of ``cpr_top_tb``), so the new runs were run by the coverage and
mutants checks, which run every extra bench. The project has no make target
for extra benches.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 148 s
   PASS  mutants      2 of 2 items passed, 1386 s
   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

=============================  ==========================  ===================================
run                            result                      from
=============================  ==========================  ===================================
``rotation_write``             pass, 10,000 cycles         ``build/signoff/busy-coverage``
``abandoned_access``           pass, 807 cycles            ``build/signoff/busy-coverage``
lines                          884 of 885, as before       ``build/signoff/busy-coverage``
branches                       317 of 319, as before       ``build/signoff/busy-coverage``
mutants, all modules           27 of 30, as before         ``build/signoff/mutants-busy``
mutants, control logic         15 of 20, was 14 of 20      ``build/signoff/mutants-busy``
=============================  ==========================  ===================================

Both runs also pass in the mutants check's run with no mutant on, and in the
scratch builds below with the unedited RTL.

ROT write at the end of busy
----------------------------

The interface judges a locked write by ``busy`` in the cycle in which the
core executes it. In the polled rounds the read that first returns ``busy``
at 0 ends at a rising ``pclk`` edge, and the ``ROT`` write has its setup
phase in the next ``pclk`` cycle, the earliest that an APB3 master can start
it. That write reaches the core 31 or 32 cycles after the read was executed
there, so a host that polls cannot place a write in the first cycle with
``busy`` at 0. The repeated rounds write without reading and are refused
until ``busy`` has fallen, so the first write taken can land in that cycle.

To see where the writes land we bound a probe into a scratch copy of the
bench. It only reads ``busy`` and the write strobe in ``cpr_regs`` and the
derotator's Jones load, and is not part of the project. Edges count from the
last symbol of the block as in the specification's pipeline table, where the
derotator loads the pair at edge 22 and a taken write can land at edge 23
at the earliest:

===============================  ======  =========================  ==================
rounds                           count   taken write lands at edge  refused first
===============================  ======  =========================  ==================
polled                           5       55 to 79 (reads 23 to 48)  none
repeated from the last symbol    1       42                         1
repeated from 6 cycles           7       44 to 49                   1 each
repeated from 12 cycles          7       23 (twice), 24, 51 to 53   1 in four rounds
repeated from 18 cycles          7       25 to 30                   none
===============================  ======  =========================  ==================

Two rounds (12 cycles, pauses 0 and 6) therefore write ``ROT`` in the first
cycle with ``busy`` at 0, one edge after the derotator loaded the last
block's pair. That block still leaves with the old pair, the symbols outside
a block after it too, and the next scored block with the new one. The 27
writes made while ``run`` was 1, after a ``STATUS`` read of 1, and the 12
refused attempts after the blocks all gave PSLVERR and left ``ROT`` as it
was.

New checks seen to fail
-----------------------

Both runs were run against scratch copies of the RTL in the build folder,
each with one edit, built with Verilator from the files of ``design.json``,
the SRAM models and the kit's sequential cell model, at 0.8 ns:

.. code-block:: text

   taskset -c 0-1 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module cpr_busy_tb \
       -Mdir COPY/obj (the design.json files of COPY) sim/fakeram7_128x64.sv sim/fakeram_256x64.sv \
       tb/cpr_busy_tb.sv -v (KIT_SEQUENTIAL_MODEL)
   taskset -c 0-1 COPY/obj/Vcpr_busy_tb +test=rotation_write +period_ns=0.8
   taskset -c 0-1 COPY/obj/Vcpr_busy_tb +test=abandoned_access +period_ns=0.8

The unedited RTL passes both runs with the same build. The first failure
that each copy gave:

.. list-table::
   :header-rows: 1
   :widths: 5 30 15 50

   * - copy
     - edit
     - failing runs
     - first failure
   * - A
     - ``cpr_broadcast``: ``busy`` drains for 18 cycles instead of 20
     - ``rotation_write``
     - ``output 1260: 0x8dd6fd1c phase 0x000, expected 0x6b312cf5 phase 0
       (input 0x5032540a, pair 0x1a3a)``, repeated from 12 cycles with
       pause 2, where the write lands at edge 21
   * - B
     - ``cpr_broadcast``: ``busy`` drains for 19 cycles
     - none
     - passes. The write lands at edge 22 in one round, at the edge where
       the derotator loads the old pair, so the ports show nothing
   * - C
     - ``cpr_broadcast``: ``busy`` drains for 2 cycles
     - ``rotation_write``
     - ``STATUS.busy read 0 right after the last scored symbol``
   * - D
     - ``cpr_regs``: locked registers refused only while a block is
       scored, not while ``run`` is 1
     - both
     - ``write of 0x00008712 to 0x088: PSLVERR 0, expected 1``, and in
       ``abandoned_access`` the abandoned locked write ended without
       PSLVERR
   * - E
     - ``cpr_apb_slave``: ``complete`` left out of the state gate's
       enable (mutant 96 by hand)
     - ``abandoned_access``
     - ``apb_ready still high after apb_enable without apb_sel``, write
       abandoned in its setup phase

Copy B is the one cycle of margin that V-9 describes. An unknown ``+test``
name fails with ``unknown test 'nonesuch'``.

Mutant 96
---------

By the RTL an abandoned access still runs in the core, because the request
toggles in the setup phase. ``complete`` then holds ``apb_ready`` until an
edge with ``apb_enable`` high, and until then ``apb_sel`` starts nothing.
That outcome is fixed and needs no change of the slave, so the interface
now states it, although a cleaner one would need such a change. A master that abandons an access
must therefore drive one cycle of ``apb_enable``, or accept that its next
transfer ends with the old response.

The ``abandoned_access`` run checks that outcome, and the sign-off command's
mutants check caught mutant 96 with it:

.. code-block:: text

   96,control,caught,cpr_busy_tb.test=abandoned_access,"rtl/cpr_apb_slave.sv:53: u_apb_slave.complete
       stuck at 0 in 'apb_sel | crossing | complete', in the logic of u_apb_slave.u_state_gate.enable"
   BENCH FAIL apb_ready still high after apb_enable without apb_sel (cycle 293, 235.130 ns,
       write abandoned in its setup phase)

The other eight survivors are those of the 2.0 draw, with the same reasons.

Not checked
-----------

* At a release only the bench of ``design.json`` counts, and the mutants
  check notes control at 70 % by it alone. Survivor 96 is caught by an
  extra bench only.
* The polled rounds cannot reach the first cycle with ``busy`` at 0 (see
  above). Only the repeated rounds do, and only the probe shows that they
  do. The ports cannot tell copy B from the RTL.
* The new runs ran in Verilator at 0.8 ns only. Gate-level runs and the
  four-state simulator were not run with them.
* The estimate stays 0 in ``rotation_write``, so the phase rotation of the
  derotator is not exercised there, and only lane 2 and tile 6 score.
* An access abandoned while the core is in reset, and one abandoned and then
  cut by ``presetn``, were not run.
