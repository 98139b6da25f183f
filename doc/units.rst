..
   ===========================================================================
   units.rst                   io_home_agent unit interfaces
   ===========================================================================

==============================
io_home_agent unit interfaces
==============================

1 Partition of the RTL
======================

Every unit is one module in one file under rtl/. All core-domain units run
on ``clk`` and take ``core_rst_n``, the output of the core reset
synchronizer (active low, synchronous use). Signals below are named as
they appear on the unit's ports. Times are given as the pipeline cycle of
the specification (cycle 0 is the AW handshake).

=====================  =======================================================
module                 contents
=====================  =======================================================
io_home_agent          top: instances and wiring only, unused channel tie-offs
reset_sequencer        core reset release, configuration fetch wait,
                       directory init start, response drain, epoch bit,
                       ports-open flag
request_arbiter        one lookup slot a cycle, updates and AXI in turn
conflict_tracker       entries, line CAM, free-entry choice, chains, ID order,
                       decide stage, eviction turn, B and UpdAck
                       scheduling, read return steering, payload RAM
replay_queue           FIFO of entries in push order, for replays and for
                       updates waiting for the eviction entry
snoop_engine           snoop issue one flit a cycle, acknowledgment counting
directory_pipeline     8 way RAMs, SEC-DED, compare, forwarding, victim,
                       init sweep, writes, error injection
secded_encode          57 to 64 bit encoder (combinational)
secded_decode          64 bit decoder with correction and flags
axi_slave_port         AW and AR skid registers, shape check, W capture into
                       the write buffer, B skid, R beat generation
write_buffer           two 64x256 data RAMs, strobe RAM, port arbitration
memory_port            mem_req, mem_wdata, mem_rdata registers and sequencing
coherent_link          one instance per used channel direction pair: ingress
                       FIFO with credit return, egress credit counter
apb_registers          APB slave and register file (pclk domain)
cdc                    configuration and status handshakes between domains
error_log              ECC and stale counters and logs (core domain)
sram_1rw_256x64        wrapper of fakeram_256x64
sram_1rw_64x256        wrapper of fakeram7_64x256
regfile_1r1w_64x64     wrapper of fakeregfile_64x64
clock_gate             wrapper of ICGx1_ASAP7_75t_L (test enable = scan_en)
synchronizer           two-flop synchronizer, parameter WIDTH
reset_synchronizer     asynchronous assert, two-flop synchronous release
=====================  =======================================================

2 Interfaces
============

2.1 axi_slave_port and the core
-------------------------------

The AW and AR candidates are registered (skid) outputs. A candidate is
taken by ``aw_take`` (``ar_take``) in cycle 1, together with the entry the
tracker allocates to it. ``aw_ready``/``ar_ready`` at the pins are low
while ``ports_open`` is low or ``cfg_axi_enable`` is low.

==========================  ====  ==========================================
signal                      dir   meaning
==========================  ====  ==========================================
aw_cand_valid               out   a registered AW waits
aw_cand_line[39:0]          out   address bits 45 to 6
aw_cand_id[7:0]             out   AWID
aw_cand_offset[5:0]         out   address bits 5 to 0
aw_cand_len[7:0]            out
aw_cand_size[2:0]           out
aw_cand_burst[1:0]          out
aw_cand_supported           out   shape supported (spec 2.4)
aw_take                     in    the arbiter takes the candidate this cycle
aw_take_entry[5:0]          in    entry allocated to it
ar_cand_*, ar_take          both  as for AW (the entry of a read comes
                                  back with its line beats)
w_done_valid                out   all W beats of an entry's line are in the
w_done_entry[5:0]           out   write buffer (also for unsupported
                                  writes, whose beats are dropped)
w_done_full                 out   with w_done_valid: every strobe of both
                                  lanes was set
b_valid, b_id[7:0],         in    B response to send
b_resp[1:0]
b_ready                     out
rline_valid                 in    one line beat of read data for the R
rline_beat                  in    line beat number (0 or 1); beat 0 comes
                                  first; an error read sends one beat only
rline_data[255:0]           in
rline_id[7:0]               in
rline_len[7:0]              in    AXI len of the read
rline_start                 in    lane of the first R beat (address bit 5)
rline_resp[1:0]             in    OKAY, or SLVERR (then zero data, len+1
                                  beats from one rline beat)
rline_data_error            in    memory error on this beat: the R beats
                                  made from it carry SLVERR with its data
                                  (rline_resp stays OKAY)
rline_entry[5:0]            in
rline_ready                 out
r_done_valid                out   last R beat of an entry handshaked
r_done_entry[5:0]           out
==========================  ====  ==========================================

For a len-0 read the port drops the line beat of the other lane. For a
WRAP read starting at lane 1 it holds beat 0 in one 256-bit register and
sends it second.

2.2 memory_port and the core
----------------------------

``mcmd_valid`` is chosen in cycle 5 from entry state and request bits
that the tracker registered at the end of cycle 4, by a fixed priority:
owner data, then entries already queued, then snoop completion, then the
decision. The memory port registers ``mem_req`` at the end of the cycle in which it
takes the command, reads the write buffer in that cycle and the next, and
sends the two beats on ``mem_wdata``.

==========================  ====  ==========================================
signal                      dir   meaning
==========================  ====  ==========================================
mcmd_valid                  in
mcmd_write                  in
mcmd_line[39:0]             in
mcmd_tag[6:0]               in    epoch and entry
mcmd_src                    in    0: write buffer row = entry; 1: two beats
                                  from the owner-data stream, full strobes
