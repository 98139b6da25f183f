..
   ===========================================================================
   integration.rst             io_home_agent hard block for chip integration
   ===========================================================================

==================================
io_home_agent integration
==================================

1 Block
=======

The io_home_agent is one flat hard block in ASAP7 that runs at 850 MHz
(``clk``, period 1.176 ns) with an APB slave on its own 100 MHz clock
(``pclk``). Its wide ports face the mesh stop along the north edge, and
the APB slave, clocks, resets and test ports leave the south edge. The
chip sees the block through the views of section 10 and routes over it
only on the reserved M6 and M7 tracks of section 3.

Every measured figure in this document comes from run R34 unless it is
marked as another run's (R10, R12, R26, R27 or R30). R34 is the layout
of release 1.6, ``make signoff CORES=12 FLOW_CORES=12
SIGNOFF_FLAGS=--record`` from a clean clone of commit 8eecc08 with an
empty build folder, and the views and the sign-off were made from its
final database. Against release 1.5 (run R32) three changes reach the
layout. The APB registers answer every access during a core reset
(commit 2742a92), the signal route holds every clock trunk fixed
(commit a5f97f5), and the repair stage after routing sizes up a scan
flop that drives a slew miss (commit 2b5e9be). R34 measured the die, the
core and the number of reserved tracks again and found them unchanged.
The pin positions, supply straps and track centres of sections 1 to 3
were measured on R12 and not again.

The sign-off of R34 ended SIGNOFF PASS with 28 checks passed. Its lock
check compared the locked limits and passed 2 of 2 items, so the block
is signed off by the sign-off command. The sign-off in release mode on
R34's build ended SIGNOFF PASS with 29 checks passed (lock 2 of 2,
record 21 of 21). Two items of the project's own checks stay open, so
``make signoff`` itself ends with an error. They are listed below.
Neither changes the outline, pins or open tracks that the chip sees,
because the outline stays as fixed at RTL freeze and the trunk wires
lie under the LEF's obstructions (section 3).

=========================  ===================  ===================================
item                       limit                R34
=========================  ===================  ===================================
clock trunks below M6      landings only        593 wires (186.2 um) beyond
                                                the landing allowance
outline utilization        50% +-1              51.08% (synthesized cells and
                                                macros over the core)
=========================  ===================  ===================================

Setup, hold in both modes, slew and capacitance pass at SS, TT and FF.
The worst setup slack is +14.3 ps at SS. The worst hold slack in both
modes is +4.3 ps at FF, on a scan hop from the tracker into the replay
queue.

1.1 Outline
-----------

The outline is a rectangle with its long edge north, fixed by the
specification, section 10.1. The block is placed in its own orientation
only (R0, north edge up), so the LEF states no symmetry. Its origin is
the lower left corner of the die. The outline of R34 is given below,
with the track grid as measured on R12.

==================  =======================  =====================
item                R34 (um)                 note
==================  =======================  =====================
die                 275.940 x 137.970        38,071.4 um2
core                1.080 to 274.860 (x),    inset 1.08 um (four
                    1.080 to 136.890 (y)     rows) on every side
M6 and M7 tracks    first at 0.016,          track grid of the
                    pitch 0.064              block (R12)
==================  =======================  =====================

The block must be placed so that its M6 and M7 tracks fall on the chip's
tracks of those layers, because the chip routes over the block on them.

2 Pins
======

2.1 Signal pins
---------------

Every signal pin is a rectangle on M5 (0.024 x 0.300 um) or M7
(0.032 x 0.300 um) that touches the die edge. Along each edge the pins
alternate between M5 and M7, and an M7 pin never stands on a reserved
track. The north edge carries 2,246 pins spread evenly from x = 1.0 um to
1.0 um short of the east edge, on average 0.1220 um apart in R12. They
follow the mesh stop's field order, which the document io_home_agent
interface gives in section 2.1 (North edge), and within a group each bus
runs from bit 0 in the west to its top bit in the east. The groups of
R12 are listed below from west to east, with the centres of their first
and last pins.

