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
are the base's except for 32 repair cells. The 1.0 GHz grade `bpu_1ghz` is the same RTL laid out fresh at
1.000 ns with the ECO revision's interface, pins and budgets on release 1.0's outline; it is not signed off
(see Status).

![Routed layout: register files in two rows, clock tree in the middle band](doc/images/bpu_routed.png)

The picture is the routed base block of the run in `runs/outline_3to2.rst`, drawn by `flow/image.tcl`
(`make final`): register files in green, clock tree wiring in colour, standard cells in grey. The refill
exit wiring of the two revisions is in `doc/images/bpu_base_exit.png` and `doc/images/bpu_eco_exit.png`
(`eco/exit_image.py`). The 1.0 GHz grade's routed layout and its exit, with the second refill stage over
the eastern third, are `doc/images/bpu_1ghz_routed.png` and `doc/images/bpu_1ghz_exit.png`, from
`make final GRADE=1ghz` of the run in `runs/grade_1ghz.rst`.

## Targets and results

Every figure below comes from the whole sign-off runs of `make signoff` on a clean checkout of commit
`2a905a3` beside the locked limits, recorded in `runs/signoff.csv` and in `runs/outline_3to2.rst` (base),
`runs/eco.rst` (ECO) and `runs/grade_1ghz.rst` (grade), or from the project's own checks run on those runs'
netlists and parasitics. That run gave SIGNOFF PASS on the base and the ECO revision, whose DEFs were byte
for byte those of release 1.0 (commit `d5fd137`), and SIGNOFF OPEN on the grade. Figures on paths through
the register files rest on their typical-only timing view and are estimates.

| Target | Specification | Base | ECO | 1.0 GHz grade | Source |
|---|---|---|---|---|---|
| core clock | 900 MHz (1.111 ns); the grade 1.0 GHz (1.000 ns); at SS, 5% OCV | setup +70.9 ps at SS, hold +8.1 ps at FF | setup +43.8 ps at SS, hold +6.4 ps at FF | setup +68.1 ps at SS, hold +7.3 ps at FF | sign-off `slack` |
| register ring, scan shift | 100 MHz | setup +901 ps in shift mode | setup +901 ps in shift mode | setup +788 ps in shift mode | sign-off `slack` |
| uncertainty | 30 ps setup, 8 ps hold | as specified | as specified | as specified | sign-off `sdc` |
| redirect, prediction budgets | 45% and 40%; 55% and 50% after the ECO and in the grade | met at 45% and 40% | met at 55% and 50% | met at 55% and 50% | sign-off `sdc`, `slack` |
| other port budgets | fetch 40%, retire 50%, refill 50%, ring 45% | met | met | met | sign-off `sdc`, `slack` |
| refill exit | western third, then eastern third, L2 bit order | x 3.23 to 55.31 um | x 110.75 to 162.83 um | the ECO's pins, all 1,579 equal | `make check_floorplan`, `make check_pins` |
| prediction rate | one per cycle (100%) | 100% over a 1,000-cycle window | same RTL | 100% at 1.000 ns | bench `workload` |
| redirect to first prediction | at most 6 cycles | 5 cycles at most | same RTL | 5 cycles at most | bench `redirect_latency` |
| clock skew | 80 ps | 26.7 ps at SS, 18.9 ps at TT, 17.9 ps at FF | 35.8 ps at SS, 24.8 ps at TT, 20.9 ps at FF | 30.1 ps at SS, 25.6 ps at TT, 22.9 ps at FF | `make checks` (clocks) |
| insertion delay | 350 ps | 248 ps at SS, 185 ps at TT, 151 ps at FF | 266 ps at SS, 196 ps at TT, 160 ps at FF | 240.2 ps at SS, 178.4 ps at TT, 144.0 ps at FF | `make checks` (clocks) |
| ECO changes | at most 4% of cells; clock cells, nets and macros as the base | | 32 of 25,385 cells (0.13%); tree identical | laid out fresh, no ECO | `make eco_checks`, sign-off `frozen` |
| SLVT share | at most 25% of cells | 2.2% | 2.3% | 4.9% | `make checks` (SLVT) |
| static IR drop | 2% per rail at 1.5 mW per macro | 1.06% | 1.07% | 1.12% | sign-off `ir` |
| outline | 3:2, long side east-west, 53% starting utilization; the grade on release 1.0's die | die 166.05 x 110.70 um (18,382 um2), 3:2 exactly, 53.15% | same | same die, 53.19% starting utilization | `make checks` (outline), sign-off `goals` |
| layers | M1 to M7 | signals M2 to M7, supply pins on M7 | same | same | sign-off `routing` |
| DRC, LVS | clean | clean (no marker beyond stock rules) | clean (no marker beyond stock rules) | clean (no marker beyond stock rules) | sign-off `drc`, `lvs` |
| size | about 25,000 placed cells (corrected plan) | 17,738 synthesized, 25,385 placed | 25,396 placed | 17,761 synthesized, 25,299 placed | sign-off `size`, `placement` |
| coverage | 90% of lines and branches | 100% and 100% | same RTL | not judged: `reset_core` fails at 1.000 ns | sign-off `coverage` |
| mutants | 85% and 70% caught | 96.7% and 95% | same RTL | not run: `reset_core` fails at 1.000 ns | sign-off `mutants` |

