Hinsdale-BPU integration notes
==============================

The block ``bpu`` is one flat level in ASAP7, 166.05 x 110.70 um, with 20
``fakeregfile_128x64`` register files inside. It is placed as a hard block, with its supply
pins on M7, and it uses every layer from M1 to M7 over its whole outline. Its ports and
their behaviour are given in the interface specification.

Two revisions ship at 900 MHz. The base revision has the base port budgets and the refill
exit in the western third of the south edge. The ECO revision is the base's routed layout
with the redirect and prediction budgets tightened to 55% and 50% and the ``refill_out``
pins moved to the eastern third of the south edge. Its netlist differs from the base's in
81 cells: 7 buffers added and 74 cells resized, none of them on the clock tree (``make
eco_checks`` and the sign-off command's ``frozen`` check, ``runs/spare_cells.rst``). Both have the
same outline, the same clock tree, the same register files in the same places and the same
ports, so a top can take either with the same floorplan except for the refill exit.

The 1.0 GHz grade ``bpu_1ghz`` is the same RTL laid out anew at a core period of 1.000 ns
(``runs/grade_1ghz.rst``). It has the ECO revision's interface, budgets and pins, every pin
on the same layer with the same box, and release 1.0's outline, so a top takes it in the
place of the ECO revision. Its netlist, placement and clock tree are its own.

Every layout holds spare cells (specification, Spare cells), and each revision has a fixed
revision, ``bpu_fix``, ``bpu_eco_fix`` and ``bpu_1ghz_fix``, made from its routed layout by
a metal-only ECO that fixes the erratum below. A fixed revision has the cells, places, fill,
clock tree, pins and outline of its revision, and the same abstract, so a top takes it in
the same place. A top should take the fixed revision of the revision it integrates.

The low-power revision ``bpu_lp`` is the fixed revisions' RTL with each register file's
clock pins behind gates of their own (specification, Register-file clock gates), laid out
anew at 900 MHz with the ECO revision's interface, budgets and pins and release 1.0's
outline. Its abstract equals the ECO revision's pin for pin, so a top takes it in the place
of ``bpu_eco_fix``. Its power at the workload is 81.0 mW against 142.7 mW, and nothing
at the ports changes. Since its cells and places are its own, it needs every mask, while a
fixed revision needs metal masks alone. For the current tapeout a top takes ``bpu_eco_fix``
(or ``bpu_1ghz_fix`` for the 1.0 GHz part). All seven are signed off in release 1.4
(``runs/power_recovery.rst``).

The compact derivative ``bpu_compact`` is ``bpu_lp``'s RTL laid out anew on a die of
152.28 x 101.52 um, 84.1% of release 1.0's area (specification, Compact outline, and
``runs/area_recovery.rst``). Its ports, their function, timing budgets and constraints are
``bpu_lp``'s, and each pin keeps its name, side, layer and place in the order along its edge,
with the L2's bit order and the refill exit in the eastern third of the south edge. Only the
outline and the pin positions change, so a top that takes it needs a smaller slot and the pin
positions of its own abstract, and nothing else. For the current tapeout a top takes
``bpu_eco_fix`` (or ``bpu_1ghz_fix`` for the 1.0 GHz part). For the next tapeout it takes
``bpu_compact``, or ``bpu_lp`` where the floorplan keeps release 1.0's slot. Both are signed off
in release 1.5.

Errata
------

The unfixed layouts ``bpu``, ``bpu_eco`` and ``bpu_1ghz`` have the functional fault of design
review row R3-2. When the core initializes after a core reset around a ring reset, a counter
clear accepted soon after that ring reset can leave as a direct clear in a configuration word
sent with the ring's request at 1. A second ring reset within about three ring cycles returns
the request to 0, and the core takes the same word again and applies the clear twice, so the
events counted between the two applications are lost, though a ring reset must never clear
the core's counts. With the core running, a direct clear always leaves with the request at
0, and the fault cannot arise. Software that resets the ring node twice in a row after a
core reset should read the counters it clears again before relying on them, or the top
should take a fixed revision.

