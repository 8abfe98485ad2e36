Mutants of the 2.0 sources
==========================

We drew the sign-off command's mutants on the 2.0 sources of the top (main at
``abb09aa``, with ``clk`` at 0.8 ns) and the default seed. The draw passed both bars, but control logic only just, and nine
mutants survived. Eight of them are the survivors of the previous release's
draw, at the same places. We added a second testbench, ``cpr_gate_tb``
(*Mwanza-CPR verification*, section Reset and idle-stage testbench), and
drew again. The RTL was not changed.

Runs
----

Both draws ran on cores 0 to 3, the first from ``abb09aa`` and the second
from ``98dc3ba``, which adds the bench and registers it as an extra bench:

.. code-block:: text

   taskset -c 0-3 signoff run signoff/cpr_top.toml --only lock,design,bench,coverage,mutants \
       -j 4 --out build/signoff/mutants-base
   taskset -c 0-3 signoff run signoff/cpr_top.toml --only lock,design,bench,coverage,mutants \
       -j 4 --out build/signoff/mutants-new

The three new runs add about 1.6 s of Verilator wall time to each repetition of
the benches (0.52, 0.40 and 0.69 s at 0.8 ns, measured alone on one core).
The first draw gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1338 s
   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control: 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)

=======  =====================  =====================  ==============================
draw     all modules            control                run
=======  =====================  =====================  ==============================
before   27 of 30               14 of 20               ``build/signoff/mutants-base``
after    27 of 30               14 of 20               ``build/signoff/mutants-new``
=======  =====================  =====================  ==============================

The draw depends on each expression's text and the seed, not on the benches,
so both runs drew the same 50 mutants, and every verdict is the same in both
``mutants.csv`` files. The nine survivors are below. The new bench catches
none of them, because eight cannot be shown at the ports and the ninth only
by a master that breaks APB3. Both runs also gave the same coverage, 884 of
885 lines and 317 of 319 branches, with the same points unreached.

Survivors
---------

The sign-off command's proof step proved none of the nine equivalent within
its time limit, and for survivor 96 it found an input sequence that shows
it. For the other eight we give the reason below why no input sequence
at the ports can show them, from the RTL. We also ran every survivor, with
the sign-off command's mutated netlist (``+signoff_mutant=N``), through all
three runs of ``cpr_gate_tb``, and each run passed. That supports the
reasons but is not a proof.

