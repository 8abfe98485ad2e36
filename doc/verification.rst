Mwanza-CPR verification
=======================

The top level is verified by a self-checking testbench, ``cpr_top_tb``
(``tb/cpr_top_tb.sv``). It drives ``cpr_top`` from stimulus that the
reference model writes, compares every output in every cycle, and ends each
run with ``BENCH PASS`` or ``BENCH FAIL``. The design is instantiated once as
``dut`` and the bench never looks inside it.

Testbench
---------

``model/gen_cases.py`` runs the reference model over each run's stimulus and
writes three files into ``tests/cases/``:

* ``NAME.ops``, the command list (symbol stretches, idle stretches, APB
  accesses, resets and markers),
* ``NAME.sym``, the input symbols with their start flags,
* ``NAME.exp``, the expected ``out_phase`` and ``out_data`` in output order.

The files are generated and must not be edited. After a change to the model
or to a run we regenerate all of them with ``python3 model/gen_cases.py``.
The generator is deterministic, so a second run gives identical files.

The model has the phase jump flag in ``STATUS[2]``, and the ``jump`` case
is one of the cases. The 2.1 cases in ``tests/cases_2_1`` and the
generator's switch that wrote them remain in commit ``e866a6f``.

The bench has a symbol side on ``clk`` and an APB master on ``pclk``. The
command list posts APB accesses to a queue that the master serves in order,
so an access can run while symbols stream. Both resets are held for 50 ns at
the start of every run. ``+test=NAME`` picks the run and ``+seed=N`` sets the
phase of ``pclk`` against ``clk`` (0.1 to 0.4 ns, so no edges coincide) and
the junk driven on inputs that must be ignored. ``+period_ns`` sets the
``clk`` period, and ``pclk`` is always 5 ns. ``+cases=DIR`` reads the files
from another folder than ``tests/cases``, for a copy of the sources.

Checks
~~~~~~

* ``out_valid`` in every cycle equals ``in_valid`` 96 cycles earlier, for the
  symbols that the core accepted.
* ``out_data`` and ``out_phase`` equal the model's outputs in order while
  ``out_valid`` is high, hold their values while it is low, and are 0 after
  reset.
* ``apb_slverr`` is 0 unless ``apb_ready`` is 1, and ``apb_rdata`` is 0 unless
  ``apb_ready`` is 1 on a read. ``apb_ready`` stays 0 from the fourth
  ``pclk`` cycle of ``presetn`` on.
* Every access ends within 64 ``pclk`` cycles, with PSLVERR exactly where the
  interface requires it, and read data equal to the model's register. An
  access that ends OKAY must have taken at least two wait states, because its
  acknowledge crosses back through a two-stage synchronizer.
* At the end of a run every expected output has been seen and every symbol
  driven.
* A watchdog stops a run at 1.5 times the cycle count that the generator
  estimates, plus 5,000 cycles.

While ``in_valid`` is low, ``in_start`` and ``in_data`` carry random values,
except in the long stretch of the ``idle`` run.
During ``rst_n`` and in the first three cycles after it rises the bench
drives valid junk symbols, which must never reach the output. Outputs already
in flight may still leave in the first five cycles of ``rst_n`` and are then
dropped from the expected list.

The APB master drives on the falling ``pclk`` edge and samples a quarter
period later. There the slave's outputs already hold what the next rising
edge sees, whether they come from flip-flops or from logic on the master's
signals.

Keeping the model exact
~~~~~~~~~~~~~~~~~~~~~~~

The model works on whole blocks and counts no cycles, so the generator keeps
every run to a few rules.

* Locked registers are written only when ``STATUS.busy`` is certainly 0
  (``run`` is 0 and no symbol of a scored block has been driven for 100
  cycles), where they must succeed, or while ``run`` is 1, where they must
  fail.
* A ``CTRL`` write in mid-stream takes effect in the model at the next block
  start. The command list checks that the write has completed at least 20
  cycles before that start.
* ``EST``, ``DECISION``, ``COUNT`` and ``STATUS`` are read at least 40 cycles
  after the last symbol. ``STATUS.busy`` is compared only where it is
  certain.
* A read posted in the gap after a block may still run while the next block
  streams. The command list checks that it has completed by the last symbol
  of that block, 22 cycles before the next decision.
* Where the interface allows either outcome (an access in the first cycles
  after a reset, or one cut by a reset), the bench records the outcome and a
  later read expects the value that matches it, or the register is written
  again before it matters.
