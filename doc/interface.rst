Hinsdale-BPU interface
======================

The block ``bpu`` predicts fetch blocks for the two threads of one core. It takes
fetch requests, redirects and retired blocks on the core clock ``clk``, and it gives one
prediction per cycle, with the two threads in alternate cycles. Its configuration and
event counters are held in a node of the register ring on ``ring_clk``. The block also
carries the L2's 552-bit refill bus through two register stages.

This document states what is seen at the ports and registers. It is complete enough to
build a cycle-exact reference model, so it also gives the table index fields and entry
formats on which predictions depend. The parameter ``CHECKPOINTS`` (24 to 48, 48 by
default) sets the number of checkpoints per thread and is written C below. A tag is 6 bits
wide, and a valid tag lies in 0 to C-1.

Ports
-----

Every input is captured in a register with no logic before it, apart from the acceptance
terms (valid and ready) of the fetch, retire and ring ports. Every output is driven by a
register, except that ``fetch_ready``, ``retire_ready`` and ``ring_in_ready`` are each a
register ANDed with the reset input of its domain, so that they are low in every cycle of
that reset. The reset column gives the value that an output takes at a reset edge of its
domain. PCs are byte addresses. Bits 1:0 of an input PC are not used, and bits 1:0 of
``pred_next_pc`` are always 0.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

===============  ===  =====  ==========  =====  ================================================
Port             Dir  Width  Clock       Reset  Meaning
===============  ===  =====  ==========  =====  ================================================
``clk``          in   1                         Core clock, 900 MHz.
``rst_n``        in   1      clk                Core reset, synchronous, active low, already synchronized.
``ring_clk``     in   1                         Register-ring clock, 100 MHz, asynchronous to ``clk``.
``ring_rst_n``   in   1      ring_clk           Ring reset, synchronous, active low, already synchronized.
``scan_en``      in   1      both               Scan shift enable. Low in functional operation. When high, every clock gate is open.
``scan_in``      in   8      both               Scan chain inputs. Unread in the RTL and connected by scan insertion.
``scan_out``     out  8      both        0      Scan chain outputs. Driven 0 in the RTL and connected by scan insertion.
===============  ===  =====  ==========  =====  ================================================

After scan insertion, chains 0 to 6 hold the ``clk`` domain and chain 7 the ``ring_clk``
domain.

Fetch request and redirect
~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  ===  =====  =====  =====  ================================================
Port                  Dir  Width  Clock  Reset  Meaning
====================  ===  =====  =====  =====  ================================================
``fetch_valid``       in   1      clk           A fetch request is presented.
``fetch_ready``       out  1      clk    0      Fetch requests are accepted. Low while ``rst_n`` is low and during initialization, high otherwise.
``fetch_thread``      in   1      clk           Thread of the fetch request.
``fetch_pc``          in   48     clk           Address at which the thread restarts.
``redirect_valid``    in   1      clk           A redirect is presented. There is no ready.
``redirect_thread``   in   1      clk           Thread of the redirect.
``redirect_pc``       in   48     clk           Correct next PC of the mispredicted block.
``redirect_tag``      in   6      clk           Checkpoint of the mispredicted block (its ``pred_tag``).
====================  ===  =====  =====  =====  ================================================

Prediction outputs
~~~~~~~~~~~~~~~~~~

====================  ===  =====  =====  =====  ================================================
Port                  Dir  Width  Clock  Reset  Meaning
====================  ===  =====  =====  =====  ================================================
``pred_valid``        out  1      clk    0      A prediction is on the port in this cycle. There is no ready.
``pred_thread``       out  1      clk    0      Thread of the predicted block.
``pred_next_pc``      out  48     clk    0      Predicted next PC, the address of the thread's next block.
``pred_dir``          out  8      clk    0      Predicted direction of each of the eight slots, 1 for taken.
``pred_tag``          out  6      clk    0      Checkpoint allocated to the block.
``pred_counters``     out  16     clk    0      PHT slice read for the block, returned at retire.
``pred_lhist``        out  16     clk    0      Local history read for the block, returned at retire.
``pred_conf``         out  2      clk    0      Stepped BRT confidence, returned at retire.
====================  ===  =====  =====  =====  ================================================

