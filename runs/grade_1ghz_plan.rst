1.0 GHz grade: plan before layout
=================================

The grade ``bpu_1ghz`` is the same RTL at a core period of 1.000 ns on the ECO revision's final interface
(redirect inputs 55%, prediction outputs 50%, ``refill_out`` in the eastern third of the south edge) and on
release 1.0's outline (die 166.05 x 110.70 um). This record was written from the estimate below and from
the release's records (``outline_3to2.rst``, ``eco.rst``) before the grade had a layout of its own; the
grade's runs are in ``grade_1ghz.rst``.

Estimate at 1.000 ns
--------------------

``make estimate GRADE=1ghz`` times the base's routed database (release 1.0, 900 MHz netlist and layout) with
its extracted parasitics at the grade's functional constraints, both corners in one session of the flow's
timer (``flow/estimate.tcl``). It is an estimate: the netlist was sized for 1.111 ns, the exit is still in
the western third, and paths through the register files rest on their typical-only view.

.. code-block:: text

   slow  L1     setup wns  +165.3 ps  tns     0.0 ps  u_lookup.gen_lht[3] rdata_out[7] -> u_lookup.pht_select[1]
   slow  L2     setup wns   -34.6 ps  tns  -373.6 ps  u_lookup.gen_pht[4] rdata_out[29] -> u_lookup.gen_brt[3] raddr_in[1]
   slow  clk    setup wns   -45.4 ps  tns  -156.3 ps  u_front.lookup_pc[5] -> u_lookup.fall_through[46]
   slow  ports  setup wns   +26.9 ps  tns     0.0 ps  rst_n -> u_history1.speculative[51]
   fast  clk    hold  wns    +6.1 ps                  u_lookup.lht_taken_row[1] -> u_lookup.gen_lht[1] raddr_in[1]

Endpoints below zero at SS: 36 in L2 (one below -25 ps) and 5 in clk (three below -25 ps); 10 more clk
endpoints lie within 25 ps of zero. Sign-off's own figures on the release give the same picture: at
1.111 ns the worst clk path had +70.9 ps, L2 +83.2 ps and the core reset +87.8 ps, so at 1.000 ns clk and L2
lose the whole 111 ps (-40.1 and -27.8 ps) and a port at a 50% budget loses half of it (+32.3 ps). The flow's
timer reads L2 about 40 ps worse than sign-off and clk about 15 ps worse. The minimum period of about
1,022 ps at SS that the timing model gives for the base agrees with the clk group.

Ports at the final budgets, from the ECO's first step on the base (``outline_3to2.rst``), moved to 1.000 ns
by the share of the period that each budget leaves to the block:

============================== =============== ================================
Path                           at 1.111 ns     at 1.000 ns (estimate)
============================== =============== ================================
``redirect_*`` inputs at 55%   +249.5          +199.5
``pred_*`` outputs at 50%      +282.1          +226.6
``refill_out``, eastern third  +104.3          +48.8, with the second stage midway
============================== =============== ================================

What limits each group
----------------------

- **clk**: the fall-through address, the lookup PC plus the block size. Its increment's carry runs through
  28 gates, mostly OR2 to OR5, so it is limited by logic depth, not by wire.
- **L2**: the pattern-table read into the next result-table (or local-history) read address. The register
  file's clock-to-output is 316 ps at SS (218 ps typical, scaled by 1.45), the select logic is already in SLVT,
  and two hold buffers (87 ps) sit before the address pin, where the register file asks 50 ps of hold. The
  result-table banks in the south row are clocked 41 ps before the pattern-table banks in the north row
  (189.4 against 230.6 ps at SS), which the path pays as skew.
- **ports**: the core reset into the speculative history registers, a high-fanout tree behind a port
  buffer, at a 50% budget.
- **redirect and prediction ports**: within budget by about 200 ps at 55% and 50%; not limiting.
- **refill exit**: within budget, but only if its wires fit; in the ECO revision the 552 exit nets alone did
  not route over the south macro row (``eco.rst``, attempt 1), where only M6 runs east-west.

Means, in the order they are tried
----------------------------------

1. **Synthesis at the new period.** The grade's functional constraints (1.000 ns) drive synthesis, at a higher
   effort, so that the carry of the fall-through increment and the select logic are built for 1.000 ns.
   Judged at placement against the base's placement at 1.111 ns.
2. **SLVT within the 25% limit.** The release uses 2.2%. Timing repair takes SLVT where it pays; the share is
   judged by the own SLVT check after routing.
3. **Sizing.** Timing repair after the tree and on global routes, at both corners, with a setup margin that
   covers the difference between the flow's timer and sign-off.
4. **Placement of the refill stages for the eastern exit.** The second stage stands right above the exit's
   third, so its 552 wires drop straight over the south macro row on M5 and M7, and the 552-bit jog east is
   made between the two stages inside the middle band, where M4 and M6 run east-west over standard cells.
   The first stage stays under ``refill_in`` in the middle third of the north edge. Judged by the global
   route's overflow and the congestion map.
5. **Macro rows.** The rows stay as in release 1.0 (pattern tables north, result tables south, local history
   at the ends), since the grade keeps the outline and the band between the rows is what L2 crosses. Moving
   banks is the next means only if L2 stays short after 1 to 3.
6. **Useful skew on the loops, within the 80 ps skew limit.** The south row's register files are clocked
   early; clocking the result-table banks later would give L2 up to 40 ps, against the L1 paths that start
   at them (+165 ps) and more hold padding at their inputs. Tried only if L2 misses after 1 to 3.
7. **Hold.** The flow repairs hold to an explicit 10 ps margin on its own parasitics, as the release does;
   the grade's record gives the hold buffers that this costs.

RTL stays frozen: a change needs a path that synthesis, SLVT, sizing and placement were seen not to fix.
