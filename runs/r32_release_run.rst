..
   ===========================================================================
   r32_release_run.rst          R32 release run of release 1.5
   ===========================================================================

======================
R32 release run
======================

R32 is the first layout of the repaired RTL of release 1.5
(``runs/r32_rtl_repairs.rst``) with the SRAM checks derated. It is
``make signoff CORES=12 FLOW_CORES=12 SIGNOFF_FLAGS=--record`` from a
clean clone of commit 3319a71 with an empty build folder, on 12
threads, and it differs from R30 in every stage, from synthesis on. Its
repair stage needed a third round, which the flow of 3319a71 did not
make, so the run went on from the stage's last step at commit a3f0bdb
(section 2). After it, ``signoff run --release`` ran on the same build
with its own output folder (section 4). R32 is the release run of
release 1.5.

1 First attempt, R32a
=====================

R32a, the same make from a clean clone of 27222af, stopped after 13
minutes in detailed placement. The legalizer had left no violation, and
the detailed placer's improvement pass then moved a padded cell::

    [INFO DPL-0312] Found 1 edge spacing violations and 1 padding violations.
    [WARNING DPL-0011] Padding check failed (1).
     _122336_
    [ERROR DPL-0033] detailed placement checks failed.

Commit 3319a71 turns the pass off (``ENABLE_DPO = 0``) and keeps the
legalized placement. The pass had shortened the wire length by 2.0%.

2 Stages
========

The stage figures are set beside R30's below.

=====================================  ==================  ==================
figure                                 R32                 R30
=====================================  ==================  ==================
synthesized cells                      71,083              not recorded
tree stage, setup and hold (estimate)  -73.5 and -10.9 ps  -12.5 and -16.4 ps
global route, setup and hold           +4.2 and -2.3 ps    +39.3 and -1.6 ps
global route, overflow                 30                  66
trunk session, violations left         8, 7 against the    5, all against
                                       bands               the bands
signal route, passes to zero           8 (53.6 min)        9 (54.5 min)
repair stage, rounds                   3                   1
repair stage, nets routed              948, 60 and 9       276
repair stage, kept nets changed        524, 31 and 5       362 of 78,278
cells after the repair stage           85,149 (4,355       82,349 (4,094
                                       hold buffers)       hold buffers)
=====================================  ==================  ==================

The signal route's counts after each pass were 42,002, 6,196, 4,367,
528, 70, 31, 31 and 0. The repair stage's own checks on its extracted
route read as follows, one pair of lines a round::

    eco check: func   setup   -25.0 ps  hold    -1.2 ps  slew    0  capacitance    0  misses: setup,hold
    eco check: shift  setup   746.8 ps  hold    -1.2 ps  slew    0  capacitance    0  misses: hold
    eco check: func   setup    10.0 ps  hold    -0.3 ps  slew    0  capacitance    0  misses: hold
    eco check: shift  setup   746.8 ps  hold    -0.3 ps  slew    0  capacitance    0  misses: hold
    eco check: func   setup    10.0 ps  hold     5.0 ps  slew    0  capacitance    0  misses: none
    eco check: shift  setup   746.8 ps  hold     5.0 ps  slew    0  capacitance    0  misses: none

Each round times the nets it changes on global routes. Round 1 read
+14.6 ps of setup after its repair, where the route then gave -25.0 ps
on the same endpoints (``tracker.tail[25]`` and ``tracker.tail[28]``).
Its worst path runs from ``tracker.step[30][2]`` through the release
choice and the eviction's line check (``parked_conflict``) to every
tail bit, and two of its wires took 62 and 97 ps on the extracted
route. Round 2 met setup with five threshold swaps and left the hold of
``axi_port.w_skid_strobe[3]`` at -0.3 ps, where it had read +5.0 ps
before routing. Commit a3f0bdb adds a third round with the same
settings where the second leaves a miss, and changes no stage before
it. The make of 3319a71 was stopped after round 2, and the rest ran in
the same clone at a3f0bdb:
``make eco-round3`` and ``make eco-checks3``, the stage's last step
(``do-5_route`` and its summary) as the recipe gives it, and then
``make -o build/io_home_agent/5_route.odb signoff CORES=12
FLOW_CORES=12 SIGNOFF_FLAGS=--record``. The floorplan stage hashes
``doc/interface.rst`` for the pin order, and that document had changed
after 3319a71 in sections 5 and 6 only, so the clone kept the text of
3319a71 for it and no earlier stage ran again. A clean make at a3f0bdb
would run the three rounds in one stage; that make was not run.

3 Sign-off and own checks
=========================

The sign-off (``runs/r32_signoff.txt``, first part) ended **SIGNOFF
PASS** with 28 checks passed and frozen, antenna, rebuilt, levels,
faults and record not applicable. The clone lies beside the locked
limits, so the lock check ran and passed 2 of 2. The figures are
recorded in ``runs/signoff.csv``. The table sets R32 beside R30.

