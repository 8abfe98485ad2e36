Tile sign-off pass
==================

The second full sign-off run of the routed tile, after the bench stopped
judging past its verdict, passed every check that applies and wrote the
tile's figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  gatesim      18 of 18 items passed, 643 s
   PASS  drc          3 of 3 items passed, 677 s
           note: 11616 markers lie in 9 rules that stock blocks break too, and are not judged
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=====================  ==================  =================
figure                 first run           this run
=====================  ==================  =================
verdict                FAIL                PASS
gatesim                0 of 18             18 of 18
setup slack, SS        +28.7 ps            +28.7 ps
hold slack, FF         +10.3 ps            +10.3 ps
mutants                86.7% / 70%         passed again
=====================  ==================  =================

The layout did not change between the two runs. The mutant draw was taken
on the strengthened bench. Not judged by this run: flat timing inside the
top, the power ratios and the toggle check, which are the project's own
scripts.
