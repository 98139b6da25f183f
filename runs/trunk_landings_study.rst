..
   ===========================================================================
   trunk_landings_study.rst    trunk landings below M6, R11 to R29
   ===========================================================================

=============================
Trunk landings below M6 (R11)
=============================

R11 passes every item of the rule check except one: 3,791 trunk wires
below M6, 1,562 um in all, lie outside the landing reach of 0.12 um
around the pins of their nets (the specification's section 12). This
study finds the cause on a copy of R11's routed database before fill
(``5_2_route.odb``), builds a step that keeps the landings at their
pins, and tries it on the same copy. Every figure below was taken from
that copy or from databases derived from it in this study.

1 Landings in R11
=================

The rule check was run on the copy with ``make rule-check`` and repeats
the run record's figures:

::

      pin landings: 4382 trunk wires below M6, 374.602 um, within 0.12 um of a tree or clock gate pin
    MISS  trunk wires off M6 and M7: 3791, 1562.367 um, on 231 nets

A script walked the same 233 trunk nets and gave each wire below M6 the
pin of its net that it overhangs least. The wires outside the reach are
spread over the four lower layers (table 1.1).

Table 1.1 Trunk wires outside the landing reach by layer

=====  =====  ===========
layer  wires  length (um)
=====  =====  ===========
M2     586    171.0
M3     1,094  607.4
M4     951    386.8
M5     1,160  397.3
=====  =====  ===========

Nearly all of them sit at the tree buffers' inputs and the clock gates
(table 1.2).

Table 1.2 Trunk wires outside the landing reach by pin

==========================  =====  ===========
pin                         wires  length (um)
==========================  =====  ===========
BUFx8 A                     1,731  630.2
ICGx2 CLK                   1,132  592.5
BUFx12f A                   442    124.2
BUFx12f Y                   382    171.9
inverters (dummy loads) A   87     41.0
BUFx4f A                    17     2.6
==========================  =====  ===========

By how far a wire reaches past its pin box, 1,000 of the 3,791 end
within 0.2 um, 1,823 between 0.2 and 0.5 um, 798 between 0.5 and
1.5 um and 170 beyond 1.5 um (at most 9.4 um). Of the 2,408 cell pins
on these nets, 1,692 have at least one such wire.

Two pins show the pattern.

- ``clkbuf_leaf_833_clk/A`` (BUFx8). The index-1 M6 track at
  y = 135.248 passes 0.049 um below the pin box and both M5 tracks over
  the pin (x = 255.804 and 255.852) are free. The router instead ran
  M4 0.285 um west to the trunk's M7 wire at x = 255.568, an index-1
  track 0.256 um west of the one over the pin.
- ``clkbuf_1_0_0_clk/A`` (BUFx12f). The index-1 M6 track at
  y = 69.456 crosses the pin, but signal wires on the tracks beside it
  (index 0 and 2) leave no double spacing. The only M3 track over the
  pin and all four M4 tracks over it carry signals. The landing runs M2
  0.36 um west and M5 0.27 um down to the trunk on y = 69.200.

A count over all pins, in the routed state and with other nets' wires
only, separates the two cases. A stack site is taken as free when an
index-1 M6 track within 0.096 um of the pin box has no other shape
within 0.064 um over the pin's width plus 0.1 um on each side, and an
M5 track within 0.096 um is clear at single spacing from that track to
the pin. Table 1.3 gives the count.

Table 1.3 Free stack sites at trunk pins

=======================================  ============  ============
pins of the 233 trunk nets               long landing  within reach
=======================================  ============  ============
pins                                     1,692         716
free M6 trunk track and M5 track         987           547
no free M6 trunk track                   700           169
  of which blocked by signal wires only  584           n/a
=======================================  ============  ============

The cause is the router's cost, not a lack of room. It counts only
length and vias, and the guides that the flow puts at each trunk pin
span M1 to M7 over the whole gcell (0.57 um). The track assignment
places the trunk's M6 or M7 wire anywhere in that gcell, and the gap to
the pin is closed on whichever layer is cheapest, which is M2 to M5 as
often as M6. In R11, 987 of the 1,692 pins with a long landing still
have a free straight stack. Another 700 lack an M6 trunk track at
double spacing, mostly (584) because signals took the neighbouring M6
tracks of index 0 and 2 next to the pin.

2 Step
======

The step is ``runs/trunk_landings_step.tcl``, kept with this record and
not part of the flow, since no trial of it ended. It finds the trunk nets as
``route_rule.tcl`` does and rewrites their route guides. Guides on M6
and M7 stay. Below M6 each trunk keeps only one window per cell pin,
the pin box grown by 0.108 um on M1 to M7. The router charges a wire
outside its net's guides twice its length, so a jog on M2 to M5 beyond
the window now costs double and the gap moves up to M6 and M7 where
they are free. Nothing is forbidden, so a pin without a free site is
still connected.

In a session before detailed routing (guides, no trunk wires) the step
only rewrites the guides. In a session on a routed database it also
removes the trunks' wires and runs ``detailed_route`` on them alone.
The other nets lose their guides, so the router neither reroutes nor
repairs them, and with the gcells made four times larger for the run
the memory of the first pass stays lower (section 3).

3 Trials on the R11 copy
========================

Every trial ran on 2 threads on the copy of ``5_2_route.odb``, with a
watch that stops the process above 7.8 GB. Table 3.1 lists them with
their elapsed time and peak memory.

Table 3.1 Trials

==========================  ===========  ========  =======  ==========================
trial                       nets         run time  memory   outcome
                            rerouted                        
==========================  ===========  ========  =======  ==========================
all guides kept, trunk      327          14 min    7.8 GB   stopped at 15% of the
rule single-spaced on                                       first pass (memory)
M2 to M5
step, whole block,          327          13 min    6.7 GB   stopped at 15% of the
gcells of 0.57 um                                           first pass (memory)
step, whole block           327          22 min    5.8 GB   stopped at 20% of the
                                                            first pass (time)
step guides, window,        81           35 min    4.7 GB   first pass 965
up to 10 passes                                             violations, stopped in
                                                            the second pass
step guides, window,        81           22 min    4.7 GB   first pass 965
first pass only                                             violations, crashed
                                                            (signal 11) while writing
                                                            the routes to the database
step guides, small window,  20           14 min    1.9 GB   first pass 180
first pass only                                             violations, crashed the
                                                            same way
==========================  ===========  ========  =======  ==========================

The whole-block run spent 6 min in pin access and reached 20% of the
first pass 12 min later, so the first pass alone would take about an
hour, beyond the 40 min allowed. The window is 92.34 x 68.97 um (x 50.16
to 142.50, y 45.60 to 114.57) and holds 81 trunk nets wholly inside it,
at least 3 um from its edges. For the window trials only, the die area
and the gcell grid (0.57 um, as in R11) were set to the window while
the router ran. The second pass of the first window run reported a scan
pin outside the window without an access point and ran at the pace of
the first. The second window run read the access points stored in the
database (``-no_pin_access``) and stopped after the first pass, but
crashed in the router's post-processing, so no database was written.
A run on a window of 28.5 x 28.5 um (x 52.44 to 80.94, y 70.68 to
99.18, 20 trunk nets) with pin access computed crashed at the same
point. The 965 violations of the 81-net window's first pass are mostly
metal spacing on M2 and M3 (410). The other nets have no guides in
this step, so the router cannot move them to clear such a violation.

4 Not tried or not checked
==========================

- No trial wrote a routed database, so the rule check's landing figures
  after the step are not known, and neither is the violation count after
  the repair passes. The first pass on the whole block needs about an
  hour on 2 threads.
- The window's control (the same reroute with R11's guides) was not run.
- The crash in post-processing was not traced. It may come from the
  window's die area, which the step itself does not change, or from the
  reroute of a routed block, which the step does.
