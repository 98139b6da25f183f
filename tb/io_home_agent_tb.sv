// ============================================================================
// io_home_agent_tb.sv           self-checking system testbench of the agent
// ============================================================================

`timescale 1ns/1ps

module io_home_agent_tb;

  import io_home_agent_ref::*;
  import agent_bench_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns = 1.176;
  logic clk       = 1'b0;
  logic pclk      = 1'b0;
  logic rst_n     = 1'b0;
  logic presetn   = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts off a multiple of the core period.
  initial begin
    #3.37;
    forever #5.0 pclk = ~pclk;
  end

  always @(negedge clk) cycle++;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          scan_en   = 1'b0;
  logic          test_mode = 1'b0;
  logic [15:0]   scan_in   = 16'h0;
  logic [15:0]   scan_out;

  logic [7:0]    s_axi_awid;
  logic [45:0]   s_axi_awaddr;
  logic [7:0]    s_axi_awlen;
  logic [2:0]    s_axi_awsize;
  logic [1:0]    s_axi_awburst;
  logic          s_axi_awlock;
  logic [3:0]    s_axi_awcache;
  logic [2:0]    s_axi_awprot;
  logic [3:0]    s_axi_awqos;
  logic [3:0]    s_axi_awregion;
  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [255:0]  s_axi_wdata;
  logic [31:0]   s_axi_wstrb;
  logic          s_axi_wlast;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [7:0]    s_axi_bid;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [7:0]    s_axi_arid;
  logic [45:0]   s_axi_araddr;
  logic [7:0]    s_axi_arlen;
  logic [2:0]    s_axi_arsize;
  logic [1:0]    s_axi_arburst;
  logic          s_axi_arlock;
  logic [3:0]    s_axi_arcache;
  logic [2:0]    s_axi_arprot;
  logic [3:0]    s_axi_arqos;
  logic [3:0]    s_axi_arregion;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [7:0]    s_axi_rid;
  logic [255:0]  s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          s_axi_rlast;
  logic          s_axi_rvalid;
  logic          s_axi_rready;

  logic [71:0]   coh_req_rx_flit;
  logic          coh_req_rx_valid;
  logic          coh_req_rx_credit;
  logic [71:0]   coh_req_tx_flit;
  logic          coh_req_tx_valid;
  logic          coh_req_tx_credit;
  logic [63:0]   coh_snp_rx_flit;
  logic          coh_snp_rx_valid;
  logic          coh_snp_rx_credit;
  logic [63:0]   coh_snp_tx_flit;
  logic          coh_snp_tx_valid;
  logic          coh_snp_tx_credit;
  logic [31:0]   coh_rsp_rx_flit;
  logic          coh_rsp_rx_valid;
  logic          coh_rsp_rx_credit;
  logic [31:0]   coh_rsp_tx_flit;
  logic          coh_rsp_tx_valid;
  logic          coh_rsp_tx_credit;
  logic [271:0]  coh_dat_rx_flit;
  logic          coh_dat_rx_valid;
  logic          coh_dat_rx_credit;
  logic [271:0]  coh_dat_tx_flit;
  logic          coh_dat_tx_valid;
  logic          coh_dat_tx_credit;

  logic          mem_req_valid;
  logic          mem_req_ready;
  logic          mem_req_write;
  logic [39:0]   mem_req_addr;
  logic [6:0]    mem_req_tag;
  logic          mem_wdata_valid;
  logic          mem_wdata_ready;
  logic [255:0]  mem_wdata_data;
  logic [31:0]   mem_wdata_strb;
  logic          mem_wdata_last;
  logic          mem_rdata_valid;
  logic          mem_rdata_ready;
  logic [255:0]  mem_rdata_data;
  logic [6:0]    mem_rdata_tag;
  logic          mem_rdata_last;
  logic          mem_rdata_error;

  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [3:0]    apb_pstrb;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  io_home_agent dut (.*);

  // ==========================================================================
  // Partners
  // ==========================================================================

  axi_master axi (
    .clk      (clk),
    .rst_n    (rst_n),
    .awid     (s_axi_awid),
    .awaddr   (s_axi_awaddr),
    .awlen    (s_axi_awlen),
    .awsize   (s_axi_awsize),
    .awburst  (s_axi_awburst),
    .awlock   (s_axi_awlock),
    .awcache  (s_axi_awcache),
    .awprot   (s_axi_awprot),
    .awqos    (s_axi_awqos),
    .awregion (s_axi_awregion),
    .awvalid  (s_axi_awvalid),
    .awready  (s_axi_awready),
    .wdata    (s_axi_wdata),
    .wstrb    (s_axi_wstrb),
    .wlast    (s_axi_wlast),
    .wvalid   (s_axi_wvalid),
    .wready   (s_axi_wready),
    .bid      (s_axi_bid),
    .bresp    (s_axi_bresp),
    .bvalid   (s_axi_bvalid),
    .bready   (s_axi_bready),
    .arid     (s_axi_arid),
    .araddr   (s_axi_araddr),
    .arlen    (s_axi_arlen),
    .arsize   (s_axi_arsize),
    .arburst  (s_axi_arburst),
    .arlock   (s_axi_arlock),
    .arcache  (s_axi_arcache),
    .arprot   (s_axi_arprot),
    .arqos    (s_axi_arqos),
    .arregion (s_axi_arregion),
    .arvalid  (s_axi_arvalid),
    .arready  (s_axi_arready),
    .rid      (s_axi_rid),
    .rdata    (s_axi_rdata),
    .rresp    (s_axi_rresp),
    .rlast    (s_axi_rlast),
    .rvalid   (s_axi_rvalid),
    .rready   (s_axi_rready)
  );

  memory_model memory_controller (
    .clk             (clk),
    .rst_n           (rst_n),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_write   (mem_req_write),
    .mem_req_addr    (mem_req_addr),
    .mem_req_tag     (mem_req_tag),
    .mem_wdata_valid (mem_wdata_valid),
    .mem_wdata_ready (mem_wdata_ready),
    .mem_wdata_data  (mem_wdata_data),
    .mem_wdata_strb  (mem_wdata_strb),
    .mem_wdata_last  (mem_wdata_last),
    .mem_rdata_valid (mem_rdata_valid),
    .mem_rdata_ready (mem_rdata_ready),
    .mem_rdata_data  (mem_rdata_data),
    .mem_rdata_tag   (mem_rdata_tag),
    .mem_rdata_last  (mem_rdata_last),
    .mem_rdata_error (mem_rdata_error)
  );

  mesh_stop mesh (
    .clk               (clk),
    .rst_n             (rst_n),
    .coh_req_rx_flit   (coh_req_rx_flit),
    .coh_req_rx_valid  (coh_req_rx_valid),
    .coh_req_rx_credit (coh_req_rx_credit),
    .coh_req_tx_flit   (coh_req_tx_flit),
    .coh_req_tx_valid  (coh_req_tx_valid),
    .coh_req_tx_credit (coh_req_tx_credit),
    .coh_snp_rx_flit   (coh_snp_rx_flit),
    .coh_snp_rx_valid  (coh_snp_rx_valid),
    .coh_snp_rx_credit (coh_snp_rx_credit),
    .coh_snp_tx_flit   (coh_snp_tx_flit),
    .coh_snp_tx_valid  (coh_snp_tx_valid),
    .coh_snp_tx_credit (coh_snp_tx_credit),
    .coh_rsp_rx_flit   (coh_rsp_rx_flit),
    .coh_rsp_rx_valid  (coh_rsp_rx_valid),
    .coh_rsp_rx_credit (coh_rsp_rx_credit),
    .coh_rsp_tx_flit   (coh_rsp_tx_flit),
    .coh_rsp_tx_valid  (coh_rsp_tx_valid),
    .coh_rsp_tx_credit (coh_rsp_tx_credit),
    .coh_dat_rx_flit   (coh_dat_rx_flit),
    .coh_dat_rx_valid  (coh_dat_rx_valid),
    .coh_dat_rx_credit (coh_dat_rx_credit),
    .coh_dat_tx_flit   (coh_dat_tx_flit),
    .coh_dat_tx_valid  (coh_dat_tx_valid),
    .coh_dat_tx_credit (coh_dat_tx_credit)
  );

  apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  scoreboard port_checks (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wready      (s_axi_wready),
    .s_axi_arready     (s_axi_arready),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_rvalid      (s_axi_rvalid),
    .mem_req_valid     (mem_req_valid),
    .mem_wdata_valid   (mem_wdata_valid),
    .mem_rdata_ready   (mem_rdata_ready),
    .coh_req_rx_credit (coh_req_rx_credit),
    .coh_rsp_rx_credit (coh_rsp_rx_credit),
    .coh_dat_rx_credit (coh_dat_rx_credit),
    .coh_snp_tx_valid  (coh_snp_tx_valid),
    .coh_rsp_tx_valid  (coh_rsp_tx_valid),
    .apb_pready        (apb_pready)
  );

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  longint watchdog_cycles = 200000;

  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not finish within %0d cycles: %s", watchdog_cycles, traffic_status()));
      $finish;
    end
  end

  // ==========================================================================
  // Request builders
  // ==========================================================================

  function automatic axi_request_t request(bit write, logic [7:0] id, logic [45:0] address, logic [7:0] len,
                                           logic [2:0] size, logic [1:0] burst);
    axi_request_t r;
    r.write   = write;
    r.id      = id;
    r.address = address;
    r.len     = len;
    r.size    = size;
    r.burst   = burst;
    r.lock    = 1'b0;
    r.data    = random_line();
    r.strobe  = '1;
    if (len == 0 && size < 5) r.strobe[0] = beat_bytes(size, address) & $urandom;
    return r;
  endfunction

  function automatic axi_request_t full_write(logic [7:0] id, line_t line);
    return request(1, id, line_address(line), 8'd1, 3'd5, BURST_INCR);
  endfunction

  function automatic axi_request_t partial_write(logic [7:0] id, line_t line);
    axi_request_t r;
    r = full_write(id, line);
    r.strobe[0] = $urandom;
    r.strobe[1] = $urandom & 32'h0FF0_FFFF;
    return r;
  endfunction

  function automatic axi_request_t line_read(logic [7:0] id, line_t line);
    return request(0, id, line_address(line), 8'd1, 3'd5, BURST_INCR);
  endfunction

  // any supported shape, narrow ones included
  function automatic axi_request_t random_shape(bit write, logic [7:0] id, line_t line);
    logic [45:0] address;
    logic [2:0]  size;
    case ($urandom % 5)
      0, 1: return write && chance(40) ? partial_write(id, line) : request(write, id, line_address(line), 8'd1, 3'd5, BURST_INCR);
      2: begin
        address = line_address(line) | 46'h20;
        return request(write, id, address, 8'd1, 3'd5, BURST_WRAP);
      end
      default: begin
        size    = $urandom % 6;
        address = line_address(line) | (($urandom % 64) & ~((1 << size) - 1));
        return request(write, id, address, 8'd0, size, chance(50) ? BURST_INCR : BURST_WRAP);
      end
    endcase
  endfunction

  // shapes that must end in SLVERR
  function automatic axi_request_t unsupported_shape(bit write, logic [7:0] id, line_t line, int kind);
    axi_request_t r;
    r = request(write, id, line_address(line), 8'd1, 3'd5, BURST_INCR);
    case (kind % 9)
      0: r.len     = 8'd2;
      1: r.size    = 3'd4;
      2: r.burst   = BURST_FIXED;
      3: begin
        r.burst = 2'd3;
        r.len   = 8'd0;
      end
      4: r.lock    = 1'b1;
      5: r.address = line_address(line) | 46'h20;
      6: begin
        r.burst   = BURST_WRAP;
        r.address = line_address(line) | 46'h10;
      end
      7: begin
        r.len  = 8'd0;
        r.size = 3'd6;
      end
      default: begin
        r.len  = 8'd7;
        r.size = 3'd2;
      end
    endcase
    return r;
  endfunction

  task automatic send(axi_request_t r);
    if (r.write) write_requests.push_back(r);
    else read_requests.push_back(r);
  endtask

  task automatic update(logic [3:0] opcode, int socket, line_t line);
    update_t u;
    u.opcode = opcode;
    u.socket = socket;
    u.line   = line;
    update_requests.push_back(u);
  endtask

  function automatic int other_socket(int socket);
    return (socket + 1 + $urandom % (SOCKETS - 1)) % SOCKETS;
  endfunction

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic run_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit idle();
    return axi_outstanding == 0 && write_requests.size() == 0 && read_requests.size() == 0 &&
           update_requests.size() == 0 && updates_pending == 0 && memory_busy == 0 && mesh_busy == 0;
  endfunction

  task automatic wait_idle(int limit = 40000);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (idle()) quiet++;
      else quiet = 0;
      if (quiet >= 16) return;
    end
    fail($sformatf("traffic still outstanding after %0d cycles: %s", limit, traffic_status()));
  endtask

  function automatic string traffic_status();
    return $sformatf("AXI %0d outstanding (%0d writes and %0d reads sent, %0d and %0d answered), updates %0d sent and %0d queued, memory %0d, links %0d, rx credits held %0d %0d %0d, tx credits given %0d %0d",
                     axi_outstanding, writes_sent, reads_sent, writes_answered, reads_answered,
                     updates_pending, update_requests.size(), memory_busy, mesh_busy,
                     rx_credits_req, rx_credits_rsp, rx_credits_dat, tx_credits_snp, tx_credits_rsp);
  endfunction

  task automatic wait_axi_below(int count);
    for (int i = 0; i < 20000; i++) begin
      if (axi_outstanding <= count && update_requests.size() <= 16) return;
      @(posedge clk);
    end
    fail($sformatf("no progress for 20000 cycles: %s", traffic_status()));
    $finish;
  endtask

  task automatic wait_open(int limit = 8000);
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (ports_open) return;
    end
    fail($sformatf("ports still closed %0d cycles after the core reset", limit));
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  localparam logic [11:0] CONFIG_REGISTERS [3] = '{REG_CTRL, REG_RX_CREDITS, REG_ECC_INJECT};

  function automatic string register_name(logic [11:0] offset);
    case (offset)
      REG_CTRL:         return "CTRL";
      REG_STATUS:       return "STATUS";
      REG_RX_CREDITS:   return "RX_CREDITS";
      REG_ECC_INJECT:   return "ECC_INJECT";
      REG_ECC_CE_COUNT: return "ECC_CE_COUNT";
      REG_ECC_CE_LOG:   return "ECC_CE_LOG";
      REG_ECC_UE_COUNT: return "ECC_UE_COUNT";
      REG_ECC_UE_LOG:   return "ECC_UE_LOG";
      REG_STALE_COUNT:  return "STALE_COUNT";
      REG_POISON:       return "POISON";
      default:          return $sformatf("offset %h", offset);
    endcase
  endfunction

  // RX_CREDITS as the agent holds it after a completed write
  function automatic void track_rx_credits(apb_access_t result);
    logic [31:0] mask;
    mask = register_write_mask(result.address);
    if (result.write && !result.aborted && !result.error && result.address == REG_RX_CREDITS)
      for (int b = 0; b < 4; b++)
        if (result.strobe[b]) configured_rx_credits[b * 8 +: 8] = result.data[b * 8 +: 8] & mask[b * 8 +: 8];
  endfunction

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                              output apb_access_t result);
    apb_access_t access;
    access.write     = write;
    access.address   = address;
    access.data      = data;
    access.strobe    = strobe;
    access.read_data = '0;
    access.error     = 0;
    access.aborted   = 0;
    apb_requests.push_back(access);
    while (apb_results.size() == 0) @(posedge clk);
    result = apb_results.pop_front();
    track_rx_credits(result);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    apb_access_t result;
    apb_transfer(1, address, data, 4'hF, result);
    if (result.error) fail($sformatf("APB write of %h to %h answered with pslverr", data, address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_access_t result;
    apb_transfer(0, address, 32'h0, 4'h0, result);
    if (result.error) fail($sformatf("APB read of %h answered with pslverr", address));
    data = result.read_data;
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  // A counter is read only once its last event has crossed to the APB side.
  task automatic expect_count(logic [11:0] address, int expected, string what);
    logic [31:0] value;
    run_cycles(100);
    apb_read(address, value);
    if (value != expected) fail($sformatf("%s reads %0d, expected %0d", what, value, expected));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The partners drop their transfer state with rst_n. Sockets have
  // dropped the lines of this slice, and the memory contents define every
  // line from here on.
  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    write_requests.delete();
    read_requests.delete();
    update_requests.delete();
    copies.delete();
    core_reset();
    foreach (memory[line]) new_version(line, memory[line], cycle);
  endtask

  // A field of zero or above the buffer size stands for the buffer size.
  function automatic int credit_limit(logic [3:0] field, int buffer);
    if (field == 0 || field > buffer) return buffer;
    return field;
  endfunction

  task automatic release_core_reset();
    rx_credit_limit_req = credit_limit(configured_rx_credits[3:0], REQ_RX_BUFFER);
    rx_credit_limit_dat = credit_limit(configured_rx_credits[11:8], DAT_RX_BUFFER);
    rx_credit_limit_rsp = credit_limit(configured_rx_credits[19:16], RSP_RX_BUFFER);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(real length_ns);
    assert_core_reset();
    #(length_ns);
    release_core_reset();
  endtask

  task automatic apb_reset_pulse(real length_ns);
    @(posedge pclk);
    #1.3;
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  task automatic both_resets(real core_ns, real apb_ns);
    configured_rx_credits = RX_CREDITS_RESET;
    assert_core_reset();
    presetn = 1'b0;
    fork
      begin
        #(core_ns);
        release_core_reset();
      end
      begin
        #(apb_ns);
        presetn = 1'b1;
      end
    join
  endtask

  task automatic power_on();
    rst_n   = 1'b0;
    presetn = 1'b0;
    run_cycles(8);
    reset_acted = 1;
    run_cycles(52);
    configured_rx_credits = RX_CREDITS_RESET;
    presetn = 1'b1;
    release_core_reset();
    wait_open();
  endtask

  // ==========================================================================
  // End of test
  // ==========================================================================

  task automatic final_checks();
    wait_idle();
    if (writes_outstanding() != 0)
      fail($sformatf("%0d supported writes never reached memory", writes_outstanding()));

    // every line agrees with its coherent value
    foreach (history[line]) begin
      line_data_t value;
      int         owner;
      value = coherent_value(line);
      owner = owner_of(line);
      if (copy_of(owner, line).dirty) begin
        if (copy_of(owner, line).data != value)
          fail($sformatf("owner %0d of line %h holds a value the line does not have", owner, line));
      end
      else if (memory_line(line) != value) begin
        fail($sformatf("memory line %h differs from its coherent value", line));
      end
    end
    foreach (copies[key]) begin
      if (copies[key].data != coherent_value(key[39:0]))
        fail($sformatf("socket %0d holds a stale copy of line %h", key[42:40], key[39:0]));
    end

    // every receive credit came back
    if (ports_open) begin
      if (rx_credits_req != rx_credit_limit_req)
        fail($sformatf("coh_req rx credits held %0d, expected all %0d back", rx_credits_req, rx_credit_limit_req));
      if (rx_credits_rsp != rx_credit_limit_rsp)
        fail($sformatf("coh_rsp rx credits held %0d, expected all %0d back", rx_credits_rsp, rx_credit_limit_rsp));
      if (rx_credits_dat != rx_credit_limit_dat)
        fail($sformatf("coh_dat rx credits held %0d, expected all %0d back", rx_credits_dat, rx_credit_limit_dat));
    end

    // Runs that inject errors or stale responses read their counts, so
    // every counter is zero here.
    if (ports_open) begin
      expect_count(REG_ECC_CE_COUNT, 0, "ECC_CE_COUNT at the end of the run");
      expect_count(REG_ECC_UE_COUNT, 0, "ECC_UE_COUNT at the end of the run");
      expect_count(REG_STALE_COUNT, 0, "STALE_COUNT at the end of the run");
      apb_expect(REG_POISON, 32'h0, 32'h1);
    end
  endtask

  task automatic finish_run();
    final_checks();
    $display("run %s: %0d writes, %0d reads, %0d of %0d updates (%0d illegal, not sent), %0d snoops, %0d cycles, ports last opened %0d cycles after release",
             test_name, writes_answered, reads_answered, updates_done, updates_sent, updates_dropped, snoops_received,
             cycle, ports_open_cycle - core_release_cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  // An agent that hangs in a directed test is brought back by a core
  // reset, so the rest of its run still counts.
  task automatic recover_hung_agent(string what);
    fail($sformatf("%s: %s", what, traffic_status()));
    w_after_aw_cycles     = 0;
    dat_gap_cycles        = 0;
    mem_req_ready_percent = 100;
    core_reset_pulse(60.0);
    wait_open();
  endtask

  task automatic wait_idle_within(int limit, output bit drained);
    int quiet;
    quiet   = 0;
    drained = 0;
    for (int i = 0; i < limit && !drained; i++) begin
      @(posedge clk);
      if (idle()) quiet++;
      else quiet = 0;
      drained = quiet >= 16;
    end
  endtask

  // ==========================================================================
  // Port events of the directed tests
  // ==========================================================================

  int     memory_write_requests = 0;
  int     memory_data_beats     = 0;
  bit     record_port_events    = 0;
  longint w_last_cycles     [$];
  longint owner_flit_cycles [$];

  logic [63:0] snoop_flits         [$];
  longint      snoop_cycles        [$];
  longint      update_flit_cycles  [$];
  update_t     acknowledged        [$];
  longint      acknowledged_cycles [$];

  always @(posedge clk) begin
    if (mem_req_valid && mem_req_ready && mem_req_write) memory_write_requests++;
    if (mem_wdata_valid && mem_wdata_ready) memory_data_beats++;
    if (record_port_events) begin
      if (s_axi_wvalid && s_axi_wready && s_axi_wlast) w_last_cycles.push_back(cycle);
      if (coh_dat_rx_valid && !coh_dat_rx_flit[257]) owner_flit_cycles.push_back(cycle);
      if (coh_snp_tx_valid) begin
        snoop_flits.push_back(coh_snp_tx_flit);
        snoop_cycles.push_back(cycle);
      end

      // the mesh stop drives an update flit in the cycle before
      if (coh_req_rx_valid) update_flit_cycles.push_back(cycle - 1);
      if (coh_rsp_tx_valid) begin : acknowledgment
        update_t answered;
        answered.opcode = mesh.updates[coh_rsp_tx_flit[27:20]].opcode;
        answered.socket = mesh.updates[coh_rsp_tx_flit[27:20]].socket;
        answered.line   = mesh.updates[coh_rsp_tx_flit[27:20]].line;
        acknowledged.push_back(answered);
        acknowledged_cycles.push_back(cycle);
      end
    end
  end

  task automatic record_events(bit on);
    w_last_cycles.delete();
    owner_flit_cycles.delete();
    snoop_flits.delete();
    snoop_cycles.delete();
    update_flit_cycles.delete();
    acknowledged.delete();
    acknowledged_cycles.delete();
    record_port_events = on;
  endtask

  // cycle of the UpdAck of the update, or -1
  function automatic longint acknowledgment_cycle(logic [3:0] opcode, int socket, line_t line);
    foreach (acknowledged[i])
      if (acknowledged[i].opcode == opcode && acknowledged[i].socket == socket && acknowledged[i].line == line)
        return acknowledged_cycles[i];
    return -1;
  endfunction

  // the first W burst of the recorded ones ended in the cycle of the first Data flit
  function automatic bit last_w_beat_met_owner_data();
    return w_last_cycles.size() > 0 && owner_flit_cycles.size() > 0 && w_last_cycles[0] == owner_flit_cycles[0];
  endfunction

  // B of one ID, waited for until the given cycle
  task automatic wait_b(logic [7:0] id, longint last_cycle, output longint answered, output logic [1:0] response);
    answered = -1;
    response = RESP_OKAY;
    while (answered < 0 && cycle <= last_cycle) begin
      @(posedge clk);
      if (s_axi_bvalid && s_axi_bready && s_axi_bid == id) begin
        answered = cycle;
        response = s_axi_bresp;
      end
    end
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  line_t pool [$];

  task automatic fill_pool(int sets, int lines_per_set, logic [29:0] tag_base, logic [7:0] set_base);
    pool.delete();
    for (int s = 0; s < sets; s++)
      for (int l = 0; l < lines_per_set; l++)
        pool.push_back(make_line(tag_base + l, set_base + s));
  endtask

  task automatic random_operation(int unsupported_percent);
    line_t line;
    int    choice;
    line   = pool[$urandom % pool.size()];
    choice = $urandom % 100;
    if (choice < 30) begin
      if (chance(unsupported_percent)) send(unsupported_shape(1, $urandom % 16, line, $urandom));
      else send(random_shape(1, $urandom % 16, line));
    end
    else if (choice < 62) begin
      if (chance(unsupported_percent)) send(unsupported_shape(0, $urandom % 16, line, $urandom));
      else send(random_shape(0, $urandom % 16, line));
    end
    else if (choice < 78) update(UPDATE_ADD_SHARER, $urandom % SOCKETS, line);
    else if (choice < 86) update(UPDATE_SET_OWNER, $urandom % SOCKETS, line);
    else if (choice < 93) update(UPDATE_REMOVE_SHARER, $urandom % SOCKETS, line);
    else if (choice < 98) owner_store(line);
    else silent_drop($urandom % SOCKETS, line);
  endtask

  task automatic random_traffic(int operations, int unsupported_percent, int limit);
    for (int n = 0; n < operations; n++) begin
      random_operation(unsupported_percent);
      if (chance(30)) run_cycles($urandom % 6);
      wait_axi_below(limit);
    end
  endtask

  task automatic randomize_partners();
    b_ready_percent         = between(40, 100);
    r_ready_percent         = between(40, 100);
    mem_req_ready_percent   = between(40, 100);
    mem_wdata_ready_percent = between(40, 100);
    mem_rdata_gap_percent   = between(0, 40);
    w_gap_percent           = between(0, 30);
    w_early_percent         = between(0, 40);
    aw_gap_percent          = between(0, 30);
    ar_gap_percent          = between(0, 30);
    mesh_free_percent       = between(40, 100);
    mem_read_latency_min    = between(6, 20);
    mem_read_latency_max    = mem_read_latency_min + between(0, 60);
    socket_delay_min        = between(4, 30);
    socket_delay_max        = socket_delay_min + between(0, 80);
    grant_delay_min         = between(2, 20);
    grant_delay_max         = grant_delay_min + between(0, 40);
  endtask

  task automatic quiet_partners();
    b_ready_percent         = 100;
    r_ready_percent         = 100;
    mem_req_ready_percent   = 100;
    mem_wdata_ready_percent = 100;
    mem_rdata_gap_percent   = 0;
    w_gap_percent           = 0;
    w_early_percent         = 0;
    aw_gap_percent          = 0;
    ar_gap_percent          = 0;
    mesh_free_percent       = 100;
  endtask

  // ==========================================================================
  // Run workload
  // ==========================================================================

  task automatic run_workload();
    int     latency;
    int     latency_worst;
    real    interval;
    line_t  line;

    power_on();

    // unloaded write latency
    latency_worst = 0;
    for (int i = 0; i < 4; i++) begin
      send(full_write(8'h01, make_line(30'h1000 + i, 8'h10 + i)));
      wait_idle();
      latency = write_request_cycle - aw_handshake_cycle;
      if (latency > latency_worst) latency_worst = latency;
    end
    $display("FIGURE write_latency_cycles %0d", latency_worst);

    // sustained stream on one AWID
    write_accept_cycles.delete();
    record_write_accepts = 1;
    for (int i = 0; i < 600; i++) send(full_write(8'h03, make_line(30'h2000 + i / 256, i % 256)));
    wait_idle();
    record_write_accepts = 0;
    if (write_accept_cycles.size() < 600) begin
      fail($sformatf("only %0d of 600 stream writes reached memory", write_accept_cycles.size()));
      interval = 0.0;
    end
    else begin
      interval = real'(write_accept_cycles[499] - write_accept_cycles[100]) / 399.0;
    end
    $display("FIGURE write_interval_cycles %0.3f", interval);

    // reads and mixed traffic over the streamed lines
    b_ready_percent = 90;
    r_ready_percent = 90;
    for (int i = 0; i < 1600; i++) begin
      line = make_line(30'h2000 + (i * 7 % 600) / 256, (i * 7 % 600) % 256);
      if (i % 5 == 4) send(random_shape(1, i % 8, line));
      else send(line_read(8'h10 + i % 8, line));
      if (i % 40 == 0) update(UPDATE_ADD_SHARER, i % SOCKETS, line);
      wait_axi_below(32);
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run shared
  // ==========================================================================

  task automatic run_shared();
    localparam int SHARED_LINES = 4;
    localparam int WRITES       = SHARED_LINES * SETS;

    real    interval;
    real    round_trip;
    line_t  line;
    int     first;
    int     second;
    int     earlier;
    int     period;
    int     periods;
    int     window_start;
    int     window_end;
    longint period_cycles;
    longint period_shortest;
    longint period_longest;

    power_on();

    // two sharers on four lines of every set
    for (int round = 0; round < SHARED_LINES; round++) begin
      for (int set = 0; set < SETS; set++) begin
        first  = $urandom % SOCKETS;
        second = other_socket(first);
        update(UPDATE_ADD_SHARER, first, make_line(30'h300 + round, set));
        update(UPDATE_ADD_SHARER, second, make_line(30'h300 + round, set));
      end
    end
    wait_idle();

    // the snoop round trip is the socket delay plus the cycle into the agent
    socket_delay_min = 239;
    socket_delay_max = 239;
    write_accept_cycles.delete();
    record_write_accepts = 1;
    record_round_trips   = 1;
    for (int round = 0; round < SHARED_LINES; round++) begin
      for (int set = 0; set < SETS; set++) send(full_write(8'h07, make_line(30'h300 + round, set)));
    end
    wait_idle();
    record_write_accepts = 0;
    record_round_trips   = 0;

    // Every request entry carries one write per entry life and the eviction
    // entry none, so the stream repeats every TRACKER_ENTRIES - 1 writes
    // once the fill has settled, which took 248 writes at 32 entries. The
    // window is the whole periods of the second half of the stream, and a
    // window whose periods differ in length is not a steady state.
    period       = TRACKER_ENTRIES - 1;
    window_start = (WRITES / 2 + period - 1) / period * period;
    periods      = (WRITES - 1 - window_start) / period;
    window_end   = window_start + periods * period;
    interval     = 0.0;
    if (write_accept_cycles.size() < WRITES) begin
      fail($sformatf("only %0d of %0d shared writes reached memory", write_accept_cycles.size(), WRITES));
    end
    else if (periods < 2) begin
      fail($sformatf("%0d shared writes hold %0d periods of %0d writes in their second half, expected at least 2",
                     WRITES, periods, period));
    end
    else begin
      interval        = real'(write_accept_cycles[window_end] - write_accept_cycles[window_start]) /
                        real'(periods * period);
      period_shortest = write_accept_cycles[window_start + period] - write_accept_cycles[window_start];
      period_longest  = period_shortest;
      for (int i = window_start; i + period <= window_end; i++) begin
        period_cycles = write_accept_cycles[i + period] - write_accept_cycles[i];
        if (period_cycles < period_shortest) period_shortest = period_cycles;
        if (period_cycles > period_longest) period_longest = period_cycles;
      end
      $display("shared run: window writes %0d to %0d, %0d periods of %0d writes, period %0d to %0d cycles",
               window_start, window_end, periods, period, period_shortest, period_longest);
      $display("shared run: earlier window writes 60 to 240, %0.3f cycles",
               real'(write_accept_cycles[240] - write_accept_cycles[60]) / 180.0);
      if (period_shortest != period_longest)
        fail($sformatf("shared run not steady: periods of %0d writes last %0d to %0d cycles in the window",
                       period, period_shortest, period_longest));
    end

    round_trip = round_trips > 0 ? real'(round_trip_sum) / real'(round_trips) : 0.0;
    $display("FIGURE shared_write_interval_cycles %0.3f", interval);
    $display("FIGURE tracker_entries %0d", TRACKER_ENTRIES);
    $display("FIGURE invalidation_round_trip_cycles %0.1f", round_trip);

    // a write with sharers, and an update that parks behind it
    socket_delay_min = 60;
    socket_delay_max = 100;
    for (int k = 0; k < 4; k++) begin
      line = make_line(30'h310 + k, 8'h20 + k);
      update(UPDATE_ADD_SHARER, 1, line);
      update(UPDATE_ADD_SHARER, 2, line);
      wait_idle();
      earlier = writes_sent;
      send(full_write(8'h08, line));
      while (writes_sent == earlier) @(posedge clk);
      run_cycles(8 + k * 4);
      update(UPDATE_ADD_SHARER, 3, line);
      wait_idle();
      if (!holds(3, line)) fail($sformatf("socket 3 lost line %h without a snoop", line));
      send(partial_write(8'h09, line));
      wait_idle();
      if (holds(3, line)) fail($sformatf("write to line %h left socket 3 with its copy", line));
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run owner
  // ==========================================================================

  // A full write over a dirty owner, with W beat 0 from 0 to 40 cycles
  // after the AW and 0 to 3 idle cycles between the owner's two flits. The
  // owner answers 12 cycles after the SnpInv, so at a lag of 17 the last W
  // beat and the first Data flit enter in the same cycle.
  localparam int OWNER_WRITE_BOUND = 2000;

  task automatic full_write_over_dirty_owner();
    line_t        line;
    axi_request_t write;
    longint       answered;
    logic [1:0]   response;
    int           requests;
    int           beats;
    int           earlier;
    bit           aligned;
    bit           drained;
    string        what;

    line             = make_line(30'h4A0, 8'hE4);
    socket_delay_min = 11;
    socket_delay_max = 11;
    aligned          = 0;
    for (int gap = 0; gap < 4; gap++) begin
      for (int lag = 0; lag <= 40; lag++) begin
        what = $sformatf("full write of line %h over its dirty owner, W %0d cycles after AW, %0d idle cycles between the Data flits",
                         line, lag, gap);
        update(UPDATE_SET_OWNER, 2, line);
        wait_idle();
        owner_store(line);

        w_after_aw_cycles = lag;
        dat_gap_cycles    = gap;
        requests          = memory_write_requests;
        beats             = memory_data_beats;
        earlier           = writes_sent;
        write             = full_write(8'h09, line);
        record_events(1);
        send(write);
        while (writes_sent == earlier) @(posedge clk);
        wait_b(8'h09, aw_handshake_cycle + OWNER_WRITE_BOUND, answered, response);
        if (answered < 0) begin
          recover_hung_agent($sformatf("%s: no B within %0d cycles of the AW, memory port took %0d write requests and %0d data beats",
                                       what, OWNER_WRITE_BOUND, memory_write_requests - requests, memory_data_beats - beats));
          return;
        end
        if (response != RESP_OKAY) fail($sformatf("%s: B response %0d, expected OKAY", what, response));
        wait_idle_within(2000, drained);
        if (!drained) begin
          recover_hung_agent($sformatf("%s: traffic still outstanding 2000 cycles after its B", what));
          return;
        end

        if (memory_data_beats - beats != 2 * (memory_write_requests - requests))
          fail($sformatf("%s: memory port took %0d write requests and %0d data beats",
                         what, memory_write_requests - requests, memory_data_beats - beats));
        if (memory_line(line) != {write.data[1], write.data[0]})
          fail($sformatf("%s: memory does not hold the AXI write's data", what));
        if (last_w_beat_met_owner_data()) aligned = 1;
        record_events(0);
      end
    end
    w_after_aw_cycles = 0;
    dat_gap_cycles    = 0;
    if (!aligned) fail("no full write over a dirty owner had its last W beat in the cycle of the first Data flit");
  endtask

  // With mem_req_ready low, a write-back must not take the owner data of
  // the next line. W beat 0 enters 14 cycles after the AW and the first
  // Data flit 8 to 12 cycles after the SnpInv, which covers the cycle of
  // the last W beat.
  task automatic write_backs_behind_held_requests();
    line_t        full_line;
    line_t        partial_line;
    axi_request_t full;
    axi_request_t partial;
    line_data_t   owner_value;
    longint       answered;
    logic [1:0]   response;
    bit           drained;
    bit           aligned;
    string        what;

    aligned = 0;
    for (int answer = 8; answer <= 12; answer++) begin
      what         = $sformatf("owner answers %0d cycles after the SnpInv", answer);
      full_line    = make_line(30'h4B0 + answer, 8'hE5);
      partial_line = make_line(30'h4B0 + answer, 8'hE6);
      update(UPDATE_SET_OWNER, 1, full_line);
      update(UPDATE_SET_OWNER, 2, partial_line);
      wait_idle();
      owner_store(full_line);
      owner_store(partial_line);
      owner_value = coherent_value(partial_line);

      socket_delay_min      = answer - 1;
      socket_delay_max      = answer - 1;
      mem_req_ready_percent = 0;
      w_after_aw_cycles     = 14;
      full    = full_write(8'h0A, full_line);
      partial = partial_write(8'h0B, partial_line);
      record_events(1);
      send(full);
      send(partial);
      while (write_requests.size() > 0 || s_axi_awvalid) @(posedge clk);
      run_cycles(200);
      if (last_w_beat_met_owner_data()) aligned = 1;
      record_events(0);
      mem_req_ready_percent = 100;

      wait_b(8'h0A, cycle + OWNER_WRITE_BOUND, answered, response);
      if (answered < 0 || response != RESP_OKAY)
        fail($sformatf("full write of owned line %h behind a held memory port, %s: %s", full_line, what,
                       answered < 0 ? "no B" : $sformatf("B response %0d", response)));
      wait_b(8'h0B, cycle + OWNER_WRITE_BOUND, answered, response);
      if (answered < 0 || response != RESP_OKAY)
        fail($sformatf("partial write of owned line %h behind a held memory port, %s: %s", partial_line, what,
                       answered < 0 ? "no B" : $sformatf("B response %0d", response)));
      w_after_aw_cycles = 0;
      wait_idle_within(2000, drained);
      if (!drained) begin
        recover_hung_agent($sformatf("writes over two dirty owners behind a held memory port, %s, never drained", what));
        return;
      end

      if (memory_line(full_line) != {full.data[1], full.data[0]})
        fail($sformatf("memory line %h does not hold its full write after the held memory port, %s", full_line, what));
      if (memory_line(partial_line) != merge(owner_value, {partial.data[1], partial.data[0]}, {partial.strobe[1], partial.strobe[0]}))
        fail($sformatf("memory line %h does not hold its owner data merged with its partial write, %s", partial_line, what));
    end
    if (!aligned) fail("no write over a held memory port had its last W beat in the cycle of the first Data flit");
  endtask

  task automatic run_owner();
    line_t lines [32];
    int    owner;

    power_on();
    socket_delay_min = 8;
    socket_delay_max = 40;

    for (int i = 0; i < 32; i++) begin
      lines[i] = make_line(30'h400 + i, (i * 7) % 256);
      update(UPDATE_SET_OWNER, i % SOCKETS, lines[i]);
    end
    wait_idle();
    for (int i = 0; i < 32; i++) begin
      if (i % 2 == 0) owner_store(lines[i]);
      if (i % 4 == 1) silent_drop(i % SOCKETS, lines[i]);
    end

    // reads answered by the owner, or by memory after RspI
    for (int i = 0; i < 32; i++) send(line_read(i % 4, lines[i]));
    for (int i = 0; i < 32; i += 3) send(random_shape(0, 8'h04, lines[i]));
    wait_idle();

    // partial writes over dirty owners, full writes that drop owner data
    for (int i = 0; i < 32; i += 2) begin
      owner_store(lines[i]);
      if (i % 4 == 0) send(partial_write(8'h05, lines[i]));
      else send(full_write(8'h06, lines[i]));
    end
    wait_idle();
    for (int i = 0; i < 32; i++) send(line_read(8'h07, lines[i]));
    wait_idle();

    // owners again, with reads and writes of several IDs in flight
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 32; i++) update(UPDATE_SET_OWNER, $urandom % SOCKETS, lines[i]);
      wait_idle();
      for (int i = 0; i < 32; i++) begin
        if (chance(70)) owner_store(lines[i]);
        send(random_shape(chance(50), $urandom % 4, lines[i]));
        send(line_read($urandom % 4, lines[i]));
      end
      wait_idle();
    end

    // many more owner changes and owner reads than tracker entries
    for (int i = 0; i < 8; i++) send(full_write(8'h06, lines[i]));
    wait_idle();
    for (int round = 0; round < 13; round++) begin
      for (int i = 0; i < 8; i++) begin
        owner = owner_of(lines[i]);
        update(UPDATE_SET_OWNER, owner < 0 ? i : (owner + 1 + $urandom % (SOCKETS - 1)) % SOCKETS, lines[i]);
      end
      wait_idle();
      for (int i = 0; i < 8; i++) send(line_read(8'h08 + i % 2, lines[i]));
      wait_idle();
    end

    // owner data racing the W beats of a full write
    write_backs_behind_held_requests();
    full_write_over_dirty_owner();
    finish_run();
  endtask

  // ==========================================================================
  // Run storm
  // ==========================================================================

  // Slow reads of distinct lines and ARIDs occupy every request entry, so
  // exactly TRACKER_ENTRIES - 1 memory reads are in flight at the peak. A
  // second round finds every entry freed and taken again.
  task automatic fill_tracker(int rounds);
    line_t line;
    for (int round = 0; round < rounds; round++) begin
      reads_in_flight_peak = 0;
      for (int i = 0; i < TRACKER_ENTRIES + 8; i++) begin
        line = make_line(30'h540 + round, 8'h80 + i);
        slow_lines[line] = 300;
        send(line_read(8'h80 + i, line));
      end
      wait_idle();
      if (reads_in_flight_peak != TRACKER_ENTRIES - 1)
        fail($sformatf("round %0d of slow reads kept %0d in flight at the peak, expected %0d",
                       round, reads_in_flight_peak, TRACKER_ENTRIES - 1));
    end
    slow_lines.delete();
  endtask

  task automatic run_storm();
    line_t line;

    power_on();
    socket_delay_min = 20;
    socket_delay_max = 60;

    // same-line storms behind a held line
    for (int k = 0; k < 6; k++) begin
      line = make_line(30'h500 + k, 8'h30 + k);
      update(UPDATE_ADD_SHARER, 1, line);
      update(UPDATE_ADD_SHARER, 2, line);
    end
    wait_idle();
    for (int k = 0; k < 6; k++) begin
      line = make_line(30'h500 + k, 8'h30 + k);
      send(full_write(8'h01, line));
      send(line_read(8'h02, line));
      send(partial_write(8'h03, line));
      send(random_shape(0, 8'h04, line));
      update(UPDATE_ADD_SHARER, 3, line);
      send(random_shape(1, 8'h05, line));
      send(line_read(8'h06, line));
      send(full_write(8'h07, line));
      send(line_read(8'h08, line));
    end
    wait_idle();

    // storms with every request kind on four lines at once
    fill_pool(1, 4, 30'h510, 8'h38);
    for (int n = 0; n < 300; n++) begin
      random_operation(0);
      wait_axi_below(40);
    end
    wait_idle();

    // same AWID: writes run at once, B in order
    mem_read_latency_min = 10;
    mem_read_latency_max = 120;
    for (int i = 0; i < 64; i++) begin
      line = make_line(30'h520 + i, i * 3);
      if (i % 8 == 0) begin
        update(UPDATE_ADD_SHARER, i % SOCKETS, line);
        wait_idle();
      end
    end
    for (int i = 0; i < 64; i++) send(random_shape(1, 8'h09, make_line(30'h520 + i, i * 3)));
    wait_idle();

    // same ARID: reads park behind the older read's last beat
    for (int i = 0; i < 64; i++) send(random_shape(0, 8'h0A, make_line(30'h520 + i, i * 3)));
    for (int i = 0; i < 64; i++) send(line_read(8'h0B, make_line(30'h530 + i, i * 5)));
    wait_idle();

    // every request entry taken, freed and taken again
    fill_tracker(2);
    finish_run();
  endtask

  // ==========================================================================
  // Run sibling
  // ==========================================================================

  // Every socket leaves the sharers of a shared line, of a line it alone
  // shares and of a line it owns, and later requests snoop only those left.
  task automatic remove_every_socket(int rounds);
    line_t both;
    line_t alone;
    line_t owned;
    int    earlier;

    for (int round = 0; round < rounds; round++) begin
      for (int s = 0; s < SOCKETS; s++) begin
        both  = make_line(30'h7C0 + round * SOCKETS + s, 8'h5C);
        alone = make_line(30'h7C0 + round * SOCKETS + s, 8'h5D);
        owned = make_line(30'h7C0 + round * SOCKETS + s, 8'h5E);
        update(UPDATE_ADD_SHARER, s, both);
        update(UPDATE_ADD_SHARER, (s + 3) % SOCKETS, both);
        update(UPDATE_ADD_SHARER, s, alone);
        update(UPDATE_SET_OWNER, s, owned);
        wait_idle();

        update(UPDATE_REMOVE_SHARER, s, both);
        update(UPDATE_REMOVE_SHARER, s, alone);
        update(UPDATE_REMOVE_SHARER, s, owned);
        wait_idle();

        earlier = snoops_received;
        send(full_write(8'h50, both));
        send(full_write(8'h51, alone));
        send(line_read(8'h52, owned));
        wait_idle();
        if (snoops_received != earlier + 1)
          fail($sformatf("%0d snoops after RemoveSharer of socket %0d, expected one SnpInv to socket %0d",
                         snoops_received - earlier, s, (s + 3) % SOCKETS));
      end
    end
  endtask

  // The ways of an empty set fill from way 0. Each later update of a new
  // line evicts one victim with a single sharer, and its line names the
  // way. The lookup follows its update flit by a fixed delay on an idle
  // agent, so one LFSR phase must fit every choice. The lines and phases
  // stay for the evictions that follow.
  line_t      victim_ways   [WAYS];
  bit         victim_phases [LFSR_PERIOD];
  logic [7:0] lfsr_states   [LFSR_PERIOD];

  task automatic check_victims(logic [7:0] set, int evictions);
    line_t  line;
    int     earlier;
    int     victim;
    int     fitting;
    longint since;

    lfsr_states[0] = LFSR_SEED;
    for (int k = 1; k < LFSR_PERIOD; k++) lfsr_states[k] = lfsr_next(lfsr_states[k - 1]);
    foreach (victim_phases[d]) victim_phases[d] = 1;

    for (int w = 0; w < WAYS; w++) begin
      victim_ways[w] = make_line(30'h7A0 + w, set);
      update(UPDATE_ADD_SHARER, w, victim_ways[w]);
      wait_idle();
    end

    for (int n = 0; n < evictions; n++) begin
      run_cycles($urandom % 8);
      line    = make_line(30'h800 + n, set);
      earlier = snoops_received;
      update(UPDATE_ADD_SHARER, n % SOCKETS, line);
      wait_idle();
      victim = -1;
      for (int w = 0; w < WAYS; w++) if (victim_ways[w] == last_snoop_line) victim = w;
      if (snoops_received != earlier + 1 || victim < 0) begin
        fail($sformatf("update of line %h in full set %h sent %0d snoops, expected one SnpInv to a victim line",
                       line, set, snoops_received - earlier));
        return;
      end
      since = last_update_sent - core_release_cycle;
      for (int d = 0; d < LFSR_PERIOD; d++)
        if (full_set_victim(lfsr_states[(since + d) % LFSR_PERIOD]) != victim) victim_phases[d] = 0;
      victim_ways[victim] = line;
    end

    fitting = 0;
    foreach (victim_phases[d]) fitting += victim_phases[d];
    if (fitting == 0)
      fail($sformatf("victims of %0d evictions in set %h follow no phase of the LFSR from seed %h",
                     evictions, set, LFSR_SEED));
  endtask

  // way of the full set that an update flit sent in the given cycle
  // evicts, by every fitting phase, or -1 where they disagree
  function automatic int predicted_victim(longint sent);
    int victim;
    int way;
    victim = -1;
    foreach (victim_phases[d]) begin
      if (victim_phases[d]) begin
        way = full_set_victim(lfsr_states[(sent - core_release_cycle + d) % LFSR_PERIOD]);
        if (victim < 0) victim = way;
        else if (victim != way) return -1;
      end
    end
    return victim;
  endfunction

  // An eviction admitted behind an active read of its victim line takes
  // over the line's tail, so a write that arrives afterwards waits for
  // the eviction and then misses. Short reads ahead of the slow one move
  // it through every request entry, and each update flit leaves in a
  // cycle whose LFSR state names the way to evict.
  task automatic evict_behind_tails(logic [7:0] set);
    line_t  victim;
    line_t  fresh;
    line_t  line;
    longint planned;
    int     way;
    int     tries;
    int     earlier_snoops;
    int     earlier_reads;
    int     earlier_writes;

    for (int k = 0; k < TRACKER_ENTRIES - 1; k++) begin
      way    = k % WAYS;
      victim = victim_ways[way];
      fresh  = make_line(30'h880 + k, set);

      // short reads, then the slow read of the victim line
      for (int i = 0; i < k; i++) begin
        line = make_line(30'h8C0 + i, set + 8'd1);
        slow_lines[line] = 60;
        send(line_read(8'h60 + i, line));
      end
      slow_lines[victim] = 300;
      send(line_read(8'h5F, victim));
      tries = 0;
      do begin
        @(posedge clk);
        tries++;
      end while (!(axi_outstanding == 1 && reads_in_flight == 1) && tries < 400);
      if (tries >= 400) begin
        fail($sformatf("the slow read of line %h never stood alone: %s", victim, traffic_status()));
        return;
      end

      // update flit in a cycle that names the way
      tries = 0;
      do begin
        @(posedge clk);
        #(period_ns * 0.25);
        planned = cycle + 1;
        tries++;
      end while (predicted_victim(planned) != way && tries < 2 * LFSR_PERIOD);
      if (tries >= 2 * LFSR_PERIOD) begin
        fail($sformatf("no cycle of the fitted LFSR phases names way %0d", way));
        return;
      end
      earlier_snoops = snoops_received;
      update(UPDATE_ADD_SHARER, k % SOCKETS, fresh);
      run_cycles(24);
      if (last_update_sent != planned)
        fail($sformatf("update flit of line %h left in cycle %0d, planned %0d", fresh, last_update_sent, planned));

      // the write arrives while the read still holds the line
      earlier_reads  = reads_answered;
      earlier_writes = writes_sent;
      send(full_write(8'h5E, victim));
      while (writes_sent == earlier_writes) @(posedge clk);
      if (reads_answered != earlier_reads)
        fail($sformatf("the slow read of line %h ended before the write behind its eviction", victim));
      wait_idle();
      slow_lines.delete();

      if (snoops_received != earlier_snoops + 1 || last_snoop_line != victim)
        fail($sformatf("eviction behind the read in round %0d sent %0d snoops, the last for line %h, expected one SnpInv for line %h in way %0d",
                       k, snoops_received - earlier_snoops, last_snoop_line, victim, way));
      victim_ways[way] = fresh;
    end
  endtask

  // ==========================================================================
  // Eviction turn
  // ==========================================================================

  localparam int TURN_BOUND = 3000;

  // first cycle from the given one whose update flit evicts the way, or -1
  function automatic longint victim_cycle(longint from, int way);
    for (longint planned = from; planned < from + 2 * LFSR_PERIOD; planned++)
      if (predicted_victim(planned) == way) return planned;
    return -1;
  endfunction

  // The mesh stop drives the flit in the planned cycle.
  task automatic update_in_cycle(longint planned, logic [3:0] opcode, int socket, line_t line);
    while (cycle + 1 < planned) @(posedge clk);
    #(period_ns * 0.25);
    update(opcode, socket, line);
  endtask

  function automatic bit flits_as_planned(longint planned [$]);
    if (update_flit_cycles.size() != planned.size()) return 0;
    foreach (planned[i]) if (update_flit_cycles[i] != planned[i]) return 0;
    return 1;
  endfunction

  // Eight lines fill an empty set from way 0, one sharer each.
  line_t set_lines [WAYS];

  task automatic fill_set(logic [7:0] set, logic [29:0] tag_base, int victim_way, int victim_socket);
    for (int way = 0; way < WAYS; way++) begin
      set_lines[way] = make_line(tag_base + way, set);
      update(UPDATE_ADD_SHARER, way == victim_way ? victim_socket : (victim_socket + 1 + way) % SOCKETS, set_lines[way]);
    end
    wait_idle();
  endtask

  // A full write snoops exactly the sharers that the directory holds, and
  // no socket may keep its copy through it.
  task automatic write_over_lines(line_t lines [$], string what);
    foreach (lines[i]) send(full_write(8'h5B, lines[i]));
    wait_idle();
    foreach (lines[i])
      for (int s = 0; s < SOCKETS; s++)
        if (holds(s, lines[i])) fail($sformatf("%s: socket %0d kept line %h through a write", what, s, lines[i]));
  endtask

  // U1 allocates in a full set and evicts line V, which socket a alone
  // shares. A RemoveSharer of a and an AddSharer of b on V follow, each 1
  // to 4 cycles after the one before, and U2 allocates in the set 8 cycles
  // later. The AddSharer misses once V is empty and waits for the eviction
  // turn, which must not hold back an eviction parked behind it.
  task automatic eviction_behind_waiting_update();
    line_t      victim;
    line_t      first_line;
    line_t      second_line;
    line_t      lines [$];
    logic [7:0] set;
    longint     planned [$];
    longint     first_ack;
    longint     remove_ack;
    longint     join_ack;
    longint     second_ack;
    int         way;
    int         remover;
    int         joiner;
    int         first_socket;
    int         second_socket;
    int         earlier;
    bit         drained;
    string      what;

    same_line_updates = 1;
    for (int spacing = 0; spacing < 16; spacing++) begin
      set           = 8'h20 + spacing;
      way           = spacing % WAYS;
      remover       = spacing % SOCKETS;
      joiner        = (remover + 3) % SOCKETS;
      first_socket  = (remover + 1) % SOCKETS;
      second_socket = (remover + 5) % SOCKETS;
      fill_set(set, 30'h900, way, remover);
      victim      = set_lines[way];
      first_line  = make_line(30'h908, set);
      second_line = make_line(30'h909, set);
      what = $sformatf("eviction of line %h in way %0d, RemoveSharer %0d and AddSharer %0d cycles after the update",
                       victim, way, 1 + spacing / 4, 2 + spacing / 4 + spacing % 4);

      // U1, A, B and U2
      planned.delete();
      planned.push_back(victim_cycle(cycle + 2, way));
      if (planned[0] < 0) begin
        fail($sformatf("%s: no cycle of the fitted LFSR phases names way %0d", what, way));
        break;
      end
      planned.push_back(planned[0] + 1 + spacing / 4);
      planned.push_back(planned[1] + 1 + spacing % 4);
      planned.push_back(planned[2] + 8);
      earlier = updates_done;
      record_events(1);
      update_in_cycle(planned[0], UPDATE_ADD_SHARER, first_socket, first_line);
      update_in_cycle(planned[1], UPDATE_REMOVE_SHARER, remover, victim);
      update_in_cycle(planned[2], UPDATE_ADD_SHARER, joiner, victim);
      update_in_cycle(planned[3], UPDATE_ADD_SHARER, second_socket, second_line);
      wait_idle_within(TURN_BOUND - (cycle - planned[0]), drained);
      if (!drained) begin
        same_line_updates = 0;
        record_events(0);
        recover_hung_agent($sformatf("%s: %0d of 4 updates done %0d cycles after the first flit",
                                     what, updates_done - earlier, TURN_BOUND));
        return;
      end
      if (!flits_as_planned(planned))
        fail($sformatf("%s: update flits left in cycles %p, planned %p", what, update_flit_cycles, planned));

      // UpdAck order on the line and in the turn
      first_ack  = acknowledgment_cycle(UPDATE_ADD_SHARER, first_socket, first_line);
      remove_ack = acknowledgment_cycle(UPDATE_REMOVE_SHARER, remover, victim);
      join_ack   = acknowledgment_cycle(UPDATE_ADD_SHARER, joiner, victim);
      second_ack = acknowledgment_cycle(UPDATE_ADD_SHARER, second_socket, second_line);
      if (first_ack < 0 || remove_ack < 0 || join_ack < 0 || second_ack < 0)
        fail($sformatf("%s: UpdAck cycles %0d, %0d, %0d and %0d, expected one for every update",
                       what, first_ack, remove_ack, join_ack, second_ack));
      else if (join_ack < remove_ack)
        fail($sformatf("%s: the AddSharer of line %h was acknowledged before the RemoveSharer ahead of it", what, victim));
      else if (join_ack < first_ack || second_ack < first_ack)
        fail($sformatf("%s: an update was acknowledged ahead of the one holding the eviction turn", what));

      // U1 evicts V and no other line
      foreach (snoop_flits[i])
        if (set_of(snoop_flits[i][49:10]) == set && snoop_flits[i][49:10] != victim && snoop_cycles[i] <= first_ack)
          fail($sformatf("%s: line %h snooped in cycle %0d, before the UpdAck of line %h in cycle %0d",
                         what, snoop_flits[i][49:10], snoop_cycles[i], first_line, first_ack));

      if (sharers_of(victim) != 8'h01 << joiner || !holds(joiner, victim))
        fail($sformatf("%s: line %h is shared by %b, expected socket %0d alone", what, victim, sharers_of(victim), joiner));
      if (lines_in_set(set) != WAYS)
        fail($sformatf("%s: %0d lines of set %h have sharers, expected %0d", what, lines_in_set(set), set, WAYS));
      record_events(0);

      // directory against the model
      lines.delete();
      foreach (set_lines[w]) lines.push_back(set_lines[w]);
      lines.push_back(first_line);
      lines.push_back(second_line);
      write_over_lines(lines, what);
    end
    same_line_updates = 0;
  endtask

  // A SetOwner of socket s on line V, which sockets a and b share, hits
  // and snoops a and b. An AddSharer 1 to 3 cycles later evicts V, so the
  // eviction waits behind the SetOwner and must then snoop the owner that
  // the directory holds, whose dirty data only the eviction can save.
  task automatic eviction_after_owner_change();
    line_t      victim;
    line_t      fresh;
    line_t      lines [$];
    line_data_t value;
    logic [7:0] set;
    logic [7:0] invalidated;
    logic [3:0] opcode;
    longint     planned [$];
    longint     stored;
    int         way;
    int         first;
    int         second;
    int         owner;
    int         socket;
    int         evictions;
    bit         drained;
    string      what;

    for (int spacing = 0; spacing < 3; spacing++) begin
      set    = 8'h30 + spacing;
      way    = (spacing * 3 + 1) % WAYS;
      first  = spacing;
      second = (spacing + 2) % SOCKETS;
      owner  = (spacing + 5) % SOCKETS;
      fill_set(set, 30'h940, way, first);
      victim = set_lines[way];
      fresh  = make_line(30'h948, set);
      update(UPDATE_ADD_SHARER, second, victim);
      wait_idle();
      what = $sformatf("eviction of line %h in way %0d, %0d cycles after a SetOwner of socket %0d over sockets %0d and %0d",
                       victim, way, 1 + spacing, owner, first, second);

      // SetOwner, then the AddSharer that evicts V
      planned.delete();
      planned.push_back(victim_cycle(cycle + 3 + spacing, way));
      if (planned[0] < 0) begin
        fail($sformatf("%s: no cycle of the fitted LFSR phases names way %0d", what, way));
        break;
      end
      planned.push_front(planned[0] - 1 - spacing);
      record_events(1);
      update_in_cycle(planned[0], UPDATE_SET_OWNER, owner, victim);
      update_in_cycle(planned[1], UPDATE_ADD_SHARER, (owner + 1) % SOCKETS, fresh);

      // the new owner stores into V once its grant has landed
      stored = -1;
      while (stored < 0 && cycle < planned[0] + TURN_BOUND) begin
        @(posedge clk);
        if (copy_of(owner, victim).valid) begin
          owner_store(victim);
          if (copy_of(owner, victim).dirty) stored = cycle;
        end
      end
      value = coherent_value(victim);
      wait_idle_within(TURN_BOUND - (cycle - planned[0]), drained);
      if (!drained) begin
        record_events(0);
        recover_hung_agent($sformatf("%s: traffic still outstanding %0d cycles after the SetOwner", what, TURN_BOUND));
        return;
      end
      if (!flits_as_planned(planned))
        fail($sformatf("%s: update flits left in cycles %p, planned %p", what, update_flit_cycles, planned));
      if (stored < 0) fail($sformatf("%s: socket %0d never held line %h dirty after its grant", what, owner, victim));

      // the AddSharer evicts V and no other line
      foreach (snoop_flits[i])
        if (set_of(snoop_flits[i][49:10]) == set && snoop_flits[i][49:10] != victim)
          fail($sformatf("%s: line %h snooped in cycle %0d, expected the eviction to take line %h",
                         what, snoop_flits[i][49:10], snoop_cycles[i], victim));

      // SnpInv to a and b, then SnpInvData to s alone
      invalidated = 8'h00;
      evictions   = 0;
      foreach (snoop_flits[i]) begin
        if (snoop_flits[i][49:10] != victim) continue;
        opcode = snoop_flits[i][63:60];
        socket = snoop_flits[i][59:57];
        if ((socket == first || socket == second) && opcode == SNOOP_INV && !invalidated[socket])
          invalidated[socket] = 1'b1;
        else if (socket == owner && opcode == SNOOP_INV_DATA && snoop_cycles[i] > stored)
          evictions++;
        else
          fail($sformatf("%s: snoop opcode %0d to socket %0d in cycle %0d, owner store in cycle %0d",
                         what, opcode, socket, snoop_cycles[i], stored));
      end
      if (invalidated != ((8'h01 << first) | (8'h01 << second)))
        fail($sformatf("%s: the SetOwner invalidated sockets %b", what, invalidated));
      if (evictions != 1)
        fail($sformatf("%s: %0d SnpInvData to socket %0d after its store, expected one from the eviction", what, evictions, owner));
      if (memory_line(victim) != value)
        fail($sformatf("%s: memory does not hold the dirty data of socket %0d", what, owner));
      if (holds_any(victim)) fail($sformatf("%s: a socket still holds line %h after its eviction", what, victim));
      record_events(0);

      // the owner's data from memory
      send(line_read(8'h5C, victim));
      wait_idle();

      lines.delete();
      foreach (set_lines[w]) lines.push_back(set_lines[w]);
      lines.push_back(fresh);
      write_over_lines(lines, what);
    end
  endtask

  // Sibling updates must not hold AXI requests off. Each request is
  // answered within AXI_ANSWER_BOUND cycles of its valid, and each update
  // acknowledged within UPDATE_ACK_BOUND cycles of its flit.
  localparam int AXI_ANSWER_BOUND = 2000;
  localparam int UPDATE_ACK_BOUND = 8000;

  // requests by {write, ID} and updates by update id
  bit     watch_requests   = 0;
  longint request_valid    [logic [8:0]];
  longint request_answer   [logic [8:0]];
  longint update_entry     [logic [7:0]];
  longint update_ack_worst = 0;

  always @(posedge clk) begin
    if (watch_requests) begin
      if (s_axi_awvalid && !request_valid.exists({1'b1, s_axi_awid})) request_valid[{1'b1, s_axi_awid}] = cycle;
      if (s_axi_arvalid && !request_valid.exists({1'b0, s_axi_arid})) request_valid[{1'b0, s_axi_arid}] = cycle;
      if (s_axi_bvalid && s_axi_bready) request_answer[{1'b1, s_axi_bid}] = cycle;
      if (s_axi_rvalid && s_axi_rready && s_axi_rlast) request_answer[{1'b0, s_axi_rid}] = cycle;
      if (coh_req_rx_valid) update_entry[coh_req_rx_flit[64:57]] = cycle;
      if (coh_rsp_tx_valid && update_entry.exists(coh_rsp_tx_flit[27:20])) begin
        if (cycle - update_entry[coh_rsp_tx_flit[27:20]] > update_ack_worst)
          update_ack_worst = cycle - update_entry[coh_rsp_tx_flit[27:20]];
        update_entry.delete(coh_rsp_tx_flit[27:20]);
      end
    end
  end

  task automatic watch_start();
    request_valid.delete();
    request_answer.delete();
    update_entry.delete();
    update_ack_worst = 0;
    watch_requests   = 1;
  endtask

  function automatic bit all_answered(logic [8:0] keys [$]);
    foreach (keys[i]) if (!request_answer.exists(keys[i])) return 0;
    return 1;
  endfunction

  task automatic check_bounds(logic [8:0] keys [$], longint stopped, string what);
    int         late;
    int         waiting;
    longint     worst;
    logic [8:0] worst_key;
    longint     latency;
    string      kind;

    late      = 0;
    waiting   = 0;
    worst     = -1;
    worst_key = keys[0];
    foreach (keys[i]) begin
      if (!request_answer.exists(keys[i]) || request_answer[keys[i]] > stopped) waiting++;
      if (!request_valid.exists(keys[i]) || !request_answer.exists(keys[i])) begin
        late++;
        continue;
      end
      latency = request_answer[keys[i]] - request_valid[keys[i]];
      if (latency > AXI_ANSWER_BOUND) late++;
      if (latency > worst) begin
        worst     = latency;
        worst_key = keys[i];
      end
    end
    kind = "read";
    if (worst_key[8]) kind = "write";
    if (late > 0)
      fail($sformatf("%s: %0d of %0d AXI requests answered later than %0d cycles after their valid (%0d still unanswered when the updates stopped), the latest %s ID %h after %0d cycles",
                     what, late, keys.size(), AXI_ANSWER_BOUND, waiting, kind, worst_key[7:0], worst));
    if (update_entry.size() > 0)
      fail($sformatf("%s: %0d updates never acknowledged", what, update_entry.size()));
    else if (update_ack_worst > UPDATE_ACK_BOUND)
      fail($sformatf("%s: an update acknowledged %0d cycles after its flit, bound %0d", what, update_ack_worst, UPDATE_ACK_BOUND));
  endtask

  // Four full sets take an AddSharer or SetOwner of a new line every 60
  // cycles, each with an eviction whose snoop is answered after 240 cycles.
  // Ten AXI requests to idle lines of other sets follow 4000 cycles later.
  task automatic evicting_updates_against_axi();
    localparam int PERIOD    = 60;
    localparam int IN_FLIGHT = 64;

    line_t      lines [$];
    line_t      line;
    logic [8:0] keys [$];
    longint     offered;
    longint     stop;
    longint     stopped;
    int         fresh;

    for (int set = 0; set < 4; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        line = make_line(30'h1000 + way, 8'hC0 + set);
        lines.push_back(line);
        update(UPDATE_ADD_SHARER, $urandom % SOCKETS, line);
      end
    end
    wait_idle();

    socket_delay_min = 239;
    socket_delay_max = 239;
    grant_delay_min  = 0;
    grant_delay_max  = 0;
    watch_start();
    offered = cycle + 4000;
    stop    = offered + 2 * AXI_ANSWER_BOUND;
    fresh   = 0;
    while (cycle < stop) begin
      if (updates_pending + update_requests.size() < IN_FLIGHT) begin
        line = make_line(30'h1010 + fresh, 8'hC0 + fresh % 4);
        lines.push_back(line);
        update(chance(50) ? UPDATE_ADD_SHARER : UPDATE_SET_OWNER, $urandom % SOCKETS, line);
        fresh++;
      end
      if (cycle >= offered && keys.size() == 0) begin
        for (int i = 0; i < 5; i++) begin
          send(full_write(8'hB0 + i, make_line(30'h1400 + i, 8'hC8 + i)));
          send(line_read(8'hB8 + i, make_line(30'h1408 + i, 8'hC8 + i)));
          keys.push_back({1'b1, 8'hB0 + 8'(i)});
          keys.push_back({1'b0, 8'hB8 + 8'(i)});
        end
      end
      if (keys.size() > 0 && all_answered(keys) && cycle + 2000 < stop) stop = cycle + 2000;
      run_cycles(PERIOD);
    end

    socket_delay_min = 10;
    socket_delay_max = 40;
    grant_delay_min  = 4;
    grant_delay_max  = 40;
    stopped          = cycle;
    wait_idle();
    watch_requests = 0;
    check_bounds(keys, stopped, $sformatf("%0d evicting updates every %0d cycles", fresh, PERIOD));

    // directory after the stream
    foreach (lines[i]) send(full_write(8'hBF, lines[i]));
    wait_idle();
  endtask

  function automatic bit update_queued(line_t line);
    foreach (update_requests[i]) if (update_requests[i].line == line) return 1;
    return sibling_busy.exists(line);
  endfunction

  // Each of 256 lines keeps one sharer and a second socket joins and leaves
  // it, so every update hits. The flits come as fast as the coh_req
  // credits allow, and 40 AXI requests are offered once the stream runs.
  task automatic sharer_updates_against_axi();
    localparam int LINES = 256;

    line_t      lines   [LINES];
    int         sockets [LINES];
    bit         added   [LINES];
    logic [8:0] keys    [$];
    longint     offered;
    longint     stop;
    longint     stopped;
    int         next;
    int         sent;

    for (int i = 0; i < LINES; i++) begin
      lines[i]   = make_line(30'h1200 + i / 64, 8'h60 + i % 64);
      sockets[i] = $urandom % SOCKETS;
      added[i]   = 0;
      update(UPDATE_ADD_SHARER, (sockets[i] + 1) % SOCKETS, lines[i]);
    end
    wait_idle();

    grant_delay_min = 0;
    grant_delay_max = 0;
    watch_start();
    offered = cycle + 1000;
    stop    = offered + 2 * AXI_ANSWER_BOUND;
    next    = 0;
    sent    = updates_sent;
    while (cycle < stop) begin
      for (int i = 0; i < 8 && update_requests.size() < 16 && updates_pending + update_requests.size() < 64; i++) begin
        if (!update_queued(lines[next])) begin
          update(added[next] ? UPDATE_REMOVE_SHARER : UPDATE_ADD_SHARER, sockets[next], lines[next]);
          added[next] = !added[next];
        end
        next = (next + 1) % LINES;
      end
      if (cycle >= offered && keys.size() == 0) begin
        for (int i = 0; i < 20; i++) begin
          send(full_write(8'hC0 + i, make_line(30'h1300 + i, 8'hE0 + i % 8)));
          send(line_read(8'hE0 + i, make_line(30'h1320 + i, 8'hE0 + i % 8)));
          keys.push_back({1'b1, 8'hC0 + 8'(i)});
          keys.push_back({1'b0, 8'hE0 + 8'(i)});
        end
      end
      if (keys.size() > 0 && all_answered(keys) && cycle + 500 < stop) stop = cycle + 500;
      @(posedge clk);
    end
    update_requests.delete();
    grant_delay_min = 4;
    grant_delay_max = 40;
    stopped         = cycle;
    wait_idle();
    watch_requests = 0;
    check_bounds(keys, stopped, $sformatf("%0d AddSharer and RemoveSharer updates", updates_sent - sent));

    // directory after the stream
    foreach (lines[i]) send(full_write(8'hDF, lines[i]));
    wait_idle();
  endtask

  task automatic run_sibling();
    line_t line;
    line_t victims [8];
    line_t fresh;
    int    earlier;

    power_on();
    socket_delay_min = 10;
    socket_delay_max = 40;
    grant_delay_min  = 4;
    grant_delay_max  = 40;

    // full sets with reads and writes of the same sets
    for (int set = 8'h40; set < 8'h44; set++) begin
      for (int w = 0; w < 10; w++) begin
        line = make_line(30'h600 + w, set);
        update(UPDATE_ADD_SHARER, $urandom % SOCKETS, line);
        update(UPDATE_ADD_SHARER, $urandom % SOCKETS, line);
        if (w % 3 == 0) send(line_read($urandom % 8, make_line(30'h600 + (w + 5) % 12, set)));
        if (w % 4 == 1) send(random_shape(1, $urandom % 8, make_line(30'h600 + (w + 7) % 12, set)));
        if (w % 5 == 2) update(UPDATE_SET_OWNER, $urandom % SOCKETS, make_line(30'h600 + (w + 3) % 12, set));
      end
    end
    wait_idle();
    fill_pool(4, 12, 30'h600, 8'h40);
    random_traffic(400, 0, 24);
    wait_idle();

    // an update waits for an eviction, with a write of its AWID behind it
    for (int w = 0; w < 8; w++) begin
      victims[w] = make_line(30'h700 + w, 8'h50);
      update(UPDATE_ADD_SHARER, 1 + w % 7, victims[w]);
      slow_lines[victims[w]] = 400;
    end
    wait_idle();
    fresh = make_line(30'h710, 8'h50);
    slow_lines[fresh] = 100;
    for (int w = 0; w < 8; w++) send(line_read(8'h10 + w, victims[w]));
    send(line_read(8'h20, fresh));
    run_cycles(30);
    update(UPDATE_ADD_SHARER, 3, fresh);
    run_cycles(30);
    send(full_write(8'h05, fresh));
    run_cycles(10);
    for (int w = 0; w < 8; w++) send(full_write(8'h05, victims[w]));
    wait_idle();
    slow_lines.delete();

    // an update parked behind a write that hits sharers
    socket_delay_min = 80;
    socket_delay_max = 80;
    line = make_line(30'h740, 8'h54);
    update(UPDATE_ADD_SHARER, 1, line);
    update(UPDATE_ADD_SHARER, 2, line);
    wait_idle();
    send(full_write(8'h06, line));
    run_cycles(20);
    update(UPDATE_ADD_SHARER, 3, line);
    wait_idle();
    send(partial_write(8'h06, line));
    wait_idle();
    if (holds(3, line)) fail($sformatf("socket 3 kept line %h through a write", line));

    // a write right after an UpdAck waits for the grant to land
    socket_delay_min = 10;
    socket_delay_max = 20;
    grant_delay_min  = 150;
    grant_delay_max  = 150;
    for (int k = 0; k < 3; k++) begin
      line = make_line(30'h750 + k, 8'h55);
      update(UPDATE_ADD_SHARER, 1, line);
      wait_idle();
      earlier = updates_done;
      update(k == 2 ? UPDATE_SET_OWNER : UPDATE_ADD_SHARER, 2, line);
      while (last_update_ack == 0 || !holds(2, line)) @(posedge clk);
      send(k == 1 ? line_read(8'h07, line) : full_write(8'h07, line));
      wait_idle();
    end
    grant_delay_min = 4;
    grant_delay_max = 40;

    // a read parked for its ARID while an eviction takes its line
    socket_delay_min = 8;
    socket_delay_max = 8;
    for (int w = 0; w < 8; w++) begin
      victims[w] = make_line(30'h760 + w, 8'h56);
      update(UPDATE_SET_OWNER, w, victims[w]);
    end
    wait_idle();
    for (int w = 0; w < 8; w++) owner_store(victims[w]);
    socket_delay_min = 400;
    socket_delay_max = 400;
    for (int w = 0; w < 8; w++) begin
      line = make_line(30'h770 + w, 8'h57);
      slow_lines[line] = 300;
      send(line_read(8'h30 + w, line));
    end
    run_cycles(20);
    for (int w = 0; w < 8; w++) send(line_read(8'h30 + w, victims[w]));
    run_cycles(20);
    update(UPDATE_ADD_SHARER, 1, make_line(30'h768, 8'h56));
    wait_idle();
    slow_lines.delete();

    // SetOwner over sharers, and RemoveSharer
    socket_delay_min = 10;
    socket_delay_max = 40;
    for (int k = 0; k < 8; k++) begin
      line = make_line(30'h780 + k, 8'h58 + k % 2);
      update(UPDATE_ADD_SHARER, k % SOCKETS, line);
      update(UPDATE_ADD_SHARER, (k + 3) % SOCKETS, line);
      update(UPDATE_SET_OWNER, (k + 5) % SOCKETS, line);
      update(UPDATE_REMOVE_SHARER, (k + 5) % SOCKETS, line);
      update(UPDATE_ADD_SHARER, (k + 1) % SOCKETS, line);
      update(UPDATE_REMOVE_SHARER, (k + 1) % SOCKETS, line);
      send(line_read(8'h40 + k, line));
    end
    wait_idle();

    // many more RemoveSharers and evictions than tracker entries
    remove_every_socket(12);
    check_victims(8'h5A, 100);
    evict_behind_tails(8'h5A);

    // the eviction turn against updates of the victim line
    eviction_behind_waiting_update();
    eviction_after_owner_change();

    // AXI requests among streams of updates
    evicting_updates_against_axi();
    sharer_updates_against_axi();
    finish_run();
  endtask

  // ==========================================================================
  // Run ecc
  // ==========================================================================

  // The victim's way is armed with a double error, so the eviction's
  // invalidating write poisons it. The update must then take another way
  // through a further eviction, and every snoop to the set after the
  // first is a SnpInvData to all eight sockets.
  task automatic poisoned_freed_way();
    localparam logic [7:0] SET    = 8'hA1;
    localparam int         WAY    = 5;
    localparam int         SHARER = 2;
    localparam int         JOINER = 6;

    line_t       victim;
    line_t       fresh;
    line_t       line;
    logic [7:0]  reached [line_t];
    logic [31:0] value;
    longint      planned;
    longint      flits [$];
    int          further;
    bit          drained;
    bit          snooped;

    check_victims(8'hA0, 16);
    fill_set(SET, 30'h960, WAY, SHARER);
    victim = set_lines[WAY];
    fresh  = make_line(30'h968, SET);
    expect_count(REG_ECC_UE_COUNT, 0, "ECC_UE_COUNT before the injection into the victim's way");
    apb_expect(REG_POISON, 32'h0, 32'h1);

    // double error armed for the victim's way, pending until its next write
    apb_write(REG_ECC_INJECT, (WAY << 8) | (9 << 2) | 2 | 1);
    run_cycles(60);
    apb_expect(REG_ECC_INJECT, (WAY << 8) | (9 << 2) | 2 | 1, 32'h7FF);

    planned = victim_cycle(cycle + 2, WAY);
    if (planned < 0) begin
      fail($sformatf("no cycle of the fitted LFSR phases names way %0d", WAY));
      return;
    end
    record_events(1);
    update_in_cycle(planned, UPDATE_ADD_SHARER, JOINER, fresh);

    // The model takes the set as poisoned from the victim's SnpInv on,
    // because the poisoning write follows that snoop's answer.
    snooped = 0;
    while (!snooped && cycle < planned + TURN_BOUND) begin
      @(posedge clk);
      foreach (snoop_flits[i]) if (snoop_flits[i][49:10] == victim) snooped = 1;
    end
    if (!snooped) begin
      record_events(0);
      recover_hung_agent($sformatf("update of line %h in full set %h: no snoop of the victim line %h within %0d cycles",
                                   fresh, SET, victim, TURN_BOUND));
      return;
    end
    poisoned_set[SET] = 1;
    wait_idle_within(TURN_BOUND - (cycle - planned), drained);
    if (!drained) begin
      record_events(0);
      recover_hung_agent($sformatf("update of line %h over a poisoned freed way: traffic still outstanding %0d cycles after its flit",
                                   fresh, TURN_BOUND));
      return;
    end
    flits.push_back(planned);
    if (!flits_as_planned(flits))
      fail($sformatf("update flit of line %h left in cycles %p, planned %0d", fresh, update_flit_cycles, planned));

    // seven usable ways, so a further line must have left the set
    if (acknowledgment_cycle(UPDATE_ADD_SHARER, JOINER, fresh) < 0 || !holds(JOINER, fresh))
      fail($sformatf("AddSharer of line %h over a poisoned freed way was not granted", fresh));
    if (lines_in_set(SET) != WAYS - 1)
      fail($sformatf("AddSharer of line %h left %0d lines with sharers in set %h, whose poisoned way leaves room for %0d",
                     fresh, lines_in_set(SET), SET, WAYS - 1));

    // SnpInv of the victim, then broadcasts
    further = 0;
    foreach (snoop_flits[i]) begin
      line = snoop_flits[i][49:10];
      if (i == 0) begin
        if (line != victim || snoop_flits[i][63:60] != SNOOP_INV || snoop_flits[i][59:57] != SHARER)
          fail($sformatf("first snoop %h, expected SnpInv of line %h to socket %0d", snoop_flits[i], victim, SHARER));
        continue;
      end
      if (snoop_flits[i][63:60] != SNOOP_INV_DATA || set_of(line) != SET || line == victim)
        fail($sformatf("snoop %h after the poisoning write, expected SnpInvData for a line of set %h other than %h",
                       snoop_flits[i], SET, victim));
      if (!reached.exists(line)) reached[line] = 8'h00;
      reached[line][snoop_flits[i][59:57]] = 1'b1;
    end
    foreach (reached[l]) begin
      if (reached[l] != 8'hFF)
        fail($sformatf("line %h of the poisoned set %h was snooped at sockets %b, expected all eight", l, SET, reached[l]));
      if (l != fresh) further++;
    end
    if (!reached.exists(fresh)) fail($sformatf("AddSharer of line %h in the poisoned set %h sent no SnpInvData", fresh, SET));
    if (further != 1) fail($sformatf("%0d further lines of set %h evicted for line %h, expected one", further, SET, fresh));
    record_events(0);

    // registers after the poisoning
    apb_expect(REG_POISON, 32'h1, 32'h1);
    apb_expect(REG_ECC_INJECT, 32'h0, 32'h1);
    apb_expect(REG_ECC_UE_LOG, (WAY << 8) | SET, 32'h7FF);
    run_cycles(100);
    apb_read(REG_ECC_UE_COUNT, value);
    if (value == 0) fail("ECC_UE_COUNT reads 0 after lookups of the poisoned way");

    // later requests to the set
    send(line_read(8'h0C, victim));
    send(full_write(8'h0D, fresh));
    foreach (set_lines[w]) if (w != WAY) send(line_read(8'h0E, set_lines[w]));
    update(UPDATE_ADD_SHARER, 4, make_line(30'h969, SET));
    wait_idle_within(TURN_BOUND, drained);
    if (!drained) recover_hung_agent($sformatf("requests to the poisoned set %h still outstanding after %0d cycles", SET, TURN_BOUND));
  endtask


  task automatic run_ecc();
    line_t       line;
    line_t       owned_line;
    logic [31:0] value;

    power_on();
    socket_delay_min = 10;
    socket_delay_max = 30;

    // correctable error in way 0, counted by every lookup of the set until
    // the clearing write corrects it
    line = make_line(30'h800, 8'h60);
    apb_write(REG_ECC_INJECT, (0 << 8) | (5 << 2) | 1);
    run_cycles(60);
    update(UPDATE_ADD_SHARER, 1, line);
    wait_idle();
    apb_expect(REG_ECC_INJECT, 32'h0, 32'h1);
    expect_count(REG_ECC_CE_COUNT, 0, "ECC_CE_COUNT before any lookup of the corrupted entry");
    for (int k = 0; k < 3; k++) begin
      send(line_read(8'h01, line));
      wait_idle();
    end
    expect_count(REG_ECC_CE_COUNT, 3, "ECC_CE_COUNT after three lookups of the corrupted entry");
    apb_expect(REG_ECC_CE_LOG, 32'h060, 32'h7FF);
    apb_expect(REG_ECC_CE_COUNT, 32'h0, 32'hFFFF_FFFF);
    apb_expect(REG_ECC_UE_COUNT, 32'h0, 32'hFFFF_FFFF);
    apb_expect(REG_POISON, 32'h0, 32'h1);
    send(full_write(8'h02, line));
    wait_idle();
    if (holds(1, line)) fail("write over a corrected entry did not invalidate its sharer");
    send(line_read(8'h01, line));
    wait_idle();
    expect_count(REG_ECC_CE_COUNT, 1, "ECC_CE_COUNT after the clearing write and one more read");

    // uncorrectable error under a dirty owner
    owned_line = make_line(30'h810, 8'h61);
    apb_write(REG_ECC_INJECT, (0 << 8) | (9 << 2) | 2 | 1);
    run_cycles(60);
    update(UPDATE_SET_OWNER, 5, owned_line);
    wait_idle();
    owner_store(owned_line);
    poisoned_set[8'h61] = 1;
    send(line_read(8'h03, owned_line));
    wait_idle();
    expect_count(REG_ECC_UE_COUNT, 1, "ECC_UE_COUNT after the first lookup of a double error");
    apb_expect(REG_ECC_UE_LOG, 32'h061, 32'h7FF);
    apb_expect(REG_POISON, 32'h1, 32'h1);

    // the poisoned way stays in error, so every lookup of its set counts
    for (int k = 0; k < 6; k++) begin
      send(line_read(8'h03, make_line(30'h813 + k % 2, 8'h61)));
      wait_idle();
    end
    expect_count(REG_ECC_UE_COUNT, 6, "ECC_UE_COUNT after six reads of the poisoned set");
    apb_expect(REG_ECC_UE_COUNT, 32'h0, 32'hFFFF_FFFF);
    apb_expect(REG_ECC_CE_COUNT, 32'h0, 32'hFFFF_FFFF);

    // the poisoned set answers every request by broadcast
    owner_store(owned_line);
    send(partial_write(8'h04, owned_line));
    wait_idle();
    update(UPDATE_ADD_SHARER, 3, make_line(30'h811, 8'h61));
    update(UPDATE_SET_OWNER, 6, make_line(30'h812, 8'h61));
    wait_idle();
    owner_store(make_line(30'h812, 8'h61));
    send(line_read(8'h05, owned_line));
    send(line_read(8'h05, make_line(30'h812, 8'h61)));
    send(partial_write(8'h06, make_line(30'h811, 8'h61)));
    wait_idle();

    // a RemoveSharer, and evictions of full ways, in the poisoned set
    update(UPDATE_ADD_SHARER, 2, make_line(30'h815, 8'h61));
    wait_idle();
    update(UPDATE_REMOVE_SHARER, 2, make_line(30'h815, 8'h61));
    wait_idle();
    for (int w = 0; w < 10; w++) begin
      update(UPDATE_ADD_SHARER, w % SOCKETS, make_line(30'h816 + w, 8'h61));
      wait_idle();
    end
    send(line_read(8'h05, make_line(30'h816, 8'h61)));
    send(full_write(8'h06, make_line(30'h817, 8'h61)));
    wait_idle();

    // A single error in every other way, once in a tag bit and once in a
    // sharer bit. Their Hamming positions (21 and 42) are complements, so
    // a wrong syndrome bit corrects the wrong bit and the entry misses or
    // names the wrong sharer, which the following write shows.
    for (int way = 1; way < WAYS; way++) begin
      for (int flip = 0; flip < 2; flip++) begin
        logic [7:0] set;
        set  = 8'h70 + way * 2 + flip;
        line = make_line(30'h830 + way, set);
        for (int w = 0; w <= way; w++) update(UPDATE_ADD_SHARER, w, make_line(30'h820 + w, set));
        wait_idle();
        for (int w = 0; w <= way; w++) update(UPDATE_REMOVE_SHARER, w, make_line(30'h820 + w, set));
        wait_idle();
        apb_write(REG_ECC_INJECT, (way << 8) | ((flip ? 35 : 15) << 2) | 1);
        run_cycles(60);
        for (int w = 0; w <= way; w++) update(UPDATE_ADD_SHARER, 7 - w, make_line(30'h830 + w, set));
        wait_idle();
        send(line_read(8'h07, line));
        wait_idle();
        send(full_write(8'h07, line));
        wait_idle();
        if (holds(7 - way, line))
          fail($sformatf("write over a corrected entry in way %0d left socket %0d with its copy", way, 7 - way));
        expect_count(REG_ECC_CE_COUNT, 2, $sformatf("ECC_CE_COUNT after a read and a write over way %0d", way));
        apb_expect(REG_ECC_CE_LOG, (way << 8) | set, 32'h7FF);
      end
    end
    apb_expect(REG_STALE_COUNT, 32'h0, 32'hFFFF_FFFF);

    // uncorrectable memory beats come back as SLVERR beats
    for (int k = 0; k < 4; k++) begin
      line = make_line(30'h850 + k, 8'h64);
      error_beats[line] = k % 2;
      send(line_read(8'h09, line));
      send(random_shape(0, 8'h0A, line));
      send(request(0, 8'h0B, line_address(line) | 46'h20, 8'd1, 3'd5, BURST_WRAP));
    end
    wait_idle();
    error_beats.delete();

    // a core reset clears poison and logs and drops a pending injection
    apb_write(REG_ECC_INJECT, (2 << 8) | (3 << 2) | 1);
    run_cycles(60);
    core_reset_pulse(60.0);
    wait_open();
    run_cycles(60);
    apb_expect(REG_POISON, 32'h0, 32'h1);
    apb_expect(REG_ECC_UE_LOG, 32'h0, 32'h7FF);
    apb_expect(REG_ECC_CE_LOG, 32'h0, 32'h7FF);
    apb_expect(REG_ECC_INJECT, 32'h0, 32'h1);
    for (int w = 0; w < 3; w++) begin
      update(UPDATE_ADD_SHARER, w, make_line(30'h840 + w, 8'h61));
      wait_idle();
    end
    send(line_read(8'h08, make_line(30'h842, 8'h61)));
    send(line_read(8'h08, owned_line));
    wait_idle();

    // a freed way poisoned at the eviction's write, cleared by a core reset
    poisoned_freed_way();
    core_reset_pulse(60.0);
    wait_open();
    run_cycles(60);
    apb_expect(REG_POISON, 32'h0, 32'h1);
    finish_run();
  endtask

  // ==========================================================================
  // Run backpressure
  // ==========================================================================

  task automatic run_backpressure();
    power_on();
    apb_write(REG_RX_CREDITS, 32'h0001_0101);
    snp_tx_credits = 1;
    rsp_tx_credits = 1;
    run_cycles(40);
    core_reset_pulse(60.0);
    wait_open();
    apb_expect(REG_RX_CREDITS, 32'h0001_0101, 32'hFFFF_FFFF);

    b_ready_percent         = 30;
    r_ready_percent         = 30;
    mem_req_ready_percent   = 30;
    mem_wdata_ready_percent = 30;
    mem_rdata_gap_percent   = 50;
    w_gap_percent           = 30;
    w_early_percent         = 30;
    mesh_free_percent       = 25;
    socket_delay_min        = 4;
    socket_delay_max        = 40;
    fill_pool(6, 10, 30'h900, 8'h70);
    random_traffic(500, 0, 40);
    wait_idle();

    // wider credits, still slow consumers
    apb_write(REG_RX_CREDITS, 32'h0002_0302);
    snp_tx_credits = 2;
    rsp_tx_credits = 1;
    run_cycles(40);
    core_reset_pulse(60.0);
    wait_open();
    fill_pool(3, 10, 30'h940, 8'h90);
    random_traffic(300, 0, 40);
    wait_idle();

    // fields above the buffer sizes stand for the buffer sizes
    apb_write(REG_RX_CREDITS, 32'h000F_0F0F);
    snp_tx_credits = 4;
    rsp_tx_credits = 2;
    run_cycles(40);
    core_reset_pulse(60.0);
    wait_open();
    apb_expect(REG_RX_CREDITS, 32'h000F_0F0F, 32'hFFFF_FFFF);
    fill_pool(2, 8, 30'h960, 8'h98);
    random_traffic(150, 0, 40);
    finish_run();
  endtask

  // ==========================================================================
  // Run shapes
  // ==========================================================================

  task automatic run_shapes();
    line_t line;

    power_on();
    for (int k = 0; k < 9; k++) begin
      line = make_line(30'hA00 + k, 8'hA0 + k);
      update(UPDATE_ADD_SHARER, k % SOCKETS, line);
    end
    wait_idle();

    // unsupported shapes on shared lines, between supported ones of the same IDs
    for (int k = 0; k < 9; k++) begin
      line = make_line(30'hA00 + k, 8'hA0 + k);
      send(line_read(8'h01, line));
      send(unsupported_shape(1, 8'h02, line, k));
      send(unsupported_shape(0, 8'h01, line, k));
      send(line_read(8'h01, line));
      send(unsupported_shape(0, 8'h03, line, k + 4));
      send(unsupported_shape(1, 8'h02, line, k + 4));
    end
    wait_idle();
    for (int k = 0; k < 9; k++)
      if (!holds(k % SOCKETS, make_line(30'hA00 + k, 8'hA0 + k)))
        fail($sformatf("an unsupported write took line %h from its sharer", make_line(30'hA00 + k, 8'hA0 + k)));

    // every supported narrow shape
    for (int size = 0; size < 6; size++) begin
      for (int offset = 0; offset < 64; offset += (1 << size) * 3 + 1) begin
        logic [45:0] address;
        line    = make_line(30'hA10 + size, offset);
        address = line_address(line) | (offset & ~((1 << size) - 1));
        send(request(1, 8'h04, address, 8'd0, size, BURST_INCR));
        send(request(0, 8'h05, address, 8'd0, size, BURST_WRAP));
        send(request(1, 8'h04, address, 8'd0, size, BURST_WRAP));
        send(request(0, 8'h05, address, 8'd0, size, BURST_INCR));
      end
    end
    for (int k = 0; k < 8; k++) begin
      line = make_line(30'hA20, k);
      send(request(1, 8'h06, line_address(line) | 46'h20, 8'd1, 3'd5, BURST_WRAP));
      send(request(0, 8'h06, line_address(line) | 46'h20, 8'd1, 3'd5, BURST_WRAP));
      send(unsupported_shape(1, 8'h06, line, k));
      send(request(0, 8'h06, line_address(line), 8'd1, 3'd5, BURST_WRAP));
    end
    wait_idle();

    // many more unsupported shapes than tracker entries
    for (int k = 0; k < 108; k++)
      send(unsupported_shape(k % 2, 8'h08 + k % 4, make_line(30'hA40 + k % 6, 8'hB8), k / 2));
    wait_idle();

    // long unsupported bursts with backpressure
    b_ready_percent = 50;
    r_ready_percent = 50;
    for (int k = 0; k < 20; k++) begin
      axi_request_t r;
      line = make_line(30'hA30 + k, 8'hB0);
      r = unsupported_shape(chance(50), k % 3, line, 8);
      r.len = between(2, 15);
      send(r);
      send(random_shape(chance(50), k % 3, line));
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run core_reset
  // ==========================================================================

  // A read beat and a RspI that name live entries under the previous
  // epoch, and a RspI from a socket its entry never snooped, are dropped
  // and counted without touching the live transactions.
  task automatic stale_epoch_responses();
    line_t      shared_line;
    line_t      slow_line;
    line_data_t noise;
    read_beat_t beat;
    int         earlier;

    socket_delay_min = 300;
    socket_delay_max = 300;
    shared_line = make_line(30'hB50, 8'hD8);
    slow_line   = make_line(30'hB51, 8'hD8);
    update(UPDATE_ADD_SHARER, 5, shared_line);
    wait_idle();

    slow_lines[slow_line] = 600;
    earlier = reads_accepted;
    send(line_read(8'h0C, slow_line));
    for (int i = 0; i < 400 && reads_accepted == earlier; i++) @(posedge clk);
    if (reads_accepted == earlier) fail("no memory read for a read of an idle agent");
    noise     = random_line();
    beat.tag  = {!last_read_tag[6], last_read_tag[5:0]};
    beat.data = noise[255:0];
    beat.last = 0;
    injected_beats.push_back(beat);
    beat.data = noise[511:256];
    beat.last = 1;
    injected_beats.push_back(beat);
    expect_count(REG_STALE_COUNT, 1, "STALE_COUNT after a two-beat read of the previous epoch");

    earlier = snoops_received;
    send(full_write(8'h0D, shared_line));
    for (int i = 0; i < 400 && snoops_received == earlier; i++) @(posedge clk);
    if (snoops_received == earlier) fail("no SnpInv for a write over a sharer");
    injected_responses.push_back({RESPONSE_INVALID, 3'd5, !last_snoop_tag[6], last_snoop_tag[5:0], 18'b0});
    expect_count(REG_STALE_COUNT, 1, "STALE_COUNT after a RspI of the previous epoch");
    injected_responses.push_back({RESPONSE_INVALID, 3'd6, last_snoop_tag, 18'b0});
    expect_count(REG_STALE_COUNT, 1, "STALE_COUNT after a RspI from a socket that was not snooped");

    wait_idle();
    slow_lines.delete();
    socket_delay_min = 10;
    socket_delay_max = 40;
    expect_count(REG_STALE_COUNT, 0, "STALE_COUNT once the live transactions have finished");
  endtask

  // initial credits of the drain and of the opening
  task automatic count_initial_credits(output int req_pulses, output int rsp_pulses, output int dat_pulses);
    req_pulses = 0;
    rsp_pulses = 0;
    dat_pulses = 0;
    for (int i = 0; i < OPEN_CYCLES_MAX + 200 && !ports_open; i++) begin
      @(posedge clk);
      rsp_pulses += coh_rsp_rx_credit;
      dat_pulses += coh_dat_rx_credit;
      req_pulses += coh_req_rx_credit;
    end
    for (int i = 0; i < 64; i++) begin
      @(posedge clk);
      req_pulses += coh_req_rx_credit;
    end
  endtask

  // A field of zero stands for the buffer size (io_home_agent interface,
  // section 4), so every initial credit must come back after the reset.
  task automatic zero_credit_fields();
    line_t shared_line;
    line_t owned_line;
    int    req_pulses;
    int    rsp_pulses;
    int    dat_pulses;
    bit    drained;

    apb_write(REG_RX_CREDITS, 32'h0);
    run_cycles(40);
    core_reset_pulse(RESET_MIN_NS);
    count_initial_credits(req_pulses, rsp_pulses, dat_pulses);
    if (rsp_pulses != RSP_RX_BUFFER || dat_pulses != DAT_RX_BUFFER)
      fail($sformatf("RX_CREDITS 0: %0d coh_rsp and %0d coh_dat rx credits in the drain, expected %0d and %0d",
                     rsp_pulses, dat_pulses, RSP_RX_BUFFER, DAT_RX_BUFFER));
    if (req_pulses != REQ_RX_BUFFER)
      fail($sformatf("RX_CREDITS 0: %0d coh_req rx credits at the opening, expected %0d", req_pulses, REQ_RX_BUFFER));

    // updates, a RspI and an owner's data
    shared_line = make_line(30'hB80, 8'hE8);
    owned_line  = make_line(30'hB81, 8'hE8);
    update(UPDATE_ADD_SHARER, 3, shared_line);
    update(UPDATE_SET_OWNER, 4, owned_line);
    wait_idle_within(2000, drained);
    if (drained) begin
      owner_store(owned_line);
      send(full_write(8'h0E, shared_line));
      send(partial_write(8'h0E, owned_line));
      wait_idle_within(2000, drained);
    end
    if (!drained) fail($sformatf("RX_CREDITS 0: updates and snoops still outstanding after 2000 cycles: %s", traffic_status()));

    apb_write(REG_RX_CREDITS, RX_CREDITS_RESET);
    run_cycles(40);
    core_reset_pulse(RESET_MIN_NS);
    wait_open();
  endtask

  // APB during a core reset is answered from the APB registers, and an
  // access never waits for the core (io_home_agent interface, sections 5
  // and 6).
  localparam int RESET_READ_PCLK_MAX = 20;

  // pclk cycles from the first cycle of an access to its last
  task automatic timed_read(logic [11:0] address, output apb_access_t result, output int pclk_cycles);
    apb_issue(0, address, 32'h0);
    do @(posedge pclk); while (!apb_psel);
    pclk_cycles = 1;
    while (apb_results.size() == 0) begin
      @(posedge pclk);
      #0.1;
      pclk_cycles++;
    end
    result = apb_results.pop_front();
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int i = 0; i < 30; i++) begin
      apb_read(REG_STATUS, status);
      if (status[0]) begin
        repeat (50) @(posedge pclk);
        return;
      end
    end
    fail("STATUS core_ready still 0 thirty reads after the ports opened");
  endtask

  task automatic stale_count_in_core_reset();
    apb_access_t result;
    int          pclk_cycles;

    for (int i = 0; i < 9; i++) injected_responses.push_back({RESPONSE_INVALID, 3'(i), 7'h21 + 7'(i), 18'b0});
    run_cycles(400);
    fork
      core_reset_pulse(1000.0);
      begin
        wait (!rst_n);
        for (int read = 0; read < 2; read++) begin
          if (rst_n) begin
            fail("STALE_COUNT read in the core reset: the first read outlasted the reset");
            break;
          end
          timed_read(REG_STALE_COUNT, result, pclk_cycles);
          if (pclk_cycles > RESET_READ_PCLK_MAX)
            fail($sformatf("STALE_COUNT read %0d in the core reset took %0d pclk cycles, expected at most %0d",
                           read + 1, pclk_cycles, RESET_READ_PCLK_MAX));
          if (result.read_data != 9)
            fail($sformatf("STALE_COUNT read %0d in the core reset returned %0d, expected the snapshot 9", read + 1, result.read_data));
        end
      end
    join
    wait_open();
    wait_core_ready();
    apb_expect(REG_STALE_COUNT, 32'h0, 32'hFFFF_FFFF);
  endtask

  // ECC logs and POISON between the release and the opening
  task automatic ecc_logs_in_core_reset();
    localparam logic [7:0] CE_SET = 8'hEA;
    localparam logic [7:0] UE_SET = 8'hEB;

    line_t       ce_line;
    line_t       ue_line;
    logic [31:0] ce_log;
    logic [31:0] ue_log;
    logic [31:0] poison;
    int          rounds;

    // uncorrectable entry in one set, correctable in another
    ce_line = make_line(30'hB90, CE_SET);
    ue_line = make_line(30'hB91, UE_SET);
    apb_write(REG_ECC_INJECT, (0 << 8) | (9 << 2) | 2 | 1);
    run_cycles(60);
    update(UPDATE_ADD_SHARER, 1, ue_line);
    wait_idle();
    poisoned_set[UE_SET] = 1;
    send(line_read(8'h0F, ue_line));
    wait_idle();
    apb_write(REG_ECC_INJECT, (0 << 8) | (5 << 2) | 1);
    run_cycles(60);
    update(UPDATE_ADD_SHARER, 2, ce_line);
    wait_idle();
    send(line_read(8'h0F, ce_line));
    wait_idle();
    run_cycles(100);
    apb_expect(REG_ECC_CE_LOG, CE_SET, 32'h7FF);
    apb_expect(REG_ECC_UE_LOG, UE_SET, 32'h7FF);
    apb_expect(REG_POISON, 32'h1, 32'h1);

    // A round that ends after the opening may read either value.
    core_reset_pulse(400.0);
    rounds = 0;
    while (!ports_open) begin
      apb_read(REG_ECC_CE_LOG, ce_log);
      apb_read(REG_ECC_UE_LOG, ue_log);
      apb_read(REG_POISON, poison);
      if (ports_open) break;
      rounds++;
      if (ce_log[10:0] != CE_SET || ue_log[10:0] != UE_SET || poison[0] != 1'b1) begin
        fail($sformatf("%0d cycles after the core reset, before the ports opened, ECC_CE_LOG reads %h, ECC_UE_LOG %h and POISON %0d, expected the snapshot %h, %h and 1",
                       cycle - core_release_cycle, ce_log[10:0], ue_log[10:0], poison[0], 11'(CE_SET), 11'(UE_SET)));
        break;
      end
    end
    if (rounds == 0) fail("no read of the ECC logs ended between the core reset and the opening");

    wait_open();
    wait_core_ready();
    apb_expect(REG_ECC_CE_LOG, 32'h0, 32'h7FF);
    apb_expect(REG_ECC_UE_LOG, 32'h0, 32'h7FF);
    apb_expect(REG_POISON, 32'h0, 32'h1);
  endtask

  // The longest access of the map is an RC read, 10 to 11 pclk cycles from
  // its first cycle to its last (io_home_agent interface, section 5). A
  // configuration write behind one in flight needs 3 pclk and one handshake
  // of 46 ns, which is less. Every access in a core reset must end within
  // this bound, because the master that releases rst_n may be waiting.
  localparam int ANSWER_PCLK_MAX = 11;

  // An access that outlasts the bound is still waited for, at most until
  // the ports must have opened, to report how long it held the bus.
  task automatic access_in_core_reset(bit write, logic [11:0] address, logic [31:0] data,
                                      output apb_access_t result, output bit in_reset);
    string  what;
    longint first_cycle;
    longint released;
    int     pclk_cycles;

    what = write ? $sformatf("%s write of %h in the core reset", register_name(address), data)
                 : $sformatf("%s read in the core reset", register_name(address));
    apb_issue(write, address, data);
    do @(posedge pclk); while (!apb_psel);
    first_cycle = cycle;
    released    = -1;
    pclk_cycles = 1;
    while (apb_results.size() == 0) begin
      @(posedge pclk);
      #0.1;
      pclk_cycles++;
      if (rst_n && released < 0) released = cycle;
      if (pclk_cycles == ANSWER_PCLK_MAX && apb_results.size() == 0) begin
        if (!rst_n)
          fail($sformatf("%s: apb_pready still low %0d pclk cycles into the access with rst_n still low, so the access waits for the core's release",
                         what, ANSWER_PCLK_MAX));
        else
          fail($sformatf("%s: apb_pready still low %0d pclk cycles into the access", what, ANSWER_PCLK_MAX));
      end
      if (released >= 0 && cycle - released > OPEN_CYCLES_MAX) begin
        fail($sformatf("%s: still unanswered %0d clk cycles after rst_n rose, so the APB bus hangs", what, cycle - released));
        $finish;
      end
    end
    result   = apb_results.pop_front();
    in_reset = !rst_n;
    track_rx_credits(result);

    if (pclk_cycles > ANSWER_PCLK_MAX) begin
      if (in_reset)
        fail($sformatf("%s: apb_pready low for %0d clk cycles, %0d pclk cycles in all, expected at most %0d pclk cycles",
                       what, cycle - first_cycle, pclk_cycles, ANSWER_PCLK_MAX));
      else
        fail($sformatf("%s: apb_pready low for %0d clk cycles, %0d pclk cycles in all, until %0d clk cycles after rst_n rose, expected at most %0d pclk cycles",
                       what, cycle - first_cycle, pclk_cycles,
                       cycle - (core_release_cycle > first_cycle ? core_release_cycle : released), ANSWER_PCLK_MAX));
    end
    if (result.error) fail($sformatf("%s answered with pslverr", what));
  endtask

  // Configuration written in a core reset completes at once, each write
  // behind the one before, and the core's fetch takes the values written
  // last. Arm stays clear, so ECC_INJECT holds a way and bit without an
  // injection.
  task automatic config_writes_during_core_reset();
    localparam real         CORE_RESET_NS      = 2000.0;
    localparam logic [31:0] WRITTEN_CTRL       = 32'h0000_0003;
    localparam logic [31:0] WRITTEN_RX_CREDITS = 32'h0007_0303;
    localparam logic [31:0] WRITTEN_INJECT     = (6 << 8) | (17 << 2);

    logic [31:0] written [3];
    logic [31:0] value;
    apb_access_t result;
    bit          in_reset;
    int          writes_made;
    int          req_pulses;
    int          rsp_pulses;
    int          dat_pulses;
    int          req_expected;
    int          rsp_expected;
    int          dat_expected;
    string       what;

    what    = "configuration writes during a core reset";
    written = '{WRITTEN_CTRL, WRITTEN_RX_CREDITS, WRITTEN_INJECT};
    fork
      begin
        assert_core_reset();
        #(CORE_RESET_NS);
        release_core_reset();
        count_initial_credits(req_pulses, rsp_pulses, dat_pulses);
      end

      // three writes, then their read-back
      begin
        wait (!rst_n);
        in_reset    = 1;
        writes_made = 0;
        for (int step = 0; step < 6; step++) begin
          logic [11:0] address;
          address = CONFIG_REGISTERS[step % 3];
          if (!in_reset) begin
            fail($sformatf("%s: the core reset ended before the %s %s", what, register_name(address), step < 3 ? "write" : "read"));
            break;
          end
          access_in_core_reset(step < 3, address, written[step % 3], result, in_reset);
          if (step < 3) writes_made++;
          if (step >= 3 && result.read_data != written[step % 3])
            fail($sformatf("%s reads %h in the core reset, expected the written %h", register_name(address), result.read_data, written[step % 3]));
        end
      end
    join

    // the fetch took the values written last
    req_expected = credit_limit(WRITTEN_RX_CREDITS[3:0], REQ_RX_BUFFER);
    rsp_expected = credit_limit(WRITTEN_RX_CREDITS[19:16], RSP_RX_BUFFER);
    dat_expected = credit_limit(WRITTEN_RX_CREDITS[11:8], DAT_RX_BUFFER);
    if (req_pulses != req_expected || rsp_pulses != rsp_expected || dat_pulses != dat_expected)
      fail($sformatf("%0d coh_req, %0d coh_rsp and %0d coh_dat rx credits after %s, expected the written fields %0d, %0d and %0d",
                     req_pulses, rsp_pulses, dat_pulses, what, req_expected, rsp_expected, dat_expected));
    wait_open();
    wait_config_synced(1, what);
    for (int i = 0; i < writes_made; i++) begin
      apb_read(CONFIG_REGISTERS[i], value);
      if (value != written[i])
        fail($sformatf("%s reads %h after %s, expected the written %h",
                       register_name(CONFIG_REGISTERS[i]), value, what, written[i]));
    end

    // configuration of the rest of the run
    apb_write(REG_ECC_INJECT, 32'h0);
    apb_write(REG_RX_CREDITS, RX_CREDITS_RESET);
    wait_config_synced(1, "the ECC_INJECT and RX_CREDITS writes after the core reset");
    wait_idle();
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    line_t       line;

    power_on();

    // configuration written in a core reset
    config_writes_during_core_reset();

    // zero credit fields stand for the buffer sizes
    zero_credit_fields();

    apb_write(REG_RX_CREDITS, 32'h0006_0303);
    apb_write(REG_CTRL, 32'h3);

    // reset in mid-traffic, with snoops and memory reads outstanding
    fill_pool(4, 6, 30'hB00, 8'hC0);
    for (int i = 0; i < pool.size(); i++) update(UPDATE_ADD_SHARER, i % SOCKETS, pool[i]);
    wait_idle();
    // every late response still lands inside the drain
    socket_delay_min     = 200;
    socket_delay_max     = 1100;
    mem_read_latency_min = 100;
    mem_read_latency_max = 300;
    for (int i = 0; i < pool.size(); i++) begin
      send(full_write(i % 4, pool[i]));
      send(line_read(8'h10 + i % 4, make_line(30'hB10 + i, 8'hC8)));
    end
    run_cycles(150);
    assert_core_reset();
    run_cycles(100);
    apb_expect(REG_STATUS, 32'h0, 32'h3);

    // requests waiting in the first cycle after release
    send(full_write(8'h01, pool[0]));
    send(line_read(8'h02, pool[1]));
    update(UPDATE_ADD_SHARER, 4, pool[2]);
    release_core_reset();
    wait_open();
    socket_delay_min     = 10;
    socket_delay_max     = 40;
    mem_read_latency_min = 12;
    mem_read_latency_max = 40;
    wait_idle();
    apb_expect(REG_RX_CREDITS, 32'h0006_0303, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, 32'h3, 32'hFFFF_FFFF);

    // the directory is empty, so none of these may snoop
    for (int i = 0; i < pool.size(); i++) send(random_shape(1, i % 4, pool[i]));
    wait_idle();
    run_cycles(40);
    apb_expect(REG_STALE_COUNT, 32'h0, 32'hFFFF_FFFF);

    // a response for no live entry and one with a reserved opcode
    injected_responses.push_back({RESPONSE_INVALID, 3'd2, 7'h25, 18'b0});
    injected_responses.push_back({4'hF, 3'd1, 7'h03, 18'b0});
    wait_idle();
    run_cycles(40);
    apb_expect(REG_STALE_COUNT, 32'h2, 32'hFFFF_FFFF);

    // a core reset in the middle of the drain of another keeps the epoch
    core_reset_pulse(60.0);
    run_cycles(800);
    if (ports_open) fail("ports open 800 cycles after a core reset, inside the drain");
    core_reset_pulse(60.0);
    wait_open();
    stale_epoch_responses();

    // two resets in succession with memory reads outstanding
    mem_read_latency_min = 500;
    mem_read_latency_max = 700;
    for (int i = 0; i < 40; i++) send(line_read(i % 8, make_line(30'hB20 + i, 8'hD0 + i % 4)));
    run_cycles(100);
    core_reset_pulse(60.0);
    run_cycles(100);
    core_reset_pulse(60.0);
    wait_open();
    mem_read_latency_min = 12;
    mem_read_latency_max = 40;
    for (int i = 0; i < 40; i++) send(line_read(i % 8, make_line(30'hB40 + i, 8'hD0 + i % 4)));
    wait_idle();

    // a reset between the two beats of a memory write
    mem_hold_second_beat = 1;
    send(full_write(8'h03, make_line(30'hB60, 8'hE0)));
    while (!mem_holding) @(posedge clk);
    run_cycles(3);
    assert_core_reset();
    mem_hold_second_beat = 0;
    run_cycles(50);
    release_core_reset();
    wait_open();
    for (int i = 0; i < 8; i++) send(full_write(8'h03, make_line(30'hB60 + i, 8'hE0)));
    for (int i = 0; i < 8; i++) send(line_read(8'h04, make_line(30'hB60 + i, 8'hE0)));
    wait_idle();

    // a reset between the two beats of an AXI write
    w_hold_second_beat = 1;
    send(full_write(8'h05, make_line(30'hB70, 8'hE1)));
    while (!w_holding) @(posedge clk);
    run_cycles(3);
    assert_core_reset();
    w_hold_second_beat = 0;
    run_cycles(50);
    release_core_reset();
    wait_open();
    for (int i = 0; i < 8; i++) send(partial_write(8'h05, make_line(30'hB70 + i, 8'hE1)));
    for (int i = 0; i < 8; i++) send(line_read(8'h06, make_line(30'hB70 + i, 8'hE1)));
    wait_idle();

    // registers read in a core reset
    stale_count_in_core_reset();
    ecc_logs_in_core_reset();
    finish_run();
  endtask

  // ==========================================================================
  // Run apb_reset
  // ==========================================================================

  // enables as the core holds them
  task automatic check_enables(logic [31:0] control, logic [29:0] tag, string what);
    int acknowledged;
    int answered;

    acknowledged = updates_done;
    answered     = writes_answered;
    update(UPDATE_ADD_SHARER, 5, make_line(tag, 8'h38));
    send(full_write(8'h0C, make_line(tag, 8'h39)));
    run_cycles(400);
    if (control[0] && writes_answered == answered)
      fail($sformatf("AXI write not answered 400 cycles after %s, with axi_enable expected 1", what));
    if (!control[0] && writes_answered != answered)
      fail($sformatf("AXI write answered after %s, with axi_enable expected 0", what));
    if (control[1] && updates_done == acknowledged)
      fail($sformatf("sibling update not acknowledged 400 cycles after %s, with coh_enable expected 1", what));
    if (!control[1] && updates_done != acknowledged)
      fail($sformatf("sibling update acknowledged after %s, with coh_enable expected 0", what));
  endtask

  // A CTRL write of 1 in a core reset leaves its request held, and an APB
  // reset takes effect at pclk edge T after the release of rst_n. Of the
  // next three clk edges the third is the core's first out of reset. T lies
  // between edges 1 and 3, where the core must still take 1, or some pclk
  // cycles earlier, where it takes nothing and fetches the reset value.
  task automatic apb_reset_at_fetch(int pclk_earlier, logic [31:0] expected);
    realtime     target;
    realtime     taken;
    realtime     edges [3];
    logic [31:0] value;
    bit          reached;
    string       what;

    what = pclk_earlier == 0 ? "an APB reset between the core's first clk edges after its reset"
                             : $sformatf("an APB reset %0d pclk cycles before the core's first clk edge after its reset", pclk_earlier);

    // RX_CREDITS at its reset value, so either fetch takes the same
    // credits, and no handshake left in flight for the reset to hold
    apb_write(REG_RX_CREDITS, RX_CREDITS_RESET);
    value = 0;
    for (int i = 0; i < 30 && !value[1]; i++) apb_read(REG_STATUS, value);
    assert_core_reset();
    run_cycles(100);
    apb_write(REG_CTRL, 32'h1);
    run_cycles(600);

    // rst_n rises one and a half clk periods before T
    @(posedge pclk);
    target = $realtime + 60.0;
    fork
      begin
        #(target - 1.5 * period_ns - $realtime);
        release_core_reset();
        for (int k = 0; k < 3; k++) begin
          @(posedge clk);
          edges[k] = $realtime;
        end
      end
      begin
        #(target - 10.0 * pclk_earlier - 0.5 - $realtime);
        presetn = 1'b0;
        @(posedge pclk);
        taken = $realtime;
        #(RESET_MIN_NS + 9.0);
        presetn = 1'b1;
      end
    join
    reached = pclk_earlier == 0 ? edges[0] < taken && taken < edges[2] : taken < edges[0];
    if (!reached)
      fail($sformatf("%s: APB reset took effect at %0.3f ns, clk edges after the release at %0.3f, %0.3f and %0.3f ns",
                     what, taken, edges[0], edges[1], edges[2]));

    // the word the core took, reloaded after the APB reset
    wait_open();
    apb_read(REG_CTRL, value);
    if (value != expected)
      fail($sformatf("CTRL reads %h after %s, expected %h", value, what, expected));
    for (int i = 0; i < 30 && !value[1]; i++) apb_read(REG_STATUS, value);
    if (!value[1]) fail($sformatf("STATUS config_synced still 0 thirty reads after %s", what));

    check_enables(expected, 30'hC30 + pclk_earlier, what);
    apb_write(REG_CTRL, 32'h3);
    wait_idle();
  endtask

  // An APB reset asserted 1.0 ns after rst_n rises counts as asserted
  // together with the core reset, yet the RX_CREDITS write made in the core
  // reset is still in flight. The core takes that word within its release,
  // so both sides hold it, with the ECC_INJECT way and bit written before.
  // rst_n rises 1.1 to 2.3 ns before pclk edge T, where the APB reset takes
  // effect ahead of the core's third clk edge.
  task automatic apb_reset_in_core_release();
    localparam logic [31:0] HELD_INJECT     = (5 << 8) | (9 << 2);
    localparam logic [31:0] HELD_RX_CREDITS = 32'h0001_0101;

    realtime     target;
    realtime     asserted;
    realtime     taken;
    realtime     edges [3];
    logic [31:0] value;
    apb_access_t result;
    bit          in_reset;
    int          req_pulses;
    int          rsp_pulses;
    int          dat_pulses;
    int          req_expected;
    int          rsp_expected;
    int          dat_expected;
    string       what;

    what = "an APB reset 1.0 ns after the release of a core reset, with an RX_CREDITS write in flight";

    // Arm stays clear, so the way stays in ECC_INJECT with no injection.
    apb_write(REG_ECC_INJECT, HELD_INJECT);
    wait_config_synced(1, "the ECC_INJECT write");

    // core reset of the minimum length, placed against pclk edge T
    @(posedge pclk);
    target = $realtime + 80.0;
    while ($realtime + 1.3 * period_ns + RESET_MIN_NS < target - 2.3) @(posedge clk);
    fork
      begin
        assert_core_reset();
        #(RESET_MIN_NS);
        release_core_reset();
        for (int k = 0; k < 3; k++) begin
          @(posedge clk);
          edges[k] = $realtime;
        end
        count_initial_credits(req_pulses, rsp_pulses, dat_pulses);
      end

      // RX_CREDITS write answered inside the core reset
      begin
        wait (!rst_n);
        access_in_core_reset(1, REG_RX_CREDITS, HELD_RX_CREDITS, result, in_reset);
        if (!in_reset)
          fail($sformatf("%s: the RX_CREDITS write %s only after rst_n rose", what, result.aborted ? "was aborted" : "completed"));
      end

      // APB reset inside the core synchronizer's release
      begin
        wait (!rst_n);
        wait (rst_n);
        #1.0;
        asserted = $realtime;
        presetn  = 1'b0;
        @(posedge pclk);
        taken = $realtime;
        #(asserted + RESET_MIN_NS - $realtime);
        presetn = 1'b1;
      end
    join
    if (!(edges[0] < taken && taken < edges[2]))
      fail($sformatf("%s: APB reset took effect at %0.3f ns, clk edges after the release at %0.3f, %0.3f and %0.3f ns",
                     what, taken, edges[0], edges[1], edges[2]));

    // the word in flight, on both sides
    req_expected = credit_limit(HELD_RX_CREDITS[3:0], REQ_RX_BUFFER);
    rsp_expected = credit_limit(HELD_RX_CREDITS[19:16], RSP_RX_BUFFER);
    dat_expected = credit_limit(HELD_RX_CREDITS[11:8], DAT_RX_BUFFER);
    if (req_pulses != req_expected || rsp_pulses != rsp_expected || dat_pulses != dat_expected)
      fail($sformatf("%0d coh_req, %0d coh_rsp and %0d coh_dat rx credits after %s, expected the written fields %0d, %0d and %0d",
                     req_pulses, rsp_pulses, dat_pulses, what, req_expected, rsp_expected, dat_expected));
    wait_open();
    apb_read(REG_RX_CREDITS, value);
    if (value != HELD_RX_CREDITS)
      fail($sformatf("RX_CREDITS reads %h after %s, expected the word in flight %h", value, what, HELD_RX_CREDITS));
    apb_read(REG_ECC_INJECT, value);
    if (value != HELD_INJECT)
      fail($sformatf("ECC_INJECT reads %h after %s, expected the way and bit written before %h", value, what, HELD_INJECT));
    apb_read(REG_CTRL, value);
    if (value != CTRL_RESET)
      fail($sformatf("CTRL reads %h after %s, expected the reset value %h", value, what, CTRL_RESET));
    wait_config_synced(1, what);

    // The scoreboard clears the expected epoch for the two resets together,
    // and the tags of this traffic are checked against it.
    check_enables(CTRL_RESET, 30'hC3A, what);

    // configuration of the rest of the run
    apb_write(REG_ECC_INJECT, 32'h0);
    apb_write(REG_RX_CREDITS, RX_CREDITS_RESET);
    apb_write(REG_CTRL, CTRL_RESET);
    wait_config_synced(1, "the ECC_INJECT, RX_CREDITS and CTRL writes");
    wait_idle();
  endtask

  // An APB reset inside a core reset, with no handshake in flight, finds
  // no copy in the core to reload from. The registers must return to their
  // reset values, and the core's fetch takes those.
  task automatic apb_reset_inside_core_reset();
    localparam logic [31:0] HELD_CTRL       = 32'h0000_0000;
    localparam logic [31:0] HELD_RX_CREDITS = 32'h0005_0302;
    localparam logic [31:0] HELD_INJECT     = (5 << 8) | (9 << 2);

    logic [31:0] value;
    int          req_pulses;
    int          rsp_pulses;
    int          dat_pulses;
    string       what;

    what = "an APB reset inside a core reset";

    // Arm stays clear, so the way stays in ECC_INJECT with no injection.
    apb_write(REG_ECC_INJECT, HELD_INJECT);
    apb_write(REG_RX_CREDITS, HELD_RX_CREDITS);
    apb_write(REG_CTRL, HELD_CTRL);
    wait_config_synced(1, "the ECC_INJECT, RX_CREDITS and CTRL writes");
    apb_expect(REG_ECC_INJECT, HELD_INJECT, 32'hFFFF_FFFF);
    apb_expect(REG_RX_CREDITS, HELD_RX_CREDITS, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, HELD_CTRL, 32'hFFFF_FFFF);

    // APB reset with both handshakes of the configuration idle
    assert_core_reset();
    run_cycles(100);
    apb_reset_pulse(RESET_MIN_NS);
    run_cycles(100);
    configured_rx_credits = RX_CREDITS_RESET;
    release_core_reset();

    count_initial_credits(req_pulses, rsp_pulses, dat_pulses);
    if (req_pulses != REQ_RX_BUFFER || rsp_pulses != RSP_RX_BUFFER || dat_pulses != DAT_RX_BUFFER)
      fail($sformatf("%0d coh_req, %0d coh_rsp and %0d coh_dat rx credits after %s, expected the reset fields %0d, %0d and %0d",
                     req_pulses, rsp_pulses, dat_pulses, what, REQ_RX_BUFFER, RSP_RX_BUFFER, DAT_RX_BUFFER));
    wait_open();
    foreach (CONFIG_REGISTERS[i]) begin
      apb_read(CONFIG_REGISTERS[i], value);
      if (value != register_reset_value(CONFIG_REGISTERS[i]))
        fail($sformatf("register %h reads %h after %s, expected the reset value %h",
                       CONFIG_REGISTERS[i], value, what, register_reset_value(CONFIG_REGISTERS[i])));
    end
    wait_config_synced(1, what);
    check_enables(CTRL_RESET, 30'hC38, what);
    apb_write(REG_CTRL, CTRL_RESET);
    wait_idle();
  endtask

  // An APB reset early in a long core reset leaves the core without a copy
  // to reload from. Every register must then answer at once with its reset
  // value, while rst_n is still low.
  task automatic apb_reset_during_core_reset();
    localparam real CORE_RESET_NS = 2000.0;

    apb_access_t result;
    bit          in_reset;
    int          req_pulses;
    int          rsp_pulses;
    int          dat_pulses;
    string       what;

    what = "an APB reset during a core reset";
    fork
      begin
        assert_core_reset();
        #(CORE_RESET_NS);
        configured_rx_credits = RX_CREDITS_RESET;
        release_core_reset();
        count_initial_credits(req_pulses, rsp_pulses, dat_pulses);
      end
      begin
        wait (!rst_n);
        apb_reset_pulse(RESET_MIN_NS);
      end

      // CTRL read queued in the APB reset, then the rest of the map
      begin
        wait (!rst_n);
        wait (!presetn);
        access_in_core_reset(0, REG_CTRL, 32'h0, result, in_reset);
        if (result.read_data != CTRL_RESET)
          fail($sformatf("CTRL reads %h in the core reset after %s, expected the reset value %h", result.read_data, what, CTRL_RESET));
        for (int offset = REG_STATUS; offset <= REG_POISON; offset += 4) begin
          if (!in_reset) begin
            fail($sformatf("%s: the core reset ended before the %s read", what, register_name(offset)));
            break;
          end
          access_in_core_reset(0, offset, 32'h0, result, in_reset);
          if (result.read_data != register_reset_value(offset))
            fail($sformatf("%s reads %h in the core reset after %s, expected the reset value %h",
                           register_name(offset), result.read_data, what, register_reset_value(offset)));
        end
      end
    join

    // opening with the reset configuration
    if (req_pulses != REQ_RX_BUFFER || rsp_pulses != RSP_RX_BUFFER || dat_pulses != DAT_RX_BUFFER)
      fail($sformatf("%0d coh_req, %0d coh_rsp and %0d coh_dat rx credits after %s, expected the reset fields %0d, %0d and %0d",
                     req_pulses, rsp_pulses, dat_pulses, what, REQ_RX_BUFFER, RSP_RX_BUFFER, DAT_RX_BUFFER));
    wait_open();
    wait_config_synced(1, what);
    wait_idle();
  endtask

  task automatic run_apb_reset();
    apb_access_t result;
    int          sent;

    power_on();

    // APB reset during a core reset: reset values at once
    apb_reset_during_core_reset();

    apb_write(REG_RX_CREDITS, 32'h0006_0303);
    apb_write(REG_CTRL, 32'h3);
    run_cycles(40);

    // APB reset in mid-traffic, read in the first cycle after it
    fill_pool(3, 10, 30'hC00, 8'h20);
    fork
      random_traffic(300, 0, 24);
      begin
        run_cycles(200);
        @(posedge pclk);
        #1.3;
        presetn = 1'b0;
        repeat (5) @(posedge pclk);
        apb_transfer(0, REG_RX_CREDITS, 32'h0, 4'h0, result);
        if (result.read_data != 32'h0006_0303)
          fail($sformatf("RX_CREDITS reads %h after the APB reset, expected the core copy 00060303", result.read_data));
      end
      begin
        run_cycles(200);
        @(posedge pclk);
        #1.3;
        repeat (6) @(posedge pclk);
        #2.1;
        presetn = 1'b1;
      end
    join
    apb_expect(REG_CTRL, 32'h3, 32'hFFFF_FFFF);
    apb_expect(REG_STATUS, 32'h1, 32'h1);
    wait_idle();

    // register rules
    apb_transfer(0, 12'h028, 32'h0, 4'h0, result);
    if (!result.error) fail("read of unmapped offset 028 answered without pslverr");
    apb_transfer(1, 12'h100, 32'hFFFF_FFFF, 4'hF, result);
    if (!result.error) fail("write of unmapped offset 100 answered without pslverr");
    apb_transfer(1, REG_RX_CREDITS, 32'h0007_0202, 4'h1, result);
    apb_expect(REG_RX_CREDITS, 32'h0006_0302, 32'hFFFF_FFFF);
    apb_transfer(1, REG_RX_CREDITS, 32'h0005_0101, 4'h6, result);
    apb_expect(REG_RX_CREDITS, 32'h0005_0102, 32'hFFFF_FFFF);
    apb_write(REG_STATUS, 32'h0);
    apb_expect(REG_STATUS, 32'h1, 32'h1);

    // AXI disabled: AW and AR are not taken
    apb_write(REG_CTRL, 32'h2);
    run_cycles(60);
    sent = writes_sent + reads_sent;
    send(full_write(8'h01, make_line(30'hC10, 8'h28)));
    send(line_read(8'h02, make_line(30'hC11, 8'h28)));
    run_cycles(300);
    if (writes_sent + reads_sent != sent) fail("AXI request taken with CTRL.axi_enable clear");
    apb_write(REG_CTRL, 32'h3);
    wait_idle();

    // sibling updates disabled
    apb_write(REG_CTRL, 32'h1);
    run_cycles(60);
    sent = updates_done;
    update(UPDATE_ADD_SHARER, 2, make_line(30'hC12, 8'h28));
    run_cycles(300);
    if (updates_done != sent) fail("sibling update acknowledged with CTRL.coh_enable clear");
    apb_write(REG_CTRL, 32'h3);
    wait_idle();

    // APB reset while the core takes a configuration held over its reset
    apb_reset_at_fetch(0, 32'h1);
    apb_reset_at_fetch(3, CTRL_RESET);

    // APB reset in the core's release: the word in flight on both sides
    apb_reset_in_core_release();

    // APB reset inside a core reset: reset values
    apb_reset_inside_core_reset();

    // both resets: reset values
    both_resets(60.0, 60.0);
    wait_open();
    for (int offset = 0; offset <= REG_POISON; offset += 4)
      if (offset != REG_STATUS)
        apb_expect(offset, register_reset_value(offset), 32'hFFFF_FFFF);
    fill_pool(2, 6, 30'hC20, 8'h30);
    random_traffic(100, 0, 24);
    finish_run();
  endtask

  // ==========================================================================
  // Run reset_min
  // ==========================================================================

  task automatic check_axi_enable(logic [31:0] control);
    int sent;
    sent = writes_sent;
    send(full_write(8'h0E, make_line(30'hD40 + ($urandom % 64), 8'hF0)));
    run_cycles(150);
    if (control[0] && writes_sent == sent) fail($sformatf("CTRL reads %h but AW is not taken", control));
    if (!control[0] && writes_sent != sent) fail($sformatf("CTRL reads %h but AW was taken", control));
    if (!control[0]) begin
      apb_write(REG_CTRL, 32'h3);
      wait_idle();
    end
  endtask

  task automatic run_reset_min();
    logic [31:0] control;
    logic [31:0] next;

    power_on();
    fill_pool(4, 10, 30'hD00, 8'h10);
    randomize_partners();

    // core reset alone, from random traffic
    fork
      random_traffic(150, 5, 24);
      begin
        run_cycles(between(100, 300));
        core_reset_pulse(RESET_MIN_NS);
      end
    join
    wait_open();
    quiet_partners();
    wait_idle();
    randomize_partners();

    // APB reset alone
    apb_write(REG_RX_CREDITS, 32'h0005_0302);
    fork
      random_traffic(150, 5, 24);
      begin
        run_cycles(between(100, 300));
        apb_reset_pulse(RESET_MIN_NS);
      end
    join
    apb_expect(REG_RX_CREDITS, 32'h0005_0302, 32'hFFFF_FFFF);
    wait_idle();

    // both together
    random_traffic(100, 5, 24);
    both_resets(RESET_MIN_NS, RESET_MIN_NS);
    wait_open();
    apb_expect(REG_RX_CREDITS, RX_CREDITS_RESET, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF);
    quiet_partners();
    random_traffic(100, 0, 24);
    wait_idle();

    // an APB reset in each cycle of a configuration transfer
    control = 32'h3;
    for (int offset = 0; offset < 46; offset++) begin
      next = control ^ 32'h1;
      apb_write(REG_CTRL, next);
      run_cycles(offset);
      apb_reset_pulse(RESET_MIN_NS);
      apb_read(REG_CTRL, control);
      if (control != 32'h3 && control != 32'h2) fail($sformatf("CTRL reads %h after an APB reset", control));
      check_axi_enable(control);
      apb_read(REG_CTRL, control);
    end

    // a core reset in each cycle of a configuration transfer
    for (int offset = 0; offset < 46; offset++) begin
      next = control ^ 32'h1;
      apb_write(REG_CTRL, next);
      run_cycles(offset);
      core_reset_pulse(RESET_MIN_NS);
      wait_open();
      apb_read(REG_CTRL, control);
      if (control != next) fail($sformatf("CTRL reads %h after a core reset, written %h", control, next));
      check_axi_enable(control);
      apb_read(REG_CTRL, control);
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run reset_sweep
  // ==========================================================================

  // The offsets span a whole transfer from the cycle its APB access starts.
  // A configuration write takes two pclk for the access, one until the
  // request and one handshake of 46 ns. A status read may first wait for
  // the status handshake in progress, so it takes one more handshake.
  localparam int CONFIG_OFFSETS = 80;
  localparam int STATUS_OFFSETS = 104;
  localparam logic [31:0] SWEEP_RX_CREDITS = 32'h0005_0302;

  logic [11:0] reads_after_reset [$];
  logic [31:0] sweep_control;

  // both resets from the power-up state, for exactly the minimum length
  task automatic power_on_minimum();
    rst_n   = 1'b0;
    presetn = 1'b0;
    fork
      begin
        run_cycles(8);
        reset_acted = 1;
      end
      #(RESET_MIN_NS);
    join
    configured_rx_credits = RX_CREDITS_RESET;
    presetn = 1'b1;
    release_core_reset();
    wait_open();
  endtask

  task automatic apb_issue(bit write, logic [11:0] address, logic [31:0] data);
    apb_access_t access;
    access         = '0;
    access.write   = write;
    access.address = address;
    access.data    = data;
    access.strobe  = write ? 4'hF : 4'h0;
    apb_requests.push_back(access);
  endtask

  task automatic apb_collect(output apb_access_t result);
    for (int i = 0; i < 4000 && apb_results.size() == 0; i++) @(posedge clk);
    if (apb_results.size() == 0) begin
      fail("APB access still unanswered 4000 cycles after a reset");
      $finish;
    end
    result = apb_results.pop_front();
  endtask

  task automatic wait_access_start();
    while (!apb_psel) @(posedge clk);
  endtask

  // The resets are asserted a fraction of a clk period after the edge that
  // ends the given number of cycles. Reads queued while presetn is low start
  // in the first pclk cycle after its release.
  task automatic sweep_reset(int offset, bit core, bit apb);
    run_cycles(offset);
    if (core) begin
      if (apb) configured_rx_credits = RX_CREDITS_RESET;
      assert_core_reset();
    end
    else begin
      @(posedge clk);
      #(period_ns * 0.3);
    end
    if (apb) presetn = 1'b0;
    foreach (reads_after_reset[i]) apb_issue(0, reads_after_reset[i], 32'h0);
    reads_after_reset.delete();
    #(RESET_MIN_NS);
    if (core) release_core_reset();
    if (apb) presetn = 1'b1;
  endtask

  // The snapshot behind STATUS may lag the ports by one handshake.
  task automatic wait_config_synced(logic core_ready, string what);
    logic [31:0] status;
    for (int i = 0; i < 30; i++) begin
      apb_read(REG_STATUS, status);
      if (status[1] && status[0] == core_ready) return;
    end
    fail($sformatf("STATUS reads %h 30 reads after %s, expected config_synced and core_ready %0b",
                   status, what, core_ready));
  endtask

  function automatic string reset_name(bit core, bit apb);
    if (core && apb) return "both resets";
    if (core) return "a core reset";
    return "an APB reset";
  endfunction

  // configuration write: APB to core
  task automatic config_sweep(bit core, bit apb);
    apb_access_t write;
    apb_access_t control;
    apb_access_t credits;
    logic [31:0] next;
    logic [31:0] credits_expected;
    string       what;

    for (int offset = 0; offset < CONFIG_OFFSETS; offset++) begin
      what = $sformatf("%s %0d cycles into a CTRL write", reset_name(core, apb), offset);
      next = sweep_control == 32'h1 ? 32'h2 : 32'h1;
      credits_expected = apb && core ? RX_CREDITS_RESET : configured_rx_credits;
      apb_issue(1, REG_CTRL, next);
      wait_access_start();
      if (apb) begin
        reads_after_reset.push_back(REG_CTRL);
        reads_after_reset.push_back(REG_RX_CREDITS);
      end
      sweep_reset(offset, core, apb);
      apb_collect(write);
      if (write.error) fail($sformatf("CTRL write answered with pslverr in %s", what));
      if (write.aborted && !apb) fail($sformatf("CTRL write aborted by %s", what));

      // the core's copy shows through the reload after an APB reset
      if (!apb) begin
        wait_config_synced(0, what);
        reads_after_reset.push_back(REG_CTRL);
        reads_after_reset.push_back(REG_RX_CREDITS);
        sweep_reset(0, 0, 1);
      end
      apb_collect(control);
      apb_collect(credits);

      if (apb && core) begin
        if (control.read_data != CTRL_RESET)
          fail($sformatf("CTRL reads %h after %s, expected the reset value", control.read_data, what));
      end
      else if (apb) begin
        if (control.read_data != sweep_control && (write.aborted || control.read_data != next))
          fail($sformatf("CTRL reads %h after %s, expected %h%s", control.read_data, what, sweep_control,
                         write.aborted ? "" : $sformatf(" or %h", next)));
      end
      else if (control.read_data != next) begin
        fail($sformatf("CTRL reads %h after an APB reset that follows %s, expected the core to hold %h",
                       control.read_data, what, next));
      end
      if (credits.read_data != credits_expected)
        fail($sformatf("RX_CREDITS reads %h after %s, expected %h", credits.read_data, what, credits_expected));
      sweep_control = control.read_data;

      wait_config_synced(!core, what);
      if (!core) begin
        check_axi_enable(sweep_control);
        apb_read(REG_CTRL, sweep_control);
      end
    end
  endtask

  // status read of an RC register: core to APB
  task automatic status_sweep(bit core, bit apb);
    apb_access_t first;
    apb_access_t second;
    logic [31:0] value;
    int          counted;
    string       what;

    for (int offset = 0; offset < STATUS_OFFSETS; offset++) begin
      what = $sformatf("%s %0d cycles into a STALE_COUNT read", reset_name(core, apb), offset);
      counted = 0;
      if (!core) begin
        injected_responses.push_back({RESPONSE_INVALID, 3'd2, 7'h25, 18'b0});
        injected_responses.push_back({RESPONSE_INVALID, 3'd4, 7'h26, 18'b0});
        counted = 2;
        run_cycles(60);
      end
      apb_issue(0, REG_STALE_COUNT, 32'h0);
      wait_access_start();
      if (apb) reads_after_reset.push_back(REG_STALE_COUNT);
      sweep_reset(offset, core, apb);
      apb_collect(first);
      if (first.error) fail($sformatf("STALE_COUNT read answered with pslverr in %s", what));
      if (first.aborted && !apb) fail($sformatf("STALE_COUNT read aborted by %s", what));
      if (!first.aborted && first.read_data != counted)
        fail($sformatf("STALE_COUNT read across %s returned %0d, expected %0d", what, first.read_data, counted));

      // A read cut by the APB reset may or may not have cleared the count.
      if (apb) begin
        apb_collect(second);
        value = second.read_data;
        if (value != 0 && (core || !first.aborted || value != counted))
          fail($sformatf("STALE_COUNT reads %0d after %s, expected 0%s", value, what,
                         !core && first.aborted ? $sformatf(" or %0d", counted) : ""));
      end
      else begin
        apb_read(REG_STALE_COUNT, value);
        if (value != 0) fail($sformatf("STALE_COUNT reads %0d after %s, expected 0", value, what));
      end

      // every later event counts exactly once
      if (!core) begin
        injected_responses.push_back({RESPONSE_INVALID, 3'd1, 7'h27, 18'b0});
        expect_count(REG_STALE_COUNT, 1, $sformatf("STALE_COUNT after one stale response following %s", what));
      end
    end
  endtask

  task automatic run_reset_sweep();
    power_on_minimum();
    apb_write(REG_RX_CREDITS, SWEEP_RX_CREDITS);
    apb_write(REG_CTRL, 32'h1);
    sweep_control = 32'h1;
    wait_config_synced(1, "the RX_CREDITS and CTRL writes");

    config_sweep(0, 1);
    status_sweep(0, 1);
    config_sweep(1, 0);
    status_sweep(1, 0);
    config_sweep(1, 1);
    status_sweep(1, 1);

    // counting, enables and traffic after the last reset
    apb_write(REG_CTRL, 32'h3);
    wait_config_synced(0, "the last reset");
    core_reset_pulse(RESET_MIN_NS);
    wait_open();
    wait_config_synced(1, "the closing core reset");
    for (int i = 0; i < 3; i++) injected_responses.push_back({RESPONSE_INVALID, 3'd3, 7'h28 + i, 18'b0});
    expect_count(REG_STALE_COUNT, 3, "STALE_COUNT after three stale responses at the end of the sweep");
    check_axi_enable(32'h3);
    fill_pool(2, 6, 30'hD80, 8'h60);
    random_traffic(60, 0, 24);
    finish_run();
  endtask

  // ==========================================================================
  // Run random
  // ==========================================================================

  task automatic run_random();
    power_on();
    for (int phase = 0; phase < 4; phase++) begin
      randomize_partners();
      fill_pool(between(1, 4), between(4, 14), 30'hE00 + phase * 16, $urandom);
      random_traffic(400, 4, between(8, 48));
      if (chance(50)) wait_idle();
    end
    quiet_partners();
    finish_run();
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  string test_name = "workload";
  int    seed      = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload":     begin watchdog_cycles = 60000;  run_workload();     end
      "shared":       begin watchdog_cycles = 60000;  run_shared();       end
      "owner":        begin watchdog_cycles = 60000;  run_owner();        end
      "storm":        begin watchdog_cycles = 80000;  run_storm();        end
      "sibling":      begin watchdog_cycles = 80000;  run_sibling();      end
      "ecc":          begin watchdog_cycles = 60000;  run_ecc();          end
      "backpressure": begin watchdog_cycles = 120000; run_backpressure(); end
      "shapes":       begin watchdog_cycles = 60000;  run_shapes();       end
      "core_reset":   begin watchdog_cycles = 80000;  run_core_reset();   end
      "apb_reset":    begin watchdog_cycles = 60000;  run_apb_reset();    end
      "reset_min":    begin watchdog_cycles = 200000; run_reset_min();    end
      "reset_sweep":  begin watchdog_cycles = 400000; run_reset_sweep();  end
      "random":       begin watchdog_cycles = 120000; run_random();       end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
  end

endmodule
