Hinsdale-BPU verification
=========================

The testbench ``bpu_tb`` surrounds the block ``bpu`` with the parts of the core that it
serves. A fetch unit starts both threads, takes every prediction, resolves each block
against a code trace and redirects the mispredicted ones. A retire stage returns every
block on the correct path, in order, with the counters, local history and confidence that
its prediction gave. On the ring side the bench is the previous node, which holds its
packet while ``ring_in_ready`` is low, and the next node, which applies back-pressure
through ``ring_out_ready``. A reference model written from the interface specification
follows the block through every edge, and the bench compares every output with it in
every cycle. A run ends with the line ``BENCH PASS``, or with ``BENCH FAIL`` and an error
at the first mismatch.

The bench is written from the interface specification alone and uses only the ports of
``bpu``. It needs no DPI, writes no file and sets no parameter, so it assumes the default
of 48 checkpoints per thread. The same sources run in Verilator and in the project's
four-state simulator, with the project's models of ``fakeregfile_128x64`` and
``ICGx1_ASAP7_75t_R``. Each run has a watchdog.

Reference model
---------------

The model (package ``bpu_model_pkg``) holds the state that the specification defines. Per
thread these are the speculative and committed histories, the circular checkpoint buffer
with its pointers, count, redirected flags and reserved flag, the running state and the
next PC. The PHT, LHT and BRT are arrays of 64-bit rows, addressed by the row, bank and
slice fields of the specification, and the ring node holds CTRL, THRESHOLD and the
counter copies.

The specification fixes the edges at which a lookup reads its rows and a retire writes
them, so the model keeps recent table writes in a log ordered by edge. When a prediction
appears in cycle p, the model reads the LHT and BRT as they stood at edge p-3 and the PHT
as it stood at edge p-2, applies the collision rule to a write at the same edge, and uses
the speculative history that it recorded after edge p-3. Every field of the prediction is
then compared: next PC, direction, tag, counters, local history and confidence. Redirects,
retires and fetch requests are applied at the edge after their sampling edge, in the order
that the specification gives for one thread.

The model also decides, from the thread state after edge p-3, whether a lookup must, may
or must not give a prediction in cycle p. This covers the thread phase, the enables, the
reserved checkpoint, cancellation by a fetch request or an effective redirect, and the
resumption of a waiting thread after a retire. A missing prediction fails the run as
surely as a wrong one.

Where the specification gives a bound rather than a cycle, the bench checks the bound.
A write to CTRL or THRESHOLD may reach a lookup whose L1 begins within five ring cycles of
the accepting edge, so such a lookup may use either value. A counter read must lie
between the counts at the two ends of its six-cycle age window. A clear, a core reset
(which holds the counts from before it until after initialization) and a ring reset
(which may return 0 for a short time) widen that window as the specification states.
After a core reset the count must hold every event from edge s, except inside the
five-ring-cycle window of a clear accepted before edge s.
A clear and a read that both fall in quiet traffic leave a single count, and the runs
that make such reads require the window to allow that count alone.
Retires are held back while the update enable may be changing, because the tables would
then be unknown to the model.

Other checks run in every cycle of every run: ``fetch_ready`` and ``retire_ready`` are
low in every cycle in which ``rst_n`` is low and for exactly the 128 cycles of
initialization, ``ring_in_ready`` is low in every ring cycle in which ``ring_rst_n`` is low, the prediction outputs are
0 after a reset edge and hold while ``pred_valid`` is low, no core or ring output is
unknown after its reset, ``refill_out`` is ``refill_in`` of two cycles before, and the
ring node follows its rules for ``ring_in_ready``, ``ring_out_valid``, order and
hold. Inputs that are not valid carry random values.

Stimulus
--------

The code trace of a thread has two segments of blocks 16 KB apart, so that blocks of the
two segments share BRT rows with different tags. Each block holds at most one branch,
chosen among straight code, jumps, loops, alternating branches, biased and random
branches and a branch with a period of three. The fetch unit works in one of three modes.
In the trace mode it resolves every block against the trace and redirects a mispredicted
block after a few cycles. In the following mode every prediction is correct, which gives
a steady stream without redirects. In the manual mode it only records the blocks, and a
run drives retires, redirects and fetch requests itself.

