..
   ===========================================================================
   r34_release_run.rst          R34 clean make of release 1.6
   ===========================================================================

======================
R34 clean make
======================

R34 is ``make signoff CORES=12 FLOW_CORES=12 SIGNOFF_FLAGS=--record``
from a clean clone of commit 8eecc08 with an empty build folder, on 12
threads, run once from synthesis to the views without a stop
(2 h 56 min to GDS). It is the one clean make that release 1.6 lacked:
R33 and R33b (``runs/r33_release_run.rst``) laid the same design out in
two parts at two commits. Commit 8eecc08 differs from 2b5e9be, the
commit of release 1.6, in records, documents and the floorplan check of
CI (``scripts/check_floorplan.tcl``), which no stage of ``make signoff``
reads, so the stages ran the design, constraints and flow of 2b5e9be.
After the make, ``signoff run --release`` ran on R34's build from a
second clone of 8eecc08 (section 4).

1 Stages
========

Every stage repeated R33 and R33b. The synthesized netlist differs from
R33's only in the clone's path in the source attributes of the scan
flops, and the figures below, taken from R34's logs and reports, equal
those of R33 through the signal route and those of R33b from the repair
stage on.

===================================  =====================  ===================
figure                               R34                    R33 and R33b
===================================  =====================  ===================
synthesized cells                    71,386                 71,386 (R33)
global route, setup and hold         +34.8 and -11.9 ps     same (R33)
global route, overflow               75                     75 (R33)
trunk session, long landings         578 (178.5 um)         578 (178.5 um, R33)
signal route, markers after pass 30  19                     19 (R33)
held nets unchanged                  346 of 346             346 of 346 (R33)
repair rounds, nets routed           706, 23, 5             706, 23, 5 (R33b)
repair rounds, kept nets changed     579, 29, 0             579, 29, 0 (R33b)
repair rounds, setup (extracted)     +14.1, +6.8, +14.3 ps  same (R33b)
repair rounds, hold (extracted)      +1.6, +5.0, +5.0 ps    same (R33b)
repair rounds, slew misses           2, 2, 0                2, 2, 0 (R33b)
cells after the repair stage         86,190                 86,190 (R33b)
===================================  =====================  ===================

The synthesized netlist is the same as R33's but for the clone's path
in the source attributes of the scan flops. Global placement followed
the same iterations (HPWL 405,691,881 at iteration 262 in both), the
tree stage's summary and the global route's and the repair stage's
summaries match those of R33 and R33b line for line apart from paths
and run times, and the signal route's detailed-route report is the same
file as R33's (16 spacing and 1 end-of-line markers against the
keep-outs and 2 shorts between signal nets, which the first repair
round's route cleared). The rule check on R34's trunk database (``make
rule-check CHECK_ODB=.../5_1_grt.odb``) read 578 long landings on 194
nets, R33's figure, and every one of the 346 held nets came back from
the signal route with its wires unchanged::

    hold: 346 routed nets held fixed as special nets, 37770 shapes, 25331 guides set aside, 0 left free
    hold: 346 held nets released with their own wires unchanged

The repair stage's own checks on its extracted route read, round by
round, what R33b's read::

    eco check: func   setup    14.1 ps  hold     1.6 ps  slew    2  capacitance    0  misses: slew
    eco check: func   setup     6.8 ps  hold     5.0 ps  slew    2  capacitance    0  misses: slew
    eco check: func   setup    14.3 ps  hold     5.0 ps  slew    0  capacitance    0  misses: none
    eco check: shift  setup   630.5 ps  hold     5.0 ps  slew    0  capacitance    0  misses: none

R34's ``6_final.def`` and ``6_final.v`` have the same MD5 sums as
R33b's (7db7c689... and c2a01c9e...), so the layout of release 1.6 is
reproduced by one clean make. The make took 2 h 56 min from synthesis
to GDS on an otherwise idle machine: synthesis 4 min, floorplan and
placement 8 min, the tree 12 min, the global route and trunk session
28 min (trunk route 14.7 min), the signal route 49 min, the repair
stage's three rounds 73 min and fill and GDS 1 min. The sign-off took
34 min and the own checks and the views 27 min.

2 Sign-off
==========

