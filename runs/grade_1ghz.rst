1.0 GHz grade
=============

The grade ``bpu_1ghz`` is the frozen RTL laid out fresh by the flow at a core period of 1.000 ns
(``make final GRADE=1ghz``, build folder ``build/flow_1ghz``), on the ECO revision's final interface and
release 1.0's outline. The plan and the estimate that it started from are in ``grade_1ghz_plan.rst``. The
first attempt closed timing but put 376 pins off the base's places; the second, with every pin taken from the
ECO revision, is the layout that stands. The RTL was not changed. The sign-off command passed every layout,
timing, power and drop check of the second attempt, and failed one requirement of the locked bench at the
new period, which is listed in ``tb/pending`` (see *The bench at 1.000 ns*), so the grade is SIGNOFF OPEN,
not signed off.

This record is release 1.1's. The seed regression took the failing requirement to stimulus that random
traffic did not always build, and release 1.2 rebuilt the grade from the changed RTL and signed it off
(``seed_regression.rst``).

Sign-off figures of the second attempt are from the whole sign-off run of ``make signoff`` on a clean
checkout of commit ``2a905a3`` beside the locked limits, recorded in ``runs/signoff.csv``, and from the
project's own checks on that run's netlist and parasitics. Stage figures are the flow's timer at SS for
setup and at FF for hold, both corners in one session, on placement or global-route estimates, or on the
extracted parasitics where so marked.

Attempts
--------

Settings against the base, in both attempts: the grade's functional constraints (1.000 ns, redirect inputs
55%, prediction outputs 50%) drive synthesis and every layout step; synthesis runs at the higher effort;
the die is release 1.0's (166.05 x 110.70 um); the refill exit is in the eastern third from the floorplan
on, and the second refill stage stands over it (x 110.79 to 162.79 um) while the first stays in the middle.
Macro rows, placement density, tree, repair margins (setup 0, hold 10 ps) and routing are the base's.