Every layout, fixed or not, can return a count from before a clear in one case (design review
row R7-3). A clear accepted while the ring node does not yet know the core's toggles, in the
first few ring cycles after a ring reset, is sent as a direct clear. When a core reset starts
soon after the core applied it, the ring captures the held word again, and that word can
predate the clear. Reads then return that count until the first count after initialization.
Software that clears a counter just after a ring reset should not reset the core before it has
read the counter back as 0 or small.

Views
-----

``make views`` writes the hand-off views of all eight: the base's routed layout in
``build/flow/`` into ``build/views/``, the ECO's in ``build/eco/`` into
``build/views_eco/``, the 1.0 GHz grade's in ``build/flow_1ghz/`` into
``build/views_1ghz/``, and the fixed revisions' in ``build/fix/bpu/``, ``build/fix/bpu_eco/``
and ``build/fix/bpu_1ghz/`` into ``build/views_fix/``, ``build/views_eco_fix/`` and
``build/views_1ghz_fix/``, the low-power revision's in ``build/flow_lp/`` into
``build/views_lp/``, and the compact derivative's in ``build/flow_compact/`` into
``build/views_compact/``. It runs after ``make final``, ``make eco``, ``make final GRADE=1ghz``,
``make fix`` and ``make lp``, and each step reruns only when its inputs change. It fails unless
each fixed revision's abstract equals its revision's, and the low-power revision's the ECO
revision's, pin for pin and shape for shape. The router writes the abstract, the netlists, the parasitics, the
timing models and the constraints after the tree from the routed database, and the GDS is the
final layout as the flow wrote it.

==============================================  ==================================================
File in either folder                           Contents
==============================================  ==================================================
``bpu.gds``                                     Layout, the register files as empty cells
``bpu.lef``                                     Abstract, 1,579 signal pins, ``VDD`` and ``VSS``
``lib/bpu_SS.lib``, ``_TT``, ``_FF``            Timing models, libraries ``bpu_SS`` and so on
``bpu.v``                                       Netlist, 25,582 cells (ECO 25,733, grade 27,011), no supplies, fill or taps
``bpu_power.v``                                 Netlist with supplies, fill and taps
``spef/bpu_SS.spef``, ``_TT``, ``_FF``          Parasitics of every net of ``bpu.v``
``sdc/bpu_func.sdc``, ``bpu_shift.sdc``         Constraints by mode as written, with ``bpu.sdc``
``sdc/bpu_period.sdc``                          The functional core period, which the modes source
``sdc/bpu_eco_func.sdc``                        ECO only: the functional mode at the final budgets
``sdc/bpu_1ghz_func.sdc``, ``_shift.sdc``       Grade only: both modes at 1.000 ns
``sdc/bpu_func_routed.sdc``                     Functional constraints written back after the tree
``sdc/bpu_shift_routed.sdc``                    Shift constraints written back after the tree
``model/sdc/``                                  The constraints that the models were written from
``check.rpt``                                   Result of reading every view back
==============================================  ==================================================

For the ECO revision, ``sdc/bpu_eco_func.sdc`` is its functional mode and
``sdc/bpu_func_routed.sdc`` in ``build/views_eco/`` holds the final budgets. The shift mode is the
same in both revisions. For the grade, ``sdc/bpu_1ghz_func.sdc`` and ``sdc/bpu_1ghz_shift.sdc`` are its
modes, and ``sdc/bpu_func_routed.sdc`` and ``bpu_shift_routed.sdc`` in ``build/views_1ghz/`` hold them
after its tree.

The corners are those of the kit's libraries: SS at 0.63 V and 100 C, TT at 0.70 V and
25 C, FF at 0.77 V and 0 C. Each timing model is written in a session of its own with
only that corner's libraries loaded, because with several corners in one session every
model would get the slow corner's clock-to-output. The models are written from the
functional constraints without ``set_driving_cell`` (``sdc/model/``), because a driving
cell on the clock port would be counted into every arc. They hold setup and hold arcs at
the inputs, clock-to-output arcs at the outputs, and the minimum and maximum clock tree
path of ``clk`` and ``ring_clk``. ``scan_en`` is held at 0, so the scan ports have no arcs.
The register file has a typical view only, which the constraints derate by 1.45 late at SS
and 0.72 early at FF, with its setup and hold checks scaled by 1.45 at SS, so every figure of a model that passes through a register file, such
as the models' minimum period of ``clk``, is an estimate. Each model's ``minimum_period`` arcs of
``clk`` and ``ring_clk`` are the register-to-register minimum periods of OpenROAD's timer, which the
sign-off command also uses, on the routed netlist with that corner's parasitics and the model's
constraints. They are written by ``flow/views_period.tcl`` in a session of their own after the model,
because the model writer's own arc does not follow its timer: for release 1.1 it read 1,111 ps at SS on
the base, the constraint's period to within 0.005 ps, where the timer gave 1,045 ps. The 1,022 ps that the
release 1.0 notes gave came from the views of an earlier layout, before the 3:2 outline, and was not
measured again for that release. The views of release 1.6, whose register-file checks are scaled at
SS, give these arcs for ``clk``, the grade's from its layout of release 1.6.1, and each fixed revision's
the same within 0.01 ps.