* A ``CTRL`` write that meets a block start is placed against the symbol
  stream. The list first idles until just after a falling ``pclk`` edge, and
  the block's outputs form a slot that may match either of two predictions,
  one with the write taken before the start and one after it. The outputs
  must match one of them, and later reads follow the outcome seen. A sweep
  moves the block start by one cycle per slot, and its outcomes must switch
  exactly once, with a slot on each side of the switch. A sweep can name
  another as its reference, and must then switch at the same position.
* At ``rst_n`` the model is reset, and the bench drops the outputs in flight.

Runs
----

Each run is one ``+test`` argument. Cycles are those of the run at 1.0 ns
in 1.x and times are Verilator's wall time on one core of the development
machine. At 0.8 ns the APB waits take more cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 52 14 9 9

   * - plusargs
     - covers
     - review case
     - cycles
     - time (s)
   * - ``+test=workload``
     - Reset values of every register. Acquisition with every tile and lane,
       QPSK, 40 blocks back to back, with the throughput and power window.
       A locked write while running.
     -
     - 5,178
     - 0.71
   * - ``+test=tracking``
     - Tracking with ``W`` = 1 and a filter shift of 0, where each block's
       data is chosen so that the estimate crosses a grid boundary and the
       tracking set changes at 25 of 25 block starts (power window). Then
       tracking across tiles 15 and 0 with ``W`` = 2, and with two tiles
       disabled.
     - DR-2
     - 6,063
     - 0.78
   * - ``+test=idle``
     - Four scored blocks, then 3,000 cycles with ``in_valid`` low and
       ``in_data`` held (power window), then every register.
     -
     - 5,123
     - 0.62
   * - ``+test=qam16``
     - 16QAM at a random level with lane 3 disabled, a random grid with
       extreme coefficients and junk in unused register bits. Level 255 with
       saturated block metrics and ties, levels 0 and 200, no lane enabled
       and no tile enabled.
     - DR-7
     - 7,508
     - 0.96
   * - ``+test=windows``
     - ``W`` = 1 for 20 blocks and ``W`` = 16 for 40 blocks, all tiles, so
       every history slot is rewritten at least twice. The last 16 blocks
       saturate, so the window sum reaches 16 x 65,535. Then tracking with
       gaps of 0 to 100 cycles between blocks; the generator checks that a
       tracking set taken from the newest estimate would give other
       decisions.
     - DR-6, second review case 5
     - 8,353
     - 1.16
   * - ``+test=broken``
     - Symbols before any block, ``in_valid`` drops and early ``in_start``
       inside blocks, blocks of 63 and 1 symbols, symbols after a block and
       ``in_start`` high with ``in_valid`` low, all with full windows of
       ``W`` = 4. A one-cycle drop with ``in_start`` low after symbol 30,
       followed by 40 symbols outside a block that would complete it if the
       drop were counted, then 64 more after a quiet gap. ``STATUS.broken``
       sticky and cleared by writing 1, ``COUNT``, and broken blocks while
       not scoring.
     - second review case 2
     - 2,963
     - 0.47
   * - ``+test=apb``
     - Unmapped addresses, read-only registers, ignored address bits and
       register aliases. Locked writes while running. ``run`` cleared at
       symbol 2 and a rotation written from the end of that block until
       accepted (the first attempt lands before its decision and must fail),
       then scoring with the new grid. ``run`` cleared with the last scored
       block broken. ``EST`` writes, the filter error at -512, 511 and -511,
       and an estimate sweep through every entry of the sine table. An
       ``EST`` write that lands while an unscored block and the 160 symbols
       outside a block behind it are still in the symbol buffer, which must
       all leave with the estimate loaded at that block's start.
     - DR-4, second review case 4
     - 14,808
     - 1.77
   * - ``+test=resets +seed=2``
     - ``rst_n`` alone in mid-block, with an access while the core is in
       reset, one in the first ``pclk`` cycle after it and one from the
       sixth cycle on, which must succeed. Symbols outside a block first
       after the reset, registers at reset values, a run without new
       settings, and a run with ``WINDOW`` and ``FILTER`` left at reset.
       ``presetn`` alone in mid-traffic with an access in the first cycle
       after it, one held across its end and one cut by it. Both resets with
       an access in the first cycle after. All resets at 50 ns.
     - DR-1, DR-3
     - 7,193
     - 0.91
   * - ``+test=handshake +seed=3``
     - A write with ``rst_n``, ``presetn`` or both asserted 0 to 34 ``clk``
       cycles after its setup phase began, which covers every cycle of the
       transfer in both domains and the cycles right after it. After
       ``rst_n`` the written register must read 0; after ``presetn`` a
       ``STATUS.broken`` set during the reset must survive the cut write to
       clear it. The number of accesses before each reset alternates, so the
       toggles are at 0 and at 1. Then ``rst_n`` alone at the same offsets
       into a read of ``ID``, a write to ``ID``, a write to the unmapped
       0x02C and a ``SLICE`` write while ``run`` is 1. Each may end with
       PSLVERR, but the writes must never end OKAY, and the read must return
       the ``ID`` value when it does. Cycles and time at 0.8 ns.
     - DR-3, second review case 1
     - 54,182
     - 7.20
   * - ``+test=winners``
     - Acquisition with ``W`` = 1 and a filter shift of 0, where the
       generator picks each block so that one tile and lane pair wins, until
       all 64 pairs have won once. The noise (10 in symbol units) gives
       several units of distance per symbol, so the low bits of every
       product and square reach the metric. ``DECISION`` is read after every
       block while the next one streams, so each pair's window sum is
       compared. Then three blocks with no lane enabled, after which the
       estimate and ``DECISION`` must still hold.
     -
     - 8,938
     - 1.11
   * - ``+test=ties``
     - Acquisition with ``W`` = 1, 128 blocks back to back. For every tile
       and every pair of neighbouring lanes, in both orders, the generator
       picks a block that the tile wins with one lane while the other lane
       is at most 32 behind. A wrong lane choice near a tie changes the
       Jones pair of the output.
     -
     - 9,233
     - 1.36
   * - ``+test=holdover``
     - ``CTRL.hold`` set and cleared inside blocks, so that it changes
       between back-to-back blocks, in acquisition with ``W`` = 2 and in
       tracking with ``W`` = 1, where the held set must come from the held
       ``k``. A broken block that starts between a whole block's end and its
       decision with the other ``hold``, both ways. ``EST`` written while
       ``run`` and ``hold`` are 1 (refused) and while only ``hold`` is 1
       (taken), and every ``ROT`` rewritten during holdover, so that a
       reloaded Jones pair shows. Three sweeps of ten slots move a block
       start across the cycle in which a write of ``run``, of ``hold`` set
       and of ``hold`` cleared reaches the core, and the two ``hold`` sweeps
       must switch where the ``run`` sweep does. ``rst_n`` with a held
       decision pending, a ``CTRL`` read in the first ``pclk`` cycle after
       it and a write while the core is in reset, then every register at
       its reset value and a first block that moves the estimate. Last,
       tracking on a grid of ``64t`` with ``EST`` written during holdover
       and again with ``hold`` at 0 just before a scored block. Each write
       sets ``k`` from the written value, so the blocks after it are scored
       around the written estimate (after the first write, tile 15 decides
       at -24 codes where the old ``k`` gave tile 11 at -280). Cycles and
       time at 0.8 ns.
     - H-1 to H-6
     - 29,895
     - 4.08
   * - ``+test=jump +seed=2``
     - Release 2.2 alone, as an extra bench of the change's sign-off
       configuration (the bench already has twelve runs). Decisions at
       phase errors of -129, -128, +127, +128, -512 and +511 codes in
       acquisition and in held acquisition, the tracking bounds, a broken
       block, ``EST`` and ``STATUS`` writes, ``presetn`` and ``rst_n`` with
       the flag set, and a clear in the cycle of a set (see below). Cycles
       and time at 0.8 ns.
     - DR-20
     - 13,626
     - 1.69

