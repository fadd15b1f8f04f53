Refill stages at the centre of the band
=======================================

The refill bus crosses the block in two register stages of 552 bits. Until this run the placer was free to put
them anywhere, and it drew both into the western channels near the exit: the first stage spread over x 14 to
107 um and y 19 to 108 um, the second over x 7 to 78 um and y 4 to 73 um. The second stage stood on average 36 um
from its own ``refill_out`` pin and would stand 125 um from it once the ECO revision moves the exit to the eastern
third. That revision may touch at most 4% of the standard cells and keeps the clock tree, so the stage has to stand
where either exit is as near. The reports are ``reports/5_3_*.rpt`` of the flow's build folder.

Change
------

Each stage is now a group with a placement region, which the global and detailed placers keep their members inside
and every other cell out of. Both boxes are 52 x 6 um and centred east-west on the die. The first stage's box lies at
the top of the middle band (y 68.6 to 74.5 um), under the ``refill_in`` pins of the middle third, and the second
stage's at the bottom (y 37.0 to 42.9 um), with its edges 1.5 um short of the western and the eastern third. The
sizes are settings of the placement stage, and the boxes are derived from the macro rows and their keep-out.

A first try with the two boxes alone placed the stages as planned, but timing-driven global placement put 270
repeaters on 209 of the exit wires, and these and the 552 inverters that drive the exit (the flops have only QN) were
drawn towards the western third, 487 of the 822 cells inside it. The ECO would have had to move or replace them,
about 3% of the cells on this bus alone. The exit inverters now join the second stage's group, and the exit nets are
left alone while global placement runs. Each exit bit then has one cell between the stage and the pin, an INVx3
inside the box, and the ECO can leave every instance of the bus in place and route the exit wires anew.

Refill routes
-------------

Wire of the refill paths in mm, from the routed DEF. The macros leave M5 to M7 free and obstruct M1 to M4, so no
refill wire runs over a macro below M5. Global routing ends with no overflow on any layer.

================================ ========== ========== ===========================================
Segment                          Before     After      After, over macros
================================ ========== ========== ===========================================
pin to first stage               52.1       29.1       4.9 (M5 3.7, M6 0.7, M7 0.5)
first to second stage            22.5       18.8       none, both stages lie in the band
second stage to pin              20.7       55.2       16.2 (M5 5.0, M6 6.6, M7 4.6)
================================ ========== ========== ===========================================

The bus enters through ``refill_in`` buffers at the top of the two middle channels and crosses the north row there
and over the pattern table macros on M5. The exit turns west on M4 in the band and on M6 over the south row, and
drops on M5 and M7. The placer keeps bit order across the box, so every exit bit travels about 53 um east-west to its
pin. With the exit in the eastern third each bit would travel about 54 um.

============================================ ========== ==========
Second stage to its own exit pin, um         Before     After
============================================ ========== ==========
western third (this revision), mean          36.0       93.0
eastern third (ECO revision), mean           124.9      94.4
eastern third (ECO revision), largest        172.6      101.7
cells between stage and pin                  558        552
of which in the western third                442        0
============================================ ========== ==========

Port paths
----------

The worst path of the ports group, before and after, is ``rst_n`` into a speculative history bit, not a redirect or
prediction port. The reset reaches about 8,500 registers through a buffer tree and then the synchronous reset logic in
front of each D, 375 ps at SS against a budget of 50%, and its worst capture register is clocked 20 ps before the
mean. The flow's own figure is 15 to 35 ps lower than the method of sign-off. The route step reads the constraints
before routing, so the port reference register is picked on unrouted clock wires, and after extraction it is clocked
17 ps (21 ps before this change) after the mean.

The redirect and prediction figures below come from a separate timing session on the written SPEF, with the
constraints read after the parasitics so that the reference is the register nearest the mean of the routed tree. In
that session the clock latencies are about 20 ps shorter than in the flow's own extraction, so the two are compared
only with themselves. The ECO budgets were timed with a scratch copy of the functional constraints with the redirect
share at 55% and the prediction share at 50%.

=========================== ============ ========== ==========
Slack at SS, ps             Budget       Before     After
=========================== ============ ========== ==========
redirect inputs             45%          +362.8     +351.8
redirect inputs             55% (ECO)    +251.7     +240.7
prediction outputs          40%          +378.1     +340.4
prediction outputs          50% (ECO)    +267.0     +229.3
``rst_n``                   50%          +100.7     +103.6
``refill_in``               50%          +208.0     +272.1
first to second stage       1 cycle      +739.3     +803.8
``refill_out``              50%          +258.8     +107.5
=========================== ============ ========== ==========

Hold at FF is +12.5 ps on ``refill_in`` (+3.1 before), +29.5 ps between the stages and +48.8 ps on ``refill_out``.
The first stage now sits under its pins, so the input wires no longer give the hold delay that they gave from the
western channels, and hold repair spends 1,121 buffers on ``refill_in`` against 495 before.

The ``redirect_pc`` and prediction registers sit within 30 um of the west edge and clocked within 7 ps of the mean.
The redirect valid, thread and tag registers stand up to 80 um in, because they also feed the checkpoint restore of
both histories and the mispredict count of the ring node at the east end. Their worst path there has +148 ps. They
were not fenced to the edge, because the tightened budgets leave more than 220 ps at both port groups and pulling
them west would lengthen those inner paths.

Results
-------

Timing from the flow's reports, in ps. TNS is 0 in every row. The first try (boxes alone) is given to show the spread
between two placements that differ only on the exit wires.

================================ ============ ============ ============
Figure                           Before       First try    After
================================ ============ ============ ============
SS setup, L1                     +268.6       +271.6       +131.9
SS setup, L2                     +93.6        +110.2       +85.1
SS setup, clk                    +73.8        +101.3       +29.7
SS setup, ports                  +65.0        +109.1       +93.2
FF setup, worst group            +240.2       +279.4       +275.7
SS hold, worst group             +20.2        +30.9        +27.6
FF hold, worst group             +11.5        +11.2        +10.5
clk skew at SS                   25.5         35.1         28.2
placed cells                     24,128       25,250       24,418
hold buffers                     2,751        3,536        3,013
cell area, um2                   4,904        4,994        4,914
global route usage               19.5%        20.0%        19.9%
overflow                         0            0            0
router markers                   0            0            0
================================ ============ ============ ============

The lower L1 and clk slacks of the kept run lie on paths that do not touch the refill bus. The worst L1 path leaves
local history bank 2 through two INVx1 repeaters (203 ps) that the placer put in and that no later repair resized,
and the worst clk path, from ``lookup_pc[7]`` to the bypass flag, has an AO332x1 at 151 ps and 34 ps of skew against
it. Utilization is 61% before fill. The floorplan check passes all 16 items on the detailed placement.

Not checked
-----------

The exit has not been moved and routed to the eastern third, so its timing there is judged from the distances above.
The layout has not been through sign-off, and other placement draws were not compared. In this draw thread 1's
history lies west of centre and thread 0's east, the reverse of the floorplan, because neither is guided. The
register-file view is typical only, so every figure that rests on it is an estimate.
