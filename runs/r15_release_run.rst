..
   ===========================================================================
   r15_release_run.rst          R15 release run and repair stage
   ===========================================================================

====================================
R15 Release run from commit 67ce187
====================================

R15 is ``make signoff CORES=12 FLOW_CORES=12 SIGNOFF_FLAGS=--record``
from a clean clone of commit 67ce187 with an empty build folder. It is
the first run in which the repair stage after routing ended and the
whole make ran through, sign-off, own checks and views included. The
sign-off ended SIGNOFF OPEN (not signed off, 23 passed), with setup,
hold, slew, capacitance, power, IR drop and the shared-write goal open,
and the rule check failed on two items. Setup came out worse than in
R12, and the cause lies in the repair stage (section 4).

1 Stages
========

Up to routing every summary and the detailed router's passes (36,775,
8,742, 7,504, 579, 84, 51, 22, 22, 0 violations) equal R12's and R13's.
On a machine with no other load, synthesis to the routed database took
1 h 11 min, detailed routing 44 min of it, against 3 h 06 min in R13.

2 Repair stage
==============

The repair sessions repeated R13's figures: setup from -7.2 ps to
+13.4 ps, hold from -0.9 ps to +5.0 ps in the functional mode and from
-4.4 ps to +5.0 ps in the shift mode, on extracted wires for kept nets
and global routes for changed ones. The route kept the global-route
guides of every kept net (commit 0700d82) and ended with no violation in
its seventh pass, 15 min after it started.

::

    eco route: 29 nets with 58 wire ends on a pin at a gcell line routed again
    eco route: 294 nets to route, 78295 nets keep their wires
    violations after each pass: 2555 188 73 6 5 5 0
    eco route: 440 of 78295 kept nets changed by the router's repair passes

The 440 kept nets that the router's repair passes changed are listed in
``reports/eco_route_changed_nets.txt``. The stage therefore changes more
than the nets it repaired.

3 Sign-off
==========

The table compares the whole ``signoff run`` of R15 (``runs/r15_signoff.txt``)
with R12's, whose routed database had no repair after routing.

==================================  ======================  ======================
figure                              R12                     R15
==================================  ======================  ======================
setup, func, SS                     -7.2 ps, 14 endpoints   -23.4 ps, 27 endpoints
hold, func, FF                      met                     -0.8 ps, 1 endpoint
hold, shift, FF                     -3.8 ps, 4 endpoints    -0.8 ps, 1 endpoint
slew at SS                          17 pins, worst 342 ps   23 pins, worst 426 ps
capacitance                         met                     1 pin, 24.8 fF (23.04)
rule check, trunks below M6         3,667 wires             3,670 wires
rule check, trunk spacing           0 of 8,812              117 of 8,834
core skew, SS and FF                47.1 and 33.4 ps        46.0 and 32.5 ps
standard cells                      82,271                  82,384
==================================  ======================  ======================

Every other check of the sign-off passed, as in R12, and power and IR
drop stopped on the locked register-file power of 0.0 mW again (signoff
1.6d). The skew, SLVT share, utilization, scan flush and four-state
checks passed, every own check failed on its bad input, and ``make
views`` wrote and read back every view.

4 Cause of the worse setup
==========================

The worst path runs through a slew buffer that the repair stage added:

::

    3  8.6418 0.1152 0.1089 0.3685 ^ tracker.update_line[20]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    2 24.7860 0.4082 0.1737 0.5422 ^ load_slew21385/Y (HB1xp67_ASAP7_75t_SL)
    8 19.4308 0.1329 0.1527 0.6949 ^ place15141/Y (BUFx2_ASAP7_75t_L)
    ...                                -0.0234   slack (VIOLATED)

HB1xp67 is a delay cell, which the platform's dont-use list bars. The
stock stages set that list themselves, but the repair sessions read the
database and the Liberty files directly and never set it, so
``repair_design`` took HB1xp67 for 7 of its 16 slew buffers and 12 of
its 26 wire buffers (counted by master on the databases before and
after the stage). On global routes they looked adequate. On the
routed wires one drives 24.8 fF at 408 ps of slew and 174 ps of delay,
and the slew misses at ``place15141/A`` and the tracker's
``line_field[13]`` flops follow from these buffers. The repair sessions
now set the list (commit 09789b7).

The same commit sizes up the driver of a slew miss that the extracted
wires show and ``repair_design`` leaves (a BUFx2 driving 11 flops at
346 ps on R15's route), and adds a second round to the stage. After the
first round's route the stage extracts the block again and checks each
mode with its sign-off constraints. Where a miss remains, it repairs
again on those parasitics, routes the changed nets and checks again.

5 The stage's check against the sign-off
========================================

The new check, run on a copy of R15's route, gave the sign-off's
figures exactly. On the unrepaired routed database it reported the
misses that R12's sign-off had found, so it fails on a bad input.

=========================  ====================  ====================
figure                     check on the copy     R15 sign-off
=========================  ====================  ====================
setup, func                -23.4 ps              -23.4 ps
hold, func                 -0.8 ps               -0.8 ps
hold, shift                -0.8 ps               -0.8 ps
slew pins at SS            23                    23
capacitance pins           1                     1
=========================  ====================  ====================

6 Trial of the second round
===========================

The second round ran on the same copy on 3 threads, with the dont-use
list but without the driver sizing. Its functional repair resized 6
cells, inserted 4 buffers and 12 hold buffers and reached +19.7 ps
setup and +5.1 ps hold before rerouting, with 2 slew misses left on
its estimates. The route had 52 nets to route and ended at 0 violations
(619, 80, 20, 2, 2, 0), and 26 kept nets changed. The check after it
read setup +19.7 ps, hold +4.9 ps in both modes, and no slew or
capacitance miss. A separate functional session with the driver sizing
sized up the 2 drivers and ended with no slew miss.

7 Trunk spacing
===============

The repair stage of commit 5f2f473 took the trunk rule off kept trunks
while the router ran, so new wires were held at single spacing from
them, and the rule check found 117 trunk shapes on M6 and M7 within
double spacing of a new wire. Kept trunks now carry a rule of their own
in the stage's route, double spacing on M6 and M7 and single spacing
below, where the landings were drawn tapered (commit 5b0e944).

8 Not run or not met
====================

- Setup, hold, slew, capacitance and the trunk rule are not met on R15.
  The fixes of sections 4 and 7 were not part of it.
- ``signoff run --release`` was not run on R15.
- The second round was tried only on a copy, and the trial's database
  went to no sign-off, rule check or view.
- The stage's route changed 440 kept nets besides the nets it repaired.
