Height of the refill stages' regions
====================================

After the grid change of ``power_grid.rst``, hold at FF fell to +4.2 ps, below the flow's 10 ps margin. The
worst paths were ``refill_in`` bits into the first refill stage, and hold repair stopped with "No room was found
in the rows for more hold cells". The first stage's region, 52 x 6 um, held its 552 flops and 1,210 hold
buffers at 97%. The refill inputs need the buffers because the region stands right under their pins, so the
input wires add almost no delay against the zero minimum input delay of the limits.

The regions are now 9 um high. Everything else is unchanged.

======================================== ========= =========
Figure                                   6 um      9 um
======================================== ========= =========
FF hold WNS, ps                          +4.2      +10.3
SS setup WNS (clk group), ps             +54.5     +19.3
SS setup WNS (L2), ps                    +89.6     +74.2
hold buffers                             2,436     3,265
global-route overflow                    0         0
router markers                           0         0
======================================== ========= =========

The clk group's worst path at SS runs from the redirect register in the front end to the ring node's 32-bit
counter at the east end, and moved by placement alone. The floorplan check passes all 16 items. The whole
sign-off run of this layout is recorded in ``signoff_base.rst``.
