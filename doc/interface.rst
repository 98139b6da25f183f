..
   ===========================================================================
   interface.rst               io_home_agent ports, formats and registers
   ===========================================================================

=================================
io_home_agent interface
=================================

1 Ports
=======

The block has six interfaces. The AXI4 slave port, the four flit
channels and the memory port leave the north edge, and the APB slave,
the test ports, the clocks and the resets leave the south edge. Every
functional port except the APB slave is sampled and driven on ``clk``
(SDC clock ``core_clk``). The APB slave runs on ``pclk`` (``apb_clk``),
which is asynchronous to ``clk``. Every valid and ready in the tables is
active high, and a transfer takes place in a cycle in which both are
high.

While the logic behind a port is in reset, its ready and credit outputs
are low and its valid outputs are low. The core logic counts as in reset
from the assertion of ``rst_n`` until its ports open (io_home_agent specification,
section 4.1).

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

=============  ====  =====  =========  =========================================
port           dir   width  clock      meaning
=============  ====  =====  =========  =========================================
clk            in    1                 core clock, 1.176 ns
rst_n          in    1      async      core reset, active low
pclk           in    1                 APB clock, 10 ns
presetn        in    1      async      APB reset, active low
scan_en        in    1      static     shift enable, also the test enable of
                                       every clock gate
test_mode      in    1      static     test mode, drives both resets
                                       straight from their pins
scan_in        in    16     shift      chain inputs; bit 15 is the apb_clk
                                       chain, bits 14 to 0 core_clk chains
scan_out       out   16     shift      chain outputs, numbered as scan_in
=============  ====  =====  =========  =========================================

In mode ``shift`` both clocks run at 10 ns and the chains are shifted
with ``scan_en`` high. In mode ``func`` ``scan_en`` and ``test_mode`` are
held low.

1.2 AXI4 slave
--------------

The AXI4 slave port takes reads and writes from the I/O bridge. The
write address and read address channels have the same fields.

==================  ====  =====  ========  ====================================
port                dir   width  clock     meaning
==================  ====  =====  ========  ====================================
s_axi_awid          in    8      core_clk  write ID
s_axi_awaddr        in    46     core_clk  byte address
s_axi_awlen         in    8      core_clk  beats minus one
s_axi_awsize        in    3      core_clk  log2 of bytes a beat
s_axi_awburst       in    2      core_clk  0 FIXED, 1 INCR, 2 WRAP
s_axi_awlock        in    1      core_clk  exclusive access, not supported
s_axi_awcache       in    4      core_clk  ignored
s_axi_awprot        in    3      core_clk  ignored
s_axi_awqos         in    4      core_clk  ignored
s_axi_awregion      in    4      core_clk  ignored
s_axi_awvalid       in    1      core_clk
s_axi_awready       out   1      core_clk  low while CTRL.axi_enable is low
s_axi_wdata         in    256    core_clk
s_axi_wstrb         in    32     core_clk  byte strobes
s_axi_wlast         in    1      core_clk  last beat of the burst
s_axi_wvalid        in    1      core_clk
s_axi_wready        out   1      core_clk
s_axi_bid           out   8      core_clk  AWID of the write
s_axi_bresp         out   2      core_clk  0 OKAY, 2 SLVERR
s_axi_bvalid        out   1      core_clk
s_axi_bready        in    1      core_clk
s_axi_arid          in    8      core_clk  read ID
s_axi_araddr        in    46     core_clk  byte address
s_axi_arlen         in    8      core_clk  beats minus one
s_axi_arsize        in    3      core_clk  log2 of bytes a beat
s_axi_arburst       in    2      core_clk  0 FIXED, 1 INCR, 2 WRAP
s_axi_arlock        in    1      core_clk  exclusive access, not supported
s_axi_arcache       in    4      core_clk  ignored
s_axi_arprot        in    3      core_clk  ignored
s_axi_arqos         in    4      core_clk  ignored
s_axi_arregion      in    4      core_clk  ignored
s_axi_arvalid       in    1      core_clk
s_axi_arready       out   1      core_clk  low while CTRL.axi_enable is low
s_axi_rid           out   8      core_clk  ARID of the read
s_axi_rdata         out   256    core_clk
s_axi_rresp         out   2      core_clk  0 OKAY, 2 SLVERR
s_axi_rlast         out   1      core_clk  last beat of the burst
s_axi_rvalid        out   1      core_clk
s_axi_rready        in    1      core_clk
==================  ====  =====  ========  ====================================

