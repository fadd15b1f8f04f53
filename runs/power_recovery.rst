Power recovery: register-file clock gates
=========================================

Release 1.3's power report put the ECO revision at 142.7 mW at the workload, 129.6 mW of it in
the 20 register files (30 mW of that the 1.5 mW a macro that the limits add). By its Liberty view,
``fakeregfile_128x64`` draws 1.345 pJ on every rise and fall of ``rclk`` and of ``wclk``, whatever
``ren_in`` and ``wen_in`` are, and ``bpu_sram`` tied both pins to the free-running core clock, so
the 40 clock pins drew 96.9 mW. Writes come at the retire rate to one bank of a table, and a
lookup uses one PHT bank of eight.

The low-power revision ``bpu_lp`` gates each pin by its macro's own enable, and the PHT read
pins by the bank that the lookup selects (specification, Register-file clock gates). It is the
fixed revisions' RTL with ``GATE_TABLE_CLOCKS`` on, laid out fresh from synthesis at 900 MHz
with the ECO revision's 1,579 pins, budgets and eastern refill exit on release 1.0's die, with
spares as in every layout (``make lp``). Each gate is placed by query beside its macro's clock
pins (``flow/gates.tcl``), and the floorplan check holds it within 6 um of the pin. The first
layout met every check, so it is the one signed off.

Results
-------

Every figure below comes from the whole sign-off runs of ``make signoff SIGNOFF_FLAGS=--record``
on a clean checkout of commit ``e7d6e10``, ``bpu_eco`` and ``bpu_lp`` among the seven, and from the
project's own clock checks of the same run. The tables were printed by ``scripts/power_record.py``
from those runs' ``report.json``, ``power/instances.tsv``, ``activity/activity.tcl`` and final
netlists. Every power figure rests on the register files' typical-only view and is an estimate.

Power at the workload (sign-off ``power``, mW):

========================  ===========  ===========  ========
Figure                    ``bpu_eco``  ``bpu_lp``   change
========================  ===========  ===========  ========
``power_mw``              142.70       80.98        -61.72
``clock_power_mw``        2.37         1.88         -0.49
``macro_power_mw``        129.58       69.45        -60.13
``internal_power_mw``     103.08       42.56        -60.52
``switching_power_mw``    7.02         5.82         -1.20
``leakage_power_mw``      2.60         2.59         -0.01
========================  ===========  ===========  ========

Register files by table, from ``power/instances.tsv`` (instance power without the 1.5 mW a macro
that the limits add, mW):

=====  ===========  ==========  ========
Table  ``bpu_eco``  ``bpu_lp``  change
=====  ===========  ==========  ========
PHT    39.80        5.57        -34.23
LHT    19.93        11.82       -8.11
BRT    39.85        22.06       -17.79
=====  ===========  ==========  ========

Clock pins by table. The rate is each pin's transitions in the workload as a share of the core
clock's, and the power is the rate times 1.345 pJ a transition, the energy that the ECO revision's
register files give (96.88 mW over 72.01 G transitions a second):

==========  =====  ============  ============  ===========  ==========  =========
Pins        Count  Rate, ECO     Rate, lp      ECO, mW      lp, mW      Saved, mW
==========  =====  ============  ============  ===========  ==========  =========
PHT rclk    8      1.000         0.117         19.38        2.26        17.12
PHT wclk    8      1.000         0.116         19.38        2.25        17.13
LHT rclk    4      1.000         0.965         9.69         9.35        0.34
LHT wclk    4      1.000         0.198         9.69         1.92        7.77
BRT rclk    8      1.000         0.965         19.38        18.70       0.68
BRT wclk    8      1.000         0.116         19.38        2.25        17.13
all         40                                                          60.16
==========  =====  ============  ============  ===========  ==========  =========

Timing, drop, clock tree and size (sign-off ``slack``, ``ir``, ``size``, ``placement``, and the
project's clock check, ``make checks``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``bpu_eco``
     - ``bpu_lp``
   * - setup slack, func SS (ps)
     - +34.0
     - +62.4
   * - hold slack, func FF (ps)
     - +5.2
     - +5.3
   * - setup slack, shift SS (ps)
     - +899.0
     - +871.1
   * - static IR drop (%)
     - 1.04
     - 0.78
   * - clk insertion at SS, TT, FF (ps)
     - 270.6, 197.8, 158.9
     - 248.1, 181.6, 145.1
   * - clk skew at SS, TT, FF (ps)
     - 34.4, 22.1, 17.3
     - 39.3, 30.6, 27.3
   * - macro clock pin spread at SS, TT, FF (ps)
     - 25.7, 19.9, 17.3
     - 21.5, 14.7, 13.9
   * - synthesized cells
     - 17,609
     - 17,776 (40 of them the new gates)
   * - placed cells
     - 25,722
     - 25,666

The gates' lead over their macro pins moves the tree: the low-power revision's skew over all sinks is
5 to 10 ps wider, within the 80 ps target, and its macro pins are closer together. Its worst setup path
at SS, from a PHT bank through the taken select to a BRT address pin, has +62.4 ps, and the worst PHT
read gate enable +151.9 ps. Shift mode loses 28 ps of its 10 ns budget's slack, and hold is the same.


The gates' own cost is 0.058 mW and that of the buffers that the tree builder puts behind them
0.249 mW, against 60.2 mW that the gated pins saved. The PHT pins save most, since a lookup now
clocks one bank's read pin and a retire one bank's write pin. The LHT and BRT read pins save
little at the workload, because with both threads running the table read enable is high in 96.5%
of cycles. The power goal of at most 100 mW (70% of the ECO revision's 142.7 mW) is met with
19.0 mW to spare.

Idle power
----------

With both clocks running and every other input held still (core and ring out of reset, scan
off, no fetch, retire, redirect or ring traffic), the timer's power report at TT on each
layout's sign-off parasitics (``make idle_power``) gives the following. The timer takes a clock
gate's output as the clock scaled by its enable's duty, and an enable that no input reaches at a
duty of one half, so the run sets every clock gate's enable low, as the idle block holds it.
These figures leave out the 1.5 mW a macro that the limits add, 30 mW in each.

==============  ===========  ==========
Group, mW       ``bpu_eco``  ``bpu_lp``
==============  ===========  ==========
sequential      2.36         2.36
combinational   0.02         0.01
clock           2.22         1.45
register files  99.43        2.58
total           104.0        6.4
==============  ===========  ==========

The ECO revision's register files draw their full 4.84 mW each when idle, and the low-power
revision's draw only their leakage.

What was not run
----------------

The idle figures are the timer's, with activity set by hand on the inputs and gate enables,
and not from a simulated idle run. The gate-level power check of the sign-off command simulates
the workload alone. The LHT and BRT read pins are not gated by bank; the specification gives
the placed timing that decided it. No layout of ``bpu_lp`` other than the first was tried.
