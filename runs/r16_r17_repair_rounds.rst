..
   ===========================================================================
   r16_r17_repair_rounds.rst    R16 and R17, repair stage in two rounds
   ===========================================================================

======================================
R16 and R17 Repair stage in two rounds
======================================

R16 and R17 run ``make signoff`` with the repair stage after routing of
commit 09789b7 and its successors: the platform's dont-use list in the
repair sessions, slew drivers sized up on extracted wires, and a second
round after extraction where the first round's route leaves a miss
(``runs/r15_release_run.rst``, section 4). Each ran in a clean clone
whose build folder was a copy of R15's taken after routing. The content
stamps of every stage up to routing matched, so each make started at
the repair stage. The two runs differ only in how the stage's route
treats kept trunk wires.

==========  =========  =============================================
run         commit     kept trunk wires in the stage's route
==========  =========  =============================================
R16         7c1e88a    double spacing on M6 and M7, single below
R17         7d0a656    no rule, as in R15
==========  =========  =============================================

R17 ran the flow on 7 threads. R16's three tries ran on 12, 7 and 8,
and its first two routed the first round with the same counts, pass by
pass. The sign-off ran on 12.

1 First round
=============

The first round repaired exactly as in R15 up to the route, now without
delay cells: 45 buffers on 39 nets and 7 threshold-voltage swaps for
slew and setup, 68 hold buffers in the functional mode and 6 in the
shift mode. On extracted wires for kept nets and global routes for
changed ones, setup went from -7.2 ps to +13.4 ps and hold from -0.9 ps
and -4.4 ps to +5.0 ps. The route had 292 nets to route and 78,303 to
keep.

======  ==============================================  ===============
run     violations after each pass                      kept nets
                                                        changed
======  ==============================================  ===============
R16     2422 190 92 13 10 10 1 1 0                      491
R17     2410 195 89 21 16 13 12 12 1 1 1 0              459
======  ==============================================  ===============

R16's first try, at commit 5b0e944, gave kept trunks a rule with layer
rules on M2 to M7 only. Its route reached 0 violations as above and
then crashed while writing the wires back to the database (signal 11 in
``dbWireEncoder::newPath``). The rule now covers every routing layer,
as the tree builder's own rules do, and the same route was written back
without a crash. The cause of the crash was not traced further.

The stage's check then read the extracted route of each run with the
sign-off constraints of each mode.

======  ===========  ===========  ==========  ============
run     setup, func  hold         slew pins   capacitance
======  ===========  ===========  ==========  ============
R16     +19.3 ps     +1.4 ps      11          0
R17     +19.1 ps     +1.3 ps      11          0
======  ===========  ===========  ==========  ============

The 11 slew misses lie on one net of the tracker (``line_field[13]`` of
ten entries and ``place12450/A``, up to 399 ps), whose changed wire had
been repaired on its global-route estimate. Both runs therefore ran a
second round.

2 Second round
==============

The second round's functional repair inserted one buffer on that net
and 5 (R16) or 13 (R17) hold buffers, and the shift repair none (R16)
or one (R17). R17's route had 40 nets to route and ended at 0
violations in its fourth pass (156, 26, 15, 0), changing 10 kept nets.
Its check found no miss:

::

    eco check: func   setup    19.0 ps  hold     4.8 ps  slew    0  capacitance    0  misses: none
    eco check: shift  setup   796.8 ps  hold     4.8 ps  slew    0  capacitance    0  misses: none

R16's second round route (22 nets) was ended in its second pass by a
stop meant for R17's first make, which shared its process group. R17's
make was ended in the same stop, during its sign-off, and started again.
Every stage of R17 was then up to date, so the second make ran only the
sign-off, the own checks and the views. R16 was started a third time
and reran the whole repair stage, with the same first round. Its second
round inserted one buffer and 5 hold buffers, routed 22 nets to 0
violations (137, 17, 8, 0), changed 5 kept nets and wrote the database
back without a crash. Its check found no miss:

::

    eco check: func   setup    19.3 ps  hold     5.1 ps  slew    0  capacitance    0  misses: none
    eco check: shift  setup   796.8 ps  hold     5.1 ps  slew    0  capacitance    0  misses: none

3 Rule check on the first round
===============================

The rule check ran on each first round's database (``make rule-check``
with ``CHECK_ODB`` on ``5_3_eco1_fillcell.odb``). On R16's database
after the second round it gave the same figures as on its first.

===========================================  ===============  ===============
item                                         R16              R17
===========================================  ===============  ===============
trunk wires below M6 beyond the reach        3,667            3,672
trunk wires off index-1 tracks               0 of 2,987       3 of 2,989
trunk shapes beside a reserved track         0 of 8,834       9 of 8,840
trunk shapes within double spacing           0 of 8,834       110 of 8,840
===========================================  ===============  ===============

Kept trunks left without a rule let new wires come within double
spacing of them, and R17 repeats R15's misses. With the rule of R16 the
three parts pass, and only the landings beyond the reach remain, as in
R12.

4 Sign-off of R17
=================

R17's whole sign-off (``runs/r17_signoff.txt``) passed every setup,
hold, slew and capacitance item in both modes at SS, TT and FF, so
slack and electrical failed only on their pending rows, which the
sign-off asked to remove. The rows are removed (commit 0d3d54e), and
the whole sign-off run again on R17's build with that list and
``--record`` ended SIGNOFF OPEN, not signed off, with 25 checks passed
and power, IR drop and the shared-write goal open. The stage's last
check and the sign-off agree within 5 ps:

=======================  ==============  ==============
figure                   stage's check   sign-off
=======================  ==============  ==============
setup, func, SS          +19.0 ps        +19.0 ps
hold, both modes         +4.8 ps         +1.7 ps (FF)
slew and capacitance     no miss         no miss
=======================  ==============  ==============

The own checks of the same make passed skew (45.9 ps at SS, 32.4 ps at
FF), SLVT share (7.64%) and utilization, and the rule check missed on
the four items of section 3, with 120 trunk shapes within double
spacing on the final database.

5 Not run or not met
====================

- R16's whole sign-off (``runs/r16_signoff.txt``, with the pending
  list of commit 0d3d54e) ended SIGNOFF OPEN with 25 checks passed,
  setup +19.3 ps at SS and hold +1.7 ps at FF, power, IR drop and the
  shared-write goal open. Its own checks and views had not ended when
  this record was written.
- R17's make failed on the pending rows of slack and electrical, which
  it had made stale, and on the rule check.
- ``signoff run --release`` was not run on R17.
- The stage's route still changes kept nets besides the repaired ones
  (459 and 10 in R17's two rounds).
