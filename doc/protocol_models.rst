..
   ===========================================================================
   protocol_models.rst         coherence and pipeline model checking
   ===========================================================================

=====================================
io_home_agent protocol models
=====================================

1 Models
========

The line protocol of the specification (sections 2 and 3) is checked with
two Murphi models under rumur before the tracker, directory and snoop RTL
is trusted. Both live in model/protocol/, and ``model/protocol/run.sh``
builds and runs them outside CI. The script
fails on any property violation, deadlock or time-out (300 s a model).
With ``--switches`` it also turns each fix off in turn and requires the
named failure, so every counterexample below is rebuilt on each run.

1.1 Message model
-----------------

message.m holds two sockets, the sibling home, the agent and two lines. The
agent keeps one directory way, so the two lines compete for it and an
update on one line evicts the other. Every request on a line is handled to
completion before the next one starts, which is the ordering that the
tracker provides. The agent follows the operations table of the
specification for AXI writes (full and partial), AXI reads, AddSharer,
SetOwner, RemoveSharer and evictions, with SnpInv, SnpData and SnpInvData,
and answers of RspI or data.

Each socket holds a line invalid, shared (always clean) or owned (clean or
dirty). An owner may store at any time. A socket may drop a clean copy
without a snoop, after which the sibling home sends RemoveSharer. The
sibling home sends AddSharer or SetOwner for a socket, waits for UpdAck,
sends the grant with the line's data from memory, and sends GrantDone once
the socket holds the grant. It keeps at most one update per line in
flight.