The retire stage checks that each block retires with a committed history equal to the
speculative history that its lookup used. This is the property on which the PHT update
index rests.

Runs
----

A run is selected with ``+test=NAME``, and ``+seed=N`` changes its random streams.
``+period_ns`` sets the core clock period (1.111 ns by default), and the ring clock runs
at 10 ns with an offset from the core clock. ``+max_errors=N`` lets a run report more
than one mismatch before it stops.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``workload``
     - Both threads on their own traces with redirects, occasional fetch requests and
       configuration changes, then a window of 1,000 cycles with both threads running and
       checkpoints free, then the traces again. Every prediction is compared. Prints
       ``FIGURE prediction_rate_pct`` (predictions per 100 cycles in the window). It gives
       the activity for power.
   * - ``workload`` with ``+seed=2``
     - The same with other traces and timing.
   * - ``reset_core``
     - ``rst_n`` alone, once in mid-traffic and once with both threads disabled so that no
       lookup is in flight. Ring reads and writes during the core reset, a threshold
       written before the reset and one written during it, both seen in later predictions,
       and counts held from before the reset until initialization ends. Fetch request and
       retire held from the reset on and accepted in the first ready cycle, a redirect at
       a reset edge (discarded) and one in cycle s (counted).
   * - ``reset_ring``
     - ``ring_rst_n`` alone with packets in flight and back-pressure. Packets inside the
       node are lost, the packet held by the previous node is accepted in the first ring
       cycle after the reset ends and no other packet is lost or repeated. CTRL and
       THRESHOLD return to their defaults, the core adopts them within the bound, and the
       counts are not cleared. Clears before the reset and one right after it. Once the
       reset has settled, BRT entries of confidence 1 and 2 whose results oppose the
       counters are looked up, so that a prediction must show the default threshold. At the
       end the counters are cleared in quiet traffic, thread 0 takes at least 48 redirects,
       and once the traffic is quiet again each counter read must allow exactly one count.
   * - ``redirect_latency``
     - Redirects on random traces, each with its first prediction in cycle c+4 or c+5 and
       no old-path prediction from cycle c+2. A thread filled to C-1 checkpoints and
       redirected on its youngest block (DR-2), a second redirect on the reserved block
       that waits for a retire, and a fetch request to a disabled thread. Prints the
       largest latency.
   * - ``ordering``
     - Redirect and retire of one block in one cycle and one cycle apart (DR-1), on both
       threads and then on every checkpoint of each thread in turn, retire and fetch
       request in one cycle (DR-8), retire to an empty thread, redirects to
       unallocated tags and to a thread that does not run, a retire that is not the
       oldest, two retires of one block, fetch request with redirect (with an allocated and
       an unallocated tag), all three requests in one cycle, two errors in one cycle and a
       redirect to a disabled thread. ERRORS and MISPREDICT are read over the ring.
   * - ``collision``
     - A retire timed to write the row that a lookup reads at the same edge (DR-9): PHT
       on the read slice and on another slice, LHT on the read slice and on another
       slice, BRT with and without the target, and a BRT case with the update enable
       off. Each kind must occur. The exact counter reads of ``reset_ring`` follow.
   * - ``bypass``
     - An alternating branch and a loop exit (DR-3). The alternating branch must not
       bypass late in the run, and the loop block must not bypass after its redirected
       exit. The late window lasts 2,000 cycles and is extended, by at most 2,000 more,
       until the alternating branch has had more than 150 lookups. Then THRESHOLD 1, 3
       and 0 and a disabled bypass, each written over the ring and seen in predictions.
   * - ``update_trace``
     - A long mixed trace with many not-taken blocks, fetch requests and random outcome
       vectors (DR-10). Every retire is checked against its lookup history, and the
       counters of later predictions show the updates.
   * - ``shared_code``
     - Both threads on one code trace of 60 blocks (DR-11). A loop branches to itself and
       every other branch to the next block, so each pass visits every block. After two
       passes the BRT hit rate of each thread is measured over 1,500 cycles, and it must be
       at least 60% over at least 500 lookups.
   * - ``ring``
     - Reads and writes of every register, bits outside the fields, unknown addresses,
       hop counts and packets already done, back-pressure and a stalled next node, a read
       right after a write, a counter read right after its clear, clears next to
       configuration writes, two clears of one counter one to six ring cycles apart while
       events arrive, thread enables and the update enable. The exact counter reads of
       ``reset_ring`` close the run, with the redirects driven to tags that are never
       allocated.
   * - ``stress``
     - Random retires (most with the oldest tag, some with any tag), redirects (most to an
       allocated checkpoint), fetch requests, thread and bypass enables and thresholds, on
       a small code region so that table rows are shared and often collide. Every
       prediction and count is compared.