The sign-off (``runs/r34_signoff.txt``, first part) ended **SIGNOFF
PASS** with 28 checks passed, and frozen, antenna, rebuilt, levels,
faults and record not applicable. The clone lies beside the locked
limits, so the lock check ran and passed 2 of 2. The figures are
recorded in ``runs/signoff.csv``.

The table gives R34's figures, which equal R33b's in every item of
the sign-off's report apart from run times.

==================================  =============================
figure                              R34
==================================  =============================
verdict                             SIGNOFF PASS, 28 passed
setup at SS                         +14.3 ps
hold at FF, both modes              +4.3 ps
SRAM inputs, setup at SS            +83.3 ps
SRAM inputs, hold at FF             +6.3 ps
power on the workload, TT           58.39 mW
IR drop, VDD and VSS                1.46% and 1.97%
write interval, latency             2.0 cycles, 6 cycles
shared-write ratio                  1.0968
die area                            38,071 um2
cells after the repair stage        86,190 (5,085 hold buffers)
==================================  =============================

The worst setup path runs from ``tracker.valid[31]`` to
``tracker.started[27]``, +14.3 ps at SS. The worst hold path in both
modes is the scan hop from ``tracker.entry_fields[14].line_field[27]``
to ``replays.slots[0][2]``, +4.3 ps at FF (``runs/r34_worst_paths.txt``).

The SRAM figures come from ``runs/r32_sram_inputs.tcl`` on R34's final
database with the sign-off's SS and FF parasitics, against the derated
55 ps. Each line gives the worst pin of the macro type.

=====================  ==============================================  ===========  ==========================================  ===========
macro                  worst setup pin at SS                           setup at SS  worst hold pin at FF                        hold at FF
=====================  ==============================================  ===========  ==========================================  ===========
fakeram_256x64         ``directory.g_ram[0]`` ``addr_in[7]``            +83.3 ps     ``directory.g_ram[4]`` ``addr_in[0]``        +9.5 ps
fakeram7_64x256        ``line_buffer.g_lane[1]`` ``ce_in``              +376.0 ps    ``line_buffer.g_lane[0]`` ``wd_in[197]``     +7.1 ps
fakeregfile_64x64      ``tracker.payload_ram`` ``raddr_in[1]``          +202.7 ps    ``tracker.payload_ram`` ``wdata_in[16]``     +6.3 ps
=====================  ==============================================  ===========  ==========================================  ===========

3 Own checks
============

``make -k own-checks`` inside the make gave the results below
(``runs/r34_rule_check.txt`` for the rule check).

=====================  ==============================================
check                  R34
=====================  ==============================================
rule check             1 of 23 items missed: 593 trunk wires below M6
                       beyond 0.12 um (186.2 um on 195 of 247 nets);
                       off-track 0 of 5,456, reserved-track and
                       spacing 0 of 15,775
core skew              46.1 ps at SS, 31.0 ps at FF (pass)
port registers         22.8 ps at SS, 16.6 ps at FF (pass)
SLVT share             7.56% of 81,072 cells (pass)
utilization            1 of 7 items missed: 51.08% against 50% +-1
scan flush             16 chains, 9,972 flops, 1,342 shift cycles (pass)
four-state reset       FOUR-STATE PASS
=====================  ==============================================

The rule check misses as R33b's did: 593 long landings, against 578
after the trunk session, so the repair stage changes a few landings.
The utilization check misses for the reason given in
``signoff/pending``. ``make own-checks-bad`` reported that every check failed on its bad
input (``check-bad-inputs: every check failed on its bad input``).
``make signoff`` ended with status 2, because these two checks miss an item each.

4 Release run
=============

``signoff run signoff/io_home_agent.toml --release -j 8 --out
build/signoff_release`` ran from a second clone of 8eecc08 beside the
locked limits, with R34's build linked in and the make's
``runs/signoff.csv`` copied over (the make had written the same
figures as the committed file, so it was unchanged). It ended
**SIGNOFF PASS** with 29 checks passed, the lock check 2 of 2 and the
record check 21 of 21 (``runs/r34_signoff.txt``, second part), in 34
min while the make's own checks and views ran.

5 Not run or not checked
========================

- The cause of the 15 landings that the repair stage adds (578 after
  the trunk session, 593 on the final database) was not traced, as in
  R33b.
- The rule check and the utilization check each miss one item
  (``signoff/pending``); neither is closed by this run.
- The SRAM input figures and the worst paths were extracted after the
  make from its own reports and database; they are not part of the
  make.