- Single spacing for the trunk rule on M2 to M5 was not measured
  alone. The router drops the rule near a pin (taper), so little effect
  is expected.
- Moving tree cells by a few sites and pre-drawn via stacks were not
  tried. The count in section 1 shows a free site at 987 of the 1,692
  pins without moving anything, and a fixed stack would need its own
  spacing check against the signals routed later.
- Timing was not analysed, since no rerouted database exists.
- No signoff check was run on the trial databases.

5 Trunks routed alone on R12
============================

The step's guides were then tried with the order changed, on a copy of
R12's global-route database (``5_1_grt.odb``, before any detailed
route). The trial script (not kept in the flow) sourced
``route_rule.tcl`` and the step, cleared the guides of the 78,160 other
nets and ran ``detailed_route -droute_end_iter 64`` on 2 threads. The
316 trunk nets were therefore routed on an empty block, with landing
windows of 0.108 um below M6.

The router ended with no violation (1,148 after the first pass, then
30, 8 and 0) in 61 minutes, and 1,308 um of the 7,769 um of trunk wire
lay on M2 to M5. The rule check on that database gave:

::

          pin landings: 5795 trunk wires below M6, 528.956 um, within 0.12 um of a tree or clock gate pin
    MISS  trunk wires off M6 and M7: 1984, 1019.574 um, on 220 nets
    PASS  trunk wires off tracks of index 1 modulo 4: 0 of 3123
    PASS  trunk shapes within double spacing of other shapes: 0 of 9178

With no signal wire in the block, 1,984 trunk wires (R12 3,667) still
land beyond the reach. The ten nets that the check lists show M5 jogs
of up to 0.28 um (the pitch of the index-1 M6 tracks is 0.256 um) and
M2 to M4 jogs of up to 1.26 um. Routing the trunks first therefore
removes about half of the long landings, and the rest come from the
router's choice of track and access point, which guides only steer. The next step draws each landing as a fixed via stack from the
pin's access point to the nearest free index-1 M6 track before routing,
with the tree cells placed so that such a track lies within 0.12 um of
their clock pins, and leaves the router only the M6 and M7 wiring
between the stacks. It has not been built or tried.