==============  =========  =========  =========
Revision        SS, ps     TT, ps     FF, ps
==============  =========  =========  =========
base            1,031.75   733.29     631.85
ECO             1,047.52   777.88     696.28
1.0 GHz grade   961.06     706.41     625.77
low power       1,058.22   768.70     664.85
compact         1,040.21   739.69     644.12
==============  =========  =========  =========

These arcs are on the views' own parasitics, which the router extracts. With the same extraction rules,
the router's extraction held 5.6 to 6.1% more total capacitance than the sign-off command's on each of the
layouts of release 1.2, so the arcs are slower than sign-off's timing. On the layouts of release 1.3 the
period less the sign-off setup slack, which the worst path sets, is 1,077.0 ps in the ECO revision (an L2
path between register files) and 941.9 ps in the grade (a history register path), 7.0 and 6.3 ps below
the arcs. In the base the sign-off setup slack is set by the reset input's port budget, not by a path
between registers, so the period less it (1,030.6 ps) is no minimum period and was not compared; the
extraction of release 1.3 was not compared with sign-off's either. A top that takes the arcs is on the
safe side by that much; the SPEF files carry the same extra capacitance.

A top that runs the block at a shorter period than its revision's must also time the ports, whose
budgets are shares of the revision's period. The models leave out the block's crossing bounds between ``clk`` and
``ring_clk``, which concern no port.

The kit has one set of extraction rules, so one extraction serves all three corners. The
three SPEF files hold the same values and differ only in the numbering of inner nodes.
Sign-off runs its own extraction, so its parasitics, and the clock figures below, which
come from them, differ a little from these files.

The constraints as written take the mean clock arrival from the sign-off command's procedures
when that command is installed. Without it they count each port budget from the clock edge at
the port. The constraints written back after the tree hold the result, with every port delay
referenced to the clock pin of the register nearest the mean arrival, and need nothing else.
Every handed-over constraint file is read onto the netlist in a session whose mount namespace
hides the sign-off installation (``make views``, ``standalone`` lines of ``check.rpt``), and
``make views_case`` shows that read failing on constraints that need the installation.

``make views`` reads every view back in OpenROAD and fails when a view is missing, empty
or inconsistent. The netlist is linked against the kit's cells and the register file,
each SPEF is annotated onto it with no net left out, and the routed constraints are read
onto it (worst setup slack at SS +79.3 ps on these parasitics for the base, +63.5 ps for
the ECO in the views of release 1.6 and +38.9 ps for the grade at 1.000 ns in those of release 1.6.1, against +84.9 ps,
+68.3 ps and +39.7 ps at sign-off, not judged). The abstract's signal pins and each model's pins must equal the netlist's
ports, the supply pins must lie on M7, every routing layer must be blocked, and the
minimum period of the models must fall from SS to FF. The SS model's ``clk`` arc must lie within
3 ps of the minimum period that the check's own timer reads on the routed netlist, the slow parasitics
and the routed constraints. KLayout reads the GDS, whose top
cell must be ``bpu`` with the abstract's size. ``make views_case`` runs the same check on
a fast model that holds the slow delays, and on a slow model whose arc is the constraint's period,
and both must fail. The models were not compared
with flat timing of the netlist, and no view was used at a top level.

Outline and pins
----------------

