First whole sign-off of the routed block
========================================

The routed layout of the clock-tree and routing runs, with a buffer behind every input port (commit
``6a46183``), was judged by every check of the sign-off command in both modes, ``func`` and ``shift``,
at SS, TT and FF. The verdict was SIGNOFF FAIL with 26 checks passed and three failed.

=========== ======= ====================================================================================
Check       Result  Figure or failing line
=========== ======= ====================================================================================
slack       pass    setup +97.8 ps (func, SS), hold +4.0 ps (func, FF), shift mode +892 ps and +4.0 ps
clocks      pass    latency 214 ps and skew 24.9 ps at SS, clock slew 30 ps, port skew 10.5 ps
electrical  pass    13 of 13, after the port buffers of ``signoff_try1``
sdc         pass    21 of 21, port budgets, derates and uncertainty as the specification's
crossings   pass    116 crossings, all by the two listed schemes
equiv, rtl  pass    final netlist equal to synthesis and to the RTL (scan_en held at 0)
bench       pass    12 runs, prediction rate 100%
coverage    pass    100% of lines and branches
mutants     pass    29 of 30 and 19 of 20 caught
gatesim     pass    24 runs on the synthesized and final netlists
drc, lvs    pass    no marker beyond the 17,963 in rules that stock blocks also break
power       pass    141 mW at TT, of which 129.6 mW in the register files
structure   fail    ``unread_input: 36 unread inputs not listed under [[allow]]``
ir          fail    ``drop/VDD: 8.5466 % (at most 2), 59.8 mV at input4037 (63.693, 108.81)``
record      error   ``runs/signoff.csv has no row for bpu``
=========== ======= ====================================================================================

Unread inputs
-------------

The 36 inputs are bits 1:0 of the three PC inputs and of ``retire_target``, and ``retire_pc[47:20]``.
Instructions are 4-byte aligned, and an update indexes and tags its entries with ``retire_pc[19:2]``
alone, so these bits carry nothing that the block uses. They stay on the ports, which keep the
interface's full 48-bit addresses, and are listed under ``[[allow]]`` with that reason.

IR drop
-------

The drop is worst in the top rows of the channels between the north-row macros, under the ``refill_in``
pins (59.8 mV at x 60 to 105, against 2 to 20 mV elsewhere). The register files themselves see at most
6 mV. Each register file is counted at 6.5 mW, the 4.97 mW of its Liberty view at the workload's activity
plus the 1.5 mW of the limits file, where the specification states 1.5 mW per macro. The fix of the grid
in the channels is recorded in ``power_grid.rst``.

Survivors
---------

Two mutants survived. The BRT thread compare (``read_entry[62] == phase`` stuck at 1) changes nothing
that the ports can show, because the thread is part of the BRT index, so an entry read by a thread was
always written by it. The other, ``!rst_n`` stuck at 1 in the ring's count enable, keeps the counters'
clock gate open in every cycle, and the counters then load their own value, so only power changes. Both are within the bars and are listed here
as survivors with no test that catches them.

Not run
-------

The record check needs a run with ``--record``, which is made on the layout that passes IR. The ECO
revision does not exist yet.