The W beats of a write follow the order of the AW handshakes, as AXI4
requires. A W beat may arrive before its AW.

1.3 Flit channels
-----------------

Each of the four flit channels (request, snoop, response, data) has a
receive and a transmit direction. A flit is sent in a cycle with its
valid high, and each credit is a one-cycle pulse from the receiver.

==================  ====  =====  ========  ====================================
port                dir   width  clock     meaning
==================  ====  =====  ========  ====================================
coh_req_rx_flit     in    72     core_clk  sibling update
coh_req_rx_valid    in    1      core_clk
coh_req_rx_credit   out   1      core_clk  credit to the mesh stop
coh_req_tx_flit     out   72     core_clk  unused, held at zero
coh_req_tx_valid    out   1      core_clk  unused, held low
coh_req_tx_credit   in    1      core_clk  unused, ignored
coh_snp_rx_flit     in    64     core_clk  unused, ignored
coh_snp_rx_valid    in    1      core_clk  unused, ignored
coh_snp_rx_credit   out   1      core_clk  unused, held low
coh_snp_tx_flit     out   64     core_clk  snoop to a socket
coh_snp_tx_valid    out   1      core_clk
coh_snp_tx_credit   in    1      core_clk  credit from the mesh stop
coh_rsp_rx_flit     in    32     core_clk  snoop response or GrantDone
coh_rsp_rx_valid    in    1      core_clk
coh_rsp_rx_credit   out   1      core_clk  credit to the mesh stop
coh_rsp_tx_flit     out   32     core_clk  UpdAck to the sibling home
coh_rsp_tx_valid    out   1      core_clk
coh_rsp_tx_credit   in    1      core_clk  credit from the mesh stop
coh_dat_rx_flit     in    272    core_clk  owner data, two flits a line
coh_dat_rx_valid    in    1      core_clk
coh_dat_rx_credit   out   1      core_clk  credit to the mesh stop
coh_dat_tx_flit     out   272    core_clk  unused, held at zero
coh_dat_tx_valid    out   1      core_clk  unused, held low
coh_dat_tx_credit   in    1      core_clk  unused, ignored
==================  ====  =====  ========  ====================================

The mesh stop's port is symmetric, so the three unused directions exist
at the boundary and carry nothing.

1.4 Memory port
---------------

The memory port connects to the adjacent memory controller through the
mesh stop. It has a request channel, a write data channel and a read
data channel.

==================  ====  =====  ========  ====================================
port                dir   width  clock     meaning
==================  ====  =====  ========  ====================================
mem_req_valid       out   1      core_clk
mem_req_ready       in    1      core_clk
mem_req_write       out   1      core_clk  1 write, 0 read
mem_req_addr        out   40     core_clk  line address (address bits 45 to 6)
mem_req_tag         out   7      core_clk  epoch and tracker entry
mem_wdata_valid     out   1      core_clk
mem_wdata_ready     in    1      core_clk
mem_wdata_data      out   256    core_clk  beat 0 is bytes 0 to 31
mem_wdata_strb      out   32     core_clk  byte strobes
mem_wdata_last      out   1      core_clk  high on beat 1
mem_rdata_valid     in    1      core_clk
mem_rdata_ready     out   1      core_clk
mem_rdata_data      in    256    core_clk  beat 0 is bytes 0 to 31
mem_rdata_tag       in    7      core_clk  tag of the request
mem_rdata_last      in    1      core_clk  high on beat 1
mem_rdata_error     in    1      core_clk  the beat is uncorrectable
==================  ====  =====  ========  ====================================

1.5 APB slave
-------------

The APB slave reaches the register map of section 5.

