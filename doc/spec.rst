..
   ===========================================================================
   spec.rst                    io_home_agent specification
   ===========================================================================

=====================================
io_home_agent specification
=====================================

1 Design
========

The io_home_agent is the directory home for I/O reads and writes of one
address slice of the node controller. It takes AXI4 requests from
non-coherent masters, orders them per 64-byte line, looks up an 8-way
directory cache of socket sharers, invalidates or snoops the sockets over
four credited flit channels, and reads or writes memory through the port
of the adjacent memory controller. It is one flat hard block in ASAP7 that
runs at 850 MHz (period 1.176 ns), with about 50,000 placed standard cells
and twelve SRAM macros.

The controller carries four agents. Lines interleave across them on
address bits 7 and 6, so those bits are constant at one agent.

The agent sustains one 64-byte write every two cycles when the line has
no sharers, and a write with no sharers reaches the memory port six
cycles after its AW handshake. With sharers the throughput is the number
of tracker entries over the invalidation round trip. The ports, pin
order, flit formats, registers and the ordering seen at the ports are
given in the document io_home_agent interface.

1.1 Parameters
--------------

The block has one sizing parameter and one fixed length, listed below.

=================  ========  ===========================================
name               value     meaning
=================  ========  ===========================================
TRACKER_ENTRIES    32        tracker entries, 32 to 48; the last entry
                             is reserved for evictions
DRAIN_CYCLES       1024      length of the response drain after a core
                             reset (section 4.1)
=================  ========  ===========================================

A tag is 7 bits. Bit 6 is the reset epoch and bits 5 to 0 the tracker
entry. Tags appear on the snoop, response and data channels and on the
memory port. TRACKER_ENTRIES is chosen at trial synthesis (section 9).

2 Operation
===========

2.1 Requests
------------

Every request (AXI write, AXI read, sibling update, eviction) holds a
tracker entry from the cycle it is admitted until it is freed, as the
last item of the list gives. The entry holds the line address (address bits 45 to 6, 40 bits),
which the conflict check compares with every other valid entry.

* A new request whose line matches a valid entry is parked. It points at
  the tail entry of its line and becomes the new tail. A match on a tail
  that releases its line in the same cycle counts as no match.
* A read whose ARID matches an older read that has not sent its last R
  beat parks too, behind that read, even on another line.
* A write whose AWID matches an older write runs at once. Only its B
  response waits until the older B has been sent.
* An entry releases its line when its memory, snoop and directory work is
  done. The entry parked behind it on that line (if any) is then pushed
  onto the replay queue. A read parked for its ARID is pushed when the
  older read sends its last R beat.
* An entry parked for both reasons is pushed once both have cleared.
* A replay keeps its entry, skips the conflict check and allocation, and
  only issues its directory lookup.
* A write's entry is freed when the AXI port takes its B into the port's
  two-entry B buffer, a read's at its last R beat, and an update's at
  its acknowledgment and, for AddSharer and SetOwner, its grant
  confirmation. With ``bready`` held low, TRACKER_ENTRIES + 1 writes are
  therefore admitted and reach memory, and their B responses still
  leave in order.

One entry (the last) is reserved for evictions, so sibling updates can
always make progress. An eviction is inserted at the head of its victim
line's chain. It waits only for an entry that is active (not parked) on
the victim line, and every entry parked on that line, for a line or for
an ARID conflict, replays only after the eviction has released the line.

Every wait therefore points either at an older entry's own work or at the
eviction, and the eviction waits on no response order, so no cycle of
waits can form.

2.2 Directory
-------------

The directory has 256 sets of 8 ways, one fakeram_256x64 macro per way.
The set index is address bits 15 to 8 (line address bits 9 to 2). An
entry is 64 bits, laid out as follows.

=========  ======  =========================================================
bits       width   field
=========  ======  =========================================================
31:0       32      tag: address bits 45 to 16 in bits 29 to 0; bits 31 and
                   30 are zero
33:32      2       state: 0 invalid, 1 shared, 2 owned, 3 reserved
41:34      8       sharer vector, one bit per socket; for owned, exactly
                   one bit, the owner
56:42      15      reserved, zero
63:57      7       SEC-DED check bits over bits 56 to 0
=========  ======  =========================================================

The code is an extended Hamming code over the 57 data bits. The data
bits take Hamming positions 3 to 63 that are not powers of two, in order
(data bit 0 at position 3). Check bits c0 to c5, at positions 1, 2, 4, 8,
16 and 32, are stored in entry bits 57 to 62, and c6, the parity of all
63 positions, in bit 63. The decoder forms the 6-bit syndrome and the
overall parity, and acts as the table shows.

=======================================  =====================================
syndrome and overall parity              action
=======================================  =====================================
syndrome 0, parity correct               no error
parity wrong (any syndrome)              single error, corrected, logged as
                                         correctable
syndrome non-zero, parity correct        uncorrectable, logged, way poisoned
=======================================  =====================================

Every way of the set is checked at each lookup, an invalid way too, so
an error injected into a clear is counted and a double one poisons that
way. A corrected entry is written back corrected by the next directory
write to that way. An uncorrectable way is poisoned until the next
initialization. It never matches, it is never chosen as a victim, and
every request to its set snoops all eight sockets with data return
(SnpData for a read, SnpInvData for a write or update).

Victims are chosen from invalid ways first, lowest way number first, then
by an 8-bit free-running LFSR (x^8 + x^6 + x^5 + x^4 + 1, seed 0x01 at
reset) among the valid, not poisoned ways.

After every release of ``rst_n`` the agent writes an invalid entry with
correct check bits to all 256 sets (all ways at once, 256 cycles) before
it opens any port. An armed error injection is not applied to these
writes (section 5).

2.3 Operations
--------------

