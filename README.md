# Hinsdale-BPU

Hinsdale-BPU is the branch prediction unit of one core of a 96-core server processor. It predicts
fetch blocks for two hardware threads, one prediction per core cycle with the threads in alternate
cycles, following the TBHBP scheme of "Branch Predictor with TBHBP Based on Simultaneous Multithreaded
Processors" (Li and Guan), section 3. A pattern table of two-bit counters is indexed by the thread's
folded global history and the block's local history, and a result table with a confidence lets a
well-predicted block bypass the pattern table. The block is one flat level, `bpu`, in ASAP7 at 900 MHz,
with 20 register-file macros, and it carries the L2's 552-bit refill bus through two register stages.

Two revisions ship at 900 MHz. The base revision has the refill exit in the western third of the south
edge. The ECO revision, made by a script on the base's routed database, moves the exit to the eastern third
in the same bit order and tightens the redirect and prediction budgets; its clock tree, macros and netlist
are the base's except for 384 repair cells (151 added, 233 resized). The 1.0 GHz grade `bpu_1ghz` is the same RTL laid out fresh
at 1.000 ns with the ECO revision's interface, pins and budgets on release 1.0's outline. Every layout but the
compact derivative's (47) holds 49 clusters of spare cells (935 cells with their tie cells), and each revision has a fixed revision, `bpu_fix`, `bpu_eco_fix`
and `bpu_1ghz_fix`, made by one metal-only ECO script that fixes the double counter clear of design review
row R3-2 from the spares, with every cell, place and fill as taped out. A top should take a fixed revision.
The low-power revision `bpu_lp` is the fixed RTL with each register file's clock pins behind gates of their
own, laid out fresh at 900 MHz with the ECO revision's interface, pins and budgets on release 1.0's outline;
it draws 81.0 mW at the workload against the ECO revision's 142.7 mW. The compact derivative `bpu_compact`
is the same RTL and interface laid out fresh on a 152.28 x 101.52 um die, 84.1% of release 1.0's area, with
every pin on its side and layer in the same order along the smaller edges. A top takes `bpu_eco_fix` for the
current tapeout, and `bpu_compact` for the next, or `bpu_lp` where the floorplan keeps release 1.0's slot. All
eight are signed off in release 1.6.1 (see Status).

![Routed layout: register files in two rows, clock tree in the middle band](doc/images/bpu_routed.png)

![Base layout of release 1.3 with units in colour and every spare cell under a white mark](doc/images/bpu_spares.png)

The second picture is the base's final layout of release 1.3 with its 49 spare clusters marked (`flow/units.py`,
`make final`, `runs/spare_cells.rst`). The first is the routed base block of release 1.6 (`runs/reset_repair.rst`), drawn by `flow/image.tcl`
(`make final`) in the clean `make signoff` of commit `4430633`: register files in green, clock tree wiring
in colour, standard cells in grey. The refill
exit wiring of the two revisions is in `doc/images/bpu_base_exit.png` and `doc/images/bpu_eco_exit.png`
(`eco/exit_image.py`). The 1.0 GHz grade's routed layout and its exit, with the second refill stage over
the eastern third, are `doc/images/bpu_1ghz_routed.png` and `doc/images/bpu_1ghz_exit.png`, from
`make final GRADE=1ghz` in the clean `make signoff` of commit `c505943`. The low-power revision's routed layout, with the clock wiring
reaching each register file's two gates at its pin edge, is `doc/images/bpu_lp_routed.png`, from
`make lp` in the clean run of release 1.4. The compact derivative's routed layout and `bpu_lp`'s, drawn at
one scale by `make compact_pictures`, are `doc/images/bpu_compact_routed.png` and
`doc/images/bpu_lp_routed_scale.png` (`runs/area_recovery.rst`).

## Targets and results

