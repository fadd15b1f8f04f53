Seed regression and release 1.2
===============================

Release 1.1 left the 1.0 GHz grade SIGNOFF OPEN on one requirement of ``reset_core``, which held at some
seeds and periods only. A seed regression of the whole bench (``make seeds``: every test at seeds 1 to
40 at 1.111 and 1.000 ns) failed 41 of 880 runs in five classes. Four were faults of the bench, its
stimulus or its counting window, and one was a fault of the design: a counter clear accepted shortly after
a ring reset was held back until the ring side had the core's clear toggles, so the core cleared the counter
up to 53.9 ns after the accepting edge and lost events that the interface says are always counted. Each
class, its cause and its fix are in the verification plan (*Seed regression*), and the design fault is row
R3-2 of the design review. After the fixes the regression passes all 880 runs, and the 41 failing cases
are an extra bench in each sign-off configuration.

RTL change
----------

The fix is confined to the ring node, ``rtl/bpu_ring.sv``: a clear accepted while the toggles are unknown
goes out at once in the next configuration word as a direct clear, and the core applies it once, in the
cycle after it captures that word. The ring side's three held-clear flops became three direct-clear flops,
and the core side gained one flop and a two-way select ahead of the count clear. No other unit changed.

Synthesis is flat, so only registers keep a unit's name. ``u_ring`` went from 472 to 473 named cells, and
every other unit kept its count. The synthesized netlist went from 17,738 to 17,609 cells (17,761 to 17,676
for the grade), because the new netlist maps differently as a whole: the 129 fewer cells are unnamed logic
that cannot be given to a unit. The RTL freeze reopened for this change alone.

Pins
----

The first rebuild from the new RTL (a clean ``make signoff`` of commit ``94fdbc8``) signed off all three
configurations, but the project's pin check failed on the grade: 386 of the base's 1,579 pins, and so the ECO
revision's, had moved from release 1.0's places, because the pin placer orders pins by the netlist. That
would have moved the block's interface under a top that already holds it, so the layouts of that run do not
stand. The base now takes every pin from release 1.0's base layout (``flow/bpu/pin_plan.tcl``, written by
``scripts/pin_plan.py``), the ECO script moves the exit from there as before, and ``make checks`` compares
the pins of every revision with release 1.0's. The grade already took its pins from release 1.0's ECO
revision, and its layout did not change.

Rebuild and sign-off
--------------------

