Hinsdale-BPU release 1.0
========================

Release 1.0 holds both revisions of the block ``bpu``: the base revision and the ECO revision that
moves the refill exit to the eastern third of the south edge and tightens the redirect and prediction
budgets to 55% and 50%. Both were rebuilt by ``make signoff`` from a clean checkout of commit
``d5fd137`` and gave SIGNOFF PASS, and the project's own checks passed on both. The figures are those of
``runs/outline_3to2.rst``, ``runs/eco.rst`` and ``runs/signoff.csv``, which that run wrote and commit
``22264f4`` holds. The release runs, ``signoff run signoff/bpu.toml --release`` and ``signoff run
signoff/bpu_eco.toml --release``, then ran in the project beside its locked limits, on layouts that the
flow rebuilt byte for byte, and compared the lock and the recorded figures with nothing open:

.. code-block:: text

   PASS  lock         2 of 2 items passed         (bpu; bpu_eco 1 of 1)
   PASS  record       44 of 44 items passed       (each)
   SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Contents
--------

======================================  ==========================================================
Item                                    Where
======================================  ==========================================================
RTL, frozen                             ``rtl/``, with the register file and clock-gate models in ``sim/``
Testbench and reference model           ``tb/``, runs listed in ``design.json``
Constraints by mode                     ``sdc/``; the ECO's functional mode in ``eco/bpu_eco_func.sdc``
Flow, synthesis to GDS                  ``Makefile``, ``flow/``, ``tools/``
ECO script                              ``eco/``, run by ``make eco`` on the base's routed database
Sign-off configurations                 ``signoff/bpu.toml``, ``signoff/bpu_eco.toml``, locked limits
Own checks and their bad inputs         ``scripts/``, ``tests/cases/``
Hand-off views                          built by ``make views`` into ``build/views/`` (base) and
                                        ``build/views_eco/`` (ECO): GDS, LEF, Liberty at SS, TT and
                                        FF, netlists with and without supplies, SPEF at each corner,
                                        and SDC by mode as written and after the tree
Documents                               ``doc/``: specification, interface, design review,
                                        verification plan, integration notes
======================================  ==========================================================

The views, databases, GDS and SPEF are not committed. They rebuild from this commit with ``make final``,
``make eco`` and ``make views``; the flow gave byte-identical DEFs of both revisions on two builds.

Known limitations
-----------------

These are open without failing any check, and are described in the integration notes and the design
review: the packets inside a ring node when its own ring reset starts are lost (row R2-3); paths,
power and drop through the register files rest on their typical-only view; the register files have
no layout, so the GDS holds them as empty cells; two mutants survive with no catching test.

Release 1.1
===========

Release 1.1 adds the 1.0 GHz grade ``bpu_1ghz`` beside the two 900 MHz revisions of release 1.0, which it
keeps as they were. All three were rebuilt by ``make signoff`` from a clean checkout of commit ``2a905a3``
beside the locked limits, which ran the sign-off command and the project's own checks on each and recorded
the figures (commit ``c21205f`` holds ``runs/signoff.csv``). The base and the ECO revision rebuilt to DEFs
byte for byte equal to release 1.0's and gave SIGNOFF PASS again. The grade passed every layout, timing,
power and drop check and is SIGNOFF OPEN: it is not signed off, because one requirement of the locked
testbench fails at 1.000 ns (``runs/grade_1ghz.rst``, ``tb/pending``). Its best figures are setup
+68.1 ps at SS and hold +7.3 ps at FF at 1.000 ns.

The release runs, ``signoff run signoff/NAME.toml --release`` for each of the three, ran in the project at
commit ``c21205f`` beside its locked limits on the same layouts (the flow rebuilds them byte for byte), with the lock and the
recorded figures compared. The base and the ECO revision passed with nothing open. The grade's release
run fails, as it must while items are listed: the release bars take no open item, and its four open checks
fail there; every other check, the lock and the record passed.

.. code-block:: text

   PASS  lock         3 of 3 items passed         (bpu, bpu_1ghz; bpu_eco 2 of 2)
   PASS  record       44 of 44 items passed       (each of the three)
   SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL  bench        15 of 16 items passed       (bpu_1ghz: run test=reset_core)
   SIGNOFF FAIL bpu_1ghz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim;
         not applicable: frozen, antenna, rebuilt, levels, faults

What changed since 1.0
----------------------

- The 1.0 GHz grade: the same RTL laid out fresh at 1.000 ns on the ECO revision's interface, budgets and
  pins and release 1.0's outline (``make final GRADE=1ghz``, ``signoff/bpu_1ghz.toml``,
  ``design_1ghz.json``, ``sdc/bpu_1ghz_*.sdc``, ``flow/bpu_1ghz/``), with its views in
  ``build/views_1ghz/``.