The outline is 166.05 um east-west by 110.70 um north-south, with the origin at its
south-west corner. Every pin sits on the outline. Pins on the west and east edges lie on
M4 and M6, and pins on the north and south edges on M5 and M7. The layer of each pin is in
the abstract. Only the ``refill_out`` row differs between the revisions. The pins are those of
release 1.0 in every later release: the base takes each pin from release 1.0's base layout
(``flow/bpu/pin_plan.tcl``), the ECO script moves the exit from there, and the 1.0 GHz grade
takes each pin from release 1.0's ECO revision (``flow/bpu_1ghz/pin_plan.tcl``). ``make checks``
finds all 1,579 signal pins of each revision on the same layer and box as that interface, and
the grade's equal to the ECO layout's.

=====  ===================================  =====  ========================  ==========
Edge   Ports                                Pins   Span, um                  Layers
=====  ===================================  =====  ========================  ==========
west   ``fetch_*``, ``redirect_*``          107    y 56.36 to 74.90          M4, M6
west   ``clk``, ``rst_n``                   2      y 55.36 and 54.35         M4
west   ``pred_*``                           98     y 38.99 to 53.29          M4, M6
east   ``retire_*``                         147    y 55.40 to 74.90          M4, M6
east   ``ring_*``, ``ring_clk``,            104    y 41.77 to 55.31          M4, M6
       ``ring_rst_n``
east   ``scan_*``                           17     y 35.82 to 41.74          M4, M6
north  ``refill_in``                        552    x 55.40 to 110.67         M5, M7
south  ``refill_out``, base                 552    x 3.23 to 55.31           M5, M7
south  ``refill_out``, ECO and grade        552    x 110.75 to 162.83        M5, M7
=====  ===================================  =====  ========================  ==========

The refill bus keeps the L2's bit order on both edges and in both revisions. Bit 0 is the
westernmost pin and the bits rise eastward at a pitch of about 0.094 um, ``refill_in`` over
the middle third of the north edge and ``refill_out`` over the western third of the south
edge in the base and over its eastern third in the ECO. The thirds end at x = 55.35 um and
x = 110.70 um. Even bits lie on M5 and odd bits on M7, except that a bit which would meet a
supply strap of its layer at the edge takes the other layer. The second refill stage sits
midway along the die in both 900 MHz revisions, so its exit wires are about as long to either
third. In the grade it stands over the eastern third, and the exit wires drop straight to
their pins.

Supplies
--------

The supply pins are the M7 straps of the block's grid: 15 ``VDD`` and 15 ``VSS`` straps,
each 0.544 um wide, running the full height of the block in pairs at a pitch of 10.8 um
(``VSS`` at x = 4.588 + 10.8 k, ``VDD`` 0.864 um east of it). The top connects them from M8.
The abstract blocks M1 to M7 over the whole outline, so the top routes over the block on M8
and above only.

The specification holds static IR drop to 2% of the supply on each rail. The block is one
flat level, so the whole 2% belongs to it; a top must budget its own drop from the bumps
to the M7 straps on top of the block's. The sign-off command adds the specification's 1.5 mW
a macro to each register file's own Liberty power (about 4.97 mW at the workload), so the drop is
judged with about 6.5 mW in each register file. That is stricter than the specification's 1.5 mW, and
the figures here are measured that way: the worst static drop of either rail at sign-off is 1.06% in the
base (141.7 mW), 1.07% in the ECO revision (142.2 mW) and 1.12% in the 1.0 GHz grade (153.2 mW), whose
grid is the base's.

Clocks and resets
-----------------

================  ==================================================================
Port              What the top provides
================  ==================================================================
``clk``           900 MHz (1.111 ns), 10 ns in scan shift; 1.0 GHz (1.000 ns) for the grade
``ring_clk``      100 MHz (10 ns), asynchronous to ``clk``, 10 ns in scan shift
``rst_n``         Active low, synchronous, already synchronized to ``clk``, at most 25% of the period after
                  the mean clock arrival, since it holds ``fetch_ready`` and ``retire_ready`` low in the same cycle
``ring_rst_n``    Active low, synchronous, already synchronized to ``ring_clk``
``scan_en``       Low in functional operation; high in shift, which opens every clock gate
================  ==================================================================

Either reset may be asserted alone. The block's synchronizers take every crossing
between the two clocks, so the top needs no timing relation between them. Inside the block
the crossings are bounded to one functional core period (1.111 ns, 1.000 ns in the grade) in
both modes (``sdc/bpu_period.sdc``).

