..
   ===========================================================================
   design_review.rst           io_home_agent design review findings
   ===========================================================================

=================================
io_home_agent design review
=================================

1 Findings
==========

The review was made on the plan, before design work, by reviewers given
only the requirements and the plan. Every finding below was shown with a
failing case, and its fix is part of the specification. The first table
holds the findings of the first review.

=====  ======================================  ========  ==============================  ======================
id     failing case                            severity  fix                             covered by
=====  ======================================  ========  ==============================  ======================
DR-01  An update evicting a victim whose       blocker   Release the line when the       +test=sibling,
       line carries a running write with a               work is done and free the       ``make model``
       held B closes a loop of waits through             entry after the response. One   (deadlock)
       the write's AWID order back to the                entry is reserved for
       update.                                           evictions, which go ahead of
                                                         parked entries.
DR-02  Chaining writes of one AWID lets only   major     Same-AWID writes run at once    +test=workload on one
       one write reach memory every eight                and only their B waits. Same-   AWID
       cycles.                                           ARID reads park.                (write_interval_cycles)
DR-03  A replayed request matches its own      major     A replay keeps its entry and    +test=storm
       entry and the one behind it, parks                skips the compare.
       again and never wakes.
DR-04  A directory write and a new lookup      major     The decide stage claims the     +test=sibling
       both want the single-port ways in the             write's slot a cycle ahead.
       same cycle.                                       Lookups forward older writes
                                                         to the set.
DR-05  A late clear from a finished shared     major     A write that hits sharers       +test=sibling,
       write wipes the sharer added by the               clears the entry in its first   ``make model``
       update behind it.                                 pass.                           (single owner)
DR-06  Acknowledgments from before a core      blocker   Tags carry an epoch bit. The    +test=core_reset
       reset are counted by the new                      mesh stop resets its link side
       transaction that reuses the entry, and            with rst_n, the sibling home
       flits sent into the reset are lost.               drops pending updates.
DR-07  The directory RAMs power up random, so  major     Write invalid entries with      four-state reset
       about half the entries read as                    correct check bits to every     simulation,
       uncorrectable and control outputs go              set before opening the ports.   +test=core_reset
       unknown.
DR-08  A double-bit error on a dirty owner's   major     Poison the way and snoop all    +test=ecc
       entry sends a read to memory for                  eight sockets with data return
       stale data with OKAY.                             until the next initialization.
DR-09  A core reset alone returns the core's   major     The core fetches the whole      +test=core_reset,
       configuration copy to reset values                configuration after its reset,  +test=apb_reset
       while the APB registers keep theirs.              and the APB side reloads from
                                                         the core after its own.
DR-10  Scattered SRAMs on the stock tree       major     Hang the SRAM clock pins on     clock tree report
       arrive over a wide spread and hold                the register tree after tree    (macro arrival, hold
       repair on their inputs runs away.                 synthesis and budget their      buffers), sign-off
                                                         hold buffers in cycle 1.        hold at SS and FF
DR-11  The write-data RAMs fill the whole      major     A 20 um channel between them,   placement congestion,
       width under their pins, leaving no                one RAM turned R180, read data  global route overflow
       room for registers and wires.                     straight into the output
                                                         registers.
DR-12  The cell estimate leaves out hold,      minor     Add about 12,600 placed cells   trial synthesis and
       port and tree buffers.                            to the synthesized count and    placement counts
                                                         size the tracker against the
                                                         total.
DR-13  The memory read port was miscounted by  minor     Tags of 7 bits. mem_req has 50  pin count check of
       one pin and its tag had no room for               pins, mem_rdata 267, the north  the floorplan
       the epoch bit.                                    edge 2,246.
DR-14  A set index on bits 13 to 6 overlaps    major     Interleave slices on bits 7     +test=random against
       the slice bits, so three quarters of              and 6, index on bits 15 to 8,   the reference model
       the sets are never used.                          tag on bits 45 to 16.
=====  ======================================  ========  ==============================  ======================

The second review added six cases, listed below.

=====  ======================================  ========  ==============================  ======================
case   failing case                            severity  fix                             covered by
=====  ======================================  ========  ==============================  ======================
1      A snoop overtakes a grant on another    blocker   AddSharer and SetOwner hold     +test=sibling,
       channel, the socket acknowledges it               their line until GrantDone      ``make model``
       without the line, and then keeps the              arrives on coh_rsp rx.          (unordered channels)
       granted copy untracked.
2      A read parked only for its ARID on the  blocker   The eviction goes to the head   +test=sibling,
       victim line replays during the                    of the line's chain, and every  ``make model``
       eviction and snoops a socket that gave            entry parked there replays
       up the line or reads memory before the            after it releases the line.
       writeback.
3      A core reset between two write beats    major     The memory controller and the   +test=core_reset with
       leaves the memory controller waiting              AXI master reset their          a reset between beats
       for the second, so every later write              transfer state with rst_n and
       is shifted by one beat.                           drop incomplete bursts.
4      A second core reset during              major     A response drain of 1,024       +test=core_reset with
       initialization restores the old                   cycles after every release,     two resets,
       epoch, and the read beats held since              restarted without an epoch      +test=reset_min
       the first reset match new entries.                toggle by a reset during it.