1. **Pins placed anew** (commit ``fd42b86``). The refill buses were placed by rule as in the base, and the
   other ports by the pin placer within the base's edge ranges. Timing closed at every stage, and the
   whole sign-off run passed every layout and timing check (setup +46.3 ps at SS, hold +7.9 ps at FF;
   worst path the ring node's third event counter, ``u_history0.oldest[1]`` to ``u_ring.count[95]``). A
   comparison of its pins with the ECO revision's then found 376 of the 475 pins outside the refill buses
   on other places: the pin placer orders pins by the netlist, and the grade's netlist is its own. That
   breaks the interface, which keeps every pin but the exit where the base has it.
2. **Every pin from the ECO revision** (commit ``2a905a3``). ``scripts/pin_plan.py`` writes the ECO
   revision's 1,579 signal pins of release 1.0 (layer, box, status) into ``flow/bpu_1ghz/pin_plan.tcl``,
   which the floorplan applies in place of the pin rules and the pin placer, and ``make check_pins``
   judges the result against the ECO's layout: equal on all 1,579.

================================== =========== =========== =========== ===========
Stage (second attempt)             clk setup   L2 setup    ports setup hold, FF
================================== =========== =========== =========== ===========
base at 1.111 ns, placed           +65.7       +62.2       +135.5      not timed
grade at 1.000 ns, placed          +5.4        +79.9       +124.8      not timed
grade, tree before repair          -21.1       +48.0       +92.8       -31.1
grade, tree repaired               +33.1       +72.4       +96.0       +10.0
grade, global route repaired       +42.2       +36.5       +75.6       +10.3
grade, routed, extracted           +61.5       +92.6       +85.2       +8.3
grade, sign-off                    +68.1       +90.0       +100.0      +7.3
================================== =========== =========== =========== ===========

Synthesis at the new period gave most of the gain that the plan asked for before any layout: at placement
the grade at 1.000 ns stands about where the base stood at 1.111 ns in L2 and ports, though 60 ps lower in
clk, and the tree, the repairs at both corners and routing then take clk to +68.1 ps at sign-off. The last
row is sign-off's. In the first attempt the same stages read clk +22.1, -20.3, +30.1, +21.5
and +29.1 ps. The extracted row is ``make estimate GRADE=1ghz ESTIMATE_FROM=build/flow_1ghz`` on the
grade's own routed database.

Global routing needed four extra rounds: the first routes overflowed by 6,296 tracks (the base's by
11,492) and the final report by none. The tightest area is at the exit pins, (117.4, 9.1) to (119.7, 11.4)
um at 121% of what the detailed router can fill, and 5.5% of the die lies above 100%. Detailed routing went
from 3,351 markers to none in six rounds. No violation was left after routing, so no repair round on the
routed database was needed and none was run; the ECO revision's scripts stay specific to that revision.

SLVT stayed at 4.9% (1,248 cells) although the limit is 25%: timing repair changed the threshold of 1,585 cells
after the tree and of 844 on global routes, in either direction, and kept SLVT only where a path needed it.
Synthesis at the higher effort, sizing and the exit placement closed the grade without useful skew,
without moving a macro and without an RTL change.

Refill exit
-----------

With the second stage over the exit, its 552 wires drop straight to their pins on M5 and M7 over the south
macro row (``doc/images/bpu_1ghz_exit.png``), and the 552-bit jog east is made between the stages in the
middle band. The ports that the final interface changes, on extracted parasitics in the flow's timer:

======================================== =============== ================ ================
Path                                     base, 1.000 ns  ECO, 1.111 ns    grade, 1.000 ns
======================================== =============== ================ ================
``refill_out`` setup, SS                 +154.0          +118.5           +266.1
``refill_out`` hold, FF                  +46.2           +53.1            +34.1
``redirect_*`` setup at 55%, SS          +199.5          +246.4           +226.4
``pred_*`` setup at 50%, SS              +226.6          +279.4           +225.0
======================================== =============== ================ ================

The base column is the base's layout (exit in the western third) timed at the grade's constraints by
``make estimate GRADE=1ghz``; the ECO column is from ``eco.rst``.

Hold margin
-----------

The grade repairs hold to an explicit 10 ps margin at both corners on the flow's parasitics, as the base
does (``flow/bpu_1ghz/config.tcl``). To price it, the same flow ran with ``HOLD_MARGIN=0``
(``make final GRADE=1ghz FLOW=build/flow_1ghz_hold0``) for each attempt; every figure is the flow's timer
on extracted parasitics:

==================================== ============= ============= ============= =============
Layout, hold margin                  hold buffers  placed cells  clk setup, SS hold, FF
==================================== ============= ============= ============= =============
second attempt, 10 ps (the grade)    3,431         25,299        +61.5         +8.3
second attempt, 0                    2,522         24,390        +36.2         +0.1
first attempt, 10 ps                 3,764         25,378        +29.1         +8.3
first attempt, 0                     2,225         23,851        +75.7         +4.0
==================================== ============= ============= ============= =============

On the grade's layout the margin costs 909 hold buffers (3.6% of the placed cells) and buys 8.2 ps of hold
at FF, which sign-off reads as +7.3 ps. Its effect on setup is not consistent: the runs without it were
25 ps worse in one layout and 47 ps better in the other, since every change of the buffers moves the later
placement and repair. A top-level flat timing reads a block's hold a few ps worse than the block alone, so
the margin stays.

The bench at 1.000 ns
---------------------

The locked bench's ``reset_core`` run, at ``+period_ns=1`` with the default seed, ends in ``ERROR: no
prediction showed the threshold written in core reset``: in the 900 cycles after the second core reset no
prediction was threshold-sensitive, so the requirement that one shows the written THRESHOLD fails. Every
prediction matched the model. A probe built beside the bench (``tests/cases/threshold_probe.sv``) showed
the core's threshold at the written 3 from 2,270 ns. The requirement depends on the traffic after the
reset: with the bench binary of the first sign-off run of the grade, ``+seed`` 1 to 12 failed it for
seeds 1 and 4 at 1.000 ns, seed 11 at 1.111 ns and seed 9 at 0.999 ns, and the default seed passed at
0.95, 0.98, 0.999, 1.001, 1.02, 1.05 and 1.1 ns. The RTL and the bench are those of the 900 MHz
revisions, and neither may change for this, so the run stays as it is and fails. Four checks run it at the
grade's period and fail on it alone, and ``tb/pending`` lists each: ``bench`` (run
``test=reset_core``), ``coverage`` and ``mutants`` (whose base runs need every bench run to pass first) and
``gatesim`` (``reset_core`` on the synthesized and the final netlist). Every other bench and gate-level
run passes at 1.000 ns.

The 900 MHz revisions after these changes
-----------------------------------------

The grade changed shared files: the constraints (the functional period in ``sdc/bpu_period.sdc``, which the
crossing bound now follows), the floorplan, pin and placement scripts (a fixed die, a pin plan, a stage over
its exit), the synthesis script (its effort) and the Makefile. The base and the ECO revision take none of
the new settings. The same ``make signoff`` run rebuilt both from scratch to DEFs byte for byte equal to
release 1.0's (sha256 ``069aad72...`` for the base and ``6c797e79...`` for the ECO revision, as the clean
checkout of ``d5fd137`` gave), both gave SIGNOFF PASS again, and ``--record`` left their rows in
``runs/signoff.csv`` unchanged. A rebuild in the project after the constraint change, before the pin plan,
had given the same two DEFs.