The times in the table add up to about 23 s. In 2.2 the ``apb`` run also decides at
+128, +127, -128 and -129 codes, reads ``STATUS`` after each decision of its
unwrap phase and clears the flag, so the twelve runs alone see both edges
of the flag's range, and each ``run`` sweep of ``holdover`` clears the flag
afterwards, because only the outcome that scores block B sets it.

Phase jump flag
~~~~~~~~~~~~~~~

``STATUS.jump`` is set by every decision whose phase error, the winner's
grid angle minus the estimate in force modulo 1024 as a signed 10-bit
number, lies outside -128 to +127 codes. Held decisions set it too, and a
broken block decides nothing. It is cleared by a ``STATUS`` write with bit 2
set and by ``rst_n``, and a set wins over a clear in the same core cycle.
The ``jump`` run uses the uniform grid with an offset of 32 codes, one lane,
``W`` = 1 and a filter shift of 0. Each decision starts from a stopped run
with ``EST`` written so that the tile whose angle the block's data carries
decides at the wanted error, and ``STATUS`` is read 100 cycles after the
block and cleared when set.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - phase
     - decisions and accesses
     - ``jump``
   * - acquisition
     - errors of -129, -128, +127, +128, -512 and +511 codes, with the
       estimate in each quarter of the circle
     - 1, 0, 0, 1, 1, 1
   * - held acquisition
     - the same six errors with ``CTRL`` = 0x5, the estimate held
     - 1, 0, 0, 1, 1, 1
   * - tracking
     - winner at k + 2 with ``est[5:0]`` of 16, 32, 33 and 40 (errors
       +144, +128, +127, +120), at k - 1 with 40 and 63 (-72, -95), and
       k = 15 and k = 0 across tile 0 (+144 at k + 2, -48 at k - 1)
     - 1, 1, 0, 0, 0, 0, 1, 0
   * - writes that leave the flag
     - ``STATUS`` written with 0x2 and 0xFFFFFFFB while the flag is set
     - stays 1
   * - broken block
     - 40 symbols of a block whose decision would be at +300 codes
     - stays 0
   * - ``EST`` writes
     - a write with the flag clear, and one with it set
     - stays 0, stays 1
   * - clear against a set
     - a write of 0x4 executed one cycle before the decision's set, in its
       cycle and one cycle after it
     - 1, 1, 0
   * - ``presetn`` alone
     - a ``STATUS`` read held across the end of the reset, and one after it
     - stays 1
   * - ``rst_n``
     - with the flag set, a ``STATUS`` read in the first ``pclk`` cycle after
       it and a ``CTRL`` write while the core is in reset
     - 0