While ``pred_valid`` is low, the other ``pred_*`` outputs hold their last value.

Retire
~~~~~~

====================  ===  =====  =====  =====  ================================================
Port                  Dir  Width  Clock  Reset  Meaning
====================  ===  =====  =====  =====  ================================================
``retire_valid``      in   1      clk           A retired block is presented.
``retire_ready``      out  1      clk    0      Retires are accepted. Low while ``rst_n`` is low and during initialization, high otherwise.
``retire_thread``     in   1      clk           Thread of the block.
``retire_pc``         in   48     clk           PC at which the block was looked up.
``retire_outcome``    in   8      clk           Actual direction of each slot, 1 for taken.
``retire_target``     in   48     clk           Actual next PC of the block, whether or not a slot was taken.
``retire_tag``        in   6      clk           The block's ``pred_tag``.
``retire_counters``   in   16     clk           The block's ``pred_counters``.
``retire_lhist``      in   16     clk           The block's ``pred_lhist``.
``retire_conf``       in   2      clk           The block's ``pred_conf``.
====================  ===  =====  =====  =====  ================================================

Ring ports
~~~~~~~~~~

=====================  ===  =====  ========  =====  ================================================
Port                   Dir  Width  Clock     Reset  Meaning
=====================  ===  =====  ========  =====  ================================================
``ring_in_valid``      in   1      ring_clk         A packet is presented by the previous node.
``ring_in_ready``      out  1      ring_clk  0      The node accepts a packet. Low while ``ring_rst_n`` is low, in the cycle after a ring reset edge, and while the skid entry is full.
``ring_in_write``      in   1      ring_clk         Packet field ``write``.
``ring_in_done``       in   1      ring_clk         Packet field ``done``.
``ring_in_hop``        in   7      ring_clk         Packet field ``hop``.
``ring_in_reg``        in   8      ring_clk         Packet field ``reg``.
``ring_in_data``       in   32     ring_clk         Packet field ``data``.
``ring_out_valid``     out  1      ring_clk  0      A packet is offered to the next node.
``ring_out_ready``     in   1      ring_clk         The next node accepts the packet.
``ring_out_write``     out  1      ring_clk  0      Packet field ``write``.
``ring_out_done``      out  1      ring_clk  0      Packet field ``done``.
``ring_out_hop``       out  7      ring_clk  0      Packet field ``hop``.
``ring_out_reg``       out  8      ring_clk  0      Packet field ``reg``.
``ring_out_data``      out  32     ring_clk  0      Packet field ``data``.
=====================  ===  =====  ========  =====  ================================================

Refill feedthrough
~~~~~~~~~~~~~~~~~~

=================  ===  =====  =====  ============  ================================================
Port               Dir  Width  Clock  Reset         Meaning
=================  ===  =====  =====  ============  ================================================
``refill_in``      in   552    clk                  L2 refill bus from the north.
``refill_out``     out  552    clk    not reset     ``refill_in`` delayed by two register stages, in the same bit order.
=================  ===  =====  =====  ============  ================================================

``refill_out`` in cycle n equals ``refill_in`` sampled at edge n-2. The stages belong to the
bus owner's logic and have no reset, so neither reset affects them.

Handshakes
----------

A fetch request or a retire is transferred at a ``clk`` edge at which its valid and ready
are both high. Each ready output is a register ANDed with ``rst_n`` and does not depend on
valid. The block places no rule on a valid that is not accepted, and a request that is not accepted has no
effect. Because ``fetch_ready`` and ``retire_ready`` are low only in core reset and during
initialization, the block applies no back-pressure in operation.

A redirect is a one-cycle event. It is sampled at every ``clk`` edge at which
``redirect_valid`` is high and ``rst_n`` is high. A prediction is likewise a one-cycle
event, and the fetch unit must take every prediction.

A ring packet is transferred at a ``ring_clk`` edge at which valid and ready are both
high, on either side of the node. ``ring_out_valid`` stays high with the packet fields
unchanged until the packet is transferred. ``ring_in_ready`` is a register ANDed with
``ring_rst_n``.

Timing conventions
------------------

Edge n is the rising ``clk`` edge that closes cycle n. An input is sampled in cycle n when
it is captured at edge n. An output in cycle n is the value loaded at edge n-1 and driven
during cycle n. The same numbering applies to ``ring_clk`` edges and ring cycles.

