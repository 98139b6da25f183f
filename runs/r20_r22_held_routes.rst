..
   ===========================================================================
   r20_r22_held_routes.rst      R20 closing run, held trunks and held nets
   ===========================================================================

=============================================
R20 closing run and routes with held wires
=============================================

R20 is ``make signoff CORES=12 FLOW_CORES=12 SIGNOFF_FLAGS=--record``
from a clean clone of commit 191857d with an empty build folder: the
first whole make with the trunk session in the routing stage and the
trunk rule on every routing layer. R21 and R22 are trials of holding
routed wires fixed while the router runs, on databases kept from R19
and R18: R21 the signal route after the trunk session, R22 the route of
the repair stage after routing. The trials led to commit daf52ab, whose
own ``make signoff`` is R23 (section 4). R23's sign-off failed on
routing and DRC against the held wires, and the flow went back to R20's
routes, keeping only R24's change to the trunk session (section 5).

1 R20
=====

R20 started at 05:25 and ran beside the trials below, on a machine with
15 cores.

1.1 Stages
----------

Synthesis, floorplan, placement, the clock tree and global routing
repeat R18 and R19. The trunk session repeats R19's (2,507 trunk cell
pins, 128 without a free stack site in reach; violations after each
pass 3,399, 82, 43, 16, 15, 15, 5, 5, 5, all against the bands). The
signal route repeats R19's passes, and with the trunk rule on every
routing layer it wrote its wires back without the crash that stopped
R19:

::

    violations after each pass: 38678 5939 4200 568 156 61 33 32 32 0
    detailed_route: 59 min 22 s on 12 threads, peak 16.2 GB

The repair stage needed one round. Its check on extracted wires found
no miss in either mode, so no second round ran:

::

    eco func: 115 cells added, resized or moved
    eco func: wires of 108 changed nets removed
    eco shift: 5 cells added, resized or moved
    eco route: 28 nets with 56 wire ends on a pin at a gcell line routed again
    eco route: 261 nets to route, 78335 nets keep their wires
    violations after each pass: 1818 156 98 10 10 0
    eco route round1: 399 of 78335 kept nets changed by the router's repair passes
    eco check: func   setup     8.9 ps  hold     3.9 ps  slew    0  capacitance    0  misses: none
    eco check: shift  setup   793.2 ps  hold     3.9 ps  slew    0  capacitance    0  misses: none

1.2 Sign-off and own checks
---------------------------

The sign-off (``runs/r20_signoff.txt``) ended SIGNOFF OPEN, not signed
off, with 25 checks passed and the same three open as in R18: power and
IR drop, which stop on the locked register-file power (``tool:`` rows),
and the shared-write goal. Its figures, recorded in ``runs/signoff.csv``:
setup +8.9 ps at SS, hold +3.2 ps, wire length 716,383 um (R18 +19.3 ps,
+1.7 ps, 720,345 um).

=================================  ==========================  ==========
own check                          R20                         R18
=================================  ==========================  ==========
rule check, long trunk landings    1,873 (959.4 um, 221 nets)  3,667
rule check, every other item       pass                        pass
core skew, SS and FF               45.5 and 31.7 ps            47.1, 33.4
port registers from the mean       23.2 and 14.4 ps            23.8, 14.8
SLVT share                         7.62% of 77,273             7.64%
utilization, outline               pass (50.50%)               pass
scan flush                         9,804 flops, 1,322 cycles   pass
four-state reset                   pass                        pass
=================================  ==========================  ==========

Every own check failed on its bad input again. The final summary counts
82,391 standard cells with 4,131 hold buffers (R18 82,396 and 4,129),
and the flow's grid analysis reads 2.78% on VDD and 2.18% on VSS. The
views were written and read back: models at SS, TT and FF with clock to
output 496.4, 335.0 and 240.5 ps (``mem_wdata_valid``), the netlist's
functional setup at SS +8.9 ps as in the sign-off.

The long landings, 1,873 on the final database, are within one wire of
R19b's 1,872 before repair after routing; the trunk session cut R18's
3,667 by half, and the signal route that changed the trunks took the
rest of its gain away (section 2).

2 R21: the signal route with the trunks held
============================================

R19b found 290 of the 316 trunks changed by the signal route after the
trunk session. R21 holds them fixed: each routed trunk becomes a special
net, whose special wires the router reads as fixed shapes and never
routes, with special wires that repeat its own wire shape for shape
(``flow/wire_hold.tcl``). Each trial routed the signals of R19's
database after the trunk session (``5_1_grt.odb`` of commit e10f8c5)
again, with the trunk rule extended to every routing layer first, as
R19b did.

================  ==========================================================
trial             result
================  ==========================================================
R21a              the stage's check for global routes crashed before the
                  router started (signal 11 in
                  ``grt::GlobalRouter::mergeSegments``): a special net with
                  route guides. The held trunks' guides are now set aside
                  and restored.
R21b              first passes 34,222, 7,885, 6,469; the router ended its
                  passes after 35 min on 8 threads and crashed writing back
                  its access points (signal 11 in
                  ``odb::dbITerm::setAccessPoint`` from
                  ``drt::io::Writer::updateDbAccessPoints``). The route now
                  reads the access points of the trunk session's own access
                  step back (``-no_pin_access``), and each held net's wire
                  is detached from it and attached again afterwards.