In tracking the set is tiles k - 1 to k + 2 around k = ``est[9:6]``, so the
flag can see only the upper edge (DR-20): a winner at k + 2 gives an error of
128 + 32 - f, which sets the flag only for f at most 32, and one at k - 1
gives 32 - f - 64, which never does. Each tracking decision there follows
an ``EST`` write, which sets k from the written value, and an unscored block,
which loads k from the same estimate.

The model does not count cycles, so the clear rows are placed against the
stream. The list idles until just after a falling ``pclk`` edge, as for the
sweeps of ``holdover``, starts the block a set number of cycles later and
posts the ``STATUS`` write 100 cycles after the alignment. A block started 27
cycles after the alignment is decided in the cycle in which that write is
executed, which we found with a probe on ``u_regs.set_jump`` and
``u_regs.clear_jump`` in a scratch copy of the bench. The three rows start
the block at 28, 27 and 26 cycles and expect the flag at 1, 1 and 0, so they
pass only where the middle row meets the set exactly. A scratch copy of the
RTL in which the clear wins failed the middle row:

.. code-block:: text

   BENCH FAIL read 0x008 gave 0x00000001, expected 0x00000005 (mask 0xffffffff)
       (cycle 12151, 9721.550 ns, phase 8)

The run also passes at ``+seed=1``, ``3`` and ``4``, because the alignment
ends in one ``pclk`` phase for every seed. It keeps seed 2, at which no
``pclk`` edge falls on a ``clk`` edge.

At 0.8 ns, 25 clk cycles span four pclk cycles, so a falling pclk edge
meets clk in one of four phases, and a CTRL write posted a fixed number of
cycles after an alignment reached the core one cycle later in some phases
than in others. The sweeps compare their switch positions, so every
alignment of the case now takes three more rounds of 18 idle cycles and an
alignment, which end in one phase from any of the four when no pclk edge
falls on a clk edge. The write is posted 60 cycles after the alignment, and
the two reads of a ``run`` sweep get 70 ns before they are checked. These
changes are in the generator, with the 2.0 decision latency of 22 cycles
for the gap case's wrong rule.

The generator replays the holdover run's model calls on seven wrong models
(the flag ignored, the pair taken from a held decision, the pair reloaded
from the last lane by a held decision, ``k`` taken at a held block's end, an
``EST`` write refused while held, ``hold`` kept through ``rst_n``, ``k`` left
by an ``EST`` write) and stops unless each one changes an output or a read.
It also replays each of the last phase's two ``EST`` writes, with the
blocks that follow it, on the model that leaves ``k``, and each must change
an output or a read on its own.

Decision latency
----------------

``tb/cpr_latency_tb.sv`` is a separate testbench of its own. It sets every
tile on its grid angle with ``W`` = 1 and a filter shift of 0, then streams
four blocks back to back whose data makes tiles 15, 3, 12 and 0 win. For each
block it counts the cycles from the one in which the last symbol is on the
pins to the first in which ``dut.u_derotator.pending_estimate`` holds the new
estimate. ``scripts/decision_latency.sh [LIMIT]`` builds it with the
simulator's Verilator front end, whose command make passes in ``VERILATE``,
and fails when the largest count is over ``LIMIT`` (26 by default).

Reset and idle-stage testbench
------------------------------

