Runs
====

Each run that decided something has a record here. Timing is at SS for setup and at SS and FF for hold,
in ps, on placement estimates up to the clock tree and on the flow's post-route timing after routing,
which is on global-route estimates (``eco.rst``). Sign-off rows are the sign-off command's figures.

=================== ================= ======== ======== ========== ========== ========= =========
Record              Stage reached     WNS      TNS      Hold WNS   Overflow   Router    Cell area
                                                                              markers   um2
=================== ================= ======== ======== ========== ========== ========= =========
first_placement     detailed place    +72.5    0        not timed  0 (quick)  none      4,492
clock_tree          clock tree        +33.7    0        +9.8       none       none      4,799
clock_tree (ports)  clock tree        +87.1    0        +8.8       none       none      4,806
routing (pins)      detailed route    stopped                      0          DRT-0073
routing (pairs)     detailed route                                 0          537
routing             extracted         +26.5    0        +10.5      0          0         4,923
signoff_try1        extracted         +65.0    0        +11.5      0          0         4,904
refill_placement    extracted         +29.7    0        +10.5      0          0         4,914
power_grid          extracted         +54.5    0        +4.2       0          0         4,884
refill_height       extracted         +19.3    0        +10.3      0          0         5,018
signoff_first       sign-off          +97.8    0        +4.0       0          0         4,793
signoff_base        sign-off          +40.5    0        +8.9       0          0         4,907
outline_3to2        sign-off          +70.9    0        +8.1       0          0         4,908
eco (exit alone)    detailed route    stopped                      60         109-428
eco (all nets)      repaired          -        -        -          0          0         1,082 touched
eco (clock held)    repaired          -        -        -          0          0         1,495 touched
eco (no slew fix)   sign-off          met      0        met        0          0         4 touched
eco (odd patches)   sign-off          +44.8    0        +5.7       0          2         31 touched
eco                 sign-off          +43.8    0        +6.4       0          0         4,909
grade_1ghz_plan     base, 1.000 ns    -45.4    -530     +6.1       -          -         estimate
grade_1ghz (pins)   sign-off          +46.3    0        +7.9       0          0         4,928
grade_1ghz (hold 0) extracted         +36.2    0        +0.1       0          0         4,959
grade_1ghz          sign-off          +68.1    0        +7.3       0          0         4,917
seed_regression     sign-off          +109.4   0        +8.0       0          0         4,834
seed_regression ECO sign-off          +63.3    0        +2.2       0          0         4,834
seed_regression 1G  sign-off          +50.4    0        +8.4       0          0         4,905
spare_cells         sign-off          +80.4    0        +6.5       0          0         5,016
spare_cells ECO     sign-off          +34.0    0        +5.2       0          0         5,017
spare_cells 1G      sign-off          +58.1    0        +8.1       0          0         4,963
fix_clear_once      sign-off          +81.5    0        +6.5       0          0         5,016
reset_repair        sign-off          +84.9    0        +4.8       0          0         4,984
fix_clear_once ECO  sign-off          +34.0    0        +5.2       0          0         5,017
fix_clear_once 1G   sign-off          +58.1    0        +8.1       0          0         4,963
power_recovery      sign-off          +62.4    0        +5.3       0          0         4,980
area_recovery       sign-off          +76.5    0        +5.8       0          0         4,969
spare_keepout 1G    sign-off          +39.7    0        +8.5       0          0         5,079
=================== ================= ======== ======== ========== ========== ========= =========

Cell area is that of the standard cells and taps, without the macros and fill, except in the sign-off rows,
whose figure leaves the taps out as the sign-off command counts it. The ECO rows give the touched cells
where the attempt stopped before sign-off. The sign-off rows take setup and hold as
the worst over both modes and all three corners. The 1.0 GHz grade's rows are at 1.000 ns: the plan's row
is the base's layout timed at the grade's constraints (TNS of clk and L2 together), "pins" is the first
attempt, whose pins the second attempt took from the ECO revision, and "hold 0" the second attempt's
layout repaired without the hold margin. The ``seed_regression`` rows are the three configurations rebuilt
from the RTL with the ring node's direct clear (release 1.2): base, ECO revision and 1.0 GHz grade. The
``spare_cells`` rows are the three rebuilt with spare cells, and the ``fix_clear_once`` rows their fixed
revisions, from the clean ``make signoff`` of commit ``43d4eb4`` (release 1.3); the second clean run, of
commit ``2cb8f6a``, built the same layouts byte for byte and recorded the same figures. The
``power_recovery`` row is the low-power revision ``bpu_lp`` from the clean ``make signoff`` of commit
``e7d6e10`` (release 1.4), in which the six others rebuilt to the same DEFs as in release 1.3. The
``area_recovery`` row is the compact derivative ``bpu_compact`` from the clean ``make signoff`` of commit
``e581903`` (release 1.5), which recorded it. The ``spare_keepout 1G`` row is the 1.0 GHz grade laid out
again with its spares kept out of the keep-outs, from the clean ``make signoff`` of commit ``c505943``
(release 1.6.1). Stage times are kept by the flow in
``logs/times.log`` of its build folder.
