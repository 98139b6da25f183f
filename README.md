# io_home_agent

The io_home_agent is the directory home for I/O reads and writes of one
address slice of a multi-socket server node controller. It takes AXI4
requests (46-bit address, 256-bit data) from non-coherent masters, orders
them per 64-byte line in a tracker with a one-cycle conflict check, looks
up an 8-way, 2,048-entry directory of socket sharers protected by SEC-DED,
invalidates or snoops the sockets over four credited flit channels, and
reads or writes memory through the adjacent memory controller's port. It
is one flat hard block in ASAP7 at 850 MHz with twelve SRAM macros.

![routed block: macros, pin groups, clock trunks](runs/route.png)

The picture is drawn from the routed database of run R34 (`make
picture`): the eight directory RAMs along the south edge, the write-data
pair and the strobe register file in the north-east, the payload
register file beside the tracker in the centre, the pin groups by
interface along the north and south edges, and the clock trunks on M6
and M7 in red.

**Status: SIGNOFF PASS from the sign-off command and from one clean
make, with two own checks open.** Release 1.6 (`doc/release_notes.rst`)
is commit 2b5e9be. It repairs two APB waits of release 1.5 during a core
reset (`runs/r33_apb_core_reset.rst`), holds the clock trunks fixed
through the signal route, and lets the repair stage size a scan flop
that drives a slew miss. The figures of this README come from run R34
(`runs/r34_release_run.rst`): `make signoff CORES=12 FLOW_CORES=12
SIGNOFF_FLAGS=--record` from a clean clone of commit 8eecc08 with an
empty build folder, run once from synthesis through GDS, the sign-off,
the own checks and the views without a stop. Commit 8eecc08 differs
from 2b5e9be in records, documents and the floorplan check of CI only,
which no stage of the make reads. R34's final database and netlist are
identical, byte for byte, to those of R33b, the layout that release 1.6
first reported in two parts (`runs/r33_release_run.rst`). The sign-off
of R34 (`runs/r34_signoff.txt`, recorded in `runs/signoff.csv`) ended
**SIGNOFF PASS** with 28 checks passed, the lock check 2 of 2: setup
+14.3 ps at SS, hold +4.3 ps at FF in both modes, no slew or
capacitance miss, routing, DRC and LVS clean, power 58.4 mW at TT on
the sustained workload, static IR drop 1.46% on VDD and 1.97% on VSS,
and every goal met, the shared-write ratio at 1.097. The worst SRAM
input keeps +83.3 ps of setup at SS and +6.3 ps of hold at FF against
55 ps. The project's rule check reports 593 trunk wires below M6 beyond
the 0.12 um landing allowance, where the specification asks for zero;
that is the best figure so far (R30 1,793, R32 1,936), because the
signal route no longer moves the trunks. The utilization check misses
by 0.08 points: the synthesized cells and the macros take 51.08% of the
core that was fixed at RTL freeze for 50% +-1. Every other own check
passes, and `make signoff` ends with an error status for those two
misses. The block is signed off by the sign-off command, but the work
is not complete while the rule check is not at zero. The targets
table, the run table, the integration notes and `signoff/pending` are
written from R34.

`signoff run --release` on R34's build, from a second clone of commit
8eecc08 beside the locked limits and with its own output folder, ended
SIGNOFF PASS as well, with 29 checks passed, the lock check 2 of 2 and the
record check 21 of 21 (`runs/r34_signoff.txt`, second part). Its bench,
coverage and mutants ran with every directed test of release 1.6.

The head of the repository differs from commit 8eecc08 in records and
documents only. The trial scripts of the trunk landing study in `runs/`
run on R30's databases of commit dbb472a, and the shared-write patches
S01 to S03 apply to the RTL of commit dbb472a (S03 no longer applies to
the repaired RTL). None of them is part of the build or of CI. The two
scripts of the study's held signal route are part of the flow
(`flow/trunk_hold.tcl`, `flow/route_signals.tcl`).

## RTL freeze

