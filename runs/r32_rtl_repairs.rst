..
   ===========================================================================
   r32_rtl_repairs.rst          five RTL faults of release 1.4 and their tests
   ===========================================================================

===============================================
R32 RTL repairs of release 1.4 and their tests
===============================================

Five faults of the RTL of release 1.4 (commit dbb472a) were seen at the
block's ports with partners that keep the rules of the specification and
the interface document. Each got a directed test in one of the bench's
twelve runs, written from the documents, and a repair at its cause
(commit 27222af). The layout of the repaired RTL is run R32
(``runs/r32_release_run.rst``).

The bench was run on both RTLs with ``signoff run --only design,bench``:
on a clone of 9989088, whose RTL is that of dbb472a, with the new tests
applied, and on main with the repaired RTL. The table lists the runs that
hold the tests.

===========  ============================================  ==========  ==========
run          directed tests                                 dbb472a     27222af
===========  ============================================  ==========  ==========
owner        full_write_over_dirty_owner,                   FAIL (4)    PASS
             write_backs_behind_held_requests
sibling      evicting_updates_against_axi,                  FAIL (3)    PASS
             sharer_updates_against_axi
core_reset   zero_credit_fields,                            FAIL (7)    PASS
             stale_count_in_core_reset,
             ecc_logs_in_core_reset
apb_reset    apb_reset_at_fetch (two alignments)            FAIL (2)    PASS
other runs   none                                           PASS        PASS
===========  ============================================  ==========  ==========

The other eight runs pass on both. All twelve runs together simulate in
4.9 s on the repaired RTL, against 5.0 s before the tests.

1 Write-back without its data
=============================

A full-line write to a line that a socket holds dirty snoops the owner,
and the owner answers with two data flits. The tracker decides for each
flit whether owner data is written back (``holder_forward``). When the
owner's first flit arrived before the write's W data was complete, it
made the write-back command and waited at the head of coh_dat rx for the
memory port. If the last W beat completed in that cycle, the write now
had full strobes, so both flits were dropped while the command still went
to the memory port. The port then hung waiting for data, or took the
next owner's beats as this line's data. The repair keeps the decision for
the whole answer once its command has been made, so both flits follow
it, and the owner data is written with full strobes ahead of the write.
The specification's operations table (section 2.3) gives the rule.

Lines of the owner run on dbb472a::

  memory write to line 000012e794 (strobe ffffffffffffffff) is neither the oldest AXI write of the line nor its owner data
  partial write of owned line 000012e798 behind a held memory port, owner answers 9 cycles after the SnpInv: no B
  full write of line 0000128390 over its dirty owner, W 17 cycles after AW, 0 idle cycles between the Data flits:
    no B within 2000 cycles of the AW, memory port took 2 write requests and 0 data beats

The sweep covers W beat 0 from 0 to 40 cycles after the AW with 0 to 3
idle cycles between the owner's two flits, and the test checks that the
failing alignment was reached. The second form sweeps the owner's answer
from 8 to 12 cycles with ``mem_req_ready`` held low, because in this
bench the alignment falls at 9 cycles.

2 RX_CREDITS fields of zero
===========================

The receive links took a field above the buffer size as the buffer
size but passed zero through, so a core reset after RX_CREDITS = 0
returned no initial credits and no update or snoop answer could arrive.
A field of zero is now taken as the buffer size, as the interface
document, section 4, states.

Lines of the core_reset run on dbb472a::

  RX_CREDITS 0: 0 coh_rsp and 0 coh_dat rx credits in the drain, expected 8 and 4
  RX_CREDITS 0: 0 coh_req rx credits at the opening, expected 4

3 Sibling updates against AXI requests
======================================

The arbiter gave a held sibling update every free entry and lookup slot
ahead of AW and AR. An update that needed the eviction entry while it was
busy kept its tracker entry and woke at the end of every eviction, and
the woken updates replayed lowest entry first. Updates that needed
evictions faster than one per snoop round trip therefore took every
request entry, and one update could lose the eviction entry to others
again and again. The repair has three parts:

* sibling updates and AXI requests take turns for a new request's slot,
  and AW and AR take turns among the AXI requests, as before;
* updates hold at most TRACKER_ENTRIES/2 entries (16 at 32), and further
  updates wait in the coh_req rx buffer;
* updates that need the eviction entry take it one at a time in the
  order in which their lookups found that they need it, through a queue
  of waiting entries, and the set of the update that holds the turn is
  reserved, so the way its eviction frees goes to it.

Lines of the sibling run on dbb472a::

  94 evicting updates every 60 cycles: 6 of 10 AXI requests answered later than 2000 cycles after their valid
    (10 still unanswered when the updates stopped), the latest read ID ba after 5650 cycles
  94 evicting updates every 60 cycles: an update acknowledged 9547 cycles after its flit, bound 8000
  1701 AddSharer and RemoveSharer updates: 6 of 40 AXI requests answered later than 2000 cycles after their valid
    (40 still unanswered when the updates stopped), the latest read ID e2 after 4143 cycles

On the repaired RTL the same traffic answered every AXI request within 29
and 49 cycles of its valid in the two variants, and the slowest UpdAck
came 4,833 cycles after its flit, where the bound of the specification,
section 2.3, is 16 evictions. The bench figures did not change: write
interval 2.0, write latency 6, shared-write interval 8.226 (ratio 1.097).

4 APB registers during a core reset
===================================