Three runs cover the readies and the clears across a reset. The sign-off bench's twelve
runs are full, so each sign-off configuration holds them at seed 1 in its extra bench, and
the seed regressions run them with the others. Each fails on the RTL of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``reset_ring_ready``
     - A read of CTRL offered by the previous node in the first cycle of a ring reset, with
       the node empty before it. ``ring_in_ready`` must be low in both reset cycles, the
       packet is accepted in ring cycle r0+1 and comes back done with the default. Five
       more rounds take resets of 1 to 4 cycles and THRESHOLD.
   * - ``reset_core_ready``
     - A fetch request and a retire offered in the first cycle of a two-cycle core reset.
       Both readies must be low in the reset cycles, both requests are accepted in cycle
       s+128, the fetch gives its first prediction in cycle s+132 with the retire's target,
       and ERRORS reads 1.
   * - ``reset_core_clear``
     - A clear accepted 10 to 30 ns before a 24-cycle core reset, clears accepted 6 to 8
       ring cycles into a longer reset, and clears accepted 10 to 30 ns after edge s, each
       followed from edge s by 75 redirects of each thread to unallocated tags. Each read,
       10 quiet ring cycles after initialization, must hold every redirect from edge s
       outside the clear's own window, and none sampled before its accepting edge. On
       release 1.5's RTL with only its readies mended, so that the reads are reached, a
       clear before the reset read 58 to 73 of 75 at seeds 1 to 20.

The fixed revisions' bench (``eco/fix_clear_once_bench.patch`` on a copy of ``tb/``) adds one run.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``clear_once``
     - For each counter, each delay from 0 to 8 ring cycles and each of two cases (core
       running, and core reset just before the first ring reset), a ring reset, a direct
       clear accepted 1 to 6 ring cycles after it, and a second ring reset whose first edge
       comes the delay after the clear's accepting edge, with redirects and errors
       throughout. Every read is held to the model, which lets a clear accepted fewer than 3
       ring cycles before a ring reset read as never applied. With ``clear_once_probe.sv``
       bound in (``make fix_bench``), a white-box probe of the core's counter clear fails a
       run on a clear applied twice, a captured clear never applied, an application 5 ring
       cycles or more after the accepting edge, and a clear that left as a toggle.

       Then 18 port trials, one for each counter and for a clear accepted 1 to 6 ring
       cycles after the first ring reset with the core initializing, and a second ring reset
       5 ring cycles after the clear. Three events are counted before the clear, none for 5
       ring cycles, then 16, one a cycle, and the counter must read back exactly 16 over the
       ring. A clear applied again at the second reset reads 13. These trials fail on the
       released RTL without the probe (``make fix_bench_ports``). A second application 1 to 4
       ring cycles after the clear leaves no event between the two within the interface's
       read window, so only the probe sees it.

Each run prints ``FIGURE`` lines for its own measures and the common figures ``cycles``,
``predictions``, ``retires`` and ``redirects``.

Limits
------

The bench assumes 48 checkpoints, the default of ``CHECKPOINTS``. The counters are not
run to their wrap at 2\ :sup:`32`. Scan shift is not simulated here, and ``scan_out`` is
not checked, because scan insertion connects it. Where a bound is checked, the bench
accepts any timing within it and does not measure how close the design comes to it.

Seed regression
---------------

