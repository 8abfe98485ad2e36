Release 2.2 rebuild
===================

Release 2.2 is commit ``e866a6f``. Its closing run was made at ``48b59cc``,
and ``e866a6f`` carries later changes to the spare check and the Makefile
(``c540b3c``), so its own ``make signoff`` had not run whole before. Its
release run was made at a commit that did not land on main; the figures
that run recorded landed as ``ba3b890``.

``make rebuild-release COMMIT=e866a6f`` checked the release out into a
worktree and ran its own ``make signoff`` there from an empty build folder,
on cores 8 to 14, with the 2.1 rebuild linked into its ``build/rebuild`` for
the drop-in check. It took 102 minutes and ended with 0.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cpr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cpr_top_2_2: 30 passed; not applicable: lock, antenna, rebuilt, faults
   LATENCY PASS: 22 cycles, limit 26
   cell accounting: pass
   rebuild of e866a6f: make signoff ended with 0

Every project check of 2.2 passed, the drop-in check against the 2.1
rebuild among them (tile 315 shapes and top 268 shapes the same). The
routed DEFs of the tile, the 2.1 top and the 2.2 top, the tile's netlist
and SS parasitics, and the 2.2 top's netlist and parasitics are byte for
byte those of the 2.2 closing run, so the 2.2 power breakdown, read from
the closing run's layouts, holds for the rebuild too. These layouts are
the 2.2 baseline of release 2.3. The lock check is not applicable in a
worktree.

Release run
-----------

``signoff run --release`` on the rebuild's layouts, in its worktree, each
configuration with its own ``--out``:

* ``cpr_tile``: SIGNOFF PASS, 27 passed, record 18 of 18.
* ``cpr_top`` (the 2.1 top): SIGNOFF PASS, 29 passed, record 19 of 19.
* ``cpr_top_2_2`` (the change): SIGNOFF PASS, 30 passed, frozen 15 of 15,
  record 19 of 19.

Nothing was open. The lock check is not applicable in a worktree, which
is why each count is one below that of the first release run.