=========  =====  ==================  ====================================
group      pins   x (um)              ports
=========  =====  ==================  ====================================
mem_rdata  267    1.020 to 33.468     memory read data
s_axi_r    269    33.552 to 66.320    AXI read data
coh_dat    548    66.396 to 133.136   data flits, both directions
coh_rsp    68     133.260 to 141.456  response flits, both directions
coh_snp    132    141.564 to 157.584  snoop flits, both directions
coh_req    148    157.692 to 175.632  request flits, both directions
s_axi_ar   85     175.740 to 185.964  AXI read address
s_axi_aw   85     186.128 to 196.368  AXI write address
s_axi_b    12     196.476 to 197.776  AXI write response
mem_req    50     197.964 to 203.920  memory request
s_axi_w    291    204.060 to 239.436  AXI write data
mem_wdata  291    239.504 to 274.960  memory write data
=========  =====  ==================  ====================================

The south edge carries 123 pins at a pitch of 0.5 um in the order of the
interface document, section 2.2 (South edge). The clusters of R12 are
listed below.

=======  =====  ==================  =========================================
cluster  pins   x (um)              ports
=======  =====  ==================  =========================================
APB      87     1.020 to 43.980     ``apb_*``, ``pclk`` (M7 at 43.600),
                                    ``presetn`` (M5 at 43.980)
core     2      138.064 to 138.512  ``clk`` (M7 at 138.064), ``rst_n`` (M7)
test     34     142.956 to 159.504  ``scan_en``, ``test_mode``, ``scan_in``,
                                    ``scan_out``
=======  =====  ==================  =========================================

``clk`` and ``pclk`` stand on M7 tracks of index 1 modulo 4, where the
block's clock trunks start (section 3).

2.2 Supply pins
---------------

The supply pins are the block's M9 straps, 0.8 um wide, running from
y = 1.071 um to y = 136.899 um. VDD and VSS alternate with 10.8 um
between straps of one net. The straps of R12 are listed below by their
centres.

=====  =======  ====================================
net    straps   centres (um)
=====  =======  ====================================
VDD    26       4.68 + 10.8 k, k = 0 to 25
VSS    26       3.08 + 10.8 k, k = 0 to 25
=====  =======  ====================================

The M1 and M2 rails, the M5 straps of the core and of the macros and the
M8 straps below them are internal and are covered by the LEF's
obstructions.

3 Routing over the block
========================

The chip may route over the block only on the reserved tracks. Every M6
and M7 track whose index, counted from 0 at the first track of the
block's track grid, is 3 modulo 4 is reserved for chip-level routing.
No block wire, pin or via lands on one, and the LEF leaves each of them
open. The reserved tracks of R12 are listed below.

=====  ==========  ======  ==================================
layer  direction   tracks  centres (um)
=====  ==========  ======  ==================================
M6     horizontal  539     y = 0.208 + 0.256 k, k = 0 to 538
M7     vertical    1,078   x = 0.208 + 0.256 k, k = 0 to 1,077
=====  ==========  ======  ==================================

The opening in the LEF is 0.096 um wide and centred on the track, which
holds one minimum-width wire (0.032 um) with minimum spacing (0.032 um)
on each side. A chip wire on a reserved track must therefore be of
minimum width and run in the layer's preferred direction over the block.

The block's clock trunks route on M6 and M7 on tracks of index 1 modulo
4 with double spacing. Index 1 is the only track of each group whose two
neighbours are not reserved, so a chip wire on a reserved track stays
two tracks (0.096 um of space) away from a trunk. The trunk tracks of
R12 are y = 0.080 + 0.256 k on M6 and x = 0.080 + 0.256 k on M7. Block
signals use the other tracks that are not reserved, and the power grid's
stacks land on tracks of index 0 and 2.

In R34 none of the 5,456 trunk wires on M6 and M7 lies off these tracks,
and none of the 15,775 trunk shapes comes within double spacing of a
reserved track. The block's rule check still fails on 593 trunk wires
(186.2 um on 195 of the 247 trunk nets) that run below M6 beyond the
landing allowance of 0.12 um around a tree cell's pin. They lie under
the LEF's obstructions and do not change what the chip sees, but they
break the block's own routing rule and are an open item.

The other layers are closed to the chip. The table gives what the LEF
states on each.

