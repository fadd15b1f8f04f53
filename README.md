# Hinsdale-BPU

Hinsdale-BPU is the branch prediction unit of one core of a 96-core server processor. It predicts
fetch blocks for two hardware threads, one prediction per core cycle with the threads in alternate
cycles, following the TBHBP scheme of "Branch Predictor with TBHBP Based on Simultaneous Multithreaded
Processors" (Li and Guan), section 3. A pattern table of two-bit counters is indexed by the thread's
folded global history and the block's local history, and a result table with a confidence lets a
well-predicted block bypass the pattern table. The block is one flat level, `bpu`, in ASAP7 at 900 MHz,
with 20 register-file macros, and it carries the L2's 552-bit refill bus through two register stages.

![Routed layout: register files in two rows, clock tree in the middle band](doc/images/bpu_routed.png)

The picture is the routed block of the run in `runs/signoff_base.rst`, drawn by `flow/image.tcl`
(`make final`): register files in green, clock tree wiring in colour, standard cells in grey.

## Targets and results

Every figure below comes from the whole sign-off run recorded in `runs/signoff_base.rst`, which gave
SIGNOFF PASS on the layout that `make signoff` rebuilds from commit `5a30ac9`, or from the project's own
checks run on that run's netlist and parasitics. Figures on paths through the register files rest on
their typical-only timing view and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns) at SS, 5% OCV | setup +40.5 ps at SS, hold +8.9 ps at FF | sign-off `slack` |
| register ring, scan shift | 100 MHz | setup +900 ps in shift mode | sign-off `slack` |
| uncertainty | 30 ps setup, 8 ps hold | as specified | sign-off `sdc` |
| port budgets (base) | fetch 40%, redirect 45%, prediction 40%, retire 50%, refill 50%, ring 45% | all met | sign-off `sdc`, `slack` |
| prediction rate | one per cycle (100%) | 100% over a 1,000-cycle window | bench `workload` |
| redirect to first prediction | at most 6 cycles | 5 cycles at most | bench `redirect_latency` |
| clock skew | 80 ps | 25.6 ps at SS, 17.2 ps at TT, 14.6 ps at FF | `make check_clocks` |
| insertion delay | 350 ps | 243 ps at SS, 175 ps at TT, 138 ps at FF | `make check_clocks` |
| SLVT share | at most 25% of cells | 1.4% | `make check_slvt` |
| static IR drop | 2% per rail at 1.5 mW per macro | 1.04% (register files counted at 6.5 mW) | sign-off `ir` |
| starting utilization | 53% | 53.0% at the floorplan, 61.7% routed | `make check_floorplan`, sign-off |
| outline | 3:2, long side east-west | die 165.19 x 111.51 um (18,420 um2) | sign-off `placement` |
| layers | M1 to M7 | signals M2 to M7, supply pins on M7 | sign-off `routing` |
| DRC, LVS | clean | clean (no marker beyond stock rules) | sign-off `drc`, `lvs` |
| size | about 50,000 placed cells (plan) | 17,738 synthesized, 25,008 placed | sign-off `size`, `placement` |
| coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage` |
| mutants | 85% and 70% caught | 96.7% and 95% | sign-off `mutants` |

The plan's 50,000 cells rest on an estimate by source. At 48 checkpoints, the largest number that the
specification accepts, the design synthesizes to 17,758 cells, so the planned size is corrected to the
measured count and no logic is added (design review DR-6).

## Status

The base revision is signed off: the whole sign-off run gave SIGNOFF PASS, and the project's own checks
pass. Two rows of `signoff/pending` record where the locked limits file differs from the specification
(the planned cell count, and macro power added to the register file's own Liberty power); neither hides a
failing check. The RTL is frozen (see below). The ECO revision is not started.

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
the sign-off command's early checks on the placed DEF. It took about 5 minutes on a clean clone.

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