6 Landings held by blockages
============================

Two more methods were tried on a copy of the database of section 5, on
2 threads. Drawing the landings as part of the trunk wires fails: when
any net already has wires, the router runs its first three passes in
incremental mode and skips nets that have wires, so a net with a
partial wire is never completed (a two-net test stopped with ``pin not
visited`` and a crash). Blocking M2 to M5 outside a window around each
trunk pin works much better. The step is
``runs/trunk_landing_blockages.tcl``: it places a window of the pin box
plus the reach and the router's spacing to a blockage around every
trunk pin, blocks M2 to M5 everywhere else, removes the trunk wires,
routes the trunks with the stored access points
(``detailed_route -no_pin_access``) and removes the blockages again.

Of the 2,507 trunk cell pins, 2,379 have a free stack site where they
are placed: an index-1 M6 track within reach of the pin box and clear
of supply at double spacing, and an M5 track there clear of the straps.
At 33 pins (22 of them ICGx2 CLK) the supply stacks on M6 block the
track, at 84 (mostly BUFx8) the M5 straps block the column, and at 11
both. For those 128 pins the window is widened to the nearest free site,
which always lies within 1.5 um, so their landings stay long until the
cells are moved.

Only the first pass was run on the whole block (98 min, peak 7.7 GB,
with the machine fully loaded). It left 2,895 violations, 1,592 of them
against the blockages. The table compares the rule check's landing
figures.

==============================  ======================  ====================
database                        landings within reach   beyond reach
==============================  ======================  ====================
trunks alone (section 5)        5,795, 528.956 um       1,984, 1,019.574 um
blockages, first pass only      7,270, 483.670 um       826, 185.328 um
==============================  ======================  ====================

The first pass alone also misses the reserved-track and spacing parts
of the check (62 wires and 124 vias on reserved tracks, 277 wires off
index-1 tracks), which the repair passes would have to clear. On a
block cut down to 40 trunk nets, blocking only a 0.5 um band around each
window took the first pass from over 25 min to 6.6 min and gave 96
violations and 96 long landings (23.2 um), against 198 (61.5 um) for
the same nets in section 5.

Not run: the repair passes after the first, on either block, and the
signal route after the trunks. The kept step is the trial's script with
the thread count taken from the environment; the trial ran an earlier
version of it, which stopped with a Tcl error after removing the
blockages and writing the database. Section 7 runs the band blockage
with the router's repair passes.

7 Band blockages with full repair passes
========================================

