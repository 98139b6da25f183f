# io_home_agent

The io_home_agent is the directory home for I/O reads and writes of one
address slice of a multi-socket server node controller. It takes AXI4
requests (46-bit address, 256-bit data) from non-coherent masters, orders
them per 64-byte line in a tracker with a one-cycle conflict check, looks
up an 8-way, 2,048-entry directory of socket sharers protected by SEC-DED,
invalidates or snoops the sockets over four credited flit channels, and
reads or writes memory through the adjacent memory controller's port. It
is one flat hard block in ASAP7 at 850 MHz with twelve SRAM macros.

![placed layout, cell density with macros in red](runs/place.png)

The picture is run R06 after global placement (commit ad7a558): the eight
directory RAMs along the south edge, the write-data pair in the
north-east, the tracker and ports in the north-west.

**Status: not signed off.** The RTL, testbench, protocol models and the
flow through global placement are in place. The clock tree, routing and
the whole sign-off have not run yet, and the RTL is not frozen.

## Targets

Each figure names its run. Bench figures are from `signoff run --only
lock,design,bench,mutants` on commit ad7a558; placement figures from
run R06 on the same commit (`runs/runs.rst`).

| target                                   | specification           | measured                        | run        | status  |
|------------------------------------------|-------------------------|---------------------------------|------------|---------|
| core clock                               | 1.176 ns (850 MHz)      | -196 ps worst slack at SS       | R06        | open    |
| sustained writes, no sharers             | 2.0 cycles a line       | 2.000                           | bench      | met     |
| write latency, AW to mem_req_valid       | at most 8 cycles        | 6                               | bench      | met     |
| shared writes, interval x entries / trip | at most 1.10            | 8.472 x 32 / 240 = 1.130        | bench      | open    |
| placed standard cells                    | about 50,000            | 73,002 with taps                | R06        | open    |
| TRACKER_ENTRIES                          | 32 to 48, nearest 50k   | 32                              | R01        | chosen  |
| outline                                  | 2:1, 50% utilization    | 272.2 x 136.1 um core, 50.7%    | R06        | met     |
| pin sides and order, macro placement     | as the floorplan        | all checks pass                 | R06        | met     |
| SLVT share                               | at most 28%             | not measured                    |            | open    |
| core skew, hold, IR drop, DRC, LVS       | as the limits           | not run (no clock tree)         |            | open    |
| manufacturability rule check             | zero                    | not written (needs routing)     |            | open    |

## Closed and open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the
review table (`doc/design_review.rst`), the protocol models
(`doc/protocol_models.rst`, `make model`), the full RTL with all twelve
macros behind wrappers, the self-checking testbench with twelve runs, the
four-state reset check (`scripts/four_state_reset.sh`), and the flow
through global placement with the designed floorplan, reserved tracks,
padding, power grid and sixteen scan chains, held to the floorplan by
`make place-check`.

Open, with figures in `signoff/pending`: timing at placement (-196 ps,
against a target of -59 ps at this stage, now limited by the entry state
and memory command choice; the conflict decision itself is at -0.2 ps), the shared-write goal, the
placed size, the surviving mutants, and everything from the clock tree
on. There is one level, so flat timing across levels does not apply.

## Known weaknesses

- Two mutants of the last draw survive (`make test`, 29 of 30 and 19 of
  20 caught): a free entry reused one cycle late, which changes only the
  shared-write interval in its third decimal, and the tail hand-off of an
  eviction admitted behind a parked entry. Both need a sharper test.
- The bench accepts a read that matches any value its line held between
  the AR handshake and the first R beat, so it is not cycle-exact on read
  data. Icarus cannot build the bench (associative arrays of structs).
- The directory counts an ECC error at every lookup that sees it, so the
  counters count lookups, not distinct errors.
- The protocol models leave out reset, credits, ECC and more than one AXI
  ID in the pipeline model (`doc/protocol_models.rst`).

## Tools

The build needs the installed OpenROAD, OpenROAD-flow-scripts (at
`$FLOW_HOME`) with its ASAP7 platform, Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog, KLayout, rumur (for `make model`
only) and the `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS signs the block off.

## Use

| command            | what it does                                                          |
|--------------------|-----------------------------------------------------------------------|
| `make ci`          | the test command: `make test`, `make place`, `make place-check`, `make early` |
| `make test`        | `signoff run` of lock, design, bench and mutants                      |
| `make place`       | synthesis, floorplan and global placement into `build/io_home_agent`  |
| `make place-check` | holds the placed database to the floorplan and scan targets           |
| `make early`       | `signoff run --early` on the placed database                          |
| `make model`       | the two protocol models (outside CI)                                  |
| `make signoff`     | the whole sign-off (not yet meaningful: no routed database)           |

`TRACKER_ENTRIES` and `FLOW_CORES` may be set on the make command line.
`make ci` took 17 minutes from an empty build folder on 15 cores (commit
9ff98c2), of which synthesis and placement take about 12.
