Hinsdale-BPU specification
==========================

Hinsdale-BPU is the branch prediction unit of one core of a 96-core server processor. It
predicts fetch blocks for the core's two hardware threads, one prediction per core cycle,
with the threads in alternate cycles. The block is implemented flat in ASAP7 at 900 MHz
with 20 SRAM macros, and it carries the L2's 552-bit instruction refill bus as a
two-stage feedthrough. The behaviour at the ports and registers is defined in
"Hinsdale-BPU interface", called the interface specification below. This document gives
the design that implements it: the units, memories, pipeline, floorplan, clocking, power
grid, test and the ECO revision.

No synthesis, placement or simulation of the block has been run yet. Every figure below
is an estimate, and every figure that rests on the macro's typical-only timing view
remains an estimate after measurement.

Purpose and scope
-----------------

Prediction follows the TBHBP scheme of "Branch Predictor with TBHBP Based on Simultaneous
Multithreaded Processors", section 3. A pattern table of two-bit counters (PHT) is indexed
by the thread's folded global history concatenated with the block's folded local history,
which a local history table (LHT) supplies. A result table (BRT) holds the last outcome
and target of each block with a two-bit confidence. When the confidence reaches the
threshold, the stored outcome bypasses the counters. Each thread has its own global
histories and its own half of the LHT and BRT (section 3.1 of the same paper), while the
PHT is shared. The confidence is stepped as in section 3.2, step 6, and the default
threshold of 2 follows step 9.

Each thread keeps a speculative and a committed global history with checkpoints, so that a
redirect restores the history of the mispredicted block. Retired blocks return the
counters, local history and confidence that were read at prediction, so the update engine
only writes the tables. A node of the register ring holds the enables, the threshold and
the event counters. The parameter ``CHECKPOINTS`` (24 to 48) sets the number of
checkpoints per thread and bounds the unresolved blocks of a thread.

The block contains the two refill stages of the bus owner's logic, placed and timed on
the core clock. The fetch unit, the L2 and the ring master lie outside the block.

Levels, modes and clocks
------------------------

There is one level, ``bpu``, implemented flat. Both pipeline cycles pass through macros
spread over the whole outline, so a partition boundary would cut a macro read from its bank
multiplexer. The ECO revision is a second sign-off configuration of the same level,
``bpu_eco``. The 1.0 GHz speed grade is a third, ``bpu_1ghz``: the same RTL laid out anew
with the core clock at 1.000 ns, a quarter of the 4.0 GHz memory clock of DDR5-8000, on the
ECO revision's interface, budgets and pins and on release 1.0's outline. Everything else in
this specification holds for it unchanged.

=====  ============  =====================  ==========  ===============================
Clock  Port          Period, functional     Period,     Domain
                                            shift
=====  ============  =====================  ==========  ===============================
core   ``clk``       1.111 ns (900 MHz)     10 ns       lookup, histories, update,
                                                        macros, refill stages
ring   ``ring_clk``  10 ns (100 MHz),       10 ns       register-ring node
                     asynchronous
=====  ============  =====================  ==========  ===============================

The modes are functional and scan shift. In shift mode ``scan_en`` is 1, every clock gate
is held open through its test enable, and both clocks run at 10 ns. The core clock is a
quarter of the 3.6 GHz memory clock, which keeps crossings of the on-chip mesh ratioed.

Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock in both modes. Setup
is signed off at SS (0.63 V, 100 C) with maximum RC and 5% OCV, and hold at SS and at FF
with minimum RC. The macro has a typical view only, with 218 ps from clock to output and
50 ps of setup and hold at 0.7 V and 25 C. The kit's standard cells slow by about 1.45
from TT to SS and speed up by about 0.72 from TT to FF, so the constraints derate the
macros by those factors, late at SS and early at FF. At most 25% of the standard cells
may be SLVT.

Both resets are synchronous and active low and arrive already synchronized. ASAP7 scan
flops have no asynchronous reset. Each reset acts only on its own domain, as the interface
specification states.

Port budgets
~~~~~~~~~~~~

A budget is the input or output delay as a share of the period of the port's clock,
counted from the mean clock arrival at the port registers. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. Every input lands in a register and
every output leaves one, apart from the three readies below, so the ECO's tighter budgets
need no logic change.

=====================  =====  =========================================  ==========  ==========
Interface              Edge   Pins                                       Base        ECO
=====================  =====  =========================================  ==========  ==========
fetch request          west   ``fetch_*``                                40%         40%
redirect               west   ``redirect_*``                             45%         55%
prediction             west   ``pred_*``                                 40%         50%
core reset             west   ``rst_n``, beside ``clk`` mid-edge         25%         25%
retire                 east   ``retire_*``                               50%         50%
register ring          east   ``ring_*``                                 45%         45%
scan                   east   ``scan_*``                                 40%         40%
refill in              north  ``refill_in``, middle third                50%         50%
refill out             south  ``refill_out``, western third (ECO:        50%         50%
                              eastern third), same bit order
