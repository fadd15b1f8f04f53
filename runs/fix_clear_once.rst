Metal-only fix of the double clear and release 1.3
==================================================

Design review row R3-2 leaves one functional fault in the released layouts: when the core
initializes after a core reset around a ring reset, a direct counter clear can leave in a
configuration word sent with the ring's request at 1, and a second ring reset within about
three ring cycles returns the request to 0, so the core takes the same word again and applies
the clear twice. The fix is made in metal on each revision's routed layout with spares, with
every cell, its place and the fill unchanged.

RTL and bench
-------------

``eco/fix_clear_once.patch`` is applied by make to a copy of the RTL; ``rtl/`` stays frozen. The
ring side loads a new register, ``config_tag``, with the request level that each word is sent
with, and the core applies direct clears only from a word whose tag equals its synchronized
request. A ring reset returns the request to 0 under an old word whose tag is 1, and only that
second capture is refused.

``eco/fix_clear_once_bench.patch`` adds the run ``clear_once`` to a copy of the bench
(verification plan, *Runs*). ``make fix_bench`` runs it at seeds 1 to 8 at both periods. On the
released RTL every run fails on a clear applied twice and on nothing else:

.. code-block:: text

   FAIL clear_once seed 1 period 1.111 ns: ERROR: clear_once probe (white-box, u_ring.clear_apply): counter 0 cleared 2 times for the clear accepted at 2377.345 ns, ring reset 3 ring cycles after it
   FAIL clear_once seed 4 period 1.111 ns: ERROR: clear_once probe (white-box, u_ring.clear_apply): counter 0 cleared 2 times for the clear accepted at 1817.345 ns, ring reset 2 ring cycles after it
   FAIL clear_once seed 5 period 1.111 ns: ERROR: clear_once probe (white-box, u_ring.clear_apply): counter 0 cleared 2 times for the clear accepted at 1157.345 ns, ring reset 1 ring cycles after it
   verilator: 1 tests, seeds 1 to 8, periods 1.111 ns and 1.0 ns: 0 passed, 16 failed, 1 s

On the fixed RTL every run passes, and the probe counts each clear by the delay from its
accepting edge to the second reset's first edge:

==============================  ======  ===============  ================
Delay, ring cycles              Lost    Applied once     Applied twice
==============================  ======  ===============  ================
0                               96      0                0
1                               60      36               0
2                               32      64               0
3 to 8                          0       96 each          0
==============================  ======  ===============  ================

A clear is lost only when its word had not left the node at the reset's first edge, which the
interface specification now states. The latest application came 24.433 ns after the accepting
edge. In the clean ``make signoff`` below, ``make fix_seeds`` passed the eleven tests at seeds 1 to
40 at both periods on the fixed RTL and bench (880 of 880) and ``clear_once`` with its probe at the
same seeds (80 of 80), and the eleven tests at seeds 1 to 10 in the four-state simulator (220 of 220). The sign-off bench holds ``clear_once`` at seeds 1 to 4 at both periods without the
probe, which a sign-off bench may not hold, and there its reads alone did not see the double
clear on the released RTL in the runs that were tried (16 of 16 passed).

The ECO
-------

``make fix`` runs the same script on each revision (``eco/fix.mk``). The patched RTL is
synthesized as its revision is, and the equivalence check compares it with the frozen netlist
point by point (mode ``settled``; tools/README.rst, *Functional ECO*). ``eco/fix_cones.py`` holds its
list against the cones: of 21,446 endpoints, 1,315 differ in structure (2,114 in the grade), all but
one of those are equal by the check, and the changed logic is the D cone of ``u_ring.config_fresh``
and the new ``u_ring.config_tag``. In the first clean run below (commit ``43d4eb4``) the comparison
was made by ABC's ``cec`` in place of the equivalence check; the check, run afterwards on that run's
netlists, gave the same changed point and new register for all three revisions, every later stage of
``make fix`` was kept, its inputs unchanged in content, and the second clean run (commit ``2cb8f6a``)
made the comparison with the check from the start.
Both cones, from the patched netlist back to registers and ports that the frozen layout has,
are mapped onto the spare masters alone, and ``eco/fix.tcl`` takes the nearest free spare of
each master by query, moves its inputs from the tie net to the cone, moves ``config_fresh``'s D
to the cone's output, and gives ``config_tag`` to a ``ring_clk`` spare flop. Only the nets that
change are routed, on M2 to M4, in a session where every other net is held as special wiring,
and their wiring is spliced into the start DEF. A script then checks that every other net's
wiring equals the start's.

