Top first placement
===================

The top was floorplanned from the 57.24 um tile: a 309.96 x 247.32 um die,
11.88 um spine and middle channels, a 2.376 um back channel and a 50.5 um
strip. The real tile views did not exist yet, so the tile was a stand-in
written from the tile's placed database, and every figure here is an
estimate.

Guide regions held the spine and egress logic in their channels. Kept
through repair, they fenced the repair buffers out of the channels and one
legalization moved cells 174 um. They are now removed after global
placement.

=========================  ============
figure                     value
=========================  ============
top's own cells            11,795 after synthesis, 18,475 placed
setup WNS / TNS at SS      +80.0 ps / 0
hold, ideal clock          +19.5 ps
trial global route         no overflow, +71.6 ps
SLVT                       5.0%
=========================  ============

The worst paths are in the derotator's Jones products (+80.0 ps) and the
spine minimum (+92.1 ps). The tile outputs keep 154 ps, ``out_*`` 235 ps and
``in_*`` 304 ps. No RTL change was needed.
