Readies in reset, clears across a core reset, and the register file's checks at SS
==================================================================================

Release 1.6 mends three faults of the RTL and one constraint, in every configuration, and lays
every configuration out again from synthesis. The metal-only fix of design review row R3-2 is
made again by its script on each new routed layout.

Faults
------

``ring_in_ready``, ``fetch_ready`` and ``retire_ready`` were registers loaded from the previous
edge, so each was high in the first cycle of its domain's reset. A packet or a request offered in
that cycle was taken at the reset edge, and the reset then cleared it: the ring packet never left
on ``ring_out``, and the fetch request and retire had no effect. Each ready is now its register
ANDed with the reset input.

After a core reset the first configuration word with valid toggles applied its clears in
progress, and the ring side marked a clear in progress also in the word after the one that
carried its toggle. A clear that the core applied just before its reset was therefore applied
again 12 to 37 ns after edge s, and the redirects counted from edge s were cleared (design review
R4-7). A word now carries only the clears that flip in it. The core already acknowledges, unseen,
the word that was pending when its reset ended. A clear still unsent 4 ring cycles after its
accepting edge is dropped with its toggle, because only a core in reset holds the handshake that
long, and that reset starts the counters from 0 anyway.

The register file's delays were derated by 1.45 at SS, but its setup and hold checks were not,
since the timer scales checks only under ``set_timing_derate -cell_check``. A path into a
register-file pin at SS was 22.5 ps optimistic for setup, and hold was judged against the typical
50 ps. The checks now take 1.45 at SS in the constraints, and the flow's two-corner sessions take
the fast corner's unscaled hold check.

The core reset now crosses the die to ``retire_ready`` within its cycle, which left no time with
the 50% budget of the reset input beside retire's 50%. The locked limits now allow the reset's
budget down to 20%. The specification derives 25% (*Port budgets*). The path took 159 ps at SS in
the flow's timing of the first routed base layout, and 125 to 145 ps in the sign-off runs below, where
its slack is 93 to 123 ps.

The testbench
-------------

``reset_ring_ready``, ``reset_core_ready`` and ``reset_core_clear`` (verification plan, *Runs*)
fail on the RTL of release 1.5 at every seed 1 to 20 at both periods, 120 of 120 runs, and pass on
the mended RTL:

.. code-block:: text

   ERROR: ring cycle 27: ring_in_ready 1 with ring_rst_n low
   ERROR: read of register 00 offered in ring cycle 27, the first of the ring reset, was lost
   ERROR: cycle 177: fetch_ready 1, retire_ready 1 with rst_n low
   ERROR: fetch request offered from cycle 177 accepted in cycle 177, s+128 is 307
   ERROR: ring cycle 79: counter 2 read 122, range 135..150, 150 events since the last core reset

The last line is from ``reset_core_clear`` at 1.000 ns, where the read continues past the ready
errors. On release 1.5's RTL with its readies alone mended, a clear accepted before the reset
read 58 to 73 of 75 redirects at seeds 1 to 20, and a clear accepted inside a long reset 60 or 61.
The model's low bound after a core reset used to count from the end of initialization, which is
why the released RTL passed the old runs; it now counts every event from edge s outside the
window of a clear accepted before it.

Review
------

A review of the repair's first version (design review rows R7-1 to R7-3) found that it also
marked the word pending at edge s as stale and applied nothing from the next capture. Since the
core already acknowledges that word unseen, the next capture was the first word loaded after edge
s, and in a random run of the ring node with core resets of 2 to 440 ns, 3,628 clears accepted 0 to
32 ns after edge s were lost. The mark was removed before any layout was kept; the same random runs
then lost no clear accepted after edge s and applied none twice. The review also found that a
clear accepted within two core cycles after edge s can wait 3 ring cycles, so a ring reset 3 ring
cycles later loses it (now stated in the interface), and that a read can return a count from
before a direct clear when a core reset follows it (R7-3, listed in the integration notes, as in
release 1.5).

Layout
------

The first base run failed its macro clock check after routing (40 macro clock pins spread over
35.6 ps, limit 30) while the constraints changed under it, and passed when it was run again on
fixed inputs (spread 23.9 ps). A development run of the low-power revision on an intermediate RTL
failed the same check at 30.3 ps; on the final RTL it is 13.7 ps. The first sign-off runs of the
ECO revision and the grade on development layouts failed ``electrical``:

.. code-block:: text

   fail port_buffers: 2 ports meet logic with no buffer or pad between: retire_ready, ring_in_ready

The flow now puts a buffer at each of the three gated outputs, beside its pin, before the clock
tree. In those runs ``slack`` passed, with the ECO revision at +40.5 ps and the grade at +32.7 ps.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``4430633`` rebuilt the eight
layouts (DEF sha256 in the release notes, *Release 1.6*) and gave SIGNOFF PASS on each; the release runs
passed on all eight with 46 of 46 recorded figures equal.

================  ===========  ==========  ==========  =========  =======
Configuration     Setup, SS    Hold, FF    IR drop     Power      Placed
================  ===========  ==========  ==========  =========  =======
``bpu``           +84.9 ps     +4.8 ps     1.04%       141.7 mW   25,562
``bpu_eco``       +68.3 ps     +4.9 ps     1.04%       142.6 mW   25,713
``bpu_1ghz``      +54.0 ps     +3.1 ps     1.12%       153.5 mW   25,829
``bpu_lp``        +55.1 ps     +3.0 ps     0.78%       81.2 mW    25,927
``bpu_compact``   +76.8 ps     +8.2 ps     0.73%       81.2 mW    26,839
================  ===========  ==========  ==========  =========  =======

The ECO revision's setup slack rose from +34.0 ps in release 1.5 to +68.3 ps, although its checks
into the register files are now 22.5 ps larger at SS, because it was laid out again. The project's own
checks passed on every layout but the grade's placed layout, whose floorplan check failed:

.. code-block:: text

   FAIL spare_places           1 spares in refill fences or macro keep-outs {spare_south_channel_1_0_0_clk_flop_1 in the keep-out of u_lookup.gen_brt\[3\].u_bank.u_macro}

The sign-off ``macros`` check passed on the same layout, and the spare flop is unused. The grade's
final-stage floorplan check was not reached in that run. No fix was tried in release 1.6; release
1.6.1 mends the flow and lays the grade out again (``spare_keepout.rst``).