- The crossing bound between ``clk`` and ``ring_clk`` follows the functional core period
  (``sdc/bpu_period.sdc``) in both modes instead of a typed 1111 ps; for the 900 MHz revisions it is the
  same 1.111 ns.
- Open items are listed in ``tb/pending``, beside the locked testbench; ``signoff/pending`` is gone.
- Own checks: the floorplan check takes the exit's third, the outline check a fixed die, and a new check
  compares a layout's pins with the ECO revision's, each with a bad input that must fail.
- The integration notes give the ECO revision's netlist difference as the run found it: 11 buffers added
  and 21 cells resized.

Known limitations
-----------------

Those of release 1.0, and: the 1.0 GHz grade is not signed off while the locked testbench's
``reset_core`` requirement fails at 1.000 ns; its hold margin at FF is as thin as the 900 MHz revisions'.

Release 1.2
===========

Release 1.2 signs off all three configurations: the base and ECO revisions at 900 MHz and the 1.0 GHz
grade ``bpu_1ghz``. One RTL change went in, to the ring node, and all three were rebuilt from it. The
figures come from ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``2c97481``
beside the locked limits, which gave SIGNOFF PASS on each with nothing open and recorded the figures
(commit ``5c8dda3`` holds ``runs/signoff.csv``), and from the project's own checks, which passed on each.
A second clean ``make signoff`` of commit ``5c8dda3`` rebuilt the three DEFs byte for byte and gave the
same verdicts (``runs/seed_regression.rst``).

The release runs, ``signoff run signoff/NAME.toml --release`` for each of the three, ran on the clean
checkout of ``5c8dda3`` beside its locked limits on the layouts of that second run, with the lock and the
recorded figures compared, and passed with nothing open:

.. code-block:: text

   PASS  lock         2 of 2 items passed         (bpu, bpu_1ghz; bpu_eco 1 of 1)
   PASS  bench        16 of 16 items passed       (each of the three)
   PASS  record       46 of 46 items passed       (each of the three)
   SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` on the same layouts wrote the hand-off views of all three, and its read-back check and
``make views_case`` passed; the models' ``minimum_period`` arcs of ``clk`` at SS are 1,007.21 ps (base),
1,072.55 ps (ECO) and 952.54 ps (grade), within 0.11 ps of the check's own timer (integration notes,
*Views*).

What changed since 1.1
----------------------

- Testbench: a seed regression (``make seeds``, in CI with its planted fault, ``make seeds_case``) ran
  every test at seeds 1 to 40 at 1.111 and 1.000 ns and found 41 failing runs in five classes. Three were
  stimulus that random traffic did not always build (``reset_core``, ``shared_code``, ``bypass``), one
  a counting window (``collision``), and one a fault of the design with a model window one ring cycle
  short (``reset_ring``). Each cause and fix is in the verification plan, *Seed regression*. No
  requirement of the bench was removed and no bound lowered. Counter reads in ``reset_ring``, ``ring``
  and ``collision`` are now exact in quiet traffic, so a counter that gains or drops one event fails.
  The 41 cases are an extra bench in each sign-off configuration, which the coverage and mutant checks
  run.
- RTL: in the ring node (``rtl/bpu_ring.sv``), a counter clear accepted after a ring reset, before the
  ring side had the core's clear toggles, was held up to 53.9 ns and lost events that the interface
  says are always counted (``reset_ring`` at seed 8, 1.000 ns, and ten other seeds). Such a clear now
  goes out at once as a direct clear (design review R3-2). No other unit changed. The synthesized
  netlist went from 17,738 to 17,609 cells (17,761 to 17,676 for the grade).
- Pins: the base takes every pin from release 1.0's base layout (``flow/bpu/pin_plan.tcl``), so that
  the rebuilt layouts keep the interface a top holds; the pin check runs on every revision.
- Hand-off models: each model's ``minimum_period`` arcs of ``clk`` and ``ring_clk`` are the timer's
  register-to-register minimum periods on the routed netlist (``flow/views_period.tcl``), where the
  views of release 1.1 gave the constraint's period. The view check compares the SS arc with its own
  timer's within 3 ps and fails on a model whose arc is the constraint's period (``make views_case``).
- The pending list is gone: nothing is open.

Known limitations
-----------------

Those of release 1.0, and: a second ring reset within about three ring cycles of a direct clear may
apply the clear twice (design review R3-2); the 41 seeded cases run in the coverage and mutant checks
but not at gate level; the ECO revision's hold margin at FF is 2.2 ps; the models' minimum periods, on the
router's extraction, are 3.0 to 25.0 ps slower than sign-off's timing (integration notes, *Views*).

Release 1.3
===========

Release 1.3 adds spare cells to all three layouts and a fixed revision of each, made by a metal-only
ECO from those spares, and signs off all six: ``bpu``, ``bpu_eco`` and ``bpu_1ghz``, and ``bpu_fix``,
``bpu_eco_fix`` and ``bpu_1ghz_fix``. A top should take the fixed revision of the revision it
integrates, in the same place and with the same abstract. The figures come from ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``2cb8f6a`` beside the locked limits, which
rebuilt the six layouts, ran the release regressions, gave SIGNOFF PASS on each, recorded the figures
(``runs/signoff.csv``) and ran the project's own checks on each, all of which passed, the floorplan
check 18 of 18 items on the legal placement and the final layout of the base and the grade
(``runs/spare_cells.rst``, ``runs/fix_clear_once.rst``).

An earlier clean run, of commit ``43d4eb4``, built the same six layouts (DEFs, netlists and parasitics
byte for byte; the GDS files differ only in their time stamps) and recorded the same figures. In it the
clock check had stopped on all six on the spare gates' unloaded outputs; mended (commit ``d97148a``),
it passed on that run's parasitics, as it did inside the second run.

After the second run, ``bpu_1ghz_fix``'s ``frozen`` table gained M6 and V5, which the grade's fix
leaves unchanged like the other two (commit ``474afc3``); both clean runs had judged it without them
(13 of 13 items), and its release run below judged them (15 of 15).

The release runs, ``signoff run signoff/NAME.toml --release -j 2`` for each of the six, ran on the
first run's layouts and record, in its checkout brought to commit ``11aaee1`` (which changed documents
alone), beside the locked limits, six side by side in 5,097 to 5,246 s, and passed with nothing open:

.. code-block:: text

   PASS  lock         2 of 2 items passed         (bpu, bpu_1ghz; the other four 1 of 1)
   PASS  frozen       15 of 15 items passed       (bpu_fix, bpu_eco_fix; bpu_1ghz_fix 13 of 13,
                                                   bpu_eco 5 of 5)
   PASS  record       46 of 46 items passed       (each of the six)
   SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_eco_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_1ghz_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults

A first set of these runs, started on the same layouts, was cut off at about 68 minutes with every
check that had ended passing; the runs above are a second, complete set.

A third set ran on the second clean run's layouts and record, in its checkout brought to commit
``474afc3``, six side by side. ``bpu_eco``, ``bpu_1ghz``, ``bpu_fix`` and ``bpu_eco_fix`` passed
with nothing open (4,780 to 4,944 s), with the same items as above. ``bpu_1ghz_fix`` ran with M6 and
V5 in its ``frozen`` table and passed with nothing open (``PASS  frozen  15 of 15 items passed``;
``SIGNOFF PASS bpu_1ghz_fix: 30 passed``). In ``bpu``
the routing check's rules item failed to run: the kernel's out-of-memory killer stopped its router
session ("openroad exited with -9"), with six runs sharing 47 GB, and every other check passed; the
run was repeated alone (``-j 4``) and passed with nothing open in 2,380 s (``PASS  routing  6 of 6
items passed``; ``SIGNOFF PASS bpu: 29 passed``). So the third set passed on all six as well.

``make views`` wrote the hand-off views of all six on layouts byte for byte equal to these, from the
first clean run of commit ``556f768``; the read-back check passed on each, and each fixed revision's
abstract equals its revision's pin for pin. The models' ``minimum_period`` arcs of ``clk`` at SS are
1,004.19 ps (base), 1,084.01 ps (ECO) and 948.22 ps (grade), the fixed revisions' within 0.01 ps
(integration notes, *Views*).

What changed since 1.2
----------------------

- Spare cells: 49 clusters of 16 gates, two flops and a tie cell (935 cells) stand beside each unit's
  control registers, two of them in the ring node with six ``ring_clk`` flops, and at most 20 um apart
  over the middle band, the interface strips and the macro channels, out of the refill fences and each
  macro's keep-out (specification, *Spare cells*). The three layouts were rebuilt with them from the
  frozen RTL, the ECO revision by its unchanged script; synthesis, the floorplan, the die and the pins
  are those of release 1.2.
- Fixed revisions: ``eco/fix_clear_once.patch`` fixes design review R3-2 on a copy of the RTL, and one
  script (``make fix``) wires the changed cones from the nearest free spares of each revision's routed
  layout and routes only the 23 nets it changes, with every cell, place and fill unchanged. The
  interface specification states which clears a ring reset may still lose, and the integration notes
  list the double clear as an erratum of the unfixed layouts.
- Testbench: ``reset_ring`` builds its threshold case after the ring reset (design review R3-3), and
  its 14 failing runs of seeds 61 to 400 joined the seeded runs, now 55. A release rests on ``make
  seeds_release`` (seeds 1 to 200 at both periods), which ``make signoff`` runs. The fixed revisions'
  bench adds ``clear_once``, which fails on the released RTL and passes on the fixed one
  (``make fix_bench``).
- Fix flow: the fix's changed registers are the points that the equivalence check finds different
  between the frozen and the patched netlists, held against the cones' structure and random patterns;
  the first clean run used ABC's combinational check for that step, with the same result.
- Checks: the floorplan check judges the spares (mix, ties, clocks, places and the reach of the
  spread) and now judges the macro keep-out on legal cells, which its row test had never done; the view
  check counts the spares' unloaded outputs apart; the fix has its own checks on bad inputs (``make
  fix_case``). The design review has rows R3-3 and R4-1 to R4-7 from a review of the spare plan and the
  fix.

Known limitations
-----------------

Those of release 1.2 except the double clear, which the fixed revisions do not have, and:

- The fix changes M1 as well as V1 to V4 and M2 to M5: each new V1 via has its bottom enclosure on a
  cell pin, and ASAP7's pins are on M1, so the fixed configurations' ``frozen`` tables list only M6 to
  M9 and V5 to V9 as unchanged. Keeping M1 would need every spare pin wired up to M2 before tapeout and a
  router that keeps every via of a rerouted net.
- A clear that the ring still has in progress when a core reset ends is applied again, in every
  revision (design review R4-7).
- The sign-off bench runs ``clear_once`` without its probe, which a sign-off bench may not hold, and
  there the reads alone do not see the double clear; ``make fix_bench`` does.
- The ECO revision's setup margin at SS is +34.0 ps (+63.3 ps in release 1.2), on an L2 path between
  register files, and its models' minimum period at SS is 1,084.01 ps against the 1,111 ps period.

Release 1.4
===========

Release 1.4 adds the low-power revision ``bpu_lp`` beside the six configurations of release 1.3, which
it keeps as they were. ``bpu_lp`` is the fixed revisions' RTL with each register file's clock pins
behind gates of their own (specification, *Register-file clock gates*), laid out fresh from synthesis
at 900 MHz with the ECO revision's interface, 1,579 pins and budgets on release 1.0's outline. Its
power at the workload is 81.0 mW against the ECO revision's 142.7 mW, under the locked goal of
100 mW (``runs/power_recovery.rst``). For the current tapeout a top takes ``bpu_eco_fix`` (or
``bpu_1ghz_fix`` for the 1.0 GHz part), a metal-only change of the layout it has. For the next
tapeout it takes ``bpu_lp``, in the same place and with the same abstract, which needs every mask.

The figures come from ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``e7d6e10`` beside the locked limits (159.5 min), which rebuilt all seven layouts, ran the release
regressions (``make seeds_release`` 4,400 and 880 runs, ``make fix_bench``, ``make fix_bench_ports``,
``make fix_seeds``, and ``make lp_seeds`` 4,400 and 880 runs on the gated RTL, each target passing), gave
SIGNOFF PASS on each, recorded the figures (``runs/signoff.csv``, which gained the rows of ``bpu_lp``
and kept every other row) and ran the project's own checks on each, all of which passed, the floorplan
check 19 of 19 items on both stages of ``bpu_lp``. The six released DEFs came out with the sha256 of
release 1.3. A first clean run of commit ``7f87650``, which ran the seven sign-off runs side by side,
lost the routing check of ``bpu_1ghz``, ``bpu_1ghz_fix`` and ``bpu_lp`` to the kernel's out-of-memory
killer and was stopped; ``make signoff`` now runs four at a time.

.. code-block:: text

   SIGNOFF PASS bpu_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  power        4 of 4 items passed      (power_mw 80.98)
   PASS  goals        3 of 3 items passed      (power_mw at most 100.0, die 18,382 um2, rate 100%)
   ok   macro_clock_gates      40 of 40 macro clock pins on a gate of their own, farthest 4.5 um, limit 6.0

``make views`` wrote the hand-off views of all seven on layouts byte for byte equal to these; the
read-back check passed on each, and ``bpu_lp``'s abstract equals the ECO revision's pin for pin. Its
model's ``minimum_period`` arc of ``clk`` at SS is 1,054.68 ps.

The release runs (``signoff run signoff/NAME.toml --release -j 3``, four at a time, the command lines of
``make release``) passed on all seven. They ran on a clean checkout of commit ``cafe422``, which differs
from ``e7d6e10`` only in the record and the script that tabulates its power figures, the README and
the documents. Its ``make signoff`` rebuilt all seven
layouts, the six released ones to the DEF sha256 above, and passed the release regressions again
(``make seeds_release`` 4,400 and 880 runs, ``make fix_bench``, ``make fix_bench_ports`` 80 failing on the
released RTL and 80 passing on the fixed RTL, ``make fix_seeds``, ``make lp_seeds`` 4,400 and 880 runs,
``make lp_seeds_probe`` 88 of 88). Its sign-off runs had been given ``--record`` and ``--release``
together, which the sign-off command refuses (SIGNOFF ERROR: a release compares its figures with the
record, which is written in a run of its own), so they judged nothing and that run's own checks, which
read their reports, failed; ``make release`` now runs the release runs after ``make signoff``. Each
release run compared its figures with the record of the clean run of ``e7d6e10``, all 46 equal, and
took 46 to 50 minutes. The project's own checks, run afterwards on those layouts with the release runs'
netlists and parasitics (the calls of ``make signoff``), passed on each: 30 of 30 a layout, the
floorplan check on both stages of the base, the grade and ``bpu_lp``, and the ECO checks.

The release runs' verdicts:

.. code-block:: text

   SIGNOFF PASS bpu_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_eco_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_1ghz_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       46 of 46 items passed      (each of the seven)

What changed since 1.3
----------------------

- RTL: the parameter ``GATE_TABLE_CLOCKS`` of ``bpu`` gates each register file's ``rclk`` and
  ``wclk`` in ``bpu_sram`` by the macro's own enables, and the PHT read clocks by the bank that the
  lookup selects. It is off in the six released configurations, whose synthesized netlists and DEFs
  came out byte for byte as in release 1.3 (DEF sha256 ``98bae120``, ``5a2b0043``, ``7256a7dc`` for
  the base, the ECO revision and the grade, ``69cdf1a6``, ``097763b8``, ``3b467a29`` for their fixed
  revisions), and on in ``bpu_lp`` through ``eco/lp_gate_table_clocks.patch``.
- Layout: ``make lp`` builds ``bpu_lp`` in ``build/flow_lp/``, with each gate placed by query beside
  its macro's clock pins and held there through global placement (``flow/gates.tcl``). The floorplan
  check judges the gates (``macro_clock_gates``, with a moved-gate case).
- Review: rows R5-1 to R5-5 of the design review come from a review of the gating plan, and the
  specification carries their fixes.
- Testbench: the fixed revisions' ``clear_once`` adds port trials that read back a clear applied
  twice, so it fails at the ports on the released RTL (``make fix_bench_ports``: 80 of 80 runs) and
  passes on the fixed RTL (80 of 80). The gated RTL runs at seeds 1 to 200 (``make lp_seeds``), and
  with a clock probe and a planted fault in CI (``make lp_seeds_probe``, ``make lp_seeds_case``).
- Flow: ``make signoff`` builds and judges all seven, four sign-off runs at a time, since seven side
  by side ran the machine out of memory. ``make release`` then runs the release run of each on the
  same layouts, four at a time. ``make idle_power`` gives the timer's idle power of a layout.
- CI: ``.ci/run`` names the machine's flow installation when the environment leaves ``FLOW_HOME``
  unset, and the install step stops on a missing kit platform; a clone run with no environment but
  the path had failed 11 of 31 steps on the first missing Liberty file before that.

Known limitations
-----------------

Those of release 1.3, except that the sign-off bench's ``clear_once`` now fails at the ports on the
double clear, and:

- At the ports, ``clear_once`` sees a second application of a clear only when it comes 5 ring
  cycles after the clear; at 1 to 4 ring cycles no event can fall between the two within the
  interface's read window, and only the probe's run (``make fix_bench``) sees it.
- The LHT and BRT read clocks are gated by the table read enable, not by bank, because their bank
  is known only with the taken select late in L2; at the workload they save little.
- The idle power is the timer's, with the inputs and clock-gate enables held still by hand, and not
  from a simulated idle run.
- A PHT bank that no lookup has selected holds unknown read data in a four-state simulation
  (design review R5-4); a four-state bench run of the ``bpu_lp`` netlist is not part of any target.

Release 1.5
===========

Release 1.5 adds the compact derivative ``bpu_compact`` beside the seven configurations of release
1.4, which it keeps as they were. ``bpu_compact`` is ``bpu_lp``'s RTL, the same patched copy that
``make lp`` builds, laid out fresh from synthesis at 900 MHz on a die of 152.28 x 101.52 um
(15,459.5 um2, 84.1% of release 1.0's 18,381.7 um2), under the locked goal of 15,624 um2 (the
specification's *Compact outline*, ``runs/area_recovery.rst``). Its ports, budgets, constraints,
pin names, sides, layers and bit orders are ``bpu_lp``'s, and its pins stand in the same order on
its smaller edges. Its power at the workload is 80.8 mW under the goal of 100 mW. For the current
tapeout a top takes ``bpu_eco_fix`` (or ``bpu_1ghz_fix`` for the 1.0 GHz part); for the next it takes
``bpu_compact``, or ``bpu_lp`` where the floorplan keeps release 1.0's slot.

The figures come from ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``e581903`` beside the locked limits (82 min). It rebuilt all eight layouts, ran the release
regressions (``make seeds_release`` 4,400 and 880 runs, ``make fix_bench``, ``make fix_bench_ports``
400 failing on the released RTL and 400 passing on the fixed RTL, ``make fix_seeds``, ``make
lp_seeds`` 4,400 and 880 runs, ``make lp_seeds_probe`` 88 of 88), gave SIGNOFF PASS on each, recorded
the figures (``runs/signoff.csv`` gained the rows of ``bpu_compact`` and kept every other row equal) and
ran the project's own checks on each, all of which passed. The DEF sha256 of the eight layouts:

==================  ============  ==================  ============
Configuration       DEF sha256    Configuration       DEF sha256
==================  ============  ==================  ============
``bpu``             ``98bae120``  ``bpu_fix``         ``69cdf1a6``
``bpu_eco``         ``5a2b0043``  ``bpu_eco_fix``     ``097763b8``
``bpu_1ghz``        ``7256a7dc``  ``bpu_1ghz_fix``    ``3b467a29``
``bpu_lp``          ``5c8808d6``  ``bpu_compact``     ``d8ac0fca``
==================  ============  ==================  ============

The first seven are those of release 1.4. A first clean run of the same commit in a folder that
could not see the locked limits judged the lock not applicable and was stopped after its first four
sign-off runs; the run above was made beside them.

.. code-block:: text

   SIGNOFF PASS bpu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed      (setup +76.5 ps at SS, hold +5.8 ps at FF)
   PASS  ir           2 of 2 items passed        (0.73%)
   PASS  goals        3 of 3 items passed        (die_area_um2 15459 at most 15624, power_mw 80.808 at most 100)
   PASS pin_order       1579 pins judged along their sides, 0 out of the reference's order []
   ok   macro_clock_gates      40 of 40 macro clock pins on a gate of their own, farthest 3.1 um, limit 6.0

The release runs (``make release``: ``signoff run signoff/NAME.toml --release -j 3``, four at a time)
passed on all eight in 61 min, on the layouts of that run in the same checkout brought to commit
``0d65da6``, which adds the record and nothing else. Each compared the lock and its 46 figures with the
record, all equal.

.. code-block:: text

   SIGNOFF PASS bpu_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_eco_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_1ghz_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       46 of 46 items passed      (each of the eight)

What changed since 1.4
----------------------

- Layout: ``make compact`` builds ``bpu_compact`` in ``build/flow_compact/`` from ``flow/bpu_compact/``.
  The ECO revision's pin plan is moved onto the new edges in order and inside each bus's third
  (``flow/pins_moved.tcl``). The spread spare clusters are reserved through global placement, and the
  spares and register-file clock gates are fixed on their rows before legalization, in this
  configuration alone (``flow/spares.tcl``). The seven released layouts are unchanged.
- Plan and review: the specification's *Compact outline* derives the outline from ``bpu_lp``'s
  measured cells, regions, global-route usage and pins (``make figures``), and design review rows
  R6-1 to R6-18 come from its review.
- Checks: ``scripts/check_pin_order.py`` judges every pin's name, side, layer and order on the
  layout's own die against the ECO revision's plan, and each refill pin inside its third, with a
  swapped-pin case; the outline and floorplan checks take the compact derivative's own targets.
- Testbench runs: ``make fix_bench_ports`` counts a count read below its range as the double clear
  when the probe shows a clear applied twice behind it, and holds at seeds 1 to 200, with a planted
  THRESHOLD fault as its failing case (``make fix_bench_ports_case``).
- Flow: ``make signoff``, ``make release`` and ``make views`` cover all eight; ``make
  compact_pictures`` draws ``bpu_lp`` and ``bpu_compact`` at one scale. The README's table of other
  targets has a header of two columns, as its rows.
- CI: it reads ``bpu_compact``'s configuration with its lock and design checks and places it for its
  floorplan check with the swapped-pin case, 36 steps.

Known limitations
-----------------

Those of release 1.4, and:

- The restore path behind ``redirect_pending_tag`` through the checkpoints spread over the
  channels is the worst ``clk`` path of ``bpu_compact`` in the flow (+32.0 ps at SS) and is in no
  budget (design review R6-16).
- ``fix_bench_ports`` cannot tell a second fault that only adds to a double clear's shortfall from
  the double clear itself.
- The hand-off views of ``bpu_compact`` were built on the development build, whose DEF equals the
  clean run's; the other seven sets were not rebuilt in this release.

Release 1.6
===========

Release 1.6 mends three faults of the RTL and one constraint in all eight configurations and lays
each of them out again from synthesis (``runs/reset_repair.rst``). ``ring_in_ready``, ``fetch_ready``
and ``retire_ready`` are low in every cycle of their reset, so no port takes a transfer at a reset
edge, and a clear that the core applied before a core reset is no longer applied again after it
(design review rows R2-3 and R4-7). The register file's setup and hold checks are scaled by 1.45 at
SS as its delays are, and the core reset's input budget is 25% of the period (specification, *Port
budgets*), which the locked limits now allow. The ECO revision is made again by its script on the
new base, and each fixed revision by the metal-only script of row R3-2 on its new revision. For the
current tapeout a top takes ``bpu_eco_fix`` (or ``bpu_1ghz_fix`` for the 1.0 GHz part); for the next
it takes ``bpu_compact``, or ``bpu_lp`` where the floorplan keeps release 1.0's slot. Every
configuration's pins and outline are those of release 1.5.

The figures come from ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``4430633`` beside the locked limits (211 min, on a machine that also ran development sign-off runs, the hand-off views and CI). It rebuilt all eight layouts, ran the release
regressions (``make seeds_release`` 5,600 and 1,120 runs of the 14 tests, ``make fix_bench``, ``make
fix_bench_ports`` 400 failing on the released RTL and 400 passing on the fixed RTL, ``make fix_seeds`` 1,120, 80 with the probe and 280,
``make lp_seeds`` 5,600 and 1,120 runs, ``make lp_seeds_probe`` 112 of 112), gave SIGNOFF PASS on each,
recorded the figures (``runs/signoff.csv``) and ran the project's own checks on each. All passed but
the floorplan check of the grade's placed layout, which found spare flop
``spare_south_channel_1_0_0_clk_flop_1`` inside the keep-out of ``u_lookup.gen_brt[3]`` that it gives spares,
so the run stopped before that check of the grade's final stage (``signoff/pending``). The DEF sha256 of the eight layouts, which a development build of the same commits gave too:

==================  ============  ==================  ============
Configuration       DEF sha256    Configuration       DEF sha256
==================  ============  ==================  ============
``bpu``             ``30440b8a``  ``bpu_fix``         ``a7c1dfe1``
``bpu_eco``         ``7769bd94``  ``bpu_eco_fix``     ``8e28d118``
``bpu_1ghz``        ``d8795efc``  ``bpu_1ghz_fix``    ``0ba2cd14``
``bpu_lp``          ``e1a59e75``  ``bpu_compact``     ``af08fc17``
==================  ============  ==================  ============

.. code-block:: text

   SIGNOFF PASS bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bpu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bpu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bpu_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bpu_eco_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bpu_1ghz_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bpu_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bpu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL spare_places           1 spares in refill fences or macro keep-outs {spare_south_channel_1_0_0_clk_flop_1 in the keep-out of u_lookup.gen_brt\[3\].u_bank.u_macro}

The release runs (``signoff run signoff/NAME.toml --release -j 3``, the command lines of ``make
release``) ran on the layouts of that run, in a checkout of commit ``97aeece``, which adds to
``4430633`` only the README, the documents and a planted-fault case of the seed regression, with the
record that the run had written. All eight passed, each comparing the lock and its 46 figures with the record, all
equal:

.. code-block:: text

   PASS  record       46 of 46 items passed      (each of the eight)
   SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_eco_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_1ghz_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` wrote the hand-off views of all eight on a development build whose DEFs equal those