Before and after
----------------

Against the 900 MHz ECO revision, both whole sign-off runs in both modes at SS, TT and FF. Skew and
insertion are the project's clock check on sign-off's parasitics; hold buffers are the flow's count.

================================ ======================== ========================
Figure                           ECO revision, 1.111 ns   1.0 GHz grade, 1.000 ns
================================ ======================== ========================
setup WNS, TNS at SS             +43.8 ps, 0              +68.1 ps, 0
hold WNS at FF                   +6.4 ps                  +7.3 ps
global-route overflow            0                        0
router markers, DRC violations   0, 0                     0, 0
placed cells                     25,396                   25,299
cell area (sign-off)             4,909 um2                4,917 um2
SLVT share                       2.3%                     4.9% (1,248 cells)
hold buffers                     3,734                    3,431
power                            142.2 mW                 153.2 mW
clk skew SS / TT / FF            35.8 / 24.8 / 20.9 ps    30.1 / 25.6 / 22.9 ps
clk insertion SS / TT / FF       265.8 / 196.0 / 159.7    240.2 / 178.4 / 144.0 ps
static IR drop                   1.07%                    1.12%
starting utilization             53.15%                   53.19% (release 1.0's die)
================================ ======================== ========================

The grade's synthesized area is 3,533.9 um2 of cells (the base's 3,525.9), which on release 1.0's die gives
53.19% starting utilization against the specification's 53%. The DRC deck reports 30,810 markers in the
rules that stock blocks also break, and no other. Power is higher by the clock rate. Shift mode has
+788 ps of setup, set by the crossing bound, now 1.000 ns.

The sign-off run's checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1814 s
   PASS  drc          3 of 3 items passed, 2490 s
   PASS  ir           2 of 2 items passed, 2400 s
   OPEN  bench        15 of 16 items passed, 1654 s
         fail run/test=reset_core: BENCH FAIL, after: ERROR: no prediction showed the threshold written in core reset
   SIGNOFF OPEN bpu_1ghz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
         not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same run, all passing: scan shift through all eight chains with the
recorded lengths, control outputs known after both resets on the RTL and the netlist, SLVT 4.9%, skew and
insertion at SS, TT and FF with the macro clock pins within 22.6 ps, the outline (release 1.0's die to the
nanometre, 3:2, 53.19% starting utilization reported), the pins (all 1,579 equal to the ECO revision's) and
the floorplan and scan check with the eastern exit.

Worst paths
-----------

.. code-block:: text

   setup/func/SS  +68.1 ps  clk    u_history0.oldest[1] -> u_ring.count[94]
   setup/func/SS  +78.3 ps  clk    u_front.lookup_pc[7] -> u_lookup.fall_through[46]
   setup/func/SS  +79.3 ps  clk    u_history0.oldest[1] -> u_ring.count[93]
   setup/func/SS  +90.0 ps  L2     u_lookup.gen_pht[0] rdata_out -> u_lookup.gen_lht[3] raddr_in
   setup/func/SS  +100.0 ps ports  rst_n -> u_history0.speculative[31]
   hold/func/FF   +7.3 ps   ports  retire_pc[13] -> u_update.retire_pending_pc[13]

The first and third end in the top bits of the ring node's third event counter: the event condition from
thread 0's oldest checkpoint and the 32-bit increment's carry make 28 cells, so logic depth limits them. The
second is the fall-through increment, the lookup PC plus the block size, whose carry also runs through 28
cells; it limited the base and is now 78 ps inside the period. The worst of the loop's second cycle (L2), a
pattern-table read into the next local-history read address, has +90.0 ps, and the worst port path, the
core reset into the speculative history, +100.0 ps. The worst hold path at FF is a retire input captured in
its pending register, with the input's earliest arrival at 0; the flow's 10 ps margin reads there as 7.3 ps.

What failed on the way, and what was not run
--------------------------------------------

The first attempt's pins, described above, broke the interface and were replaced. The bench requirement
above failed at the new period and stays listed. The plan quoted a minimum period of about 1,022 ps at SS
for the base from the timing model of release 1.0's views; the views rebuilt for release 1.1 give each
revision's own period there instead, and the router's ``report_clock_min_period`` reads 1,045 ps on the
base's routed layout, which agrees with the estimate's clk group (integration notes, *Views*). The first whole sign-off run of the
grade also failed ``record``, since ``runs/signoff.csv`` had no row for it yet; ``make signoff`` with
``--record`` then wrote it. Paths through the register files, their power and the IR drop rest on the
macro's typical-only view and are estimates. No useful skew, macro move or RTL change was tried, because the
attempt closed without them. The grade's release run cannot pass while items are listed.