The table gives what each request does with the directory result.

=============================  ===============================================
case                           action
=============================  ===============================================
write, miss or invalid         memory write
write, shared hit              clear the entry in the first pass; SnpInv to
                               each sharer; count acknowledgments; memory
                               write
write, owned hit, full line    clear; SnpInv to the owner; owner data that
                               arrives once both W beats are in is
                               discarded, and owner data that arrives
                               before is written to memory first (full
                               strobes); memory write
write, owned hit, partial      clear; SnpInv to the owner; dirty owner data is
                               written to memory first (full strobes), then
                               the partial write
read, miss, invalid or shared  memory read
read, owned hit                SnpData to the owner; the owner keeps its
                               state; if data returns it answers the read,
                               otherwise the read goes to memory
update AddSharer(s)            hit: add s to the sharers (owned becomes
                               shared, keeping the owner as a sharer);
                               miss: allocate a way (invalid first, else
                               evict a victim) as shared {s}
update SetOwner(s)             hit: sharers other than s get SnpInv first,
                               and a previous owner's dirty data is written
                               to memory; then owned {s}; miss: allocate as
                               owned {s}
update RemoveSharer(s)         hit: remove s; an empty vector makes the
                               entry invalid; miss: no change
poisoned set, read             SnpData to all eight sockets, then memory if
                               no data returns
poisoned set, write            SnpInvData to all eight sockets; dirty data
                               to memory before a partial write
poisoned set, update           SnpInvData to all eight sockets (dirty data to
                               memory), then the update on a non-poisoned way
eviction of a victim way       SnpInv to every sharer (SnpInvData to an
                               owner); dirty data to memory; the way becomes
                               invalid; the waiting update then replays
=============================  ===============================================

A write that hits sharers clears the entry in its first pass, because its
tracker entry now holds the sharer list and its line is held until it
finishes. A write is complete when the memory port has accepted its
request and both data beats. Whether owner data is written back is
decided when the owner's first data flit is taken, and both flits of
that answer then follow the decision.

A read answers from the first data answer it gets. Its entry and line
stay held until every answer is in, which is the owner's second flit, or
all eight answers in a poisoned set. Requests whose snoops can return
data (an owned line, a poisoned set) are snooped one request at a time,
so reads of owned lines proceed at one per snoop round trip.

An update is acknowledged on coh_rsp tx (UpdAck) once its directory write
is done. For AddSharer and SetOwner the line stays held until the sibling
home sends GrantDone with the same tag on coh_rsp rx, which it does once
the socket has received its grant. RemoveSharer needs no GrantDone. An AddSharer on an owned line keeps the
owner as a sharer, and a later read of the line is served from memory, so
the sibling home must downgrade the owner and write its dirty data back
before it sends GrantDone. The
hold is needed because snoops and grants travel on different virtual
channels, so a snoop sent after UpdAck could reach the socket before its
grant and leave a copy that the directory no longer records.

An update that must allocate in a full set needs the eviction entry.
Updates take it one at a time, in the order in which their lookups found
that they need it. The first starts an eviction in the reserved entry
and parks behind it, and each later one parks in a queue of waiting
updates. The update replays when the eviction releases the victim line,
and once it has taken its way, the head of the queue replays and starts
the next eviction. While an update holds this turn its set is reserved,
so another update that would allocate a way in that set joins the queue,
and the way that the eviction frees goes to the update that asked for
it. An update that still finds no free way after its eviction, because
the freed way was poisoned, keeps the turn and starts another eviction.
Updates hold at most TRACKER_ENTRIES/2 entries (section 6), so an
update waits for at most TRACKER_ENTRIES/2 turns (16 at 32 entries), the
one in progress and those of the updates ahead of it. An eviction lasts
as long as the active entry on its victim line, its snoops (for an owned
victim a data-return snoop, which waits its turn among those) and its
write-back. The victim way stays valid until the eviction's snoops and
write-back are done, and a second lookup of the eviction then writes it
invalid, so no other allocation can take the way while its sharers still
hold the line. An entry that has been woken into the replay queue counts
as active for an eviction, because it cannot be taken out of the queue.
An update that parks to wait for the turn no longer counts as active on
its line, so an eviction parked behind it goes ahead. An eviction that
has waited looks its victim up again when it resumes, so it snoops the
sharers recorded at that time.

If every way of a set is poisoned, an AddSharer or SetOwner that needs a
way sends SnpInvData to all eight sockets, writes no entry and is
acknowledged. The set's broadcast keeps every later request to it safe.

2.4 AXI shapes
--------------

The supported AXI shapes and the answer to any other shape are given in
the document io_home_agent interface, section 3.1.

2.5 Memory port
---------------

The memory port's transfers and the rules its partner must follow are
given in the document io_home_agent interface, section 3.2.

3 Coherent channels
===================

The agent is the serialization point of every line it homes. The sibling
coherent home sends it sharer updates and grants a line to a socket only
after the agent's acknowledgment, and the agent snoops the sockets before
it lets an I/O write reach memory or answers a read from an owner.

Each of the four flit channels is a virtual channel of the mesh stop with
its own credits, so responses never wait behind requests. The messages
are listed below. Their formats, the receive buffers and the credit rules
are given in the document io_home_agent interface, section 4.

============  =======  =========  ===========================================
message       channel  direction  meaning
============  =======  =========  ===========================================
AddSharer     coh_req  rx         add a socket to the sharers of a line
SetOwner      coh_req  rx         make a socket the only holder of a line
RemoveSharer  coh_req  rx         drop a socket from the sharers
UpdAck        coh_rsp  tx         the update's directory write is done
GrantDone     coh_rsp  rx         the socket has received its grant
SnpInv        coh_snp  tx         invalidate, dirty data returned
SnpData       coh_snp  tx         return data, the socket keeps its state
SnpInvData    coh_snp  tx         invalidate and return any data
RspI          coh_rsp  rx         snoop done, no data
Data          coh_dat  rx         one half of a line (two flits a line)
============  =======  =========  ===========================================

