Power grid in the macro channels
================================

The grid has M1 and M2 followpins, vertical straps on M3, M5 and M7 and horizontal straps on M4 and M6. The M7
straps are the block's supply pins, and each register file's M4 rails are joined by M5 straps of a grid of its
own. The core grid is cut out over each macro and its 1 um keep-out, so the rows of a channel between two macro
pairs reach the grid only through the straps that fall inside the channel's 9.8 um of rows.

Failing lines
-------------

The first whole sign-off run judged static drop at 141 mW, 129.6 mW of it in the register files, fed over the
45 M7 pin shapes of each net. Both rails failed.

.. code-block:: text

   drop/VDD  fail  8.5466 % (at most 2), 59.8 mV at input4037 (63.693, 108.81)
   drop/VSS  fail  8.5686 % (at most 2), 60 mV at input4026 (63.72, 109.08)

Diagnosis
---------

The voltage map puts the drop in the channels, worst in the top rows of the two middle channels of the north row.
The register files and the middle band stay far lower. Worst drop by part of the block, in mV:

====================== ====== ======
Part                   VDD    VSS
====================== ====== ======
north channels         59.8   60.0
south channels         20.1   19.9
middle band            12.5   12.7
west and east strips   8.2    11.9
register files         6.0    7.3
====================== ====== ======

The top 4 um of each middle north channel hold the ``refill_in`` input buffers and their hold buffers, about
0.6 mW in 10 x 4 um. The grid as built fed each channel, for each net, through one M3 strap, one or two M5
straps and three M4 stubs:

- M3 at a 10.8 um pitch leaves one strap of each net in a channel, and none in the third channel, where the grid
  generator added one at the centre. Rows at a channel's edge run up to 7 um along M1 and M2 to reach it.
- The halo cuts the M4 straps to stubs between the one M5 strap and the M3 strap, three to a macro's height.
  The highest sits at y 102.4 um, 7 um under the core's top edge, so the top rows hang on the M3 strap alone.
- The core's M5 straps that fall in a keep-out are dropped in the macro rows, which leaves one or two a channel.

All of a channel's top rows then draw through a single stack of two-cut vias from M6 down to M3. In the second
channel the drop grows from 18 mV at the height of the top M4 stub to 60 mV in the top row.

Change
------

``flow/pdn.tcl`` now gives the core grid M3 straps 0.162 um wide at a 3.6 um pitch, M4 straps at 5.4 um and
M5 straps at 2.7 um. Every channel has two or three M3 straps and three or four M5 straps of each net, and six M4
straps over a macro's height, the highest 1.5 um under the top row. Layer directions, M6, M7, the macro grid and
the cut pitch of the M6 to M7 vias are unchanged, and no new via type is used.

Candidate grids were first compared in scratch sessions that repeated the sign-off's static analysis on the
first run's layout and power. M3 was the deciding layer. M3 at 2.7 um with 0.09 um straps gave about the same
drop as this change, but the placer keeps cells with M2 inside them, the flops among them, from under an M3
strap, and at that pitch detailed placement failed to fit about 340 flops into the second refill stage's box. M3 at
3.6 um with wider straps places cleanly and gives the same drop.

Results
-------

The layout is that of ``build/flow_next`` after ``make final``, with the refill stages placed by region. The
after figures come from the sign-off command's power and IR checks on that layout.

================================ ==================== ====================
Figure                           Before               After
================================ ==================== ====================
drop VDD                         59.8 mV, 8.55%       5.97 mV, 0.85%
drop VSS                         60.0 mV, 8.57%       7.25 mV, 1.04%
worst place                      top row, north       register files
                                 channel              pht[4] and pht[0]
worst standard cell, VDD / VSS   59.8 / 60.0 mV       5.2 / 5.9 mV
north channels, VDD / VSS        59.8 / 60.0 mV       5.2 / 5.9 mV
south channels, VDD / VSS        20.1 / 19.9 mV       3.8 / 4.2 mV
middle band, VDD / VSS           12.5 / 12.7 mV       3.8 / 3.9 mV
register files, VDD / VSS        6.0 / 7.3 mV         6.0 / 7.3 mV
power at TT                      141.0 mW             141.5 mW
================================ ==================== ====================

The drop left is now that of the register files, whose own M5 grid was not changed. The thicker grid costs
routing resources, and the router still ends clean. Timing comes from the flow's reports, in ps. TNS is 0 in every
row.

================================ ============ ============
Figure                           Before       After
================================ ============ ============
M3 resources, global route       596,326      552,370
M4 resources                     441,972      422,330
M5 resources                     583,221      543,357
global route usage               19.9%        21.0%
overflow                         0            0
router markers                   0            0
SS setup, L1                     +131.9       +134.2
SS setup, L2                     +85.1        +89.6
SS setup, clk                    +29.7        +54.5
SS setup, ports                  +93.2        +71.9
FF setup, worst group            +275.7       +284.4
SS hold, worst group             +27.6        +28.1
FF hold, worst group             +10.5        +4.2
clk skew at SS                   28.2         23.9
placed cells                     24,418       23,772
hold buffers                     3,013        2,436
cell area, um2                   4,914        4,884
================================ ============ ============

The floorplan check passes all 16 items on the detailed placement.

Hold at FF now stands at +4.2 ps, under the flow's 10 ps margin, on ``refill_in`` into the first refill stage
and on a scan path into it. Hold repair after global routing stopped with no room left in the rows: the first
stage's box is 97% full, with 1,210 hold buffers inside it beside its 552 flops, and the flops there may not
sit under the M3 straps. The box, not the grid, should give way if the margin is wanted back, for instance one
row more of height or hold buffers for ``refill_in`` placed outside it.

The sign-off run failed one item besides the drops, ``pending/*``, which asks for the row ``bpu:ir`` of
``signoff/pending`` to be removed now that the drop passes.

Not checked
-----------

Only the power and IR checks of the sign-off command ran on this layout. Its DRC deck, routing, slack and clock
checks were not run, so the wider V2 and V3 arrays under the new M3 straps and the hold margin above are judged by
the flow alone. Current density was not checked, and the register-file power remains an estimate from the
typical view.
