..
   ===========================================================================
   r26_closing_run.rst          R26 closing run at commit 6db2e8d
   ===========================================================================

===================
R26 closing run
===================

R26 is ``make signoff CORES=12 FLOW_CORES=12 SIGNOFF_FLAGS=--record``
from a clean clone of commit 6db2e8d with an empty build folder, on a
machine with 15 cores and no other run. It is R20's flow with one
change: the trunk session of the routing stage blocks M5 over the whole
block except around the pin windows, where R20 blocked it in bands
(R24). It started at 11:00 and ended at 14:02, without a stop. After
it, ``signoff run --release`` ran on the same build with its own output
folder (section 3).

1 Stages
========

Synthesis, floorplan, placement, the clock tree and global routing
repeat R20 exactly: setup +14.1 ps and hold +0.8 ps at global route,
overflow 85, 82,271 cells. The trunk session found the same 2,507
trunk cell pins, 128 of them without a free stack site in reach, and
blocked M5 with 5,377 rectangles:

::

    trunks: M5 blocked by 5377 rectangles around 2507 holes
    trunks: 5 violations against the bands, 0 others left to the signal route
    detailed_route (trunks): elapsed time = 00:09:29 on 12 threads

The signal route converged a little faster than R20's (45 min against
59):

::

    violations after each pass: 38661 5939 4119 523 119 28 3 2 2 7 0
    detailed_route: elapsed time = 00:45:06, peak 15.7 GB

The repair stage after routing needed one round, and its check on
extracted wires found no miss in either mode:

::

    eco func: 123 cells added, resized or moved
    eco func: wires of 126 changed nets removed
    eco shift: 5 cells added, resized or moved
    eco route: 29 nets with 58 wire ends on a pin at a gcell line routed again
    eco route: 286 nets to route, 78316 nets keep their wires
    violations after each pass: 1625 165 61 4 3 3 0
    eco route round1: 361 of 78316 kept nets changed by the router's repair passes
    eco check: func   setup     8.6 ps  hold     4.4 ps  slew    0  capacitance    0  misses: none
    eco check: shift  setup   793.2 ps  hold     4.4 ps  slew    0  capacitance    0  misses: none

The stage times were 1 h 52 min to the routed database, 22 min for the
repair stage, 6 min for fill, the final report and GDS, 22 min for the
sign-off and 20 min for the own checks and the views.

2 Sign-off and own checks
=========================

The sign-off (``runs/r26_signoff.txt``) ended SIGNOFF OPEN, not signed
off, with 25 checks passed and the same three open as in R18 and R20:
power and IR drop, which stop on the locked register-file power
(``tool:`` rows, tried again here with signoff 1.6d), and the
shared-write goal (1.1296 against 1.10). Its figures are recorded in
``runs/signoff.csv``. The repair stage's check agrees with it within
0.0 ps on setup and 1.2 ps on hold.

The table below sets R26 beside R20.

=================================  ==========================  ===========================
figure                             R26                         R20
=================================  ==========================  ===========================
setup at SS (sign-off)             +8.6 ps                     +8.9 ps
hold at FF, both modes (sign-off)  +3.2 ps                     +3.2 ps
wire length                        716,573 um                  716,383 um
kept nets changed by repair        361 of 78,316               399 of 78,335
rule check, long trunk landings    1,852 (951.6 um, 218 nets)  1,873 (959.4 um, 221 nets)
rule check, every other item       pass                        pass
core skew, SS and FF               45.8 and 31.9 ps            45.5 and 31.7 ps
port registers from the mean       23.3 and 14.5 ps            23.2 and 14.4 ps
SLVT share                         7.62% of 77,279             7.62% of 77,273
utilization, outline               pass (50.50%)               pass (50.50%)
scan flush                         9,804 flops, 1,322 cycles   9,804 flops, 1,322 cycles
four-state reset                   pass                        pass
flow IR drop, VDD and VSS          17.5 and 13.7 mV            17.5 and 13.7 mV
placed cells, hold buffers         82,397 and 4,138            82,391 and 4,131
=================================  ==========================  ===========================

Every own check failed on its bad input (``make own-checks-bad``). The
views were written one corner a session and each was read back. The
models give a clock-to-output of 496.1, 334.6 and 240.2 ps at SS, TT
and FF (``mem_wdata_valid``).

The worst setup path (``runs/r26_worst_paths.txt``) runs from
``tracker.dir_write_valid`` through the entry-17 enable logic to the
enable pin of one of that clock gate's copies (fanout 45), +8.6 ps. The
worst hold path in both modes is a scan hop from
``tracker.owner_write[12]`` to ``tracker.ack_sent[12]``, +3.2 ps at FF.

3 Release run
=============

``signoff run --release`` on R26's build, with its own output folder
and 8 cores, took 25 min and ended SIGNOFF FAIL with 26 checks passed
(``runs/r26_signoff.txt``, second part). It failed on the shared-write
goal and stopped with an error on power and IR drop, for the reason
above, and its record check passed 20 of 20 items against
``runs/signoff.csv``. R26 is the release run of release 1.2.

4 Trunk landings
================

Blocking M5 in the trunk session did not carry through to the final
block. R24 counted 556 long landings after the trunk session alone, and
the final database of R26 has 1,852, about R20's 1,873. The signal
route and the repair route reroute trunk wires near their pins as they
do other nets, so the trunk session's landings are not kept
(``runs/r26_rule_check.txt``). R26 is the fifth method of the
pending row carried through a whole make, not a new method, and the
landing count stays an open item.

5 Not run
=========

The sign-off's power and IR checks did not run (the register-file
power of the locked limits). No trunk-only route of R26's database was
counted before the signal route, so the 556 of R24 is not repeated on
this run.