Every run depends on its random streams, so ``make seeds`` runs each of the eleven tests at
seeds 1 to 40 at both shipped core periods, 1.111 and 1.000 ns, in Verilator (880 runs), and at
seeds 1 to 10 in the four-state simulator (220 runs). It prints one line for each failing test,
seed and period and a total, and fails on any failure. ``make seeds_case`` applies a planted
fault from ``tests/cases/`` (``update_enable_ignored.patch``, which writes the tables with the
update enable off) to a copy of the RTL and must fail in its runs. CI runs both. A release
rests on the wider ``make seeds_release``, which ``make signoff`` runs: every test at seeds 1 to
200 at both periods (4,400 runs) and at seeds 1 to 40 in the simulator (880 runs). ``make
fix_seeds`` runs the same tests and ``clear_once`` with its probe at seeds 1 to 40 on the fixed
RTL and bench, and ``make fix_bench`` runs ``clear_once`` at seeds 1 to 8 at both periods on the
released RTL, where every run must fail on a clear applied twice, and on the fixed RTL, where
every run must pass. ``make fix_bench_ports`` does the same without the probe at seeds 1 to 200,
as the fixed configurations' extra bench runs it (400 of 400 runs fail on the released RTL, 400
of 400 pass on the fixed RTL). A released run counts as the double clear when it fails first on
a port trial's read, or on a count read below the model's range that the same run with the
probe shows behind a clear applied twice (7 of the 400, ``runs/fix_clear_once.rst``). ``make
fix_bench_ports_case`` plants ``threshold_read_flipped.patch``, whose runs fail on packet data,
and the target must stop on them. A second fault that only adds to a double clear's
shortfall is not told apart from it.

The low-power revision's RTL, the fixed RTL with ``GATE_TABLE_CLOCKS`` on, runs the fixed bench in
``make lp_seeds`` at seeds 1 to 200 at both periods and at seeds 1 to 40 in the simulator, which
``make signoff`` runs. ``make lp_seeds_probe`` runs it at seeds 1 to 4 with
``tests/cases/table_clock_probe.sv`` bound in, which holds every macro clock edge to its enable and
every L2 to a clocked pattern-table bank and must report clean in every run, and ``make
lp_seeds_case`` plants ``pht_gate_stale_select.patch``, which clocks the bank of the previous
lookup, and must fail. CI runs both. The bench sets no parameter, so ``make seeds`` runs the gates
off.

On the bench of release 1.1 the Verilator pass failed 41 of 880 runs in five classes. Each was
taken to the first cycle at which the design and the interface specification disagree, or to
the window or stimulus that was wrong. Each failing test, seed and period is now a run of its
own. The sign-off command allows the bench's list twelve runs, which the released runs fill, so
the 41 cases form an extra bench of the same top in each sign-off configuration. The wider
regression of seeds 61 to 400 later failed 14 runs of ``reset_ring`` (design review R3-3), which
joined them, so the extra bench holds 55 runs, and the fixed configurations add ``clear_once`` at
seeds 1 to 4 at both periods, without its probe, which a sign-off bench may not hold. The sign-off
command runs them in its coverage and mutant checks, where every run must pass with no mutant
on, but not in its bench and gate-level checks, and it does not count them at a release. The
seed regression runs them at every landing.

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 10 26

   * - Test
     - Failing seeds at 1.111 / 1.000 ns
     - Cause
     - Kind
     - Fix
   * - ``reset_core``
     - 11 20 23 26 27 28 32 36 38 / 1 4 21 26 35 36
     - No lookup in the 900 cycles after a core reset had a stored confidence between the
       written and the reference threshold and a result other than the counters', so neither
       threshold decided a prediction. Every prediction matched the model. Before the idle
       reset, the held prediction could be a BRT hit whose target was never written, whose
       next PC is 0 by the interface.
     - stimulus
     - After each core reset the run writes thread 0 entries of confidence 1 and 2 whose result
       is the complement of the counters that the next lookup reads, and fetches them. Before
       the idle reset both threads walk code that the BRT has never held.
   * - ``reset_ring``
     - 36 / 7 8 9 12 17 23 28 29 30 33 36
     - A counter clear accepted after a ring reset, before the ring side had the core's clear
       toggles, waited for the second count. At seed 8 at 1.000 ns the core cleared
       MISPREDICT0 53.2 ns after the accepting edge and lost three events sampled more than 5
       ring cycles after it (read 104, range 105 to 113). At seed 36 at 1.111 ns reads
       returned 0 for 12 ring cycles after the clear. The model's window for a 0 after a ring
       reset was also one ring cycle shorter than the interface allows.
     - design, model
     - The ring node sends such a clear at once as a direct clear (design review R3-2). The
       model accepts 0 until 7 ring cycles after the first edge with ``ring_rst_n`` high, as
       the interface's reset table states.
   * - ``collision``
     - 5 11 29 / 5 11 29
     - The count of BRT collisions for the update-off case was started while thread 1's
       retires, sampled with the update enable on, were still in flight. Their collisions
       are checked up to four cycles after the sampling edge, so they were charged to the
       update-off case. The design wrote nothing with the enable off.
     - model
     - The count starts once the CTRL write has settled and no retire sampled with the enable
       on is in flight.
   * - ``shared_code``
     - 12 25 34 39 / 12 25 39
     - Random jump targets trapped both threads in two blocks, where every lookup of the
       not-taken block met its own retire's write without the target and read as a miss by
       the collision rule, or sent the wrong path into blocks that never retire.
     - stimulus
     - A loop branches to itself and every other branch to the next block, the rate is
       measured after two passes, and each thread must give at least 500 lookups. The 60%
       bound is unchanged.
   * - ``bypass``
     - 38 / none
     - The alternating branch had 150 lookups in the late window against a floor of more than
       150, because the loop block mispredicts on most passes.
     - stimulus
     - The late window is extended, by at most 2,000 cycles, until the floor is met.

