Whole sign-off of the base layout
=================================

The base layout, with the power grid of ``power_grid.rst`` and the refill regions of ``refill_height.rst``,
was rebuilt by ``make signoff`` from a clean checkout and judged by every check of the sign-off command in
both modes at SS, TT and FF. The first run, with ``--record``, failed only the record check, because the
open row for the record itself was still listed. With that row removed (commit ``5a30ac9``) the run on the
same layout gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 765 s
   PASS  clocks       16 of 16 items passed, 1885 s
   PASS  ir           2 of 2 items passed, 1400 s
   PASS  drc          3 of 3 items passed, 1209 s
   PASS  record       44 of 44 items passed, 0 s
   SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============================== ================== ================== ==================
Figure                         SS                 TT                 FF
============================== ================== ================== ==================
setup slack, func              +40.5 ps           +213.1 ps          +291.8 ps
hold slack, func               +33.1 ps           +19.0 ps           +8.9 ps
setup slack, shift             +900.2 ps
clock latency, skew (sign-off) 209.4 ps, 23.0 ps
clk insertion, skew (own)      243.2 ps, 25.6 ps  175.1 ps, 17.2 ps  137.9 ps, 14.6 ps
macro clock pin spread (own)   10.9 ps            10.1 ps            10.1 ps
============================== ================== ================== ==================

Static IR drop is 1.04% (7.3 mV) at 141.8 mW, of which 129.6 mW is counted in the register files. The
placement has 25,008 cells in 4,907 um2 at 61.7% utilization, the router check and the DRC deck find no
marker beyond the 30,659 in the 12 rules that stock blocks also break, and the 116 crossings follow their
two listed schemes. Coverage is 100% of lines and branches, and the mutants are caught at 96.7% and 95%,
with the two survivors listed in the verification plan.

The project's own checks ran on sign-off's netlist and parasitics after the first of the two runs: all
eight chains shift with the recorded lengths and polarity, no control output is unknown after reset on the
RTL or the netlist, SLVT is 1.4% of the cells (347 of 25,008), and the outline is 165.19 x 111.51 um.

Estimates and what was not judged
---------------------------------

Paths through the register files, their power and the IR drop rest on the macro's typical-only view and are
estimates. The DRC deck ran on 41 of the die's 204 windows. The register files have no layout, so they are
black boxes in DRC and LVS, and ASAP7 has no antenna rules. Glitch power is left out. The ECO revision has
not been made.

Pictures
--------

``doc/images/bpu_routed.png`` (``flow/image.tcl``) and ``doc/images/bpu_base_units.png`` (``flow/units.py``, cells
coloured by unit) are generated from this layout and committed as made.