above, and the read-back check passed on each. The timing models now carry the register file's scaled
checks; their ``minimum_period`` arcs of ``clk`` are in the integration notes.

What changed since 1.5
----------------------

- RTL: each ready is its register ANDed with its domain's reset. A configuration word carries only
  the clears that flip in it, and a clear still unsent 4 ring cycles after its accepting edge is
  dropped with its toggle. ``eco/fix_clear_once.patch`` makes the same change on the new core-clear
  block. The review of the repair's first version found a fault in it before any layout was kept
  (design review R7-1).
- Constraints: the register file's checks take ``set_timing_derate -cell_check`` 1.45 at SS, the
  flow's two-corner sessions the fast corner's unscaled hold check, and ``rst_n`` 25% of the period.
- Flow: a buffer stands at each of the three gated outputs beside its pin, which the sign-off
  command's electrical check asks for.
- Testbench: ``reset_ring_ready``, ``reset_core_ready`` and ``reset_core_clear``, each failing on
  release 1.5, in every configuration's extra bench and in the seed regressions; every run checks the
  readies against the reset in the same cycle, and the model counts every event from edge s after a
  core reset outside the window of an earlier clear.
- Fixed configurations: the configuration tag's crossing names the spare ring-clock flop by pattern,
  since each layout's fix takes its own.