==============================  ===========================  ===========================  ===========================
Figure                          Base                         ECO revision                 1.0 GHz grade
==============================  ===========================  ===========================  ===========================
spare gates used                11                           11                           12
spare flops used                1 (``spare_ring_ring_clk_    same                         same
                                flop_0``)
clusters drawn on               ring, band_7_0, band_7_1     ring, band_7_0, band_7_1     ring, band_7_1
nets rerouted                   23                           23                           23
other nets, wiring unchanged    27,067                       27,074                       26,844
cells added, removed, moved,    0                            0                            0
resized
layers changed (masks)          M1, V1, M2, V2, M3, V3,      same                         same
                                M4, V4, M5
layers unchanged                M6 to M9, V5 to V9           same                         same
==============================  ===========================  ===========================  ===========================

On the base and the ECO revision the cones took 3 NAND2, 3 NOR2, 2 AOI21, 2 inverters and one
AO22; the ring node's cluster held all but one NAND2, one NOR2 and one AOI21, which came from the
two band clusters beside it. The grade's synthesis gave other cones, 4 inverters, 3 NAND2, 2 NOR2,
2 AO22 and one XNOR2, of which one NAND2 came from ``band_7_1``. No cell was missing on any
revision. M5 and V4 change because a copy of ``ring_rst_n`` that the fix reads loses
its old wiring there when it is routed again. M1 changes because every new V1 via has its bottom
enclosure on a cell pin, on M1; the fixed configurations' ``frozen`` tables therefore list M6 to
M9 and V5 to V9 as unchanged and leave M1 out, which is open (see Status).