``tb/cpr_gate_tb.sv`` is a second testbench of ``cpr_top``, registered in the
sign-off configuration as an extra bench, so coverage and mutants run it
beside ``cpr_top_tb``. It needs no stimulus files. It has its own APB master,
which drives on the falling ``pclk`` edge and never overlaps an access with
a block, and it checks ``out_valid`` 96 cycles after every accepted symbol
and the hold of ``out_data`` and ``out_phase`` in every other cycle. Most of
its checks compare the design with itself or with values that the
specification fixes, so it does not use the reference model.

.. list-table::
   :header-rows: 1
   :widths: 18 62 10 10

   * - plusargs
     - checks
     - cycles
     - time (s)
   * - ``+test=reset_values``
     - After power-on, after ``rst_n`` alone and after both resets, every
       register reads its reset value and ``out_data`` and ``out_phase``
       read 0 until the first new output. Before each of the later resets
       every register has been moved away from its reset value, with a held
       and a broken block in flight. Symbols outside a block then leave
       unchanged with phase 0, and the first scored block (one tile, ``W`` =
       1, shift 0) sets ``EST`` to the tile's angle. That block decides at
       +291 codes against the reset estimate 0, which sets ``STATUS.jump``
       in 2.2, so ``STATUS`` then reads 0x7, and after a write of 0x4 it
       reads 0x3 (DR-21).
     - 11,105
     - 0.52
   * - ``+test=idle_stages``
     - One scored stream runs twice from reset: acquisition with one lane
       disabled and ``W`` = 2, gaps, symbols outside a block, a broken block,
       tracking sets that move from one spine into the other, held blocks,
       unscored blocks and two single tiles. The second pass drives junk on
       every input that must be ignored (``in_data`` and ``in_start`` while
       ``in_valid`` is low, APB signals while ``apb_sel`` is low) and other
       data in the symbols that no tile scores. Its outputs of scored
       symbols, the phase of every output, and ``DECISION``, ``EST``,
       ``COUNT`` and ``STATUS`` after each part must equal the first pass.
     - 9,649
     - 0.69
   * - ``+test=estimate_write``
     - A scored block ends with ``run`` cleared, and ``EST`` is written from
       a set number of cycles after its last symbol until the write is
       taken. Twelve pauses of different length before the block move its
       end against ``pclk``, so the first attempts reach the core on both
       sides of the cycle in which ``busy`` falls. A write started with the last symbol must be refused,
       ``EST`` must read the written value, and the next block must leave
       with it as ``out_phase``.
     - 7,489
     - 0.40

Times are Verilator's wall time at 0.8 ns on one core of the development
machine. The ``reset_values`` run fails on the 2.1 sources, where ``STATUS``
reads 0x3 in place of 0x7. The ``idle_stages`` run can only find a stage that loads while it
should hold, and only where the junk reaches a decision, a read or a scored
output. A stage that never loads gives the same wrong result in both passes
and is left to ``cpr_top_tb``.

Busy-end and abandoned-access testbench
---------------------------------------

``tb/cpr_busy_tb.sv`` is a third testbench of ``cpr_top``, registered as an
extra bench beside ``cpr_gate_tb``. Its APB master can chain accesses, so
that the setup phase of the next one is in the ``pclk`` cycle right after
the one that ends, and it can also break APB3 on purpose. In the rotation
run only tile 6 and lane 2 score, with ``W`` = 1, a filter shift of 0 and a
grid angle of 0. The estimate therefore stays 0, and the bench computes
every output as the input under the Jones rotation of the pair it expects,
with the specification's rounding and saturation.

.. list-table::
   :header-rows: 1
   :widths: 18 62 10 10

   * - plusargs
     - checks
     - cycles
     - time (s)
   * - ``+test=rotation_write``
     - Each round reads ``STATUS.busy`` at 1 while ``run`` is 1 and writes
       ``ROT[2]`` in the next cycle, which must fail and leave ``ROT[2]``.
       A block is then scored with ``run`` cleared inside it, and a new
       pair is written after it. In five rounds ``STATUS`` is read back to
       back from 0 to 28 cycles after the last symbol, and ``ROT[2]`` is
       written in the setup phase right after the read that saw ``busy`` at
       0. In 22 rounds ``ROT[2]`` is written back to back from 0, 6, 12 or
       18 cycles after the last symbol until the write is taken, with
       pauses of 0 to 6 cycles before the block that move its end against
       ``pclk``. An attempt started with the last symbol must fail. Each
       block must leave with the pair written before it, the 20 symbols
       outside a block that follow it with the same pair, and the next
       scored block with the new one.
     - 10,000
     - 0.28
   * - ``+test=abandoned_access``
     - ``apb_enable`` alone with no access pending, a ``SLICE`` write
       abandoned after its setup phase and ended by one cycle of
       ``apb_enable`` alone, an ``ID`` read abandoned in its access phase
       and followed by a write begun while ``apb_ready`` still holds, and
       a locked write abandoned while ``busy`` is 1 with ``apb_enable``
       kept high. ``apb_ready`` must rise with the abandoned access's
       response and hold until an edge with ``apb_enable`` high, the first
       write must take effect, the other two must not, and ordinary
       accesses must then run.
     - 807
     - 0.07

