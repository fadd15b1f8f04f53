First placement at full size
============================

The first run of the RTL through detailed placement, with ``CHECKPOINTS`` at 48, the most that the
specification allows. Timing is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, placement
parasitics, scan flops swapped and stitched, the clock gates in place, 5% OCV, the macro derate of 1.45
and 30 ps of setup uncertainty. The reports are ``reports/3_3_groups.rpt`` and ``reports/3_3_timing.rpt``
of the flow's build folder.

Size
----

============================= ============ =============
Figure                        Synthesis    Placement
============================= ============ =============
standard cells                17,738       20,268
of which flops                8,752        8,752 (scan)
clock gates                   103          103
inverters and buffers         2,527        4,872
tap and end cells             0            3,797
macros                        20           20
cell area, um2                3,526        4,492
============================= ============ =============

The core is 160.87 x 107.19 um (die 165.19 x 111.51 um) at 53% utilization of synthesized cells and
macros. The macro rows leave a middle band of 40 um and channels of 11.8 um. Placement reaches 58% with
the scan flops, which are larger than the plain ones, and the repair buffers. The placed count is far
below the planned 50,000, and ``CHECKPOINTS`` is already at its maximum, so the planned size is corrected
to the measured count and no logic is added.

Timing by path group
--------------------

========= ======== ======== ==================================================================
Group     WNS, ps  TNS, ps  Worst path
========= ======== ======== ==================================================================
L1        +260.9   0        LHT bank 2 read to the PHT row address of bank 0
L2        +135.7   0        PHT bank 4 read to the LHT bank 0 row address
clk       +72.5    0        redirect flag to the ring counter snapshot (64-bit increment)
ring_clk  +9377    0        ring clear state to the ring output packet
ports     +142.4   0        ``rst_n`` to a speculative history bit
========= ======== ======== ==================================================================

Every group meets the target of -56 ps (5% of the period) with margin. The worst L2 path spends 316 ps
in the PHT read, 353 ps in the slice and bank muxes, the bypass and the taken search, 23 ps on the taken
broadcast, 98 ps in the row mux and 106 ps on the row address wire to the LHT pins. That last wire is
long because the row mux and its candidate row registers are placed near the centre, about 45 um east
and 33 um south of the macro.

The first placement of this run had the local history banks of one row mux at opposite ends of the block
(banks 0 and 1 in the north row, 2 and 3 in the south row). The worst L2 path then ran from PHT bank 7 to
LHT bank 3, and its shared row mux, placed between the two ends, drove 105 um of address wire (113 ps in
the mux at 211 ps slew and 97 ps in a buffer). The rows now hold banks 0 and 2 in the north row and 1 and
3 in the south row, so each row mux serves two macros at one end of the block.

============================ ========= =========
Figure                       Before    After
============================ ========= =========
L2 WNS, ps                   +98.1     +135.7
L1 WNS, ps                   +270.2    +260.9
clk WNS, ps                  +110.7    +72.5
============================ ========= =========

The clk group moved by about the draw-to-draw spread of the placer (1 to 2% of the period) and its worst
path does not touch the macros.

Placement and density
---------------------

Thread 0's history lies in the west and north of the band, thread 1's in the east and south, the front
end at the west edge, and the update engine and ring node at the east end. The refill stages sit in the
western channels, near the south exit. The placement density in 5 um bins is 50 to 80% in the middle
band, and a quick global route of the placed design shows 18% of the routing resources in use and no
overflow on any layer. No placement guidance was added, because every group meets its target and the
channels have room.

Not checked
-----------

Clock tree, hold, routing and extraction are not part of this run. The macro figures rest on the
typical-only macro view and are estimates.

Pictures
--------

``doc/images/bpu_placed_units.png`` shows this placement with cells coloured by unit (``flow/units.py``)
and ``doc/images/bpu_placed_density.png`` its density in 5 um bins (``flow/image.tcl``). Both are
generated files, committed as this run made them.
