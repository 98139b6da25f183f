..
   ===========================================================================
   runs.rst                    table of flow runs
   ===========================================================================

=============
Flow runs
=============

Every run is at the slow corner (SS, 0.63 V, 100 C) with 35 ps of setup
uncertainty and 5% derates, on 6 to 8 threads up to R11 and 12 from R12. Up to R06 each run is
``make place`` with ideal clocks, and slack is the worst setup slack of
``core_clk`` after global placement. From R07 on a run has a row for
each stage it reached, with propagated clocks from the tree on. Hold is
the worst hold slack or the number of hold buffers, overflow the global
router's total, and DRC the detailed router's violation count. Cell
counts include the taps and exclude the twelve macros.

=====  ========  =====  ===========  ========  =======  ==========  ========  =======  ========  =====
run    commit    size   stage        WNS (ps)  TNS      hold        overflow  DRC      cells     util.
                                               (ns)                                              (%)
=====  ========  =====  ===========  ========  =======  ==========  ========  =======  ========  =====
R01    8bd6c42   48,32  synthesis    n/a       n/a      n/a         n/a       n/a      69,966,   n/a
                                                                                       57,815
R02    38f3765   48     placement    -88       -27.3    n/a         n/a       n/a      77,100    52.9
R03    d8e2a69   32     placement    -257      -124.4   n/a         n/a       n/a      85,516    53.5
       (3)
R04    d8e2a69   32     placement    -249      -133.2   n/a         n/a       n/a      67,415    51.2
R05    4cfb552   32     placement    -158      -117.6   n/a         n/a       n/a      66,045    51.0
R06    ad7a558   32     placement    -196      -102.7   n/a         n/a       n/a      73,002    50.7
R07    67c55f2   32     clock tree   -3,036    -54.3    5,766       n/a       n/a      81,178    52.9
                                     (1)                buffers
R07    67c55f2   32     global       stopped   n/a      n/a         not       n/a      81,178    52.9
                        route                                       ended
R08    e80c186   32     placement    -182      -79.6    n/a         n/a       n/a      72,465    50.7
R08    e80c186   32     clock tree   -31 (2)   -1.7     -34 (2)     n/a       n/a      81,494    53.0
R08    e80c186   32     global       -227      -47.0    -61         179       n/a      81,494    53.0
                        route
R08    e80c186   32     routed,      -256      -40.7    -42 (FF)    179       0        76,361    53.0
                        GDS
R09    afed23b   32     placement    -45       -0.8     n/a         n/a       n/a      70,907    50.3
R09    afed23b   32     clock tree   -6 (2)    -0.03    -19 (2)     n/a       n/a      78,379    52.6
R09    afed23b   32     global       -77 (4)   n/a      -3 (4)      0         n/a      78,379    52.6
                        route
R09    afed23b   32     global       -2.3      -0.01    -7.3        0         n/a      78,606    52.7
                        route,
                        repaired
R09    afed23b   32     routed,      -155      -6.6     -34 (FF)    0         0        73,473    52.7
                        GDS
R10    8d01f6a   32     repair       +5.3 (5)  n/a      +10.0 (5)   n/a       n/a      n/a       n/a
                        after
                        routing
R10    8d01f6a   32     rerouted,    -128      -4.6     -3.5 (FF)   n/a       0        75,104    53.2
                        GDS
R11    1d03808   32     clock tree   -5.1      -0.01    -15.6       n/a       n/a      82,388    53.7
R11    c4974a0   32     global       -20.2     -0.03    +3.8        39        n/a      82,722    53.8
                        route,
                        repaired
R11    c4974a0   32     routed,      -52 (6)   -0.4     -99 (6)     39        0        82,722    53.8
                        GDS
R12    e7b5b56   32     clock tree   -12.5     -0.25    -15.3       n/a       n/a      82,155    53.5
R12    e7b5b56   32     global       +14.1     0.0      +0.8        85        n/a      82,271    53.5
                        route,
                        repaired
R12    e7b5b56   32     repair       stopped   n/a      n/a         n/a       DRT-     n/a       n/a
                        after        (7)                                      1231
                        routing
