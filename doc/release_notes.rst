..
   ===========================================================================
   release_notes.rst           io_home_agent releases 1.0 to 1.6
   ===========================================================================

=================================
io_home_agent release notes
=================================

1 Release 1.6
=============

Release 1.6 of the io_home_agent is commit 2b5e9be. The sign-off command
passes it: the sign-off of its layout ended SIGNOFF PASS, from one clean
make. Two items of the project's own checks stay open (section 1.2), so
the block is signed off by the command but the deliverable is not
complete.

Against release 1.5 the RTL repairs two APB waits during a core reset,
each with a directed test that fails on release 1.5 and passes on 1.6
(``runs/r33_apb_core_reset.rst``):

- after an APB reset during a core reset, every access waited for the
  core's release and one handshake;
- during a core reset, a configuration write waited for the transfer
  that an earlier write had started, until the core's release.

CTRL, RX_CREDITS and ECC_INJECT are now registers of their own, copied
into the configuration word when a transfer starts, and the APB side
answers from its reset values at once when it sees the core in reset. A
third test covers an APB reset inside the core's release with a word in
flight (specification, section 4.3). The flow holds every clock trunk
fixed with keep-outs through the signal route, so the trunk session's
landings reach the final block, and the repair stage sizes up a scan
flop that drives a slew miss.

The layout is R34 (``runs/r34_release_run.rst``), ``make signoff
CORES=12 FLOW_CORES=12 SIGNOFF_FLAGS=--record`` from a clean clone of
commit 8eecc08 with an empty build folder, run once without a stop.
Commit 8eecc08 adds records, documents and the floorplan check of CI to
2b5e9be, and no stage of the make reads them. R34's final database and
netlist are identical to those of R33b, the layout that this release
first reported, which had been made in two parts at commits a5f97f5 and
2b5e9be (``runs/r33_release_run.rst``):

- ``signoff run --record`` (the make's sign-off): SIGNOFF PASS, 28
  checks passed, the lock check 2 of 2 (``runs/r34_signoff.txt``).
- ``signoff run --release`` on the same build, from a second clone of
  8eecc08: SIGNOFF PASS, 29 checks passed, the lock check 2 of 2 and
  the record check 21 of 21, with the bench of release 1.6
  (``runs/r34_signoff.txt``, second part).

1.1 Checks passed
-----------------

The sign-off of R34 passes the checks listed below.

========================  =====================================================
check                     what passed
========================  =====================================================
lock, design              locked limits unchanged, design description
bench, coverage,          16 of 16 bench items, 99.9% of lines and 99.6% of
mutants                   branches, 30 of 30 and 20 of 20 mutants caught
gatesim, equiv, rtl       gate-level simulation, equivalence of synthesis, RTL
                          comparison of the routed netlist (7 of 7)
structure, crossings      netlist structure, clock-domain crossings
placement, macros, grid   placement, macro views, power grid connection
routing, drc, lvs         routing, the kit's rules, layout against netlist
corners, parasitics       corner set, extraction
slack, electrical         setup +14.3 ps at SS, hold +4.3 ps at FF in both
                          modes, no slew, capacitance or fanout miss
power                     58.4 mW at TT on the sustained workload (estimate,
                          typical-only macro views)
ir                        1.46% on VDD and 1.97% on VSS at TT, fed under the
                          assumed bumps (estimate, as for power)
clocks, sdc, constrained  clock tree, port skew, constraints and exceptions
exceptions
goals                     write interval 2.0, write latency 6, shared-write
                          ratio 1.097, die area 38,071 um2
========================  =====================================================

Of the project's own checks, the skew (46.1 ps at SS, 31.0 ps at FF),
SLVT share (7.56%), scan flush and four-state reset checks pass, the
utilization check misses one item and the rule check misses one item.
The worst SRAM input keeps +83.3 ps of setup at SS and +6.3 ps of hold
at FF against the derated 55 ps.

1.2 Open items
--------------

The open items are listed below with their figures and causes.

=======================  ==========================  =====================================
item                     figure (run)                cause
=======================  ==========================  =====================================
trunk landings (rule     593 wires below M6 beyond   the trunk session lands from the M6
check)                   0.12 um (R34), the best     track its route arrives on; the
                         so far (R30 1,793)          signal route now keeps them
outline utilization      51.08% of the core against  the RTL repairs after the freeze
(own check)              50% +-1 (R34)               grew the synthesized cells, and the
                                                     outline stays fixed
=======================  ==========================  =====================================

1.3 Views delivered
-------------------

``make views`` built the views of section 7.3 from R34's final
database and read each back with the tool that will use it. The
integration notes (``doc/integration.rst``) give R34's clock, model,
power and IR figures.

2 Release 1.5
=============

Release 1.5 of the io_home_agent is commit 1a5af55. Its design and flow
are those of commit a3f0bdb, and its bench adds the tests that the
design review of the change asked for. The sign-off command passes it:
the release run's sign-off and its release bars both ended SIGNOFF
PASS. One item of the project's own rule check stays open (section
2.2), so the block is signed off by the command but the deliverable is
not complete.

