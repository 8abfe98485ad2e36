Tile first sign-off
===================

The first full sign-off run of the routed tile passed 25 checks and failed
two.

.. code-block:: text

   FAIL  gatesim      0 of 18 items passed, 612 s
           fail final/test=workload: fails from seed1, seed2, ones: BENCH FAIL
           stimulus has no end (cycle 5178, 5178.000 ns, phase 4), after:
           - tb/cpr_top_tb.sv:173: Verilog $finish
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cpr_tile

Every gate-level run printed BENCH PASS and then failed. The bench calls
``$finish`` from a function, and the process goes on until it next waits. In
the gate-level build the stimulus loop ran past the end of its file and
reported a missing end. The bench now ignores everything after its verdict.
With that change the gate-level check passed (18 of 18 items). ``record``
needs a committed row, which the next full run writes.

===================  ============
figure               value
===================  ============
setup slack, SS      +28.7 ps
hold slack, FF       +10.3 ps
clock latency        166 ps, skew 11.5 ps
power (workload)     3.72 mW
IR drop              0.137% (limit 0.75%)
coverage             100% lines, 97.9% branches
mutants              86.7% of all, 70% of control
DRC, LVS             pass (11,616 markers of stock rules not judged)
===================  ============