=====================  =====  =========================================  ==========  ==========

``fetch_ready``, ``retire_ready`` and ``ring_in_ready`` are each a register ANDed with the
reset of its domain, so that no port accepts a transfer in a cycle in which its reset is
low. The core reset therefore crosses the die within one cycle, from the west edge to
``retire_ready`` on the east edge, between the reset's input budget and retire's 50%. That
path is the die's width of wire with a repeater, the gate and the output buffer. In the
sign-off runs of release 1.6 it took 125 to 145 ps at SS, so with the 30 ps uncertainty it
needs at most 16% of the period at 900 MHz and at 1.0 GHz. The reset keeps 25% of the
period, which leaves at least 90 ps of slack on the path in every configuration. The ring reset reaches ``ring_in_ready`` on the same east edge,
with 1 ns of the ring period between the two 45% budgets.

In shift mode every port has 40% of the 10 ns period. The paths between the two clock
domains carry a maximum delay of one functional core period (1.111 ns, or 1.000 ns in the
1.0 GHz grade) in both modes, ignoring clock latency, and are false paths for hold. The
grade's budgets are the ECO column's shares of its own period.

Units
-----

=============  =====================  ==============================================  ===============
Unit           Module                 Contents                                        Cells (est.)
=============  =====================  ==============================================  ===============
front end      ``bpu_front``          fetch and redirect input registers, thread      2,500
                                      phase, thread state, next-PC registers and
                                      select, prediction output registers
history        ``bpu_history``        per thread: speculative and committed history,  10,000 at 32,
                                      CHECKPOINTS entries with redirected flags,      14,000 at 48
                                      pointers, folding to 6 bits
lookup         ``bpu_lookup``         macro read addresses, candidate rows and row    5,500
                                      multiplexers, slice and bank multiplexers,
                                      collision bypass, tag and confidence compare,
                                      confidence step, counter select, bypass
update         ``bpu_update``         retire input registers, PHT, LHT and BRT        4,000
                                      write data, write ports of all 20 macros,
                                      table initialization
ring node      ``bpu_ring``           packet handling, CTRL, THRESHOLD, counter       2,000
                                      copies, continuous crossings to ``clk``
refill         ``refill_stage``       the bus owner's 552-bit stage, twice            1,200
wrappers       ``bpu_sram``,          ``fakeregfile_128x64``, ``ICGx1_ASAP7_75t_R``,
               ``bpu_clock_gate``,    two-flop synchronizer
               ``bpu_sync``
=============  =====================  ==============================================  ===============

Memories
--------

All 20 macros are ``fakeregfile_128x64``, with 128 rows of 64 bits, one read port and one
write port with a bit mask, 8.36 x 33.6 um, with all pins on one long edge on M4. Both
ports are clocked by ``clk``.

=====  ======  ====================================  ===================
Table  Macros  Entries                               A row holds
=====  ======  ====================================  ===================
PHT    8       4,096 x 8 two-bit counters (32K)      4 slices of 8 counters
LHT    4       2,048 x 16 bits, 1,024 per thread     4 local histories
BRT    8       1,024 entries, 512 per thread         1 entry
=====  ======  ====================================  ===================

The row, bank and slice fields and the BRT entry format are given in the interface
specification, section Tables. The bank is chosen by low index bits, so neighbouring blocks
fall in different banks. The PHT index is 12 bits, the 6-bit folded global history followed
by the 6-bit folded local history. Only one bit of the local part, ``lfold[5]``, reaches the
PHT row address, so all eight PHT banks are read in every lookup, and the other five bits
are registered as selects after the read.

Each macro sits behind the wrapper ``bpu_sram`` (ports ``clk``, ``read_enable``,
``read_row``, ``read_data``, ``write_enable``, ``write_row``, ``write_data`` and
``write_mask``). Read data appears in the cycle after the read edge and holds while
``read_enable`` is low. An empty slot reads with its read enables low.

The simulation model of the macro is the project's own, with the Liberty pin names. It
overwrites through the mask, returns unknown data for a read that meets a write to the same
row, holds its read data while the read enable is low, and corrupts the whole array on a
write with an unknown address. Beside each macro, the lookup compares the registered read
and write rows. On a match it replaces the macro's data by the values that the interface
specification gives under Read and write of one row, so the design never uses the macro's
data from a collision.

Pipeline
--------

Each thread runs a two-cycle loop, and the other thread uses the same hardware in the
alternate cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 30 42 20

   * - Cycle
     - Starts at
     - Work
     - Ends at
   * - L1
     - LHT and BRT macros, whose rows were captured at the end of the previous L2
     - LHT slice and bank select, local-history fold and PHT row address. BRT bank select,
       tag and thread compare, confidence against THRESHOLD, candidate rows for both next
       PCs.
     - PHT address pins, L1 registers, candidate-row registers beside each macro group
   * - L2
     - PHT macros
     - PHT slice and bank select, eight counters, direction from the counters or the BRT
       result, start mask, taken select, confidence step, checkpoint allocation.
     - next-PC registers, prediction outputs, row multiplexers at the LHT and BRT address
       pins

