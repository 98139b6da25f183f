..
   ===========================================================================
   r18_r19_closing_runs.rst     R18 release run and R19 trunk session run
   ===========================================================================

======================================
R18 and R19 closing runs
======================================

R18 is ``make signoff CORES=12 FLOW_CORES=12 SIGNOFF_FLAGS=--record``
from a clean clone of commit cf9c759 with an empty build folder, followed
by ``signoff run --release`` on its build. It is the release run of
release 1.1. R19 is the same make from a clean clone of commit e10f8c5,
whose routing stage routes the trunks alone before the signals. Both
ran side by side with each other and with a trial of the trunk study on
3 threads, so their stage times are longer than R15's.

1 R18
=====

1.1 Stages
----------

Every stage summary up to the clock tree and global routing equals
R15's, and the detailed router's passes repeat R12's and R15's
(36,775, 8,742, 7,504, 579, 84, 51, 22, 22, 0 violations). Synthesis to
the routed database took 1 h 34 min, the repair stage after routing
52 min, fill, final report and GDS 6 min and the sign-off 30 min.

The repair stage repeated R16's two rounds exactly.

::

    eco func: 120 cells added, resized or moved
    eco route: 292 nets to route, 78303 nets keep their wires
    violations after each pass: 2422 190 92 13 10 10 1 1 0
    eco route round1: 491 of 78303 kept nets changed by the router's repair passes
    eco check: func   setup    19.3 ps  hold     1.4 ps  slew   11  capacitance    0  misses: slew
    eco route: 22 nets to route, 78579 nets keep their wires
    violations after each pass: 137 17 8 0
    eco route round2: 5 of 78579 kept nets changed by the router's repair passes
    eco check: func   setup    19.3 ps  hold     5.1 ps  slew    0  capacitance    0  misses: none
    eco check: shift  setup   796.8 ps  hold     5.1 ps  slew    0  capacitance    0  misses: none

1.2 Sign-off
------------

The make's sign-off (``signoff run --record``, ``runs/r18_signoff.txt``)
ended SIGNOFF OPEN, not signed off, with 25 checks passed and power, IR
drop and the shared-write goal open under their pending rows. Power and
IR stopped on the locked register-file power as in R15 to R17. Every
setup, hold, slew and capacitance item passed.

=======================  ==========  ==========  ==========
figure                   SS          TT          FF
=======================  ==========  ==========  ==========
setup, func              +19.3 ps    +190.1 ps   +245.9 ps
hold, func               +19.2 ps    +8.6 ps     +1.7 ps
setup, shift             +796.8 ps   +907.4 ps   +969.5 ps
hold, shift              +10.7 ps    +8.6 ps     +1.7 ps
=======================  ==========  ==========  ==========

The stage's own check after the second round, with the slow and fast
corners loaded together, read setup +19.3 ps and hold +5.1 ps on the
same extracted wires. Setup agrees with the sign-off's exactly and hold
within 3.4 ps, inside the 5 ps that the repair stage must keep.

``signoff run --release`` on the same build, with its own output
folder and 4 cores, took 40 min beside other runs and ended SIGNOFF
FAIL with 26 checks passed. It failed on the shared-write goal and
stopped with an error on power and IR drop, for the reason above, and
its record check passed 20 of 20 items against ``runs/signoff.csv``.

1.3 Own checks
--------------

The rule check missed one item of 23, the landings:

::

          pin landings: 4200 trunk wires below M6, 348.015 um, within 0.12 um of a tree or clock gate pin
    MISS  trunk wires off M6 and M7: 3667, 1482.397 um, on 223 nets
    PASS  trunk wires off tracks of index 1 modulo 4: 0 of 2987
    PASS  trunk shapes within double spacing of a reserved track taken as occupied: 0 of 8834
    PASS  trunk shapes within double spacing of other shapes: 0 of 8834