R12    e7b5b56   32     routed,      -7.2 (7)  -0.05    -3.8 (7)    85        0        82,271    53.5
                        GDS
R13    5a7f438   32     global       +14.1     0.0      +0.8        85        n/a      82,271    53.5
                        route,
                        repaired
R13    5a7f438   32     routed       n/a       n/a      n/a         85        0        82,271    53.5
R13    5a7f438   32     repair       +13.4     n/a      +5.0 (8)    n/a       878      82,384    n/a
                        after        (8)                                      (stop)
                        routing
R15    67ce187   32     global       +14.1     0.0      +0.8        85        n/a      82,271    53.5
                        route,
                        repaired
R15    67ce187   32     routed       n/a       n/a      n/a         85        0        82,271    53.5
R15    67ce187   32     repair       +13.4     n/a      +5.0 (9)    n/a       0        82,384    n/a
                        after        (9)
                        routing
R15    67ce187   32     rerouted,    -23.4     -0.33    -0.8 (9)    85        0        82,384    53.6
                        GDS          (9)
R16    7c1e88a   32     repair,      +19.3     n/a      +1.4        n/a       0        n/a       n/a
                        round 1      (10)
R16    7c1e88a   32     repair,      +19.3     n/a      +5.1        n/a       0        n/a       n/a
                        round 2      (10)
R17    7d0a656   32     repair,      +19.1     n/a      +1.3        n/a       0        n/a       n/a
                        round 1      (10)
R17    7d0a656   32     repair,      +19.0     n/a      +4.8        n/a       0        82,405    n/a
                        round 2      (10)
R17    7d0a656   32     rerouted,    +19.0     0.0      +1.7 (10)   85        0        82,405    53.6
                        GDS          (10)
R18    cf9c759   32     global       +14.1     0.0      +0.8        85        n/a      82,271    53.5
                        route,
                        repaired
R18    cf9c759   32     routed       n/a       n/a      n/a         85        0        82,271    53.5
R18    cf9c759   32     repair,      +19.3     n/a      +1.4        n/a       0        n/a       n/a
                        round 1      (11)
R18    cf9c759   32     repair,      +19.3     n/a      +5.1        n/a       0        82,396    n/a
                        round 2      (11)
R18    cf9c759   32     rerouted,    +19.3     0.0      +1.7 (11)   85        0        82,396    53.6
                        GDS          (11)
R19    e10f8c5   32     routed       stopped   n/a      n/a         85        0        82,271    53.5
                                     (12)                                     (crash)
R19b   e10f8c5   32     routed       n/a       n/a      n/a         85        0        82,271    53.5
       (12)
R20    191857d   32     global       +14.1     0.0      +0.8        85        n/a      82,271    53.5
                        route,
                        repaired
R20    191857d   32     routed       n/a       n/a      n/a         85        0        82,271    53.5
R20    191857d   32     repair,      +8.9      n/a      +3.9        n/a       0        82,391    n/a
                        round 1      (13)
R20    191857d   32     rerouted,    +8.9      0.0      +3.2 (13)   85        0        82,391    53.6
                        GDS          (13)
R21d   daf52ab   32     routed       n/a       n/a      n/a         85        0        82,271    53.5
       (14)
R22f   (14)      32     repair,      n/a       n/a      n/a         n/a       0        n/a       n/a
                        round 1
                        route
R23    daf52ab   32     routed       n/a       n/a      n/a         85        0        82,271    53.5
R23    daf52ab   32     repair,      +29.1     n/a      +4.2        n/a       0        n/a       n/a
                        round 1      (15)
R23    daf52ab   32     rerouted,    sign-off  n/a      n/a         85        0 (15)   n/a       n/a
                        GDS          failed
                                     (15)
R26    6db2e8d   32     global       +14.1     0.0      +0.8        85        n/a      82,271    53.5
       (16)             route,
                        repaired
R26    6db2e8d   32     routed       n/a       n/a      n/a         85        0        82,271    53.5
R26    6db2e8d   32     repair,      +8.6      n/a      +4.4        n/a       0        82,397    n/a
                        round 1
R26    6db2e8d   32     rerouted,    +8.6      0.0      +3.2        85        0        82,397    53.6
                        GDS
