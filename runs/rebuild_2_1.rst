Release 2.1 rebuild
===================

``make rebuild-release COMMIT=b8984eb`` checked release 2.1 out into a
worktree and ran its own ``make signoff`` there from an empty build folder,
on cores 8 to 14. It ended with 0.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cpr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   cell accounting: pass
   LATENCY PASS: 22 cycles, limit 26
   rebuild of b8984eb: make signoff ended with 0

The routed DEFs of both levels are byte for byte those of the closing run
at ``cdeb9ac``, so every recorded figure matched. The lock check is not
applicable in a worktree. The hand-off and the release run were not
repeated in the rebuild.