Candidate rows
~~~~~~~~~~~~~~

The next PC is either the BRT target or the fall-through, and the choice is known only
late in L2. Both candidates and their LHT and BRT row addresses are formed in L1 and
registered in a copy beside each LHT and BRT macro group. A restart PC from a fetch request
or redirect, or a held PC of a waiting thread, is selected into the same registers early.
In L2 only the one-bit taken select crosses the outline to a 2:1 row multiplexer at each
group, so the L2 wire carries no address bus.

L2 budget
~~~~~~~~~

The worst L2 path runs from a PHT bank through the taken select to the farthest LHT or
BRT address pin. At SS it is budgeted as follows.

======================================================  ========
Step                                                    ps
======================================================  ========
PHT read (218 ps x 1.45)                                316
local slice multiplexer and wire to the centre          80
bank multiplexer, bypass, start mask, first taken slot  170
taken select to the farthest macro group                100
row multiplexer                                         30
address setup (50 ps x 1.45)                            73
setup uncertainty                                       30
OCV                                                     35
total                                                   834
======================================================  ========

This is about 835 ps against the 1,111 ps period, so L2 has about 275 ps of margin.

L1 budget
~~~~~~~~~

The worst L1 path runs from an LHT bank in the south row to a PHT address pin in the north
row. It ends at one address bit, ``lfold[5]``, which is the XOR of local-history bits 5
and 11.

======================================================  ========
Step                                                    ps
======================================================  ========
LHT read (218 ps x 1.45)                                316
slice and bank multiplexer                              70
wire from the south row to the centre of the north row  80
XOR for ``lfold[5]``                                    15
wire to the farthest PHT bank                           40
address setup (50 ps x 1.45)                            73
setup uncertainty                                       30
OCV                                                     35
total                                                   659
======================================================  ========

The BRT path to the L1 registers (read, bank multiplexer, tag compare, confidence compare,
register setup) is shorter, so L1 has about 450 ps of margin. Both loop cones may use
SLVT cells within the 25% limit. The 40 macro clock pins are balanced to within 30 ps of
each other, because each loop starts and ends at macros.

Histories and checkpoints
-------------------------

Each thread's history unit holds two 64-bit histories and CHECKPOINTS entries of 65 bits
(a 64-bit history and the redirected flag), with the oldest and allocation pointers and the
count. An entry is written only at allocation, so each entry and thread has its own clock
gate. A redirect reads one entry through a CHECKPOINTS-to-1 multiplexer, and the retire
reads one flag. The fold of the speculative history to 6 bits is an XOR tree over eleven
chunks. A step of CHECKPOINTS costs about 250 to 300 cells (two entries of 65 flops, their
gates and the multiplexer inputs).

The update engine registers each retire and writes the PHT, LHT and BRT rows in the next
cycle. It forms the PHT row from the committed history before the retire's shift, so it
needs no macro read. After every core reset it writes all 128 rows of the 20 macros, one
row per cycle, before the fetch and retire ports accept.

Register ring node and crossings
--------------------------------

The ring node forwards packets through an output register and a skid entry and answers
reads from its own copies, so a read never waits for the core. Two crossings run
continuously with toggle handshakes through ``bpu_sync``. The ring side sends the
configuration word (three clear toggles, THRESHOLD and CTRL) and sends it again each time
the core's acknowledge returns. The core side takes a snapshot of its counters with its
applied clear toggles into a held word and sends it the same way. Each toggle is reset in
its own domain, so neither reset can leave the two sides disagreeing for longer than one
handshake. The held word is not reset, and after a core reset new snapshots start only when
table initialization is done, so the ring side never captures a word that changes under it.
After a ring reset the ring side does not know the core's toggles until its second snapshot
arrives. A clear accepted before then is sent at once as a direct clear in the next
configuration word, and the core applies it once, in the cycle after it captures that word,
so that the clear is not held back until the toggles are known. In the fixed revisions each
word also carries the request level it was sent with, and the core applies a direct clear
only from a word whose level matches its synchronized request, so a clear is never applied
twice, whatever ring resets follow; a ring reset may still lose a clear whose word had not
left the node (design review R3-2). The interface specification states the resulting bounds.

The node connects to the core units through these signals.

======================  ===  =====  ============================================================
Signal                  Dir  Width  Meaning
======================  ===  =====  ============================================================
``init_done``           in   1      table initialization finished, after which snapshots start
``mispredict_event``    in   2      one bit per thread, a redirect of that thread sampled in the previous cycle, whatever its outcome
``error_events``        in   2      number of errors detected in the cycle
``thread_enable``       out  2      core copy of CTRL[1:0], registered on ``clk``
``bypass_enable``       out  1      core copy of CTRL[2]
``update_enable``       out  1      core copy of CTRL[3]
``threshold``           out  2      core copy of THRESHOLD
======================  ===  =====  ============================================================