==================  ====  =====  ========  ====================================
port                dir   width  clock     meaning
==================  ====  =====  ========  ====================================
apb_psel            in    1      apb_clk
apb_penable         in    1      apb_clk
apb_pwrite          in    1      apb_clk
apb_paddr           in    12     apb_clk   byte address
apb_pwdata          in    32     apb_clk
apb_pstrb           in    4      apb_clk   byte strobes of a write
apb_prdata          out   32     apb_clk
apb_pready          out   1      apb_clk   low during and after presetn until
                                           the reload from the core
apb_pslverr         out   1      apb_clk   unmapped address
==================  ====  =====  ========  ====================================

2 Pin order
===========

2.1 North edge
--------------

The north pins follow the mesh stop's field order. The table lists the
interface groups from west to east, and within each group the ports in
the order in which the pins are placed from west to east. A bus is
placed from bit 0 to its top bit, west to east.

=========  ================================================================
group      ports
=========  ================================================================
mem_rdata  mem_rdata_valid mem_rdata_ready mem_rdata_data mem_rdata_tag mem_rdata_last mem_rdata_error
s_axi_r    s_axi_rid s_axi_rdata s_axi_rresp s_axi_rlast s_axi_rvalid s_axi_rready
coh_dat    coh_dat_rx_flit coh_dat_rx_valid coh_dat_rx_credit coh_dat_tx_flit coh_dat_tx_valid coh_dat_tx_credit
coh_rsp    coh_rsp_rx_flit coh_rsp_rx_valid coh_rsp_rx_credit coh_rsp_tx_flit coh_rsp_tx_valid coh_rsp_tx_credit
coh_snp    coh_snp_rx_flit coh_snp_rx_valid coh_snp_rx_credit coh_snp_tx_flit coh_snp_tx_valid coh_snp_tx_credit
coh_req    coh_req_rx_flit coh_req_rx_valid coh_req_rx_credit coh_req_tx_flit coh_req_tx_valid coh_req_tx_credit
s_axi_ar   s_axi_arid s_axi_araddr s_axi_arlen s_axi_arsize s_axi_arburst s_axi_arlock s_axi_arcache s_axi_arprot s_axi_arqos s_axi_arregion s_axi_arvalid s_axi_arready
s_axi_aw   s_axi_awid s_axi_awaddr s_axi_awlen s_axi_awsize s_axi_awburst s_axi_awlock s_axi_awcache s_axi_awprot s_axi_awqos s_axi_awregion s_axi_awvalid s_axi_awready
s_axi_b    s_axi_bid s_axi_bresp s_axi_bvalid s_axi_bready
mem_req    mem_req_valid mem_req_ready mem_req_write mem_req_addr mem_req_tag
s_axi_w    s_axi_wdata s_axi_wstrb s_axi_wlast s_axi_wvalid s_axi_wready
mem_wdata  mem_wdata_valid mem_wdata_ready mem_wdata_data mem_wdata_strb mem_wdata_last
=========  ================================================================

The north edge holds 2,246 signal pins.

2.2 South edge
--------------

The south pins are placed in the order below, from west to east. The
APB pins stand at the south-west corner, next to the APB register block,
``clk`` and ``rst_n`` at the middle of the edge, and the test pins east
of them.

==========  ===============================================================
cluster     pins
==========  ===============================================================
APB         apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb
            apb_prdata apb_pready apb_pslverr pclk presetn
core        clk rst_n
test        scan_en test_mode scan_in scan_out
==========  ===============================================================

The south edge holds 123 signal pins.

3 Transfers
===========

3.1 AXI shapes
--------------

A transaction covers at most one line. These shapes are supported.

=====  ======  ===============  ==========================================
len    size    burst            address
=====  ======  ===============  ==========================================
0      0..5    INCR or WRAP     any; the beat is the 32-byte lane of addr
1      5       INCR             addr[5] = 0
1      5       WRAP             addr[4:0] = 0; starts at either lane
=====  ======  ===============  ==========================================

Any other shape, burst FIXED with len 1, burst 3, or ``lock`` = 1, is
answered with SLVERR and has no other effect. Its W beats are accepted
and dropped, and a read returns len + 1 beats of zero data with SLVERR.
It still takes a tracker entry, so responses of its ID stay in order, but
it is not compared with other lines. AxCACHE, AxPROT, AxQOS and AxREGION
are accepted and ignored.

