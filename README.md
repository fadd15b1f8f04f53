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
are the base's except for 88 repair cells (4 added, 84 resized). The 1.0 GHz grade `bpu_1ghz` is the same RTL laid out fresh at
1.000 ns with the ECO revision's interface, pins and budgets on release 1.0's outline. All three are signed
off in release 1.2 (see Status).

![Routed layout: register files in two rows, clock tree in the middle band](doc/images/bpu_routed.png)

The picture is the routed base block of release 1.2 (`runs/seed_regression.rst`), drawn by `flow/image.tcl`
(`make final`): register files in green, clock tree wiring in colour, standard cells in grey. The refill
exit wiring of the two revisions is in `doc/images/bpu_base_exit.png` and `doc/images/bpu_eco_exit.png`
(`eco/exit_image.py`). The 1.0 GHz grade's routed layout and its exit, with the second refill stage over
the eastern third, are `doc/images/bpu_1ghz_routed.png` and `doc/images/bpu_1ghz_exit.png`, from
`make final GRADE=1ghz` of the same run.

## Targets and results

Every figure below comes from the whole sign-off runs of `make signoff` on clean checkouts of commit
`2c97481` and of commit `5c8dda3` beside the locked limits, which built the same three DEFs byte for byte
and recorded the same `runs/signoff.csv` (`runs/seed_regression.rst`), or from the project's own checks run
on the second run's netlists and parasitics. Both gave SIGNOFF PASS on all three configurations with
nothing open. Figures on paths through the register files rest on their typical-only timing view and are
estimates.

| Target | Specification | Base | ECO | 1.0 GHz grade | Source |
|---|---|---|---|---|---|
| core clock | 900 MHz (1.111 ns); the grade 1.0 GHz (1.000 ns); at SS, 5% OCV | setup +109.4 ps at SS, hold +8.0 ps at FF | setup +63.3 ps at SS, hold +2.2 ps at FF | setup +50.4 ps at SS, hold +8.4 ps at FF | sign-off `slack` |
| register ring, scan shift | 100 MHz | setup +906 ps in shift mode | setup +905 ps in shift mode | setup +768 ps in shift mode | sign-off `slack` |
| uncertainty | 30 ps setup, 8 ps hold | as specified | as specified | as specified | sign-off `sdc` |
| redirect, prediction budgets | 45% and 40%; 55% and 50% after the ECO and in the grade | met at 45% and 40% | met at 55% and 50% | met at 55% and 50% | sign-off `sdc`, `slack` |
| other port budgets | fetch 40%, retire 50%, refill 50%, ring 45% | met | met | met | sign-off `sdc`, `slack` |
| refill exit | western third, then eastern third, L2 bit order | x 3.23 to 55.31 um | x 110.75 to 162.83 um | the ECO's pins, all 1,579 equal | `make check_floorplan`, `make check_pins` |
| pins | those of release 1.0 | all 1,579 equal to release 1.0's base | all 1,579 equal to release 1.0's ECO | all 1,579 equal to the ECO's | `make checks` (pins) |
| prediction rate | one per cycle (100%) | 100% over a 1,000-cycle window | same RTL | 100% at 1.000 ns | bench `workload` |
| redirect to first prediction | at most 6 cycles | 5 cycles at most | same RTL | 5 cycles at most | bench `redirect_latency` |
| clock skew | 80 ps | 30.4 ps at SS, 23.1 ps at TT, 20.0 ps at FF | 40.1 ps at SS, 31.9 ps at TT, 27.0 ps at FF | 31.9 ps at SS, 24.2 ps at TT, 19.7 ps at FF | `make checks` (clocks) |
| insertion delay | 350 ps | 238.6 ps at SS, 175.0 ps at TT, 140.6 ps at FF | 263.0 ps at SS, 192.1 ps at TT, 153.5 ps at FF | 257.9 ps at SS, 190.6 ps at TT, 153.5 ps at FF | `make checks` (clocks) |
| ECO changes | at most 4% of cells; clock cells, nets and macros as the base | | 88 of 24,682 cells (0.36%): 4 added, 84 resized; tree identical | laid out fresh, no ECO | `make eco_checks`, sign-off `frozen` |
| SLVT share | at most 25% of cells | 2.5% | 2.7% | 2.2% | `make checks` (SLVT) |
| static IR drop | 2% per rail at 1.5 mW per macro | 1.04% | 1.04% | 1.12% | sign-off `ir` |
| outline | 3:2, long side east-west, 53% starting utilization; the grade on release 1.0's die | die 166.05 x 110.70 um (18,382 um2), 3:2 exactly, 53.12% | same | same die, 53.16% starting utilization | `make checks` (outline), sign-off `goals` |
| layers | M1 to M7 | signals M2 to M7, supply pins on M7 | same | same | sign-off `routing` |
| DRC, LVS | clean | clean (no marker beyond stock rules) | clean (no marker beyond stock rules) | clean (no marker beyond stock rules) | sign-off `drc`, `lvs` |
| size | about 25,000 placed cells (corrected plan) | 17,609 synthesized, 24,682 placed | 24,686 placed | 17,676 synthesized, 25,346 placed | sign-off `size`, `placement` |
| coverage | 90% of lines and branches | 100% and 100% | same RTL, 100% and 100% | same RTL, 100% and 100% | sign-off `coverage` |
| mutants | 85% and 70% caught | 96.7% and 95% | 96.7% and 95% | 96.7% and 95% | sign-off `mutants` |
| seed regression | every bench test passes at any seed | 880 of 880 runs (seeds 1 to 40, 1.111 and 1.000 ns) and 220 of 220 in the four-state simulator | same RTL | same runs | `make seeds` |

