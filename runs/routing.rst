Routing to a clean router check
===============================

Global routing uses M2 to M7 for signals and M4 to M7 for clocks, nothing above M7, whose straps are the
block's supply pins. Timing is repaired once more on the global routes at both corners, every row is
filled, and the detailed router runs with timing. The routed database and DEF are written before the
extraction with the platform's RC rules, whose parasitics time both corners. The reports are
``reports/5_*.rpt`` of the flow's build folder.

Refill pins on the supply straps
--------------------------------

The first detailed route stopped before routing (DRT-0073): 33 bits of ``refill_in`` had no access
point. The bus alternates M5 and M7 pins along the north edge, and the M7 supply straps reach the die
edge, so every M7 pin that fell on a strap, or within a track and a half of one, was shut in. The grid is
now built before the pins, and a bit that would land on an M7 strap takes M5 instead. The bits keep their
order and positions.

Register-file pins against their own supply rails
-------------------------------------------------

The second route did not converge. The count stalled near 1,700 and ended at 3,162 markers, 2,900 of them
on M4 at the pin edges of the register files (metal spacing, end-of-line and end-of-line keep-out against
VDD and VSS). The fakeregfile pins are 0.024 um stubs at the macro edge, and the macro's own M4 supply
rails begin 0.048 um inside it. Where an M5 track passed over the pins, or just inside the edge, the router
dropped a via there, and the via's M4 enclosure brought a wire end within the rule of a rail. Pairs 1 and
3, whose pin edges had a track inside the pin, made most of the markers. Two changes cured it: each pair
now stands 0.012 um east of an M5 track, so that both pin edges lie between tracks, and M5 is obstructed on
a 0.1 um strip inside each pin edge, up to the macro's M4 obstruction, so that pins are entered along M4
from the channel.

================================ ============ =============== ===============
Route                            Pins moved   Pairs snapped   Strip blocked
================================ ============ =============== ===============
markers left                     3,162        537             0
markers on M4 at macro pins      about 2,900  about 500       0
detailed route, wall             5.5 min      2.4 min         26 s
================================ ============ =============== ===============

Results
-------

Global routing ends with no overflow on any layer (23 tracks after the first rounds, 0 after the extra
iterations), at 19% of the resources overall and 30% on M6, the fullest layer. Hold repair on the global
routes added 1,202 buffers, mostly at port inputs, where the routes made the data paths shorter than the
placement estimate. The router leaves no marker, check_wiring finds no fault, and check_antennas finds
nothing, because the kit's technology LEF has no antenna rules.

Extracted timing of the final run (with the input port buffers), in ps. TNS is 0 in every row.

========= ======= ========== ==========
Corner    Group   Setup WNS  Hold WNS
========= ======= ========== ==========
SS        L1      +268.6     +184.5
SS        L2      +93.6      +257.9
SS        clk     +73.8      +27.8
SS        ports   +65.0      +20.2
SS        ring    +9367.0    +49.8
FF        L1      +466.3     +163.0
FF        L2      +356.0     +196.6
FF        clk     +501.7     +11.5
FF        ports   +240.2     +11.5
FF        ring    +9679.4    +12.5
========= ======= ========== ==========

========= ======== ============== ========== ========== ====================
Clock     Corner   Latency, ps    Mean, ps   Skew, ps   Macro pins, ps
========= ======== ============== ========== ========== ====================
clk       SS       224.9 - 250.4  235.7      25.5       223.4 - 242.9 (19.6)
clk       FF       134.2 - 154.7  143.0      20.5       136.3 - 156.8 (20.5)
ring_clk  SS       100.2 - 102.1  101.1      2.0
ring_clk  FF       57.4 - 61.2    59.3       3.8
========= ======== ============== ========== ========== ====================

The block has 24,128 placed cells (706 clock buffers, 2,751 hold buffers, 824 input port buffers), 3,797
taps and 20 macros, at 61% utilization before fill. Wire length is 322 mm with 286,000 vias. The run
before the port buffers routed as clean, with SS setup +26.5 ps and FF hold +10.5 ps.

Not checked
-----------

Design rules beyond the router's own check (the flow's KLayout deck) and the GDS trace are left to the
sign-off run. The register-file view is typical only, so the figures that rest on it are estimates.