``s_axi_wready`` may stay low for a write's beats until the cycle of its
AW handshake, as AXI4 allows. A read whose memory beat has
``mem_rdata_error`` set returns that beat's R beat with SLVERR and the
data as received. Every other response is OKAY. The master must accept
every B and R beat in bounded time, whatever the state of its other
channels.

3.2 Memory port
---------------

Memory transfers are always whole lines, beat 0 (bytes 0 to 31) then
beat 1. A write carries the byte strobes of the AXI write, zero for a
lane that was not written, and an owner's dirty data is written with
full strobes. A read request sends no beats on ``mem_wdata``.

The memory controller keeps accesses to one line in the order its port
accepted them, returns the two beats of a read in order (beat 0, then
beat 1 with last) with no beat of another read between them, though idle
cycles may separate them, and may return different reads in any order.
The write data beats follow the order of the write requests, and a gap of
any length may separate them. A write data beat may be offered before
its request has been accepted, and the agent offers up to four beats
ahead while ``mem_req_ready`` is low. The controller may take beats
before their request or only after it. The controller resets its transfer state
of this port with ``rst_n`` and discards an incomplete write burst.

4 Flit channels
===============

Each channel is a virtual channel with its own credits. A sender may send
one flit a cycle while it holds a credit. The receiver returns one credit
a cycle by a one-cycle pulse on the channel's credit signal as it frees a
buffer slot. After reset each receiver returns its initial credits as
pulses. The agent counts transmit credit pulses from the first ``clk``
edge after ``rst_n`` rises, so the mesh stop may return its initial
credits from then on. The agent's receive buffers and the initial credits
it returns are listed below.

=========  =========  ============================  ==================
channel    direction  use                           buffer and credits
=========  =========  ============================  ==================
coh_req    rx         sibling updates               4
coh_snp    tx         SnpInv, SnpData, SnpInvData
coh_rsp    rx         RspI, GrantDone               8
coh_rsp    tx         UpdAck
coh_dat    rx         owner data, two flits         4
coh_req    tx         unused, valid held low
coh_snp    rx         unused, no credit returned
coh_dat    tx         unused, valid held low
=========  =========  ============================  ==================

The number of credits returned after reset is the register RX_CREDITS
(at most the buffer size). A field of zero or above the buffer size is
taken as the buffer size. The field is read by the configuration fetch.
A write of RX_CREDITS reaches the core's copy at once, so config_synced
returns to 1, while the credits in force change only at the next core
reset. Transmit credit
counters start at zero and are five bits wide. A credit pulse that
arrives with the counter at 31 is ignored.

4.1 Flit formats
----------------

coh_req rx (72 bits), sibling update:

=======  =====  ==========================================================
bits     width  field
=======  =====  ==========================================================
71:68    4      opcode: 1 AddSharer, 2 SetOwner, 3 RemoveSharer
67:65    3      socket
64:57    8      update id, echoed in UpdAck
56:17    40     line address (address bits 45 to 6)
16:0     17     reserved, zero
=======  =====  ==========================================================

coh_snp tx (64 bits):

=======  =====  ==========================================================
bits     width  field
=======  =====  ==========================================================
63:60    4      opcode: 1 SnpInv, 2 SnpData, 3 SnpInvData
59:57    3      target socket
56:50    7      tag
49:10    40     line address
9:0      10     zero
=======  =====  ==========================================================

coh_rsp rx (32 bits):

=======  =====  ==========================================================
bits     width  field
=======  =====  ==========================================================
31:28    4      opcode: 1 RspI (no data), 2 GrantDone
27:25    3      socket
24:18    7      tag
17:0     18     zero
=======  =====  ==========================================================

coh_rsp tx (32 bits):

=======  =====  ==========================================================
bits     width  field
=======  =====  ==========================================================
31:28    4      opcode: 1 UpdAck
27:20    8      update id
19:13    7      tag, echoed by GrantDone
12:0     13     zero
=======  =====  ==========================================================

coh_dat rx (272 bits), two flits a line, beat 0 first:

=======  =====  ==========================================================
bits     width  field
=======  =====  ==========================================================
271:268  4      opcode: 1 Data
267:265  3      socket
264:258  7      tag
257      1      beat
256      1      dirty
255:0    256    data
=======  =====  ==========================================================

4.2 Responses
-------------

A snooped socket answers with exactly one of RspI, or two data flits. The
second data flit counts as its acknowledgment. To SnpInv a socket without
the line, or with a clean copy, answers RspI, and with a dirty copy it
answers with data (dirty set). To SnpData or SnpInvData a socket with the
line answers with data (dirty set if modified), else RspI. Data flits of
different sockets may interleave on coh_dat rx.

Every update is answered by one UpdAck once its directory write is done.
After the UpdAck of an AddSharer or SetOwner the sibling home sends
GrantDone with the UpdAck's tag once the socket has received its grant.
RemoveSharer gets no GrantDone.

A response whose tag does not name a live entry of the current epoch, or
whose entry is not waiting for that socket, is dropped and counted in
STALE_COUNT. A memory read with such a tag, and a coh_rsp or coh_dat flit
with a reserved opcode, are dropped and counted in the same way, and the
flit's credit is returned. The count is one for each response: the two
beats of a memory read, or the two data flits of a socket's answer,
count once, so a dropped coh_dat flit, one with a reserved opcode
included, counts only when its beat bit is 1. A coh_req flit with a
reserved opcode (0, or 4 to 15) is dropped without UpdAck and without a
count, and its credit is returned.

5 Registers
===========

APB, 12-bit byte address, 32-bit data, pstrb honoured, one wait state
minimum. An access to an unmapped address gets pslverr, and an address
that is not a multiple of 4 is unmapped. Bits that the map does not list
read as zero, and writes to them are ignored. A write to an RO or RC
register completes without pslverr and has no effect, so an RC register
is not cleared by it. Apart from the reload after an APB reset alone
(specification, section 4.2), a read waits for the core only as an RC
read does, below. Outside a core reset, a write to CTRL, RX_CREDITS or
ECC_INJECT waits while the previous configuration transfer is in
flight, which is one handshake. During a core reset no access waits for
the core, and every one is answered with the usual wait states. The map
is listed below.

=======  ==============  ====  ==========  ===================================
offset   name            type  reset       fields
=======  ==============  ====  ==========  ===================================
0x000    CTRL            RW    0x3         bit 0 axi_enable (AW and AR ready
                                           may rise), bit 1 coh_enable
                                           (sibling updates accepted)
0x004    STATUS          RO    0x0         bit 0 core_ready (init and drain
                                           done), bit 1 config_synced
0x008    RX_CREDITS      RW    0x00080404  bits 3:0 coh_req, 11:8 coh_dat,
                                           19:16 coh_rsp
0x00C    ECC_INJECT      RW    0x0         bit 0 arm, bit 1 double, bits 7:2
                                           bit position of the first flip
                                           (second flip at the next bit,
                                           bit 0 after bit 63), bits 10:8
                                           way; applied to the next
                                           directory write to that way,
                                           then arm clears; a write with arm
                                           set while an injection is
                                           pending replaces it
0x010    ECC_CE_COUNT    RC    0x0         correctable errors, saturating
0x014    ECC_CE_LOG      RO    0x0         bits 7:0 set, 10:8 way of the last
0x018    ECC_UE_COUNT    RC    0x0         uncorrectable errors, saturating
0x01C    ECC_UE_LOG      RO    0x0         bits 7:0 set, 10:8 way of the last
0x020    STALE_COUNT     RC    0x0         dropped stale responses
0x024    POISON          RO    0x0         bit 0: a poisoned way exists
=======  ==============  ====  ==========  ===================================