R21c              34,222, 7,885, 6,469, 346, 34, 6, 6, 0 in 43 min on 6
                  threads (peak 14.9 GB); the 316 trunks came back with
                  their own wires. Rule check: 643 long landings
                  (198.0 um), but 1,517 of 14,247 trunk shapes within
                  double spacing of another shape on M6 and M7: the router
                  kept the signals at the layer's own spacing from the
                  special nets, whatever their rule.
R21d              the held trunk shapes on M6 and M7, via landings
                  included, widened by one spacing on every side (0.032
                  um): 34,928, 8,506, 6,884, 506, 65, 15, 14, 14, 0 in
                  40 min on 8 threads (peak 15.3 GB).
================  ==========================================================

Rule check on R21d's routed database (before repair after routing):

::

          pin landings: 7269 trunk wires below M6, 496.475 um, within 0.12 um of a tree or clock gate pin
    MISS  trunk wires off M6 and M7: 643, 198.028 um, on 191 nets
    PASS  trunk wires off tracks of index 1 modulo 4: 0 of 4909
    PASS  trunk shapes within double spacing of a reserved track taken as occupied: 0 of 14247
    PASS  trunk shapes within double spacing of other shapes: 0 of 14247
    check_rules: FAIL, 1 of 23 items missed

A digest of each trunk's wire before and after the signal route is the
same for all 316 trunks, so the route kept the trunk session's result
exactly: the 643 long landings are the trunk session's own (trunk
landing study, section 8). Every other item passes.

2.1 R24: M5 blocked for the trunk route
---------------------------------------

With the trunks held, the long landings are the trunk session's own.
Of the 650 that the study counted after the trunk session (section 8),
118 were M5 jogs between M6 tracks outside every band. R24 reran the
trunk session's route on R20's access database (``5_1_2_trunk_access.odb``)
with M5 blocked over the whole block except around the pin windows, and
M2 to M4 banded as before, on 3 threads:

::

    trunks: M5 banded by 5377 rectangles around 2507 holes
    violations after each pass: 3324 140 37 21 21 5 5 5
    trunks: 5 violations against the bands, 0 others left to the signal route
    route: 39 min 50 s on 3 threads (R20's trunk route: 10 min on 12)

    MISS  trunk wires off M6 and M7: 556, 166.280 um, on 178 nets
    PASS  trunk shapes within double spacing of other shapes: 0 of 14444

The rule check ran on the trunks alone (the signals unrouted), as in the
study. The long landings fell from 643 (198.0 um) to 556 (166.3 um).
The head's trunk session blocks M5 that way; no signal route or make
has run on it yet.

3 R22: the repair route with the kept nets held
===============================================

R18's repair stage routed 292 changed nets and changed 491 kept nets in
its first round, because the router's repair passes tear up every net
in a window that still holds a violation. R22 holds every kept net fixed
while the changed nets route, on R18's database before its first
round's route (``5_3_eco_shift.odb`` of commit cf9c759). The 29 nets
that end on a pin at a gcell line keep their wires too, as a held net is
never split, so 263 nets route.

================  ==========================================================
trial             result
================  ==========================================================
R22a              78,332 kept nets held, the router's own access pass, 4
                  threads: 1,403, 274, 151, 40, 29, 29, 29, ... 12, 11
                  violations; stopped by hand in its twelfth pass (peak
                  20.5 GB). With every neighbour fixed, the last shorts at
                  the new nets' pins stay.
R22b              access points from a session of their own, the held route
                  stopped after ten passes: 1,407, 274, 151, 40, 29, 29, 13,
                  13, 12, 12, 12; written back without a crash, but every
                  one of the 78,332 held nets came back without its wire.
                  The wire is now detached while the net is held.
R22c              as R22b with the wires detached: the same passes, and the
                  held nets came back with their own wires; the session then
                  stopped on a script error, because the script was edited
                  while the session was reading it, which the rerun R22d
                  did not repeat.
R22d              one pass only, to check the stage's end: 339 violations
                  left, 0 of 78,332 kept nets changed, no antenna violation.
R22e              commit daf52ab's stage: the held route with the trunk
                  shapes widened (1,427, 339, 205, 53, 33, 33, 13, 13, 12,
                  12, 12; 12 min on 6 threads, peak 23.0 GB), then a
                  session that held every net but the 1,222 with a shape
                  within 1.0 um of one of the 12 violations (263, 250, 250,
                  6, 4, 4, 1, 1, 0; 14 min, peak 14.0 GB). 0 violations,
                  but 557 of 78,332 kept nets changed, more than R18's 491.
================  ==========================================================

The twelve violations that the held route leaves are shorts on M2 and
M3 between a new net and a held one at a cell pin, each naming its two
nets. In R22e the second session's first pass found 263 violations
where the held route had left 12; the cause was not traced. The freed
nets were too many: the second session now frees only the nets that a
violation names, with a margin of 0 (``ECO_RELEASE_MARGIN``), which
R22f tried on R22e's held route:

::

    eco route round1: 12 violations of the held route, 24 nets named in them and 30 more within 0.0 um of one left free
    violations after each pass: 22 22 22 2 1 1 6 0
    eco route round1: 0 violations left after the route near them
    eco route round1: 263 nets routed, 35 of 78332 kept nets changed

The second session took 6 min on 6 threads (peak 10.3 GB) and found no
antenna violation. Of R18's 491 kept nets changed by the stock route,
the held route and its second session change 35, all among the 54
nets left free; three of them are clock nets
(``clknet_feed_17``, ``clknet_leaf_799_clk``, ``clknet_2_2_0_clk``).
The stage still changes more than the nets it repaired, but only where
the held route left a violation.

R22g tried the second session with only the 12 repaired nets that the
violations name left free and every kept net held: it stood at 12 and
then 11 violations for eight passes and was stopped by hand. At those
pins a kept net has to move for the repaired one to land, so the stage
keeps the kept nets that the violations name free.

3.1 Not run or not checked
--------------------------

- R21 and R22 are trials on kept databases, not runs of the make: R21d
  stops at the routed database, and R22 is the first round's route only.
  Timing on the held routes' wires was not measured; R22's database went
  to no extraction, check or sign-off.
- Whether the clock nets that R22f changed keep their landings and
  their double spacing was not checked.
- The second route's first passes found more violations than the held
  route left (22 against 12 in R22f); why was not traced.

4 R23: make signoff with the held routes
========================================

R23 is ``make signoff CORES=12 FLOW_CORES=12 SIGNOFF_FLAGS=--record``
from a clean clone of commit daf52ab with an empty build folder,
started at 08:22 beside R20's last steps and the trials. Up to global
routing and through the trunk session it repeats R20. The signal route
with the trunks held repeats R21d's passes (34,928 ... 14, 14, 0) and
took 25 min 40 s on 12 threads, against R20's 59 min. The repair stage
needed one round: the held route left 15 violations, its second session
(daf52ab's margin of 1.0 um, 1,354 nets free) ended at 0 and changed 556
kept nets, and the stage's check read setup +29.1 ps and hold +4.2 ps
with no miss.

The sign-off then failed on routing and DRC, which R20 passed:

::

    FAIL  drc          3 of 5 items passed
            fail rule/M4.S.2: 70 of 'Min. horizontal spacing between M4 : 40nm'
            fail rule/M5.S.2: 8 of 'Min. vertical spacing between M5 : 40nm'
    FAIL  routing      5 of 19 items passed
            fail rules/Corner_Spacing/M4: 140 (e.g. _001112_ and clknet_3_3_0_clk)
            fail rules/Lef58EolKeepOut/M4: 342 (e.g. _001757_ and clknet_7_125__leaf_clk)
            fail rules/Lef58SpacingEndOfLine/M4: 89
            and the same rules on M2, M3, M5 and M6 in smaller numbers

The pairs name a trunk (``clknet_3_3_0_clk``, ``clknet_feed_23``), a
leaf clock net or a kept signal beside a net that the held routes
routed (``net21389`` and the other repair nets). The likely cause, not
traced rule by rule, is that the router checks a special net's shapes
against fewer rules than a routed net's, so its new wires broke
end-of-line, corner and some spacing rules against the held shapes,
which only the sign-off's checks saw. The rule check of the project, which holds trunks to double
spacing on M6 and M7 only, does not look at those rules. The trials R21
and R22 had stopped at the router's own count, which was 0.

The sign-off's verdict:

::

    SIGNOFF FAIL io_home_agent (not signed off): 23 passed; failed: routing, drc; open: power, ir, goals

Its rule check found 688 long trunk landings (221.1 um on 191 nets) on
the final database, with every other item passing: the repair stage's
second session, which freed 1,354 nets, changed some of the 643 that the
held signal route had kept. R23's other own checks and views ran after
this was written and are not recorded here.

5 Where the flow stands
=======================

The held routes are taken out of the flow again: the routing stage
routes the signals after the trunk session as R20 did, and the repair
stage routes the changed nets with the kept nets free, as R18 and R20
did. Holding nets as special nets would need every rule that the router
checks against routed nets to hold against the held shapes, which this
router does not do. R24's change stays: the trunk session blocks M5 over
the whole block but around the pin windows. Its 556 long landings were
counted on the trunks alone, and the signal route that follows can
change trunks again, as it did in R19b and R20; no make has run it yet.

5.1 Not run or not checked
--------------------------

- No ``make signoff`` has run at the head (trunk session with M5
  blocked, the stock signal and repair routes).
- R23's own checks other than the rule check and its views were not
  recorded, and its sign-off report is quoted here only for the verdict
  and the failed checks.
- A pass of the stock router with every net free over R23's held
  signal route (R25, before repair after routing, on 8 threads), meant
  to mend the violations against the held trunks, counted 4,102
  violations at 90% of its first pass and stopped on DRT-1231 after
  9 min: kept wires that end on a pin at a gcell line, the cause that
  the repair stage routes such nets again for. It was not taken
  further.
