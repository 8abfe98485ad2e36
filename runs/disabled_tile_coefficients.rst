Disabled tile coefficients
==========================

The first netlist toggle check in tracking failed. The seven tiles that
stay disabled through the window kept their input symbol register and lane
copies still, but their coefficient registers changed once each.

.. code-block:: text

   toggle check: FAIL, phase coefficients 6 to 9 toggles, Jones coefficients
   23 toggles, in each of tiles 8 to 14

A tile's coefficient registers reloaded whenever its clock ran with an empty
pipeline. The top sends every tile a history load after each block, which
wakes a disabled tile's clock, so a tile that had never been enabled loaded
the grid written since reset, once. The registers now load only while the
tile is enabled. Both levels were laid out again and run through sign-off.
The tile passed. The top passed every check but one DRC marker, which the
earlier layout did not have.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1690 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as
           M1 along the direction perpendicular to the M1 length' at
           (45.87, 80.59) in cpr_top; stock blocks have none

The same run failed ``levels`` because it did not find the tile's report,
although the tile's run had judged the same GDS. Naming that report in the
top's configuration made ``levels`` pass on its own. The DRC marker stands
in the pending list.

===========================  ==============  ==============
figure                       before          after
===========================  ==============  ==============
operand toggles, tiles 8-14  6 to 32 a tile  0
tile setup slack, SS         +28.7 ps        +36.9 ps
top setup slack, SS          +53.5 ps        +64.9 ps
tile, top verdicts           PASS, PASS      PASS, OPEN
standard-cell power, track   39.51 mW        39.45 mW
tracking / acquisition       31.1%           31.1%
===========================  ==============  ==============
