..
   ===========================================================================
   r33_release_run.rst          R33 release run of release 1.6
   ===========================================================================

======================
R33 release run
======================

R33 is the layout of release 1.6: the APB repair of commit 2742a92
(``runs/r33_apb_core_reset.rst``) with the signal route of commit
a5f97f5, which holds every trunk fixed. It is ``make signoff CORES=12
FLOW_CORES=12 SIGNOFF_FLAGS=--record`` from a clean clone of a5f97f5
with an empty build folder, on 12 threads, run once from synthesis to
the views without a stop. After it, ``signoff run --release`` ran on the
same build with its own output folder (section 4).

1 Where the long landings came from
===================================

The rule check was run on R32's databases after each routing step
(``make rule-check CHECK_ODB=...`` on R32's build). Only the landing
item missed on each, with these counts:

==============================  =========================  ================
R32 database                    long trunk landings        length
==============================  =========================  ================
trunk session (5_1_grt.odb)     565 on 189 nets            190.1 um
signal route (5_2_route.odb)    1,936 on 230 nets          1,012.0 um
repair rounds 1 and 2           1,936 on 230 nets          1,012.0 um
final database                  1,936 on 230 nets          1,012.0 um
==============================  =========================  ================

The signal route added every landing above the trunk session's, and
the repair stage changed none. The router tears up trunk wires near
their pins in its repair passes and lands them again from whichever M6
track its route arrives on.

2 Signal route with the trunks held
===================================

The hold with keep-outs of the trunk landing study (section 10.3, R29c
on R27's trunk database) kept every trunk through the signal route and
passed the sign-off's routing and DRC checks there. Commit a5f97f5 puts
it into the flow: the trial scripts become ``flow/trunk_hold.tcl`` and
``flow/route_signals.tcl``, an access session with the keep-outs writes
``5_1_grt.odb``, and the signal route holds each trunk as a special net
with obstructions around its metal, then releases it before the
antenna check. The route ends after 30 passes (``SIGNAL_END_ITER``).

R33a ran these two steps on a copy of R32's trunk database, on 12
threads, before the make. The access session left no signal pin without
an access point. The router's count after each pass read 46,302,
12,159, 10,696, 889, 186, 64, 20, 10, 10, 3, 3, 2, 2, 1 from pass 13 to
pass 23, and 2 after pass 30, both M2 spacing against a keep-out, in
27 min. Every one of the 322 held nets came back with its wire
unchanged, and the rule check read 565 long landings on its database,
the trunk session's figure.

3 R33 stages
============

The make ran from synthesis through the signal route and two rounds of
the repair stage without a stop. The stage figures are set beside R32's
below.

=====================================  ==================  ==================
figure                                 R33                 R32
=====================================  ==================  ==================
synthesized cells                      71,386              71,083
tree stage, setup and hold (estimate)  -4.7 and -18.4 ps   -73.5 and -10.9 ps
global route, setup and hold           +34.8 and -11.9 ps  +4.2 and -2.3 ps
global route, overflow                 75                  30
trunk session, violations left         4, all against the  8, 7 against the
                                       bands               bands
trunk session, long landings           578 (178.5 um)      565 (190.1 um)
signal route                           30 passes,          8 passes to zero,
                                       49.5 min, 19 left   53.6 min
repair round 1, nets routed            697                 948
repair round 1, kept nets changed      651 of 81,658       524
repair round 2, nets routed            27                  60
repair round 2, kept nets changed      18 of 82,338        31
=====================================  ==================  ==================

The signal route's counts after each pass were 44,247, 11,538, 9,117,
770, 109, 50, 48, 44, 44, 24, 24, 21 (passes 12 to 15), 20, 51, 27 ...
23, 35, 30, 30 and 19 after pass 30. Seventeen of the 19 were spacing
and end-of-line markers against a keep-out. Two were shorts between
signal nets on M2 (``net17408`` with ``net22295``, ``net17426`` with
``net17568``), which the first repair round's route cleared: it ended
at 0 violations, as did round 2's. All 346 held nets came back from the
signal route with their wires unchanged, and the rule check on round
1's database read 578 long landings, the trunk session's figure, so the
repair stage changed no trunk.

The stage's own checks on its extracted route, one pair of lines a
round::

    eco check: func   setup     0.9 ps  hold     1.7 ps  slew    8  capacitance    0  misses: slew
    eco check: shift  setup   630.5 ps  hold     1.7 ps  slew    8  capacitance    0  misses: slew
    eco check: func   setup    -0.8 ps  hold     5.0 ps  slew    8  capacitance    0  misses: setup,slew
    eco check: shift  setup   630.5 ps  hold     5.0 ps  slew    8  capacitance    0  misses: slew

The eight slew misses are one net. The scan flop
``tracker.entry_fields[20].line_field[8]`` (SDFHx1) drives a wire
buffer and five loads over a long net, up to 369.9 ps at ``wire16338/A``
against the specification's 320 ps. The stage sizes up the drivers of
such misses, but only buffers::

    eco: slew miss at wire16338/A, driver tracker.entry_fields\[20\].line_field\[8\]$_DFF_P_ (SDFHx1_ASAP7_75t_L) is no buffer

Round 3 read the same eight misses before its repair and sized no
driver, so the miss would have reached the sign-off. The make was
stopped in round 3's route. Commit 2b5e9be lets the stage step an SDFH
driver along SDFHx1 to SDFHx4, which the dont-use list keeps from the
repair commands, and sizes each driver once a pass. On a copy of round
3's input with its extracted parasitics, the func session sized 2, 1
and 1 drivers in its three passes, and its electrical report after
repair listed no slew miss, where the one before listed eight.

4 R33b: the repair stage again at 2b5e9be
=========================================

R33b is ``make signoff CORES=12 FLOW_CORES=12 SIGNOFF_FLAGS=--record``
in a clean clone of commit 2b5e9be whose build folder is a copy of
R33's with the repair stage's outputs removed. The stamps of every stage
before the repair stage matched their inputs, since 2b5e9be changes
only the repair script among them (``changed: eco.sha`` alone), so the
make reran the repair stage from R33's routed database
(``5_2_route.odb``) and everything after it. It is therefore not one
clean make at one commit: synthesis through the signal route are R33's
at a5f97f5. A clean make at 2b5e9be was not run.

=====================================  ===============  ===============  ===============
repair stage                           round 1          round 2          round 3
=====================================  ===============  ===============  ===============
nets routed                            706              23               5
kept nets changed                      579 of 81,649    29 of 82,340     0 of 82,359
setup, func, extracted                 +14.1 ps         +6.8 ps          +14.3 ps
hold, both modes, extracted            +1.6 ps          +5.0 ps          +5.0 ps
slew misses                            2                2                0
=====================================  ===============  ===============  ===============

Round 1 sized up three slew drivers in its first pass and one in its
second, and R33's miss at ``wire16338/A`` no longer appeared on its
extracted route. It left two misses on another net, ``net12173``, whose
driver stands at x = 214 um and whose OR4 and OR3 loads at x = 91 um
read 322.3 ps. Round 2 sized up one driver in each of its three passes
(the net's driver is a BUFx4f after it), and on its extracted route the
two loads read 361.8 ps. Round 3's ``repair_design`` then added or
resized one cell on the net, and its extracted route left no miss.

5 Sign-off and own checks of R33b
=================================

The sign-off (``runs/r33_signoff.txt``, first part) ended **SIGNOFF
PASS** with 28 checks passed and frozen, antenna, rebuilt, levels,
faults and record not applicable. The clone lies beside the locked
limits, so the lock check ran and passed 2 of 2. The figures are
recorded in ``runs/signoff.csv``. The table sets R33b beside R32.

==================================  =============================  =============================
figure                              R33b                           R32
==================================  =============================  =============================
verdict                             SIGNOFF PASS, 28 passed        SIGNOFF PASS, 28 passed
setup at SS                         +14.3 ps                       +10.0 ps
hold at FF, both modes              +4.3 ps                        +3.4 ps
hold at SS, func and shift          +18.5 and +16.6 ps             +21.7 and +18.8 ps
SRAM inputs, setup at SS            +83.3 ps                       +95.7 ps
SRAM inputs, hold at FF             +6.3 ps                        +7.0 ps
power on the workload, TT           58.39 mW                       58.32 mW
IR drop, VDD and VSS                1.46% and 1.97%                1.46% and 1.98%
shared-write ratio                  1.0968                         1.0968
timed endpoints                     46,445                         46,261
cells after the repair stage        86,190 (5,085 hold buffers)    85,149 (4,355 hold buffers)
rule check, long trunk landings     593 (186.2 um, 195 of 247      1,936 (1,012.0 um, 230 of
                                    nets)                          237 nets)
rule check, every other item        pass                           pass
core skew, SS and FF                46.1 and 31.0 ps               45.7 and 29.1 ps
port registers from the mean        22.8 and 16.6 ps               24.6 and 14.6 ps
SLVT share                          7.56% of 81,072                7.19% of 80,031
outline utilization                 51.08% (miss, 50 +-1)          50.97%
scan flush, four-state reset        pass, pass                     pass, pass
==================================  =============================  =============================

The worst setup path runs from ``tracker.valid[31]`` to
``tracker.started[27]``, +14.3 ps at SS. The worst hold path in both
modes is the scan hop from ``tracker.entry_fields[14].line_field[27]``
to ``replays.slots[0][2]``, +4.3 ps at FF (``runs/r33_worst_paths.txt``).

The SRAM figures come from ``runs/r32_sram_inputs.tcl`` on R33b's final
database with the sign-off's SS and FF parasitics. Every SRAM input is
checked against the derated 55 ps.

=====================  ==============================================  ===========  ==========================================  ===========
macro                  worst setup pin at SS                           setup at SS  worst hold pin at FF                        hold at FF
=====================  ==============================================  ===========  ==========================================  ===========
fakeram_256x64         ``directory.g_ram[0]`` ``addr_in[7]``            +83.3 ps     ``directory.g_ram[4]`` ``addr_in[0]``        +9.5 ps
fakeram7_64x256        ``line_buffer.g_lane[1]`` ``ce_in``              +376.0 ps    ``line_buffer.g_lane[0]`` ``wd_in[197]``     +7.1 ps
fakeregfile_64x64      ``tracker.payload_ram`` ``raddr_in[1]``          +202.7 ps    ``tracker.payload_ram`` ``wdata_in[16]``     +6.3 ps
=====================  ==============================================  ===========  ==========================================  ===========

The rule check (``runs/r33_rule_check.txt``) missed its landing item
alone: 593 trunk wires below M6 beyond the 0.12 um allowance, on 195 of
the 247 trunk nets, against 578 after R33's trunk session. The repair
stage of R33b therefore changed a few trunk landings, where R33's first
round had changed none. The count is below R30's 1,793 but not zero.

The utilization check missed one item: the synthesized cells and the
macros take 51.08% of the core, one point and 0.08 over the 50% at
which the outline was fixed at RTL freeze (R32: 50.97%). The RTL
repairs of releases 1.5 and 1.6 grew the synthesized cells from the
freeze's 9,397 um2, and the outline stays as fixed. Every other item of
that check passes.

The scan flush shifted through all 16 chains of the routed netlist
(9,972 scan flops) in 1,342 shift cycles with no chain missed, and the
four-state check simulated the RTL and the synthesized netlist and
passed::

    rtl: core_ready read at 1688.300 ns, 1392 clk cycles after release
    netlist: core_ready read at 1688.300 ns, 1392 clk cycles after release
    FOUR-STATE PASS

``make own-checks-bad`` reported that every check failed on its bad
input. ``make signoff`` ends with an error, because the rule check and
the utilization check each miss an item.


The floorplan check of CI (``make place-check``) held the present
synthesized netlist to the same 50% +-1 and would have failed on main
from commit 2742a92 on: run by hand on R33b's placed database it read
"MISS utilization at floorplan 51.1 % (50 +-1)". Commit 4582ce7 holds
the outline to the utilization at RTL freeze instead, 50.0% from the
9,397 um2 of specification, section 10.1, and prints the present
netlist's 51.08% beside it; with a freeze area of 12,000 um2 given as a
bad input it fails ("MISS utilization at RTL freeze 57.0 % (50 +-1)").
The drift itself stays listed under the utilization check.

6 Release run
=============

``signoff run signoff/io_home_agent.toml --release -j 8 --out
build/signoff_release`` ran from a second clone of 2b5e9be beside the
locked limits, with R33b's build linked in and the make's
``runs/signoff.csv`` copied over. It ended **SIGNOFF PASS** with 29
checks passed, the lock check 2 of 2 and the record check 21 of 21
(``runs/r33_signoff.txt``, second part), in about 35 min beside other
runs.

7 Not run or not checked
========================

- One clean ``make signoff`` at 2b5e9be: R33b's stages through the
  signal route are R33's at a5f97f5.
- The integration notes were not measured again on R33b; they keep
  R32's figures.
- The repair stage of R33b changed a few trunk landings (578 after the
  trunk session, 593 on the final database); which round, which trunks
  and why was not traced.