R27    05af9fc   32     global       +14.1     0.0      +0.8        85        n/a      82,271    53.5
       (17)             route,
                        repaired
R27    05af9fc   32     routed       n/a       n/a      n/a         85        0        82,271    53.5
R27    05af9fc   32     repair,      +8.6      n/a      +4.4        n/a       0        82,397    n/a
                        round 1
R27    05af9fc   32     rerouted,    +8.6      0.0      +3.2        85        0        82,397    53.6
                        GDS
R28    (18)      32     clock tree,  -12.2     -0.23    -15.3       n/a       n/a      82,155    53.5
                        stack sites
R28    (18)      32     global       +32.5     0.0      -1.1        51        n/a      82,277    53.5
                        route,
                        repaired
R28    (18)      32     trunks       n/a       n/a      n/a         51        692      82,277    53.5
                        alone
R29c   (19)      32     signal       n/a       n/a      n/a         85        2        82,271    53.5
                        route,
                        trunks held
R29c   (19)      32     fill, GDS    n/a       n/a      n/a         85        0 (19)   82,271    53.5
                        (no repair)
R30    dbb472a   32     global       +39.3     0.0      -1.6        66        n/a      82,224    53.5
       (20)             route,
                        repaired
R30    dbb472a   32     routed       n/a       n/a      n/a         66        0        82,224    53.5
R30    dbb472a   32     repair,      +11.8     n/a      +0.1        n/a       0        82,349    53.6
                        round 1
R30    dbb472a   32     rerouted,    +11.8     0.0      +0.03       66        0        82,349    53.6
                        GDS
R31    (21)      32     clock tree,  -12.2     -0.23    -16.3       n/a       n/a      82,092    53.5
                        stack sites
R31    (21)      32     global       +33.4     0.0      +1.8        77        n/a      82,262    53.5
                        route,
                        repaired
R31    (21)      32     trunks       n/a       n/a      n/a         77        1,013    82,262    53.5
                        alone
R31b   (21)      32     trunks       n/a       n/a      n/a         77        622      82,262    53.5
                        alone
R32a   27222af   32     detailed     n/a       n/a      n/a         n/a       n/a      n/a       n/a
       (22)             placement,
                        stopped
R32    3319a71   32     global       +4.2      0.0      -2.3        30        n/a      84,669    54.3
       (22)             route,
                        repaired
R32    3319a71   32     routed       n/a       n/a      n/a         30        0        84,669    54.3
R32    3319a71   32     repair,      -25.0     n/a      -1.2        n/a       0        n/a       n/a
                        round 1
R32    3319a71   32     repair,      +10.0     n/a      -0.3        n/a       0        n/a       n/a
                        round 2
R32    a3f0bdb   32     repair,      +10.0     n/a      +5.0        n/a       0        85,149    54.4
                        round 3
R32    a3f0bdb   32     rerouted,    +10.0     0.0      +3.4        30        0        85,149    54.4
                        GDS
R33a   (23)      32     signal       n/a       n/a      n/a         30        2        84,669    54.3
                        route, held
                        trunks
R33    a5f97f5   32     global       +34.8     0.0      -11.9       75        n/a      85,844    54.6
       (24)             route,
                        repaired
R33    a5f97f5   32     routed,      n/a       n/a      n/a         75        19       85,844    54.6
                        held trunks
R33    a5f97f5   32     repair,      +0.9      n/a      +1.7        n/a       0        n/a       n/a
                        round 1
R33    a5f97f5   32     repair,      -0.8      n/a      +5.0        n/a       0        n/a       n/a
                        round 2,
                        stopped
R33b   2b5e9be   32     repair,      +14.1     n/a      +1.6        n/a       0        n/a       n/a
       (24)             round 1
R33b   2b5e9be   32     repair,      +6.8      n/a      +5.0        n/a       0        n/a       n/a
                        round 2
R33b   2b5e9be   32     repair,      +14.3     n/a      +5.0        n/a       0        86,190    54.6
                        round 3
R33b   2b5e9be   32     rerouted,    +14.3     0.0      +4.3        75        0        86,190    54.6
                        GDS