A snooped socket answers with exactly
one RspI or with two Data flits, and the second Data flit counts as its
acknowledgment. A response that names no live entry of the current epoch,
or an entry not waiting for that socket, is dropped and counted in
STALE_COUNT.

The flit and memory tags carry a reset epoch bit, so responses to
transactions abandoned by a core reset cannot complete a new transaction
that reuses the entry. The epoch alone cannot cover two resets in quick
succession, which would bring the old epoch back, so a response drain
follows every core reset (section 4.1).

4 Resets
========

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through a two-flop reset
synchronizer in its own domain. Other registers have synchronous resets,
because the kit's scan flops have none. In ``test_mode`` each reset
synchronizer is bypassed and its output follows the reset pin.

4.1 Core reset alone
--------------------

Every outstanding transaction is discarded, and the APB registers keep
their values. Every valid, ready and credit output is gated by the
synchronized core reset, whose assertion follows ``rst_n`` at once, so
all of them go low at the assertion of ``rst_n``. After release the
core passes through the phases in the table, in order.

========================  ===============  ==================================
phase                     length (cycles)  ports
========================  ===============  ==================================
synchronizer release      2 to 3           closed
configuration fetch       about 40         closed
directory initialization  256              closed
response drain            1024             mem_rdata_ready high, initial
                                           credits returned on coh_rsp and
                                           coh_dat rx, every beat and flit
                                           dropped
open                                       ready may rise, initial credits
                                           returned on coh_req rx
========================  ===============  ==================================

The fetch copies the whole configuration from the APB domain and waits
while that domain is in reset. After a core reset alone it takes one
handshake, which is four ``pclk`` and five ``clk`` cycles at most (46 ns,
about 40 ``clk`` cycles). Counting the first ``clk`` edge after ``rst_n``
rises as cycle 1, the ports therefore open by cycle 3 + 40 + 256 + 1024 +
1 = 1,324, and never before cycle 1,280. After
both resets the APB side first releases its own synchronizer and answers
one status round trip before the configuration handshake starts, which
adds about 60 ``clk`` cycles. The four-state reset check measured 1,392
cycles from release to a read of STATUS core_ready in that case, the APB
read itself included.

During the drain the agent accepts and drops every memory read beat and
every flit on coh_rsp and coh_dat rx, returning their credits. Dropped
flits and beats are not counted in STALE_COUNT. The drain is sized for
the largest backlog the agent can leave behind, 768 data flits (48
entries snooping eight sockets with data return, two flits each) at one
a cycle, plus the 240-cycle invalidation round trip, which is 1,008
cycles. Its partners must deliver every response to a request from
before the reset within DRAIN_CYCLES of the start of the drain.

The epoch bit toggles at a release of ``rst_n`` only if the drain before
it had finished. A reset during the initialization or the drain restarts
the sequence without toggling, so two quick resets leave the epoch of
the first and every stale response is still caught by the drain. The
epoch and the drain-finished flag are cleared only when both resets are
asserted together (power-on), so the first release after power-on does
not toggle the epoch.

The node applies a core reset alone only after the sockets have dropped
the lines of this slice, because the initialization empties the
directory.

4.2 APB reset alone
-------------------

The core keeps running on its copy of the configuration. The APB
registers reload from that copy before the APB port answers, and
``apb_pready`` stays low until then. The reload is one handshake and
ends within 10 ``pclk`` cycles of the release of ``presetn``. CTRL,
RX_CREDITS, the counters, the logs, POISON and STATUS reload, and an
injection that is pending in the core keeps ECC_INJECT.arm set until it
is applied. When the core holds no copy (its own reset or fetch is in
progress), the reload is skipped, the APB registers keep their reset
values and the core's fetch takes those. A configuration word in flight
at the APB reset is the one exception, under the rule of section 4.3.
During a core reset the APB side sees the core's reset through its own
synchronizer, so it skips the reload at once and answers without a
handshake. After the core's release one handshake finds out whether the
core holds a copy.

4.3 Both resets
---------------

Reset values apply everywhere, including the epoch bit and the
drain-finished flag, except a configuration word in flight when the APB
reset's first ``pclk`` edge, which ends the transfer, comes after the
first ``clk`` edge after ``rst_n`` rises. The core then takes that word,
and both sides hold it. If that ``pclk`` edge comes earlier in a core
reset, the word is lost and both sides hold reset values. The two
resets count as asserted together whenever both synchronized resets are
low at one ``clk`` edge. That includes an APB reset asserted within the
core synchronizer's two-cycle release after ``rst_n`` rises, and a core
reset asserted within two ``clk`` cycles after ``presetn`` rises. At
power-on they must overlap by at least the minimum length of section
4.5.

4.4 Link partners
-----------------

The mesh stop resets its side of the four links with ``rst_n``, so it
holds no credits and sends nothing into the agent while the core is in
reset. The sibling home abandons its updates that are pending at a core
reset. The memory controller resets the transfer state of its port with
``rst_n`` and discards an incomplete write burst, and the AXI master
discards its incomplete bursts at a core reset. Without this a reset
between the two beats of a write would shift every later write by one
beat, which no tag can detect.

4.5 Minimum lengths
-------------------

A reset must last until every handshake in flight between the domains
has returned to idle on both sides and the synchronizers of its own
domain have flushed. Otherwise a request left high by the other side, or
a stale acknowledgment, would be taken as new after release. Both clocks
must run during either reset.

The core reset's longest case is a handshake whose APB side must see the
core's register fall and drop its own. The table counts it.

