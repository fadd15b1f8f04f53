Spare cells in the three layouts
================================

A late functional fix at tapeout is wired in metal from spare cells, and the layouts of release 1.2 had
none. The plan is in the specification (*Spare cells*): clusters of 16 gates, two flops and a tie cell,
beside each unit's control registers and spread at most 20 um apart over the rest of the standard-cell
area, out of the refill fences and each macro's keep-out. ``flow/spares.tcl`` places them by query after
global placement, before scan stitching, so that the spare flops join the chains of their clock and get
leaves of their own tree.

The first plan kept spares out of whole macro rows and gave the ring node two ``ring_clk`` flops. A review
of it found the channels between the macro pairs, which hold 30% of the cells, up to 48.6 um from a
cluster, and the ring node's spares sized to one fault (design review R4-1 to R4-5). The plan now covers
the channels, has two clusters in the ring node with six ``ring_clk`` flops, and holds four inverters and
two AO22 muxes in each cluster. In the base every standard cell lies within 14.0 um of a cluster.

Rebuild
-------

The three layouts were rebuilt from the frozen RTL by ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit ``43d4eb4``: the base from synthesis with release 1.0's pins, the ECO revision by its
unchanged script on that base, and the grade from synthesis with the ECO revision's pins, each on release
1.0's die. Synthesis and the floorplan are those of release 1.2 byte for byte, so the die, the core and
the starting utilization are unchanged. A second clean ``make signoff SIGNOFF_FLAGS=--record``, of commit
``2cb8f6a``, rebuilt all six layouts with the same DEFs, netlists and parasitics byte for byte (the GDS
files differ only in their time stamps) and wrote the same ``runs/signoff.csv``; every own check passed
in it (below).

The same run built the fixed revisions and gave SIGNOFF PASS on all six with nothing open
(``runs/fix_clear_once.rst``). It rebuilt the six DEFs byte for byte as an earlier clean run of commit
``556f768`` had, whose last sign-off runs were stopped to mend one configuration. The figures are the
sign-off command's, release 1.2's from its record and release 1.3's from this run; skew and insertion are
the project's clock check at SS on sign-off's parasitics.

============================  =======================  =======================  =======================
Figure, 1.2 to 1.3            Base                     ECO revision             1.0 GHz grade
============================  =======================  =======================  =======================
setup at SS                   +109.4 to +80.4 ps       +63.3 to +34.0 ps        +50.4 to +58.1 ps
hold at FF                    +8.0 to +6.5 ps          +2.2 to +5.2 ps          +8.4 to +8.1 ps
shift setup at SS             +906 to +901 ps          +905 to +899 ps          +768 to +792 ps
placed cells                  24,682 to 25,715         24,686 to 25,722         25,346 to 25,491
spare cells                   0 to 935                 0 to 935                 0 to 935
cell area                     4,834 to 5,016 um2       4,834 to 5,017 um2       4,905 to 4,963 um2
utilization                   61.4 to 62.4%            61.4 to 62.5%            61.8 to 62.1%
wire length                   334,948 to 338,503 um    359,801 to 362,988 um    333,411 to 329,633 um
power                         141.4 to 142.0 mW        142.1 to 142.7 mW        153.6 to 153.4 mW
IR drop                       1.04 to 1.04%            1.04 to 1.04%            1.12 to 1.12%
clk skew at SS                30.4 to 28.7 ps          40.1 to 34.4 ps          31.9 to 43.9 ps
clk insertion at SS           238.6 to 252.3 ps        263.0 to 270.6 ps        257.9 to 257.8 ps
============================  =======================  =======================  =======================