R34    8eecc08   32     global       +34.8     0.0      -11.9       75        n/a      85,844    54.6
       (25)             route,
                        repaired
R34    8eecc08   32     routed,      n/a       n/a      n/a         75        19       85,844    54.6
                        held trunks
R34    8eecc08   32     repair,      +14.1     n/a      +1.6        n/a       0        n/a       n/a
                        round 1
R34    8eecc08   32     repair,      +6.8      n/a      +5.0        n/a       0        n/a       n/a
                        round 2
R34    8eecc08   32     repair,      +14.3     n/a      +5.0        n/a       0        86,190    54.6
                        round 3
R34    8eecc08   32     rerouted,    +14.3     0.0      +4.3        75        0        86,190    54.6
                        GDS
=====  ========  =====  ===========  ========  =======  ==========  ========  =======  ========  =====

(1) R07's worst path ran from ``presetn`` through the reset bypass to
``apb_pready``, timed because the flow had freed ``test_mode``; the worst
core path was -124 ps. (2) R08 after the clock tree, from the stage
summary with placement parasitics and ``scan_en`` free, at SS for setup
and FF for hold; repair itself ended at +0.2 ps setup and +5 ps hold.

(4) R09 at global route before the repair on its parasitics. The routed
rows are from the whole ``signoff run`` (extracted parasitics, setup at
SS, hold at the worst corner named), with the sign-off's placed-cell
figure, which leaves out fillers.

(5) R10 is R09's routed database through the repair stage of commit
8d01f6a, with the repaired nets on global-route estimates and every
other net on its extracted wires; it then routed the block again. Its
routed row is from the whole ``signoff run``, worst hold over both modes.

(3) R03 ran on the working tree just before that commit, with the scan
flops mapped in synthesis but the tie cells not yet removed; the commit
holds the fix that R04 measured.

(6) R11 ran from synthesis with the closure fixes and went from detailed
routing to GDS without the repair stage. Its routed row is from the whole
``signoff run``: functional hold met at every corner, the hold figure is
the shift mode's ``presetn`` path at SS.

(7) R12 is ``make signoff`` from a clean clone, on 12 threads. Its
repair stage after routing stopped on a router error, and the routed
database went to GDS without it. The routed row is from the whole
``signoff run``: functional hold met at every corner, the hold figure is
the shift mode's at FF.

(8) R13 is ``make signoff`` from a clean clone of commit 5a7f438, on 12
threads, equal to R12 up to routing. Its repair stage row gives slack
after repair on extracted wires for kept nets and global routes for
changed ones (hold in both modes), and the incremental route's count
after its fifth pass, where the make was stopped (``runs/r13_release_run.rst``).

(9) R15 is ``make signoff`` from a clean clone of commit 67ce187, on 12
threads, equal to R12 up to routing. Its repair stage row gives slack
after repair as R13's does, and the router's count at the end of the
stage's route. The rerouted row is from the whole ``signoff run``, hold
at FF in both modes (``runs/r15_release_run.rst``). R14, ``make
signoff`` at commit 0700d82 continuing R13's build folder, was cut off
by a machine stop in its repair stage's route and left no figure.

(10) R16 and R17 are ``make signoff`` in clean clones whose build
folders were copies of R15's after routing, so each started at the
repair stage. Their repair rows give the stage's own check after each
round's route, on extracted wires with the sign-off constraints (hold
over both modes). The rerouted row is from R17's whole ``signoff run``,
hold at FF in both modes (``runs/r16_r17_repair_rounds.rst``).

(11) R18 is ``make signoff`` from a clean clone of commit cf9c759 with
an empty build folder, on 12 threads, equal to R12 up to routing and to
R16 in the repair stage. Its repair rows are the stage's own check as
in (10), and its rerouted row is from the whole ``signoff run``, hold at
FF in both modes (``runs/r18_r19_closing_runs.rst``). It is the release
run of release 1.1.

