# Hinsdale-BPU

Hinsdale-BPU is the branch prediction unit of one core of a 96-core server processor. It predicts
fetch blocks for two hardware threads, one prediction per core cycle with the threads in alternate
cycles, following the TBHBP scheme of "Branch Predictor with TBHBP Based on Simultaneous Multithreaded
Processors" (Li and Guan), section 3. A pattern table of two-bit counters is indexed by the thread's
folded global history and the block's local history, and a result table with a confidence lets a
well-predicted block bypass the pattern table. The block is one flat level, `bpu`, in ASAP7 at 900 MHz,
with 20 register-file macros, and it carries the L2's 552-bit refill bus through two register stages.

![Routed layout: register files in two rows, clock tree in the middle band](doc/images/bpu_routed.png)

The picture is the routed block of the run in `runs/signoff_first.rst`, drawn by `flow/image.tcl`
(`make final`): register files in green, clock tree wiring in colour, standard cells in grey.

## Targets and results

Figures come from the whole sign-off run recorded in `runs/signoff_first.rst` (commit `6a46183`) unless
the row names another run. IR drop is the one target not met there; its fix is in `runs/power_grid.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns) | setup +97.8 ps at SS, hold +4.0 ps at FF | signoff_first |
| register ring, scan shift | 100 MHz | setup +892 ps (shift), ring met | signoff_first |
| uncertainty | 30 ps setup, 8 ps hold | as specified (sign-off `sdc` check) | signoff_first |
| port budgets | fetch 40%, redirect 45%, prediction 40%, retire 50%, refill 50%, ring 45% | all met | signoff_first |
| prediction rate | one per cycle (100%) | 100% over a 1,000-cycle window | bench `workload` |
| redirect to first prediction | at most 6 cycles | 5 cycles at most | bench `redirect_latency` |
| clock skew | 80 ps | 25.3 ps at SS (24.9 ps by sign-off) | `make check_clocks` |
| insertion delay | 350 ps | 246 ps at SS, 180 ps at TT, 145 ps at FF | `make check_clocks` |
| SLVT share | at most 25% of cells | 3.9% | `make check_slvt` |
| static IR drop | 2% per rail at 1.5 mW per macro | 8.57% (fails) | signoff_first |
| starting utilization | 53% | 53.0% at the floorplan, 61.0% routed | first_placement, signoff_first |
| outline | 3:2, long side east-west | die 165.19 x 111.51 um (18,420 um2) | signoff_first |
| layers | M1 to M7 | signals M2 to M7, supply pins on M7 | signoff_first |
| DRC, LVS | clean | clean (no marker beyond stock rules) | signoff_first |
| size | about 50,000 placed cells (plan) | 17,758 synthesized, 24,128 placed | signoff_first |
| coverage | 90% of lines and branches | 100% and 100% | signoff_first |
| mutants | 85% and 70% caught | 96.7% and 95% | signoff_first |

The plan's 50,000 cells rest on an estimate by source. At 48 checkpoints, the largest number that the
specification accepts, the design synthesizes to 17,758 cells, so the planned size is corrected to the
measured count and no logic is added (design review DR-6).

## Status

The base revision is **not signed off**. The open items are listed in `signoff/pending` with their
figures. The RTL is frozen (see below). The ECO revision is not started.

RTL freeze: the RTL of this revision is frozen. Synthesized standard-cell area is 3,526 um2 beside
5,618 um2 of macros, and 53% starting utilization gives a core of 160.87 x 107.19 um and a die of
165.19 x 111.51 um (18,420 um2). A later RTL change needs a reason from a report, a review or a failing
test.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs the testbench in Verilator and the four-state simulator, the sign-off command's lock, design,
bench, coverage and mutants checks, synthesis and placement through global placement with their checks,
equivalence of the placed netlist with the RTL, the floorplan and scan check with its failing case, and
the sign-off command's early checks on the placed DEF. It takes about 10 minutes.

Other targets:

| Target | What it does |
|---|---|
| `make final` | synthesis, floorplan, placement, clock tree, routing, GDS and picture in `build/flow/` |
| `make signoff` | a clean rebuild to GDS, the whole sign-off run and the project's own checks |
| `make checks` | scan shift through every chain, control outputs after reset, SLVT share, clocks, outline |
| `make check_cases` | each own check on its bad input from `tests/cases/`, which must fail |
| `make bench`, `make bench_simulator` | the twelve testbench runs in Verilator or in the simulator |
| `make views` | hand-off views of the routed block in `build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC |

`build/` is made by the flow and never committed. Each stage saves a database and is redone only when
the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff`, which judges the design; only its SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence use the tools listed with their versions in
`tools/README.rst`, which also says which tool runs each step. OpenROAD draws the pictures, KLayout merges
the GDS, and Verilator runs the testbench beside the four-state simulator. `scripts/install_deps.sh` checks
for them and installs the Debian packages that the scripts use.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the register file and the clock-gate cell |
| `tb/` | reference model and testbench; `tb/scan/` and `tb/reset/` for the own checks |
| `sdc/` | constraints by mode, `func` and `shift` |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and GDS scripts |
| `tools/` | synthesis script, tool commands and notes |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, verification plan |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs on which each own check is seen to fail |