After the fixes the Verilator pass gives 880 passed and 0 failed, and each of the five tests
passes at seeds 1 to 60 at 1.111, 1.000 and 0.999 ns. The corrected checks fail on planted
faults in ``tests/cases/``: ``update_enable_ignored.patch`` at every seed of ``collision``,
``threshold_not_reloaded_after_core_reset.patch`` and ``threshold_three_taken_as_two.patch``
at every seed 1 to 40 of ``reset_core`` at both periods (the bench of release 1.1 let the
second pass at 21 of 80), and ``brt_without_thread.patch`` (RTL and model) at every seed 1 to
60 of ``shared_code`` at both periods.

Counter reads were 4 to 10 counts wide even in quiet traffic, because a clear under traffic
leaves the events of its 5-ring-cycle window uncertain in every later read. A counter that
gained or lost one MISPREDICT0 event after its fortieth (``count_event_added.patch``,
``count_event_dropped.patch``) therefore passed ``ring`` and ``collision`` at every seed and
``reset_ring`` at most seeds. These three runs now clear the counters in quiet traffic, drive
at least 48 thread 0 redirects, and read each counter again after 8 quiet ring cycles, where
the model must allow exactly one count. Both variants now fail the three runs at every seed 1
to 60 at 1.111 and 1.000 ns. They still pass ``workload`` at seed 22 and ``reset_core`` at seed
22, where thread 0 never reaches 40 redirects after the core reset.

Mutants that survive
--------------------

The mutant runs of the first whole sign-off run caught 29 of 30 mutants drawn over all
modules and 19 of 20 in control logic, and the sign-off runs of release 1.2, with the seeded
cases as an extra bench, gave the same on each of the three configurations, where a third mutant,
in the ring node's configuration logic, was proved equivalent. Two survived, and no test that catches
them is known:

* The BRT thread compare in ``bpu_lookup`` stuck at true. The thread is part of the BRT
  index, so an entry that a thread reads was always written by that thread, and the
  compare cannot fail at the ports.
* The reset term of the ring node's count enable stuck at true. The counters' clock gate
  then stays open in every cycle, and a counter without an event loads its own value, so
  only power changes.

Checks on the layout
--------------------

The sign-off command judges the layouts. The project's own checks cover what it does not
measure, and each is seen to fail on a bad input in ``tests/cases/`` (``make check_cases``,
``make views_case``, ``make check_floorplan_case`` and ``make check_floorplan_spare_case``) or
in a copy of the fixed layout (``make fix_case``).

==========================  ================================================  ================================
Check                       What it judges                                    Bad input
==========================  ================================================  ================================
scan shift                  every chain shifts with the recorded length and   ``scan_skip_flop.py``
                            polarity on sign-off's netlist
