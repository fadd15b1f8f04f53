Clock tree and repair at two corners
====================================

The clock trees of ``clk`` and ``ring_clk`` are built on the detailed placement, with BUFx12f in LVT at the
root and trunk and BUFx12f, BUFx8, BUFx6f and BUFx4f at the leaves, a skew target of 80 ps, and clock wires
priced as M5 for the estimates. The clock port sits at the middle of the west edge. After the tree the
constraints are read again with the tree marked as built, so that every port budget counts from the
register nearest the mean clock arrival, and setup and hold are repaired with the slow and the fast
libraries loaded as two corners, the register-file view in both. The reports are ``reports/4_cts_*.rpt``
of the flow's build folder.

Macro clock pins
----------------

The first try took the 40 register-file clock pins off ``clk`` before the tree and meant to hang them on
the register tree afterwards. Without them the tree was 15 ps faster, but about 90% of the registers in
the macro rows are behind clock gates, and the nearest ungated leaves were 25 to 65 um from the north row,
so each macro would have needed a buffer of its own chosen by hand. With the pins left on ``clk`` the tree
builder takes them as sinks of the register tree: each clock pin gets a BUFx12f leaf of its own, driven
from the same level as the registers' leaves, and the pins land inside the registers' spread at both
corners. That is the arrangement kept. The clock step fails if the 40 pins spread over 30 ps; it was seen
to fail with a limit of 5 ps.

Results
-------

Latency at register clock pins, midway between early and late, on placement estimates after repair.

========= ======== ============== ========== ========== ====================
Clock     Corner   Latency, ps    Mean, ps   Skew, ps   Macro pins, ps
========= ======== ============== ========== ========== ====================
clk       SS       210.8 - 231.2  220.3      20.5       211.6 - 224.6 (13.0)
clk       FF       122.0 - 138.6  131.5      16.6       125.4 - 141.0 (15.7)
ring_clk  SS       99.9 - 101.2   100.5      1.3
ring_clk  FF       57.3 - 59.9    58.7       2.6
========= ======== ============== ========== ========== ====================

The tree of ``clk`` has 689 buffers at seven levels and ``ring_clk`` 17 at four. The largest slew at a
register clock pin is 44 ps at SS. The 103 clock gates are reached about 105 ps before the last register,
which is what their gated subtrees need, and the builder balanced the gated and free branches into the
skew above.

Hold
----

Every input port gets a buffer before the tree (824 of them), which the later repairs keep. Before
repair, hold then failed at 1,363 ends, mostly port inputs that land in a register (with a minimum input
delay of 0 from the mean arrival) and the scan shift paths. The register files' 50 ps hold on their
inputs is met by the same repair. A margin of 10 ps at both corners took 1,549 hold buffers. Without the
port buffers the same repair had taken 2,271 and left the clk group at +33.7 ps of setup. The session
holds both corners, so the register files take the fast corner's early derate (0.72) at both, and hold
from their outputs is read as sign-off reads it at FF.

============================ ========= =========
Slack, ps                    Tree      Repaired
============================ ========= =========
SS setup, clk group          +115.9    +87.1
SS setup, L2                 +94.1     +106.9
SS setup, ports              +114.3    +88.2
SS hold, ports               -51.9     +17.1
FF hold, clk group           -6.6      +9.9
FF hold, ports               -33.5     +8.8
============================ ========= =========

The tree column is from the run without port buffers. The worst clk path after repair is the redirect flag
into the ring node's 64-bit mispredict count.

Not checked
-----------

Typical-corner figures come from the sign-off run, not from this step. The register-file view is
typical only, so every figure that rests on it is an estimate.