Every figure below comes from the whole sign-off runs of `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit `c505943` beside the locked limits, which gave SIGNOFF PASS on all eight configurations
and wrote their rows of `runs/signoff.csv` (`runs/spare_keepout.rst`, `runs/reset_repair.rst`,
`runs/area_recovery.rst`, `runs/power_recovery.rst`, `runs/spare_cells.rst`, `runs/fix_clear_once.rst`), or
from the project's own checks of the same run, all of which passed. That run rebuilt the six
configurations other than the grade and `bpu_1ghz_fix` to the DEFs of commit `4430633` byte for byte, with
the same figures. Each fixed revision has its revision's
figures except where a row gives its own. Figures on paths through the register files rest on their
typical-only timing view and are estimates.

| Target | Specification | Base | ECO | 1.0 GHz grade | Low power | Compact | Source |
|---|---|---|---|---|---|---|---|
| core clock | 900 MHz (1.111 ns); the grade 1.0 GHz (1.000 ns); at SS, 5% OCV | setup +84.9 ps at SS, hold +4.8 ps at FF; fixed the same | setup +68.3 ps at SS, hold +4.9 ps at FF; fixed +68.3 / +4.0 ps | setup +39.7 ps at SS, hold +8.5 ps at FF; fixed the same | setup +55.1 ps at SS, hold +3.0 ps at FF | setup +76.8 ps at SS, hold +8.2 ps at FF | sign-off `slack` |
| register ring, scan shift | 100 MHz | setup +898 ps in shift mode; fixed +716 ps | setup +899 ps; fixed +725 ps | setup +777 ps; fixed +565 ps | setup +870 ps in shift mode | setup +869 ps in shift mode | sign-off `slack` |
| uncertainty | 30 ps setup, 8 ps hold | as specified | as specified | as specified | as specified | as specified | sign-off `sdc` |
| redirect, prediction budgets | 45% and 40%; 55% and 50% after the ECO and in the grade | met at 45% and 40% | met at 55% and 50% | met at 55% and 50% | met at 55% and 50% | met at 55% and 50% | sign-off `sdc`, `slack` |
| other port budgets | fetch 40%, retire 50%, refill 50%, ring 45%, core reset 25% (specification, *Port budgets*) | met | met | met | met | met | sign-off `sdc`, `slack` |
| refill exit | western third, then eastern third, L2 bit order | x 3.23 to 55.31 um | x 110.75 to 162.83 um | the ECO's pins, all 1,579 equal | the ECO's pins, all 1,579 equal | eastern third of its own die, x 101.58 to 149.58 um, L2 bit order | `make check_floorplan`, `make check_pins` |
| pins | those of release 1.0 | all 1,579 equal to release 1.0's base | all 1,579 equal to release 1.0's ECO | all 1,579 equal to the ECO's | all 1,579 equal to the ECO's | the ECO's 1,579 by name, side, layer and order on its own edges | `make checks` (pins) |
| prediction rate | one per cycle (100%) | 100% over a 1,000-cycle window | same RTL | 100% at 1.000 ns | 100% over a 1,000-cycle window | 100% over a 1,000-cycle window (the low-power RTL) | bench `workload` |
| redirect to first prediction | at most 6 cycles | 5 cycles at most while a checkpoint is free; after a second redirect on the reserved block before any retire, 4 or 5 cycles after the retire that frees one | same RTL | the same at 1.000 ns | the same | the same | bench `redirect_latency` |
| clock skew | 80 ps | 23.9 ps at SS, 17.3 ps at TT | 30.4 ps at SS, 21.8 ps at TT | 24.4 ps at SS, 19.5 ps at TT | 37.2 ps at SS, 29.6 ps at TT | 39.6 ps at SS, 31.4 ps at TT | `make checks` (clocks) |
| insertion delay | 350 ps | 245.8 ps at SS, 182.2 ps at TT | 262.2 ps at SS, 192.4 ps at TT | 242.0 ps at SS, 175.5 ps at TT | 244.3 ps at SS, 178.8 ps at TT | 264.8 ps at SS, 194.2 ps at TT | `make checks` (clocks) |
| ECO changes | at most 4% of cells; clock cells, nets and macros as the base | | 384 of 25,713 cells (1.5%): 151 added, 233 resized; tree identical to the base's | laid out fresh, no ECO | laid out fresh, no ECO | laid out fresh, no ECO | `make eco_checks`, sign-off `frozen` |
| spare cells | a late fix of a few gates and flops within a short wire (specification, *Spare cells*) | 49 clusters, 886 cells; every cell within 13.8 um of a cluster | the base's | 49 clusters, 886 cells; within 15.2 um | 49 clusters, 886 cells; within 15.2 um | 47 clusters, 850 cells; within 14.9 um | `make check_floorplan` |
| metal-only fix of R3-2 | cells, places, fill, clock tree, pins and outline as the revision | 9 spare gates and 1 spare flop, 23 nets rerouted, M6 to M9 and V5 to V9 unchanged, M1 to M4 changed | the same | 9 spare gates and 1 spare flop, 24 nets rerouted, M1 to M4 changed | in its RTL (fixed revisions' RTL) | in its RTL (the low-power RTL) | sign-off `frozen`, `equiv`; `make fix` |
| SLVT share | at most 25% of cells | 1.2% | 1.5% | 2.4% | 3.7% | 0.7% | `make checks` (SLVT) |
| static IR drop | 2% per rail at 1.5 mW per macro | 1.04% | 1.04% | 1.12% | 0.78% | 0.73% | sign-off `ir` |
| power at the workload | the low-power revision at most 100 mW, with 1.5 mW per register file | 141.7 mW | 142.6 mW; fixed the same | 153.4 mW | 81.2 mW, 69.4 mW of it in the register files | 81.2 mW, 69.4 mW of it in the register files | sign-off `power`, `goals` |
| outline | 3:2, long side east-west, 53% starting utilization; the grade on release 1.0's die | die 166.05 x 110.70 um (18,382 um2), 3:2 exactly, 53.16% | same | same die, 53.18% starting utilization | release 1.0's die, 53.25% starting utilization | die 152.28 x 101.52 um (15,459.5 um2, 84.1% of release 1.0's, goal 15,624), 3:2 exactly, 63.71% starting utilization, 75.1% at the end | `make checks` (outline), sign-off `goals` |
| layers | M1 to M7 | signals M2 to M7, supply pins on M7 | same | same | same | same | sign-off `routing` |
| DRC, LVS | clean | clean (no marker beyond stock rules), fixed too | clean, fixed too | clean, fixed too | clean | clean | sign-off `drc`, `lvs` |
| size | about 25,000 placed cells (corrected plan) | 17,718 synthesized (fixed 17,667), 25,562 placed | 25,713 placed | 17,660 synthesized (fixed 17,791), 26,991 placed | 17,819 synthesized (40 register-file clock gates), 25,927 placed | 17,819 synthesized, 26,839 placed | sign-off `size`, `placement` |
| coverage | 90% of lines and branches | 100% and 100% | same RTL, 100% and 100% | same RTL, 100% and 100% | fixed RTL with gates, 100% and 100% | the low-power RTL, 100% and 100% | sign-off `coverage` |
| mutants | 85% and 70% caught | 96.7% and 95%, fixed the same | 96.7% and 95% | 96.7% and 95% | 96.7% and 95% | 96.7% and 95% | sign-off `mutants` |
| seed regression | every bench test passes at any seed | `make seeds_release` 5,600 of 5,600 (14 tests, seeds 1 to 200, 1.111 and 1.000 ns) and 1,120 of 1,120 in the four-state simulator (seeds 1 to 40); CI's `make seeds` covers seeds 1 to 40 (1,120 runs) and 1 to 10 in the simulator; the fixed RTL 1,120 of 1,120, 80 of 80 with the probe and 280 of 280 in the simulator (`make fix_seeds`) | same RTL | same runs | `make lp_seeds` 5,600 of 5,600 (seeds 1 to 200, both periods) and 1,120 of 1,120 in the simulator; CI's `make lp_seeds_probe` 112 of 112 with the clock probe | the low-power RTL's runs | `make seeds_release`, `make seeds`, `make fix_seeds` |

The IR drop is judged by the sign-off command with each register file at its own Liberty power (about
4.97 mW at the workload) plus the specification's 1.5 mW, so at about 6.5 mW a macro. That is stricter than
the specification's 1.5 mW per macro.

## Status

All eight configurations are signed off in release 1.6.1: the base and the ECO revision at 900 MHz, the
1.0 GHz grade, the fixed revision of each, `bpu_fix`, `bpu_eco_fix` and `bpu_1ghz_fix`, the low-power
revision `bpu_lp` and its compact derivative `bpu_compact`. One clean `make signoff` of commit `c505943`
(146 min) rebuilt all eight layouts from synthesis, passed the release regressions, gave SIGNOFF PASS on
each with the record written, and passed every one of the project's own checks on every layout, with the
floorplan check on the placed and the final stage of each freshly laid-out configuration and on the final
layout of `bpu_fix` and `bpu_1ghz_fix`. The flow keeps every spare out of the refill fences' and the
macros' keep-outs after each legalization (`runs/spare_keepout.rst`). The grade and `bpu_1ghz_fix` are new
layouts in this release, and their release runs passed with every figure equal to the record; the other
six are the layouts of release 1.6 byte for byte, whose release runs passed then (`doc/release.rst`,
*Release 1.6.1*). `signoff/pending` is gone: no row is open.

Open, none of them a failing check: the fix changes M1 by the bottom enclosures of its new V1 vias,
since ASAP7's pins are on M1, so the fixed configurations freeze M6 to M9 and V5 to V9 and not M1; the
ring-reset residual of row R2-3 (the packets inside a node when its own ring reset starts are lost, and
the ring's owner must retry); the unfixed layouts keep the double clear of row R3-2 as an erratum; a read
can return a count from before a direct clear when a core reset follows it (design review R7-3, an
erratum of every layout, as in release 1.5); a clear accepted within two core cycles after a core reset
ends is lost by a ring reset 3 ring cycles later (R7-2), which the interface states and no bench run
covers; the three runs of the readies and the clears across a reset stand in each configuration's extra
bench, which the sign-off command does not count at a release, because the bench's twelve runs are full;
the sign-off bench's `clear_once` sees a second application of a clear at the ports only 5 ring cycles
after the clear, and one 1 to 4 ring cycles after it only with its probe (`make fix_bench`); the LHT and
BRT read clocks of `bpu_lp` are gated by the table read enable and not by bank; the idle power is the
timer's with the activity held by hand; a four-state bench run of the `bpu_lp` netlist is not a target
(design review R5-4); two surviving mutants with no catching test, listed in `doc/verification.rst`; the
61 seeded and reset cases of the extra bench (69 with `clear_once` in the fixed, low-power and compact
configurations) run in the sign-off command's coverage and mutant checks and in the seed regressions, not
at gate level; `scan_out` unknown after reset in functional
mode, which the reset check reports and does not judge; every figure through the register files, power
included, which rests on their typical-only view; the restore path through the checkpoints that
`bpu_compact` spreads into its channels, which no loop budget covers (design review R6-16); `make
fix_bench_ports`, which cannot tell a second fault that only adds to a double clear's shortfall from the
double clear; and `make signoff` runs no floorplan check on the ECO revision's final layout or on
`bpu_eco_fix`, whose repair legalizes only its changed cells with every other cell locked and does not run
the flow's keep-out step.

RTL freeze: the RTL is frozen. It reopened once, for the ring node's direct counter clear, whose reason is
the failing seeds of `reset_ring` (design review row R3-2), a second time for the register-file clock
gates of the low-power revision, whose reason is the power report of release 1.3: 142.7 mW for the ECO
revision at the workload, of which the 20 register files drew 129.6 mW, 96.9 mW of it on 40 clock pins
that ran free whatever the enables (`runs/power_recovery.rst`), and a third time in release 1.6 for the
readies in reset and the clears across a core reset, whose reasons are the runs `reset_ring_ready`,
`reset_core_ready` and `reset_core_clear`, which fail on the RTL of release 1.5 (design review rows R2-3
and R4-7, `runs/reset_repair.rst`). That change is made in `rtl/` and in the patched copies, and every
configuration was laid out again from synthesis. The gates stand behind the parameter
`GATE_TABLE_CLOCKS`, which is off in the six configurations other than `bpu_lp` and `bpu_compact`
(`eco/lp_gate_table_clocks.patch`). Synthesized standard-cell area is now 3,521 um2
beside 5,618 um2 of macros, 53.12% of the core that 53% starting utilization on a 3:2 die gave: a core of
161.73 x 106.38 um and a die of 166.05 x 110.70 um (18,382 um2). The grade keeps that die; its synthesis at
1.000 ns gives 3,528 um2 and 53.16%. A later RTL change needs a reason from a report, a review or a failing
test. The fix of row R3-2 is made in metal: `eco/fix_clear_once.patch` is applied to a copy of the RTL, which
the fixed revisions are proved against, and `rtl/` stays frozen. The compact derivative takes `bpu_lp`'s patched RTL as it is, with no RTL change; its die is its own (specification, *Compact outline*).

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs the testbench in Verilator and the four-state simulator, the seed regression and its planted fault,
the sign-off command's lock, design,
bench, coverage and mutants checks, synthesis and placement through global placement with their checks,
equivalence of the placed netlist with the RTL, the floorplan and scan check with its failing case, the
sign-off command's early checks on the placed DEF, reads the ECO's and the 1.0 GHz grade's sign-off
configurations with their lock and design checks, places the grade for its floorplan and scan check
with the eastern exit and its failing case, runs the spare checks on their six bad inputs, runs
`clear_once` on the released RTL (which must fail) and the fixed RTL, with its probe (`make fix_bench`) and
at the ports alone (`make fix_bench_ports`, seeds 1 to 200, with its planted-fault case), reads the three fixed configurations with their lock and design
checks, runs the gated RTL of the low-power revision with its clock probe and its planted fault, places it
for its floorplan check with the gate check's failing case, reads its configuration with its lock and
design checks, and does the same for the compact derivative, whose placed floorplan it checks on its own
outline with the pin-order check's swapped-pin case. On a clean clone of commit `75b551e`, run with an empty home
folder and no other environment than the path on an otherwise idle machine, it passed 36 of 36 steps in
1,244 s; the later commits of release 1.6.1 change only documents. On a clean clone of commit `23be38f`, run with an empty
home folder and no other environment than the path on an idle machine, it passed 36 of 36 steps in 657 s,
and a clone of commit `e581903` passed the same 36 in 795 s while a clean `make signoff` built its layouts
and regressions on the machine. A clean clone of commit `bbc7974` passed 31 of 31
steps in 1,023 s beside four sign-off release runs; a clone of commit `e7d6e10` passed the same 31 in 1,041 s while a clean `make
signoff` built its layouts and regressions on the machine. Release 1.3's CI
passed 24 of 24 steps in 894 s beside a sign-off release run, and release 1.2's took 582 s on an idle
machine.

Other targets:

| Target | What it does |
|---|---|
| `make final` | synthesis, floorplan, placement, clock tree, routing, GDS and pictures of the base in `build/flow/` |
| `make eco` | the ECO revision from the base's routed database, in `build/eco/` (`eco/`) |
| `make final GRADE=1ghz` | the same for the 1.0 GHz grade in `build/flow_1ghz/`: its constraints, settings (`flow/bpu_1ghz/`) and synthesis effort; any target takes `GRADE=1ghz`, and `GRADE=lp` for the low-power revision |
| `make estimate GRADE=1ghz` | the base's routed layout timed at the grade's constraints, to plan it (`runs/grade_1ghz_plan.rst`) |
| `make signoff` | a clean rebuild of all three layouts, their fixed revisions, the low-power revision and its compact derivative, the release regressions, the whole sign-off run on each of the eight (four at a time), and the project's own checks on each |
| `make release` | after `make signoff`, the release run (`--release`) of each of the eight on its layouts, four at a time, in `build/release/`; the sign-off command refuses `--release` with `--record` in one run |
| `make checks` | scan shift through every chain, control outputs after reset, SLVT share, clocks, outline; with `GRADE=1ghz` also the pins against the ECO revision's, with `GRADE=compact` their names, sides, layers, order and thirds on the compact die |
| `make eco_checks` | the ECO's touched cells against 4%, and its clock cells, nets, wires and flop clock pins against the base |
| `make check_cases` | each own check on its bad input from `tests/cases/`, which must fail |
| `make bench`, `make bench_simulator` | the twelve testbench runs in Verilator or in the simulator |
| `make seeds` | every bench test at seeds 1 to 40 at 1.111 and 1.000 ns in Verilator, and at seeds 1 to 10 in the simulator; `make seeds_case` must fail on a planted RTL fault |
| `make seeds_release` | the regression a release rests on: every test at seeds 1 to 200 at both periods, and at seeds 1 to 40 in the simulator |
| `make fix` | the metal-only fix of R3-2 on each revision's routed layout, in `build/fix/bpu/`, `build/fix/bpu_eco/` and `build/fix/bpu_1ghz/` (`eco/fix.mk`); `make fix_case` runs its checks on bad inputs |
| `make fix_bench`, `make fix_seeds` | `clear_once` on the released RTL, where it must fail, and on the fixed RTL; the seed regression on the fixed RTL and bench |
| `make check_floorplan_spare_case` | the spare and keep-out checks on their six bad inputs, which must fail |
| `make check_floorplan_fixed FLOW=build/fix/bpu_1ghz FLOORPLAN_START=build/flow_1ghz/2_floorplan.def GRADE=1ghz` | the floorplan check on a fixed revision's final layout, sparing only the spares that the fix's record names from the tie and load items, then the same with the record's last spare left out, which must fail (`make signoff` runs it on `bpu_fix` and `bpu_1ghz_fix`) |
| `make lp` | the low-power revision (`make final GRADE=lp`) in `build/flow_lp/`, from the fixed RTL with `eco/lp_gate_table_clocks.patch` in `build/lp/src/` (`eco/lp.mk`) |
| `make lp_seeds`, `make lp_seeds_probe`, `make lp_seeds_case` | the gated RTL at seeds 1 to 200; at seeds 1 to 4 with the clock probe bound in; with a planted stale bank select, which must fail |
| `make lp_floorplan_case`, `make idle_power` | the floorplan check on a clock gate moved from its macro, which must fail; the timer's idle power of a routed layout (`IDLE_NAME=bpu_eco IDLE_FROM=build/eco` for the ECO revision) |
| `make fix_bench_ports` | `clear_once` without its probe, as the sign-off configurations run it: it must fail on the released RTL and pass on the fixed RTL |
| `make fix_bench_ports_case` | `fix_bench_ports` on released RTL with a planted THRESHOLD fault, which must stop on it as a failure other than the double clear |
| `make compact` | the compact derivative (`make final GRADE=compact`) in `build/flow_compact/`, from the low-power RTL on its own outline (`flow/bpu_compact/`, `eco/compact.mk`); `make check_pin_order_case GRADE=compact` must fail on two swapped pins |
| `make figures` | cell area by kind and region and global-route usage by layer and region of a layout with its tree (`GRADE=lp` or `GRADE=compact`), in `build/figures_*/` |
| `make compact_pictures` | the routed `bpu_lp` and `bpu_compact` drawn at one scale, 6 pixels a um, in `build/pictures/` |
| `make views` | hand-off views of all eight in `build/views/`, `build/views_eco/`, `build/views_1ghz/`, the fixed revisions' `build/views_fix/`, `build/views_eco_fix/`, `build/views_1ghz_fix/`, `build/views_lp/` and `build/views_compact/`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC |

`build/` is made by the flow and never committed. Each stage saves a database and is redone only when
the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff`, which judges the design; only its SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence use the tools listed with their versions in
`tools/README.rst`, which also says which tool runs each step. OpenROAD draws the pictures and reads the
views back, KLayout merges the GDS, and Verilator runs the testbench beside the four-state simulator.
`scripts/install_deps.sh` checks for them and installs the Debian packages that the scripts use.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the register file and the clock-gate cell |
| `tb/` | reference model and testbench; `tb/scan/` and `tb/reset/` for the own checks |
| `sdc/` | constraints by mode, `func` and `shift`, the functional period, and the 1.0 GHz grade's modes |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, GDS and view scripts; settings in `flow/bpu/` and, for the grade, `flow/bpu_1ghz/` with its pin plan |
| `eco/` | the ECO revision's scripts and constraints, the fix of R3-2 (RTL and bench patches, `eco/fix.mk` and its scripts), and the wiring hold, splice and compare |
| `tools/` | synthesis script, tool commands and notes |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configurations of the base, the ECO revision and the 1.0 GHz grade (with `design.json` and `design_1ghz.json`), of their fixed revisions (with `design_fix.json` and `design_1ghz_fix.json`, which name the patched copies), and the locked limits |
| `doc/` | specification, interface, design review, verification plan, integration notes, release note |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs on which each own check is seen to fail |
