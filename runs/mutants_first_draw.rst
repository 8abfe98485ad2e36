Mutants first draw
==================

The first mutant run of the top caught 22 of 30 in the draw over all modules
(2 more were proved equivalent), against a bar of 26, and passed the control
draw.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 788 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved
           equivalent)

Most survivors were single bits in one tile's lane datapath. A tile's
metric reaches the ports only through the winner, and the runs let few
tiles and lanes win, so a wrong bit in a loser's metric was never seen. The
others were a tile reporting with no lane enabled, which no run tried for a
whole window, a framing term, a symbol buffer flag and the APB acknowledge
synchronizer. The bench gained runs in which every tile and lane wins with
``DECISION`` read after each block, and the other cases got directed
stimulus. The design and the draw were not changed.

After the new runs, on the RTL that restarts every window after a stop:

======================  ===================  ===================
draw                    all modules          control
======================  ===================  ===================
first, before           22 of 30             15 of 20
first, after            28 of 30             14 of 20
second (another seed)   28 of 30             16 of 20
======================  ===================  ===================

The remaining survivors change only power (a clock gate held open) or a
state that is reloaded before it is used, or, in the second draw, one bit
of a lane's window sum that shows only when that lane loses by at most 32
in tile 8. The whole sign-off run of the top afterwards drew 93.3% and 70%.