The band blockage of section 6 was run with the router's repair passes
on a copy of the global-route database (``5_1_grt.odb``) of run R15
(commit 67ce187, equal to R12's up to routing), every session on 2
threads. The step now starts from a
global-route database. It adds the trunk rule and the landing guides as
the routing stage and the step of section 2 do, clears the guides of the
78,160 other nets and blocks M2 to M5 in a band of 0.5 um around each
pin's hole. The 316 trunk nets and their 2,507 cell pins give the same
stack sites as in section 6 (2,379 straight, 128 windows widened).

7.1 Access points
-----------------

The router reads the design once in a session. The first cut-down run
computed the access points with ``pin_access`` and then added the
blockages in the same session, so the router never saw them. Its passes
(66, 1 and 0 violations) and its landings match the control without
blockages exactly. The access points are therefore computed in a session
of their own (``LANDING_ACCESS_ONLY``), which took 2 min 48 s and left no
cell pin without an access point, and the route runs in a second session
with ``-no_pin_access``. Those stored by global routing were not used,
because the repair after global routing adds and moves cells.

7.2 Runs
--------

The cut-down block keeps the 40 trunk nets whose cell pins all lie in
the window x 193 to 227 um, y 45 to 74 um (213 pins). The other trunks
have no guides and stay unrouted, and the die is not changed. The rule
check counts 13 of the 40 as trunks, since the other 27 feed only dummy
loads. Table 7.1 lists the runs with the router's violation count after
each pass, numbered as in the router's log. Passes that the router
skipped are left out.

Table 7.1 Runs of the band blockage

=====================  ====  ===========================  ========  =======
run                    nets  violations after each pass   run time  memory
=====================  ====  ===========================  ========  =======
access points          all   n/a                          3 min     0.8 GB
cut-down, control      40    66 (0), 1 (1), 0 (2)         2 min     2.0 GB
(no blockage)
cut-down, band,        40    458 (0), 4 (1), 1 (2), 1     7 min     2.0 GB
full schedule                from pass 3 to 20, stopped
                             in pass 21
cut-down, band,        40    458 (0), 4 (1), 1 (2),       3 min     2.0 GB
to pass 3                    1 (3)
whole block, band,     316   3,399 (0), 82 (1), 43 (2),   64 min    11.9 GB
to pass 24                   16 (3), 15 (4 and 5), 5
                             from pass 6 to 24
=====================  ====  ===========================  ========  =======

The cut-down run with the full schedule stood at 1 violation from its
third pass on and was stopped in pass 21. Since a stopped session writes
no database, the run was repeated up to pass 3 for the rule check. The
whole-block run was given ``-droute_end_iter 24`` in advance for the
same reason. It reached 5 violations in pass 6 after 45 min and kept
them through pass 24. Pass 6 took 12 min and 11.9 GB, and each later
stubborn-tile pass 3 to 4 min.

Every violation left in either block is metal spacing on M4 between a
trunk wire end and a blockage, 0.061 to 0.069 um apart, short of the
wide-metal spacing of 0.072 um. One of them is the same in both blocks:

::

    violation type: Metal Spacing
            srcs: obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  net:clknet_7_85__leaf_clk
            bbox = (222.3060, 46.5600) - (222.3730, 46.5840) on Layer M4

The blockages are removed before the database is written, so these
violations have no shape left to violate against. No layout rule check
was run on the written databases to confirm that.

7.3 Rule check
--------------

The rule check was run on each written database as ``make rule-check``
runs it, with ``CHECK_ODB`` set to the database. It misses the routed
signal nets, since no signal net carries wires in these runs, and on the
cut-down block also the routed trunks. Table 7.2 gives the figures of
its trunk items next to those of sections 5 and 6, which come from
R12's databases.

Table 7.2 Trunk items of the rule check

=========================  ===============  ===============  ==========  ============
database                   landings within  wires beyond     wires off   shapes within
                           reach            reach            index-1     double
                                                             tracks      spacing
=========================  ===============  ===============  ==========  ============
trunks alone (section 5)   5,795,           1,984,           0 of 3,123  0 of 9,178
                           528.956 um       1,019.574 um
blockages, first pass      7,270,           826,             277         n/a
only (section 6)           483.670 um       185.328 um
cut-down, control          310, 36.158 um   177, 97.370 um   0 of 131    0 of 379
cut-down, band, to pass 3  455, 36.236 um   46, 13.887 um    0 of 301    0 of 851
whole block, band,         7,268,           650,             0 of 4,910  0 of 14,245
to pass 24                 496.818 um       201.067 um
=========================  ===============  ===============  ==========  ============

On the whole block the check reads:

::

          pin landings: 7268 trunk wires below M6, 496.818 um, within 0.12 um of a tree or clock gate pin
    MISS  trunk wires off M6 and M7: 650, 201.067 um, on 192 nets
    PASS  trunk wires off tracks of index 1 modulo 4: 0 of 4910
    PASS  trunk shapes within double spacing of a reserved track taken as occupied: 0 of 14245
    PASS  trunk shapes within double spacing of other shapes: 0 of 14245

The band with repair passes cuts the wires beyond the reach from 1,984
to 650 and their length from 1,019.574 um to 201.067 um. After the
repair passes no trunk wire is off its track, where the first pass of
section 6 left 277. The input differs from section 5's, so the ratio is
indicative. The trunk wire on M2 to M5 came to 577 um of 7,980 um,
against 1,308 of 7,769 um in section 5.

7.4 Long landings left
----------------------

A script walked the whole block's 650 wires as in section 1, gave each
the pin of its net that it overhangs least and looked up that pin's
stack site. It reproduces the check's totals. Most of the wires are at
pins with a free straight stack site (table 7.3), so the band does not
yet hold the landing to the straight stack.

Table 7.3 Wires beyond the reach on the whole block by the pin's site

==================================  =====  ===========
stack site of the nearest pin       wires  length (um)
==================================  =====  ===========
free straight site within reach     459    169.0
M5 column blocked by supply         157    24.4
M6 tracks blocked by supply         16     3.8
both blocked                        18     3.9
==================================  =====  ===========

By layer the wires are 52 on M2, 96 on M3, 226 on M4 and 276 on M5. By
how far they reach past the nearest pin box, 245 end within 0.2 um, 273
between 0.2 and 0.5 um, 69 between 0.5 and 1.5 um and 63 beyond 1.5 um.
A wire inside the hole of a pin with a straight site reaches at most
0.192 um past the pin box. Wires that reach farther lie in a widened
window, where the holes of neighbouring pins merge, or outside every
band, where M2 to M5 stay open. How they split among these was not
counted.

7.5 Not run or not checked
--------------------------

- The router's full schedule of 64 passes was not completed on either
  block. The cut-down run was stopped in pass 21, its count unchanged
  since pass 2. The whole block ended at pass 24, its count unchanged
  since pass 6.
- The signal route on top of the trunk wires was not run, so it is not
  known whether the router keeps the trunk wires and their double
  spacing when the signals come in. Timing and sign-off were not run.
- No layout rule check was run after the blockages were removed.
- The whole block was not routed without blockages on this input, so
  the comparison is with section 5 on R12's database.
- The 128 cells without a free stack site were not moved.
- The watch on the whole-block run was raised from 9 GB to 14 GB in the
  first pass and to 18 GB in pass 6, with over 20 GB of the machine
  free. It never fired.

7.6 Routing stage
-----------------

The method can go into the routing stage as a trunk session between
global routing and detailed routing. That session runs the rule and
guide lift of ``route_rule.tcl`` and the landing windows of section 2,
adds the 0.5 um bands, keeps the signal guides aside, routes the trunks
with ``-no_pin_access`` and up to pass 8, removes the bands, restores
the signal guides and writes the database that detailed routing reads.
The rule and the lift then move out of ``route_rule.tcl`` into the
trunk session. The trunk session cannot compute access points itself,
because the router would read the design before the bands exist, so
global routing must end with ``pin_access`` after its repair and
detailed placement. The trunk session should count a violation against
a band as void and stop on any other. On 2 threads the whole-block trunk
route up to pass 8 took about 50 min and 11.9 GB, and the access points
3 min. Neither was measured on the flow's 12 threads. The next step is
the signal route on that database, followed by a look at the 459 long
landings at pins with a straight site.

8 Trunk session in the routing stage
====================================

The method of section 7 became a session of the routing stage
(``flow/route_trunks.tcl``, commit e10f8c5). It runs twice between
global and detailed routing: first for the access points alone, then for
the trunk route with the bands and ``-droute_end_iter 8``, and it writes
``5_1_grt.odb``, which the detailed routing stage then reads. Both steps
were run on R15's global-route database (equal to R12's and R18's) on 2
threads, with 2 further runs loading the machine.

::

    trunks: 316 trunk nets, 2507 pin windows below M6
    trunks: 2507 trunk cell pins, 128 without a free stack site in reach
    trunks: M2 banded by 13999 rectangles around 2507 holes
    trunks: 821864 guides of other nets held aside
    violations after each pass: 3399 82 43 16 15 15 5 5
    trunks: 5 violations against the bands, 0 others left to the signal route

The access step took 2 min 44 s, the route 47 min 30 s with a peak of
13.3 GB. The passes repeat section 7's up to pass 6. The rule check on
the written database (trunks only, so its ``routed`` item misses) gave:

::

          pin landings: 7269 trunk wires below M6, 496.475 um, within 0.12 um of a tree or clock gate pin
    MISS  trunk wires off M6 and M7: 643, 198.028 um, on 191 nets
    PASS  trunk wires off tracks of index 1 modulo 4: 0 of 4909
    PASS  trunk shapes within double spacing of other shapes: 0 of 14247

The script ``runs/trunk_landing_holes.tcl`` walked the 650 long wires of section 7's database and tested
each against the grown hole of every trunk pin (pin box plus 0.12 um
plus the spacing the router keeps to a blockage). Of the 650, 251 lie
wholly inside one pin's hole, where that spacing allowance lets them
reach past 0.12 um. Another 281 leave a single pin's hole but touch
one or more. Of those, 241 touch two or more holes that have merged,
and the other 40 touch one hole only. The script used the pin boxes,
not the windows widened for pins without a free site, so those 40 may
lie in widened windows. That was not checked. The last 118 (103 on M5) touch no hole.
They are jogs between M6 tracks in the open areas between the bands,
which the bands do not cover.

The signal route on top of the routed trunks was tried once on 3
threads, with section 7's database and the other nets' guides of R15
restored. The router's passes read 38,687, 6,004 and, at 80% of the
third pass, 4,226 violations, against R15's 36,775, 8,742 and 7,504
with the trunks routed together with the signals. The run was stopped
in its third pass, 2 h 15 min after it started, to free memory for run
R19, which routes the same way from a clean build.

R19's signal route crashed writing back, and its rerun R19b (with the
trunk rule on every routing layer) gave 1,872 long landings (958.636 um)
on the routed block, against 3,667 in R18 and 643 after the trunk
session alone. The signal route changed 290 of the 316 trunks
(``runs/r18_r19_closing_runs.rst``).