Against release 1.4 the RTL repairs five faults, each with a directed
test that fails on release 1.4 and passes on 1.5
(``runs/r32_rtl_repairs.rst``):

- a full-line write whose last W beat met the owner's first data flit
  sent a write-back request without its data;
- an RX_CREDITS field of zero returned no initial credits;
- sibling updates took every free entry and lookup slot ahead of AXI
  requests, and updates that waited for the eviction entry woke lowest
  entry first, so both could wait without bound (specification,
  sections 2.3 and 6, and the interface document, section 6, give the
  new order and its bounds);
- from the assertion of ``rst_n`` until the ports opened, the APB copies
  of the counters, logs and POISON read zero and RC reads stalled;
- an APB reset could rewrite the configuration word while the core was
  capturing it.

The constraints derate the SRAM macros' setup and hold checks by 10%,
so every SRAM input is timed against 55 ps, where release 1.4 timed it
against the typical 50 ps. The four-state check fails when it finds no
synthesized netlist. The flow keeps the legalized placement without the
detailed placer's improvement pass, and the repair stage after routing
makes a third round where the second leaves a miss.

The release run (R32, ``runs/r32_release_run.rst``) was ``make
signoff`` from a clean clone of 3319a71 with an empty build folder, on
12 threads, through the second round of the repair stage, and from
there at a3f0bdb with the third round, through GDS, the sign-off, the
own checks and the views:

- ``signoff run --record`` (the make's sign-off): SIGNOFF PASS, 28
  checks passed, the lock check 2 of 2 (``runs/r32_signoff.txt``).
- ``signoff run --release`` on the same build, from a clone of 1a5af55:
  SIGNOFF PASS, 29 checks passed, the lock check 2 of 2 and the record
  check 21 of 21, with the bench of 1a5af55 (``runs/r32_signoff.txt``,
  second part).

2.1 Checks passed
-----------------

The sign-off of R32 passes the checks listed below.

========================  =====================================================
check                     what passed
========================  =====================================================
lock, design              locked limits unchanged, design description
bench, coverage,          16 of 16 bench items, 99.9% of lines and 99.6% of
mutants                   branches, 30 of 30 and 20 of 20 mutants caught
gatesim, equiv, rtl       gate-level simulation, equivalence of synthesis, RTL
                          comparison of the routed netlist (7 of 7)
structure, crossings      netlist structure, clock-domain crossings
placement, macros, grid   placement, macro views, power grid connection
routing, drc, lvs         routing, the kit's rules, layout against netlist
corners, parasitics       corner set, extraction
slack, electrical         setup +10.0 ps at SS, hold +3.4 ps at FF in both
                          modes, no slew, capacitance or fanout miss
power                     58.3 mW at TT on the sustained workload (estimate,
                          typical-only macro views)
ir                        1.46% on VDD and 1.98% on VSS at TT, fed under the
                          assumed bumps (estimate, as for power)
clocks, sdc, constrained  clock tree, port skew, constraints and exceptions
exceptions
goals                     write interval 2.0, write latency 6, shared-write
                          ratio 1.097, die area 38,071 um2
record (release bars)     21 of 21 recorded figures repeated
========================  =====================================================

Of the project's own checks, the skew (45.7 ps at SS, 29.1 ps at FF),
SLVT share (7.19%), utilization, scan flush and four-state reset checks
pass, and the rule check misses one item. The worst SRAM input keeps
+95.7 ps of setup at SS and +7.0 ps of hold at FF against the derated
55 ps.

2.2 Open items
--------------

The open item is listed below with its best figure and its cause.

=======================  ==========================  =====================================
item                     figure (run)                cause
=======================  ==========================  =====================================
trunk landings (rule     1,936 wires below M6        the signal and repair routes move trunk
check)                   beyond 0.12 um (R32); best  wires near their pins after the trunk
                         1,793 on release 1.4 (R30)  session; seven methods recorded
=======================  ==========================  =====================================

Two APB accesses can still wait for the core: after an APB reset during
a core reset the port answers only after the core's release, and a
configuration write waits for a transfer in flight (interface document,
section 5). The README lists them with the other known weaknesses.

2.3 Views delivered
-------------------

``make views`` built the views of section 7.3 from R32's final database,
one timing view a session and corner, and read each back with the tool
that will use it. In mode ``shift`` they time 9,949 of 9,949 scan hops
at SS and FF, and in mode ``func`` the only unconstrained endpoints are
the 16 chain heads behind the cut scan inputs. The integration notes
(``doc/integration.rst``) give R32's clock, model, power and IR figures
where R32's outputs hold them.

3 Release 1.4
=============

Release 1.4 of the io_home_agent is the design and flow of commit
dbb472a. The sign-off command passes it: the release run's sign-off
and its release bars both ended SIGNOFF PASS. One item of the project's
own rule check stays open (section 3.2), so the block is signed off by
the command but the deliverable is not complete.

The release run (R30, ``runs/r30_release_run.rst``) was ``make
signoff`` from a clean clone of dbb472a with an empty build folder, on
12 threads. It ran from synthesis through routing, the repair stage
after routing in one round, fill and GDS, the sign-off, the own checks
and the views without a stop, in 3 h 22 min, part of it beside trial
routes:

- ``signoff run --record`` (the make's sign-off): SIGNOFF PASS, 27
  checks passed (``runs/r30_signoff.txt``). Its lock check did not
  apply, since the clone had no copy of the locked limits beside it.
- ``signoff run --release`` on the same build: SIGNOFF PASS, 29 checks
  passed, the lock check with 2 of 2 items and the record check with 21
  of 21 (``runs/r30_signoff.txt``, second part).

Against release 1.3 the shift-mode constraints hold ``scan_en`` at 1
on the scan flops' SE pins instead of its port. OpenSTA then times
every scan hop through the kit's clock gates, so the tree stage's
shift-mode hold repair sees them all and the views' read-back times
9,804 of 9,804 hops in mode ``shift`` (integration notes, section 8.1).
The database differs from R27's in every stage from the tree stage on.
Setup at SS went from +8.6 to +11.8 ps, the worst hold at FF from +3.2
to +0.03 ps, and the long trunk landings from 1,852 to 1,793.

3.1 Checks passed
-----------------

The sign-off of R30 passes the checks listed below.

========================  =====================================================
check                     what passed
========================  =====================================================
lock, design              locked limits unchanged (release run), design
                          description
bench, coverage,          16 of 16 bench items, 99.9% of lines and 99.5% of
mutants                   branches, 30 of 30 and 20 of 20 mutants caught
gatesim, equiv, rtl       gate-level simulation, equivalence of synthesis, RTL
                          comparison of the routed netlist (7 of 7)
structure, crossings      netlist structure, clock-domain crossings
placement, macros, grid   placement, macro views, power grid connection
routing, drc, lvs         routing, the kit's rules, layout against netlist
corners, parasitics       corner set, extraction
slack, electrical         setup +11.8 ps at SS, hold +0.03 ps at FF in both
                          modes, no slew, capacitance or fanout miss
power                     57.5 mW at TT on the sustained workload (estimate,
                          typical-only macro views)
ir                        1.46% on VDD and 1.97% on VSS at TT, fed under the
                          assumed bumps (estimate, as for power)
clocks, sdc, constrained  clock tree, port skew, constraints and exceptions
exceptions
goals                     write interval 2.0, write latency 6, shared-write
                          ratio 1.097, die area 38,071 um2
record (release bars)     21 of 21 recorded figures repeated
========================  =====================================================

Of the project's own checks, the skew (45.3 ps at SS, 30.5 ps at FF),
SLVT share (7.78%), utilization, scan flush and four-state reset checks
pass, and the rule check misses one item. The worst hold path, a scan
hop inside the tracker, meets its target with 0.03 ps to spare, so a
chip team that adds hold margin of its own will see it first.

3.2 Open items
--------------

The open item is listed below with its best figure and its cause.

=======================  ==========================  =====================================
item                     best figure (run)           cause
=======================  ==========================  =====================================
trunk landings (rule     1,793 wires below M6        the signal and repair routes move trunk
check)                   beyond 0.12 um (R30)        wires near their pins after the trunk
                                                     session; confined to holes at the
                                                     pins, the trunk session itself leaves
                                                     94 to 174 and off-track shapes (R28,
                                                     R31); seven methods recorded
=======================  ==========================  =====================================

The repair stage after routing changed 362 kept nets besides the ones it
repaired. That is a property of the router, not a target, and the
README says what it means for a later metal-only change.

3.3 Views delivered
-------------------

``make views`` built the views of section 7.3 from R30's final database,
one timing view a session and corner, and read each back with the tool
that will use it. The integration notes (``doc/integration.rst``) give
R30's clock, model, power and IR figures.

4 Release 1.3
=============

Release 1.3 of the io_home_agent is the design and flow of commit
05af9fc. The sign-off command passes it: the release run's sign-off
and its release bars both ended SIGNOFF PASS. One item of the project's
own rule check stays open (section 4.2), so the block is signed off by
the command but the deliverable is not complete.

The release run (R27, ``runs/r27_release_run.rst``) was ``make
signoff`` from a clean clone of 05af9fc with an empty build folder, on
12 threads. It ran from synthesis through routing, the repair stage
after routing in one round, fill and GDS, the sign-off, the own checks
and the views without a stop, in 2 h 56 min:

- ``signoff run --record`` (the make's sign-off): SIGNOFF PASS, 28
  checks passed (``runs/r27_signoff.txt``).
- ``signoff run --release`` on the same build: SIGNOFF PASS, 29 checks
  passed, the record check among them with 21 of 21 items
  (``runs/r27_signoff.txt``, second part).

The flow is that of release 1.2, and R27's final DEF, netlist and SPEF
are identical to R26's. Two inputs of the sign-off changed. The locked
limits now add 0.1 mW to each register file's Liberty power for the IR
analysis, where they added 0.0 mW, which the sign-off does not take, so
power and IR drop ran at sign-off for the first time. The bench reads
the shared-write figure over whole periods of the steady state
(specification, section 14.1), which gives 1.097 on the same RTL where
the earlier window gave 1.130.

4.1 Checks passed
-----------------

The sign-off of R27 passes the checks listed below.

========================  =====================================================
check                     what passed
========================  =====================================================
lock, design              locked limits unchanged, design description
bench, coverage,          16 of 16 bench items, 99.9% of lines and 99.5% of
mutants                   branches, 30 of 30 and 20 of 20 mutants caught
gatesim, equiv, rtl       gate-level simulation, equivalence of synthesis, RTL
                          comparison of the routed netlist (7 of 7)
structure, crossings      netlist structure, clock-domain crossings
placement, macros, grid   placement, macro views, power grid connection
routing, drc, lvs         routing, the kit's rules, layout against netlist
corners, parasitics       corner set, extraction
slack, electrical         setup +8.6 ps at SS, hold +3.2 ps at FF in both
                          modes, no slew, capacitance or fanout miss
power                     57.5 mW at TT on the sustained workload (estimate,
                          typical-only macro views)
ir                        1.46% on VDD and 1.97% on VSS at TT, fed under the
                          assumed bumps (estimate, as for power)
clocks, sdc, constrained  clock tree, port skew, constraints and exceptions
exceptions
goals                     write interval 2.0, write latency 6, shared-write
                          ratio 1.097, die area 38,071 um2
record (release bars)     21 of 21 recorded figures repeated
========================  =====================================================

Of the project's own checks, the skew (45.8 ps at SS, 31.9 ps at FF),
SLVT share (7.62%), utilization, scan flush and four-state reset checks
pass, and the rule check misses one item.

4.2 Open items
--------------

The open item is listed below with its best figure and its cause.

=======================  ==========================  =====================================
item                     best figure (run)           cause
=======================  ==========================  =====================================
trunk landings (rule     1,852 wires below M6        the signal and repair routes move trunk
check)                   beyond 0.12 um (R26, R27)   wires near their pins after the trunk
                                                     session, which leaves 556 (R24); six
                                                     methods recorded
=======================  ==========================  =====================================

The repair stage after routing changed 361 kept nets besides the ones it
repaired. That is a property of the router, not a target, and the
README says what it means for a later metal-only change.

4.3 Views delivered
-------------------

``make views`` built the views of section 7.3 from R27's final database,
one timing view a session and corner, and read each back with the tool
that will use it. The integration notes (``doc/integration.rst``) give
R27's clock, model, power and IR figures.

5 Release 1.2
=============

Release 1.2 of the io_home_agent is the design and flow of commit
6db2e8d. It is **not signed off**: the release run's sign-off ended
SIGNOFF OPEN, the release bars fail on the open items of section 5.2,
and those items remain open.

The release run (R26, ``runs/r26_closing_run.rst``) was ``make
signoff`` from a clean clone of 6db2e8d with an empty build folder, on
12 threads. It ran from synthesis through routing, the repair stage
after routing in one round, fill and GDS, the sign-off, the own checks
and the views without a stop, in 3 h 01 min:

- ``signoff run --record`` (the make's sign-off): SIGNOFF OPEN, 25
  checks passed, with power, IR drop and the shared-write goal open
  under their pending rows (``runs/r26_signoff.txt``).
- ``signoff run --release`` on the same build: SIGNOFF FAIL, 26 checks
  passed (the record check among them, 20 of 20 items), with the
  shared-write goal failed and power and IR stopped on the locked macro
  power (``runs/r26_signoff.txt``, second part).

Against release 1.1 (R18) the routing stage routes the clock trunks
alone before the signal nets, with guide windows at their pins and M5
blocked outside them, and the trunk rule holds on every routing layer.
The long trunk landings went from 3,667 to 1,852, the repair stage
after routing needed one round instead of two and changed 361 kept
nets (R18 491 and 5 in its two rounds), and setup at SS went from +19.3 to +8.6 ps, with
hold at FF from +1.7 to +3.2 ps.

5.1 Checks passed
-----------------

The sign-off of R26 passes the checks listed below.

========================  =====================================================
check                     what passed
========================  =====================================================
lock, design              locked limits unchanged, design description
bench, coverage,          16 of 16 bench items, 99.9% of lines and 99.5% of
mutants                   branches, every drawn mutant caught
gatesim, equiv, rtl       gate-level simulation, equivalence of synthesis, RTL
                          comparison of the routed netlist (7 of 7)
structure, crossings      netlist structure, clock-domain crossings
placement, macros, grid   placement, macro views, power grid connection
routing, drc, lvs         routing, the kit's rules, layout against netlist
corners, parasitics       corner set, extraction
slack, electrical         setup +8.6 ps at SS, hold +3.2 ps at FF in both
                          modes, no slew, capacitance or fanout miss
========================  =====================================================

The checks of clocks, constraints (sdc, constrained) and exceptions pass
as well. Of the project's own checks, the skew (45.8 ps at SS, 31.9 ps
at FF), SLVT share (7.62%), utilization, scan flush and four-state reset
checks pass, and the rule check misses one item.

5.2 Open items
--------------

Each open item is listed below with its best figure and its cause.

=======================  ==========================  =====================================
item                     best figure (run)           cause
=======================  ==========================  =====================================
power, IR drop           not run by the sign-off;    the limits then gave each register
                         flow analysis 2.78% VDD,    file 0.0 mW, and the sign-off takes
                         2.18% VSS (R26)             only additions above zero
trunk landings (rule     1,852 wires below M6        the signal and repair routes move trunk
check)                   beyond 0.12 um (R26)        wires near their pins after the trunk
                                                     session, which leaves 556 (R24)
shared-write goal        1.109 (S03 patch; the RTL   the cycles of an entry's life outside
                         gives 1.130)                the round trip are port registers, a
                                                     timing fix and the pipeline
kept nets in the repair  361 of 78,316 (R26)         the router's repair passes tear up
route                                                every net in a window that still has
                                                     a violation
=======================  ==========================  =====================================

5.3 Views delivered
-------------------

``make views`` built the views of section 7.3 from R26's final database,
one timing view a session and corner, and read each back with the tool
that will use it. The integration notes (``doc/integration.rst``) give
R26's clock and model figures.

6 Release 1.1
=============

Release 1.1 of the io_home_agent is the design and flow of commit
cf9c759. It is **not signed off**: the release run's sign-off ended
SIGNOFF OPEN, the release bars fail on the open items of section 6.2, and
those items remain open.

The release run (R18, ``runs/r18_r19_closing_runs.rst``) was ``make
signoff`` from a clean clone of cf9c759 with an empty build folder, on
12 threads. It ran from synthesis through routing, the repair stage
after routing in two rounds, fill and GDS, the sign-off, the own checks
and the views without a stop:

- ``signoff run --record`` (the make's sign-off): SIGNOFF OPEN, 25
  checks passed, with power, IR drop and the shared-write goal open
  under their pending rows (``runs/r18_signoff.txt``).
- ``signoff run --release`` on the same build: SIGNOFF FAIL, 26 checks
  passed (the record check among them, 20 of 20 items),
  with the shared-write goal failed and power and IR stopped on the
  locked macro power (``runs/r18_signoff.txt``, second part).

Against release 1.0 (R12), setup at SS went from -7.2 ps to +19.3 ps,
shift-mode hold from -3.8 ps to +1.7 ps at FF and the slew misses from
17 pins to none, because the repair stage after routing now runs
through. The routed database up to detailed routing is the same as
R12's.

6.1 Checks passed
-----------------

The sign-off of R18 passes the checks listed below.

========================  =====================================================
check                     what passed
========================  =====================================================
lock, design              locked limits unchanged, design description
bench, coverage,          16 of 16 bench items, 99.9% of lines and 99.5% of
mutants                   branches, every drawn mutant caught
gatesim, equiv, rtl       gate-level simulation, equivalence of synthesis, RTL
                          comparison of the routed netlist (7 of 7)
structure, crossings      netlist structure, clock-domain crossings
placement, macros, grid   placement, macro views, power grid connection
routing, drc, lvs         routing, the kit's rules, layout against netlist
corners, parasitics       corner set, extraction
slack, electrical         setup +19.3 ps at SS, hold +1.7 ps at FF in both
                          modes, no slew, capacitance or fanout miss
========================  =====================================================

The checks of clocks, constraints (sdc, constrained) and exceptions pass
as well. Of the project's own checks, the skew (47.1 ps at SS, 33.4 ps
at FF), SLVT share (7.64%), utilization, scan flush and four-state reset
checks pass, and the rule check misses one item.

6.2 Open items
--------------

Each open item is listed below with its best figure and its cause.

=======================  ==========================  =====================================
item                     best figure (run)           cause
=======================  ==========================  =====================================
power, IR drop           not run by the sign-off;    the limits then gave each register
                         flow analysis 2.79% VDD,    file 0.0 mW, and the sign-off takes
                         2.22% VSS (R18)             only additions above zero
trunk landings (rule     3,667 wires below M6        the router's choice of track and access
check)                   beyond 0.12 um (R18)        point, which guides only steer; the
                                                     trunk session after the release
                                                     commit is recorded in section 6.4
shared-write goal        1.109 (S03 patch; the RTL   the cycles of an entry's life outside
                         gives 1.130)                the round trip are port registers, a
                                                     timing fix and the pipeline
=======================  ==========================  =====================================

6.3 Views delivered
-------------------

``make views`` built the views of section 7.3 from R18's final database
and read each back with the tool that will use it. The integration notes
(``doc/integration.rst``) give R18's clock and model figures.

6.4 Runs after release 1.1
--------------------------

The head of the project routes the trunks alone before the signals
(commit e10f8c5 and after), to take the trunk landings below M6 to
their pins. Run R19, ``make signoff`` from a clean clone of e10f8c5,
routed the trunks and then the signals to no violation, but the router
crashed writing the signal route back (``runs/r18_r19_closing_runs.rst``).
The rule that caused it is fixed in the trunk session. Routed again
that way (R19b), the block reached no router violation, with 1,872 long
trunk landings against R18's 3,667. The repair stage after routing and
the sign-off have not run on it. Release 1.2 (section 5) was cut
from commit 6db2e8d, after the held routes of R21 to R23 had been tried
and taken out again (``runs/r20_r22_held_routes.rst``).

7 Release 1.0
=============

Release 1.0 of the io_home_agent is the design and flow of commit
e7b5b56. It is **not signed off**: the release run's sign-off ended
SIGNOFF FAIL, and the items of section 7.2 are open.

The release run (R12, ``runs/r12_release_run.rst``) was ``make signoff``
from a clean clone of e7b5b56 with an empty build folder, on 12
threads. It ran from synthesis to a routed database with no router
violation in 2 h 51 min. The repair stage after routing then stopped on
a router error (DRT-1231), which ended the make before GDS. The routed
database was taken to fill, the final report and GDS by the stock
stages with the same commit and settings, and the sign-off ran on it:

- ``signoff run --record`` (configuration of commit a3dba32, equal to
  e7b5b56's): SIGNOFF OPEN, 23 checks passed, with slack, electrical,
  power, IR and goals open under their pending rows
  (``runs/r12_signoff.txt``).
- ``signoff run --release`` on the same build: SIGNOFF FAIL, 24 checks
  passed, with slack, electrical and goals failed and power and IR
  stopped on the locked macro power (``runs/r12_signoff.txt``, second
  part).

A later run of ``make signoff`` from a clean clone of commit 5a7f438
(R13, ``runs/r13_release_run.rst``) routed the block as R12 did and got
past R12's router error, but was stopped in the repair stage's route
before any sign-off, so release 1.0 stays at e7b5b56 with R12's results.

7.1 Checks passed
-----------------

The sign-off of R12 passes the checks listed below.

========================  =====================================================
check                     what passed
========================  =====================================================
lock, design              locked limits unchanged, design description
bench, coverage,          16 of 16 bench items, 99.9% of lines and 99.5% of
mutants                   branches, every drawn mutant caught
gatesim, equiv, rtl       gate-level simulation, equivalence of synthesis, RTL
                          comparison of the routed netlist (7 of 7)
structure, crossings      netlist structure, clock-domain crossings
placement, macros, grid   placement, macro views, power grid connection
routing, drc, lvs         routing, the kit's rules, layout against netlist
corners, parasitics       corner set, extraction
========================  =====================================================

The checks of clocks, constraints (sdc, constrained) and exceptions pass
as well, and at the release run the record check passes with every
figure within the record.

7.2 Open items
--------------

Each open item is listed below with its best figure and its cause.

=======================  ==========================  =====================================
item                     best figure (run)           cause
=======================  ==========================  =====================================
setup at SS              -7.2 ps, 14 endpoints,      the repair stage after routing, which
                         TNS -0.053 ns (R12)         closes the last misses on extracted
                                                     wires, stopped on DRT-1231 in R12 and
                                                     on trunk landings in R13; both causes
                                                     are fixed after the release commit
hold, shift mode         -3.8 ps at FF, 4            as for setup
                         endpoints (R12)
slew                     17 pins over 320 ps, worst  as for setup
                         342 ps (R12)
power, IR drop           not run by the sign-off;    the limits then gave each register
                         flow analysis 2.8% VDD,     file 0.0 mW, and the sign-off takes
                         2.2% VSS (R12)              only additions above zero
trunk landings (rule     3,667 wires below M6        the router's choice of track and access
check)                   beyond 0.12 um (R12)        point, which guides only steer; trunks
                                                     routed alone still leave 1,984
shared-write goal        1.109 (S03 patch; the RTL   the cycles of an entry's life outside
                         gives 1.130)                the round trip are port registers, a
                                                     timing fix and the pipeline
=======================  ==========================  =====================================

7.3 Views delivered
-------------------

``make views`` builds the views below from the final database and reads
each back with the tool that will use it. It ran on R12's database. None
of the views is committed.

=========================  ==================================================
view                       contents
=========================  ==================================================
GDS                        the merged layout as signed off
LEF abstract               outline, signal pins with layers, M9 supply pins,
                           obstructions that leave the reserved M6 and M7
                           tracks open
Liberty, SS, TT and FF     timing models, one session per corner
Verilog netlists           with and without supply connections
SPEF                       extracted parasitics
SDC                        the func and shift modes as signed off
=========================  ==================================================

The integration notes (``doc/integration.rst``) give the pins, tracks,
supplies, clocks, resets and scan chains of the block with R12's
figures.

7.4 Runs after release 1.0
--------------------------

The runs below, between releases 1.0 and 1.1, changed the repair stage
after routing.

==========  =========  ===================================================
run         commit     result
==========  =========  ===================================================
R15         67ce187    first whole ``make signoff``; setup -23.4 ps, hold
                       -0.8 ps and 23 slew pins, because the repair
                       sessions took delay cells as slew buffers
R16         7c1e88a    repair stage in two rounds, kept trunks at double
                       spacing on M6 and M7, begun from R15's routed
                       build; setup +19.3 ps, hold +1.7 ps, SIGNOFF OPEN
R17         7d0a656    repair stage in two rounds, kept trunks without a
                       rule; every setup, hold, slew and capacitance item
                       passes; power, IR, the shared-write goal and the
                       rule check open
==========  =========  ===================================================

The records are ``runs/r15_release_run.rst`` and
``runs/r16_r17_repair_rounds.rst``.