(12) R19 is ``make signoff`` from a clean clone of commit e10f8c5 with
an empty build folder, on 12 threads, equal to R18 up to global routing.
Its routing stage routed the trunks alone first, and its detailed
router ended at 0 violations but crashed writing the route back, which
stopped the make. R19b routed R19's database after the trunk session
again with the trunk rule on every routing layer; it stops at the
routed database, whose rule check found 1,872 long trunk landings
(``runs/r18_r19_closing_runs.rst``).

(13) R20 is ``make signoff`` from a clean clone of commit 191857d with
an empty build folder, on 12 threads, equal to R19 up to the routed
database, which it wrote with the trunk rule on every routing layer. Its
repair stage needed one round; the repair row is the stage's own check
as in (10), and the rerouted row is from the whole ``signoff run``
(``runs/r20_r22_held_routes.rst``).

(14) R21d and R22f are trials of held routes on kept databases: R21d
(commit daf52ab's routing stage) routed R19's database after the trunk
session with the trunks held (0 violations, 643 long landings, every
trunk unchanged); R22f (commit fab9fdf's repair route) routed R18's repaired
database of the first round with every kept net held and then only the
nets that the 12 remaining violations named free (0 violations, 35 of
78,332 kept nets changed against R18's 491)
(``runs/r20_r22_held_routes.rst``). Neither went to a sign-off; R23,
the whole make with the held routes, failed the sign-off's routing and
DRC checks against the held wires.

(15) R23 is ``make signoff`` from a clean clone of commit daf52ab with
an empty build folder, on 12 threads, with the trunks held through the
signal route and the kept nets through the repair route. The router
counted 0 violations at both, but the sign-off failed its routing check
(end-of-line, corner and spacing rules on M2 to M6) and its DRC (M4 and
M5 spacing) between new wires and held ones; the held routes left the
flow (``runs/r20_r22_held_routes.rst``, sections 4 and 5).

(16) R26 is ``make signoff`` from a clean clone of commit 6db2e8d with
an empty build folder, on 12 threads, equal to R20 up to global
routing. Its trunk session blocked M5 outside the pin windows (R24),
and its repair stage needed one round. The rerouted row is from the
whole ``signoff run``. The final database has 1,852 long trunk
landings (``runs/r26_closing_run.rst``).

(17) R27 is ``make signoff`` from a clean clone of commit 05af9fc with
an empty build folder, on 12 threads, at R26's flow. Its final DEF,
netlist and SPEF are identical to R26's. Its sign-off gave SIGNOFF
PASS, 28 checks passed, with power and IR drop run for the first time
and the shared-write goal read over the steady state; the rule check
still counts 1,852 long trunk landings (``runs/r27_release_run.rst``).

(18) R28 is the seventh trunk landing method on copies of R27's
databases, with the trial scripts of ``runs/`` at R27's flow (commit
d9fdcad): the tree cells moved onto planned via stacks on R27's
tree-stage database, then global routing and the trunk session with
the routes confined to holes at the pins, on 6 threads. The tree-stage
row is the stage summary on the placement estimate. The trunk row's DRC
is the router's count after its last pass, 643 of them against the
blockages, and the trunks alone have 94 long landings
(``runs/trunk_landings_study.rst``, section 10).

(19) R29 is the seventh method's step 3 on a copy of R27's trunk
database (``5_1_grt.odb``, trunks routed by the flow's trunk session),
with the trial scripts of ``runs/`` on 8 threads: the trunks held fixed
as special nets through the signal route, with keep-out obstructions
around every trunk shape. R29a and R29b differ in the obstructions'
size and R29c also holds the router's patches on the trunk wires. The
routed row's DRC is the router's count after its last pass (2, both
against a keep-out). The GDS row's 0 is the sign-off's routing and DRC
checks (``signoff run --only routing,drc`` with two seeds) on R29c's
database after fill, with no repair stage; every trunk kept its wires
and the rule check reads 556 long landings, as on its input
(``runs/trunk_landings_study.rst``, section 10.3).

(20) R30 is ``make signoff`` from a clean clone of commit dbb472a with
an empty build folder, on 12 threads: R27's flow with the new shift-mode
constraints, which change the tree stage's shift-mode hold repair and
every stage after it. Its sign-off gave SIGNOFF PASS, 27 checks passed,
with the worst hold +0.03 ps at FF in both modes, and the rule check
counts 1,793 long trunk landings (``runs/r30_release_run.rst``). The
global-route row is the stage summary; the rerouted row is from the
whole ``signoff run``.

(21) R31 is the seventh method's chain on copies of R30's databases at
12 threads, with the trial scripts of ``runs/``: step 1 on R30's
tree-stage database, global routing, and step 2's trunk session, with
the supply kept out of the openings (R31) or as in section 10.2 (R31b).
The trunk rows' DRC is the router's count after 16 passes; the stage
check (``runs/trunk_stage_check.sh``) failed on both trunk databases,
so the chain stopped at step 2 (``runs/trunk_landings_study.rst``,
section 11).

(22) R32a is ``make signoff`` from a clean clone of commit 27222af (the
RTL repairs of release 1.5 and the SRAM check derate). It stopped in
detailed placement, where the improvement pass left one padding
violation (DPL-0033). R32 is the same from a clean clone of 3319a71,
which runs the legalizer alone, on 12 threads. Its repair stage read
-25.0 ps of setup after round 1 and -0.3 ps of hold after round 2, on
the extracted route, where each round had read a pass on global routes
before routing. Round 3 came from commit a3f0bdb, which adds that
round and changes nothing before it: the make was stopped after round
2, round 3 and its checks were run with ``make eco-round3 eco-checks3``,
and ``make -o build/io_home_agent/5_route.odb signoff`` then went on
from the stage's last step. The repair rows give the stage's own checks
on extracted wires; the rerouted row is the sign-off
(``runs/r32_release_run.rst``).

(23) R33a is the signal route of commit a5f97f5, with every trunk held
fixed and keep-outs around it, run on a copy of R32's trunk database
(``5_1_grt.odb`` of R32, commit 3319a71) on 12 threads: the access
session, then ``do-5_2_route`` with 30 passes. The DRC column is the
router's count after its last pass, both M2 spacing against a keep-out.
All 322 held nets came back with their wires unchanged, and the rule
check on its database reads 565 long landings (190.1 um on 189 nets),
the trunk session's own figure, against 1,936 after R32's signal route
(``runs/r33_release_run.rst``).

(24) R33 is ``make signoff`` from a clean clone of commit a5f97f5 with an
empty build folder, on 12 threads, with the held signal route. Its
routed row's DRC is the router's count after its 30th pass (17 against
a keep-out, 2 shorts that the repair route cleared). Its repair stage
left eight slew misses on one net driven by a scan flop through two
rounds, which the stage could not size, and the make was stopped in
round 3. R33b reran the repair stage and everything after it at commit
2b5e9be, which sizes such flops, on a copy of R33's build: the stamps
of the earlier stages matched, so synthesis through the signal route
are R33's. A clean make at 2b5e9be was not run. The repair rows give
the stage's own checks on extracted wires; the rerouted row is the
sign-off (``runs/r33_release_run.rst``).

(25) R34 is ``make signoff`` from a clean clone of commit 8eecc08 with an
empty build folder, on 12 threads, run once without a stop. Commit
8eecc08 differs from 2b5e9be in records, documents and the floorplan
check of CI, which no stage of the make reads. Every stage repeated R33
through the signal route and R33b from the repair stage on, and the
final database and netlist are identical to R33b's
(``runs/r34_release_run.rst``).

The records R01 (trial synthesis), R02 to R05 (placement), R07 (first
clock tree), R08 (first route and sign-off), R09 (second route), R10
(repair after routing), R11 (full run with the closure fixes), R12,
R13 and R15 (release runs), R16 and R17 (repair in two rounds), R18
and R19 (closing runs), R20 to R25 (closing run and held routes), R26 (closing run), R27
(release run of release 1.3), R28 and R29 (seventh trunk landing
method, in the trunk landing study), R30 (release run of release 1.4),
R31 (the seventh method's chain, in the trunk landing study), R32 (release run of
release 1.5, and the RTL repairs before it), R33 and R33b (release run of
release 1.6, and the APB repair before it), R34 (clean make of release
1.6), S01 to S03 (shared-write attempts), S04
(shared-write figure over the steady state) and the trunk landing study
give causes and fixes.