The RTL is frozen at commit 83cb23a (the tracker's memory command choice
registered a cycle ahead). From here on an RTL change needs a reason from a
report, a review or a failing test, and goes through the full bench,
mutants and coverage (`make test`). The outline is fixed at the size that
50% utilization gave at the frozen RTL: a 275.94 x 137.97 um die (38,071
um2, exactly 2:1) around a 273.78 x 135.81 um core (503 rows).

Changes after the freeze:

| change | reason from a report | check |
|---|---|---|
| The tracker's replay prefetch reads the line array through a port of its own; the snoop engine keeps the other. The replay no longer waits for a cycle without a snoop pick. | R10 sign-off setup: the worst 89 endpoints (-128 ps at SS) ran from `data_busy` through the snoop pick to the shared port's select (`line_request`, 129 loads, 273 ps of wire) into `tracker.replay_line` and `snoop_link.send_flit` | `make test`: lock, design, bench (16 of 16), coverage, mutants pass; figures unchanged (shared interval 8.472) |
| Flops without reset that only ever loaded a constant are wired to it: the eviction entry's id, kind, supported, length and start fields, the fixed fields of the UpdAck flit (`ack_send_flit`) and of the transmit registers of the response and snoop links (`TX_FIXED_MASK`). | R10 sign-off rtl: `coh_rsp_tx_flit[28]` and the eviction entry's fields unmatched, because synthesis had turned flops that load 1 into tie cells | as above |
| The AXI port's write-queue full flag is a register loaded from the next count, with the same value in every cycle as `queue_count == 4`. | R11 sign-off setup: the worst endpoint (-52 ps at SS) ran from `axi_port.queue_count` through the full compare and the AW grant into `tracker.wait_id` | `make test` (out folder test_r12): lock, design, bench (16 of 16), coverage, mutants pass; figures unchanged |
| Once owner data has made its write-back command, the tracker forwards the whole answer (`holder_forward` held by `forward_command`). | failing tests `full_write_over_dirty_owner` and `write_backs_behind_held_requests` (owner run): a full-line write whose last W beat met the owner's first flit sent a write-back without data | `make test` at commit d3b0c13 (`runs/r32_rtl_repairs.rst`): lock, design, bench (16 of 16), coverage, mutants pass; figures unchanged |
| An RX_CREDITS field of zero is taken as the buffer size. | failing test `zero_credit_fields` (core_reset run): no initial credits after RX_CREDITS = 0 | as above |
| Sibling updates and AXI requests take turns for a new request's slot, updates hold at most TRACKER_ENTRIES/2 entries, and updates that need the eviction entry take it in arrival order with their set reserved. | failing tests `evicting_updates_against_axi` and `sharer_updates_against_axi` (sibling run): AXI requests unanswered while updates kept arriving, one UpdAck 9,547 cycles after its flit | as above |
| From the assertion of `rst_n` until the ports open, the APB copies of the counters, logs and POISON keep their last snapshot, and RC reads are answered from them without a handshake. | failing tests `stale_count_in_core_reset` and `ecc_logs_in_core_reset` (core_reset run): an RC read stalled through the reset and returned 0, the logs read 0 before the opening | as above |
| An APB reset leaves the held configuration word and the status clear bits unchanged until their handshake is idle. | failing test `apb_reset_at_fetch` (apb_reset run): the core took the word that the APB reset was rewriting | as above |
| CTRL, RX_CREDITS and ECC_INJECT are registers of their own, copied into the configuration word when a transfer starts, and during a core reset the APB side skips the reload at once and answers from its reset values. | failing tests `apb_reset_during_core_reset` (apb_reset run) and `config_writes_during_core_reset` (core_reset run): accesses in a core reset held `apb_pready` low for 198 and 202 pclk cycles, until after the core's release | `make test` at commit 0cea74f (`runs/r33_apb_core_reset.rst`): lock, design, bench (16 of 16), coverage, mutants pass, no survivor; figures unchanged |

## Targets

Each figure names its run. Flow and bench figures are from run R34,
`make signoff` from a clean clone of commit 8eecc08 with an empty build
folder, whose sign-off repeated the bench (`runs/runs.rst`,
`runs/r34_release_run.rst`). Coverage and mutants are from the same
sign-off, and the placed cells from the repair stage's summary on R34's
build.