Every decision of this bench is at error 0, so ``STATUS.jump`` stays 0 and
its ``STATUS`` reads are the same in 2.1 and 2.2.
Times are Verilator's wall time in the coverage run of the run record *ROT
writes at the end of busy and abandoned accesses*. A write that follows a
``STATUS`` read reaches the core 31 or 32 cycles after the read, so the
polled rounds cannot place a write in the first cycle with ``busy`` at 0.
Two of the repeated rounds do. The ports cannot show where a write lands,
so that was measured with a probe in a scratch build.

Results
-------

Against the 2.0 RTL at 0.8 ns (1.25 GHz), in Verilator as the sign-off
command builds it, and in the four-state simulator for the runs that make
four-state takes (the latter also from random start states):

=========================  ==========================================
run                        result
=========================  ==========================================
workload                   pass, throughput 1.0000 symbols per cycle
tracking                   pass
idle                       pass
qam16                      pass
windows                    pass
broken                     pass
apb                        pass
resets                     pass
handshake                  pass
winners                    pass
ties                       pass
holdover                   pass (seed 2), each sweep switches at position 2
decision latency           22 cycles, limit 26
=========================  ==========================================

The bench runs in Verilator are those of the sign-off command. The decision
latency comes from the simulator's Verilator front end, and plain Verilator
gave the same 21 cycles in every block at 1.0 ns; at 0.8 ns the RTL gives
22.

The ``holdover`` run went through the four-state simulator from unknown
flops (``make four-state`` with every run in ``FOUR_STATE_RUNS``, all at
``+seed=2``), and from random start states only in Verilator
(``+verilator+rand+reset+2``, seeds 1 to 3). It also passes at ``+seed=1``
to ``4``, with every sweep switching at position 4.

Release 2.2
-----------

We ran the function checks of both top configurations on cores 8 and 9,
from commit ``05fc30e`` (the model, the cases and the extra benches of 2.2),
one after the other:

.. code-block:: text

   taskset -c 8-9 signoff run signoff/cpr_top_2_2.toml --only design,bench,coverage,mutants \
       -j 2 --out build/signoff/verif22-top-2-2
   taskset -c 8-9 signoff run signoff/cpr_top.toml --only design,bench,coverage,mutants \
       -j 2 --out build/signoff/verif22-top-2-1

The first judges the 2.2 sources (``design.json``, ``tests/cases``) with the
``jump`` run and the gate bench's 2.2 values, and the second the 2.1 base
(``design_2_1.json``, ``CPR_BASE_2_1``, ``tests/cases_2_1``) with
``+base_2_1``. Both end ``SIGNOFF PARTIAL`` with every check that they ran
passing.

=====================================  =======================  =======================
measure                                2.2                      2.1 base
=====================================  =======================  =======================
bench, runs of ``design.json``         12 of 12 pass            12 of 12 pass
lines                                  99.9 % (889 of 890)      99.9 % (884 of 885)
branches                               99.4 % (319 of 321)      99.4 % (317 of 319)
mutants, all modules                   27 of 30 caught          27 of 30 caught
mutants, control logic                 15 of 20 caught          15 of 20 caught
the same by ``cpr_top_tb`` alone       90 % and 70 %            90 % and 70 %
wall time at ``-j 2``                  1,880 s                  1,558 s
=====================================  =======================  =======================

One mutant of each draw was proved equivalent and replaced. Both runs drew
the same 50 mutants with the same verdicts. The lines and branches that 2.2
adds are all reached. The first run shared its cores with the scratch
builds of the hand mutants below for most of its time, so its wall time is
not a fair comparison with the second.

The bench check runs the twelve runs of ``design.json`` alone. Coverage and
mutants also run the extra benches (``cpr_gate_tb``, ``cpr_busy_tb`` and, in
2.2, the ``jump`` run), but the sign-off command counts them only outside a
release, and it gives the figure of ``cpr_top_tb`` alone, which is the one
that binds at a release, beside each bar. In 2.2 that figure is 99.9 % of
lines and 99.4 % of branches, which can only be 889 of 890 and 319 of 321,
the counts of every bench together, so the twelve runs alone reach every
new line and branch.

Every run of the bench passed, throughput 1.0000 symbols per cycle, and
each sweep of ``holdover`` switches at position 2. The ``jump`` run passed
in Verilator, built as the sign-off command builds the bench, alone on one
core (1.69 s), and in the coverage run and both unmutated mutant runs of
the first run above. The gate bench passed with ``+base_2_1`` in the coverage
run of the second.