=========  ====================================================
layer      LEF obstruction
=========  ====================================================
M1 to M4   the whole outline
M5         the whole outline except the M5 pins, each widened by
           its spacing (0.024 um) on both sides
M6, M7     the strips between the openings of the reserved
           tracks, and on M7 the pins as on M5
M8         the whole outline
M9         none, as the layer holds only the supply pins
=========  ====================================================

4 Power
=======

4.1 Supplies
------------

The block has one supply pair, VDD and VSS, on the M9 pins of section
2.2. The corners of the timing views are listed below.

======  ==========  ===========  =========================
corner  supply (V)  temperature  use
======  ==========  ===========  =========================
SS      0.63        100 C        setup, hold
TT      0.70        25 C         power, IR drop, reference
FF      0.77        0 C          hold
======  ==========  ===========  =========================

The power of R34 on the sustained workload (``+test=workload``) at TT
is 58.4 mW in the sign-off's power check, with the activity of the
bench's run on the routed netlist. The breakdown is given below. The
macros are taken at their typical Liberty power, so their share and the
total are estimates.

=======================  ==========
part                     power (mW)
=======================  ==========
internal                 47.71
switching                6.75
leakage                  1.73
total                    58.39
clock network            10.74
sequential cells         8.98
combinational cells      2.80
macros                   35.87
=======================  ==========

The first three rows are the power that Liberty gives for the cells and
macros. The total adds 0.2 mW to each RAM and 0.1 mW to each register
file (2.2 mW in all), so that every SRAM draws at least the 2.5 mW of
the specification, and the IR analysis takes the same figures. The last
four rows split that total by group, with the addition in the macros'
row. The activity comes from a run without cell delays, so glitch power
is left out.

4.2 Feed assumed by the IR analysis
-----------------------------------

The chip's bump map is not fixed, so the block's static IR analysis
feeds it as if under an array of 16 um bumps at a pitch of 27 um in x
and 50 um in y, centred on the die in x. The bumps alternate between the
rails along each row and from row to row, so that each rail has one bump
in every 54 x 50 um. Each bump feeds the M9 straps of its net under the
pad at points 4 um apart along them. The points are generated from the
strap pitch of the power grid (scripts/bump_sources.py). In R10 the
array had ten columns and three rows at y = 19.25, 69.25 and 119.25 um,
which gave 100 feed points on VDD and 125 on VSS. The same array feeds
R34, from the same strap pitch.

4.3 IR drop
-----------

The static drop may be at most 3% of the supply on each rail, which is
21 mV at 0.7 V. The block's own grid, from the M9 feed points down to
the cells, takes the whole of it. Any drop in the chip's bumps,
redistribution layer and package adds to it and must be budgeted by the
chip.

Three analyses were made. The sign-off's IR check uses the feed of
section 4.2 and the power of section 4.1 at TT, and it is the one that
signs the block off. Fed at the block's 26 M9 pin shapes of each net
instead, the same check reads less than half of that drop. That analysis
was made on R26's database, which is identical to R27's, and was not
repeated on later runs. The flow's own analysis in the final report
takes every M9 strap as a source along its length, at SS with the flow's
default activity. The figures are given below.