control outputs after       no control output is unknown after either reset,  ``core_reset_skipped.f``
reset                       four-state, on the RTL and the netlist
SLVT share                  at most 25% of the cells                          ``slvt_over_limit.v``
clocks                      skew 80 ps and insertion 350 ps at SS, TT, FF,    placed design without a tree,
                            macro clock pins within 30 ps                     ``late_macro_clock.tcl``
outline                     3:2 die within 2 nm, long side east-west, 53%     ``outline_1p48.def``,
                            starting utilization within half a point; for     ``outline_no_rows.def``,
                            the 1.0 GHz grade release 1.0's die within 1 nm,  ``outline_3to2_small.def``
                            utilization reported; for the compact derivative
                            its own 63.7% target
floorplan and scan          utilization, keep-outs, pin sides and refill      ``refill_out_east.tcl`` (base),
                            order in the revision's third, macro              ``refill_out_west.tcl`` (grade),
                            orientation, chains, layers; in the low-power     ``cell_in_macro_halo.tcl``,
                            revision each macro clock pin on a gate of its    ``macro_clock_gate_moved.tcl``
                            own within 6 um of the pin
spare cells                 each cluster's mix, its gates' inputs and flops'  ``spare_input_floating.tcl``,
                            D on its tie, gates' outputs unloaded, flops on   ``spare_output_loaded.tcl``,
                            their own clock and behind no clock gate; none    ``spare_flop_gated.tcl``,
                            in a refill fence or macro keep-out, each unit's  ``spare_in_refill_fence.tcl``,
                            cluster within 10 um of its registers, every      ``spare_band_row_removed.tcl``
                            cell within 16.1 um of a cluster
ECO touched cells           cells added, removed, resized or moved against    ``eco_touched_over_limit.py``
                            the base, at most 4%
ECO clock cells             clock buffers, gates and macros, clock nets with  ``eco_clock_buffer_moved.py``,
                            their wires, and every flop's clock net as in     ``eco_clock_leaf_changed.py``
                            the base
pins                        every signal pin on the layer and box of the      the base's pins against the ECO
                            interface that a top has: release 1.0's base and  revision's, a missing layout,
                            ECO pins, and the ECO layout's for the grade      ``pin_plan_unread.tcl``
pin order                   on the compact derivative's die, every pin of     ``pin_swap.py`` (two west pins
                            the ECO revision's plan on its side and layer,    swapped), a missing layout
                            in its order along the edge, no two touching,
                            each refill pin inside its third
hand-off views              every view read back, models in corner order,     fast model with the slow delays,
                            the SS model's minimum period within 3 ps of the  an SS model whose arc is the
                            timer's, constraints read without the sign-off    constraint's period,
                            files                                             ``sdc_needs_signoff.sdc``
seed regression             every bench test at seeds 1 to 40 at 1.111 and    ``update_enable_ignored.patch``
                            1.000 ns, and at seeds 1 to 10 in the simulator
fix: changed registers      the points that the equivalence check finds       the frozen netlist against
                            different between the frozen and the patched      itself; the list with its
                            netlists, none left undecided, held against the   differing points dropped; the
                            cones' structure and random patterns              search given one second
fix: spares                 the ECO script stops and names what is missing    a plan that needs forty times
                            when the spares cannot make the cones             the gates
fix: held wiring            every net that the fix does not change keeps its  a final DEF with one other net
                            start wiring exactly                              moved
fix: equivalence            the fixed netlist against the patched RTL         the unpatched RTL (ends
                                                                              without an answer)
==========================  ================================================  ================================

The scan, reset, SLVT, clock, outline and pin checks run on all eight layouts in ``make signoff`` (base,
ECO revision and 1.0 GHz grade, the fixed revision of each, the low-power revision and its compact
derivative, whose pins the pin-order check judges), the floorplan, scan and spare checks on the legal
placement and on the final layout of the base, the grade, the low-power revision and the compact
derivative, the ECO checks on the base and ECO layouts, the fix's held-wiring check and equivalence on
each fixed layout, and the view check on all eight sets of views. The compact derivative's floorplan
check takes its own starting utilization (63.7%) and placed limit (78%). The floorplan check does not run on the fixed layouts, whose used spares no longer
have their inputs tied; their cells, places and fill are the sign-off command's ``frozen`` check.
