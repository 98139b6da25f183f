// ============================================================================
// axi_master.sv                 AXI4 master with per-ID response checks
// ============================================================================

module axi_master (
  input  logic          clk,
  input  logic          rst_n,

  output logic [7:0]    awid,
  output logic [45:0]   awaddr,
  output logic [7:0]    awlen,
  output logic [2:0]    awsize,
  output logic [1:0]    awburst,
  output logic          awlock,
  output logic [3:0]    awcache,
  output logic [2:0]    awprot,
  output logic [3:0]    awqos,
  output logic [3:0]    awregion,
  output logic          awvalid,
  input  logic          awready,

  output logic [255:0]  wdata,
  output logic [31:0]   wstrb,
  output logic          wlast,
  output logic          wvalid,
  input  logic          wready,

  input  logic [7:0]    bid,
  input  logic [1:0]    bresp,
  input  logic          bvalid,
  output logic          bready,

  output logic [7:0]    arid,
  output logic [45:0]   araddr,
  output logic [7:0]    arlen,
  output logic [2:0]    arsize,
  output logic [1:0]    arburst,
  output logic          arlock,
  output logic [3:0]    arcache,
  output logic [2:0]    arprot,
  output logic [3:0]    arqos,
  output logic [3:0]    arregion,
  output logic          arvalid,
  input  logic          arready,

  input  logic [7:0]    rid,
  input  logic [255:0]  rdata,
  input  logic [1:0]    rresp,
  input  logic          rlast,
  input  logic          rvalid,
  output logic          rready
);

  import io_home_agent_ref::*;
  import agent_bench_pkg::*;

  // ==========================================================================
  // Outstanding transactions
  // ==========================================================================

  typedef struct packed {
    axi_request_t request;
    bit           supported;
    int           serial;
    longint       issued;
    longint       answered;
    int           beats;
    line_data_t   data;
    line_data_t   checked;
  } transaction_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strobe;
    bit           last;
    bit           first;
    bit           second;
  } beat_t;

  transaction_t write_expect [256][$];
  transaction_t read_expect  [256][$];
  beat_t        w_beats      [$];
  longint       w_release    [$];
  int           writes_without_data;

  function automatic int expected_total();
    int count;
    count = 0;
    for (int i = 0; i < 256; i++) count += write_expect[i].size() + read_expect[i].size();
    return count;
  endfunction

  // full line value and strobes of a supported write
  function automatic void write_line_of(axi_request_t request, output line_data_t data,
                                        output line_strobe_t strobe);
    data   = '0;
    strobe = '0;
    for (int beat = 0; beat <= request.len; beat++) begin
      int lane;
      lane = beat_lane(request.len, request.address, beat);
      data[lane * 256 +: 256]  = request.data[beat];
      strobe[lane * 32 +: 32]  = request.strobe[beat];
    end
  endfunction

  // ==========================================================================
  // Write address and data
  // ==========================================================================

  assign awcache  = 4'b0011;
  assign awprot   = 3'b000;
  assign awqos    = 4'h0;
  assign awregion = 4'h0;
  assign arcache  = 4'b0011;
  assign arprot   = 3'b000;
  assign arqos    = 4'h0;
  assign arregion = 4'h0;

  axi_request_t aw_current;
  axi_request_t aw_next;
  int           aw_hold = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      awvalid <= 1'b0;
      aw_hold = 0;
      for (int i = 0; i < 256; i++) write_expect[i].delete();
      writes_without_data = 0;
    end
    else begin
      if (awvalid && awready) begin
        transaction_t transaction;
        line_data_t   data;
        line_strobe_t strobe;
        transaction.request   = aw_current;
        transaction.supported = shape_supported(aw_current.len, aw_current.size, aw_current.burst,
                                                aw_current.address, aw_current.lock);
        transaction.serial    = write_serial;
        transaction.issued    = cycle;
        transaction.beats     = 0;
        write_serial++;
        if (transaction.supported) begin
          write_line_of(aw_current, data, strobe);
          write_issued(aw_current.address[45:6], data, strobe, transaction.serial);
        end
        write_expect[aw_current.id].push_back(transaction);
        aw_handshake_cycle = cycle;
        writes_sent++;
        awvalid <= 1'b0;
      end

      // W beats may lead their AW by a few cycles
      if (aw_hold > 0) begin
        aw_hold--;
        if (aw_hold == 0) begin
          aw_current <= aw_next;
          awid       <= aw_next.id;
          awaddr     <= aw_next.address;
          awlen      <= aw_next.len;
          awsize     <= aw_next.size;
          awburst    <= aw_next.burst;
          awlock     <= aw_next.lock;
          awvalid    <= 1'b1;
        end
      end
      else if ((!awvalid || awready) && write_requests.size() > 0 && writes_without_data < 8 && !chance(aw_gap_percent)) begin
        axi_request_t request;
        request = write_requests.pop_front();
        if (chance(w_early_percent)) begin
          aw_next = request;
          aw_hold = between(1, 4);
        end
        else begin
          aw_current <= request;
          awid       <= request.id;
          awaddr     <= request.address;
          awlen      <= request.len;
          awsize     <= request.size;
          awburst    <= request.burst;
          awlock     <= request.lock;
          awvalid    <= 1'b1;
        end
        for (int beat = 0; beat <= request.len; beat++) begin
          beat_t item;
          item.data   = beat < 2 ? request.data[beat] : {8{$urandom}};
          item.strobe = beat < 2 ? request.strobe[beat] : $urandom;
          item.last   = beat == request.len;
          item.first  = beat == 0;
          item.second = beat == 1;
          w_beats.push_back(item);
        end
        writes_without_data++;
      end
    end
  end

  // the first beat of a write waits for its delay after the AW handshake
  function automatic bit w_released();
    if (w_after_aw_cycles == 0 || !w_beats[0].first) return 1;
    return w_release.size() > 0 && cycle >= w_release[0];
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      wvalid <= 1'b0;
      w_beats.delete();
      w_release.delete();
      w_holding = 0;
    end
    else begin
      if (wvalid && wready) begin
        if (wlast) writes_without_data--;
        wvalid <= 1'b0;
      end
      if (awvalid && awready && w_after_aw_cycles > 0) w_release.push_back(cycle + w_after_aw_cycles - 1);

      if ((!wvalid || wready) && w_beats.size() > 0 && w_released() && !chance(w_gap_percent)) begin
        if (w_hold_second_beat && w_beats[0].second) begin
          w_holding = 1;
        end
        else begin
          beat_t item;
          item = w_beats.pop_front();
          if (w_after_aw_cycles > 0 && item.first) void'(w_release.pop_front());
          wdata  <= item.data;
          wstrb  <= item.strobe;
          wlast  <= item.last;
          wvalid <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Write responses
  // ==========================================================================

  logic       b_stalled;
  logic [7:0] b_stalled_id;
  logic [1:0] b_stalled_resp;

  always @(posedge clk) begin
    if (!rst_n) begin
      bready    <= 1'b0;
      b_stalled <= 1'b0;
    end
    else begin
      if (b_stalled && !(bvalid && bid == b_stalled_id && bresp == b_stalled_resp))
        fail("B changed before its handshake");

      if (bvalid && bready) begin
        if (write_expect[bid].size() == 0) begin
          fail($sformatf("B with BID %h and no write outstanding", bid));
        end
        else begin
          transaction_t transaction;
          transaction = write_expect[bid].pop_front();
          if (transaction.supported && bresp != RESP_OKAY)
            fail($sformatf("B of write %0d (BID %h, address %h) has response %0d, expected OKAY",
                           transaction.serial, bid, transaction.request.address, bresp));
          if (!transaction.supported && bresp != RESP_SLVERR)
            fail($sformatf("B of unsupported write %0d (BID %h) has response %0d, expected SLVERR",
                           transaction.serial, bid, bresp));
          if (transaction.supported && !write_done.exists(transaction.serial))
            fail($sformatf("B of write %0d (BID %h, address %h) before its memory write",
                           transaction.serial, bid, transaction.request.address));
          writes_answered++;
        end
      end

      b_stalled      <= bvalid && !bready;
      b_stalled_id   <= bid;
      b_stalled_resp <= bresp;
      bready         <= chance(b_ready_percent);
    end
  end

  // ==========================================================================
  // Read address
  // ==========================================================================

  axi_request_t ar_current;

  always @(posedge clk) begin
    if (!rst_n) begin
      arvalid <= 1'b0;
      for (int i = 0; i < 256; i++) read_expect[i].delete();
    end
    else begin
      if (arvalid && arready) begin
        transaction_t transaction;
        transaction.request   = ar_current;
        transaction.supported = shape_supported(ar_current.len, ar_current.size, ar_current.burst,
                                                ar_current.address, ar_current.lock);
        transaction.issued    = cycle;
        transaction.beats     = 0;
        transaction.data      = '0;
        transaction.checked   = '0;
        read_expect[ar_current.id].push_back(transaction);
        reads_sent++;
        arvalid <= 1'b0;
      end

      if ((!arvalid || arready) && read_requests.size() > 0 && !chance(ar_gap_percent)) begin
        axi_request_t request;
        request = read_requests.pop_front();
        ar_current <= request;
        arid       <= request.id;
        araddr     <= request.address;
        arlen      <= request.len;
        arsize     <= request.size;
        arburst    <= request.burst;
        arlock     <= request.lock;
        arvalid    <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic         r_stalled;
  logic [7:0]   r_stalled_id;
  logic [255:0] r_stalled_data;
  logic         r_stalled_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      rready    <= 1'b0;
      r_stalled <= 1'b0;
    end
    else begin
      if (r_stalled && !(rvalid && rid == r_stalled_id && rdata == r_stalled_data && rlast == r_stalled_last))
        fail("R changed before its handshake");

      if (rvalid && rready) begin
        if (read_expect[rid].size() == 0) begin
          fail($sformatf("R with RID %h and no read outstanding", rid));
        end
        else begin
          transaction_t transaction;
          int           beat;
          bit           last_expected;
          logic [31:0]  bytes;
          logic [1:0]   expected_resp;
          transaction   = read_expect[rid][0];
          beat          = transaction.beats;
          last_expected = beat == transaction.request.len;
          if (beat == 0) transaction.answered = cycle;
          if (rlast != last_expected)
            fail($sformatf("R beat %0d of RID %h (address %h, len %0d) has rlast %0b",
                           beat, rid, transaction.request.address, transaction.request.len, rlast));
          if (transaction.supported) begin
            int lane;
            lane = beat_lane(transaction.request.len, transaction.request.address, beat);
            expected_resp = beat_in_error(transaction.request.address[45:6], lane) ? RESP_SLVERR : RESP_OKAY;
            if (rresp != expected_resp)
              fail($sformatf("R beat %0d of RID %h (address %h) has response %0d, expected %0d",
                             beat, rid, transaction.request.address, rresp, expected_resp));
            transaction.data[lane * 256 +: 256] = rdata;
            bytes = transaction.request.len != 0 ? 32'hFFFF_FFFF :
                    beat_bytes(transaction.request.size, transaction.request.address);
            for (int b = 0; b < 32; b++)
              if (bytes[b]) transaction.checked[lane * 256 + b * 8 +: 8] = 8'hFF;
          end
          else begin
            if (rresp != RESP_SLVERR)
              fail($sformatf("R beat %0d of unsupported read RID %h has response %0d, expected SLVERR",
                             beat, rid, rresp));
            if (rdata != '0)
              fail($sformatf("R beat %0d of unsupported read RID %h carries data", beat, rid));
          end
          transaction.beats++;
          read_expect[rid][0] = transaction;

          if (rlast || last_expected) begin
            if (transaction.supported &&
                !read_matches(transaction.request.address[45:6], transaction.data, transaction.checked,
                              transaction.issued, transaction.answered))
              fail($sformatf("read RID %h of line %h (len %0d) returned data that the line never held in cycles %0d to %0d: %h, checked %h, versions%s",
                             rid, transaction.request.address[45:6], transaction.request.len,
                             transaction.issued, transaction.answered, transaction.data, transaction.checked,
                             versions_text(transaction.request.address[45:6], transaction.issued)));
            void'(read_expect[rid].pop_front());
            reads_answered++;
          end
        end
      end

      r_stalled      <= rvalid && !rready;
      r_stalled_id   <= rid;
      r_stalled_data <= rdata;
      r_stalled_last <= rlast;
      rready         <= chance(r_ready_percent);
    end
  end

  // ==========================================================================
  // Outstanding count
  // ==========================================================================

  always @(posedge clk) begin
    axi_outstanding = expected_total() + write_requests.size() + read_requests.size() +
                      (awvalid ? 1 : 0) + (arvalid ? 1 : 0) + (aw_hold > 0 ? 1 : 0);
  end

endmodule