Clock latency
-------------

The table gives the clock latency from the port to the register clock pins, measured at
sign-off parasitics on the routed layouts by the project's clock check (``make checks``) on
the sign-off runs of release 1.3. Insertion is the latest arrival at a register and skew
the spread of the arrivals. The ECO keeps the base's clock tree cell for cell and wire for
wire, so its figures differ only through the coupling of the rerouted signal wires, which
added about 18 ps of insertion at SS. A fixed revision keeps its revision's tree and wiring.

=======  ===========================  ===========================  ===========================
Corner   ``clk`` insertion,           ``clk`` skew,                ``ring_clk`` insertion,
         base / ECO / grade           base / ECO / grade           base / ECO / grade
=======  ===========================  ===========================  ===========================
SS       252.3 / 270.6 / 257.8 ps     28.7 / 34.4 / 43.9 ps        107.9 / 108.2 / 109.2 ps
TT       185.7 / 197.8 / 189.8 ps     18.9 / 22.1 / 29.6 ps        79.2 / 79.7 / 80.3 ps
FF       149.0 / 158.9 / 152.8 ps     15.9 / 17.3 / 23.3 ps        63.8 / 64.1 / 64.5 ps
=======  ===========================  ===========================  ===========================

The grade has a tree of its own, built by the same settings for its own placement.

The port budgets count from the mean clock arrival at the block's registers. The sign-off
command's ``clock_arrival`` figure of the release 1.3 runs at SS is 218.1 ps in the base, 233.8 ps in
the ECO revision and 217.1 ps in the grade, and the same in each fixed revision within 0.1 ps
(the insertion above is the latest arrival with the late derate). A top whose
registers talk to the block should balance its clock to about that latency, or take the
difference out of the budgets. The timing models carry the tree as clock tree path arcs,
so a top timed with them accounts for it.

Port budgets
------------

A budget is the part of the port's clock period that lies outside the block, counted from
the mean clock arrival at the block's registers: for an input the latest arrival at the
port, for an output the time that the outside path may take. The earliest arrival at every
input and the outside hold requirement at every output are 0. The block assumes that
``BUFx4_ASAP7_75t_R`` drives every input and that every output drives 4 fF.

=================  =======================================  ============  ============  ============
Interface          Ports                                    Base          ECO           Grade
=================  =======================================  ============  ============  ============
fetch request      ``fetch_*``                              40%, 444 ps   40%, 444 ps   40%, 400 ps
redirect           ``redirect_*``                           45%, 500 ps   55%, 611 ps   55%, 550 ps
prediction         ``pred_*``                               40%, 444 ps   50%, 556 ps   50%, 500 ps
retire             ``retire_*``                             50%, 556 ps   50%, 556 ps   50%, 500 ps
refill             ``refill_in``, ``refill_out``            50%, 556 ps   50%, 556 ps   50%, 500 ps
core reset         ``rst_n``                                25%, 278 ps   25%, 278 ps   25%, 250 ps
register ring      ``ring_*``, ``ring_rst_n``               45%, 4.5 ns   45%, 4.5 ns   45%, 4.5 ns
scan, chains 0-6   ``scan_in[6:0]``, ``scan_out[6:0]``,     40%, 444 ps   40%, 444 ps   40%, 400 ps
                   ``scan_en``
scan, chain 7      ``scan_in[7]``, ``scan_out[7]``          40%, 4 ns     40%, 4 ns     40%, 4 ns
=================  =======================================  ============  ============  ============

In shift mode every port has 40% of the 10 ns period. The base revision is held to the
base budgets, the ECO revision to the ECO budgets and the grade to the same shares of its
1.000 ns period. Use the constraints and views of the revision that the top integrates:
``build/views/`` with ``bpu_func.sdc`` for the base, ``build/views_eco/`` with
``bpu_eco_func.sdc`` for the ECO, and ``build/views_1ghz/`` with ``bpu_1ghz_func.sdc`` for
the grade. A fixed revision's views take its revision's constraints: ``build/views_fix/``,
``build/views_eco_fix/`` and ``build/views_1ghz_fix/``. The low-power revision's
``build/views_lp/`` come with ``bpu_lp_func.sdc``, which holds the ECO budgets, and the compact
derivative's ``build/views_compact/`` with ``bpu_compact_func.sdc``, which sources it.