| target                                   | specification           | measured                        | run        | status  |
|------------------------------------------|-------------------------|---------------------------------|------------|---------|
| sign-off                                 | SIGNOFF PASS            | SIGNOFF PASS, 28 checks passed  | R34        | met     |
| one clean `make signoff` at one commit   | required                | R34 from a clean clone of 8eecc08, no stop | R34 | met |
| core clock, setup at SS                  | 1.176 ns (850 MHz)      | +14.3 ps                        | R34        | met     |
| hold, functional mode, SS, TT and FF     | 10 ps uncertainty       | met at every corner, worst +4.3 ps at FF | R34 | met |
| hold and removal, shift mode             | met                     | met at every corner, worst hold +4.3 ps at FF | R34 | met |
| SRAM inputs, setup and hold              | 55 ps each (50 ps derated by 10%) | worst setup +83.3 ps at SS, worst hold +6.3 ps at FF | R34 | met |
| sustained writes, no sharers             | 2.0 cycles a line       | 2.000                           | R34 bench  | met     |
| write latency, AW to mem_req_valid       | at most 8 cycles        | 6                               | R34 bench  | met     |
| shared writes, interval x entries / trip | at most 1.10            | 8.226 x 32 / 240 = 1.097 over the steady state | R34 bench  | met |
| coverage, lines and branches             | at least 90%            | 99.9% and 99.6%                 | R34        | met     |
| mutants                                  | 26 of 30, 14 of 20      | 30 of 30, 20 of 20              | R34        | met     |
| RTL comparison of the routed netlist     | pass                    | 7 of 7 items                    | R34        | met     |
| placed standard cells                    | measured (specification, section 9) | 86,190 with 5,085 hold buffers | R34 | reported |
| TRACKER_ENTRIES                          | 32 to 48, nearest 50k   | 32                              | R01        | chosen  |
| outline                                  | 2:1, 37,900 to 38,100 um2 | 275.94 x 137.97 um, 38,071 um2, 54.6% placed | R34 | met |
| outline utilization of the synthesized cells | 50% +-1 (own check) | 51.08%                          | R34        | open    |
| SLVT share                               | at most 28%             | 7.56% of 81,072 cells           | R34        | met     |
| core skew                                | at most 80 ps           | 46.1 ps SS, 31.0 ps FF          | R34        | met     |
| port registers from the mean             | within 58.8 ps          | 22.8 ps SS, 16.6 ps FF          | R34        | met     |
| slew and capacitance                     | 320 ps, Liberty limits  | no pin over at SS, TT or FF     | R34        | met     |
| port buffers                             | every port              | every port                      | R34        | met     |
| scan chains                              | 16, flushed             | 16 chains, flushed on the routed netlist in 1,342 shift cycles | R34 | met |
| manufacturability rule check             | zero                    | 593 trunk wires below M6 beyond the 0.12 um landing allowance (R30: 1,793, R32: 1,936); off-track, reserved-track and spacing parts 0 | R34 | open |
| routing, DRC, LVS                        | no violation            | 0 router violations, sign-off DRC, LVS and routing pass | R34 | met |
| static IR drop                           | at most 3% a rail       | VDD 1.46% (10.2 mV), VSS 1.97% (13.8 mV) at TT, fed under the assumed bumps; estimate (typical-only macro views) | R34 | met |
| power, sustained workload, TT            | reported                | 58.4 mW (estimate, typical-only macro views) | R34 | reported |