The core copies reset to CTRL 4'hF and THRESHOLD 2 on ``rst_n`` and then follow the ring.

Floorplan
---------

The outline is a rectangle of aspect 3:2 with the long side east-west, and layers M1 to M7
are used. It is derived from the estimated areas at the starting utilization of 53%,
counting cells and macros.

=====================================  ================
Item                                   Value
=====================================  ================
standard cells (estimate)              about 5,000 um2
macros, 20 x 8.36 x 33.6 um            5,618 um2
core area at 53%                       about 20,000 um2
outline, 3:2                           174 x 116 um
middle band, 116 - 2 x 33.6 um         48.8 um high
=====================================  ================

The measured cell area replaces the estimate. The outline that the top reads is the die, so
the die stands at 3:2 and the core lies inside it with a 2.16 um margin on every side. With
3,526 um2 of synthesized cells and 5,618 um2 of macros (their LEF area), 53% utilization
asks for a core of 17,252 um2. A 3:2 die whose core, 4.32 um smaller each way, has that
area is 110.85 um high. Rounded down to whole rows, the core has 394 rows (106.38 um), the
die is 110.70 um high and 166.05 um wide, and the core width of 161.73 um is exactly 2,995
sites. The die is therefore 3:2 to the nanometre, the site grid leaves nothing over, and
starting utilization is 53.15%. The middle band between the macro rows is 39.2 um high and
the channels 12.0 um wide.

The macros stand upright in back-to-back pairs, so every pin edge faces a channel. Ten
macros form a row flush against the north edge and ten against the south edge. In each
row, a 15 um interface strip at each end, five pairs (83.6 um) and six channels of about
10 um (four between pairs and one at each end) fill the 174 um. The eight PHT macros and
two LHT macros take the north row, with the PHT banks nearest the centre. The eight BRT
macros and the other two LHT macros take the south row. Each channel holds the slice
multiplexers, write registers, candidate-row registers and hold buffers of its macros, and
the bank multiplexers are trees that merge neighbouring banks first.

The middle band holds the lookup pipeline and next-PC logic at its centre, thread 0's
history west of the centre, thread 1's history east of it beside the update engine, and
the ring node at the east end. The band is sized for 48 checkpoints. At 48 the history
needs about 3,000 um2, about 1,500 um2 for each thread, against about 2,500 um2 of band on
each side of the lookup. The west and east strips hold the interface registers.

========  ======  ============================  ========================
Edge      Pins    Span                          Mean pitch
========  ======  ============================  ========================
west      207     116 um                        0.56 um
east      268     116 um                        0.43 um
north     552     middle third, 58 um           0.105 um
south     552     western third, 58 um          0.105 um
========  ======  ============================  ========================

The refill pins lie on M5 and M7, which have 48 nm and 64 nm pitch, so the 552 pins take
about a quarter of the 2,100 tracks that the two layers offer over 58 um. The bus crosses
the macro rows on M5 and M7, which the macros leave free. The first stage sits at the top
of the middle band under the north pins, and the second stage at the bottom of the band
midway between the western and eastern thirds of the south edge, so the ECO's exit is as
near as the base's.

Spare cells
~~~~~~~~~~~

A late functional fix is wired in metal from spare cells that are placed before tapeout, so
that every cell, its place and the fill stay as taped out. A fix to a block like this one
usually changes the control logic of one unit, and the spares are sized from the shapes
such fixes take, in any unit, not from one known fault:

* a term added to an enable, a clear or a select (an AND-OR term, two or three gates),
* a compare of two bits or a toggle (an XOR or XNOR, with a gate to qualify it),
* a new state bit or a registered copy of a signal (a flop, a 2:1 mux to hold it, and an
  inverter, since the scan flops have only a QN output),
* a path delayed by one cycle, or a longer wire (a flop, buffers).

A fix of two such shapes at once, such as the ring node's fix of design review row R3-2,
takes about a dozen gates and one flop. Each cluster holds that, all at RVT:

========================  ======  ===================================================
Cell                      Count   Use
========================  ======  ===================================================
``INVx1``                 4       polarity, a mux select, a flop's Q
``BUFx2``                 2       a longer wire, a hold delay
``NAND2x1``, ``NOR2x1``   2 each  any two-input function with the inverters
``AOI21x1``, ``OAI21x1``  1 each  an enable or a gated term
``AO22x1``                2       a 2:1 mux each, with an inverter on the select
``XOR2x1``, ``XNOR2x1``   1 each  a compare of two bits, a toggle
``SDFHx1``                2       flops, on ``clk`` except in the ring node's clusters
``TIELOx1``               1       holds the inputs of the cluster's gates and the D of its flops at 0
========================  ======  ===================================================

ASAP7 has no 2:1 mux cell, so each AO22 serves as one with a spare inverter on its select.
A fix larger than a cluster draws on the next clusters, which are at most 20 um away.