============================================  =====  =====  =========
step                                          clk    pclk   ns
============================================  =====  =====  =========
core handshake register reset at a clk edge   1             1.18
APB two-flop synchronizer sees the change            3      30.00
APB handshake register follows                       1      10.00
core two-flop synchronizer sees it            3             3.53
total                                         4      4      44.70
============================================  =====  =====  =========

The APB reset is the mirror case. Its register resets at a ``pclk`` edge
(one ``pclk``), the core sees it and follows (four ``clk``), and the APB
synchronizer sees the core's register (three ``pclk``), which is again
4 x 10 + 4 x 1.176 = 44.7 ns.

Each reset must therefore be asserted for at least 51 ns, which spans at
least 43 rising edges of ``clk`` and 5 of ``pclk``. The margin of 6.3 ns
over 44.7 ns covers the synchronizer flop that resolves late. The same
minimum applies to the overlap of the two resets at power-on.

5 Registers
===========

The APB register map is given in the document io_home_agent interface,
section 5. The registers live in the ``pclk`` domain. The counters and
logs live in the core and cross to the APB domain through a request and
acknowledge handshake, as do the configuration and the error injection.

6 Pipeline
==========

The cycles of a write with no sharers, counted from the AW handshake in
cycle 0, are listed below.

=====  =======  ============================================================
cycle  stage    work
=====  =======  ============================================================
0      port     AW into the skid register; W beats in cycles 0 and 1
1      CAM      arbitration, compare with all entries, allocate or park,
                payload write, speculative lookup to all 8 ways
2      RAM      ways read, syndromes registered
3      ECC      correction and tag compare, hit vector registered
4      decide   way select, state decode, route; directory write slot for
                cycle 5 claimed
5      issue    memory request registered, write buffer beat 0 read
6      port     mem_req_valid; mem_wdata beat 0 in cycle 7, beat 1 in 8
=====  =======  ============================================================

The arbiter fills one lookup slot a cycle. Directory writes come first
(no lookup in a claimed slot), then evictions and replays, then one new
request. When a sibling update and an AXI request both wait for a new
request's slot and a free entry, they take turns, and AW and AR take
turns among the AXI requests. Updates hold at most TRACKER_ENTRIES/2
entries, and an update beyond that waits in the coh_req rx buffer, so
the other entries are left to AXI requests. The bounds that follow from
these rules are given in the interface document, section 6.

The conflict decision is fixed at one cycle. To meet it the free entry is
chosen a cycle ahead, each entry keeps a tail bit for its line, and the
request needs no decoding after arbitration. The write latency is six
cycles from the AW handshake to the first cycle of ``mem_req_valid``,
which leaves two cycles of the eight-cycle bound. A stage may be split
only within them.