The IR drop is judged by the sign-off command with each register file at its own Liberty power (about
4.97 mW at the workload) plus the specification's 1.5 mW, so at about 6.5 mW a macro. That is stricter than
the specification's 1.5 mW per macro.

## Status

The base and the ECO revision are signed off: the whole sign-off runs gave SIGNOFF PASS on each, and the
project's own checks pass on each (`runs/outline_3to2.rst`, `runs/eco.rst`). Release 1.0 and release 1.1
are described in `doc/release.rst`.

**The 1.0 GHz grade is not signed off.** Its sign-off run is SIGNOFF OPEN: every layout, timing, power and
drop check passes (setup +68.1 ps at SS, hold +7.3 ps at FF at 1.000 ns), and the project's own
checks pass on it, but the locked testbench's `reset_core` run fails one requirement at 1.000 ns: after its
second core reset no prediction in its 900-cycle window is threshold-sensitive, so it cannot show the
threshold written during the reset. Every prediction matches the model and the core's threshold register
takes the written value; the requirement also fails for other seeds at 1.111 ns and 0.999 ns. The bench is
locked and the RTL frozen, so the run stays, and `tb/pending` lists it with the coverage, mutant and
gate-level checks that run it (`runs/grade_1ghz.rst`, `doc/verification.rst`). `tb/pending` is the
project's one list of open items; it holds only these rows.

Open, none of them a failing check: the ring-reset residual of design review row R2-3 (up to three packets
inside a node when its own ring reset starts are lost, and the ring's owner must retry); two surviving
mutants with no catching test, listed in `doc/verification.rst`; `scan_out` unknown after reset in
functional mode, which the reset check reports and does not judge; and every figure through the register
files, which rests on their typical-only view.

RTL freeze: the RTL is frozen. Synthesized standard-cell area is 3,526 um2 beside 5,618 um2 of macros, and
53% starting utilization on a 3:2 die gives a core of 161.73 x 106.38 um and a die of 166.05 x 110.70 um
(18,382 um2). The grade keeps that die; its synthesis at 1.000 ns gives 3,534 um2 and 53.19%. A later RTL
change needs a reason from a report, a review or a failing test.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs the testbench in Verilator and the four-state simulator, the sign-off command's lock, design,
bench, coverage and mutants checks, synthesis and placement through global placement with their checks,
equivalence of the placed netlist with the RTL, the floorplan and scan check with its failing case, the
sign-off command's early checks on the placed DEF, reads the ECO's and the 1.0 GHz grade's sign-off
configurations with their lock and design checks, and places the grade for its floorplan and scan check
with the eastern exit and its failing case. It took 456 s on a clean clone with an empty home folder
(14 passed, 0 failed), and about 30 minutes when three sign-off runs shared the machine.

Other targets:

| Target | What it does |
|---|---|
| `make final` | synthesis, floorplan, placement, clock tree, routing, GDS and pictures of the base in `build/flow/` |
| `make eco` | the ECO revision from the base's routed database, in `build/eco/` (`eco/`) |
| `make final GRADE=1ghz` | the same for the 1.0 GHz grade in `build/flow_1ghz/`: its constraints, settings (`flow/bpu_1ghz/`) and synthesis effort; any target takes `GRADE=1ghz` |
| `make estimate GRADE=1ghz` | the base's routed layout timed at the grade's constraints, to plan it (`runs/grade_1ghz_plan.rst`) |
| `make signoff` | a clean rebuild of all three, the whole sign-off run on each (side by side), and the project's own checks on each |
| `make checks` | scan shift through every chain, control outputs after reset, SLVT share, clocks, outline; with `GRADE=1ghz` also the pins against the ECO revision's |
| `make eco_checks` | the ECO's touched cells against 4%, and its clock cells, nets, wires and flop clock pins against the base |
| `make check_cases` | each own check on its bad input from `tests/cases/`, which must fail |
| `make bench`, `make bench_simulator` | the twelve testbench runs in Verilator or in the simulator |
| `make seeds` | every bench test at seeds 1 to 40 at 1.111 and 1.000 ns in Verilator, and at seeds 1 to 10 in the simulator; `make seeds_case` must fail on a planted RTL fault |
| `make views` | hand-off views of all three in `build/views/`, `build/views_eco/` and `build/views_1ghz/`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC |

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
| `eco/` | the ECO scripts, their constraints and the clock-wiring hold and restore |
| `tools/` | synthesis script, tool commands and notes |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configurations of the base, the ECO revision and the 1.0 GHz grade (with `design.json` and `design_1ghz.json`), and the locked limits |
| `doc/` | specification, interface, design review, verification plan, integration notes, release note |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs on which each own check is seen to fail |
