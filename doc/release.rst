Hinsdale-BPU release 1.0
========================

Release 1.0 holds both revisions of the block ``bpu``: the base revision and the ECO revision that
moves the refill exit to the eastern third of the south edge and tightens the redirect and prediction
budgets to 55% and 50%. Both were rebuilt by ``make signoff`` from a clean checkout of commit
``d5fd137`` and gave SIGNOFF PASS, and the project's own checks passed on both. The figures are those of
``runs/outline_3to2.rst``, ``runs/eco.rst`` and ``runs/signoff.csv``, which that run wrote and commit
``22264f4`` holds. The release runs, ``signoff run signoff/bpu.toml --release`` and ``signoff run
signoff/bpu_eco.toml --release``, then ran in the project beside its locked limits, on layouts that the
flow rebuilt byte for byte, and compared the lock and the recorded figures with nothing open:

.. code-block:: text

   PASS  lock         2 of 2 items passed         (bpu; bpu_eco 1 of 1)
   PASS  record       44 of 44 items passed       (each)
   SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Contents
--------

======================================  ==========================================================
Item                                    Where
======================================  ==========================================================
RTL, frozen                             ``rtl/``, with the register file and clock-gate models in ``sim/``
Testbench and reference model           ``tb/``, runs listed in ``design.json``
Constraints by mode                     ``sdc/``; the ECO's functional mode in ``eco/bpu_eco_func.sdc``
Flow, synthesis to GDS                  ``Makefile``, ``flow/``, ``tools/``
ECO script                              ``eco/``, run by ``make eco`` on the base's routed database
Sign-off configurations                 ``signoff/bpu.toml``, ``signoff/bpu_eco.toml``, locked limits
Own checks and their bad inputs         ``scripts/``, ``tests/cases/``
Hand-off views                          built by ``make views`` into ``build/views/`` (base) and
                                        ``build/views_eco/`` (ECO): GDS, LEF, Liberty at SS, TT and
                                        FF, netlists with and without supplies, SPEF at each corner,
                                        and SDC by mode as written and after the tree
Documents                               ``doc/``: specification, interface, design review,
                                        verification plan, integration notes
======================================  ==========================================================

The views, databases, GDS and SPEF are not committed. They rebuild from this commit with ``make final``,
``make eco`` and ``make views``; the flow gave byte-identical DEFs of both revisions on two builds.

Known limitations
-----------------

These are open without failing any check, and are described in the integration notes and the design
review: the packets inside a ring node when its own ring reset starts are lost (row R2-3); paths,
power and drop through the register files rest on their typical-only view; the register files have
no layout, so the GDS holds them as empty cells; two mutants survive with no catching test.