9 Landings routed last, after the repair stage
==============================================

The sixth method routes the long landings again at the very end, so
that no later route can move them. It was tried on a copy of R26's
repaired database (``5_route.odb``, the input of the final stage), on
4 threads. The rule check on the copy read the same as on R26's final
database: 1,852 trunk wires below M6 beyond 0.12 um (951.574 um, 218
nets), and every other part passing.

A trial script took the wires off the trunk nets that had a wire below
M6 farther than 0.12 um from any of their cell pins (282 of the 316
trunks, 1,954 wires by its own test, which counts more nets than the
rule check does because it takes every cell pin of the net). Those nets
got the trunk session's guides back (M6 and M7, plus a window of 0.108
um at each of their 2,427 pins, and the 128 windows widened for pins
without a free stack site). The other 34 trunks kept their wires under
the repair route's kept-trunk rule. Blocking M5 over the whole block, as
the trunk session does, would have covered every signal wire on M5, so
a ring of 0.2 um around each window was blocked on M3, M4 and M5
instead (10,789, 10,396 and 10,396 rectangles). Signal nets kept their
wires and were free to be torn up by the router's repair passes.

The detailed route did not converge, as its passes show below.

=====  ==========  =======
pass   violations  elapsed
=====  ==========  =======
0      262,977     15 min
1      259,226     17 min
=====  ==========  =======