- Documents: the interface's port tables, Handshakes, Register ring, Configuration and counts, Resets
  and Where requests meet; the README's redirect-latency row; design review rows R2-3, R4-7 and R7-1
  to R7-3; the integration notes' reset budget, errata, ring-reset residual and model arcs.

Known limitations
-----------------

Those of release 1.5 but the re-application of a clear after a core reset (R4-7) and the packet taken
in at a ring reset edge, and:

- A read can return a count from before a direct clear when a core reset follows it soon after
  (design review R7-3), as in release 1.5.
- A clear accepted within two core cycles after a core reset ends is lost by a ring reset 3 ring
  cycles later (R7-2); the interface states it and no bench run covers it.
- The grade's placed layout has one spare flop inside a register file's spare keep-out, and its
  final stage's floorplan check was not run (``signoff/pending``).
- The three reset runs stand in the extra bench, which the sign-off command does not count at a
  release, because the bench's twelve runs are full.

Release 1.6.1
=============

Release 1.6.1 lays the 1.0 GHz grade out again, and makes its metal-only fix of row R3-2 again by its
script, with every spare outside the refill fences' and the macros' keep-outs (specification, *Spare
cells*). The grade's RTL, constraints, pins, outline and interface are those of release 1.6, and so is
every other configuration, whose layouts are release 1.6's byte for byte. For the 1.0 GHz part a top
takes the new ``bpu_1ghz_fix``; the advice for the other parts is that of release 1.6.