Every directory write (a sibling update, a clear, an eviction's free)
takes the lookup slot of the cycle in which it is written. The decide
stage claims that slot a cycle ahead, and the arbiter admits no lookup
into it. A lookup forwards every older pending write to the same set, so
no way is read stale and no two allocations choose one way.

The write data RAMs are single-port. Beat 0 of every line is held in one
RAM and beat 1 in the other, so a sustained stream writes one RAM while
it reads the other, and the W channel's two beats a line set the rate of
one write every two cycles. A W write wins a port conflict and the read
slips by one cycle.

7 Protocol models
=================

The protocol is model-checked before the tracker, directory and snoop
RTL is written. The models, what they leave out and their results are
given in the document io_home_agent protocol models.

8 Clocks and test
=================

The block has two clocks. Both are square, and neither is generated
inside the block.

=========  ======  =========  ==========  ====================================
clock      port    func (ns)  shift (ns)  domain
=========  ======  =========  ==========  ====================================
core_clk   clk     1.176      10          everything except the APB registers
apb_clk    pclk    10         10          APB slave and register block
=========  ======  =========  ==========  ====================================

The clocks are asynchronous to each other. The configuration, the
status and the error injection cross through request and acknowledge
handshakes on two-flop synchronizers. Each crossing is bounded by a
maximum delay of one core period with its hold check removed, because
the handshake holds the data stable for at least two destination cycles
and only the skew between its bits matters. An APB reset leaves the held
configuration word and the status clear bits unchanged until their
handshake has returned to idle, so the data stays stable through it.
The configuration registers are copied into that word only when a
transfer starts, so an APB write never changes a word that the core
may be sampling. There is no clock mux and no generated clock.

Clock gates are instantiated through the clock_gate wrapper around the
kit's ICG cell, with the test enable tied to ``scan_en``. Scan uses the
kit's SDFH flops, stitched by location after placement into 16 chains
that never mix clocks. Chain 15 holds the APB domain and chains 0 to 14
the core domain.

A trunk net is every clock net on the path from the ``clk`` or ``pclk``
port down to the inputs of the leaf drivers. A leaf driver is a leaf
buffer or a clock gate. Register and macro clock pins are driven only by
leaf drivers, so no trunk net has a register or macro clock pin among
its loads, and a leaf net drives only such pins.

The register tree is built with the gated registers in it as if they
were ungated. In each leaf cluster, the registers of one clock gate then
move to a copy of that gate on the leaf buffer's input net, so a gate
stands at the same depth as a leaf buffer and its registers arrive with
their neighbours. Every copy has the enable and test enable of its
original. A net that feeds more than 16 leaf drivers is then split by
position into groups of at most 16, each behind a copy of the net's
driver, because the gate copies had put up to 58 leaf drivers on one
feed net and those leaves came 85 ps late. The split is made in the
tree stage, ahead of its hold repair, so that hold is repaired against
the final skew. The SRAM clock pins are taken off the tree before it is built,
and each gets a leaf buffer of its own on the nearest net that feeds
leaf buffers, so every macro's clock arrives within about 30 ps of the
register mean. Trunk nets route on M6 and M7 and leaf nets on M4 and M5
(section 12). The tree's wire parasitics are estimated from these layers.

Each SRAM input needs 55 ps of hold (50 ps in the typical view, derated
by 10%), which is room for about five buffers near the macro's pin edge.

The 32 clock gates of the RTL (one for each tracker entry's fields)
stand in the routed block as one copy for each leaf cluster that holds
registers of the gate. A copy takes the place of the leaf buffer, so
its registers see the same insertion delay as their neighbours, which a
single gate per enable cannot give across 53 registers spread over the
tracker. The cost is the enable net, which fans out to the copies. The
table below gives the figures of runs R10 and R26 (``make
clock-gate-report``, on R26 with the sign-off's SS parasitics).

=================================  ====================  ====================
figure                             R10                   R26
=================================  ====================  ====================
copies of the 32 gates             732                   711
copies a gate                      19 to 30              16 to 29
registers a copy                   1 to 11               1 to 11
enable net loads                   31 to 49              28 to 47
worst enable setup slack at SS     -14.1 ps (entry 4)    +8.6 ps (entry 17)
=================================  ====================  ====================

In R26 the enable of entry 17 (45 loads) is the block's worst setup
path, and the next enables have +16.1 and +37.0 ps. Table 8.1 lists the
hold buffers of R10 by the class of path they serve and the stage that
placed them (``make hold-report``), and Table 8.2 those of R26.

Table 8.1 Hold buffers of run R10

=================================  =====  =====  =====  ============  =============
class                              all    tree   route  repair, func  repair, shift
=================================  =====  =====  =====  ============  =============
ports (input start or output end)  2,552  1,977  38     378           159
SRAM inputs                        1,256  1,152  6      93            5
scan Q to SI                       1,607  689    93     775           50
functional register to register    476    382    9      68            17
=================================  =====  =====  =====  ============  =============

Each class has its own cause. Port paths carry a minimum external delay
of 0 at the mean register clock arrival, so every port register clocked
after the mean needs data delay. SRAM inputs need 52 to 70 ps after the
macro clock, which arrives 8 to 25 ps after the launching registers at
FF. Scan hops join registers on different leaf drivers in every case,
because the chains are stitched by location before the tree exists, and
the repair after routing (10 ps margin) added 775 buffers where only
162 hops would miss without them. The fixes chosen, in order of the
buffers they save, are: clock the SRAM clock pins from the feed net one
stage above their leaf buffer, about 30 ps early, which the RAM read
paths allow only where their setup slack covers it; restitch each scan
chain after the tree so that consecutive flops share a leaf driver where
the chain order allows; and repair hold after routing with a 5 ps margin
on extracted wires instead of 10. The third is built since run R12, and
the first two are not. Since R12 the shift mode's hold and removal
paths are also repaired in the tree stage, in a session of their own
after the functional repair, together with the buffers on the scan
ports, so that routing already carries them.

Table 8.2 Hold buffers of run R26

=================================  =====  =====  =====  ============  =============  ==============
class                              all    tree   route  repair, func  repair, shift  worst at FF
=================================  =====  =====  =====  ============  =============  ==============
ports (input start or output end)  2,231  2,199  23     4             5              +8.2 ps
SRAM inputs                        998    972    7      19            0              +5.1 ps
scan Q to SI                       548    477    27     44            0              +3.4 ps
functional register to register    361    345    0      16            0              +9.6 ps
=================================  =====  =====  =====  ============  =============  ==============

Against R10 the hold buffers fell from 5,891 to 4,138. Most of the
saving is on the scan hops (1,607 to 548) and in the repair after
routing, which placed 88 in R26 against 1,545 in R10. Every one of the
524 scan hops timed in R26 still joins registers on different leaf
drivers, and 205 of them would miss hold without their buffers.

9 Sizing
========

TRACKER_ENTRIES is set at trial synthesis to the value from 32 to 48
whose placed count comes nearest 50,000 standard cells. Even at 32, the
smallest value, the block places about 80,000, so TRACKER_ENTRIES is 32.
The plan's size estimate is replaced by the contributions measured on
the routed database of run R26 (``make size-report``, ``make
hold-report``), listed below. The planned size is corrected to that
figure, and the design is neither padded nor cut to reach another.

=========================================  ===========
contribution                               cells
=========================================  ===========
units, synthesized                         69,190
units after placement and sizing           61,717
tie cells                                  583
tap cells                                  5,118
port buffers                               1,813
clock tree and clock-gate copies           2,865
repair buffers (slew, fanout, setup)       6,163
hold buffers on port paths                 2,231
hold buffers on SRAM inputs                998
hold buffers on scan paths                 548
hold buffers, register to register         361
placed total                               82,397
=========================================  ===========

The routed database ahead of the repair stage held 82,271 cells in
R26 (6,125 repair and 4,050 hold buffers), as in R12. The repair stage
after routing added the other 126.

The conflict tracker is the only unit that grows much with the entry
count, at about 250 cells an entry (12,000 at 48), so each entry removed
saves roughly 300 cells with its share of the snoop engine. One entry is
always reserved for evictions, so TRACKER_ENTRIES - 1 entries carry
requests, and the write buffer's 64 rows hold one line for each.

10 Floorplan
============

10.1 Outline
------------

The outline is a rectangle at 2:1 with the long edge north, sized for
50% utilization and fixed at RTL freeze. Utilization is the area of the
standard cells of the synthesized netlist plus the macros, over the core
area. The macro area follows from the kit's macros.

=====================  =====  ==============  ===========
macro                  count  size (um)       area (um2)
=====================  =====  ==============  ===========
fakeram_256x64         8      16.72 x 42.0    5,617.9
fakeram7_64x256        2      33.25 x 46.8    3,112.2
fakeregfile_64x64      2      8.36 x 28.0     468.2
total                  12                     9,198.3
=====================  =====  ==============  ===========

At RTL freeze the synthesized cells took 9,397 um2, so the core was
sized at (9,397 + 9,198.3) / 0.50 = 37,190 um2. The core is inset from
the die by 1.08 um (four rows) on every side. The outline is now fixed
at that size with the die exactly 2:1, which the site grid allows when
the core has 503 rows.

==========  =================  ===========
outline     size (um)          area (um2)
==========  =================  ===========
die         275.94 x 137.97    38,071
core        273.78 x 135.81    37,182
==========  =================  ===========

The die area must stay between 37,900 and 38,100 um2. Utilization at
the final RTL is given with each run.

10.2 Pins
---------

The north edge carries 2,246 signal pins in the mesh stop's field order,
which is given in the document io_home_agent interface, section 2. Over
about 258 um that is an average pitch of 0.115 um, so pins alternate
between M5 and M7. M7 pins keep off reserved tracks. The south edge
carries 123 pins, with the APB pins at the south-west corner and ``clk``
at the middle of the edge.

10.3 Macro placement
--------------------

The macros are placed by script from the data flow. The read return
(memory and snoop data into AXI R) enters along the west half of the
north edge, request and control in the middle, and the write path in the
east quarter.

* The two write-data RAMs sit under the s_axi_w and mem_wdata pins, about
  15 um below the north edge, with their pin edges facing one shared
  channel about 20 um wide. The west RAM is turned R180, so each rd_out
  block faces the other RAM's wd_in block. The pair with its channel
  spans 2 x 33.25 + 20 = 86.5 um, against 66.9 um of s_axi_w and
  mem_wdata pins, and reaches under s_axi_b and s_axi_aw. The buffer's
  read data goes straight into the mem_wdata output registers, which
  stand at the mouth of the channel.
* The eight directory RAMs stand in a row along the south edge, in
  mirrored pairs whose pin edges face shared 10 um channels. The row is
  4 x (2 x 16.72 + 10) = 173.8 um long, with the directory pipeline
  directly north of it and the APB block west of it.
* The strobe RAM sits at the west end of the write-data pair, and the
  payload RAM beside the tracker in the centre.
* A band about 12 um deep along the north edge holds the port registers
  in pin order.

11 Power grid
=============

The grid has M1 and M2 rails on the cell rows, vertical M5 straps, and
M8 and M9 straps over the whole block. The block's supply pins are the
M9 straps. Each macro has M5 straps of its own across its M4 supply
pins, one pair every 4 track groups (1.024 um) over a register file and
every 8 (2.048 um) over a RAM, on the same track phase as the core
straps and stacked to M8 in the same way. The core straps of 0.12 um at
a 5.38 um pitch had left a register file (4.7 mW in 8.36 um) with one
or two joins to its rails. The stacks
from M5 to M8 are single-cut columns whose M6 and M7 landings sit on
tracks of index 0 or 2 modulo 4, so they touch neither a reserved track
nor a trunk track (section 12). The macro grids have no halo, so the
core straps run up to each macro's edge and reach the first rows beside
it. With a 2 um halo the core straps stopped 0.5 um beyond it, and the
rows along the macros' edges were left without a strap over up to
47 um (run R11).

The static IR drop must stay within 3% of the supply on each rail, which
is 21 mV at 0.7 V, with each SRAM taken as 2.5 mW (3.6 mA, 30 mW for
all twelve) and the logic at the activity of the sustained workload run.
The strap pitches are set by the grid script to meet that limit. In
run R27 the sign-off's analysis, fed under the assumed bumps of the
integration notes (section 4.2), read 1.46% on VDD and 1.97% on VSS.

12 Manufacturability rules and routing
======================================

These rules come from the product's yield learning. They are generated
at build time from the installed kit and add to its rules.

Every M6 and M7 track whose index, counted from 0 at the first track of
the flow's track grid, is 3 modulo 4 is reserved for chip-level routing.
The floorplan script draws a routing obstruction on each, and no block
wire, pin or via lands on one.

Every library cell with four or more inputs, every full adder and every
4-input mux gets one site (0.054 um) of padding on each side. The list
is taken from the Liberty files at build time.

Trunk nets (section 8) route on M6 and M7 only, apart from the vias to
their pins, with a non-default rule of double spacing. They use only
tracks of index 1 modulo 4. Index 1 is the only track of each group
whose neighbours (index 0 and 2) are not reserved, so the double spacing
keeps those neighbours empty and a chip-level wire on index 3 stays two
tracks (0.096 um of space) away. A trunk beside a reserved track would
meet its spacing in the block and lose it at integration. Leaf nets
route on M4 and M5. Signals route on M2 to M7.

Apart from those vias, a trunk may only have the short jogs on M2 to M5
that land a via stack on a cell pin, because a pin is seldom under both a
free M5 track and an M6 trunk track. A trunk wire below M6 is taken as
such a landing when it lies wholly within 0.12 um of the pin box of a
buffer, inverter or clock gate on its own net. On the final database of
run R10, every such pin has a free M5 track, clear of the straps and
their stack landings, and an M6 trunk track within 0.096 um of its pin
box. A wire ends 0.012 um past its last via, so no landing needs to
reach more than 0.108 um from its pin. Every other trunk wire below M6
breaks the rule.

The trunks are routed alone, after global routing and before the signal
nets. Below M6 each trunk keeps route guides only within 0.108 um of its
cell pins, and M2 to M4 are blocked in a 0.5 um band around each pin's
window and M5 everywhere but around the windows while the trunks are
routed, so that a landing cannot leave its window. A pin without a free
stack site in reach gets a window out to the nearest free one. The
blockages are then removed, and the signal nets are routed around the
finished trunks. The signal route and the repair route still move
trunk wires near their pins, so the rule is not met. Run R24 counted
556 long landings after the trunk route alone, and the final database
of run R26 holds 1,852.

The project's rule check reads the routed database and reports block
shapes on reserved tracks, listed cells without padding, trunk nets off
M6 and M7 or off tracks of index 1, and trunk spacing below double,
measured as if every reserved track held a minimum-width wire over the
whole block. It finds trunks by position, as section 8 defines them.
From the ``clk`` and ``pclk`` ports it follows buffers and inverters, and
every net above the clock gates that feeds a buffer, inverter or clock
gate is a trunk, whatever else it drives. A register or macro clock pin
on a trunk and a tree cell behind a clock gate are errors of the tree.
The check prints the number and length of the trunk wires it took as
landings, and must report no error.

13 Timing budgets
=================

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 35 ps
of setup and 10 ps of hold uncertainty and 5% OCV. The SRAMs have only a
typical view, so their timing arcs and their setup and hold checks
carry a further 10% derate. The SDC
is in ps and fF, and port budgets count from the mean clock arrival at
the registers. Every functional port budget applies in mode ``func``
only.

The external delays leave the following part of the period inside the
block for each interface. All figures are in ps.

=========  ======  =====  ========  ===========
interface  period  delay  in block  after setup
                                    uncertainty
=========  ======  =====  ========  ===========
AXI4       1,176   590    586       551
flit       1,176   470    706       671
memory     1,176   410    766       731
APB        10,000  4,000  6,000     5,965
internal   1,176          1,176     1,141
=========  ======  =====  ========  ===========

With 5% OCV on the data path the AXI4 ports leave about 525 ps of logic
and wire at SS, so every input lands in a register within two gates of
its pin, and every output leaves a register with at most one gate after
it.

Cycles 1 and 2 are the tightest internal paths. Cycle 1 ends at the SRAM
inputs, whose setup is 55 ps after the derate, which leaves 1,086 ps.
The hold buffers the SRAM inputs need take about 150 ps of it at SS, so
the arbitration, compare and address path has about 936 ps. Cycle 2
starts at the SRAM outputs, 240 ps after the clock (218 ps derated),
which leaves about 900 ps for the syndromes. SRAM outputs are registered
next to the macro.

Core-domain skew is at most 80 ps. Standard cells are LVT, with SLVT
used only where repair needs it, up to 28% of instances.

14 Verification
===============

The testbench drives the agent at its ports only. Every AXI response,
memory write and final line value is compared with the reference model,
and assertions hold the port rules of section 4 in every cycle: no ready
or receive credit while the core is in reset or before its ports open,
no valid output after the first ``clk`` edge of a core reset, ports open
within the bounds of section 4.1 after a core reset alone, tags of the
expected epoch, and ``apb_pready`` low during an APB reset. A run is named by its
``+test=`` value. A run without ``+seed=`` uses seed 1. On the RTL
every run starts with every register and RAM at zero, which is
Verilator's default initialization. The sign-off's gate-level runs on
the synthesized and final netlists start from three random states and
from all ones.

The bench check of the sign-off takes at most twelve runs, and the other
runs fill them, so +test=reset_sweep is declared as an extra bench of
the sign-off configuration. The coverage and mutant checks run it and
fail when it fails, but neither the bench check nor a release runs it.

The offsets of +test=reset_sweep are counted in ``clk`` cycles from the
first cycle of an APB access. A configuration write takes two ``pclk``
for the access, one more until its request and one handshake of at most
46 ns (section 4.1), about 76 ns in all. A status read may first wait for
the status handshake in progress, about 120 ns in all. The 80 and 104
offsets (94 and 122 ns) cover these. Every reset in the sweep lasts
51 ns, the minimum of section 4.5.

The reset cases and the runs that decide them are listed below.

===  =========================  ===============================  ==================================
no.  case                       run and stimulus                 decided by
===  =========================  ===============================  ==================================
1    core reset alone, in       +test=core_reset, seed 1:        reference model compare, port
     mid-traffic                asserted 150 cycles into 24      assertions, STATUS reads 0 during
                                writes to shared lines and 24    the reset
                                reads, with snoops and memory
                                reads outstanding, for 100
                                cycles; again between the two
                                beats of a memory write and of
                                an AXI write
2    APB reset alone, in        +test=apb_reset, seed 1:         reference model compare,
     mid-traffic                ``presetn`` low for 6 ``pclk``,  ``apb_pready`` assertion, CTRL and
                                200 cycles into 300 random       RX_CREDITS read the core's copy
                                operations
3    access in the first cycle  +test=core_reset, seed 1: an     port assertions (no ready before
     after the core reset       AXI write and read wait as       1,280 cycles), reference model
                                ``rst_n`` rises, so AWVALID and  compare of their results
                                ARVALID are high from the first
                                ``clk`` cycle, and a sibling
                                update waits for its credit
4    access in the first cycle  +test=apb_reset, seed 1: an      RX_CREDITS reads the core's copy
     after the APB reset        RX_CREDITS read queued in the    0x00060303; in +test=reset_sweep
                                reset starts in the first        the checks of cases 8 and 9
                                ``pclk`` cycle after
                                ``presetn`` rises;
                                +test=reset_sweep, seed 1: the
                                same after each of its APB
                                resets (CTRL, RX_CREDITS,
                                STALE_COUNT)
5    core reset alone at its    +test=reset_min, seed 1: 51 ns,  reference model compare, port
     minimum length, from a     100 to 300 cycles into random    assertions
     random start state         traffic with random partner
                                delays and backpressure
6    APB reset alone at its     +test=reset_min, seed 1: 51 ns   RX_CREDITS reads the core's copy
     minimum length, from a     in random traffic as in case 5   0x00050302, reference model
     random start state                                          compare, ``apb_pready`` assertion
7    both resets together at    +test=reset_min, seed 1: both    CTRL and RX_CREDITS read their
     the minimum length, from   for 51 ns with 100 random        reset values, epoch 0 on every tag
     a random start state       operations in flight;            afterwards, reference model
                                +test=reset_sweep, seed 1:       compare, port assertions
                                power-on with both for exactly
                                51 ns from the random initial
                                contents
8    a reset in each cycle of   +test=reset_sweep, seed 1: APB   after an APB reset CTRL reads the
     a configuration write      reset alone, core reset alone    old value, or the new one if the
     (APB to core)              and both, each at every one of   write completed, and AW is taken
                                80 offsets from the start of a   exactly when CTRL shows
                                CTRL write (1 and 2              axi_enable; after a core reset a
                                alternately); +test=reset_min,   following APB reset reloads the
                                seed 1: an APB and a core reset  new value from the core; after
                                at 46 offsets from the end of a  both, reset values; STATUS shows
                                CTRL write                       config_synced and the expected
                                                                 core_ready
9    a reset in each cycle of   +test=reset_sweep, seed 1: the   a completed read returns 2; after
     a status read (core to     same three resets at every one   an APB reset the count reads 0, or
     APB)                       of 104 offsets from the start    2 if the cut read had not cleared
                                of a STALE_COUNT read, with two  it, and one more stale response
                                stale responses counted before   counts once; after a core reset
                                it while the core is not reset   the read completes without pslverr
                                                                 and the count reads 0
10   APB accesses during a      +test=apb_reset, seed 1: an APB  every access answered within 11
     core reset                 reset 4 ns into a 2 us core      ``pclk`` cycles while ``rst_n`` is
                                reset, then a read of CTRL in    low; each register reads its reset
                                the first ``pclk`` cycle after   value, and the agent opens with
                                it and of every other register;  the reset credits; after the
                                +test=core_reset, seed 1:        writes the registers read the
                                writes of CTRL, RX_CREDITS and   values written and the agent
                                ECC_INJECT in a 2 us core reset  opens with 3, 7 and 3 credits
11   APB reset in the core's    +test=apb_reset, seed 1: a       the core took the word in flight:
     release with a             51 ns core reset with a write    RX_CREDITS reads 0x00010101 and
     configuration word in      of RX_CREDITS = 0x00010101 in    the agent opens with 1, 1 and 1
     flight                     it, then ``presetn`` low for     credits, ECC_INJECT keeps its way
                                51 ns from 1.0 ns after          and bit, CTRL reads its reset
                                ``rst_n`` rises                  value, epoch cleared
===  =========================  ===============================  ==================================

Every case passes on the current RTL. The checks of +test=reset_sweep
were each seen to fail with a deliberate fault in the RTL: an APB reset
that leaves the status request high (CTRL reloads a value from before a
write that the core already holds), a read of an RC register answered
by a status handshake without a clear (the count is read twice), and a
configuration request taken on its rising edge (a request held across a
core reset is never answered).

14.1 Bench figures
------------------

The workload and shared runs print the figures that the sign-off
compares with its goals, one ``FIGURE`` line each. Every partner is
always ready while they are measured. The interval figures count a write
in the cycle in which the memory port accepts its request
(``mem_req_valid`` and ``mem_req_ready`` high). The figures are listed
below.

==============================  ==============  =================================================
figure                          run             measurement
==============================  ==============  =================================================
write_latency_cycles            +test=workload  worst of four full-line writes to lines without
                                                sharers, each sent to an idle agent, from the AW
                                                handshake to the first cycle of its memory
                                                request (``mem_req_valid``)
write_interval_cycles           +test=workload  600 full-line writes on one AWID to lines
                                                without sharers, queued together, with the
                                                cycles from write 101 to write 500 divided by
                                                399
shared_write_interval_cycles    +test=shared    1,024 full-line writes, one to each of four
                                                lines of every set that two sockets share, with
                                                the cycles across the window below divided by
                                                the intervals it holds
tracker_entries                 +test=shared    TRACKER_ENTRIES of the design (section 1.1)
invalidation_round_trip_cycles  +test=shared    mean over the SnpInv of those writes, from the
                                                cycle the snoop leaves on coh_snp tx to the
                                                cycle its response enters on coh_rsp rx (240,
                                                because every socket answers after 239 cycles)
==============================  ==============  =================================================

The shared figure is the steady-state rate, so it is read over a whole
number of the stream's periods once the fill has settled. Each request
entry carries one write per entry life and the eviction entry carries
none, so in the steady state the stream repeats every P =
TRACKER_ENTRIES - 1 writes, and P writes take one entry life. Counting
writes from 0, the window starts at the first multiple of P at or after
the middle write (512) and spans as many whole periods of P writes as
the stream still holds. At 32 entries it runs from write 527 to write
1,023, sixteen periods or 496 intervals. The run fails if fewer than
1,024 writes reach memory, if the window holds fewer than two periods,
or if the periods that start in the window differ in length, because
the window would then not be a steady state. Its log gives the window,
the shortest and longest period, and the figure over the earlier
window of writes 60 to 240 for comparison with older records. The fill
settles after about eight periods: at 32 entries each of the first
eight bursts spreads by two cycles more than the last, and from write
248 on every period lasts the same.

The sign-off holds write_latency_cycles to at most 8 and
write_interval_cycles to at most 2.0. The product of
shared_write_interval_cycles and tracker_entries over
invalidation_round_trip_cycles must be at most 1.10.