## Closed and open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the
review table (`doc/design_review.rst`), the protocol models
(`doc/protocol_models.rst`, `make model`), the full RTL with all twelve
macros behind wrappers, the self-checking testbench with twelve runs and
the reset sweep (every mutant of the draw caught, coverage above 99%), the
reset test plan and the bench figures' measurement (specification,
section 14), the four-state reset check, the flow from synthesis to GDS
with the designed floorplan, reserved tracks, padding, a power grid with
macro straps and no halo, sixteen scan chains, clock gates as leaf
drivers, the feed-net split, scan-port buffers and shift-mode hold in the
tree stage, trunks held to M6 and M7 and held fixed through the signal
route, repair on global routes, the repair stage after routing on
extracted wires in up to three rounds, the hand-off views (`make views`,
run again on R34) and the integration notes (`doc/integration.rst`,
R34's figures). On R34 the sign-off
passes every check that applies: lock, design, bench, coverage, mutants,
gate-level simulation, size, equivalence, the RTL comparison, structure,
crossings, placement, macros, grid, routing, DRC, LVS, corners,
parasitics, slack, electrical, power, IR drop, clocks, constraints,
exceptions and goals (SIGNOFF PASS, 28 checks). The project's own checks
each failed once on a bad input (`make own-checks-bad`, `make
report-bad-inputs`), and so did the bench's steadiness test of the
shared-write figure (`runs/s04_shared_write_window.rst`). The
four-state check fails without a synthesized netlist, as it must
(`runs/r32_rtl_repairs.rst`, commit 27222af). On R34 the skew, SLVT,
scan flush and four-state checks pass, the utilization check misses
one item and the rule check passes every item but the landings. The
five RTL faults of release 1.4 and the two APB waits of release 1.5
each have a directed test that fails on that RTL and passes on the
repaired one (`runs/r32_rtl_repairs.rst`, `runs/r33_apb_core_reset.rst`).

Open, with its figure in `signoff/pending`: the rule check's trunk
landings below M6 longer than 0.12 um, 593 on R34, and the
utilization check's 51.08% against 50% +-1. Seven methods missed zero
before (`runs/trunk_landings_study.rst`, `runs/r20_r22_held_routes.rst`,
`runs/r26_closing_run.rst`: R18 3,667, R20 1,873, the held signal route
R21d 643 before repair after routing but failing the sign-off in R23, M5
blocked for the trunk route R24 556 on the trunks alone, R26 and R27
1,852, R30 1,793 and R32 1,936 on the final block, the landings routed
again after the repair stage, which did not converge, and the tree cells
placed on planned via stacks with the trunk route confined to holes at
the pins, R28 94 on the trunks alone). The eighth, the study's hold of
the trunks through the signal route with keep-out obstructions (R29c),
is now in the flow: R32's stage databases showed that its free signal
route had raised the trunk session's 565 long landings to 1,936, and
with the hold R33 and R34 kept the trunk session's 578, and their final
blocks read 593. What is left comes from the trunk session itself.
Until the rule check reports zero the deliverable is not complete,
although the sign-off command passes. One clean `make signoff` at one
commit, R34, now gives the reported sign-off.

There is one level, so flat timing across levels does not apply.

## Known properties of the flow

- The repair stage after routing changes kept nets besides the nets it
  repairs (361 of 78,316 in the one round of R26 and of R27, 362 of
  78,278 in R30, 524, 31 and 5 in the three rounds of R32, and 579, 29 and 0
  in those of R33b and of R34), because the detailed
  router tears up its neighbours in every window that it repairs. The
  stage prints the count in its route log (`eco route round1: ... kept
  nets changed`) and lists the nets in
  `reports/eco_round1_changed_nets.txt`, and the run records give it. Holding the kept nets fixed as
  special nets (R22) brought it to 35 but let new wires break
  end-of-line, corner and spacing rules against the held ones (R23), so
  the stage routes as the stock router does. A later metal-only change
  made with this stage will therefore also move wires of nets it did
  not touch, near each repaired net. Its mask changes are not limited
  to the edited nets, so such a change must be judged by a whole DRC,
  LVS and extracted timing run, not by a comparison of the edited nets
  alone.

## Known weaknesses

- The signal route holds every trunk fixed with keep-outs around it, so
  the trunk session's own landings decide the rule check (578 in R33
  and R34, 593 on their final blocks). Its route ends after 30 passes with
  markers against the keep-outs and, in R33 and R34, two shorts between signal
  nets, which the repair stage's route cleared; the stage does not fail
  on them by itself, so a signal route that left a real violation
  would reach the sign-off's routing check. The repair stage changed a
  few trunk landings on R33b and R34 (578 to 593). Before the hold, the free
  signal route raised the long landings from 643 after the trunk
  session to 1,872 (R19b) and 1,873 (R20), and from 565 to 1,936 in
  R32. With
  every tree cell on a planned via stack and the trunk route confined
  to holes at the pins it leaves 94 (R28, 6 threads) or 174 (R31, 12
  threads, supply kept out of the holes), with violations against the
  blockages that the router cannot clear and shapes off the index-1
  tracks.
