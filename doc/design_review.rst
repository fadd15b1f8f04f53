Hinsdale-BPU design review
==========================

Each row is a fault shown with a concrete case against the plan, the fix that the
specification now carries, and the test or run that covers it. Rows DR-1 to DR-11 come from
the review of the architecture, rows R2-1 to R2-4 from the review of the interface, rows
R3-1 to R3-3 from the seed regression of the testbench, rows R4-1 to R4-7 from the
review of the spare-cell plan and of the fix of row R3-2, rows R5-1 to R5-5 from the
review of the register-file clock gates of the low-power revision, rows R6-1 to R6-18
from the review of the compact derivative's outline, and rows R7-1 to R7-3 from the review of
the repair of the readies and of the core clears across a core reset. That review read the plan's first
version (a 5 um edge inset and 48 um fences of 33 rows) and, where the plan changed while it
was read, said what the second version changed; the fixes below are in the specification's
section Compact outline.
A name in the last column is a testbench run, selected with ``+test=NAME``. Every run named
here passes in both simulators on the RTL of this revision, and the run records named for
DR-4 to DR-6 are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 35 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A mispredict resolved at commit gives a redirect and the retire of the same block in one cycle. If the retire went first, the redirect would name a free checkpoint and be ignored, and the thread would never fetch the redirect PC.
     - high
     - The redirect is applied before the retire, and a redirected checkpoint stays allocated until its own retire.
     - ``ordering`` (same cycle, and retire one cycle later)
   * - DR-2
     - With every checkpoint of a thread allocated behind a miss, a redirect on the youngest block frees nothing, and the first new block waits for a retire, far past six cycles.
     - high
     - Ordinary lookups stop with one checkpoint free, and the last one goes only to the first block after a redirect or fetch request. The remaining case, a second redirect on that block before any retire, is stated in the interface specification.
     - ``redirect_latency`` (full checkpoints, and the remaining case)
   * - DR-3
     - On a branch that alternates, the counters predict right, so a confidence that rises when the outcome matches them reaches the threshold. The bypass then replays the previous outcome, which is always wrong, and never turns off.
     - high
     - Confidence is stepped in L2 by comparing the counters' direction with the stored result, reported with the prediction and written back at retire. A block whose checkpoint was redirected retires with confidence 0.
     - ``bypass`` (alternating branch, loop exit)
   * - DR-4
     - L2 at SS from a PHT bank at one end of the north row to an address pin at the far end of the south row exceeds 1,111 ps, and more with the macro at SS.
     - high
     - Candidate rows are registered in L1 beside each LHT and BRT group, and only the taken select crosses the outline in L2. Macros are derated by 1.45 late and 0.72 early, PHT banks sit nearest the centre, loop cones may use SLVT, and macro clock pins are balanced within 30 ps. L2 is budgeted at about 835 ps.
     - Run record of the first placement (both loop cycles at SS, by path group)
   * - DR-5
     - The history unit needs about 2,150 um2 at 32 checkpoints in a 60 x 40 um region (90% density), and 132% at 48.
     - high
     - Each thread's history sits on its own side of the lookup, the macro rows are flush with the north and south edges, and the 49 um band is sized for 48 checkpoints.
     - Placement run record at the chosen CHECKPOINTS, with density map and layout picture
   * - DR-6
     - Counted by source, the block reaches about 31,000 placed cells at 32 checkpoints and 35,000 to 37,000 at 48, not 50,000.
     - medium
     - The estimate is made by source, CHECKPOINTS is set after the first synthesis, the planned size is corrected to the measured count, and no logic is added.
     - Cell count record of the first synthesis and placement, with the CHECKPOINTS decision
   * - DR-7
     - A ring reset alone after an odd number of writes leaves the core on the old threshold while the ring reads back the default. A core reset alone has the mirror fault, and a counter read cannot wait for a request and acknowledge.
     - medium
     - Both crossings run continuously. The ring resends its configuration at every acknowledge, the core sends counter snapshots the same way, reads are answered from the ring's copy, and each toggle is reset in its own domain.
     - ``reset_core``, ``reset_ring``, ``ring`` (read after a clear), four-state simulation
   * - DR-8
     - A fetch request and the retire of an older block arrive for one thread in one cycle. If the request went first, the retire would underflow the free count, the thread would stall and the committed history would run one block ahead.
     - medium
     - The retire is applied first. A retire with nothing allocated writes the tables, frees nothing and counts an error.
     - ``ordering`` (same cycle, retire to an empty thread, error cases)
   * - DR-9
     - The kit's macro model has one address, other pin names and no mask, and it ORs its writes, so a netlist does not elaborate, initialization clears nothing, and a same-row read and write rests on undefined behaviour.
     - medium
     - The project's own two-port masked model with the Liberty pins. A same-row read and write is bypassed in the RTL, and empty slots read with enables low.
     - ``collision``
   * - DR-10
     - With ``retire_target`` as the branch target, a not-taken block shifts other bits into the committed history than prediction did, so updates write other PHT entries than were read.
     - medium
     - ``retire_target`` is the actual next PC, and the BRT target field is written only when a slot at or after the start slot was taken.
     - ``update_trace`` (mixed trace, PHT update indices)
   * - DR-11
     - Two threads running the same code would share BRT entries tagged by thread, evict each other and never reach the threshold.
     - medium
     - LHT and BRT are split between the threads with the thread in the index, and BRT entries keep the thread in their tag.
     - ``shared_code`` (BRT hit rate per thread)
   * - R2-1
     - A retire writes one slice of the row that a lookup reads in the same cycle. Merging under the mask needs the unwritten bits, which the macro returns as unknown, so the prediction is unknown.
     - high
     - The unwritten bits are forced. Other PHT slices read ``16'h5555``, other LHT slices read 0, and a BRT entry written without its target reads as a miss.
     - ``collision``
   * - R2-2
     - After a redirect, the thread's lookups in flight deliver old-path predictions that the fetch unit cannot tell from the new path.
     - high
     - Old-path predictions are suppressed from the second cycle after the redirect. The one in the first cycle is from the old path and the fetch unit discards it. The same holds after a fetch request.
     - ``redirect_latency``
   * - R2-3
     - A ring reset of one node drops the packets that the previous node sends it, which belong to other nodes.
     - medium
     - ``ring_in_ready`` and ``ring_out_ready`` are added. A node holds its packet until the next accepts it. ``ring_in_ready`` is its register ANDed with ``ring_rst_n``, so no packet enters at a reset edge. Still open: the two packets that a node may hold when its reset starts are lost, because the node's state must be cleared for a known power-up. The ring's owner must retry a packet that does not return.
     - ``ring`` (back-pressure), ``reset_ring``, ``reset_ring_ready``
   * - R2-4
     - A core reset alone can change the counter word while the ring side captures it, so the ring copies a mix of old and new counts.
     - medium
     - The held word is not reset, and after a core reset new snapshots start only when table initialization is done (128 cycles, 142 ns).
     - ``reset_core``
   * - R3-1
     - The bench's coverage and rate requirements rested on random traffic, so they held at some seeds and periods only. At seeds 1 to 40, ``reset_core`` failed at 15 seeds and periods, ``shared_code`` at 7, ``collision`` at 6 and ``bypass`` at 1, with every prediction matching the model. A grade at another period could not be signed off on the same bench.
     - medium
     - The runs build what they measure. ``reset_core`` writes BRT entries of confidence 1 and 2 after each core reset, ``shared_code`` walks every block on each pass, ``collision`` counts the update-off case only after the write settles, and ``bypass`` extends its window until enough lookups are seen. Each failing seed and period is a run of its own.
     - ``make seeds`` (11 runs at seeds 1 to 40 at 1.111 and 1.000 ns), the 41 seeded runs of the sign-off configurations' extra bench
   * - R3-2
     - A counter clear accepted shortly after a ring reset, before the ring side had the core's clear toggles, waited for the second count. The core cleared the counter up to 53.9 ns after the accepting edge, losing events sampled 5 ring cycles after it, and reads returned 0 for 12 ring cycles (``reset_ring``, seed 8 at 1.000 ns, seed 36 at 1.111 ns).
     - medium
     - Such a clear goes in the next word as a direct clear, which the core applies once, so it takes at most 24.4 ns. That left a second fault in the released layouts: when the core initializes after a core reset around the first ring reset, a direct clear can leave in a word sent with the request at 1, and a second ring reset within about three ring cycles returns the request to 0, so the core takes the same word again and applies the clear twice. With the core running, every direct clear leaves with the request at 0, which a ring reset does not change. The fixed revisions carry the request level in the word, and the core applies direct clears only from a word whose level matches its synchronized request. The released layouts keep the fault as an erratum.
     - ``reset_ring`` (seeds 1 to 60 at 1.111, 1.000 and 0.999 ns), ``clear_once`` with its probe (``make fix_bench``: 16 of 16 runs fail on the released RTL, 16 of 16 pass on the fixed RTL), and without it at the ports (``make fix_bench_ports``: 400 of 400 runs fail on the released RTL, 400 of 400 pass on the fixed RTL), which see a second application 5 ring cycles after the clear and not one 1 to 4 ring cycles after it
   * - R3-3
     - At seeds 61 to 400, ``reset_ring`` failed 14 runs (seeds 105, 137, 265, 291, 298 and 388 at both periods, 132 and 249 at 1.000 ns) with every prediction matching the model. The traffic had settled into a loop that needed no redirect, so no lookup after the ring reset was decided by the threshold.
     - medium
     - Once the ring reset has settled, ``reset_ring`` writes BRT entries of confidence 1 and 2 whose results oppose the counters, so the defaults must show, as ``reset_core`` does. Each failing seed and period is a run of its own.
     - ``reset_ring`` (seeds 1 to 400 at 1.111 and 1.000 ns), ``make seeds_release``, the 55 seeded runs of the sign-off configurations' extra bench
   * - R4-1
     - The first spare plan kept spares out of each macro row from its first macro to its last, so the channels between the macro pairs, which hold 30% of the cells (slice multiplexers, write and candidate-row registers, hold buffers), had none. Their cells lay up to 48.6 um from a cluster.
     - medium
     - The keep-out is each macro's halo and a 2 um strip along its edges, and the spread covers the eight channels. The floorplan check holds every standard cell within 16.1 um of a cluster.
     - ``make check_floorplan`` (``spare_places``), its case ``spare_band_row_removed``
   * - R4-2
     - The ring node had two ``ring_clk`` spare flops in one cluster, and the R3-2 fix alone took most of that cluster's gates. A typical fix there (one bit for each counter) needs three flops and three muxes.
     - medium
     - The node has two clusters, beside its handshake registers and beside its output register, with six ``ring_clk`` flops between them, and every cluster holds four inverters and two AO22 muxes.
     - ``make check_floorplan`` (``spare_cells``), the fixed revisions' ECO record
   * - R4-3
     - The specification claimed that a cluster builds any function of up to five inputs, which its two XOR gates and one mux could not, and its example was the R3-2 compare itself.
     - low
     - The mix is derived from the shapes that late fixes take, and sized for two at once.
     - Specification, Spare cells
   * - R4-4
     - The spare checks judged the fences and macro halos without the 2 um margin, did not judge the spread, passed a spare flop behind a clock gate, and had a failing case only for a floating input and a spare in a fence.
     - low
     - The checks use the margin, hold every cell within reach of a cluster, refuse a gated spare flop, and run on the final layout as well as on the legal placement. Each item fails on its own cases.
     - ``make check_floorplan_spare_case`` (six cases), the floorplan check on each final layout in ``make signoff``
   * - R4-5
     - The specification said that the spares' outputs were unloaded and every input tied, while the spare flops' QN drive the next scan input and their SE and SI are not tied.
     - low
     - The text now limits both to the gates, and to D for the flops.
     - Specification, Spare cells
   * - R4-6
     - The fix's new register ``config_tag`` is a crossing from ``ring_clk`` into ``clk`` that the configurations did not list.
     - medium
     - The fixed revisions list it beside the configuration word, under the name of the spare flop that holds it, with its reason.
     - Sign-off ``crossings`` on ``bpu_fix``, ``bpu_eco_fix`` and ``bpu_1ghz_fix``
   * - R4-7
     - Clears are applied again after a core reset. The core's first word after the reset can carry clears that the ring still has in progress or a direct clear that was already applied, and applies them 12 to 37 ns after the reset ends, so redirects counted from edge s are cleared again. In a probe of 20,000 steps with about 130 core resets, 27 such clears were applied, the same number on the released and the fixed RTL.
     - low
     - Fixed in the RTL. A word carries only the clears that flip in it, so none is sent twice. The core acknowledges unseen the word that was pending when its reset ended. A clear still unsent 4 ring cycles after its accepting edge is dropped with its toggle, since only a core in reset holds the handshake that long. A clear accepted before edge s is then applied after it only within its 5 ring cycles.
     - ``reset_core_clear``
   * - R5-1
     - The plan had each gate drive its macro clock pin as a sink of the register tree, later than the registers by the gate's delay. An ``ICGx1`` driving a 25 fF pin takes 196 ps with a 385 ps transition at SS, past the macro's 227 ps limit, so the 40 pins would arrive at about 400 ps, failing insertion (350 ps) and skew (80 ps) and adding about 84 ps of hold at every macro input at FF.
     - medium
     - The tree builder puts a buffer behind each gate and reaches the gate early, so the macro pins stay inside the registers' spread. The specification now says so.
     - ``make checks`` (clocks: insertion, skew, macro spread) on ``bpu_lp`` with its late-pin case, sign-off ``slack`` and ``electrical`` on ``bpu_lp``
   * - R5-2
     - The plan said that every gate enable is launched from registers at the start of the cycle. The eight PHT read enables follow the L1 path from the LHT read through the fold, a bank decode and the AND with lookup start, and must meet the gate's setup ahead of the macro pins. The L1 budget did not cover them, and in the first placement of ``bpu_lp`` the worst L1 path ends at a PHT read gate.
     - medium
     - The specification gives the enable path its own budget (762 ps at SS) beside the L1 budget, and the enables stay in path group L1.
     - Sign-off ``slack`` on ``bpu_lp`` at SS (group L1)
   * - R5-3
     - The enable table called the write enables registered, while they are decoded from the update engine's registers, and lookup start holds the redirect-tag compare.
     - low
     - The table says where each enable is formed.
     - Specification, Register-file clock gates
   * - R5-4
     - With its read clock gated, a PHT bank that no lookup has selected since power-up holds unknown read data in a four-state simulation, in 2,432 bank-cycles of a gate-level ``workload`` run against 259 in the base. The bank multiplexer is built of AND-OR cells, so the unknown never reaches an output, but a multiplexer in XOR form could pass it.
     - low
     - No RTL change, since the selected bank is always the clocked one. The specification states it. Every ``bpu_lp`` netlist runs the bench at gate level from random and all-ones starts, and the reset check runs it in four states from unknown values. A four-state bench run of the netlist, as this review made it, is not part of any target.
     - Sign-off ``gatesim`` on ``bpu_lp`` (synthesized and final netlists, from three random starts and all ones), ``make checks`` (reset) on its RTL and netlist in four states
   * - R5-5
     - The bench sets no parameter, and ``make seeds`` builds the released RTL with gating off, so CI never simulated the gated RTL. A planted fault that clocks the PHT bank of the previous lookup fails 20 of 22 runs with gating on and passes every run with it off.
     - medium
     - CI runs a short gated regression with a probe bound in that checks every macro clock edge against its enable and every L2 against a clocked bank, and the planted fault as its failing case. ``make signoff`` runs the gated RTL at seeds 1 to 200.
     - ``make lp_seeds_probe``, ``make lp_seeds_case`` (``tests/cases/pht_gate_stale_select.patch``), ``make lp_seeds``
   * - R6-1
     - The plan gave no figure for either loop on the compact die. With a 5 um inset the outer macro pairs stood 3.1 um farther from the centre, the north row's PHT0 to LHT2 path grew by 6.3 um, and its L2 slack at detailed placement fell from +158.3 ps to +79.5 ps, against a measured L2 margin of +40.8 ps in ``bpu_lp``'s routed layout, not the 275 ps of the budget.
     - medium
     - The 8 um inset puts every pair within 0.12 um of its place in ``bpu_lp``. In the routed compact layout L2 has +91.1 ps and L1 +120.6 ps at SS (flow figures), and the block's worst setup at sign-off is +76.5 ps.
     - Sign-off ``slack`` on ``bpu_compact`` at SS; ``runs/area_recovery.rst`` (groups L1 and L2)
   * - R6-2
     - The L1 path from a south-row LHT to a north-row PHT address or read-gate enable crosses 9.2 um less of band. No fault was found.
     - none
     - None needed. L1 has +120.6 ps at SS in the routed compact layout against +137.7 ps in ``bpu_lp``.
     - Sign-off ``slack`` on ``bpu_compact`` (group L1 ends at a PHT read gate)
   * - R6-3
     - The worst L2 path of ``bpu_lp`` ends in two hold buffers (126 ps at SS) on a BRT address pin, and 27 of the 140 LHT and BRT address pins carry one, so one more hold buffer on such a pin would cost about 60 ps of L2 setup.
     - medium
     - No change to the plan. The routed compact layout has 4 of the 140 address pins behind a hold buffer, hold +10.7 ps at FF in the flow and +5.8 ps at sign-off (a refill input), and L2 +91.1 ps.
     - Sign-off ``slack`` on ``bpu_compact`` (hold at FF, setup at SS); ``runs/area_recovery.rst``
   * - R6-4
     - The plan read the channels' 170 to 236 um2 in ``bpu_lp`` as the pairs' slice logic, while 910 of their 1,534 um2 are checkpoint history. The band's overflow comes on top, so the channels would stand near 69%, and with the 5 um inset they stood at 63% to 78% at the clock tree.
     - medium
     - The specification states the channels' content. The 8 um inset keeps them as wide as in ``bpu_lp`` and gives the strips 7 um. The routed compact channels stand at 55% to 71% and the strips at 52% to 58%, routed without a DRC marker.
     - ``make figures GRADE=compact`` (cells by region), the router's DRC count, sign-off ``drc``
   * - R6-5
     - The band figure counted the exclusive refill fences as free area (84% to 87%, not 80%), and the fence fill left out the hold buffers of the refill inputs. A 26-row first fence held 73.5% at the clock tree with 734 hold buffers, and an earlier run needed 1,210.
     - medium
     - The specification counts both. The fences take 28 rows, 393 um2 each. In the routed compact layout the first holds 1,167 cells (615 hold buffers) at 65.6% and the second 59.7%, and the refill inputs meet hold at FF with +5.8 ps at sign-off.
     - ``runs/area_recovery.rst`` (fence fill), sign-off ``slack`` (hold at FF on ``refill_in``)
   * - R6-6
     - The plan put the hold buffers mostly on the macro inputs in the channels, while 69% of their area is in the band, on scan inputs (2,163) and the first refill stage (552), and 37 macro inputs have one.
     - low
     - The specification's cell table gives where they are.
     - Specification, Compact outline
   * - R6-7
     - The plan took 81 um2 for the busiest edge strip, half of the two south strips, while the south-east strip held 138 um2 (the ring node and part of the update engine). With the 5 um inset the ring node was pushed into the band's east end, where a 10 um bin stood at 83%.
     - medium
     - The 7 um strips hold 242 um2 each. The routed compact strips stand at 52% and 58% by row.
     - ``make figures GRADE=compact``
   * - R6-8
     - The density of 0.68 was justified by a ratio of two different measures. On the placer's own figure the room to spread falls from 1.54 times the cells to 1.15 times, and bins of 10 um over 70% went from 7 in ``bpu_lp`` to 20 to 46.
     - low
     - The specification gives the placer's figure. The routed result is judged by global-route overflow (none), the tightest spot (122%, as in ``bpu_lp``), 8.5% of the die over 100% against 7.6%, and the router's DRC count (none).
     - ``make figures GRADE=compact``, ``runs/area_recovery.rst``, sign-off ``drc`` and ``routing``
   * - R6-9
     - The placed-utilization limit of 78% was set, not derived, and the check's comment still gives the 65% reason.
     - low
     - The specification derives the expected 74% and says that the timing cost is judged by sign-off timing. The routed compact layout stands at 73.6%.
     - ``make check_floorplan GRADE=compact``, sign-off ``slack``
   * - R6-10
     - With a 5 um inset no spare cluster fits an edge strip, so 403 cells lay beyond the 16.1 um reach (worst 29.7 um).
     - medium
     - The 8 um inset and 28-row fences give 47 clusters and a worst reach of 14.7 um in the routed layout.
     - ``make check_floorplan GRADE=compact`` (spare_places), on the legal placement and the final layout
   * - R6-11
     - The pin mover pushed pins only east and never checked a bus against its third, so ``refill_in[551]`` ended 0 nm (first version) or 64 nm inside the middle third. The pin density was given for an even layer split.
     - low
     - The mover moves a pin back, with those before it, when it runs past its third, and the specification gives the layer split. The pin-order check judges every refill pin's whole box inside its third, and its first run on the compact placement failed on ``refill_in[551]`` before that change.
     - ``make checks GRADE=compact`` (``check_pin_order.py``: refill_thirds), ``make check_pin_order_case GRADE=compact``
   * - R6-12
     - The jog of the 552-bit bus loads the band's cut at the boundary of the thirds, not its mean. On that cut M4 and M6 carried 68% and 63% of their tracks in ``bpu_lp`` and up to 75% and 69% in the compact placements.
     - medium
     - ``make figures`` reports the cut. The routed compact layout has 81% of M4's and 75% of M6's free tracks on it against 72% and 67% in ``bpu_lp``, without overflow, and detailed routing ended with no marker.
     - ``make figures GRADE=compact`` (band across the boundary), the router's DRC count, sign-off ``drc``
   * - R6-13
     - The plan scaled the IR drop with the area, while 69 of the 81 mW are in the register files, whose grid does not change. No fault.
     - none
     - The specification gives the mechanism. Sign-off reads 0.73% on the compact layout against 0.78% in ``bpu_lp``, at a PHT macro.
     - Sign-off ``ir`` on ``bpu_compact``
   * - R6-14
     - The gates of the four outer LHT macros face the edge strips, not channels. No fault: they stand beside their pins.
     - none
     - The specification says so. In the routed compact layout the farthest gate is 3.1 um from its pin, and the macro clock pins spread 16.7 ps at SS.
     - ``make check_floorplan GRADE=compact`` (macro_clock_gates), ``make checks GRADE=compact`` (clocks)
   * - R6-15
     - Packing the east pins in order puts three of them up to 0.11 um above the band, and the scan and lower ring pins enter beside the second fence.
     - low
     - Accepted and stated. The ring and scan ports have 40% and 45% budgets of 10 ns, and shift setup has +877 ps at sign-off.
     - Sign-off ``slack`` (shift mode), ``check_pin_order.py`` (sides and order)
   * - R6-16
     - With more checkpoint entries in the channels, the 48-to-1 restore behind ``redirect_pending_tag`` spans the row and is in neither loop budget.
     - low
     - Recorded. It is the worst ``clk`` path of the routed compact layout in the flow, +32.0 ps at SS against +46.7 ps in ``bpu_lp``, and at sign-off the block's worst setup is +76.5 ps.
     - Sign-off ``slack``; ``runs/area_recovery.rst``
   * - R6-17
     - Scan chains are stitched by location on a denser die. No fault.
     - none
     - None needed. The eight chains shift through in the routed compact layout.
     - ``make checks GRADE=compact`` (scan shift), ``make check_floorplan GRADE=compact`` (scan_chains)
   * - R6-18
     - The 362-row die is 15,624.4 um2, not 15,624.6 um2. The conclusion stands.
     - low
     - Corrected.
     - Specification, Compact outline; ``make checks GRADE=compact`` (outline)
   * - R7-1
     - The repair's first version also marked the word pending at edge s as stale and applied nothing from the next capture. The core already acknowledges that word unseen, so the next capture is the first word loaded after edge s, and a clear accepted 0 to 32 ns after edge s was lost, its toggle adopted without the clear. In a random run of the ring node with core resets of 2 to 440 ns, 3,628 clears were lost.
     - high
     - The stale mark is removed before any layout. The same random runs then lost no clear accepted after edge s and applied none twice.
     - ``reset_core_clear``
   * - R7-2
     - A clear accepted within two core cycles after edge s waits 3 ring cycles for its word, so a ring reset 3 ring cycles later loses it, where the interface said that a clear 3 ring cycles or more before a ring reset is always applied.
     - low
     - The interface's Configuration and counts now states that case.
     - None in the project's testbench
   * - R7-3
     - A direct clear sent while the ring does not yet know the core's toggles does not flip a toggle, so the visibility of the ring's copy rests on the settle loads alone. When a core reset follows soon after, the reset's withdrawn snapshot request makes the ring capture the held word again, and that word can predate the clear. In one case a read returned 181, of which 179 events came before the clear, until the first snapshot after initialization. Release 1.5 does the same.
     - low
     - Not fixed, since it needs a new bit in the held word. Listed in the integration notes.
     - None in the project's testbench
