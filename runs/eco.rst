ECO revision
============

The ECO revision is made by ``make eco`` from the base's routed database (``outline_3to2.rst``). It moves
the 552 ``refill_out`` pins from the western third of the south edge (x 3.23 to 55.31 um) to its eastern
third (x 110.75 to 162.83 um), bit 0 still westernmost, on M5 and M7 by the base's strap rule, and tightens
the redirect inputs to 55% and the prediction outputs to 50% of the core period. The RTL and the tests are
unchanged, and the base's RTL, constraints and scripts are untouched, so ``make final`` still rebuilds the
base database byte for byte.

Attempts
--------

Five attempts failed before the one that shipped. Each was read at its log and reports, not swept.

1. Route the 552 exit nets alone, incrementally. The global route left 60 tracks of overflow on 57 edges,
   and the detailed router swung between 109 and 428 markers for 22 iterations, almost all M6 shorts
   between exit nets over the south macro row between x = 100 and 120 um. It was stopped. The register
   files block M1 to M4, so over the macro row only M6 runs east-west, and after its straps (two of
   0.288 um every 5.4 um) it has about 440 tracks for the 552 exit nets. The rest must cross the middle
   band, whose tracks the base's other nets already held.
2. Reroute every signal net in the same session. The router converged in eight iterations with no marker,
   but 315 of the 904 clock nets came back with other wires, which the clock comparison failed. Repair then
   changed 1,082 cells (4.26%, over the limit of 1,015): 633 resized, most on paths that met, and 442 hold
   buffers padding ends that met hold narrowly. The timer was still on global-route estimates, because an
   extraction alone does not reach the flow's timer; only a SPEF read back does. The base flow's own
   post-route reports (``5_3_*.rpt``) have the same limitation and show global-route timing, which sign-off
   does not use.
3. Hold the clock nets as special wiring (``eco/clock_wires.py``) while the router works. The routing was
   clean and the clock wiring identical, but with no parasitics annotated the repair saw 19 false setup
   misses and changed 1,495 cells, among them cells on clock nets, whose wires the repair step then
   removed.
4. The script as shipped below, but without design repair and with the old patch rule. Sign-off's
   ``electrical`` check found three buffer inputs over the 320 ps slew limit (364, 332 and 324 ps), all on a
   write-data net that runs along the south macro row to four result-table banks and that the reroute
   had given a longer path. The flow's timer showed the same pins, and the run was stopped. Design repair
   with a 10% margin now runs ahead of timing repair; in the shipped run it resized 19 cells and added 11
   buffers.
5. With design repair, every check that had finished passed except ``routing``, which found two
   corner-spacing markers on M5, each between a clock wire and a signal wire, and the run was stopped:

   .. code-block:: text

      FAIL  routing      5 of 6 items passed
            fail rules/Corner_Spacing/M5: 2: _11733_ and clknet_leaf_4_clk at 118.020 38.572 um,
                 clknet_leaf_6__10071_ and refill_out[46] at 64.404 31.980 um

   Both clock shapes were patches of odd height (13 nm). ``eco/clock_wires.py`` had held such a patch as
   one special wire 1 nm taller, which overlapped the signal's patch by that nanometre, so the router judged
   the pair by side spacing (24 nm, met) where the real shapes only meet at a corner and need 40 nm. Such
   a patch is now held exactly, as two overlapping wires 1 nm narrower.

The shipped script reads the SPEF back after each extraction, marks every cell and net that a clock net
reaches (clock buffers and gates, flops, register files, clock nets) as untouchable before the repair, and
repairs with sizing, pin swaps and buffering alone, no cell moves and none of the steps that reach into the
tree. Hold is repaired where it fails and not padded.

Steps
-----

============================ ==========================================================================
Stage                        What it does
============================ ==========================================================================
``eco_pins`` (pins.tcl)      base database at the final budgets, extracted; pins moved; exit estimate
``eco_route`` (route.tcl)    clock nets held as special wiring, every other net rerouted, fill placed;
                             the base's clock net entries put back
``eco_repair`` (repair.tcl)  extracted timing, repair at the final budgets, new and resized cells
                             legalized with the rest locked, their nets' wires removed
``eco_reroute``              the same routing round for the nets that the repair touched
``eco_final`` (final.tcl)    placement, supply and wiring checks; database, DEF, netlist and SPEF
``eco``                      GDS and the exit picture, ``doc/images/bpu_eco_exit.png``
============================ ==========================================================================

The whole ECO takes about four minutes on 8 threads.

Touched cells and the frozen tree
---------------------------------

The touched count's base is the base's standard-cell instances without fill, taps and macros: 25,385
cells that carry function, including the 799 clock buffers and 3,734 hold buffers. Fill is redrawn after
every routing change and carries no function, and taps never move; leaving both out makes the 4% limit
stricter (1,015 cells, against 1,166 with the taps).