RC registers clear when read. The counters are 16 bits and saturate. A
read of an RC register waits for a handshake with the core, which returns
the count and clears it in one cycle, so outside a reset an event is
never lost or counted twice. An APB reset during such a read loses the
count if the core has already cleared it (specification, section 14,
case 9). The read first waits for the status handshake in progress and
then makes one of its own, so it takes 10 to 11 ``pclk`` cycles in all
(8 to 9 wait states). From the assertion of ``rst_n`` until the ports
open, an RC read is answered from the last snapshot taken before the
reset, with the usual wait states and without a handshake, and it does
not clear that copy, so repeated reads in that time return the same
count. After an APB reset during the core reset the copies read zero at
once. After an APB reset between the core's release and the opening the
port answers once one handshake has reloaded the copies, which then read
zero as well.

CTRL.axi_enable low holds ``s_axi_awready`` and ``s_axi_arready`` low.
Transactions already admitted complete, and their W beats are still
accepted. CTRL.coh_enable low leaves received updates in the coh_req rx
buffer, whose credits then stop returning. config_synced is set when the
core holds the current CTRL and RX_CREDITS. An injection is not applied
to the initialization writes, and a core reset discards a pending
injection and clears arm.

6 Ordering and conflicts
========================

The rules below give the outcome wherever two requests can meet on one
address or resource, or state that the order is free. Admission is the
cycle 1 decision of the specification's pipeline. In each cycle a
directory write, an eviction or a replay takes the lookup slot ahead of
a new request. Among new requests, a sibling update and an AXI request
that both wait take turns, and AW and AR take turns. Sibling updates
hold at most TRACKER_ENTRIES/2 tracker entries (16 at 32), so the other
entries are always left to AXI requests. An AXI request that is not
ordered behind an update, on its line or behind a read of its ARID that
is, is therefore admitted after at most two updates once an entry is
free. While updates hold their 16 entries, AXI requests have the other
15, and shared writes run at 15 entries per invalidation round trip. An
update that needs the eviction entry waits for at most TRACKER_ENTRIES/2
turns of it, in the order in which the updates found that they need it
(specification, section 2.3).

==============================  ==============================================
case                            outcome
==============================  ==============================================
same line                       Requests are performed in admission order.
                                A parked request replays when the one ahead
                                releases the line, so replays keep the order
                                in which they parked.
same AWID                       Writes run at once and B responses leave in
                                AW handshake order.
same ARID                       A read parks until the older read has sent
                                its last R beat, so R bursts leave in AR
                                handshake order and never interleave.
different IDs                   B responses, and R bursts of different
                                ARIDs, may leave in any order. R beats of
                                different reads may interleave.
read and write of one line      Ordered by admission. A read admitted after
                                a write returns the write's data. A read
                                admitted before it returns the old data, and
                                its R may follow the write's B. Across AW
                                and AR the admission order is free, so a
                                master that needs order waits for B.
update against AXI on a line    Ordered by admission. An AXI request
                                admitted after an AddSharer or SetOwner
                                waits for GrantDone and then snoops the new
                                holder. An update admitted after a write
                                applies to the entry the write cleared.
eviction against parked         The eviction waits only for an active entry
requests                        on its victim line. Every request parked on
                                that line, for the line or for its ARID,
                                replays after the eviction has released it.
directory write slot            A directory write takes its cycle's lookup
                                slot and the lookup waits a cycle. Lookups
                                see every older write to the same set.
write buffer port               A W write wins and the mem_wdata read slips
                                by one cycle, which can open a gap between
                                mem_wdata beats.
R path                          Memory data and owner data reach R in any
                                order between reads. A read's beats leave in
                                burst order.
credits and back-pressure       No flit is sent without a credit. A held
                                R or B stalls only the entries behind it in
                                ID order and the data buffered for them.
responses after a core reset    Dropped, during the drain without a count
                                and afterwards by the epoch and counted in
                                STALE_COUNT (specification, section 4.1).
APB during a core reset         Every access is answered with the usual
                                wait states. Reads come from the APB
                                registers. The core holds the values of
                                CTRL and RX_CREDITS written last during the
                                reset, unless an APB reset ends their
                                transfer first (specification, section
                                4.3). STATUS reads 0. The counters,
                                logs and POISON keep the last snapshot and
                                read zero once the ports open, or at once
                                after an APB reset.
unsupported shapes              SLVERR in its ID's order. No line compare,
                                no memory or snoop traffic.
==============================  ==============================================
