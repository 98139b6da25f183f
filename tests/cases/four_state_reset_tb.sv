// ============================================================================
// four_state_reset_tb.sv         power-on reset with unknown-output check
// ============================================================================

`timescale 1ns/1ps

module four_state_reset_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  // clocks of unrelated phase, resets at their minimum length
  localparam realtime CORE_PERIOD    = 1.176;
  localparam realtime APB_PERIOD     = 10.0;
  localparam realtime APB_OFFSET     = 3.3;
  localparam realtime RESET_LENGTH   = 51.0;
  localparam int      SETTLE_EDGES   = 2;
  localparam int      RELEASE_EDGES  = 2;
  localparam int      OPEN_TIMEOUT   = 2000;
  localparam int      MARGIN_CYCLES  = 200;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic          clk;
  logic          rst_n;
  logic          pclk;
  logic          presetn;
  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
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
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = !clk;
  end

  initial begin
    pclk = 1'b0;
    #(APB_OFFSET);
    forever #(APB_PERIOD / 2) pclk = !pclk;
  end

  // ==========================================================================
  // Idle inputs
  // ==========================================================================

  // Every input is low, readies included, so no handshake flushes an unknown
  // register.
  initial begin
    scan_en           = 1'b0;
    test_mode         = 1'b0;
    scan_in           = '0;
    s_axi_awid        = '0;
    s_axi_awaddr      = '0;
    s_axi_awlen       = '0;
    s_axi_awsize      = '0;
    s_axi_awburst     = '0;
    s_axi_awlock      = 1'b0;
    s_axi_awcache     = '0;
    s_axi_awprot      = '0;
    s_axi_awqos       = '0;
    s_axi_awregion    = '0;
    s_axi_awvalid     = 1'b0;
    s_axi_wdata       = '0;
    s_axi_wstrb       = '0;
    s_axi_wlast       = 1'b0;
    s_axi_wvalid      = 1'b0;
    s_axi_bready      = 1'b0;
    s_axi_arid        = '0;
    s_axi_araddr      = '0;
    s_axi_arlen       = '0;
    s_axi_arsize      = '0;
    s_axi_arburst     = '0;
    s_axi_arlock      = 1'b0;
    s_axi_arcache     = '0;
    s_axi_arprot      = '0;
    s_axi_arqos       = '0;
    s_axi_arregion    = '0;
    s_axi_arvalid     = 1'b0;
    s_axi_rready      = 1'b0;
    coh_req_rx_flit   = '0;
    coh_req_rx_valid  = 1'b0;
    coh_req_tx_credit = 1'b0;
    coh_snp_rx_flit   = '0;
    coh_snp_rx_valid  = 1'b0;
    coh_snp_tx_credit = 1'b0;
    coh_rsp_rx_flit   = '0;
    coh_rsp_rx_valid  = 1'b0;
    coh_rsp_tx_credit = 1'b0;
    coh_dat_rx_flit   = '0;
    coh_dat_rx_valid  = 1'b0;
    coh_dat_tx_credit = 1'b0;
    mem_req_ready     = 1'b0;
    mem_wdata_ready   = 1'b0;
    mem_rdata_valid   = 1'b0;
    mem_rdata_data    = '0;
    mem_rdata_tag     = '0;
    mem_rdata_last    = 1'b0;
    mem_rdata_error   = 1'b0;
    apb_psel          = 1'b0;
    apb_penable       = 1'b0;
    apb_pwrite        = 1'b0;
    apb_paddr         = '0;
    apb_pwdata        = '0;
    apb_pstrb         = '0;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam int OUTPUTS = 24;

  // Each bus is reduced to one bit, which is unknown when any bit is X or Z.
  logic [0:OUTPUTS-1]  observed;
  logic [0:OUTPUTS-1]  low_in_core_reset;
  logic [0:OUTPUTS-1]  low_in_apb_reset;
  string               names [OUTPUTS];

  assign observed = {
    s_axi_awready,     s_axi_wready,      s_axi_bvalid,      ^s_axi_bresp,
    s_axi_arready,     s_axi_rvalid,      s_axi_rlast,       ^s_axi_rresp,
    coh_req_rx_credit, coh_req_tx_valid,  coh_snp_rx_credit, coh_snp_tx_valid,
    coh_rsp_rx_credit, coh_rsp_tx_valid,  coh_dat_rx_credit, coh_dat_tx_valid,
    mem_req_valid,     mem_req_write,     mem_wdata_valid,   mem_wdata_last,
    mem_rdata_ready,   apb_pready,        apb_pslverr,       ^scan_out
  };

  // outputs held low in reset
  assign low_in_core_reset = 24'b1110_1100_1111_1111_1010_1000;
  assign low_in_apb_reset  = 24'b0000_0000_0000_0000_0000_0100;

  initial begin
    names = '{
      "s_axi_awready",     "s_axi_wready",      "s_axi_bvalid",      "s_axi_bresp",
      "s_axi_arready",     "s_axi_rvalid",      "s_axi_rlast",       "s_axi_rresp",
      "coh_req_rx_credit", "coh_req_tx_valid",  "coh_snp_rx_credit", "coh_snp_tx_valid",
      "coh_rsp_rx_credit", "coh_rsp_tx_valid",  "coh_dat_rx_credit", "coh_dat_tx_valid",
      "mem_req_valid",     "mem_req_write",     "mem_wdata_valid",   "mem_wdata_last",
      "mem_rdata_ready",   "apb_pready",        "apb_pslverr",       "scan_out"
    };
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  logic                checking;
  logic                core_held;
  logic                apb_held;
  realtime             check_start;
  int                  checked_cycles;
  logic [0:OUTPUTS-1]  unknown_seen;
  logic [0:OUTPUTS-1]  raised_seen;
  realtime             unknown_time [OUTPUTS];
  int                  unknown_cycles [OUTPUTS];
  realtime             raised_time [OUTPUTS];

  initial begin
    checking       = 1'b0;
    core_held      = 1'b0;
    apb_held       = 1'b0;
    checked_cycles = 0;
    unknown_seen   = '0;
    raised_seen    = '0;
    for (int i = 0; i < OUTPUTS; i++)
      unknown_cycles[i] = 0;
  end

  // Outputs are sampled mid-cycle, on the falling edge of clk, which also
  // sees every pclk cycle about eight times.
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (observed[i] !== 1'b0 && observed[i] !== 1'b1) begin
          if (!unknown_seen[i])
            unknown_time[i] = $realtime;
          unknown_seen[i] = 1'b1;
          unknown_cycles[i]++;
        end
        if (((core_held && low_in_core_reset[i]) || (apb_held && low_in_apb_reset[i])) && observed[i] === 1'b1 && !raised_seen[i]) begin
          raised_seen[i] = 1'b1;
          raised_time[i] = $realtime;
        end
      end
    end
  end

  // ==========================================================================
  // Reset and STATUS polling
  // ==========================================================================

  localparam logic [11:0] STATUS = 12'h004;

  logic     core_ready;
  realtime  ready_time;

  task automatic read_status(output logic [31:0] data);
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_paddr   <= STATUS;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    data = apb_prdata;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    logic [31:0] status;

    // Both resets together are a power-on, asserted for the minimum length.
    rst_n     = 1'b0;
    presetn   = 1'b0;
    core_held = 1'b1;
    apb_held  = 1'b1;

    // The reset values load at the first edge of each clock, because the
    // synchronizers assert asynchronously and every other register resets
    // synchronously. Checking starts at the second pclk edge, which leaves
    // one edge of margin in the APB domain and several in the core.
    repeat (SETTLE_EDGES) @(posedge pclk);
    checking    = 1'b1;
    check_start = $realtime;

    #(RESET_LENGTH - $realtime);
    rst_n    = 1'b1;
    presetn  = 1'b1;
    apb_held = 1'b0;

    // The core leaves reset at the second or third clk edge after rst_n
    // rises, when its synchronizer releases. Readies, credits and valids are
    // held to zero up to the second edge, and the unknown check runs on
    // through the release without a gap.
    repeat (RELEASE_EDGES) @(posedge clk);
    core_held = 1'b0;

    // STATUS is read back to back until core_ready is seen.
    core_ready = 1'b0;
    fork
      begin
        while (!core_ready) begin
          read_status(status);
          if (status[0] === 1'b1) begin
            core_ready = 1'b1;
            ready_time = $realtime;
          end
        end
      end
      begin
        #(OPEN_TIMEOUT * CORE_PERIOD);
      end
    join_any
    disable fork;

    if (core_ready) begin
      $display("core_ready read at %0.3f ns, %0d clk cycles after release", ready_time, $rtoi((ready_time - RESET_LENGTH) / CORE_PERIOD));
      repeat (MARGIN_CYCLES) @(posedge clk);
    end
    @(negedge clk);
    report();
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic report();
    int failures;

    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_seen[i]) begin
        $display("unknown: %-18s first at %0.3f ns, in %0d of %0d cycles", names[i], unknown_time[i], unknown_cycles[i], checked_cycles);
        failures++;
      end
      if (raised_seen[i]) begin
        $display("high in reset: %-18s first at %0.3f ns", names[i], raised_time[i]);
        failures++;
      end
    end
    if (!core_ready) begin
      $display("time-out: STATUS core_ready not read within %0d clk cycles of release", OPEN_TIMEOUT);
      failures++;
    end
    $display("checked %0d clk cycles from %0.3f ns to %0.3f ns", checked_cycles, check_start, $realtime);
    $display("failures: %0d", failures);
  endtask

endmodule