The clusters stand in two groups:

* one beside the control registers of each unit (the fetch front end, the lookup, each
  thread's history and the update engine), at their centroid after global placement, or the
  nearest point clear of the keep-outs. The ring node has two, one beside its handshake and
  clear registers with two ``clk`` and four ``ring_clk`` flops, and one beside its output
  register and skid entry with two ``ring_clk`` flops, because no other unit has logic on
  ``ring_clk``,
* an even spread over the rest of the standard-cell area, with points at most 20 um apart
  over the middle band, the four interface strips and the eight channels between the macro
  pairs, each moved to the nearest free point within 10 um or left out.

A spare stays out of the refill stages' fences and 2 um round them, and out of each macro's
halo and the 2 um strip along its edges, where the macro pins' hold buffers stand. With a
20 um spacing every other standard cell lies within 16.1 um of a cluster (half the
spacing's diagonal and a cluster's half size), a wire of a few picoseconds at SS. The base
layout holds 49 clusters (seven beside the units and 42 in the spread) with 935 cells.

Spares are named ``spare_<cluster>_<cell>_<n>``, ``spare_<cluster>_<clock>_flop_<n>`` and
``spare_<cluster>_tie``, whose net is ``spare_<cluster>_tie_lo``, so that a query and every
list finds them. The gates' outputs are unloaded, and the gates are marked ``dont_touch``
for repair. The flops are left free, since the tree builder stops on a ``dont_touch``
sink, and each gets a leaf of its own domain's tree, so that a later use changes no clock
net. They are stitched into the scan chains by location like every other flop, so their
SE is on ``scan_en``, their QN drives the next scan input, and a used spare flop stays on
its chain. A spare flop's D stays at 0 until it is used.

Compact outline
~~~~~~~~~~~~~~~

The compact derivative ``bpu_compact`` is the low-power revision's RTL and interface on a
smaller outline for the next tapeout. Its ports, budgets, pin names, sides, layers and bit
orders are those of ``bpu_lp``. Only the die and the pin positions change. The outline goal
is at most 15,624 um2, 85% of release 1.0's die. The outline was derived from the measured
layout of ``bpu_lp`` (``make figures GRADE=lp`` on its DEF with sha256 ``5c8808d6``), not from
a sweep.

=====================  ===========  ==========================================================
Cells in ``bpu_lp``    um2          Note
=====================  ===========  ==========================================================
synthesized            3,540        at the floorplan, before the scan swap
scan flops             3,202        8,754, replaced in place, so larger than the synthesized
                                    flops
logic                  980
hold buffers           260          3,322 cells: 2,163 on scan inputs, 552 on the first
                                    refill stage, 37 macro inputs; 69% of the area in the band
repair buffers         201
clock tree             125          690 buffers
spares                 114          49 clusters, 935 cells
taps                   110          scale with the core area
port buffers           61
clock gates            38           the 40 register-file gates among them
placed total           5,090        4,980 without taps
=====================  ===========  ==========================================================

=========================  ==========  ==========  ===========
Region of ``bpu_lp``       Area, um2   Cells, um2  Density
=========================  ==========  ==========  ===========
middle band                6,011       3,302       54.9%
each channel (eight)       347         170 to 236  49% to 68%
north edge strips (two)    969         32          3.3%
south edge strips (two)    969         163         16.8%
=========================  ==========  ==========  ===========

Areas are inside the 1 um keep-outs. The band cells include the two refill stages, about
500 um2 in their fences with the hold buffers of the refill inputs. Of the channels'
1,534 um2, 910 um2 are checkpoint history, so only 50 to 138 um2 in each channel are the
pair's slice logic. The south-east strip held 138 um2 (the ring node and part of the update
engine), the other three far less.