The spares take 935 cells and about 128 um2, under 1% of the core, and their outputs are unloaded, so
power moved by under 1 mW and IR drop not at all. The placement and the repairs came out otherwise
around the clusters. The base's worst setup path at SS is now the reset input ``rst_n`` to thread 1's
speculative history at its 50% budget, through the port buffer and two repair buffers of 37 and 33 loads,
at +80.4 ps; the cause of the 29 ps it lost was not traced further. The grade gained 7.7 ps. Each layout was checked by the floorplan
check on its legal placement and on its final layout, which now also judges the spares (18 items):
every cluster's mix, ties and clocks, no spare in a refill fence or a macro keep-out, each unit's cluster
within 10 um of its registers, and every cell within 14.0 um of a cluster in the base (14.2 um in the
final layout, 15.4 um in the grade's, against 16.1 um).

Own checks
----------

The project's own checks of the run passed on every layout (scan shift through the eight chains,
control outputs after reset on the RTL and the netlist, SLVT share, outline, pins, the ECO checks, the
fix's held wiring) except the clock check, which stopped on all six with "784 loaded drivers have no
parasitics": the spare gates' outputs drive nothing, so they have no wire and no parasitics, and the
check took every unannotated driver other than an unread input for a loaded one. The floorplan check
did not run in ``make signoff`` after that stop. The clock check now counts a cell output that nothing
loads with the unread inputs (commit ``d97148a``), and stops on a SPEF with one loaded net left out
(``make check_clocks_case``); the view check had the same fault and mend. Run again on the sign-off
parasitics of the same run, the clock check passed on all six, and the floorplan check passed 18 of 18
items on the legal placement and the final layout of the base and the grade. In the second clean run,
of commit ``2cb8f6a``, every own check passed inside ``make signoff`` on all six layouts (30 of 30 items
of each layout's checks, the floorplan check 18 of 18 on both stages of the base and the grade, and the
ECO checks), with these figures, the same as on rerun:

.. code-block:: text

   PASS SS_clk_insertion               252.3 ps, limit 350 (base; ECO 270.6, grade 257.8)
   PASS SS_clk_skew                    28.7 ps over all sinks, limit 80 (ECO 34.4, grade 43.9)
   PASS SS_clk_macro_spread            13.7 ps over 40 of 40 macro clock pins, limit 30 (ECO 25.7, grade 13.8)
   ok   spare_cells            49 clusters, 886 cells, 0 faults
   ok   spare_places           0 spares in refill fences or macro keep-outs, 0 unit clusters over 10 um
                               from their registers, farthest cell 14.0 um from a cluster, limit 16.1

The fixed revisions' clock figures equal their revisions' within 0.1 ps.

.. image:: ../doc/images/bpu_spares.png

The picture is the base's final layout from the same run (``flow/units.py``), units in colour and each
spare cell under a white mark.

ECO revision
------------

The ECO script ran unchanged on the new base. ``make eco_checks`` against the new base:

.. code-block:: text

   PASS eco_touched                   81 of 25,715 (0.31%), limit 1,028: added 7, removed 0, resized 74, moved 0
   PASS eco_clock_cells               833 clock cells as in the base: 710 buffers and inverters, 103 clock gates, 20 macros
   PASS eco_clock_nets                815 clock nets as in the base: 10,523 connections, 69,424 routing paths, use and rule
   PASS eco_clock_pins                8,998 clock pins of 8,978 flops, gates and macros on their base nets, no new flop

The sign-off command's ``frozen`` figures for the same layout are 7 added, 74 resized and 5 moved.
The two count different things: the project's check counts a cell that was resized and moved once, as
resized, and "moved 0" means that no cell moved without also being resized, while the sign-off
command's ``cells_moved`` counts every start cell whose place changed, those 5 resized cells among them.
Release 1.2 had the same difference (moved 0 against ``cells_moved`` 7).

The ECO revision's thin margins of release 1.2 are looked at again here. Its hold margin at FF is
+5.2 ps, against +2.2 ps in release 1.2, and its macro clock pins spread over 25.7 ps at SS in the
project's clock check, against 29.4 ps and the check's limit of 30 ps. Both follow from the new base's
tree, which the ECO keeps cell for cell: the base's own spread at SS is now 13.7 ps, against 21.8 ps.
Its setup margin fell from +63.3 to +34.0 ps, on an L2 path from a PHT register file to a BRT register
file's address, and the models' minimum period at SS is 1,084.01 ps against the period of 1,111 ps.
