Area recovery: the compact derivative
=====================================

``bpu_compact`` is ``bpu_lp``'s netlist laid out fresh on the outline of the specification's
section Compact outline: a die of 152.28 x 101.52 um (15,459.5 um2) against the goal of
15,624 um2, 84.1% of release 1.0's. One outline was tried. It is the largest 3:2 die on the
site grid under the goal, so no smaller one was needed, and its placement, global route,
detailed route and sign-off all passed. The layout figures come from ``make compact`` and
``make lp`` at commit ``d3d1933`` (``make figures`` and the flow's reports), whose DEFs the
clean ``make signoff`` of commit ``e581903`` rebuilt byte for byte (``bpu_compact`` sha256
``d8ac0fca``, ``bpu_lp`` ``5c8808d6``), and the sign-off and check figures from that run.

The two layouts
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``bpu_lp``
     - ``bpu_compact``
   * - die (um, um2)
     - 166.05 x 110.70, 18,381.7
     - 152.28 x 101.52, 15,459.5
   * - core (um, um2)
     - 161.73 x 106.38, 17,204.8
     - 147.96 x 97.20, 14,381.7
   * - starting utilization
     - 53.23%
     - 63.68%
   * - final utilization, cells with taps and macros
     - 62.2%
     - 74.3%
   * - cell density outside the macros and keep-outs
     - 47.5% (5,090 of 10,726 um2)
     - 64.2% (5,073 of 7,901 um2)
   * - middle band, channels, strips (cell density)
     - 54.9%, 49% to 68%, 3% and 17%
     - 65.6%, 55% to 71%, 52% and 58%
   * - global-route overflow
     - none
     - none
   * - global-route usage M2 to M7 (mean)
     - 16%, 21%, 28%, 15%, 32%, 17%
     - 20%, 27%, 32%, 19%, 35%, 22%
   * - tightest spot, share of the die over 100%
     - 122% over the south row, 7.6%
     - 122% over the north row at the thirds' boundary, 8.5%
   * - band across the thirds' boundary, M4 and M6
     - 72% and 67% of free tracks
     - 81% and 75% of free tracks
   * - routed wire length (um)
     - 341,860
     - 328,236
   * - detailed-route markers
     - 0
     - 0
   * - hold buffers (cells, um2)
     - 3,322, 259.7
     - 3,300, 263.7
   * - setup slack, func SS (ps)
     - +62.4
     - +76.5
   * - hold slack, func FF (ps)
     - +5.3
     - +5.8
   * - setup slack, shift SS (ps)
     - +871.1
     - +877.3
   * - L1 and L2 at SS, flow (ps)
     - +137.7, +40.8
     - +120.6, +91.1
   * - static IR drop (%)
     - 0.78
     - 0.73
   * - clk insertion at SS, TT, FF (ps)
     - 248.1, 181.6, 145.1
     - 250.6, 182.4, 145.4
   * - clk skew at SS, TT, FF (ps)
     - 39.3, 30.6, 27.3
     - 41.3, 31.7, 28.1
   * - macro clock pin spread at SS, TT, FF (ps)
     - 21.5, 14.7, 13.9
     - 16.7, 13.1, 11.1
   * - power at the workload (mW)
     - 80.98
     - 80.81
   * - of it register files, clock, internal, switching, leakage
     - 69.45, 1.88, 42.56, 5.82, 2.59
     - 69.44, 1.90, 42.56, 5.65, 2.60
   * - synthesized, placed cells
     - 17,776, 25,666
     - 17,776, 25,691
   * - taps, clock buffers, spares
     - 3,782, 690, 935 (49 clusters)
     - 3,560, 752, 897 (47 clusters)

Sign-off figures (setup, hold, shift, IR drop, power) are the sign-off command's, both recorded
in ``runs/signoff.csv``: ``bpu_lp``'s from release 1.4, which the run of ``e581903`` matched,
and ``bpu_compact``'s from that run, which gave SIGNOFF PASS. The clock figures are ``make
checks`` on the sign-off command's parasitics in the same runs. Power is an estimate on the
register files' typical-only view, and the switching power falls with the shorter wires.

.. image:: ../doc/images/bpu_lp_routed_scale.png
   :alt: bpu_lp routed, 6 pixels a um

.. image:: ../doc/images/bpu_compact_routed.png
   :alt: bpu_compact routed, 6 pixels a um

Both pictures are drawn by ``make compact_pictures`` at 6 pixels a um, ``bpu_lp`` above.

What limited the outline
------------------------

The goal and the site grid set the die. A 3:2 die on whole rows and sites needs an even row
count, and 362 rows already give 15,624.4 um2. Within the 360-row die two resources bound
the floorplan. The first is the band's horizontal tracks across the boundary of the thirds,
which the 552-bit refill bus crosses in full between its stages: 81% of M4's free tracks and
75% of M6's there, against 72% and 67% in ``bpu_lp``. Global routing ended without overflow
and detailed routing without a marker. The second is placement density. The cells stand at
64% of the placeable area against 47%, and legalization among them moved the spares and the
register-file clock gates, which the project's checks hold to their places.

Floorplan runs on this outline
------------------------------

Each run below was judged at detailed placement by ``make check_floorplan GRADE=compact``
before the next was set. The first was run on the plan's first version, the next four while
the review read it, and the last two after its report.

========================================  ========================================================
Floorplan                                 Result at detailed placement
========================================  ========================================================
5 um inset, 48 um fences of 33 rows       spare reach 29.5 um (limit 16.1): no cluster fits a
                                          4 um strip
8 um inset                                reach 16.3 um from the first fence's top row, 10
                                          spares pushed into macro keep-outs
7 um and 7.5 um insets                    no strip cluster, or 37 spares in keep-outs
8 um inset, 52 um fences of 26 rows,       reach 14.7 um, 4 to 9 spares in keep-outs
cluster squares reserved
spares fixed on their rows                19 of 19 items
28-row fences                             a clock gate 6.1 um from its pin (limit 6.0)
spares and gates fixed on their rows      19 of 19 items, routed clean (this layout)
========================================  ========================================================

The 26-row fence's fill (73.5% at the clock tree, R6-5) set the final 28 rows. In the routed
layout the first fence holds 1,167 cells, 615 of them hold buffers on the refill inputs, at
65.6% of its 393 um2, and the second 59.7%.

Not done
--------

No smaller outline was tried, since the goal was met. The restore path behind
``redirect_pending_tag`` is the worst ``clk`` path in the flow (+32.0 ps) and is in no budget
(R6-16). Every power figure rests on the register files' typical-only view.