The compact derivative's outline is 152.28 um east-west by 101.52 um north-south. Its pins
keep the sides, layers and order above, moved onto the smaller edges: the refill buses scaled
with the die width, so that each stays in its third (which end at x = 50.76 um and
x = 101.52 um), and the west and east pins scaled onto its 30.0 um middle band. ``make checks
GRADE=compact`` judges every pin's name, side, layer and order against the ECO revision's pin
plan, and each refill pin inside its third.

=====  ===================================  =====  ========================  ==========
Edge   Ports, ``bpu_compact``               Pins   Span, um                  Layers
=====  ===================================  =====  ========================  ==========
west   ``fetch_*``, ``redirect_*``          107    y 51.56 to 65.74          M4, M6
west   ``clk``, ``rst_n``                   2      y 50.80 and 50.03         M4
west   ``pred_*``                           98     y 38.27 to 49.88          M4, M6
east   ``retire_*``                         147    y 51.23 to 65.87          M4, M6
east   ``ring_*``, ``ring_clk``,            104    y 40.43 to 51.15          M4, M6
       ``ring_rst_n``
east   ``scan_*``                           17     y 35.82 to 40.40          M4, M6
north  ``refill_in``                        552    x 50.84 to 101.46         M5, M7
south  ``refill_out``                       552    x 101.58 to 149.58        M5, M7
=====  ===================================  =====  ========================  ==========

Its supply pins are 14 ``VDD`` and 14 ``VSS`` M7 straps at the same 10.8 um pitch.

Register ring
-------------

The block is one node of the register ring, and the top chains the nodes in a line. The
previous node drives ``ring_in_*`` and ``ring_in_valid`` and reads ``ring_in_ready``; the
next node reads ``ring_out_*`` and ``ring_out_valid`` and drives ``ring_out_ready``. A packet
reaches this node when its ``hop`` field is 0 on arrival, so software addresses the node
by its position in the chain. Every ring input is captured in a register, and every ring
output is driven by one, except ``ring_in_ready``, which is its register ANDed with
``ring_rst_n``. A link between two nodes is therefore a short path on ``ring_clk``, which the
top times with the models. The node holds a packet while ``ring_out_ready`` is low, and
``ring_in_ready`` is low in every ring cycle in which ``ring_rst_n`` is low.

Ring reset
----------

A ring reset of one node alone is safe for the other nodes' packets that have not reached
it, because ``ring_in_ready`` is low in every cycle of the reset and the previous node holds
its packet until the node accepts it. Up to two packets already held inside the node when its
own ring reset starts are lost, because the node's state must clear for a known power-up. The
ring's owner must retry a packet that does not come back. This is the open residual of design review row R2-3.

Scan
----

There are eight chains, stitched by location after placement. Chains 0 to 6 are on
``clk`` and chain 7 on ``ring_clk``, so no chain crosses clocks. The lengths are those of
the scan record of the routed layout (``scan_chains.txt``). Every scan flop passes its
inverted output on, so a chain of odd length delivers the complement of the data shifted
in.

=======  ============  ========  =========
Chain    Clock         Flops     Inverting
=======  ============  ========  =========
0, 3     ``clk``       1,228     no
1, 2     ``clk``       1,229     yes
4 to 6   ``clk``       1,229     yes
7        ``ring_clk``  254       no
=======  ============  ========  =========

The lengths hold the spare flops, which are stitched like every other flop, in all six layouts.

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. A shift simulation through every
chain passed on the netlists of the sign-off runs of both revisions.

Register files
--------------

The register file ``fakeregfile_128x64`` has a typical timing view only. The constraints
derate it by 1.45 late at SS and 0.72 early at FF, as the kit's cells scale between those
corners, with the 10% minimum on the other side. Every figure that passes through a register
file is therefore an estimate: the lookup loop's paths (path groups L1 and L2), the update
writes, the timing models' arcs through them, the block's power (most of which the register
files take) and the IR drop. A top that has a characterized view of the register file must
time the block again with it.

The kit ships no layout for ``fakeregfile_128x64``, so ``bpu.gds`` holds its 20 instances
as empty cells of that name with only their place and outline. The top's GDS merge must
supply that cell, or the merged layout will lack the register files.