.. code-block:: text

   PASS eco_touched        32 of 25,385 (0.13%), limit 1,015: added 11, removed 0, resized 21, moved 0
   PASS eco_clock_cells    922 clock cells as in the base: 799 buffers and inverters, 103 clock gates, 20 macros
   PASS eco_clock_nets     904 clock nets as in the base: 10,598 connections, 66,595 routing paths, use and rule
   PASS eco_clock_outputs  no other net on the outputs of 902 clock buffers, inverters and gates
   PASS eco_clock_pins     8,895 clock pins of 8,875 flops, gates and macros on their base nets, no new flop

The sign-off command's ``frozen`` check compares the ECO's final DEF with the base's, keeping ports, the
pin order on each edge, the clock tree, the logic and the outline, and passed all five:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   cells_added 11, cells_removed 0, cells_resized 21, cells_moved 3, nets_rerouted 14,464

It counts three of the resized cells as moved too, because legalization shifted them after their new
size; the own check counts each touched cell once.

Slack before and after
----------------------

Worst slack of the paths that the revision changes, at the final budgets, in ps. "Base" is the base's
routed database under the ECO's constraints; the flow's timer reads both corners in one session.

======================================== ============ ============ ============ ============
Path                                     base, SS     ECO, SS      base, FF     ECO, FF
                                         setup        setup        hold         hold
======================================== ============ ============ ============ ============
``redirect_*`` inputs at 55%             +249.5       +246.4       +13.1        +12.5
``pred_*`` outputs at 50%                +282.1       +279.4       +36.2        +35.4
``refill_out``                           +209.5       +118.5       +46.2        +53.1
======================================== ============ ============ ============ ============

The exit nets now have 117 um of wire on average from the second stage's drivers to their pins, against
87 um to the western third, much of it on M6 over the south macro row. Sign-off reads:

====================================== ================ ================ ================ ================
Path                                   base, SS setup   ECO, SS setup    base, FF hold    ECO, FF hold
====================================== ================ ================ ================ ================
``redirect_*`` inputs                  +364.9 (45%)     +245.5 (55%)     +12.1            +13.1
``pred_*`` outputs                     +403.8 (40%)     +294.0 (50%)     +46.3            +44.7
``refill_out``                         +237.4           +159.5           +62.6            +69.0
whole design                           +70.9            +43.8            +8.1             +6.4
====================================== ================ ================ ================ ================

Each revision is judged at its own budgets, shown in brackets. The ECO's worst setup path at SS is a
pattern-table read into a result-table read address (L2), and its worst hold path at FF is the same scan
step in the first refill stage as in the base. The sign-off command's timing audit of the ECO holds the
final budgets. Its ``sdc`` check judges each port against the first entry that binds it, and its
``unmatched`` item fails when a tighter entry binds nothing; that item passes, so the ECO configuration's
55% and 50% entries, not the locked 45% and 40%, are the ones that judge these ports:

.. code-block:: text

   set_input_delay   611.05 -clock clk -max -reference_pin u_ring.count[11]$_SDFF_PP0_/CLK  redirect_valid
   set_output_delay  555.50 -clock clk -max -reference_pin u_ring.count[11]$_SDFF_PP0_/CLK  pred_valid
   PASS  sdc          21 of 21 items passed (input_delay/func, output_delay/func at 3 corners;
                      unmatched: 0 tighter limits bind nothing)

The base's audit holds 499.95 ps (45%) on ``redirect_valid``.

Rerouting every signal net cost the core paths some slack: in the flow's timer the clk group's worst setup
path at SS went from +65.6 ps on the base to -9.1 ps after the first routing round (the redirect tag
register into thread 1's speculative history). Design repair then resized 19 cells and added 11 buffers on
nets over the slew limit with its margin, timing repair resized 6 cells toward a 25 ps setup margin, and the
clk group ended at +26.7 ps.

The whole run of ``make signoff`` on a clean checkout of ``d5fd137`` gave SIGNOFF PASS on the ECO
configuration, and the project's own checks passed on the ECO layout as on the base:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 246 s
   PASS  slack        36 of 36 items passed, 852 s
   PASS  routing      6 of 6 items passed, 911 s
   PASS  sdc          21 of 21 items passed, 1974 s
   SIGNOFF PASS bpu_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Skew and insertion on the frozen tree, from the project's clock check on sign-off's parasitics of both
revisions:

=========  ======================  ======================  ======================
Corner     ``clk`` insertion       ``clk`` skew            macro clock spread
=========  ======================  ======================  ======================
SS         248.3 / 265.8 ps        26.7 / 35.8 ps          14.7 / 19.5 ps
TT         184.5 / 196.0 ps        18.9 / 24.8 ps          11.5 / 16.8 ps
FF         151.4 / 159.7 ps        17.9 / 20.9 ps          11.2 / 15.9 ps
=========  ======================  ======================  ======================

Each pair is base / ECO, against the specification's 350 ps and 80 ps. The tree's cells and wires are the
base's; the rerouted signal nets beside its wires add coupling, which put about 17 ps on the insertion at
SS and 9 ps on the skew. IR drop is 1.07% (1.06% in the base) at 142.2 mW, DRC and LVS are clean, and
all eight scan chains shift on the ECO netlist with the base's lengths.

What was not run
----------------

Paths through the register files rest on their typical-only view and are estimates. The ECO's routing
rounds check placement, supplies and wiring themselves, and sign-off then checks the layout again in full.