- The worst hold path of R34, the scan hop from
  `tracker.entry_fields[14].line_field[27]` to `replays.slots[0][2]`,
  meets its target at FF with 4.3 ps to spare in both modes (R32: +3.4
  ps, R30: +0.03 ps). The repair stage repairs hold to its own
  target of 5 ps on extracted wires and no further, so another draw of
  the route may come closer, and a chip team that adds a hold margin of
  its own will see the scan hops first.
- The repair stage judges the nets it changes on global routes. In R16,
  R17 and R18 that left 11 slew misses on one tracker net after the
  route, which only the second round mended, and in R32 round 1 read
  +14.6 ps of setup where its route gave -25.0 ps, and round 2 read +5.0
  ps of hold where its route gave -0.3 ps. In R33b and R34 round 2 sized up the
  driver of a long net and its route then read 361.8 ps of slew where
  round 1's had read 322.3 ps; round 3 mended it. A miss left after the
  third round would reach the sign-off, as the stage makes no fourth.
- The detailed router crashed writing back its wires (signal 11 in
  `dbWireEncoder::newPath`) twice where nets that already carried wires
  had a rule on M2 to M7 only: kept trunks in the repair route (R16's
  first try) and routed trunks under the signal route (R19). Both rules
  now cover every routing layer; the crash itself was not traced.
- The fanout limit of 32 built a chain of five BUFx2 on the coh_dat
  receive buffer's read pointer in R11 (-20 ps on global routes there).
- Copying each clock gate into every leaf cluster made 711 gates out of
  32 in R12 and R26 (specification, section 8). In R26 and R27 the
  enable of entry 17, with 45 loads, was the worst setup path (+8.6
  ps); in R30 the worst ran from `snoops.data_entry[1]` to
  `memory.hold_data[0][244]` (+11.8 ps), in R32 from
  `tracker.step[30][2]` through the eviction's line check to
  `tracker.tail[25]` (+10.0 ps), and in R34 from `tracker.valid[31]` to
  `tracker.started[27]` (+14.3 ps).
- The port test of the repair stage took a port that drives a hold delay
  cell for a bare port and buffered 102 of them in R12's repair stage.
  It now accepts a buffer or a hold cell (R13 buffered none).
- The bump map is not fixed, so IR drop rests on an assumed array of
  16 um bumps (`scripts/bump_sources.py`, `signoff/io_home_agent.toml`).
  Fed at every M9 pin of the block instead, the same database drops
  0.71% on VDD and 0.72% on VSS (integration notes, section 4.3).
- The flow's own IR analysis in the final report (every M9 strap a
  source, SS, the flow's default activity, 106 mW) reads 3.01% on VDD
  and 3.45% on VSS on R34, above the 3% limit, where it read 2.38% and
  2.04% at 103 mW on R32. It does not sign the block off: the sign-off's
  analysis at TT with the workload's activity and the assumed bumps reads
  1.46% and 1.97%. The cause of the rise between R32 and R34 was not
  traced (integration notes, section 4.3).
- The shared-write ratio meets its goal with little margin: 1.097
  against 1.10, an entry life of 255 cycles against at most 255.75. The
  recorded RTL changes S01 to S03 would shorten it by one to three
  cycles and are not in the RTL (`runs/s04_shared_write_window.rst`).
- The reset sweep (`+test=reset_sweep`) is declared beyond the twelve runs
  that the design check allows, so it counts for coverage and mutants
  but not at a release.
- The bench accepts a read that matches any value its line held between
  the AR handshake and the first R beat, so it is not cycle-exact on read
  data. Icarus cannot build the bench (associative arrays of structs).