Let edge s be the first edge at which ``rst_n`` is sampled high after a core reset. A
free-running phase bit is 0 in cycle s and changes at every edge, so its value in cycle n is
(n - s) mod 2. A lookup of thread t has its first pipeline cycle (L1) only in cycles whose
phase is t, and its second (L2) in the next cycle.

A prediction that is on the port in cycle p (``pred_valid`` high in cycle p) has the
following timing.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Edge or cycle
   * - LHT and BRT rows read (row captured by the macros)
     - edge p-3
   * - L1, using the speculative history, CTRL, THRESHOLD and thread state as they stand
       after edge p-3
     - cycle p-2
   * - PHT row read
     - edge p-2
   * - L2
     - cycle p-1
   * - Prediction outputs loaded, checkpoint allocated, speculative history shifted
     - edge p-1
   * - Prediction on the port
     - cycle p

A redirect or a fetch request sampled at edge c is applied to the histories and
checkpoints at edge c+1. A retire sampled at edge c updates the histories and checkpoints
at edge c+1 and writes its table rows at edge c+1. A table write at edge e is seen by reads
at edges after e. A read at edge e of a row written at edge e follows the collision rule
given under `Read and write of one row`_.

At one edge, the changes to one thread's state are applied in this order:

1. the redirect sampled at the previous edge,
2. the retire sampled at the previous edge,
3. the fetch request sampled at the previous edge,
4. the checkpoint allocation and history shift of the prediction loaded at this edge.

Item 4 never coincides with an effective redirect or a fetch request of the same thread,
because those cancel the lookup (see `Old path and first prediction`_). The two threads'
states are separate, so the order between threads is free.

Threads and lookups
-------------------

After a core reset both threads are idle. A thread runs from the edge at which its first
fetch request is applied until the next core reset. Each thread has a next PC and at most
one lookup in flight.

A lookup of thread t begins with L1 in cycle n when all of the following hold, each as it
stands after edge n-1:

* the phase in cycle n is t,
* thread t runs,
* the thread-t enable of CTRL is 1 in the core's copy,
* a checkpoint is available: the count of allocated checkpoints is at most C-2, or the
  thread's reserved flag is set and the count is at most C-1,
* no fetch request or effective redirect of thread t cancels it (see `Old path and first
  prediction`_).

The lookup reads the thread's next PC. When it completes, ``pred_next_pc`` becomes the
thread's next PC, and the thread's next lookup can begin two cycles after the first, in
cycle n+2. A thread that cannot begin a lookup keeps its next PC and tries again in its
next cycle of phase t, and its prediction cycle stays empty. Fetch requests are accepted
only after initialization, so no lookup runs during it. With both threads running and
checkpoints available, one prediction leaves per cycle, with the threads alternating.

Tables
------

The pattern table (PHT), local history table (LHT) and result table (BRT) are each built
from 128 x 64-bit macros with one read port and one masked write port. A row address is 7
bits. The function fold6(x) is the XOR of the 6-bit chunks x[5:0], x[11:6], x[17:12] and
so on, with bits missing from the last chunk taken as 0. For a lookup, gfold is fold6 of
the thread's 64-bit speculative global history and lfold is fold6 of the 16-bit local
history read from the LHT.

=====  ======  ==========================  ==============  ==========================
Table  Macros  Row                         Bank            Part of the row
=====  ======  ==========================  ==============  ==========================
PHT    8       {gfold[5:0], lfold[5]}      lfold[4:2]      slice lfold[1:0]
LHT    4       {thread, pc[14:9]}          pc[8:7]         slice pc[6:5]
BRT    8       {thread, pc[13:8]}          pc[7:5]         whole row
=====  ======  ==========================  ==============  ==========================

Slice s of a row is bits 16s+15:16s. A PHT slice holds eight two-bit counters, one for each
slot. The counter of slot i is bits 2i+1:2i of the slice, and its upper bit is the
direction (1 for taken). An LHT slice is one 16-bit local history. A BRT row is one entry,
laid out as follows.