The skew check read 47.1 ps at SS and 33.4 ps at FF (at most 80 ps),
with the port registers within 23.8 ps and 14.8 ps of their mean. The
SLVT share was 7.64% of 77,278 cells. The utilization, scan flush
(9,804 flops) and four-state reset checks passed.

2 R19
=====

R19 started at 02:05 from a clean clone of commit e10f8c5 with an empty
build folder, while R18 was in its repair stage. Every stage summary up
to global routing equals R18's. The trunk session then ran as in the
trunk landing study (section 8), on 12 threads.

::

    trunks: 2507 trunk cell pins, 128 without a free stack site in reach
    trunks: 821864 guides of other nets held aside
    violations after each pass: 3399 82 43 16 15 15 5 5
    trunks: 5 violations against the bands, 0 others left to the signal route

The access step took 1 min and the trunk route 10 min (peak 13.7 GB).
The signal route that followed converged faster than R18's, with every
trunk already in place:

================  =======================================================
run               violations after each pass
================  =======================================================
R18               36,775  8,742  7,504  579  84  51  22  22  0
R19               38,678  5,939  4,200  568  156  61  33  32  32  0
================  =======================================================

It ended its last pass with no violation after 1 h 03 min, and then
crashed while writing its wires back to the database:

::

    [INFO DRT-0180] Post processing.
    Signal 11 received
     2# odb::dbWireEncoder::newPath(odb::dbTechLayer*, odb::dbWireType, odb::dbTechLayerRule*)
     3# drt::io::Writer::updateDbConn(odb::dbBlock*, odb::dbTech*, bool)

No routed database was written, and the make stopped there. The crash
is the one that the repair route met with kept trunks whose rule covered
M2 to M7 only (R16's first try), which went away once that rule covered
every routing layer. The trunk rule of the routing stage has layer rules
on M2 to M7 only, and the trunk session's own route, with no wire in the
block beforehand, wrote back without a crash. The trunk session now
gives the rule every other routing layer at the layer's own spacing.

The fix was tried by routing R19's database after the trunk session
(``5_1_grt.odb``) again with the rule extended in the detailed routing
stage's hook, on 12 threads (R19b).
R19b repeated R19's passes exactly and wrote the routed database
(53 min, peak 16.1 GB):

::

    route: trunk rule given 4 more routing layers
    violations after each pass: 38678 5939 4200 568 156 61 33 32 32 0

The rule check on that database (before any repair after routing)
reads:

::

          pin landings: 6406 trunk wires below M6, 467.395 um, within 0.12 um of a tree or clock gate pin
    MISS  trunk wires off M6 and M7: 1872, 958.636 um, on 221 nets
    PASS  trunk wires off tracks of index 1 modulo 4: 0 of 4099
    PASS  trunk shapes within double spacing of a reserved track taken as occupied: 0 of 11985
    PASS  trunk shapes within double spacing of other shapes: 0 of 11985

Every other item passes. The long landings fell from R18's 3,667
(1,482 um) to 1,872 (959 um), but not to the 643 that the trunk session
left, because the signal route changed the trunks. A comparison of each
trunk's shapes before and after the signal route found 290 of the 316
trunk nets changed. The likely cause, not traced net by net, is the
router's repair passes, which tear up every net in a window that still
holds a violation, trunks included, and route them again with their
guides, the landing windows, but without the bands.

2.1 Not run or not checked
--------------------------

- R19b is a routing stage only. The repair stage after routing, GDS, the
  sign-off, timing, the own checks other than the rule check and the
  views were not run on it, and no whole ``make signoff`` at the head
  (commit with the rule fix) has run yet.
- The rule fix in ``flow/route_trunks.tcl`` has not run in the flow
  itself. R19b ran the same lines in the detailed routing stage's hook,
  after the trunk session, whose own route had no such rule on M1, M8
  and M9.
- The comparison of trunk shapes counts a net as changed when any shape
  differs, so it does not separate rerouted trunks from small changes
  at a pin.
- Whether holding the trunks fixed during the signal route would keep
  the trunk session's 643 was not tried.