Data is modelled as two values, Fresh and Stale. Every new value (an AXI
write or an owner's store) marks every other copy of the line Stale:
memory, socket copies, grants and data responses in flight and the
agent's buffered owner data. A read is ordered at the point where it takes
its data, so data already on its way to a read is not marked.

1.2 Pipeline model
------------------

pipeline.m follows the tracker and the directory pipeline cycle by cycle.
It holds four tracker entries (the last reserved for evictions), three
lines, one AXI ID, and one directory set of two ways, so the three lines
compete for two ways. It contains these tables and stages:

* the entries with line, ID, line-holding flag, tail bit, the line
  predecessor, the ARID predecessor and an age matrix,
* the replay queue,
* the directory set and the write slot claimed one cycle ahead,
* the CAM, RAM, ECC and decide stages, each carrying the lookup's copy of
  the set, with forwarding of every directory write made after the read.

Each cycle takes one offered request (read, write or update on any line)
and one event, which ends the memory or snoop work of an entry or brings
an update's GrantDone. The arbiter fills the slot with a claimed directory
write, an eviction's free, an eviction lookup, a replay or the offered
request, in that order. Writes clear a hit way, updates allocate or evict,
and an eviction frees its way after its snoop work. Only the stalls and
bypasses of the specification are modelled.

2 Checks
========

The table lists the properties and where they are checked.

==================================  ========  ===============================
property                            model     meaning
==================================  ========  ===============================
copy not tracked by the directory   message   with no request active on the
                                              line, every valid copy is
                                              listed, and an owned copy is
                                              listed as owned
single owner                        message   an owned copy excludes every
                                              other valid copy
valid copy is stale                 message   every valid socket copy holds
                                              the latest value
clean copy differs from memory      message   a clean copy implies that
                                              memory holds the latest value
latest value lost                   message   memory, a dirty owner or dirty
                                              data in flight or buffered
                                              holds the latest value
read returned stale data            message   asserted when a read takes its
                                              data
partial write merged into stale     message   asserted at a partial write
memory
unexpected message                  both      a response, UpdAck, GrantDone
                                              or grant that the receiver's
                                              state does not expect
line served by two entries          pipeline  one entry at a time is in
                                              service on a line, an eviction
                                              included
line served out of order            pipeline  an entry starts only when no
                                              older entry of its chain waits
R data ahead of an older read       pipeline  per-ARID order
(B order)                           pipeline  a B leaves only when no older
                                              write of its AWID is left
way read stale                      pipeline  the decide stage's copy of the
                                              set equals the directory
allocation overwrote a valid way    pipeline  asserted at every allocation
one line in two ways                pipeline  no duplicate tags in the set
line chain without one tail         pipeline  every held line has exactly
                                              one tail
every entry frees                   both      from every state a state with
                                              all work finished can be
                                              reached (rumur liveness)
deadlock                            both      rumur's stuttering check
==================================  ========  ===============================

The liveness property is the deadlock check for waits. It shows that no
cycle of waits can form, but it does not show fairness under an arbiter
that starves one request for ever.

3 Results
=========

The runs below were made with rumur 2025.02.02 on 4 threads. Both models
pass as specified, and every fix switched off gives the failure named. A
failing run stops at its first error, so its state count varies with the
timing of the threads.

==============================  =========  ======  =============================
run                             states     time    result
==============================  =========  ======  =============================
message                            24,803  1 s     no error
pipeline                          788,167  170 s   no error
message, no GrantDone hold            142  0 s     copy not tracked by the
                                                   directory
message, no update write-back         926  0 s     valid copy is stale
pipeline, eviction at the tail    184,245  6 s     deadlock
pipeline, eviction passes         506,924  31 s    line served by two entries
parked entries
pipeline, line released at the    479,844  29 s    deadlock
response
pipeline, no same-cycle tail       32,294  1 s     deadlock
mask
pipeline, no forwarding             4,475  0 s     way read stale
==============================  =========  ======  =============================

4 Counterexamples
=================

4.1 GrantDone hold
------------------

With the line released at UpdAck, rumur finds the stale copy of the
snoop that overtakes a grant in seven steps (shortened, line X, socket 1):

#. The sibling home sends AddSharer(1) for X.
#. The agent misses, allocates X as shared {1}, sends UpdAck and releases
   X.
#. The sibling home takes UpdAck and sends the grant with X's data.
#. An AXI full write to X hits, clears the way and sends SnpInv to 1.
#. Socket 1 has no copy yet and answers RspI.
#. The agent writes memory and releases X. The grant in flight is stale.
#. Socket 1 takes the grant and holds a stale shared copy while the
   directory holds X invalid.

With the hold, the write is parked until GrantDone, so its SnpInv finds
the granted copy.

4.2 Dirty data returned to an update
------------------------------------

Socket 1 owns X dirty. SetOwner(0) sends SnpInv to socket 1, which
answers with its dirty data. If the agent drops that data, the grant to
socket 0 carries memory's old value. The operations table states the
write-back for evictions and partial writes but not for SetOwner. The
model writes the data to memory before the directory write and UpdAck.

4.3 Eviction at the tail of the victim's chain
----------------------------------------------

This is the cycle of DR-01, with the ARID park in place of the AWID B
order. The set holds V (way 0) and W. Update U on X misses, read R1 (ARID
0, X) parks behind U, read R2 (ARID 0, V) parks for its ARID behind R1
and holds V, and the eviction of V parks behind R2 as the new tail. U
waits for the eviction, the eviction for R2, R2 for R1 and R1 for U. It
deadlocks even with lines released at the end of their work, so the
release rule alone does not cure DR-01.

4.4 Eviction passing parked entries
-----------------------------------

This is the read parked for its ARID in the design review. R1 (ARID 0,
line X) is in service and R2 (ARID 0, V) parks for its ARID only.
Update U misses in the full set and evicts V. No entry is active on V, so
the eviction starts. R1 sends its last R beat, and R2 replays and starts
its lookup on V while the eviction is in service.

4.5 Line held until the response
--------------------------------

With the eviction at the head of the chain but every line held until its
entry is freed, rumur finds DR-01 exactly as reviewed. Update U on X
misses, write Wa (AWID 0, X) parks behind U, and write Wb (AWID 0, V)
runs. The eviction of V waits for Wb, which is active. Wb finishes its
work but holds V until its B, which waits for Wa's. Both parts of the fix
are needed: release at the end of the work, and the eviction at the
head.

4.6 Same-cycle tail release
---------------------------

Without the mask, a read that compares in the cycle in which the tail of
its line releases the line and frees its entry parks behind that entry.
The release has already woken its (absent) successor, so the read is
never pushed, and the next request on the line parks behind the read.

4.7 Same-set forwarding
-----------------------

Without forwarding, an update that allocates way 0 writes it in the slot
after its decide, and a write to the same set that read the RAM before
that slot decides on its old copy of the set. The check fires at the
decide, before the copy is used, so the trace stops short of its effect
(a skipped clear or a second allocation of the way).

5 Bench scenarios
=================

Each counterexample becomes a directed run, listed below.

=====  ====================================================================
run    scenario
=====  ====================================================================
P1     AddSharer(s) on X, UpdAck, then an AXI write to X before GrantDone:
       the write waits for GrantDone and its SnpInv reaches s
P2     s owns X dirty, SetOwner(t) on X: the dirty data reaches memory
       before UpdAck, and a later read returns it
P3     AddSharer on an owned dirty line, then a read: the read returns the
       owner's last store
P4     set full with V, update on X, read (ARID a, X) behind it, read
       (ARID a, V): every entry frees (DR-01 through the ARID park)
P5     update on X, write (AWID a, X) behind it, write (AWID a, V) on the
       evicted line: every entry frees (DR-01 as reviewed)
P6     read (ARID a, X) in service, read (ARID a, V) parked for its ARID,
       eviction of V: the parked read starts only after the eviction frees
       its way
P7     a request on X in the cycle in which the tail entry of X releases
       the line: the request does not park
P8     two updates to one set in consecutive cycles, both missing with one
       free way: the second evicts and never takes the same way
P9     SnpInv to a socket whose grant is still in flight, GrantDone after
       the RspI: the entry waits for both
=====  ====================================================================

6 Decisions
===========

The models had to settle the points below. Each is a rule that the RTL and
the testbench must share.

* Channels are unordered. Every channel between every pair of nodes may
  deliver out of order, which is weaker than the mesh's order within a
  virtual channel. The protocol never has two messages of one kind in
  flight for one line and one socket, so order within a channel never
  matters and the result holds for an ordered mesh too.
* The two data flits of one answer are one message in the message model.
  Interleaving of answers from several sockets on coh_dat is left to the
  bench.
* A shared copy is always clean. Before it sends GrantDone for an
  AddSharer on an owned line, the sibling home downgrades the owner and
  writes its dirty data to memory, because the agent serves reads of a
  shared line from memory.
* Dirty data returned to the SnpInv of a SetOwner is written to memory
  before the directory write and UpdAck.
* An eviction waits for the entry that holds its victim line and is not
  parked. An entry that has been woken and waits in the replay queue
  counts as active, because it cannot be taken out of the queue. The head
  of the chain, if parked for its ARID, is made to wait for the eviction
  as well.
* The same-cycle rule also applies to the ARID compare: a read whose
  older read sends its last R beat in the compare cycle does not park.
* Order of events in one cycle: work ends and GrantDone arrive first, then
  the directory write of the slot, then responses, then the arbiter's
  compare, and last the decide stage. A compare sees every release of its
  cycle. A free entry, a queued replay and a pending eviction are taken
  from the state at the start of the cycle, so a request freed, woken or
  created in a cycle is served in the next one at the earliest.
* Entries woken in one cycle enter the replay queue in entry order.
* A directory write made in the cycle of a decide is forwarded to that
  decide, and writes made while a lookup is in the RAM or ECC stage are
  forwarded to its copy.

7 Left out
==========

The models leave out the following.

* Reset, tags and epochs, credits and buffer sizes, the response drain
  and stale-response dropping. Every message is delivered exactly once.
* ECC errors and poisoned ways.
* Socket write-back of dirty data without a snoop. A dirty owner gives up
  its data only when snooped.
* More than one AXI ID in the pipeline model. With two IDs the state space
  passes five minutes (more than 5 million states unfinished in ten), so
  every read shares one ARID and every write one AWID. Requests on
  different IDs, which never wait on each other, are covered by the bench.
* The victim LFSR in the pipeline model, which always evicts way 0 of a
  full set. The same cut halves the state space.
* RemoveSharer in the pipeline model, whose directory write behaves as a
  write's clear.
* Memory and snoop latencies, which the models treat as any number of
  cycles, and the AXI B and R channels, which are always ready.
* The admission rules and the eviction entry's order of release 1.5
  (specification, sections 2.3 and 6). The pipeline model takes one
  offered request a cycle, so it has no turns between updates and AXI
  requests and no limit on the entries that updates hold, and its
  updates wait for the eviction entry as they did before release 1.5.
  The queue of waiting updates and the reserved set were not
  model-checked. They are covered by the bench (``+test=sibling``) and by the
  design review's third table only.