=======  ==========  ==================================================
Bits     Field       Content
=======  ==========  ==================================================
63       valid       entry written since initialization
62       thread      thread of the retire that wrote it
61:56    tag         ``pc[19:14]`` of that block
55:54    confidence  two-bit confidence
53:46    result      last outcome vector of the block
45:0     target      bits 47:2 of the block's last taken next PC
=======  ==========  ==================================================

The PHT is shared by the threads. Half of the LHT and half of the BRT belong to each
thread, through the thread bit in the row.

Prediction
----------

A fetch block is 32 bytes, eight slots of 4 bytes. For a lookup of thread t at PC ``pc``,
the start slot is ``pc[4:2]`` and the fall-through is ``{pc[47:5] + 1, 5'b0}``. Let E be
the BRT entry read, K the PHT slice read and L the local history read (all after the
collision rule), and H the speculative history used in L1.

* The BRT hits when E.valid is 1, E.thread equals t and E.tag equals ``pc[19:14]``.
* The counter direction vector cdir has bit i equal to bit 2i+1 of K.
* The lookup bypasses the counters when the BRT hits, the bypass enable of CTRL is 1 and
  E.confidence is at least THRESHOLD. The bypass enable and THRESHOLD are those read in L1.
* The direction vector is E.result when bypassing and cdir otherwise. ``pred_dir`` is this
  vector with every slot below the start slot forced to 0.
* When ``pred_dir`` is not zero and the BRT hits, ``pred_next_pc`` is ``{E.target, 2'b00}``.
  Otherwise it is the fall-through.

The other outputs of the prediction are the following.

===================  ============================================================
Output               Value
===================  ============================================================
``pred_thread``      t
``pred_tag``         the thread's allocation pointer, the checkpoint allocated to the block
``pred_counters``    K
``pred_lhist``       L, as read, before any shift
``pred_conf``        on a hit, E.confidence plus 1 (at most 3) when cdir equals E.result in all eight bits, and minus 1 (at least 0) otherwise. On a miss, 0.
===================  ============================================================

Note that a hit without bypass takes its direction from the counters and its target from
the BRT, and that a taken direction without a hit gives the fall-through.

Histories and checkpoints
-------------------------

Each thread has the following state.

=======================  ======  =====  ===========================================
State                    Width   Reset  Use
=======================  ======  =====  ===========================================
speculative history      64      0      history for lookups
committed history        64      0      history of retired blocks
checkpoint entries       C x 65  none   saved speculative history and redirected flag
oldest pointer           6       0      oldest allocated checkpoint
allocation pointer       6       0      next checkpoint to allocate
count                    6       0      number of allocated checkpoints, 0 to C
reserved flag            1       0      the next lookup may take the last checkpoint
running                  1       0      the thread has had a fetch request
next PC                  48      0      PC of the thread's next lookup
=======================  ======  =====  ===========================================

The checkpoints form a circular buffer of C entries. Tag T is allocated when T is less
than C and (T - oldest) mod C is less than the count. Pointers advance modulo C.

A prediction of thread t allocates the checkpoint at the allocation pointer at edge p-1.
The entry receives the speculative history H that the lookup used, and its redirected
flag is cleared. The allocation pointer and the count advance by one, the reserved flag is
cleared, and the speculative history becomes ``{H[61:0], pred_next_pc[6:5]}``.

A retire of thread t updates the committed history to
``{committed[61:0], retire_target[6:5]}``. When the count is 0, nothing is freed and ERRORS
counts one. Otherwise the oldest checkpoint is freed, and ERRORS counts one when
``retire_tag`` is not the oldest pointer. The redirected flag used for the BRT write is the
flag of checkpoint ``retire_tag`` when that tag is allocated, and 0 otherwise. Both the
count and the flag are taken after the same edge's redirect and before the retire frees
anything.

Redirects and fetch requests
----------------------------

A redirect of thread t with tag T and PC P is effective when T is allocated in the state
after the edge at which it is sampled. An effective redirect applies the following:

* the speculative history becomes ``{entry[T].history[61:0], P[6:5]}``,
* the redirected flag of entry T is set,
* every checkpoint younger than T is freed, so the allocation pointer becomes T+1 and T
  stays allocated until its own retire,
* the next PC becomes P and the reserved flag is set.

A redirect whose tag is not allocated, including any tag of C or more and any redirect for
a thread that is not running, has no effect on the thread, and ERRORS counts one. A
redirect that meets a fetch request of the same thread in the same cycle is dropped. It
has no effect on the thread and counts no error. MISPREDICT0 or MISPREDICT1 counts every
redirect of its thread that is sampled, whatever its outcome.

A fetch request of thread t with PC F applies the following:

* the speculative history becomes the committed history (after a retire of the same
  edge),
* every checkpoint is freed, so the oldest pointer becomes equal to the allocation
  pointer and the count becomes 0,
* the next PC becomes F, the reserved flag is set and the thread runs.

Old path and first prediction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let a fetch request or an effective redirect of thread t be sampled at edge c. The lookup
of thread t whose L2 is in cycle c is complete and gives its prediction in cycle c+1. That
prediction belongs to the old path and the fetch unit discards it. Lookups of thread t with
L1 in cycle c or c+1 are cancelled. They give no prediction, allocate no checkpoint and do
not shift the history, so no old-path prediction of thread t appears from cycle c+2 on.

The first lookup on the new path has L1 in the first cycle from c+2 on whose phase is t,
so its prediction is in cycle c+4 or c+5, provided the thread is enabled and the reserved
checkpoint is free. This meets the specification's limit of six cycles from redirect to
first prediction. The reserved checkpoint is free after every redirect except one case.
When a redirect names the youngest block while all C checkpoints are allocated, which can
only happen when that block took the reserved checkpoint and no retire has followed, the
first block on the new path waits for a retire. Its L1 is then in the first cycle of phase
t from r+2 on, where r is the edge at which the retire is sampled, and its prediction is in
cycle r+4 or r+5.

Retires and table updates
-------------------------

A retire of thread t sampled at edge c writes three rows at edge c+1, one in the PHT, one
in the LHT and one in the BRT. It reads no table. When the update enable of CTRL, as it
stands in the core after edge c, is 0, no table is written, but the histories and
checkpoints are updated as above.

* PHT. The row, bank and slice come from gfold = fold6 of the committed history before
  this retire's shift, and lfold = fold6(``retire_lhist``). Counter i of
  ``retire_counters`` moves one step towards ``retire_outcome[i]``, saturating at 0 and 3.
  The eight new counters are written into the slice, and the mask covers that slice only.
* LHT. The row, bank and slice come from ``retire_thread`` and ``retire_pc``. The slice is
  written with ``{retire_lhist[14:0], |retire_outcome}``, and the mask covers that slice
  only.
* BRT. The row and bank come from ``retire_thread`` and ``retire_pc``. Bits 63:46 are
  written with valid 1, thread ``retire_thread``, tag ``retire_pc[19:14]``, confidence 0
  when the redirected flag is set and ``retire_conf`` otherwise, and result
  ``retire_outcome``. The target field is written with ``retire_target[47:2]`` only when
  ``retire_outcome`` has a 1 in a slot at or above ``retire_pc[4:2]``. Otherwise the mask
  leaves the target field unchanged.

Each retire is written at its own edge, one retire per cycle, so two retires of one block
are written in turn and the later one overwrites the earlier.

Initialization
--------------

After every core reset the block writes every row of all 20 macros with a full mask. Row r
of every macro is written at edge s+r, for r from 0 to 127. PHT rows are written with
``64'h5555_5555_5555_5555`` (every counter 2'b01, weakly not taken), and LHT and BRT rows
with 0, so every BRT entry is invalid. ``fetch_ready`` and ``retire_ready`` are high from
cycle s+128, so the first fetch request or retire can be accepted at edge s+128.
Initialization takes 128 cycles, 142 ns.

Read and write of one row
-------------------------

A lookup reads a row at the edge given under `Timing conventions`_, and a retire writes at
edge c+1. When a read and a write of the same macro (same table and bank) and the same row
fall on the same edge, the lookup sees the following in place of the macro's read data.

=====  =====================================================================
Table  Data seen by the lookup
=====  =====================================================================
PHT    The written slice from the write data. Every other slice of the row reads ``16'h5555``.
LHT    The written slice from the write data. Every other slice of the row reads 0.
BRT    When the write includes the target field, the written entry. When it does not, a miss.
=====  =====================================================================

A write to another bank of the same table does not affect the lookup. When the update
enable is 0 there is no write, so no collision. The enable that counts is the one after the
retire's sampling edge, so a retire sampled with the enable at 1 still writes at c+1, and can
collide, when the enable falls at c+1; the outcome is not left open.

The low-power revision ``bpu_lp`` gates each register file's clock pins by its own read and
write enables. Nothing in this document changes with it: the ports, their timing and
budgets, the table layout, initialization and the rule above are those of the fixed ECO
revision ``bpu_eco_fix``, and its pins are the ECO revision's. A pattern-table bank that a
lookup does not select is not read, and its data is never seen at the ports.

Register ring
-------------

A packet carries the following fields besides its valid.

==========  =====  ============================================================
Field       Width  Meaning
==========  =====  ============================================================
``write``   1      1 for a write, 0 for a read
``done``    1      set by the node that performed the access
``hop``     7      number of nodes still to pass before the target node
``reg``     8      register address in the target node
``data``    32     write data, or read data once done
==========  =====  ============================================================

When the node accepts a packet with ``done`` 0 and ``hop`` 0, it performs the access at the
accepting edge and sets ``done``. A read replaces ``data`` with the register value as it
stood before that edge, zero-extended. A write keeps ``data`` and updates the register at
that edge. A packet with ``done`` 0 and a non-zero ``hop`` leaves with ``hop`` decremented,
and a packet with ``done`` 1 leaves unchanged.

The node holds at most two packets, one in the output register and one in a skid entry,
and passes them on in the order of acceptance. When the output register is empty or its
packet is transferred at an edge, it takes the skid entry's packet if there is one, and
otherwise the packet accepted at that edge. A packet accepted while the output packet is
held goes to the skid entry. An accepted packet is therefore offered on ``ring_out`` in
the next ring cycle unless packets are held ahead of it. ``ring_in_ready`` is high in a
ring cycle when the skid entry is empty after the previous edge, that edge was not a ring
reset edge, and ``ring_rst_n`` is high in that cycle.

Registers
~~~~~~~~~

=======  ============  ======  =======  ================================================
reg      Name          Bits    Default  Meaning
=======  ============  ======  =======  ================================================
0x00     CTRL          3:0     4'hF     [0] thread 0 enable, [1] thread 1 enable, [2] bypass enable, [3] update enable
0x01     THRESHOLD     1:0     2        least stored confidence that bypasses the counters
0x02     MISPREDICT0   31:0    0        redirects of thread 0
0x03     MISPREDICT1   31:0    0        redirects of thread 1
0x04     ERRORS        31:0    0        error events of both threads (see `Histories and checkpoints`_ and `Redirects and fetch requests`_)
=======  ============  ======  =======  ================================================

Bits outside the listed fields read 0, and writes to them are ignored. The counters wrap
at 2\ :sup:`32`, and a write of any value to a counter clears it. A read of any other
address returns 0, and a write to one is ignored. In both cases ``done`` is set.

Configuration and counts
~~~~~~~~~~~~~~~~~~~~~~~~

The ring node holds the configuration (CTRL and THRESHOLD) and a copy of each counter. The
core holds its own copy of the configuration, which lookups and retires use, and the
counters themselves. The two copies are kept in step continuously, so a value in the core
lags the ring by a bounded time. At the functional frequencies the bounds are as follows.
A probe of the held count word in the testbench (five tests at seeds 1 to 60 and core periods
of 1.111, 1.000 and 0.999 ns) measured a count at most 57.999 ns old at the accepting edge. In
the ``reset_ring`` runs at the same seeds and periods, the core applied each clear at most
24.2 ns after its accepting edge.

* A write to CTRL or THRESHOLD is used by every lookup whose L1 begins 5 ring cycles or
  more after the edge that accepted the packet, and by every retire sampled from then on,
  unless a later write or a ring reset replaces it. A lookup uses one value of each field
  throughout, because L1 reads them once.
* A read of a counter returns the core's count as it stood at some ``clk`` edge at most 6
  ring cycles before the accepting edge. An event sampled at edge e is in the count from
  edge e+1. A clear and a reset of either domain change this as stated below and under
  `Resets`_.
* A clear sets the ring's copy to 0 at the accepting edge, and reads return 0 until a count
  taken after the core applied the clear arrives, at most 11 ring cycles after the accepting
  edge unless a reset intervenes. The count then includes no event sampled before the
  accepting edge and every event sampled 5 ring cycles or more after it.

A clear is applied by the core at most once, whatever ring resets follow it, in the fixed
revisions ``bpu_fix``, ``bpu_eco_fix`` and ``bpu_1ghz_fix``. A ring reset may still lose a
clear whose configuration word had not left the node when the reset's first edge came. That
happens only to a clear accepted 1 or 2 ring cycles before that edge, or 3 when the clear
was accepted within two core cycles after a core reset ended. The core's count then stays as
it was, and reads after the reset return it. Every other clear accepted before a ring reset
is applied, exactly once. In the ``clear_once`` runs of the fixed RTL (seeds 1
to 8 at 1.111 and 1.000 ns) the core applied each clear at most 24.4 ns after its accepting
edge. In the unfixed revisions ``bpu``, ``bpu_eco`` and ``bpu_1ghz`` a second ring reset
may instead make the core apply a direct clear twice, as the integration notes list among
the errata.

Resets
------

Each reset acts on its own domain only. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Reset
     - What it clears
     - What the other domain sees
     - When the ports accept again
   * - ``rst_n`` alone
     - Thread, history and checkpoint state, input registers, prediction outputs (all 0,
       ``pred_valid`` low), the core's counters, and the core's configuration copy (to CTRL
       4'hF, THRESHOLD 2). Initialization follows. The held count word that the ring side
       copies is not cleared, and no new count is taken until initialization is done.
     - Ring ports run on. CTRL and THRESHOLD read back unchanged. Counter reads return the
       counts of the held word, the last that the core loaded before the reset, which is
       older when a ring reset or another core reset came shortly before, or 0 where a ring
       reset overlaps the core reset or its initialization, until at most 6 ring cycles after
       initialization ends (13 with such a ring reset), and then counts from 0. The ring's
       configuration reaches the core before initialization ends. A clear accepted before
       edge s is applied after it only within 5 ring cycles of its accepting edge, so it can
       leave out redirects sampled from edge s only inside that window. A clear accepted from
       edge s on is applied as at any other time.
     - ``fetch_ready`` and ``retire_ready`` are low in every cycle in which ``rst_n`` is low,
       and high from cycle s+128. Redirects are sampled from edge s and, since no thread
       runs, count in MISPREDICT and ERRORS.
   * - ``ring_rst_n`` alone
     - CTRL to 4'hF, THRESHOLD to 2, the ring's counter copies to 0, the output register
       and skid entry (``ring_out_valid`` low). Packets inside the node are lost.
     - Predictions and retires run on. The core uses the default configuration from at
       most 5 ring cycles after the last ring reset edge. The core's counts are not
       cleared, and reads return them again within 7 ring cycles after the reset ends,
       unless a core reset overlaps, as the core row states.
     - ``ring_in_ready`` is low in every ring cycle in which ``ring_rst_n`` is low and in
       every ring cycle after a reset edge, and high from the ring cycle after the first
       edge with ``ring_rst_n`` sampled high.

A write to CTRL or THRESHOLD accepted while ``rst_n`` is low is in use by the core when
initialization ends. When both resets are applied together, each domain behaves as its
row states.

Latencies
---------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - From
     - To
   * - Fetch request or effective redirect of thread t sampled at edge c
     - First new-path prediction in cycle c+4 when the phase of cycle c+2 is t, else c+5,
       when the thread is enabled and a checkpoint is available. Old-path prediction only
       in cycle c+1.
   * - Retire sampled at edge c
     - Histories and checkpoints at edge c+1. Table write at edge c+1. A lookup whose
       LHT and BRT read is at edge c+2 (prediction in cycle c+5) or whose PHT read is at
       edge c+2 (prediction in cycle c+4) sees the write.
   * - Retire sampled at edge r that frees a checkpoint for a waiting thread
     - Prediction in cycle r+4 or r+5.
   * - First edge s with ``rst_n`` high
     - Table row r written at edge s+r. Ready high from cycle s+128. A fetch request
       accepted at edge s+128 gives its first prediction in cycle s+132 (thread 0) or
       s+133 (thread 1).
   * - Ring packet accepted at ring edge r
     - Offered on ``ring_out`` in ring cycle r+1 when no packet is held ahead of it.
   * - CTRL or THRESHOLD write accepted
     - In use within 5 ring cycles.
   * - Counter read accepted
     - Value at most 6 ring cycles old.
   * - First ring edge r0 with ``ring_rst_n`` high
     - ``ring_in_ready`` high in ring cycle r0+1.
   * - ``refill_in`` sampled at edge n
     - ``refill_out`` in cycle n+2.

Where requests meet
-------------------

The table lists every case in which two requests meet on one address or resource. Requests
of different threads touch separate thread state, so their order is free, and only the
shared tables and counters are listed for them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Lookup read and retire write of the same row of one macro at one edge, either
       thread
     - The collision rule of `Read and write of one row`_.
   * - Retire write to a row that a lookup reads at a later edge
     - The lookup sees the written data.
   * - Two retires of one block in flight
     - Each write is formed from its own retire fields. The later overwrites the earlier.
   * - Table initialization and a retire or lookup
     - Cannot meet. No retire or fetch request is accepted before initialization ends.
   * - Redirect and fetch request, same thread, same cycle
     - The fetch request is applied. The redirect is dropped, counts in MISPREDICT and
       counts no error.
   * - Redirect and retire, same thread, same cycle
     - The redirect is applied first, then the retire. A retire of the redirected block
       finds its flag set and writes BRT confidence 0.
   * - Retire and fetch request, same thread, same cycle
     - The retire is applied first and frees its checkpoint. The fetch request then frees
       the rest and copies the committed history after the retire's shift.
   * - Redirect, retire and fetch request, same thread, same cycle
     - The redirect is dropped, then the retire and the fetch request are applied in
       that order.
   * - Retire and the same thread's checkpoint allocation at one edge
     - The retire is applied first. It checks the count before the allocation.
   * - Fetch request or effective redirect and the thread's lookups in flight
     - The lookup in L2 gives its prediction in the next cycle, and the fetch unit
       discards it. Lookups in L1 then and in the next cycle are cancelled.
   * - Redirect whose tag is not allocated (including a tag of C or more, or a thread that
       does not run)
     - No effect on the thread, and its lookups are not cancelled. ERRORS and MISPREDICT
       each count one.
   * - Retire whose tag is not the oldest checkpoint
     - Tables written, committed history shifted, the oldest checkpoint freed, ERRORS
       counts one.
   * - Retire for a thread with no checkpoint allocated
     - Tables written, committed history shifted, nothing freed, ERRORS counts one.
   * - Redirect naming the youngest block with C-1 checkpoints allocated
     - The first new-path lookup takes the reserved checkpoint. Prediction in cycle c+4
       or c+5.
   * - Redirect naming the youngest block with all C checkpoints allocated (a second
       redirect on the reserved block before any retire)
     - The first new-path lookup waits for a retire.
   * - Redirect or fetch request for a thread whose CTRL enable is 0
     - Applied. Lookups begin when the enable returns to 1.
   * - CTRL or THRESHOLD write while lookups run
     - Each lookup uses the values read in its L1. The change falls between lookups.
   * - Update enable changed while retires run
     - Each retire uses the value after its sampling edge.
   * - Errors of a redirect and a retire in one cycle
     - ERRORS counts both.
   * - Counter event and a ring read of that counter
     - Order is free within the 6-cycle age bound.
   * - Counter clear and counter events near it
     - Events before the accepting edge are never counted, events 5 ring cycles or more
       after it always are. Order is free for the events between.
   * - Two ring packets for this node
     - Performed in the order of acceptance. A read after a write of the same register
       returns the written value.
   * - Ring reset of this node while packets flow
     - The previous node holds its packet while ``ring_in_ready`` is low. Packets inside
       the node are lost.
   * - Core reset while the ring side copies the counts
     - The held word does not change, so the ring copies a complete set of counts from
       before the reset. New counts follow initialization.
   * - Ring reset while the core predicts
     - The core runs on with its configuration copy until the defaults arrive.
   * - Fetch request or retire while ``rst_n`` is low
     - Not accepted. The sender holds it until the readies rise in cycle s+128.
   * - Redirect at a core reset edge
     - Discarded.