- The bench's RTL runs start with every register at zero (Verilator's
  default initialization), and only the gate-level runs of the sign-off
  start from random states. With random initialization on the RTL
  (`+verilator+rand+reset+2`) the runs tried stop at 1 ns, because RTL
  assertions in conflict_tracker and directory_pipeline, gated by the
  synchronized core reset, fire on random state before the first reset
  takes effect (`runs/r33_apb_core_reset.rst`).
- The RTL repairs after the freeze grew the synthesized cells from
  9,397 to 9,792.5 um2, so the netlist and the macros take 51.08% of the
  core that was sized at the freeze for 50%. The utilization check
  outside CI misses by 0.08 points (`signoff/pending`), and the
  floorplan check in CI (`make place-check`) holds the freeze's figure
  (50.0%) and prints the present one, since the outline stays fixed at
  the freeze. Placement, routing and timing pass at 54.6% placed.
- The directory counts an ECC error at every lookup that sees it, so the
  counters count lookups, not distinct errors.
- Outside a core reset, a write to CTRL, RX_CREDITS or ECC_INJECT while a
  configuration transfer is in flight still waits for that one
  handshake, and a read after an APB reset alone waits for the reload
  (interface, section 5). During a core reset no access waits for the
  core (tests `apb_reset_during_core_reset` and
  `config_writes_during_core_reset`).
- An RC read from the assertion of `rst_n` until the ports open returns
  the last snapshot without clearing it, so repeated reads in that time
  return the same count.
- While sibling updates hold their 16 entries, AXI requests have 15, so
  shared writes then run at 15 entries per invalidation round trip
  (interface, section 6). The bench's shared-write figure is measured
  without update traffic.
- The scan flush drives both clocks with one shift clock, so a chain that
  mixed the two domains would still pass it; Verilator is two-state, so
  unknowns show only as mismatches there.
- The protocol models leave out reset, credits, ECC and more than one AXI
  ID in the pipeline model (`doc/protocol_models.rst`). They predate the
  admission turns and the eviction entry's queue of release 1.5, which
  were not model-checked; the bench and the design review cover them.

## Tools

The build needs the installed OpenROAD, OpenROAD-flow-scripts (at
`$FLOW_HOME`) with its ASAP7 platform, Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog, KLayout, rumur (for `make model`
only) and the `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS signs the block off.

## Use

| command               | what it does                                                          |
|-----------------------|-----------------------------------------------------------------------|
| `make ci`             | the test command: `make test`, `make place`, `make place-check`, `make early` |
| `make test`           | `signoff run` of lock, design, bench, coverage and mutants            |
| `make place`          | synthesis, floorplan and global placement into `build/io_home_agent`  |
| `make place-check`    | holds the placed database to the floorplan and scan targets           |
| `make early`          | `signoff run --early` on the placed database                          |
| `make cts`, `route`, `eco`, `final`, `gds` | clock tree and repair, routing, repair after routing, final views, GDS |
| `make own-checks`     | rule check, skew, SLVT share, utilization, scan flush, four-state run |
| `make own-checks-bad` | each own check on its bad input, where it must fail                   |
| `make hold-report`, `clock-gate-report`, `size-report` | hold buffers by class, clock-gate copies, placed cells by origin |
| `make views`          | hand-off views of the routed block, each read back                     |
| `make views-check-bad`| each read-back of the views on its bad input, where it must fail      |
| `make picture`        | draws `runs/route.png` from the routed database                        |
| `make signoff`        | everything from an empty build folder to GDS, then `signoff run`, the own checks and the views |
| `make model`          | the two protocol models (outside CI)                                  |

`TRACKER_ENTRIES` and `FLOW_CORES` may be set on the make command line. A
stage reruns when the content of its inputs changes, and a run at a
pinned thread count repeats: R34 reproduced R33b's final database
exactly. `make ci` took about 20 minutes from an empty build folder on 8
threads (commit 4582ce7). R34's whole `make signoff` took 3 h 58 min on 12
threads on an otherwise idle machine: 4 min for synthesis, 8 min for the
floorplan and placement, 12 min for the clock tree, 28 min for the
global route and the trunk session (trunk route 14.7 min), 49 min for
the signal route with the trunks held, 73 min for the repair stage's
three rounds, 1 min for fill and GDS, 34 min for the sign-off and
27 min for the own checks and the views.