The figures come from ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``c505943`` beside the locked limits (146 min). It rebuilt all eight layouts, ran the release
regressions, gave SIGNOFF PASS on each, recorded the figures (``runs/signoff.csv``) and passed every
one of the project's own checks on each, with the floorplan check on the placed and the final stage of
the grade and on the final layout of ``bpu_fix`` and ``bpu_1ghz_fix`` (``runs/spare_keepout.rst``).
The DEF sha256 of the grade is ``e5cc5e5a`` and of ``bpu_1ghz_fix`` ``25e139e6``; the other six are
those of release 1.6.

.. code-block:: text

   SIGNOFF PASS bpu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bpu_1ghz_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ok   spare_places           0 spares in refill fences or macro keep-outs , 0 unit clusters over 10 um from their registers , farthest cell 15.2 um from a cluster (_18721_), limit 16.1

The release runs of the grade and of ``bpu_1ghz_fix`` (``signoff run signoff/NAME.toml --release -j 6``)
ran on the layouts of that run, in a checkout of commit ``75b551e``, which adds to ``c505943`` only the
record that the run wrote and the removal of ``signoff/pending``. Both
passed, each comparing the lock and its 46 figures with the record, all equal. The other six
configurations' layouts and recorded figures are those whose release runs passed in release 1.6.