The crossing answered status requests again as soon as its own core
reset had released, while the error log still held its reset values, and
the APB side copied every snapshot. The counters, logs and POISON
therefore read zero from the first handshake after the release, about
1,300 cycles before the ports opened. An RC read waited for a clearing
handshake that the core cannot answer in reset, so the APB bus stalled
for as long as the reset lasted. Snapshots taken while the core's ports
are closed no longer replace the copies, and an RC read from the
assertion of ``rst_n`` until the ports open is answered from the copy
without a handshake and without clearing it.

Lines of the core_reset run on dbb472a::

  STALE_COUNT read 1 in the core reset took 105 pclk cycles, expected at most 20
  STALE_COUNT read 1 in the core reset returned 0, expected the snapshot 9
  100 cycles after the core reset, before the ports opened, ECC_CE_LOG reads 0ea, ECC_UE_LOG 000 and POISON 0,
    expected the snapshot 0ea, 0eb and 1

5 APB reset while the core captures the configuration
=====================================================

A configuration request left up through a core reset is taken at the
core's first clock edge out of reset. An APB reset at a ``pclk`` edge
less than two ``clk`` cycles before that edge dropped the request and
rewrote the held word to its reset values in the same edge, while the
core's synchronizer still showed the request, so the core captured a
word that was changing. An APB reset now leaves the held configuration
word and the status clear bits unchanged until their handshake has
returned to idle, which the minimum reset length of the specification,
section 4.5, covers. The crossing reason of the sign-off configuration,
the functional SDC's comment and the specification, section 8, say so.

In zero-delay simulation the old capture shows as the reset value
arriving in the core. Lines of the apb_reset run on dbb472a::

  CTRL reads 00000003 after an APB reset between the core's first clk edges after its reset, expected 00000001
  sibling update acknowledged after an APB reset between the core's first clk edges after its reset, with coh_enable expected 0

The test also runs the alignment a few ``pclk`` cycles earlier, where the
core's synchronized request has fallen by its first edge and the fetch
takes the reset values. That alignment passes on both RTLs.

6 Checks on the repaired RTL
============================

``make test`` on main (lock, design, bench, coverage and mutants) was
run on the repaired RTL three times: with the old bench, with the five
directed tests (3 threads each), and with the tests of this section (4
threads). The table gives the runs.

=========  ==================  ==================  ==================
check      old bench           directed tests      final bench
=========  ==================  ==================  ==================
lock       2 of 2              2 of 2              2 of 2
design     14 of 14            14 of 14            14 of 14
bench      16 of 16            16 of 16            16 of 16
coverage   99.9% lines,        99.9% lines,        99.9% lines,
           99.6% branches      99.6% branches      99.6% branches
mutants    all 100%,           all 100%,           all 100%,
           control 19 of 20    control 19 of 20    control 20 of 20
=========  ==================  ==================  ==================

A fourth run, with the tests of section 7 added (3 threads), gave the
same figures as the third: bench 16 of 16, 99.9% of lines and 99.6% of
branches, all mutants and 20 of 20 control mutants caught.

The survivor of the first two runs was the APB reset's hold condition of
the configuration word inverted (``rtl/apb_registers.sv``, ``if
(!config_held)``, in the logic of ``config_inject_way``), because no
test applied an APB reset with no transfer in flight while the core held
no copy of the configuration, where the word must take its reset values.
The apb_reset run now does (``apb_reset_inside_core_reset``): it writes
ECC_INJECT, RX_CREDITS and CTRL, and then applies an APB reset of 51 ns
inside a core reset, and checks the reset values, the initial credits
and traffic afterwards. With that mutant applied by hand to a copy of
the RTL the run fails with one line::

  register 00c reads 00000500 after an APB reset inside a core reset, expected the reset value 00000000

The bench's epoch prediction now follows the specification, section 4.3:
the scoreboard models each reset's two-flop synchronizer on ``clk`` from
the pins and clears the expected epoch at any edge at which both are
low. A scan of APB resets falling at several ``clk`` edges around the
release of ``rst_n``, and of core resets falling at several edges after
``presetn`` rises, passed with the new model and failed with the old one
on the tags of memory requests and UpdAck flits. That scan was run in a
copy of the bench and is not one of its runs, so the bench exercises
the rule through ``apb_reset_at_fetch``, power-on and the reset sweep.

7 Tests from the review of the change
=====================================

The review of the new admission and eviction rules (design review, third
table) gave three cases that the documents now cover and that got tests,
all of which pass on the repaired RTL:

* ``eviction_behind_waiting_update`` (sibling run): an AddSharer, a
  RemoveSharer of the victim line and an AddSharer of that line in 16
  spacings of 1 to 4 cycles, with every update answered within 3,000
  cycles and the set's final contents checked by a write to each line;
* ``eviction_after_owner_change`` (sibling run): a SetOwner on the
  victim line followed after 1 to 3 cycles by the update that evicts it,
  with the eviction's SnpInvData going to the new owner and its dirty
  data reaching memory;
* ``poisoned_freed_way`` (ecc run): an injected double error poisons the
  way that the eviction frees, and the update takes a further eviction.

The first test never reaches the race it was written for. The eviction
is admitted in the cycle after its update's decision, always before the
RemoveSharer can release the victim line, so the eviction never finds
the second AddSharer active there. The branch that wakes an eviction
behind an update waiting for the turn (``conflict_tracker.sv``, ``if (e
== EVICT && evict_wakes)``) stays uncovered, and no order of messages
that reaches it was found.

8 Open points
=============

* A write to CTRL, RX_CREDITS or ECC_INJECT during a core reset, while a
  configuration transfer is in flight, waits until the core's release.
  The interface document, section 5, says so.
* The scan of reset alignments against the epoch rule is not a bench
  run.
* The eviction wake of section 7 is not reached by any test.