==================================  =============================  =============================
figure                              R32                            R30
==================================  =============================  =============================
verdict                             SIGNOFF PASS, 28 passed        SIGNOFF PASS, 27 passed
setup at SS                         +10.0 ps                       +11.8 ps
hold at FF, both modes              +3.4 ps                        +0.03 ps
hold at SS, func and shift          +21.7 and +18.8 ps             +14.4 and +6.3 ps
SRAM inputs, setup at SS            +95.7 ps                       not recorded
SRAM inputs, hold at FF             +7.0 ps                        not recorded
power on the workload, TT           58.32 mW                       57.49 mW
IR drop, VDD and VSS                1.46% and 1.98%                1.46% and 1.97%
shared-write ratio                  1.0968                         1.0968
timed endpoints                     46,261                         45,258
rule check, long trunk landings     1,936 (1,012.0 um, 230 nets)   1,793 (914.6 um, 219 nets)
rule check, every other item        pass                           pass
core skew, SS and FF                45.7 and 29.1 ps               45.3 and 30.5 ps
port registers from the mean        24.6 and 14.6 ps               24.6 and 15.5 ps
SLVT share                          7.19% of 80,031                7.78% of 77,231
scan flush, four-state reset        pass, pass                     pass, pass
==================================  =============================  =============================

The worst setup path runs from ``tracker.step[30][2]`` to
``tracker.tail[25]``, +10.0 ps at SS. The worst hold path in both modes
is the scan hop from ``snoops.active[11]`` to ``snoops.data_job[11]``,
+3.4 ps at FF (``runs/r32_worst_paths.txt``).

The SRAM figures come from ``runs/r32_sram_inputs.tcl``, which reports
the worst setup and hold slack over the input pins of each macro master
with the mode ``func`` constraints on the sign-off's SS and FF
parasitics. Every SRAM input is checked against 55 ps of setup and of
hold (the typical 50 ps with the 10% check derate, read as ``library
hold time 55.0`` on a hold path). The worst at FF:

=====================  ==========================================  ===========  ===========
macro                  worst hold pin at FF                        hold at FF   setup at SS
=====================  ==========================================  ===========  ===========
fakeram_256x64         ``directory.g_ram[4]`` ``wd_in[30]``         +8.1 ps      +95.7 ps
fakeram7_64x256        ``line_buffer.g_lane[1]`` ``wd_in[33]``      +7.3 ps      +387.8 ps
fakeregfile_64x64      ``tracker.payload_ram`` ``wdata_in[8]``      +7.0 ps      +318.8 ps
=====================  ==========================================  ===========  ===========

The rule check (``runs/r32_rule_check.txt``) missed its landing item
alone: 1,936 trunk wires below M6 beyond the 0.12 um allowance, on 230
of the 237 trunk nets, against R30's 1,793 on 219 of 224. The repaired
RTL gave a different tree, and this route left more long landings than
R30's; no landing method was run on R32. ``make signoff`` therefore
ended with status 2. Every own check failed on its bad input (``make
own-checks-bad``). The four-state check simulated the RTL and the
synthesized netlist and passed::

    netlist: build/io_home_agent/1_2_yosys.v
    netlist: core_ready read at 1688.300 ns, 1392 clk cycles after release
    netlist: checked 1621 clk cycles from 18.300 ns to 1923.936 ns
    FOUR-STATE PASS

Run on a checkout without a build folder (``bash
scripts/four_state_reset.sh`` at 27222af), the same script now fails
after the RTL part, as it must::

    rtl: checked 1621 clk cycles from 18.300 ns to 1923.936 ns
    netlist: none found (build/io_home_agent/1_synth.v or 1_2_yosys.v); run synthesis first
    FOUR-STATE FAIL

The script of release 1.4, run the same way on a checkout of dbb472a
without a build folder, printed the two ``rtl:`` lines and then
FOUR-STATE PASS with exit status 0, having simulated no netlist.
The views were written one corner a session and each was read back
(``views: every view in build/io_home_agent/views was written and read
back``). In mode ``shift`` they time 9,949 of 9,949 scan hops at SS and
FF, and in mode ``func`` the 16 chain heads behind the cut scan inputs
are the only unconstrained endpoints. The LEF linked in a chip netlist
with 2,369 of 2,369 ports on a pin.

4 Release run
=============

``signoff run --release`` on R32's build, with its own output folder
and 8 cores, took 23 min and ended **SIGNOFF PASS** with 29 checks
passed (``runs/r32_signoff.txt``, second part). It ran from a clone of
commit 1a5af55, which lies beside the locked limits, reads R32's build
folder and holds the ``runs/signoff.csv`` that the make's sign-off had
written. Its bench, coverage and mutant checks therefore ran with every
directed test of release 1.5, the three from the design review
included: bench 16 of 16, coverage passed, mutants passed. Its lock
check passed 2 of 2 items and its record check 21 of 21. R32 is the
release run of release 1.5, which is commit 1a5af55.

5 Not run
=========

A clean ``make signoff`` at a3f0bdb, which would run the three repair
rounds in one stage, was not run. No trunk landing method was tried on
R32. The views' figures of the integration notes are R32's where R32's
outputs hold them, as the notes say.