It was stopped at the start of its third pass, so no database was
written, and the rule check and the timing check could not be run on a
result. A count of the signal wires under the rings explains the figure:
79,366 wires of 22,491 signal nets on M3 to M5 touch a ring, and the
router would have to move signals off about 31,600 rings. R26's repair
route stood at 1,625 and 165 violations after the same two passes.

A variant with the window guides alone is the method of section 5,
which left 1,984 long landings with the trunks routed on an empty
block. A variant with the rings cut back to space that no signal uses
was not tried. The landing count stays at R26's 1,852.

10 Stack sites by placement, openings and held trunks (seventh method)
======================================================================

The seventh method takes on the three causes that sections 7 to 9 and
runs R19b to R26 give for the long landings: the trunk session's own
long landings, the signal and repair routes that move trunk wires near
their pins again, and the rules that held trunks leave unchecked. It
has three steps, each judged on copies of R27's databases before it may
enter the flow: the tree cells placed so that every trunk pin has a
planned via stack (10.1), the trunk session drawing below M6 only in
openings at those stacks (10.2), and the trunks held through the signal
route with keep-out obstructions around them (10.3). Step 2 did not
reach zero on the trunks alone, so the method did not enter the flow,
and the flow stays as R27 ran it. The trial scripts are kept with this
record: ``runs/trunk_stack_sites.tcl`` (shared site and stack queries),
``runs/trunk_sites_step.tcl`` (step 1), ``runs/trunk_openings_route.tcl``
(step 2, the trunk session of the flow with the openings) and
``runs/trunk_wire_hold.tcl`` with ``runs/trunk_signal_route.tcl``
(step 3).

10.1 Stack sites by placement
-----------------------------

A stack site is an index-1 M6 track clear of supply at double spacing
and an M5 column clear of the straps, as in section 6. The planned
stack runs from the pin's M2 access and an M3 column over the pin, by
an M4 jog, to the M5 column and up to the M6 track, with the pads of the
kit's default vias (VIA12 to VIA56). A site is taken only if every pad
ends within the reach of 0.12 um less the extra end spacing that the
router may keep inside an opening (0.013 um on M2 and M3, 0.024 um on
M4 and M5), if the pads grown by that end spacing touch no other pin's,
and if the stack's M6 wire out to the nearest index-1 M7 track on either
side (0.128 um and the via pad) stays at double spacing from the M6
wire of any other net's stack on the same track. A cell whose trunk
pins do not all have such a stack is moved by whole rows (up to 6) and
sites (up to 40), nearest first, onto a free place where they do. The
tree cells are then set FIRM, the other cells are legalized around them,
and the plans are written for the trunk session.

The step ran on a copy of R27's tree-stage database (``4_cts.odb``) on 4
threads in 1.5 minutes:

::

    sites: 2193 trunk cells, 2507 trunk pins, 128 without a free site in reach, 375 cells without a stack at every trunk pin
    sites: 375 trunk cells moved, largest move 1.620 um, 0 left without a stack at every trunk pin
    sites: 2507 of 2507 trunk pins with a planned stack

The legalization moved other cells by 408.7 um in all and at most
1.7 um, and changed no tree cell. The stage summary on the estimate of
the placement gave the figures below against R27's own database.

====================================  ==========  ==========
figure at the tree stage              R27         step 1
====================================  ==========  ==========
trunk pins without a stack            128         0
core_clk skew (report_clock_skew)     136.4 ps    136.0 ps
apb_clk skew (report_clock_skew)      45.5 ps     45.6 ps
worst setup slack                     -12.5 ps    -12.2 ps
worst hold slack                      -15.3 ps    -15.3 ps
====================================  ==========  ==========

Earlier versions of the step show what the separation costs. Without
the M6 separation and with the pads held to the full reach, 144 cells
moved at most 0.432 um. In R27's whole flow after the tree stage only 2
tree cells were moved by later placements and none was resized, so
setting them FIRM removes little freedom.

10.2 Openings at the stacks
---------------------------

Global routing and the trunk session's access points then ran on the
moved database (6 threads, 13 and 1 minutes; setup +32.5 ps and hold
-1.1 ps after the repair on global routes, overflow 51, against R27's
+14.1 ps, +0.8 ps and 85 on 12 threads). The openings were first tried
on the cut-down block of section 7 (40 trunk nets, 213 pins, 4 threads,
3 to 5 minutes a run), then on the whole block. Table 10.1 lists the
trials with the router's violations after the first and the last pass
and the rule check's trunk items. The first three ran on the placement
of an earlier version of step 1 (144 cells moved, no M6 separation), the
rows marked (*) and those after them on the final one.

Table 10.1 Trials of the openings

===================================  ======  ============  =============  =========  =========
openings below M6                    passes  violations    long landings  off-track  reserved
                                             first, last                             track