None of the 50 mutants drawn lies in the lines of the flag (the flag's
test in ``cpr_loop_filter``, its set, clear, gate and flop in ``cpr_regs``
and the read term). The eight survivors (9, 10, 12, 91, 95, 97, 104 and 107)
are those of the 2.0 draw at the same places, whose reasons are in the run
record *Mutants of the 2.0 sources*. We therefore made fifteen
mutants of those lines by hand in scratch copies of the RTL, built each as
above and ran the twelve runs and ``jump`` on it:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - id
     - change
     - runs that fail
   * - J1
     - test ``error[9:7] != 000 | error[9:7] != 111`` (always set)
     - ``broken``, ``apb``, ``jump``
   * - J2
     - first constant of the test 100 instead of 000
     - ``apb``, ``jump``
   * - J3
     - second constant 110 instead of 111
     - ``broken``, ``apb``, ``jump``
   * - J4
     - test on ``error[9:8]`` (outside -256 to +255)
     - ``tracking``, ``apb``, ``jump``
   * - J5
     - set by ``decision_valid | phase_jump``
     - ``broken``, ``apb``, ``jump``
   * - J6
     - set by ``decision_valid & ~phase_jump``
     - ``idle``, ``broken``, ``apb``, ``holdover``, ``jump``
   * - J7
     - clear by write data bit 1
     - ``broken``, ``apb``, ``holdover``, ``jump``
   * - J8
     - clear never
     - ``broken``, ``apb``, ``jump``
   * - J9
     - clear without the ``writes`` term (a read of ``STATUS`` clears)
     - eight runs, ``jump`` among them
   * - J10
     - clear without the ``STATUS`` select
     - ``qam16``, ``apb``, ``resets``, ``winners``, ``holdover``
   * - J11
     - the flag's gate held open (not sticky)
     - ten runs, ``jump`` among them
   * - J12
     - reset value 1
     - ``workload``, ``apb``, ``resets``, ``handshake``, ``holdover``,
       ``jump``
   * - J13
     - reset lost
     - none
   * - J14
     - read term stuck at 0
     - ten runs, ``jump`` among them
   * - J15
     - clear wins over a set in the same cycle
     - ``apb``, ``jump``

J13 changes nothing that the ports can show. The gate opens while the
reset is asserted, and ``decision_valid`` is reset, so the flop loads 0
from the set term in the second cycle of every reset. J15 is not of the
kind that the sign-off command draws (it changes the flop's next-state
function). At first only the collision rows of ``jump`` caught it, and that
run does not count at a release, so the 2.2 ``apb`` run now ends with the
same three rows, generated in the same settings. On a scratch copy of the
RTL in which the clear wins, the twelve runs then failed in ``apb``:

.. code-block:: text

   BENCH FAIL read 0x008 gave 0x00000003, expected 0x00000007 (mask 0xffffffff)
       (cycle 23608, 18886.450 ns, phase 10)

With the RTL as it is, ``--only design,bench`` passed (16 of 16). Every
other mutant is caught by the twelve runs alone.

In release 2.2, CI's function step ran ``signoff/cpr_top_2_2.toml`` (``lock``,
``design``, ``bench``, ``coverage``, ``mutants``), and a second step ran the
2.1 base's bench (``signoff/cpr_top.toml --only design,bench``). On cores 8
and 9 at ``-j 2`` that step took 37 s. CI ran both at ``-j 8``, which we
did not time. Since the base left main, the function step runs
``signoff/cpr_top.toml`` and the base's step is gone.

Outside the sign-off command, on the 2.2 sources:

* ``make CPUS=8-9 four-state`` passed ``resets``, ``idle`` and ``holdover``,
  and with ``FOUR_STATE_RUNS="resets idle holdover jump"`` the ``jump`` run
  too (14 s in all).
* ``bash scripts/decision_latency.sh``, with ``VERILATE`` and ``PERIOD_NS``
  as make exports them, gave 22 cycles in every block against the limit of
  26 (``LATENCY PASS``).
* The netlist part of the latency check and the gate-level runs of the
  change need the patched layout, which does not exist yet, so they were
  not run.

Coverage and mutants
--------------------

The sign-off command measures coverage and draws mutants over the same
runs. The figures below are those of release 1.0 and were not measured
again with the ``holdover`` run. The draw on the 2.0 sources, before and
after ``cpr_gate_tb``, is in the run record *Mutants of the 2.0 sources*,
and the same draw with ``cpr_busy_tb`` (control 15 of 20, survivor 96
caught) in *ROT writes at the end of busy and abandoned accesses*. Mutants
of the hold logic, made by hand, are listed in the run record *Holdover
mutants*.