The IR drop is judged by the sign-off command with each register file at its own Liberty power (about
4.97 mW at the workload) plus the specification's 1.5 mW, so at about 6.5 mW a macro. That is stricter than
the specification's 1.5 mW per macro.

## Status

All three configurations are signed off in release 1.2: the base and the ECO revision at 900 MHz, and
**the 1.0 GHz grade `bpu_1ghz`, which is signed off**. The whole sign-off runs gave SIGNOFF PASS on each
with nothing open, the project's own checks pass on each, and the release runs
(`signoff run signoff/NAME.toml --release`) passed on each (`runs/seed_regression.rst`,
`doc/release.rst`). There is no pending list: nothing is open against a check.

Open, none of them a failing check: the ring-reset residual of design review row R2-3 (up to three packets
inside a node when its own ring reset starts are lost, and the ring's owner must retry); a second ring
reset within about three ring cycles of a direct counter clear may apply the clear twice (row R3-2); two
surviving mutants with no catching test, listed in `doc/verification.rst`; the 41 seeded bench cases run in
the sign-off command's coverage and mutant checks and in `make seeds`, not at gate level; `scan_out`
unknown after reset in functional mode, which the reset check reports and does not judge; the ECO
revision's hold margin of 2.2 ps at FF and its macro clock pins' spread of 29.4 ps at SS against the clock
check's 30 ps; and every figure through the register files, which rests on their typical-only view.

RTL freeze: the RTL is frozen. It reopened once, for the ring node's direct counter clear, whose reason is
the failing seeds of `reset_ring` (design review row R3-2). Synthesized standard-cell area is now 3,521 um2
beside 5,618 um2 of macros, 53.12% of the core that 53% starting utilization on a 3:2 die gave: a core of
161.73 x 106.38 um and a die of 166.05 x 110.70 um (18,382 um2). The grade keeps that die; its synthesis at
1.000 ns gives 3,528 um2 and 53.16%. A later RTL change needs a reason from a report, a review or a failing
test.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs the testbench in Verilator and the four-state simulator, the seed regression and its planted fault,
the sign-off command's lock, design,
bench, coverage and mutants checks, synthesis and placement through global placement with their checks,
equivalence of the placed netlist with the RTL, the floorplan and scan check with its failing case, the
sign-off command's early checks on the placed DEF, reads the ECO's and the 1.0 GHz grade's sign-off
configurations with their lock and design checks, and places the grade for its floorplan and scan check
with the eastern exit and its failing case. On a clean clone of commit `3e8e2ec` with an empty home
folder it took 582 s on an otherwise idle machine (16 passed, 0 failed), of which the seed regression took
112 s and its planted fault 63 s, and 937 s on an earlier commit while three sign-off runs shared the
machine.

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