===================================  ======  ============  =============  =========  =========
stack pads grown by the spacing      4       7,667, 6,511  15, 14.9 um    7          21
same, blockages at the wire width    4       7,667, 6,511  same           same       same
pads from the router's access point  4       8,751, 7,585  not checked    n/a        n/a
pads from the access point, grown    4       6,469, 5,705  not checked    n/a        n/a
by the largest end spacing (*)
pin box plus reach plus spacing (*)  4       423, 41       40, 10.4 um    1          3
same, cut apart at the pin boxes     4       558, 153      32, 4.5 um     0          0
same, cut apart at the planned pads  4       555, 111      17, 2.8 um     0          0
same, 11 passes                      11      555, 66       7, 0.8 um      2          6
whole block, cut apart at the pads   9       5,725, 692    94, 14.8 um    7          21
===================================  ======  ============  =============  =========  =========

Openings of the planned pads alone failed on the router's choices. At
``clkbuf_leaf_943_clk/A`` the router put its M3 column one track east of
the planned one, and at several clock gates it drew M4 jogs of up to
0.49 um through the blockages, which left 710 to 1,940 shorts and
thousands of spacing violations against them on 213 pins. Setting the blockages' design-rule width to the wire width changed
no count. The router keeps a wire only the layer's spacing away from a
blockage, so a hole of the pin box grown by the reach and that spacing
(0.018 um on M2 and M3, 0.024 um on M4 and M5, against the 0.072 um of
the flow's trunk session) bounds a wire that keeps it within the reach.
Where two holes met, a strip of the layer's width was left blocked
midway between the two pins' planned pads on that layer.

On the whole block (6 threads, 38 minutes, 9.6 GB) that version gave:

::

    trunks: 2507 trunk cell pins with a planned stack, 0 without
    trunks: M4 holes cut apart at 585 places
    violations after each pass: 5725 1780 1457 918 780 744 751 708 692 (the last at pass 8)
    trunks: 643 violations against the bands, 49 others left to the signal route
          pin landings: 7768 trunk wires below M6, 419.119 um, within 0.12 um of a tree or clock gate pin
    MISS  trunk wires off M6 and M7: 94, 14.827 um, on 40 nets
    MISS  trunk wires off tracks of index 1 modulo 4: 7 of 5560
    MISS  trunk shapes within double spacing of a reserved track taken as occupied: 21 of 16298
    PASS  trunk shapes within double spacing of other shapes: 0 of 16298

The long landings on the trunks alone fell to 94 (14.8 um), against 556
in R24 and 643 (198.0 um) in section 8, both from the flow's trunk
session with the bands. They are not zero, the off-track and reserved-track
parts fail, and 49 violations are not against a blockage, so step 2
misses its test. The violations left are spacing (557), shorts (110)
and end-of-line rules (19) at the openings' edges, where the router
could not finish a landing inside its hole and drew against or through
the blockage. The ten nets that the check lists have their longest
wires on M5 and M4, at most 0.783 um long. The cut-down block's count
still fell with more passes (17 after 4, 7 after 11), so the whole block
with the full schedule of 64 passes might end lower, but it stood at 692
to 744 violations from pass 5 to pass 8. A check that the violations
vanish with the blockages removed was not run, since the count was
already not zero.

10.3 Held trunks with keep-outs
-------------------------------

Step 3 was tried beside steps 1 and 2, on a copy of R27's own trunk
database (``5_1_grt.odb``, the trunks routed by the flow's trunk
session with its 556 long landings), so that it judges the hold and not
the landings. The trunks are held through the signal route as R21d held
them (``runs/trunk_wire_hold.tcl``, from commit daf52ab), and every
metal box of a held trunk, via pads included, gets an obstruction for
the other nets out to the largest spacing that the technology LEF asks
on its layer, read by query (``runs/trunk_signal_route.tcl``). Table
10.2 gives the amounts. The router keeps at least the layer's spacing
from an obstruction as well, so each obstruction is the shape grown by
the amount less that spacing.

Table 10.2 Keep-outs around the held trunks

=====  ==========  ======================================  =========  ============
layer  keep-out    rule that sets it                       grown by   obstructions
       (um)                                                (um)       (R29c)
=====  ==========  ======================================  =========  ============
M2     0.031       end-to-end spacing, end-of-line         0.013      5,711
                   keep-out
M3     0.031       end-to-end spacing, end-of-line         0.013      8,015
                   keep-out
M4     0.048       end-of-line keep-out                    0.024      8,553
M5     0.048       end-of-line keep-out                    0.024      8,497
M6     0.064       trunk rule (double spacing)             0.032      9,680
M7     0.064       trunk rule (double spacing)             0.032      5,848
=====  ==========  ======================================  =========  ============

The other values read were the minimum spacing (0.018 um on M2 and M3,
0.024 um on M4 and M5), the end-of-line spacing, and the corner spacing
(0.020 and 0.040 um), which ODB's Tcl interface does not give and which
was read from the layer's LEF58 property. The access points of the
signal route come from a session of their own with the keep-outs in
place. With the trunks held as special nets there, ``pin_access``
crashed writing back (signal 11 in ``dbITerm::setAccessPoint``, as in
R21b), so that session keeps the trunks as ordinary routed nets under
the keep-outs. It left no signal pin without an access point. Table
10.3 lists the three signal routes (8 threads, up to 64 passes).

Table 10.3 Signal routes with the trunks held

======  ==================================  ==================================  ========
run     obstructions                        violations after each pass          time
======  ==================================  ==================================  ========
R27     none (the flow, 12 threads)         38,661, 5,939, 4,119 ... 2, 7, 0    50 min
R29a    grown by the whole keep-out         43,205, 9,794, 8,430 ... 9 from     stopped
                                            pass 9, 21 and 10 at pass 14 to 17  at 44 min
R29b    grown by the keep-out less the      41,541, 11,225, 9,271 ... 2 from    46 min
        spacing                             pass 11 to pass 50
R29c    R29b with the router's patches on   42,259, 11,054, 9,423 ... 2 from    52.5 min
        the trunk wires held as well        pass 13 to pass 48
======  ==================================  ==================================  ========

R29a's last violations lay on M2 at clock-gate enable pins, whose pads
stand legally 0.031 um from the CLK pin's trunk wire, inside an
obstruction grown by the whole amount. In R29b and R29c the two left are
one signal (``net11516``) at a NAND2 input against the keep-out of the
trunk ``clknet_7_125__leaf_clk``, 0.018 um from the trunk's M2, which
the kit allows. All 316 trunks came back with their wires unchanged in
both, and the rule check read the input's figures: 556 long landings
(166.280 um on 178 nets), and no trunk shape within double spacing of
another shape (0 of 14,444).

Each database then went through fill, the final report and GDS in a
build folder of its own, without the repair stage, and through
``signoff run --only routing,drc`` with its own output folder, with the
default draw and ``--seed 2`` (79 of 392 windows each):

======  ==========================================  ================
run     routing                                     DRC
======  ==========================================  ================
R23     342 end-of-line keep-out, 140 corner, 89    M4.S.2 70,
        end-of-line spacing on M4, more on M2 to    M5.S.2 8
        M6 (the flow of commit daf52ab)
R29b    3 end-of-line keep-out on M2, both draws    pass, both draws
R29c    pass, 6 of 6 items, both draws              pass, both draws
======  ==========================================  ================

R29b's three markers lay between a signal's patch and an M2 patch of
the trunk ``clknet_7_75__leaf_clk`` from the trunk session, which the
hold of commit daf52ab did not copy: the path iterator of ODB skips
patches, so neither the held shapes nor the keep-outs had it. R29c reads
the patches from the wire's opcodes (5,894 on 300 of the 316 trunks).

The hold with keep-outs therefore keeps every trunk through the signal
route and passes the sign-off's routing and DRC checks, which R23's hold
did not. It misses the step's test in one point, the router's count of
2 against a keep-out, and the repair stage with held trunks and the
rerouting of a trunk named by a violation were not built or run.

10.4 Where the method stands
----------------------------

Step 2 left 94 long landings on the trunks alone with violations that
were not against a blockage, so by its own test the method did not
enter the flow, and release 1.3 stays the current release. The three
steps were judged on separate inputs and never chained: steps 1 and 2 on
R27's tree-stage database, step 3 on R27's trunk database. From the
figures, steps 1 to 3 together would end the signal route at about the
94 long landings of step 2, since the hold changes no trunk, but not at
zero, and the repair stage after routing would have to keep the trunks
too. What limits the method is the router in step 2: confined to holes
at the pins, it cannot finish every landing inside them (557 spacing
violations and 110 shorts against the blockages after 9 passes on the
whole block) and draws against or through the blockage where it fails.

Steps 2 and 3 were then chained once, late in the session: R28's trunk
database (94 long landings) went through step 3's access session (no
signal pin without an access point) and the signal route with the
trunks held and the keep-outs (8 threads). The router's count after
each pass read 43,013, 12,618, 10,282, 1,191, 265, 122, 50, 38, 21, 8
and then 6 from pass 11 on (4 M2 spacing and 2 M4 end-of-line keep-out
markers). In pass 47 one routing window ran for over 30 minutes on a
single thread without finishing, and the run was stopped, so it wrote
no database and its landings, routing and DRC were not checked.

Not run or not checked:

- Step 2's full schedule of 64 passes on the whole block, and a check
  that its violations vanish once the blockages are removed.
- The timing of any routed database of this section, the repair stage
  after routing and every sign-off check but routing and DRC.
- The three steps chained on one database to a written result.
- Moves of the tree cells judged by the sign-off's skew check: only the
  tree stage's ``report_clock_skew`` on the placement estimate was read.
- Global routing of step 1's database ran on 6 threads, not the flow's
  12, so its figures do not compare exactly with R27's.
