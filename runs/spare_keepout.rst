A spare flop in a register file's keep-out in the 1.0 GHz grade
===============================================================

The miss
--------

In the clean ``make signoff`` of commit ``4430633`` (release 1.6), the floorplan check of the grade's
legal placement (``3_3_detail.def``) failed:

.. code-block:: text

   FAIL spare_places           1 spares in refill fences or macro keep-outs {spare_south_channel_1_0_0_clk_flop_1 in the keep-out of u_lookup.gen_brt\[3\].u_bank.u_macro}

The run chained the final-stage check behind it, so neither the grade's final layout nor that of
``bpu_1ghz_fix``, which shares its placement, was checked. The other seven layouts passed.

Cause
-----

``flow/spares.tcl`` inserts the clusters after global placement, each at a point whose 4 um square
clears every keep-out, as placed and not fixed cells. Legalization then moves them like any other
cell. The legalizer keeps cells out of the macros' 1 um halos, which are placement blockages, but it
does not know the spares' wider keep-out: the halo and the 2 um strip along each macro's edges where
the macro pins' hold buffers stand (specification, *Spare cells*).

In the grade, cluster ``south_channel_1_0_0`` stands at (68.65, 11.31) um in the channel west of
``u_lookup.gen_brt[3]``, whose spare keep-out starts at x = 71.664 um. The insertion put
``spare_south_channel_1_0_0_clk_flop_1`` at (68.972, 11.040) um. The cells round it stood dense, and
detailed placement moved it 1.50 um east and 1.11 um north, to (70.470, 12.150) um. Its 1.35 um width
then reached 0.156 um into the keep-out. The sign-off ``macros`` check passed on that layout, and the
flop is unused.

The base, low-power and compact layouts come from the same scripts, and no spare ended in a keep-out
in any of them. The compact derivative had met the same cause and already fixes its spares on their
rows before legalization (``flow/bpu_compact/config.tcl``).

Mend
----

After each legalization the flow now looks for a spare inside a refill fence's or a macro's spare
keep-out (``spare_keep_clear`` in ``flow/spares.tcl``). It runs after detailed placement and its
improvement (``flow/detail.tcl``), after the port buffers and after the clock tree's repair
(``flow/cts.tcl``), and after the repair on global routes (``flow/route.tcl``). A spare found there
is set on the nearest free sites outside every keep-out and fixed, so that no later legalization
moves it, and the other cells are legalized round it. Where no spare stands in a keep-out, nothing in
the database changes. The detail, clock-tree and route stages now take ``flow/spares.tcl`` among their
inputs.

The floorplan check also runs on the final layout of the base's and the grade's metal-only fixed
revisions (``make check_floorplan_fixed``). Only the spares that the fix's record names are spared its
tie and load items, and the places of every spare are judged as before. With the record's last spare
left out, the check must fail on that spare's ties. ``make signoff`` now runs each layout's placed
and final floorplan checks, and its other own checks, each whatever the others give.

Runs
----

Rerunning the grade's detail stage on the unchanged ``3_2_resize`` database of release 1.6 found the
one flop and moved it 0.162 um west, to (70.308, 12.150) um, which ends 6 nm short of the keep-out.
No other cell moved. The base, low-power and compact detail stages found no spare in a keep-out and
wrote the same DEFs byte for byte.

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``c505943`` (146 min) rebuilt all
eight layouts, gave SIGNOFF PASS on each and passed every own check. In the grade, the detail stage found
the same flop and moved it to the same place; the later stages found no spare in a keep-out. The base,
low-power and compact flows found none at any of the four points. Those three, and the ECO revision and
the fixed base and fixed ECO revision that their scripts make on them, rebuilt to the DEFs of release
1.6 byte for byte, with the same recorded figures.

.. code-block:: text

   spares: detail, 1 in a keep-out: spare_south_channel_1_0_0_clk_flop_1
   spares: spare_south_channel_1_0_0_clk_flop_1 moved out of the keep-outs to 70.308 12.150 um and fixed
   ok   spare_places           0 spares in refill fences or macro keep-outs , 0 unit clusters over 10 um from their registers , farthest cell 15.2 um from a cluster (_18721_), limit 16.1
   ok   spare_cells            49 clusters, 886 cells, 10 wired in by a fix, 0 faults
   check_floorplan_fixed: failed on the record with its last spare left out, as it must

The ``spare_places`` line is the grade's at both its placed and its final stage and ``bpu_1ghz_fix``'s
at its final stage; ``spare_cells`` with 10 spares wired in is ``bpu_1ghz_fix``'s. The fixed base passed
the same check with its own 10 spares.

The grade's layout differs downstream of the moved flop. The clock tree gave more hold misses to repair
(2,168 endpoints after the tree against 1,888, and 987 after global routing against 265), so the layout
holds 4,246 hold buffers against 3,202 and 26,991 placed cells against 25,829. The worst setup path is
the register-file path from ``u_lookup.gen_pht[5]`` to the read address of ``u_lookup.gen_lht[0]``.
The metal-only fix took the same ten spares as in release 1.6 and rerouted 24 nets on M1 to M4.

==================  ============  ============  ============  ============
Figure              1.6 grade     1.6.1 grade   1.6 fixed     1.6.1 fixed
==================  ============  ============  ============  ============
setup at SS         +54.0 ps      +39.7 ps      +54.0 ps      +39.7 ps
hold at FF          +3.1 ps       +8.5 ps       +4.0 ps       +8.5 ps
shift setup at SS   +780 ps       +777 ps       +557 ps       +565 ps
cell area           4,994.8 um2   5,079.1 um2   4,994.8 um2   5,079.1 um2
power               153.5 mW      153.4 mW      153.5 mW      153.4 mW
IR drop (VSS)       1.12%         1.12%         1.12%         1.12%
clock skew at SS    28.4 ps       24.4 ps       28.4 ps       24.4 ps
SLVT share          1.9%          2.4%          1.9%          2.4%
DEF sha256          ``d8795efc``  ``e5cc5e5a``  ``0ba2cd14``  ``25e139e6``
==================  ============  ============  ============  ============

One attempt was made, and it met the target.

The release runs of the grade and of ``bpu_1ghz_fix`` passed on these layouts with 46 of 46 recorded
figures equal (release notes, *Release 1.6.1*).