The die must be 3:2 to the nanometre and hold whole rows and sites with nothing left over,
as release 1.0's does. With the 2.16 um margin, r rows of 0.27 um and n sites of 0.054 um
satisfy 2n = 15r + 80, so r is even. At 362 rows the die is 153.09 x 102.06 um, 15,624.4 um2,
just over the goal. At 360 rows it is 152.28 x 101.52 um (15,459.5 um2, 84.1% of release
1.0's), and the core is 147.96 x 97.20 um (2,740 sites, 14,381.7 um2). The synthesized
cells and macros give a starting utilization of 63.7%, and the end of the flow is expected
at about 74%.

The macro rows keep their height, so the middle band loses the whole 9.2 um and is 30.0 um
high (28.0 um inside the keep-outs, 4,140 um2). The edge strips held 3% to 17% of their
area in ``bpu_lp``, so the edge inset drops from 15 um to 8 um. Each strip must still hold a
spare cluster, 4 um wide, beside the 1 um halo and the 2 um strip that the spares leave to
the macro pins' hold buffers, with 1 um for legalization, which sets the 8 um. That leaves a
7 um strip inside each keep-out (242 um2) for the 138 um2 that the busiest end held. The
four channels of each row take the rest, 12.09 um each (10.09 um and 349 um2 inside the
keep-outs). This puts every macro pair within 0.12 um of its place in ``bpu_lp``, so no path
between the rows' far ends grows. The band, channels and strips give 7,900 um2 of placeable
area against 5,090 um2 of cells, 64% against 47% in ``bpu_lp``. Outside its fences the band
would stand at 84% with all its ``bpu_lp`` cells, so part of the histories moves from the band
into the channels and strips, which already held 39% of them. Global placement aims at a
density of 0.68. The placer itself reports the cells at 59% of the area it may fill, so the
room to spread falls from 1.54 times the cells in ``bpu_lp`` (38.9% at 0.60) to 1.15 times,
and more of the die stands dense. The routed layout records where.

The refill stages keep their 52 um width and take 28 rows (7.56 um) in place of 33. The
first stage stands at the top of the band at the middle of the die, under the north row's
keep-out, so its top cells can reach a spare cluster only from below the fence. With
33 rows that distance would be about 16.3 um, over the 16.1 um reach of the spread, and
with 28 rows it is about 14.6 um. The first fence holds the 552 flops (about 205 um2) and
the hold buffers of the refill inputs, about 60 um2 in ``bpu_lp`` and up to 94 um2 in an
earlier run with 1,210 of them, so its 393 um2 stand at 68% to 76%. The second stage
stands at the bottom of the band over the exit. The two fences leave the band 13 um
between them for the histories and the jog of the bus.

Global routing of ``bpu_lp`` ends without overflow. Its usage by layer, as guides over free
tracks, is as follows.

=============================  =====  =====  =====  =====  =====  =====
Region of ``bpu_lp``           M2     M3     M4     M5     M6     M7
=============================  =====  =====  =====  =====  =====  =====
middle band                    32%    42%    47%    21%    42%    19%
south row, over the macros     --     --     --     12%    45%    17%
north row, over the macros     --     --     --     7%     34%    11%
channels, south row            21%    36%    34%    21%    32%    19%
channels, north row            23%    48%    32%    34%    28%    31%
exit path, over the south row  13%    35%    20%    31%    26%    37%
=============================  =====  =====  =====  =====  =====  =====

The tightest spot, 122% of what detailed routing can fill, is over the south row in the
exit's path, and 7.6% of the die is above 100%. Every bit of the refill bus moves about
51 um east between its entry in the middle third and its exit in the eastern third, so
the whole bus crosses the boundary of the thirds horizontally, in the band between the two
stages. On the compact die M4 and M6 give about 2,000 free tracks across that line over the
core height, 88% of those of ``bpu_lp``. On that line the band's M4 and M6 carried 72% and
67% of their free tracks in ``bpu_lp``, and with the same nets on 75% of the band's height
they would stand near 80%. The band's mean, 47% and 42% in ``bpu_lp``, rises to about 62%
and 56%.

The refill pins keep their layers and bit order and are scaled with the die width, so each
bus stays in its third. The entry takes 50.7 um and the exit 48.0 um, against 55.3 um and
52.1 um. Each layer then holds 5.5 pins per um on the north edge and 5.8 on the south edge,
against 20.8 M5 and 15.6 M7 tracks per um. The plan has 314 and 315 of the pins on M5 and
238 and 237 on M7, so each layer gives about 31% of its tracks to pins.
The M7 supply straps reach the die edge every 10.8 um, and an M7 pin that would land within
1.5 pitches of one moves along the edge, past its neighbours if need be, so the bit order
holds. A bus pin pushed past the end of its third moves back, with the pins before it, so
each bus stays inside its third. The west and east pins are scaled from the old band onto
the new one and set on their tracks at least two tracks apart on each layer. Packing them
in order puts three east pins up to 0.11 um above the band, beside the north-east strip.

Where the cells stand denser than in ``bpu_lp``, legalization after global placement pushed
spare cells into the keep-outs along the macro edges and a register-file clock gate more
than 6 um from its macro pin. The spread clusters' squares are therefore kept free by
placement blockages through global placement. Once inserted, every spare and every
register-file clock gate is set on the free sites of its row nearest to its place, clear
of taps and M3 straps, the spares also clear of their keep-outs, and fixed, so that
legalization moves the other cells round them.

The supply grid keeps its pitches. Each channel gets at least two M3 and three M5 straps.
Of the 81 mW of ``bpu_lp`` 69 mW is in the register files, whose size and grid do not
change, so the static IR drop of 0.78% rises only with the cells' density in the channels,
about 1.2 to 1.4 times, to at most about 1.1% against the 2% limit. The spares keep their 20 um spread, so the
compact die holds 47 clusters against 49 at the same reach. The register-file clock gates
are placed by query beside their macro pins as in ``bpu_lp``, 32 of them in channels as wide
as there and the 8 of the outer LHT macros in the edge strips. The floorplan check holds the
placed utilization of this outline to 78%, where release 1.0's outline has 65%. The end of
the flow is expected at about 74% (5,090 um2 of cells and 5,618 um2 of macros on
14,382 um2), and the limit leaves four points for hold repair. The timing cost that the
65% limit guards against is judged by the sign-off timing, not by this figure.

Clocking
--------

The core clock enters near the middle of the west edge. Its tree is built with a skew
target of 80 ps and an insertion delay under 350 ps, and the 40 macro clock pins are placed
on the register tree and balanced to within 30 ps. The ring clock has its own small tree
in the ring node at the east end. The two-flop synchronizers sit in the receiving domain
beside the node.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``bpu_clock_gate``, with SE on ``scan_en``.
There is one gate for each checkpoint entry of each thread, and further gates on other
wide register groups that are loaded under an enable, such as the histories and the
candidate-row registers.

Register-file clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``fakeregfile_128x64`` draws the same energy on every edge of ``rclk`` and ``wclk``,
whatever its enables, so a free-running core clock on its 40 clock pins costs about
2.4 mW a pin at 900 MHz. The parameter ``GATE_TABLE_CLOCKS`` of ``bpu`` puts both clock pins
of every macro behind a gate of its own in ``bpu_sram``. It is off in the released
configurations and on in the low-power revision ``bpu_lp``.

=============  ==========================================  ===================================
Pin            Gate enable                                 Enable formed in
=============  ==========================================  ===================================
PHT ``wclk``   the bank's write enable                     decoded from the update engine's
                                                           registers
LHT ``wclk``   the bank's write enable                     decoded from the update engine's
                                                           registers
BRT ``wclk``   the bank's write enable                     decoded from the update engine's
                                                           registers
PHT ``rclk``   lookup start and ``lfold[4:2]`` equal to    L1, from the LHT read, and the
               the bank                                    redirect-tag compare in lookup start
LHT ``rclk``   the table read enable, the same for every   the front's thread state
               bank
BRT ``rclk``   the table read enable, the same for every   the front's thread state
               bank
=============  ==========================================  ===================================

Each gate's enable is also the macro's ``ren_in`` or ``wen_in``, so a macro sees an edge
exactly when it reads or writes. A read without an edge leaves the read data as it was,
which the macro does anyway with its read enable low. The PHT is the one table whose bank
is known before its read edge, because ``lfold[4:2]`` is formed in L1 beside ``lfold[5]``,
the row bit. The other seven PHT banks return stale data, and the bank multiplexer in L2
selects by the registered ``lfold[4:2]`` of the same lookup, so stale data is never chosen.
The collision replacement beside each bank uses the same registered select. A bank that no
lookup has selected since power-up holds unknown read data in a four-state simulation, and
that data never reaches an output either. The LHT and BRT banks of the next read are chosen
in L2 by the taken select, the latest signal of the loop, so their read clocks are gated by
the table read enable alone. In the signed-off layout of ``bpu_lp`` the block's worst setup
path, +62.4 ps at SS, runs from a PHT bank through the taken select to a BRT address pin. A
bank enable on that path would have to meet the gate's 56 ps setup about 80 ps ahead of the
macro pin, against the pin's own 73 ps address setup, so it would miss by about 60 ps.
With both threads running the table read enable is high in nearly every cycle, so those 12
pins save little at the workload and much when the block is idle.

During a core reset the update engine holds every write enable high and writes row 0, and
initialization writes every row of every macro, so the write clocks run for those 128
cycles. The gates have SE on ``scan_en``. In scan shift every macro clock pin therefore
sees the core clock as in the released configurations, and the macros' contents after
shift are unknown, as before. The read-write collision rule of the interface specification
is unchanged, because the macro still sees both enables and both rows at the read edge.

The gates stand beside their macro's clock pins, on the macro's pin edge outside its
keep-out. An ``ICGx1`` cannot drive a macro clock pin (25 fF) itself within the macro's
227 ps limit on transition, so the tree builder puts a buffer behind each gate and reaches
the gate early by the delay of the gate and its buffer, about 65 to 80 ps at SS. The 40
macro clock pins then stay within the registers' spread of arrival and within 30 ps of each
other, and hold at the macros' inputs is as in the released layouts.

Every gate enable must meet the gate's setup, about 56 ps at SS, at the gate's own clock
pin. The write and LHT and BRT read enables are decoded from registers early in the cycle.
The PHT read enables are not: they follow the L1 path from the LHT read through the fold to
a bank decode and the AND with lookup start, and end in group L1 beside the PHT address
pins.

========================================================  ========
Step to a PHT read gate enable, at SS                     ps
========================================================  ========
LHT read (218 ps x 1.45)                                  316
slice and bank multiplexer                                70
wire from the south row to the centre of the north row    80
XOR for ``lfold[4:2]``                                    15
bank decode and AND with lookup start                     40
wire to the farthest PHT bank                             40
gate setup                                                56
gate's lead over the macro pins                           80
setup uncertainty                                         30
OCV                                                       35
total                                                     762
========================================================  ========

This leaves about 350 ps of the L1 margin of 450 ps. In the signed-off layout the worst
PHT read gate enable has +151.9 ps at SS, from the LHT collision compare.

Power grid and IR drop
----------------------

The grid has M1 and M2 followpins, M3 and M5 vertical straps, M4 and M6 horizontal straps,
and M7 vertical straps that are the block's supply pins. Each macro's M4 supply straps are
joined by M5 straps over the macro to the M6 and M7 grid.

Static IR drop is held to 2% of the supply on each rail (about 13 mV at 0.63 V), with
1.5 mW for each macro, 30 mW for the 20 macros, and the cells' power from the activity of
the sustained workload run. The block is one flat level, so the whole 2% belongs to this
level, and flat timing across a hierarchy does not arise.

Test
----

Every flop is a scan flop, and scan adds no cells because the flops are replaced in place.
There are eight chains. Chains 0 to 6 hold the core domain and chain 7 the ring domain, so
no chain crosses clocks. Scan is inserted after the floorplan and stitched by location after
global placement. In the RTL ``scan_in`` is unread and ``scan_out`` is driven 0. A shift
simulation runs through every chain, and a four-state simulation checks that no control
output is unknown after reset.

The self-checking testbench is written from the interface specification and a reference
model, by an author other than the RTL's. Its sustained workload run measures the
prediction rate, which must be one prediction per cycle, and gives the activity for power.

Cell estimate
-------------

The estimate counts cells by source.

=====================================================  ===============  ===============
Source                                                 32 checkpoints   48 checkpoints
=====================================================  ===============  ===============
synthesized logic (unit table)                         25,200           29,200
scan insertion                                         0                0
clock tree buffers                                     500              500
hold buffers on macro inputs (about 136 x 20)          2,700            2,700
setup and electrical repair                            2,000 to 3,000   2,000 to 3,000
placed total                                           about 31,000     about 35,000
=====================================================  ===============  ===============

Of the synthesized cells about 6,900 are flops at 32 checkpoints. With 300 cells per step
in place of 250, the total at 48 is about 36,000. Either way the block falls short of the
planned 50,000 cells. ``CHECKPOINTS`` is therefore set after the first synthesis, 48 being
expected, the planned size is corrected to the measured count, and no logic is added to
reach it.

The first synthesis at 48 checkpoints, at the slow corner with registers kept as written,
gave 17,758 cells (8,752 flops, 103 clock gates, 2,527 inverters and buffers) in 3,526 um2
of standard cells, beside 5,504 um2 of macros by their Liberty area. At 32 checkpoints the
core units gave about 3,200 cells fewer. The history is leaner than the estimate, because
each checkpoint holds 62 bits behind its own clock gate and the restore is a single
AND-OR select. The signed-off base layout holds 25,008 cells (812 clock buffers, 3,265 hold
buffers and a buffer behind every input port among them) beside 3,797 tap and end cells,
as recorded in the base sign-off run of ``runs/``.

``CHECKPOINTS`` is 48, the largest value the specification accepts, because every smaller
value moves the count further from the planned size. The planned size is corrected to the
measured count, about 25,000 placed cells, and no logic is added to reach 50,000.

ECO revision
------------

The base revision is signed off at the base budgets. The ECO revision awaits the new
floorplans of the fetch unit and the instruction cache, and both revisions ship. It makes
three changes:

* ``refill_out`` moves to the eastern third of the south edge, in the same bit order,
* the redirect input delay grows from 45% to 55% of the period,
* the prediction output delay grows from 40% to 50% of the period.

The RTL is unchanged. The ECO is a script on the routed base database, and it has its own
sign-off configuration with the same limits, a table of frozen items, and the final
budgets. Clock buffers, clock gates, clock nets and macros stay as they are, and moved
flops keep their clock leaf. At most 4% of the standard-cell instances, about 1,000 of the
25,008 of the routed base, may be added, resized or moved. Skew and insertion delay must be met on
the frozen tree.

The refill exit needs the 552 nets from the second stage to be rerouted. One buffer on each
would be about 2.3% of the cells. The redirect inputs and prediction outputs lose 111 ps
each. Their registers sit in the west strip next to the pins in the base, so the tighter
budgets are expected to need only resizing and short moves, within the clock leaves that
the registers already have.

RTL freeze
----------

The RTL is frozen at the revision that the first whole sign-off run judged. At freeze the
synthesized standard cells take 3,526 um2 and the 20 macros 5,618 um2 (5,504 um2 by their
Liberty area), and 53% starting utilization on a 3:2 die gives a core of 161.73 x
106.38 um and a die of 166.05 x 110.70 um, 18,382 um2. The locked limits hold the die to
18,480 um2 (``die_area_um2``). A later RTL change needs a reason from a report, a review or a failing
test. The register-file clock gates were added for the power report of release 1.3, behind a
parameter that is off in every released configuration (section Register-file clock gates).
