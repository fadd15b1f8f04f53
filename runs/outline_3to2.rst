Base on a 3:2 die
=================

The base of ``signoff_base.rst`` made the core 3:2 and then added the 2.16 um margin on every side, so the
die, which is the outline that the top reads from the abstract, was 165.186 x 111.510 um, an aspect of
1.481. The floorplan now solves for a 3:2 die around the core that 53% starting utilization asks for
(17,252 um2 for 3,526 um2 of cells and 5,618 um2 of macros): the die height is 110.85 um, the core is
rounded down to 394 whole rows (106.38 um), the die is 110.70 um high and 166.05 um wide, and the core
width inside it, 161.73 um, is exactly 2,995 sites. The die is 3:2 to the nanometre, and the site grid
leaves nothing over at the core's east edge. Starting utilization is 53.15%.

The outline check used to print the aspect and pass. It now judges the die aspect (width minus 1.5 times
height within 2 nm), the long side and the starting utilization at the floorplan (53% within half a
point, as the floorplan check), and fails on ``tests/cases/outline_1p48.def``, a 1.48:1 die:

.. code-block:: text

   FAIL aspect            die 130.669 x 88.290 um, 11536.8 um2, aspect 1.48000; width - 1.5 x height = -1766 nm (allowed 2 nm)
   FAIL aspect            die 165.186 x 111.510 um, 18419.9 um2, aspect 1.48136; width - 1.5 x height = -2079 nm (allowed 2 nm)
   PASS aspect            die 166.050 x 110.700 um, 18381.7 um2, aspect 1.50000; width - 1.5 x height = 0 nm (allowed 2 nm)

The second line is the old base layout and the third the new one. Everything after the floorplan (macro
rows, pins, grid, placement, scan, tree, routing, GDS) was rerun unchanged on the new outline. The locked
limits were copied again (``cells`` now 50,000 and a goal of at most 18,480 um2 on the die area), and
``signoff/pending`` is empty.

Before and after
----------------

Both columns are whole sign-off runs in both modes at SS, TT and FF: the old outline's from
``signoff_base.rst``, the new one's from ``make signoff`` on a clean checkout of commit ``d5fd137``,
which gave SIGNOFF PASS (``runs/signoff.csv`` holds its figures). An earlier run of the same layout in the
working tree, before the ECO was added to ``make signoff``, gave the same figures. Skew and insertion are
from the project's clock check on sign-off's parasitics.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 771 s
   PASS  clocks       16 of 16 items passed, 2033 s
   PASS  ir           2 of 2 items passed, 1593 s
   PASS  drc          3 of 3 items passed, 1530 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS bpu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clean checkout has no locked limits beside it, so that run left the lock check out, and ``--record``
wrote the figures instead of comparing them. The release runs, given in the release note, ran both.

================================ ====================== ======================
Figure                           165.19 x 111.51 um     166.05 x 110.70 um
================================ ====================== ======================
die area, aspect                 18,420 um2, 1.481      18,382 um2, 1.500
setup WNS, SS                    +40.5 ps               +70.9 ps
hold WNS, FF                     +8.9 ps                +8.1 ps
global-route overflow            0                      0
router markers, DRC violations   0, 0                   0, 0
cell area (sign-off)             4,907 um2              4,908 um2
placed cells                     25,008                 25,385
utilization, routed              61.7%                  61.8%
clk skew SS / TT / FF            25.6 / 17.2 / 14.6 ps  26.7 / 18.9 / 17.9 ps
clk insertion SS / TT / FF       243.2 / 175.1 / 137.9  248.3 / 184.5 / 151.4 ps
static IR drop                   1.04%                  1.06%
================================ ====================== ======================

The DRC deck reports 30,472 markers in the rules that stock blocks also break (30,659 before), and no
other.

Worst paths
-----------

.. code-block:: text

   setup/func/SS  +70.9 ps  clk    u_front.lookup_pc[5] -> u_lookup.fall_through[47]
   setup/func/SS  +75.2 ps  clk    u_front.lookup_pc[5] -> u_lookup.fall_through[46]
   setup/func/SS  +78.5 ps  clk    u_front.lookup_pc[5] -> u_lookup.fall_through[45]
   setup/func/SS  +83.2 ps  L2     u_lookup.gen_pht[4] rdata_out[29] -> u_lookup.gen_brt[3] raddr_in[1]
   setup/func/SS  +87.8 ps  ports  rst_n -> u_history1.speculative[51]
   hold/func/FF   +8.1 ps   clk    u_refill_first.data_out[328] QN -> u_refill_first.data_out[318] SI

The three worst setup paths are the top bits of the fall-through address, the lookup PC plus the block size.
The increment's carry runs through 28 gates (mostly OR2 to OR5), so the path is limited by logic depth,
not by wire. The worst of the loop's second cycle (L2) is the pattern-table read into a result-table read
address in the next lookup, which crosses the middle band between the macro rows. The worst port path is
the core reset into the history's speculative registers. The worst hold path is a scan shift step between
two flops of the first refill stage, whose region packs its flops and hold buffers next to each other; the
flow repairs hold to 10 ps on its own parasitics and sign-off reads 8.1 ps.

ECO starting point
------------------

The ECO script's first step reads this base's routed database with the final budgets (redirect inputs 55%,
prediction outputs 50%), annotates the extracted parasitics and reports the paths that the revision
changes. These are the flow's timer, both corners in one session, not sign-off.

======================================== ========== ========== ==========
Path                                     setup SS   hold SS    hold FF
======================================== ========== ========== ==========
``redirect_*`` inputs at 55%             +249.5     +41.9      +13.1
``pred_*`` outputs at 50%                +282.1     +86.5      +36.2
``refill_out`` (western third, as base)  +209.5     +100.3     +46.2
``refill_out`` in the eastern third,     +104.3     +107.8     +51.1
global-route wire estimate
======================================== ========== ========== ==========

The refill exit's estimate comes from a global route of the 552 exit nets alone after the pins moved. The
second refill stage stays midway, so the exit can move by routing alone.

What was not run
----------------

Paths through the register files, their power and the IR drop rest on the macro's typical-only view and are
estimates. The register files are black boxes in DRC and LVS, and ASAP7 has no antenna rules. The DRC deck
ran on 41 of the die's 204 windows, which the sign-off command draws.