``make fix_case`` on the base's fix of the same run saw each of the fix's own checks fail on its bad
input: the comparison of the frozen netlist with itself found nothing changed and stopped; run again
on a copy of that build once the comparison took the equivalence check's list, it also refused the
list with its differing point dropped ("the equivalence check missed 1 points that random patterns or
a new register tell apart: u_ring.config_fresh$_SDFF_PP0_/D"), and the difference search given one
second failed (exit 2, no answer); the ECO
script stopped before any change on a plan that needs forty times the gates ("the spares cannot make
the fix, missing: 22 NAND2x1_ASAP7_75t_R (needs 120, 98 free); ..."), the wiring check refused a final
DEF with one other net moved ("1 unlisted nets differ, such as ['_08740_']"), and the equivalence of
the fixed netlist with the unpatched RTL ended without an answer (exit 2 after 162 s), which counts as
a failure, since the two differ only after a ring handshake that follows a reset, deeper than the
search reaches.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``43d4eb4`` built the fixed
revisions after the three layouts and gave SIGNOFF PASS on all six; a second, of commit ``2cb8f6a``,
built the same fixed layouts byte for byte (the GDS apart from time stamps) and gave the same verdicts:

.. code-block:: text

   SIGNOFF PASS bpu_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bpu_eco_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bpu_1ghz_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       15 of 15 items passed       (bpu_fix, bpu_eco_fix: base_layers, clock_tree, ports,
                                                   pins, pin_order, outline, and M6 to M9, V5 to V9;
                                                   bpu_1ghz_fix 13 of 13, without M6 and V5)
   PASS  equiv        6 of 6 items passed         (the fixed netlist against the patched resynthesis)
   PASS  crossings    5 of 5 items passed         (config_tag on spare_ring_ring_clk_flop_0, listed)

The grade's ``frozen`` table in those runs left M6 and V5 out, and its reason said that the grade's
changed nets reach M6; but the grade's fix changes nothing above M5, as its wiring check shows. Its table
names them since commit ``474afc3``; ``signoff run --only frozen`` on the second run's grade fix passed
15 of 15 items with them, and so did its release run (``doc/release.rst``, *Release 1.3*).

The sign-off command's ``frozen`` figures are 0 cells added, removed, resized or moved and 23 nets
rerouted on each. The project's equivalence run proved each fixed netlist equal to the patched RTL
(``make fix``, about 11 s each).

=======================  ====================  ====================  ====================
Figure                   ``bpu_fix``           ``bpu_eco_fix``       ``bpu_1ghz_fix``
=======================  ====================  ====================  ====================
setup at SS              +81.5 ps (+80.4)      +34.0 ps (+34.0)      +58.1 ps (+58.1)
hold at FF               +6.5 ps (+6.5)        +5.2 ps (+5.2)        +8.1 ps (+8.1)
shift setup at SS        +727 ps (+901)        +720 ps (+899)        +710 ps (+792)
wire length              338,737 um            363,201 um            329,852 um
power                    142.0 mW              142.7 mW              153.4 mW
=======================  ====================  ====================  ====================

The figures in parentheses are the revision's before the fix. The worst shift-mode path is now the
new crossing from the tag's spare flop through five spare gates to ``u_ring.config_fresh``, which the
constraints bound to one core period in both modes, like every crossing in the block; it meets that
bound by over 700 ps.

Port trials of clear_once
-------------------------

Without its probe, ``clear_once`` had passed on the released RTL in all 16 runs tried, because
its reads allow every order of the events that fall within 5 ring cycles of a clear. On the
released RTL the probe finds a clear applied twice only when the clear is accepted 4 to 6 ring
cycles after the first ring reset is released. It then leaves in the word loaded 6 edges after
the release, which is sent with the request at 1, and the second reset's first edge comes 1 to 3
edges after that load. The delay from the accepting edge to that first edge is therefore 1 to 5
ring cycles. The interface counts an event only from 5 ring cycles after the accepting edge, and
the second application comes about 4 ns after the reset's first edge. The ports can see it at a
delay of 5 alone.

The test now ends with 18 port trials, one for each counter and each offset from 1 to 6 ring
cycles after the release, in the core's initialization, at a delay of 5. Each trial drives 3
redirects on its counter before the clear and 16 from the first ``clk`` edge 5 ring cycles after
the accepting edge, one in each cycle, and none in between. The read over the ring must return
16, and 19 is named as a lost clear. The model's own check of the same read follows. Other tests
are unchanged, and their logs at seeds 1 and 2 (1.111 ns, fixed RTL) equal those of the bench
before the change, apart from file paths and wall times.

``make fix_bench_ports FIX_BENCH_JOBS=4`` runs ``clear_once`` without the probe at seeds 1 to 40
at both periods, on the released RTL and on the fixed RTL. Every released run failed in the trial
at offset 4, on 3 events cleared:

.. code-block:: text

   FAIL clear_once seed 1 period 1.111 ns: ERROR: ring cycle 1867: counter 0 read 13 over the ring, 16 if the clear accepted at 18507.345 ns was applied once: 3 events sampled 5 ring cycles or more after it were cleared, so the clear was applied again at the ring reset 5 ring cycles after it (or first applied that late)
   FAIL clear_once seed 3 period 1.111 ns: ERROR: ring cycle 1859: counter 1 read 13 over the ring, 16 if the clear accepted at 18417.345 ns was applied once: 3 events sampled 5 ring cycles or more after it were cleared, so the clear was applied again at the ring reset 5 ring cycles after it (or first applied that late)
   verilator: 1 tests, seeds 1 to 40, periods 1.111 ns and 1.0 ns: 0 passed, 80 failed, 15 s
   verilator: 1 tests, seeds 1 to 40, periods 1.111 ns and 1.0 ns: 80 passed, 0 failed, 17 s

The same bench was built with the probe and run on the released RTL at seeds 1 to 8 at both
periods with ``+max_errors=100000``, so that no run stopped at its first error. Each of the 48
port failures (3 in each run, one for each counter) named the counter and accepting edge of a
clear that the probe saw applied twice at a delay of 5. The probe saw no other double clear in
the port trials.

============================================================  ==========  ==========
Run                                                           Released    Fixed
============================================================  ==========  ==========
``fix_bench_ports``, no probe, seeds 1 to 40, both periods    0 of 80     80 of 80
``fix_bench``, with probe, seeds 1 to 8, Verilator            0 of 16     16 of 16
``fix_bench``, with probe, seeds 1 to 2, simulator            0 of 4      4 of 4
``clear_once`` with probe, seeds 1 to 40, both periods        not run     80 of 80
============================================================  ==========  ==========

The extra bench's eight runs (seeds 1 to 4 at 1.111 and 1.0 ns) are among those of the first row.

In ``make fix_bench`` the probe's table keeps its rows except at delay 5, which now also holds
the port trials' clears (384 applied once, 288 of them from the port trials). The latest
application was 24.441 ns after the accepting edge, and 24.443 ns at seeds 1 to 40. The runs
now end at 22 to 23 us of simulated time.

The ports still miss the double clears at delays 1 to 4, which are most of those that the
random trials make. In the 16 released runs above the probe counted these in the random
trials:

========================  ===  ===  ===  ===  ===
Delay, ring cycles        1    2    3    4    5
========================  ===  ===  ===  ===  ===
Clears applied twice      8    14   27   14   8
========================  ===  ===  ===  ===  ===

The reads of the random trials saw none of the 71, including the 8 at delay 5. At the port trials'
delay the margin is 3 ``clk`` cycles, between the first edge that the interface counts and
the second application. One delay step less, the second application comes before that edge.
The probe's run in ``make fix_bench`` remains the only test of delays 1 to 4. The sign-off
command was not run on the fixed configurations, whose layouts were not built here.

Seeds 1 to 200
~~~~~~~~~~~~~~

At seeds 41 to 200 ``make fix_bench_ports`` stopped on its released runs, because 7 of 320
failed first on a count read in the random trials rather than on a port trial:

.. code-block:: text

   FAIL clear_once seed 104 period 1.111 ns: ERROR: ring cycle 395: counter 2 read 56, range 57..107, 141 events since the last core reset
   fix_bench: a run on the released RTL in verilator failed on something else

The model's range counts as certain every event sampled from 5 ring cycles after a clear's
accepting edge, so a second application at a ring reset 5 ring cycles after the clear takes
events that the range counts and the read falls below it. The released RTL was run with the
probe at seeds 1 to 200 at both periods with ``+max_errors=100000``, which kept every error.
Apart from the probe's own, its runs gave exactly the errors of the same bench without the
probe, in the same order: 1,200 port trial reads of 13 for 16 and 7 count reads one below the
range (seeds 104, 116, 164, 165, 174, 181 and 190, all at 1.111 ns, all on counter 2). For each
of the 1,207 the counter's clear still open at the read was one that the probe saw applied twice
with the ring reset 5 ring cycles after it. The random trials applied 209 clears twice at that
delay (124 at 1.111 ns, 85 at 1.0 ns), and their reads saw 7 of them.

The target now counts both outcomes as the fault. Since an event that the counter drops reads as
short too, each run that failed first on a count read below its range is run again with the
probe and every error kept, and the probe must report the open clear on that counter as applied
twice. Its seeds default to 1 to 200, and on a clean build folder with 6 jobs it took 159 s
against 79 s at seeds 1 to 40. The runs themselves took 57 s against 14 s, and the rest of the
difference is the third bench build, the one with the probe, and its 7 runs.

=====================================================  ==========  ==========
``fix_bench_ports``, seeds 1 to 200, both periods      Released    Fixed
=====================================================  ==========  ==========
runs failed first on a port trial's read               393         0
runs failed first on a count read below the range      7           0
runs passed                                            0           400
=====================================================  ==========  ==========

Each check was seen to fail on a bad input planted in a copy of the released RTL for the run
alone. A THRESHOLD read with bit 0 inverted failed all 400 released runs on its packet data, and
the target stopped with "failed on something else". That input stays as
``tests/cases/threshold_read_flipped.patch``, and ``make fix_bench_ports_case`` runs it at seeds 1
and 2 in CI. A counter 2 that stops at 30 failed all 400
on a count read below the range, and the target stopped at the first of them, seed 1, where the
probe reported the open clear as lost. A bench with the probe that did not build stopped the
target too. The ports cannot tell a second fault that only adds to a double clear's shortfall.
A counter 2 that dropped one event at 50 failed 53 runs first on a count read 1 or 2 below the
range, each behind a clear applied twice, and the target passed. The port trial reads are not
run again with the probe in the target. The 1,200 above are their only check at these seeds.