.. code-block:: text

   PASS  record       46 of 46 items passed      (each of the two)
   SIGNOFF PASS bpu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_1ghz_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make views_one`` wrote the hand-off views of the grade and of ``bpu_1ghz_fix`` on the layouts of that
run, the read-back check passed on each and the two abstracts are equal. The views of the other six are
those of release 1.6. CI (``make ci``) passed 36 of 36 steps in 1,244 s on a clean clone of ``75b551e``
with an empty home folder.

What changed since 1.6
----------------------

- Flow: after each legalization, a spare found inside a refill fence's or a macro's spare keep-out is
  set on the nearest free sites outside every keep-out and fixed there (``flow/spares.tcl``). In the
  grade it moved one spare flop 0.162 um; in the other configurations it found none.
- Checks: the floorplan check runs on the final layout of ``bpu_fix`` and ``bpu_1ghz_fix`` with the
  fix's spare record, and ``make signoff`` runs each layout's floorplan checks whatever its other
  checks give.
- The grade: setup at SS +39.7 ps (release 1.6: +54.0), hold at FF +8.5 ps (+3.1), 26,991 placed
  cells (25,829), 4,246 of them hold buffers (3,202); its fixed revision the same setup and hold.
- ``signoff/pending`` is gone: nothing in it is open.

Known limitations
-----------------

Those of release 1.6 but the grade's spare flop, and: ``make signoff`` runs no floorplan check on the
ECO revision's final layout or on ``bpu_eco_fix``.
