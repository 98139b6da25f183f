..
   ===========================================================================
   r30_release_run.rst          R30 release run at commit dbb472a
   ===========================================================================

===================
R30 release run
===================

R30 is ``make signoff CORES=12 FLOW_CORES=12 SIGNOFF_FLAGS=--record``
from a clean clone of commit dbb472a with an empty build folder. The
flow differs from R27's in the shift-mode constraints alone: ``scan_en``
is held at 1 on the scan flops' SE pins instead of its port, so the
tree stage's shift-mode hold repair now sees every scan hop. R30
started at 03:33 and its sign-off ended at 06:32, without a stop. For
most of its route a trial route on 12 threads and window trials on 3
threads shared the machine, so its stage times are longer than R27's;
its results do not depend on the load, since the thread count is
pinned. After it, ``signoff run --release`` ran on the same build with
its own output folder (section 3). R30 is the release run of release
1.4.

1 Stages
========

The tree stage's shift-mode hold repair and everything after it differ
from R27. The stage figures:

=====================================  ==================  ==================
figure                                 R30                 R27
=====================================  ==================  ==================
tree stage, setup and hold (estimate)  -12.5 and -16.4 ps  -12.5 and -15.3 ps
tree stage, core_clk skew (estimate)   136.4 ps            136.4 ps
global route, setup and hold           +39.3 and -1.6 ps   +14.1 and +0.8 ps
global route, overflow                 66                  85
trunk session, violations left         5, all against      not recorded
                                       the bands
signal route, passes to zero           9 (54.5 min)        11 (48.4 min)
repair stage, nets routed              276                 286
repair stage, kept nets changed        362 of 78,278       361 of 78,316
repair stage check, func setup, hold   +11.8 and +0.1 ps   +8.6 and +4.4 ps
cells after the repair stage           82,349 (4,094       82,397 (4,138
                                       hold buffers)       hold buffers)
=====================================  ==================  ==================

The signal route's counts after each pass were 38,569, 5,997, 4,012,
481, 134, 17, 8, 8 and 0, and the repair stage's route 1,699, 158, 86,
10, 10 and 0:

::

    eco check: func   setup    11.8 ps  hold     0.1 ps  slew    0  capacitance    0  misses: none
    eco check: shift  setup   795.3 ps  hold     0.1 ps  slew    0  capacitance    0  misses: none
    eco route round1: 362 of 78278 kept nets changed by the router's repair passes

The repair stage needed one round. Its hold check read +0.1 ps where
R27's read +4.4 ps: the stage repairs hold to its own target and no
further, and this draw of the route left the worst scan hop nearer to
it.

2 Sign-off and own checks
=========================

The sign-off (``runs/r30_signoff.txt``, first part) ended **SIGNOFF
PASS** with 27 checks passed and lock, frozen, antenna, rebuilt,
levels, faults and record not applicable. The lock check did not apply
because the clone had no copy of the locked limits beside it; the
release run of section 3 compared them and passed. The figures are
recorded in ``runs/signoff.csv``. The table below sets R30 beside R27.

==================================  =============================  =============================
figure                              R30                            R27
==================================  =============================  =============================
verdict                             SIGNOFF PASS, 27 passed        SIGNOFF PASS, 28 passed
setup at SS                         +11.8 ps                       +8.6 ps
hold at FF, both modes              +0.03 ps                       +3.2 ps
hold at SS, func and shift          +14.4 and +6.3 ps              not recorded
power on the workload, TT           57.49 mW                       57.49 mW
IR drop, VDD and VSS                1.46% and 1.97%                1.46% and 1.97%
shared-write ratio                  1.0968                         1.0968
timed endpoints                     45,258                         44,547
rule check, long trunk landings     1,793 (914.6 um, 219 nets)     1,852 (951.6 um, 218 nets)
rule check, every other item        pass                           pass
core skew, SS and FF                45.3 and 30.5 ps               45.8 and 31.9 ps
port registers from the mean        24.6 and 15.5 ps               23.3 and 14.5 ps
SLVT share                          7.78% of 77,231                7.62% of 77,279
scan flush, four-state reset        pass, pass                     pass, pass
==================================  =============================  =============================

The worst setup path runs from ``snoops.data_entry[1]`` to
``memory.hold_data[0][244]``, +11.8 ps at SS. The worst hold path in
both modes is the scan hop from ``tracker.update_line[21]`` to
``tracker.update_line[38]``, +0.033 ps at FF and +4.8 ps at TT
(``runs/r30_worst_paths.txt``). It meets the hold target, with 10 ps
of uncertainty inside it, but leaves no margin: another draw of the
route could miss it, and a chip team that adds its own hold margin on
top will see this path first.

The rule check (``runs/r30_rule_check.txt``) missed its landing item
alone, as in R27, so ``make signoff`` ended with status 2. Every own
check failed on its bad input (``make own-checks-bad``: the six cases
of the rule, skew, SLVT and utilization checks, and the broken scan
chain). The views were written one corner a session and each was read
back; in mode ``shift`` they time 9,804 of 9,804 scan hops at SS and
FF, and in mode ``func`` the 16 chain heads behind the cut scan inputs
are the only unconstrained endpoints.

3 Release run
=============

``signoff run --release`` on R30's build, with its own output folder
and 4 cores, took 36 min beside a trial route and ended **SIGNOFF
PASS** with 29 checks passed (``runs/r30_signoff.txt``, second part).
It ran from a second clone of commit dbb472a, which has the locked
limits beside it and reads R30's build folder, with the
``runs/signoff.csv`` that the make's sign-off had written. Its lock
check passed 2 of 2 items and its record check 21 of 21. R30 is the
release run of release 1.4.

4 Not run
=========

The chain of the seventh landing method did not enter the flow (trunk
landing study, section 11), so R30 runs R27's landing method. The size
and hold-buffer reports (``make size-report hold-report``) were not run
on R30's build; its cell counts are the repair stage's summary.