5      A tree buffer that drives a clock gate  major     Trunks are defined by position  rule check (trunk nets
       and registers counts as a leaf, so a              from the port through the       by position, register
       trunk routes on M4 and M5 and the                 gates, and sinks hang only on   and macro clock pins
       check passes it.                                  leaf buffers.                   on trunk nets),
                                                                                         ``make check-bad-inputs``
                                                                                         (rules_sink)
6      A trunk beside a reserved track loses   major     Trunks use only tracks of       rule check (trunk
       its double spacing when a chip-level              index 1 modulo 4, and the       shapes within double
       wire is routed there at integration.              check treats reserved tracks    spacing of a reserved
                                                         as occupied.                    track taken as
                                                                                         occupied),
                                                                                         ``make check-bad-inputs``
                                                                                         (rules, rules_spacing)
=====  ======================================  ========  ==============================  ======================

Chaining the trunk landing steps into the flow (trunk landing study,
section 11) brings the five cases below. The chain did not enter the
flow, so a case whose cover belongs to a step that was not built says
so.

=====  ======================================  ========  ==============================  ============================
case   failing case                            severity  fix                             covered by
=====  ======================================  ========  ==============================  ============================
1      The trunk session leaves shapes off     major     The trunk database is judged    ``runs/trunk_stage_check.sh``
       the index-1 tracks or beside a                    before the hold: the router's   (fails on R28's trunk
       reserved track, and the hold keeps                check with the session's        database: 50 markers,
       them unseen through the signal route.             blockages removed, and the      7 off-track, 21
                                                         rule check's off-track,         reserved-track)
                                                         reserved-track and spacing
                                                         items at zero.
2      A hold is lost between the repair       major     Every session that routes       not built, since the
       stage's sessions, or a database is                applies the hold and the        chain stopped at step
       written with held nets or keep-outs               keep-outs itself and releases   2
       left in it.                                       them before it writes, and a
                                                         write check fails on a special
                                                         signal net or a keep-out.
3      The whole trunk session is run again    major     None in the flow. A trunk       trunk landing study,
       on a routed block, under whose                    named by a repair-stage         section 9 (79,366
       blockages the signal wires lie.                   violation is routed again       signal wires under the
                                                         alone, or the chain goes back   blockages, 262,977
                                                         to step 2 or 3.                 violations)
4      A route is stopped in a slow window     major     Each route's last pass is set   trunk landing study,
       and writes nothing.                               just after the plateau seen at  section 10.4 (stopped
                                                         the flow's thread count, and    in pass 47), section
                                                         what is left is mended by a     11 (passes fixed)
                                                         scripted step.
5      A trunk net drawn by script breaks      major     Every drawn shape is tested     not built, since the
       spacing against supply, other trunks              against all metal on its layer  chain stopped at step
       or another stack's pads, or misses                at double spacing with the      2
       the minimum area.                                 reserved tracks occupied, each
                                                         stack is padded to the minimum
                                                         area, and a net that fails
                                                         stays with the router.
=====  ======================================  ========  ==============================  ============================

The repair of the admission rules and of the eviction entry's order
(release 1.5, specification, sections 2.3 and 6) was reviewed in the
same way, on the documents alone. The table gives its cases.

=====  ======================================  ========  ==============================  ============================
case   failing case                            severity  fix                             covered by
=====  ======================================  ========  ==============================  ============================
1      An eviction waits for an update woken   critical  An update that parks for the    +test=sibling
       on its victim line, which then misses             turn no longer counts as        (eviction_behind_waiting\_
       and parks for the turn that the                   active on its line, so the      update, 16 spacings); the
       eviction's own update holds.                      eviction goes ahead.            race itself was not
                                                                                         reached (R32 record)
2      An eviction snoops the sharers it read  critical  An eviction that has waited     +test=sibling
       before it waited behind a SetOwner on             looks its victim up again when  (eviction_after_owner\_
       its victim line, and misses the owner.            it resumes.                     change)
3      Two RC reads during a core reset both   major     None in the RTL. The interface  +test=core_reset
       return the snapshot's count.                      document, section 5, says that  (stale_count_in_core\_
                                                         such reads do not clear it.     reset, second read)
4      AXI requests parked behind an update's  major     The bound is stated for         not covered by a test
       line or its ARID wait for its turns,              requests not ordered behind an
       and with 16 updates held AXI has 15               update, and the 15 entries are
       entries for shared writes.                        stated (interface, section 6).
5      An AW waits for two updates when an     minor     The bound says two updates.     +test=sibling
       update, an AW and an AR all wait.                                                 (AXI answered within
                                                                                         2,000 cycles)
6      An eviction lasts longer than a snoop   minor     The wait is stated in turns,    not covered by a test
       round trip when its victim line is                and the parts of an eviction
       busy or its snoop waits for the data-             are named.
       return snoop.
7      The way that an eviction frees is       minor     The update keeps the turn and   +test=ecc
       poisoned by an armed injection, so the            starts another eviction.        (poisoned_freed_way)
       update finds the set full again.
8      An APB reset inside a core reset        minor     The documents say that the      +test=apb_reset
       leaves the copies at reset values,                port answers after the core's   (apb_reset_inside_core\_
       not the last snapshot.                            release and one handshake,      reset); the wait itself
                                                         and read zero.                  is a listed weakness
=====  ======================================  ========  ==============================  ============================