======  ========  ======  =======  ======  ==========================================
rail    drop (%)  (mV)    power    corner  analysis
======  ========  ======  =======  ======  ==========================================
VDD     1.46      10.2    58.4 mW  TT      sign-off, assumed bumps (R34)
VSS     1.97      13.8    58.4 mW  TT      sign-off, assumed bumps (R34)
VDD     0.71      4.96    57.5 mW  TT      sign-off, block pins (R26's database)
VSS     0.72      5.01    57.5 mW  TT      sign-off, block pins (R26's database)
VDD     3.01      19.0    106 mW   SS      flow, every M9 strap a source (R34)
VSS     3.45      21.7    106 mW   SS      flow, every M9 strap a source (R34)
======  ========  ======  =======  ======  ==========================================

The two sign-off figures differ in the feed and in the database. Under
the assumed bumps the current runs along the M9 straps from a bump to
the cells between bumps, which the pins, spread along every strap,
spare. Both find the worst drop at the payload register file in the
centre of the die (137.97, 68.93 um), midway between the VSS bumps of
the middle row. The flow's figures are higher although its feed is the
widest, because it loads the grid with 106 mW, computed at SS with a
default activity on every net rather than the workload's, and because
its percentage is taken of 0.63 V rather than 0.70 V. It does not report
where its worst drop lies. The limit of 3% is met with the sign-off's
feed on both rails. The flow's own analysis, which does not sign the
block off, exceeds it on both.

5 Clocks
========

Both clocks enter on the south edge, and neither is generated inside the
block. They are asynchronous to each other. The insertion delays below
run from the clock pin to the clock pins of the port registers, which
are the registers and macros that an input reaches or an output leaves.
They were measured by ``make views`` on R34's extracted parasitics with
each corner's Liberty alone, without the sign-off's OCV derates and
without a driving cell on the clock pins.

=========  ======  ======  =========  ======  ======  ======  ======
clock      port    corner  registers  min     mean    max     period
                                      (ps)    (ps)    (ps)    (ns)
=========  ======  ======  =========  ======  ======  ======  ======
core_clk   clk     SS      3,313      196.0   210.6   237.3   1.176
core_clk   clk     TT      3,313      150.1   162.1   182.5   1.176
core_clk   clk     FF      3,313      123.5   134.4   152.1   1.176
apb_clk    pclk    SS      56         64.1    65.5    66.7    10
apb_clk    pclk    TT      56         47.9    49.2    50.5    10
apb_clk    pclk    FF      56         39.0    40.3    41.7    10
=========  ======  ======  =========  ======  ======  ======  ======

The port budgets of section 6 count from the mean clock arrival at the
block's registers. The chip's clock tree must therefore bring each
partner's clock edge to its registers at the block's mean arrival, the
chip's delay to the ``clk`` pin plus the mean above. Any offset between
the two counts against the partner's external delay for setup and
against the minimum external delay of 0 ps for hold. Inside the block
the core skew is at most 80 ps (46.1 ps at SS and 31.0 ps at FF in R34),
and the port registers lie within 5% of the period (58.8 ps) of their
mean (22.8 ps at SS and 16.6 ps at FF in R34). The block's own skew
check runs at SS and FF only, so R34 has no TT figure for the core skew.
The sign-off's clock check also measures the port registers of
``core_clk`` at TT in mode ``func`` and gives 18.5 ps.

6 Port budgets
==============

Each functional interface has the external delay below in mode ``func``,
counted from the mean clock arrival at the block's registers. The
minimum external delay is 0 ps on every port. The constraints drive
every input with a BUFx4_ASAP7_75t_L and load every output with 5 fF,
and they add 35 ps of setup and 10 ps of hold uncertainty and 5% OCV
(10% on the macros).

=========  ====================  =========  ===========  ========
interface  ports                 clock      external     in block
                                            delay (ps)   (ps)
=========  ====================  =========  ===========  ========
AXI4       ``s_axi_*``           core_clk   590          586
flit       ``coh_*``             core_clk   470          706
memory     ``mem_*``             core_clk   410          766
APB        ``apb_*``             apb_clk    4,000        6,000
scan       ``scan_in``,          own chain  4,000        6,000
           ``scan_out``          clock                   (shift)
=========  ====================  =========  ===========  ========

In mode ``shift`` every ``s_axi_*``, ``coh_*`` and ``mem_*`` port takes
590 ps against ``core_clk`` at 10 ns, the APB ports keep 4,000 ps, and
the resets take 4,000 ps against their clocks. The scan ports are false
paths in mode ``func``, where ``rst_n`` and ``presetn`` arrive at the
start of their clock's cycle and are bounded by a maximum delay of
1,176 ps to their synchronizers, with no hold check.

7 Resets
========

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously, released through a two-flop synchronizer in
its own domain and active low. The requirements on the chip are listed
below.

=================================  =========================================
item                               requirement
=================================  =========================================
minimum length of each reset       51 ns, at least 43 rising edges of
                                   ``clk`` and 5 of ``pclk``
clocks during a reset              both running
both resets at power-on            overlap of at least 51 ns
=================================  =========================================

After a core reset alone the ports open between cycles 1,280 and 1,324,
counting the first ``clk`` edge after ``rst_n`` rises as cycle 1, and
about 60 cycles later after both resets. Until then every ready, credit and valid output is low, apart
from the response drain (specification, section 4.1). The partners must
do the following at a core reset (specification, section 4.4).

* The mesh stop resets its side of the four links with ``rst_n``, holds
  no credits and sends nothing into the agent while the core is in reset.
* The sibling home abandons its updates that are pending.
* The memory controller resets the transfer state of its port and
  discards an incomplete write burst.
* The AXI master discards its incomplete bursts.
* Every response to a request from before the reset reaches the agent
  within 1,024 ``clk`` cycles (DRAIN_CYCLES) of the start of the drain.
* The node applies a core reset alone only after the sockets have dropped
  the lines of this slice, because the initialization empties the
  directory.

8 Test
======

The block has two modes, each with its own constraints. ``scan_en``
selects the scan inputs and is also the test enable of every clock gate,
and ``test_mode`` bypasses both reset synchronizers. The modes are
listed below.

=======  ============  ==============  ============  =============
mode     ``scan_en``   ``test_mode``   ``clk`` (ns)  ``pclk`` (ns)
=======  ============  ==============  ============  =============
func     0             0               1.176         10
shift    1             1               10            10
=======  ============  ==============  ============  =============

The 16 scan chains are of the kit's SDFH flops, stitched by location,
and never mix clocks. The chains of R34 are listed below, each with the
clock that the stitching step reported for it.

=========  =========  ========  ==================  =====================
chain      clock      flops     input               output
=========  =========  ========  ==================  =====================
0 to 14    core_clk   654, 655  ``scan_in[n]``      ``scan_out[n]``
15         apb_clk    158       ``scan_in[15]``     ``scan_out[15]``
=========  =========  ========  ==================  =====================

The 16 chains hold 9,972 flops. A flush of all 16 chains through the
routed netlist of R34 passed, taking 1,342 shift cycles, and traced the
chain lengths given above.

8.1 Shift-mode timing
---------------------

In mode ``shift`` the constraints hold ``scan_en`` at 1 on the SE pin of
every scan flop and not on the port. ``scan_en`` also drives the SE pins
of the 711 clock gates (ICGx2_ASAP7_75t_L), and 1,683 scan flops are
clocked through them (counted on R27). The kit's Liberty gives each gate
an unconditional arc from CLK to GCLK with both edges and a second arc,
with the falling edge only, under the condition ``ENA + !ENA * SE``.
OpenSTA, both the standalone ``sta`` and the timer in OpenROAD, disables
the unconditional arc as soon as that condition is constant 1. A gate
whose SE or ENA pin is held at 1 then passes no rising edge, so the
flops behind it are never clocked and their scan hops are not timed.
With SE unknown at the gates, every gate passes both edges. ``scan_en``
is then timed to the gates' SE pins like the other test inputs, from 0
to 4,000 ps after the mean arrival of ``core_clk``.

A scan hop counts as timed when its SI pin has both a setup and a hold
slack. The shift-mode figures of the R27 build are listed below for both
versions of the constraints. OpenSTA read R27's views (netlist and SPEF)
as the views check of section 10 does. The sign-off's timing checks
(``signoff run --only timing``) ran on R27's database, and their rows
for the constant on the port are those of the R27 sign-off itself. This
comparison was not repeated on later runs, which were built and signed
off with the constant on the flops only.

=========  ========  ======  ===============  ==========  =======  ======
timer      scan_en   corner  unconstrained    scan hops   setup    hold
           held at           endpoints        timed       (ps)     (ps)
=========  ========  ======  ===============  ==========  =======  ======
OpenSTA    port      SS      1,683            7,902       793.2    10.2
OpenSTA    port      FF      1,683            7,902       966.7    3.2
OpenSTA    flops     SS      0                9,804       793.2    10.3
OpenSTA    flops     FF      0                9,804       966.7    3.2
sign-off   port      SS      0                9,804       793.2    10.2
sign-off   port      FF      0                9,804       966.7    3.2
sign-off   flops     SS      0                9,804       793.2    10.2
sign-off   flops     TT      0                9,804       904.5    9.4
sign-off   flops     FF      0                9,804       966.7    3.2
=========  ========  ======  ===============  ==========  =======  ======

With the constant on the port, OpenSTA left 1,902 of the 9,804 hops
untimed. Of these, 1,683 end at a flop behind a gate and are reported as
unconstrained endpoints, and 219 start at such a flop and end at one
that is clocked. The sign-off's timer reads the gates without that
condition and timed every hop with either version. The worst hold of
``scan_en`` at a gate's SE pin was 304.7 ps at SS and 166.2 ps at FF in
both timers (R27). The sign-off of R34 timed all 9,972 hops, with a
worst shift-mode setup slack of 630.5 ps at SS and a worst shift-mode
hold slack of 16.6 ps at SS, 9.5 ps at TT and 4.3 ps at FF.

A chip team that times the block in mode ``shift`` must check the
following.

* ``scan_en`` is held at 1 on the scan flops' SE pins, as in the block's
  constraints, and no constant reaches the SE or ENA pin of a clock gate.
  A timer built on OpenSTA with the kit's Liberty otherwise loses the
  flops behind the gates (1,683 on R27).
* ``check_setup`` reports no unconstrained endpoint and every one of the
  9,972 SI pins has a setup and a hold slack.
* ``scan_en`` reaches the block's pin within the budget above, because it
  is timed to the clock gates.
* The chip's scan hold is met at FF, where the block's own smallest hold
  slack in either mode is 4.3 ps (R34).

In mode ``func`` the 16 chain heads (the SI pins fed from
``scan_in[0]`` to ``scan_in[15]``) are unconstrained endpoints, because
the scan inputs are false paths in that mode.

9 Macros
========

The block holds twelve SRAM macros of the kit, listed below.

=====================  =====  ==============
macro                  count  size (um)
=====================  =====  ==============
fakeram_256x64         8      16.72 x 42.0
fakeram7_64x256        2      33.25 x 46.8
fakeregfile_64x64      2      8.36 x 28.0
=====================  =====  ==============

The macros have a typical Liberty view only and no layout. The figures
that rest on them are estimates.

* Timing at SS and FF in the sign-off uses the macros' typical arcs,
  with a derate of 10% on their delays and on their setup and hold
  checks, so every SRAM input is timed against 55 ps of setup and of
  hold, the typical 50 ps derated. The Liberty models of section 10 use
  the arcs without derates.
* The macros' share of the power and the IR drop of section 4 take their
  typical power.
* The GDS holds each macro as an empty cell, so the chip's DRC and LVS
  see only the block's own layout around them.

10 Delivered views
==================

``make views`` writes the views from the final routed database of the
flow into build/io_home_agent/views/ and reads each one back with the
tool that will use it. The target fails if any view cannot be read. The
views are not committed, and they are listed below.

==========================  =====================================  ==========================
file                        content                                read back by
==========================  =====================================  ==========================
io_home_agent.gds           merged layout that sign-off reads      KLayout, against the LEF
io_home_agent.lef           outline, pins and obstructions, with   OpenROAD with the
                            the reserved tracks open               technology LEF, KLayout
io_home_agent_ss.lib,       timing model at each corner, from      OpenSTA, in a one-instance
_tt.lib, _ff.lib            that corner's Liberty alone            chip netlist
io_home_agent.v             netlist without supplies, fill and     OpenSTA, with the SPEF
                            taps left out                          and each SDC
io_home_agent_pg.v          netlist with VDD and VSS, every        OpenROAD, on the cell LEFs
                            instance
io_home_agent.spef          extracted parasitics                   OpenSTA
io_home_agent_func.sdc,     constraints of each mode, as           OpenSTA
_shift.sdc                  sign-off reads them
==========================  =====================================  ==========================

The kit's extraction rules have one corner, so one SPEF serves SS, TT
and FF. Each Liberty model was written in an OpenROAD session with only
its corner's Liberty loaded, from the functional constraints with the
driving cell taken off ``clk`` and ``pclk``, so that the clock arcs hold
the block's own insertion delay (the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk``). The clock tree arcs hold the
nominal latency, and the data arcs lie close to the nominal delays. On
R10 at SS the model gave about 654 ps from ``clk`` to
``coh_dat_rx_credit`` at 5 fF, where the block's own path took 641 ps
nominal and 673 ps with the sign-off's derates. This comparison was not
repeated on later runs. The chip therefore applies its own OCV derates
to the models' arcs. The models list VDD and VSS as plain input pins.
The SDCs source the sign-off's procedures for the mean clock arrival
(/opt/signoff/sdc.tcl), which must be present where they are read.

The read-back of R34's views gave the figures below, with the
functional constraints for the netlist and the models' own zero-delay
constraints for the models. The worst clock-to-output arc ends at
``mem_req_valid`` in the SS model and at ``mem_wdata_valid`` in the
TT and FF models.

======  ===============  ===============  ===============  ===========
corner  model, clock to  model, input     netlist, setup   netlist,
        output (ps)      setup slack      (ps)             hold (ps)
                         (ps)
======  ===============  ===============  ===============  ===========
SS      498.7            658.0            14.3             18.5
TT      320.1            736.3            175.9            9.5
FF      222.1            775.0            237.1            4.3
======  ===============  ===============  ===============  ===========

Four of the six netlist figures agree with the sign-off of R34 in mode
``func`` to within 0.1 ps. The setup slack at TT and FF is 0.9 ps and
0.7 ps larger than the sign-off's (175.0 ps and 236.4 ps), a difference
that was not traced. In mode ``shift`` the views of R34, read with the
shift constraints of its own flow, leave no endpoint unconstrained and
time all 9,972 scan hops at SS and FF (section 8.1). The worst
shift-mode hold is 16.7 ps at SS and 4.3 ps at FF, against 16.6 ps and
4.3 ps in the sign-off. The sign-off's path at SS runs from
``scan_in[6]`` to the SI pin at the head of chain 6, and the read-back
does not name its own. On R30 (5.3 ps against 6.3 ps) both timers
reported the same path at SS, from ``scan_in[13]`` to the head of chain
13, and the clock arrival that its input delay counts from lay 0.9 ps
later in the sign-off. The views are read back in mode ``shift`` at SS
and FF only, so TT was not checked with them in that mode.

The read-back checks the following.

* The LEF links into a chip netlist in OpenROAD with every port on a
  pin, and its supply pins are on M9 alone.
* Against the GDS, every drawn metal shape lies under an obstruction or
  a pin, the pins and their names are the same in both, no pin lies
  under an obstruction, and no obstruction or drawn shape touches a
  reserved track.
* The supply netlist links on the cell LEFs, with every supply pin of
  every instance on VDD or VSS.
* The three models link, each corner's worst path through them is
  reported, and the clock-to-output delay falls from SS to TT to FF.
* The netlist links in OpenSTA, the SPEF annotates every driver that has
  a load, and each SDC reads with both clocks (mode ``func`` at SS, TT
  and FF, mode ``shift`` at SS and FF).
* ``check_setup`` reports nothing but unconstrained endpoints, and each
  of them, like each SI pin without a setup and a hold slack, has only
  inputs in its fan-in from which the constraints time no path at all
  (an input with a delay and a false path from it). In mode ``func``
  these are the 16 chain heads behind ``scan_in``, and each is listed by
  name in the log. Any other endpoint fails the check.

On R34 the LEF linked with 2,369 of 2,369 ports on a pin. The GDS held
no drawn shape outside the obstructions and pins on any layer, and no
obstruction or drawn shape on the 539 reserved M6 tracks or the 1,078
reserved M7 tracks. The supply netlist placed all 431,370 supply pins of
its 215,685 instances on VDD or VSS, and the SPEF left no loaded driver
without parasitics.

``make views-check-bad`` is not part of ``make signoff`` and was not run
on R30 or later runs. On a copy of R27's routed database with the
present shift constraints (commit d905561 and after) it saw each of its
seven read-backs fail on its bad input: an obstruction over reserved M7 tracks
and a north M5 pin, the abstract without its ``clk`` pin, the slow model
delivered as the fast one, the SPEF without its first net, a VSS pin
tied to VDD in the supply netlist, ``scan_en`` held at its port in mode
``shift``, and ``scan_in[15]`` without an input delay. The obstruction
case had placed its M5 rectangle above the die's north edge, where it
covered no pin, so before that run it caught the reserved tracks only.