mcmd_ready                  out
odat_valid                  in    owner-data stream (two beats, beat 0 first)
odat_data[255:0]            in
odat_ready                  out
mdone_valid                 out   a write's request and both beats accepted
mdone_entry[5:0]            out
rdat_valid                  out   registered mem_rdata beat
rdat_data[255:0], rdat_tag  out
[6:0], rdat_last,
rdat_error
rdat_ready                  in    drives mem_rdata_ready through a skid
==========================  ====  ==========================================

The write buffer is internal to the port side (axi_slave_port writes it,
memory_port reads it). W writes win a port conflict, and the read slips.
The links between the three units are listed below.

======================  ==============  ==============  ========================
signal                  from            to              meaning
======================  ==============  ==============  ========================
buffer_write_*          axi_slave_port  write_buffer    valid, entry[5:0], lane
                                                        and data[255:0] of one W
                                                        beat
strobe_write_*          axi_slave_port  write_buffer    valid, entry[5:0] and
                                                        the 64 strobes of a line
                                                        (lane 0 in bits 31 to 0)
                                                        with its last beat
buffer_read_*           memory_port     write_buffer    valid, entry[5:0] and
                                                        lane, held until ready
buffer_read_ready       write_buffer    memory_port     no W beat to that lane
                                                        in this cycle
buffer_data[255:0]      write_buffer    memory_port     the lane read, in the
                                                        cycle after the read is
                                                        taken
buffer_strobe[31:0]     write_buffer    memory_port     its strobes
======================  ==============  ==============  ========================

2.3 directory_pipeline and the core
-----------------------------------

==========================  ====  ==========================================
signal                      dir   meaning
==========================  ====  ==========================================
lookup_valid                in    cycle 1, from the arbiter's choice
lookup_entry[5:0]           in
lookup_line[39:0]           in
lookup_kill                 in    cycle 2: drop the lookup of cycle 1
                                  (the request parked)
result_valid                out   cycle 4
result_entry[5:0]           out
result_line[39:0]           out
result_hit                  out   a valid, not poisoned way with this tag
result_way[2:0]             out
result_state[1:0]           out
result_sharers[7:0]         out
result_poisoned             out   the set holds an uncorrectable way
result_free_valid           out   an invalid, not poisoned way exists
result_free_way[2:0]        out   lowest such way
result_victim_way[2:0]      out   LFSR choice among valid, not poisoned ways
result_victim_tag[29:0]     out
result_victim_state[1:0]    out
result_victim_sharers[7:0]  out
dir_write_valid             in    the write of this cycle's slot; never in a
dir_write_set[7:0]          in    cycle with lookup_valid
dir_write_way[2:0]          in
dir_write_state[1:0]        in
dir_write_sharers[7:0]      in
dir_write_tag[29:0]         in
init_start                  in    pulse: sweep all sets
init_done                   out   level, low from reset or init_start to
                                  the end of the sweep
inject_valid                in    pulse from the configuration crossing
inject_double, inject_bit   in
[5:0], inject_way[2:0]
inject_pending              out   armed and not yet applied
ce_valid, ce_set[7:0],      out   correctable error seen by a lookup
ce_way[2:0]
ue_valid, ue_set[7:0],      out   uncorrectable error seen by a lookup
ue_way[2:0]
==========================  ====  ==========================================

Results include every directory write presented before them and in the
same cycle (forwarding), so a decide stage never sees a stale way and two
allocations never choose one way.

The victim is the first valid, not poisoned way at or above way
``lfsr[2:0]``, wrapping from way 7 to way 0, where ``lfsr`` is the LFSR
value in the result cycle. The LFSR is 0x01 after the core reset and
steps every cycle to ``{lfsr[6:0], lfsr[7]^lfsr[5]^lfsr[4]^lfsr[3]}``.
The victim outputs are defined only while ``result_free_valid`` is low,
and the way, state and sharers only with ``result_hit``. The error
reports come with the result in cycle 4 and name the lowest way in error.
A killed lookup reports nothing.

2.4 coherent_link
-----------------

Parameters WIDTH and DEPTH. Outputs to the pins are registers.

==========================  ====  ==========================================
signal                      dir   meaning
==========================  ====  ==========================================
rx_flit, rx_valid           in    pins
rx_credit                   out   pin, one-cycle pulses
rx_open                     in    level: initial credits may be returned
rx_credits[3:0]             in    initial credits (at most DEPTH)
head_valid, head_flit       out   oldest received flit
pop                         in
tx_flit, tx_valid           out   pins
tx_credit                   in    pin
send_valid, send_flit       in
send_ready                  out   a credit is held
tx_overflow                 out   a credit pulse arrived with the counter full
==========================  ====  ==========================================

2.5 Configuration and status
----------------------------

The cdc unit delivers to the core: ``cfg_valid`` (a full copy has arrived
since the core reset), ``cfg_axi_enable``, ``cfg_coh_enable``,
``cfg_rx_credits[11:0]`` (coh_rsp in bits 11 to 8, coh_dat in 7 to 4,
coh_req in 3 to 0), ``inject_valid`` with ``inject_double``,
``inject_bit[5:0]`` and ``inject_way[2:0]``, and ``clear_ce``,
``clear_ue``, ``clear_stale`` pulses. The error_log unit takes ``ce_*``,
``ue_*``, ``stale_valid`` (at most one a cycle) and keeps the counters,
logs and poison flag, and the cdc unit carries its snapshot, ``core_ready``,
``inject_pending`` and the core copy of the configuration to the APB
domain. A clear pulse falls in the cycle in which its snapshot is taken,
so every event is counted in exactly one read.