All three configurations were rebuilt from the new RTL by ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of commit ``2c97481`` beside the locked limits: the base from synthesis, the ECO revision by
its script on the new base's routed database, and the grade from synthesis. It gave SIGNOFF PASS on all
three and wrote the figures that commit ``5c8dda3`` holds, but the machine stopped before the project's own
checks of that run had ended. The same command then ran again on a clean checkout of ``5c8dda3``, which
differs from ``2c97481`` only in documents and records. It rebuilt the same three DEFs byte for byte (sha256
``2c70f81b...``, ``b3de6873...`` and ``9924b24d...``, as in the first run and in the project's own build),
wrote a ``runs/signoff.csv`` equal to the committed one, and gave SIGNOFF PASS on all three with nothing
open, and every own check of ``make signoff`` passed on each: scan shift, reset, SLVT, clocks, outline and
pins on all three, the floorplan and scan check on the base and the grade (16 of 16 each), and the ECO
checks.

.. code-block:: text

   SIGNOFF PASS bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bpu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bpu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  bench        16 of 16 items passed       (each of the three)
   PASS  coverage     3 of 3 items passed         (each; lines and branches 100%)
   PASS  mutants      2 of 2 items passed         (each; 96.7% of all and 95% of control mutants)
   PASS  gatesim      24 of 24 items passed       (each)
   N/A   record       44 figures were written to runs/signoff.csv, not compared

Sign-off figures before (release 1.1, clean run of ``2a905a3``) and after (this run), worst over both
modes and all corners, and the project's clock check at SS:

============================  ====================  ====================  ====================
Figure                        base 1.1 / 1.2        ECO 1.1 / 1.2         grade 1.1 / 1.2
============================  ====================  ====================  ====================
setup, func, SS (ps)          +70.9 / +109.4        +43.8 / +63.3         +68.1 / +50.4
hold, FF (ps)                 +8.1 / +8.0           +6.4 / +2.2           +7.3 / +8.4
setup, shift, SS (ps)         +901 / +906           +901 / +905           +788 / +768
synthesized cells             17,738 / 17,609       17,738 / 17,609       17,761 / 17,676
placed cells                  25,385 / 24,682       25,396 / 24,686       25,299 / 25,346
cell area (um2)               4,907.9 / 4,833.6     4,908.8 / 4,834.2     4,916.6 / 4,904.7
wire length (mm)              334.3 / 334.9         352.5 / 359.8         335.6 / 333.4
power (mW)                    141.7 / 141.4         142.2 / 142.1         153.2 / 153.6
static IR drop, worst rail    1.06% / 1.04%         1.07% / 1.04%         1.12% / 1.12%
clk skew, SS (ps)             26.7 / 30.4           35.8 / 40.1           30.1 / 31.9
clk insertion, SS (ps)        248 / 238.6           266 / 263.0           240.2 / 257.9
clk macro pin spread, SS      not given / 21.8      not given / 29.4      not given / 10.2
SLVT share                    2.2% / 2.5%           2.3% / 2.7%           4.9% / 2.2%
============================  ====================  ====================  ====================

The clock rows are the project's clock check on the sign-off command's parasitics, against limits of 80 ps
of skew, 350 ps of insertion and 30 ps between macro clock pins: the ECO revision's macro pins spread by
29.4 ps at SS, within 0.6 ps of that check's limit. Release 1.1's clock figures are those its README gave.

Worst paths of this run, from the sign-off command's ``slack`` check:

- base: setup at SS from ``u_history1.oldest[0]`` to ``u_history1.count[5]`` (+109.4 ps); hold at FF from
  ``refill_in[412]`` to ``u_refill_first.data_out[412]`` (+8.0 ps).
- ECO: setup at SS from ``u_front.redirect_pending_tag[5]`` to ``u_history1.speculative[29]`` (+63.3 ps);
  hold at FF from ``refill_in[224]`` to
  ``u_refill_first.data_out[224]`` (+2.2 ps).
- grade: setup at SS from a PHT register file's ``rdata_out[15]`` to ``u_front.pred_conf[0]`` (+50.4 ps,
  an estimate, since the register file has a typical view only); hold at FF on a scan path inside
  ``u_history0`` (+8.4 ps).

Release 1.1's worst setup paths of the base were the top bits of the fall-through address
(``runs/outline_3to2.rst``). The netlist of this run is new as a whole, and its worst path lies inside the
history unit.

ECO
---

The ECO script ran unchanged on the new base. ``make eco_checks`` on the two DEFs of this run:

.. code-block:: text

   info base_cells                    24,682 standard cells in the base without fill, taps and macros
   PASS eco_touched                   88 of 24,682 (0.36%), limit 987: added 4, removed 0, resized 84, moved 0
   PASS eco_clock_cells               824 clock cells as in the base: 701 buffers and inverters, 103 clock gates, 20 macros
   PASS eco_clock_nets                806 clock nets as in the base: 10,403 connections, 67,676 routing paths, use and rule
   PASS eco_clock_outputs             no other net on the outputs of 804 clock buffers, inverters and gates
   PASS eco_clock_pins                8,896 clock pins of 8,876 flops, gates and macros on their base nets, no new flop

Release 1.1's ECO touched 32 of 25,385 cells (11 added, 21 resized). The new base has other repair cells
and placements, so the ECO's repair of the tightened redirect and prediction budgets sized 84 cells here.
The sign-off command's ``frozen`` check, which compares the ECO's clock tree and macros with the base,
passed as well.

Not run or not judged
---------------------

Gate-level simulation covers the twelve runs of the bench's list and not the 41 seeded cases, which the
sign-off command runs in its coverage and mutant checks only (*Seed regression* in the verification plan).
The direct clear was not proved in a formal model, and the case of a second ring reset within about three
ring cycles of a direct clear is open (row R3-2).
