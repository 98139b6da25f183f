..
   ===========================================================================
   r27_release_run.rst          R27 release run at commit 05af9fc
   ===========================================================================

===================
R27 release run
===================

R27 is ``make signoff CORES=12 FLOW_CORES=12 SIGNOFF_FLAGS=--record``
from a clean clone of commit 05af9fc with an empty build folder. The
flow is R26's. Two inputs of the sign-off changed since R26: the locked
limits now give each register file 0.1 mW for the IR analysis, and the
bench's shared-write figure is read over whole periods of the steady
state (``runs/s04_shared_write_window.rst``). R27 started at 15:43 and
ended at 18:39 (2 h 56 min), without a stop. For its first 40 minutes a
CI run on 3 threads and a trial route on 4 threads shared the machine.
After it, ``signoff run --release`` ran on the same build with its own
output folder (section 3). R27 is the release run of release 1.3.

1 Stages
========

Every stage repeated R26. Global route gave setup +14.1 ps and hold
+0.8 ps, the signal route passed through the same violation counts, and
the repair stage needed one round:

::

    violations after each pass: 38661 5939 4119 523 119 28 3 2 2 7 0
    detailed_route: elapsed time = 00:48:24, peak 15.6 GB
    eco route: 286 nets to route, 78316 nets keep their wires
    eco route round1: 361 of 78316 kept nets changed by the router's repair passes

The final DEF, the final netlist and the final SPEF are identical to
R26's once their date lines are left out, and ``make picture`` drew the
same image byte for byte. Every physical figure of R26 therefore holds
for R27. The stage times were 1 h 43 min to the routed database, 22 min
for the repair stage, 7 min for fill, the final report and GDS, 24 min
for the sign-off and 20 min for the own checks and the views.

2 Sign-off and own checks
=========================

The sign-off (``runs/r27_signoff.txt``, first part) ended **SIGNOFF
PASS** with 28 checks passed and frozen, antenna, rebuilt, levels,
faults and record not applicable. It is the first run of the project
that the sign-off passes. Its figures are recorded in
``runs/signoff.csv``. The table below sets R27 beside R26.

==================================  =============================  =============================
figure                              R27                            R26
==================================  =============================  =============================
verdict                             SIGNOFF PASS, 28 passed        SIGNOFF OPEN, 25 passed
setup at SS                         +8.6 ps                        +8.6 ps
hold at FF, both modes              +3.2 ps                        +3.2 ps
power on the workload, TT           57.49 mW                       not run (register-file power)
IR drop, VDD and VSS                1.46% and 1.97%                not run (register-file power)
shared-write ratio                  1.0968 (steady state)          1.1296 (earlier window)
rule check, long trunk landings     1,852 (951.6 um, 218 nets)     1,852 (951.6 um, 218 nets)
rule check, every other item        pass                           pass
core skew, SS and FF                45.8 and 31.9 ps               45.8 and 31.9 ps
port registers from the mean        23.3 and 14.5 ps               23.3 and 14.5 ps
SLVT share                          7.62% of 77,279                7.62% of 77,279
scan flush, four-state reset        pass, pass                     pass, pass
flow IR drop, VDD and VSS           17.5 and 13.7 mV (SS)          17.5 and 13.7 mV (SS)
==================================  =============================  =============================

The power check took the sustained workload's activity at TT: 57.49 mW
in all, of which 47.15 mW is internal, 6.41 mW switching and 1.72 mW
leakage. By group, the clock takes 10.13 mW, sequential cells 8.82 mW,
combinational cells 2.67 mW and the macros 35.87 mW. The macro figure
rests on typical-only Liberty views and is an estimate. The IR check
fed the grid at the 100 VDD and 125 VSS points under the assumed bumps
and found the worst drop on both rails at the payload register file in
the centre of the die (``runs/r27_ir.txt``). The same check with the
feed at the block's M9 pins read 0.71% and 0.72% on the same database.

Every own check but the rule check passed, and every own check failed
on its bad input (``make own-checks-bad``). The rule check
(``runs/r27_rule_check.txt``) missed its landing item alone, so ``make
signoff`` ended with status 2. The views were written one corner a
session and each was read back. The worst setup path
(``runs/r27_worst_paths.txt``) is R26's: the enable of the entry-17
clock gate, +8.6 ps. The worst hold path in both modes is the scan hop
from ``tracker.owner_write[12]`` to ``tracker.ack_sent[12]``, +3.2 ps at
FF.

3 Release run
=============

``signoff run --release`` on R27's build, with its own output folder
and 8 cores, took 23 min and ended **SIGNOFF PASS** with 29 checks
passed (``runs/r27_signoff.txt``, second part). Its record check passed
21 of 21 items against ``runs/signoff.csv`` as the make's sign-off had
written it. R27 is the release run of release 1.3.

4 Not run
=========

No new landing method was carried through the make. The sixth method
(routing the long landings again after the repair stage) was tried on
a copy of R26's repaired database and did not converge
(``runs/trunk_landings_study.rst``, section 9). The size and hold-buffer
reports (``make size-report hold-report``) were run on R27's build and
gave R26's figures, as the identical database implies.