=====================================  ==========================
measure                                result
=====================================  ==========================
lines                                  99.9 % (863 of 864)
branches                               99.4 % (313 of 315)
mutants, all modules, first draw       28 of 30 caught
mutants, control logic, first draw     14 of 20 caught
mutants, all modules, seed 2           28 of 30 caught
mutants, control logic, seed 2         16 of 20 caught
=====================================  ==========================

The line and the two branches that were not reached cannot be reached from
the ports. The default arm of the sine table's case is never taken, because
the table index is at most 64. A tile never takes a valid symbol that is
neither a block start nor inside its open block, because the top enables a
tile only for the symbols of its own blocks.

The surviving mutants of the first draw change nothing that the ports can
show:

* A lane's distance gate held open. The block accumulator takes the
  distance only with its own stage valid, so the extra loads are never used.
* The reset value of a spine's ``qam16`` register inverted. The slicer mode
  matters only once a lane is enabled, and the ``LANE_EN`` write that
  enables one also loads every tile setting.
* The reset value of the history write flag stuck at 1. The SRAM stays
  disabled until the first round, which reloads the flag.
* The spine's report gate without its hold term. The report pattern then
  persists, and the history writes stale metrics only for tiles outside the
  block's set, whose windows restart before they read that slot.
* The APB state gate without its ``complete`` term. ``complete`` clears at
  the edge that ends the transfer, where ``apb_sel`` still holds the gate
  open.
* A lane's prepared-sum gate or a tile's root gate held open. Each register
  behind them either has its own enable or reloads the same value.
* The reset value of a tile's ``history_loaded`` inverted. It lasts one
  cycle after reset, while every lane enable is still 0.

Of the second draw, a lane's copy gate held open is of the same kind. The
other survivor is bit 5 of lane 0's window sum stuck at 0 in its comparison
with lane 3. It shows only in a block that the tile wins with lane 3 while
lane 0 is at most 32 behind and has bit 5 of its sum set. The ``ties`` run
has one near tie for each tile and ordered pair of neighbouring lanes, but
none of them met that condition. The four control survivors of the second
draw have not been analysed.

Not covered
-----------

* Gate-level runs. The sign-off command runs these with the same runs.
* Scan shift, and the activity checks on disabled tiles and lanes. The
  ``tracking`` and ``qam16`` runs only give the activity for them.
* A ``CTRL`` write of ``track`` that reaches the core in the cycle a block
  starts. The ``holdover`` run sweeps such writes of ``run`` and ``hold``
  only.
* ``hold`` at 1 with ``run`` at 0 at a block start, where the specification
  leaves ``k`` open. The generator refuses such a block.
* ``COUNT`` wrapping, resets shorter than 50 ns, other clock periods than
  0.8 ns and 5 ns, and ``LANES`` = 3.
* At 0.8 ns the bench's pclk offsets of seeds 1 and 3 (0.2 and 0.4 ns) put
  falling pclk edges on clk edges every 20 ns, against the bench's own rule
  that no edges of the two coincide. The design samples only rising pclk
  edges and every run passes, but the runs that keep seed 1 or 3 order the
  bench's own edge events by the simulator. ``holdover`` takes seed 2.
* The number of APB wait states beyond the two that the crossing needs,
  which is bounded but not compared with the typical 3 to 4.
* The kit's OR-on-write model of ``fakeram_256x64``. The ``windows`` run
  rewrites every slot, but on our replace-on-write models.
* ``STATUS.jump`` in holdover in tracking (``CTRL`` = 0x7). The ``jump``
  run decides held blocks in acquisition only, and a held tracking block is
  scored on the ``k`` in force (held, or set by an ``EST`` write), where
  the tracking bound holds as well.
* The gate-level runs of 2.2, with the ``jump`` run, which wait for the
  patched layout's netlists.
* The collision rows of ``jump`` are placed for a ``clk`` of 0.8 ns and a
  ``pclk`` of 5 ns. At other periods they miss the set's cycle, and one of
  the three rows then fails.
* At a release the sign-off command counts only ``cpr_top_tb``'s twelve
  runs for coverage and mutants, which leaves J15 uncaught there.

Four-state reset check
----------------------

``make four-state`` runs the bench's ``resets`` and ``idle`` runs in the
four-state simulator, with every flip-flop unknown at the start and the kit's
own clock gate model. An output that stays unknown after reset fails the
bench's every-cycle checks. Both runs pass. A copy of the RTL with the reset
of the egress valids removed failed the ``resets`` run at its first output
after the core reset, which shows that the check can fail.