.. list-table::
   :header-rows: 1
   :widths: 5 20 22 10 43

   * - id
     - place
     - change
     - verdict
     - reason
   * - 9
     - ``cpr_clock_gate.sv:13``, tile 11, lane 1, ``u_distance_gate``
     - enable stuck at 1, so ``distance`` loads at every edge of the root
       clock (previous draw too)
     - equivalent
     - ``distance`` is read only by the block accumulator, which loads at the
       edge after ``stage_valid[7]`` with the same lane enable. The distance
       gate is open at that edge in both versions, so the accumulator always
       takes the same value. The lane enable cannot change while a block is
       in the tile, because ``LANE_EN`` is locked while ``busy`` is 1.
   * - 10
     - ``cpr_loop_filter.sv:121``, ``decision_done``
     - ``~estimate_write`` stuck at 1 (previous draw too)
     - equivalent
     - The term matters only when an ``EST`` write meets a filter update.
       ``EST`` is locked while ``busy`` is 1, and ``busy`` stays 1 for one
       cycle after the update, so the first write that can be taken reaches
       the accumulator two cycles after it. The ``estimate_write`` run
       places a taken write in exactly that cycle (below).
   * - 12
     - ``cpr_spine.sv:140``, ``u_spine_0.tile_qam16``
     - reset value 1 instead of 0
     - equivalent
     - The slicer mode is used only by an enabled lane. ``LANE_EN`` is 0
       after ``rst_n``, and every write that enables a lane also raises
       ``settings_load``, which reloads ``tile_qam16`` from ``SLICE``. No
       write reaches the core before the spine's reset has ended, since the
       APB side sees the core released at least a ``pclk`` cycle later.
   * - 91
     - ``cpr_metric_history.sv:170``, ``memory_write``
     - reset value 1 instead of 0 (previous draw too)
     - equivalent
     - ``memory_enable`` resets to 0, so the history SRAM is idle until the
       first scored whole block. The edge that starts that round loads
       ``memory_write`` with 0 before the first access.
   * - 95
     - ``cpr_spine.sv:167``, ``u_spine_0.u_report_gate``
     - ``|reported`` stuck at 0, so ``reported`` keeps the last pattern
       (previous draw too)
     - equivalent
     - Every tile in a block's set raises ``blk_valid`` in the same cycle,
       so the history samples a stale pattern only for a block with none of
       the spine's tiles in its set. It then writes stale metrics into that
       block's slot for tiles outside the set. A tile uses the old metric of
       slot ``n`` only with a full window whose oldest block is ``n``, which
       needs the tile in block ``n``'s set, since any block start without
       the tile restarts its window. ``idle_stages`` scores blocks with each
       spine empty and passes with the mutant.
   * - 96
     - ``cpr_apb_slave.sv:53``, ``u_state_gate``
     - ``complete`` stuck at 0 in the gate enable (previous draw too)
     - survives, APB3 only
     - ``complete`` rises at an edge where ``apb_sel`` is high, and an APB3
       master keeps ``apb_sel`` and ``apb_enable`` high to the edge that ends
       the transfer, which clears ``complete`` with the gate open through
       ``apb_sel``. The proof found a difference within five cycles. By the
       RTL it needs a master that drops ``apb_sel`` before ``apb_ready`` and
       then raises ``apb_enable`` without ``apb_sel``. The interface gives
       no outcome for such a master, so we wrote no test for it.
       The interface now states that outcome, and the ``abandoned_access``
       run of ``cpr_busy_tb`` catches 96 (run record *ROT writes at the
       end of busy and abandoned accesses*).
   * - 97
     - ``cpr_clock_gate.sv:13``, tile 8, lane 1, ``u_prepared_gate``
     - gate held open, so ``prepared`` loads at every edge of the root
       clock (previous draw too)
     - equivalent
     - ``prepared`` is used only when the window is full, at the window
       update. Its inputs, ``window_sum`` and ``old_metric``, change only at
       a window update, a window restart or ``hist_load``, and the previous
       round's ``hist_load`` (36 to 51 cycles after a block) always comes
       between the last window update and the next one. A restart empties
       the window, so ``prepared`` is not used before the next round.
   * - 104
     - ``cpr_tile_ctrl.sv:94``, tile 13, ``root_enable``
     - ``|restart_count`` stuck at 1, so the root gate never closes
       (previous draw too)
     - equivalent
     - When ``root_enable`` is 0, every flip-flop on the root clock loads
       its own value (the valids and ``in_block`` are 0, ``position``,
       ``fill`` and ``restart_count`` hold) and every gate below it is
       closed, since each of their enables implies ``root_enable``.
   * - 107
     - ``cpr_loop_filter.sv:142``, ``decision_held``
     - reset value 1 instead of 0 (previous draw too)
     - equivalent
     - ``decision_held`` loads at the end of every whole block, and a
       decision needs a scored whole block, whose end comes 19 cycles
       before its filter update. ``reset_values`` checks that the first
       block after each reset moves ``EST``.

The eight survivors of the previous release's draw are all among the nine.
Survivor 12 was not on that list, but the first draw of release 1.0 had it
with the same reason (*Mwanza-CPR verification*, section Coverage and
mutants).

The ``estimate_write`` run gives the closest approach of an ``EST`` write to
a decision that the ports allow. In a scratch build we counted the cycles
from ``filter_update`` to each taken write's ``estimate_write`` with a probe
bound into the bench, which only reads. Over the run's thirteen taken
writes the gaps were 2 to 39 cycles, and one write was taken in the first
cycle with ``busy`` at 0, two cycles after the update. The probe is not part
of the project.

New checks seen to fail
-----------------------

Each check of ``cpr_gate_tb`` was run against scratch copies of the RTL
outside the repository, each with one edit, built with Verilator from the
files of ``design.json`` and the SRAM models, and run with all three runs at
0.8 ns. The unedited RTL passes all three with the same build. The first
failure that each copy gave:

.. list-table::
   :header-rows: 1
   :widths: 5 30 15 50

   * - copy
     - edit
     - failing runs
     - first failure
   * - A
     - ``cpr_egress``: output stage without reset
     - ``reset_values``, ``idle_stages``
     - ``out_data 0x3d1819c1 out_phase 0x000 changed while out_valid is
       low, held 0x00000000 0x000``, after both resets
   * - B
     - ``cpr_regs``: ``FILTER`` resets to 2
     - ``reset_values``
     - ``read 0x014 gave 0x00000002, expected 0x00000000``, after power-on
   * - C
     - ``cpr_derotator``: working Jones cosine resets to 63
     - ``reset_values``
     - ``output 0: 0x36ea5aee phase 0x000, expected the input 0x37ea5bee
       with phase 0``, after power-on
   * - D
     - ``cpr_regs``: ``hold`` kept through ``rst_n``
     - ``reset_values``
     - ``read 0x004 gave 0x00000004, expected 0x00000000``, after ``rst_n``
       alone
   * - E
     - ``cpr_broadcast``: a block that starts with ``run`` at 0 goes to
       every tile in ``TILE_EN``
     - ``estimate_write``
     - ``output 64: phase 0xf20, expected the written estimate 0x0a5``
   * - F
     - ``cpr_ingress``: ``in_start`` taken while ``in_valid`` is low
     - ``idle_stages``
     - ``output 1714: 0x1749ecc8 phase 0x365, pass 0 gave 0x2938d6ca phase
       0x42b``, in the second pass
   * - G
     - ``cpr_broadcast``: ``busy`` drains for 16 cycles instead of 20
     - ``estimate_write``
     - ``read 0x020 gave 0x00000160, expected 0x0000013b``
   * - H
     - ``cpr_apb_slave``: read data not gated by ``apb_ready``
     - ``reset_values``, ``idle_stages``
     - ``apb_slverr or apb_rdata set before apb_ready``
   * - I
     - ``cpr_broadcast``: ``busy`` drains for 2 cycles
     - ``estimate_write``
     - ``EST write taken before the block's decision``
   * - J
     - ``cpr_apb_slave``: ``complete`` never clears
     - all three
     - ``apb_ready high after the access ended``
   * - K
     - ``cpr_loop_filter``: only held decisions update the filter
     - ``reset_values``
     - ``read 0x020 gave 0x00000000, expected 0x00000123``, after the
       first scored block
   * - L
     - ``cpr_symbol_buffer``: pair delay 37 instead of 39
     - all three
     - ``out_valid 1, expected 0``

An unknown ``+test`` name fails with ``unknown test 'nonesuch'``. The
comparison of reads between the two passes of ``idle_stages`` was not seen
to fail on its own, since F changes the outputs first, and neither were the
bench's own limits (the watchdog, the 40 refused ``EST`` writes, a missing
``apb_ready``, record overflows) or the check for ``apb_rdata`` at the end of
a write. Copy E shows a weakness of ``idle_stages``: tiles that score an
unscored block take its data into their windows, but every window restarts
at the first block start after ``run`` was 0, so the junk never reaches a
decision. Copy K passes ``idle_stages`` for the reason given with that run,
since both passes go wrong in the same way.

Not checked
-----------

* The new bench ran in Verilator at 0.8 ns only. Gate-level runs and the
  four-state simulator were not run with it.
* The reasons for the eight equivalent survivors come from reading the RTL.
  The sign-off command's proof did not finish for any of them, and we ran
  no other formal tool.
* Survivor 96 stays a survivor. A master that breaks APB3 can show it.
* Only the default seed was drawn. The control draw meets its bar exactly,
  so one more survivor in it would fail the check.
* The bench was renamed in one argument and one label after the second draw
  (``pause`` for the wait before a block). Its checks are unchanged, and the
  renamed bench passes all three runs at 0.8 ns.
* The ``idle_stages`` run compares the design with itself, so it finds a
  stage that loads while idle only where the junk reaches a result.
