// ============================================================================
// scoreboard.sv                 port checks across core and APB resets
// ============================================================================

module scoreboard (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  input  logic          s_axi_awready,
  input  logic          s_axi_wready,
  input  logic          s_axi_arready,
  input  logic          s_axi_bvalid,
  input  logic          s_axi_rvalid,
  input  logic          mem_req_valid,
  input  logic          mem_wdata_valid,
  input  logic          mem_rdata_ready,
  input  logic          coh_req_rx_credit,
  input  logic          coh_rsp_rx_credit,
  input  logic          coh_dat_rx_credit,
  input  logic          coh_snp_tx_valid,
  input  logic          coh_rsp_tx_valid,
  input  logic          apb_pready
);

  import io_home_agent_ref::*;
  import agent_bench_pkg::*;

  // ==========================================================================
  // Reset synchronizers and epoch
  // ==========================================================================

  // Both resets are modelled as the core sees them, each through a two-flop
  // synchronizer on clk. An output falls with its pin and rises at the
  // second clk edge after the pin rises, so edges sample it high from the
  // third one on.
  int core_high_edges = 0;
  int apb_high_edges  = 0;
  bit core_synced     = 0;
  bit apb_synced      = 0;
  bit core_was_synced = 0;

  always @(negedge rst_n)   core_high_edges = 0;
  always @(negedge presetn) apb_high_edges  = 0;

  // Both synchronized resets low at one edge clear the epoch and the
  // drain-finished flag. The core's first edge out of reset toggles the
  // epoch if the drain before it had finished.
  always @(posedge clk) begin
    core_synced = rst_n && core_high_edges >= 2;
    apb_synced  = presetn && apb_high_edges >= 2;
    if (!core_synced && !apb_synced) begin
      expected_epoch = 0;
      drain_finished = 0;
    end
    else if (core_synced && !core_was_synced) begin
      if (drain_finished) expected_epoch = !expected_epoch;
      drain_finished = 0;
    end
    core_was_synced = core_synced;

    if (!rst_n) core_high_edges = 0;
    else if (core_high_edges < 2) core_high_edges++;
    if (!presetn) apb_high_edges = 0;
    else if (apb_high_edges < 2) apb_high_edges++;
  end

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // The core counts as in reset until its ports open. Only mem_rdata_ready
  // and the coh_rsp and coh_dat rx credits come up early, for the drain.
  logic   in_reset_before = 1'b1;
  int     reset_edges     = 0;
  bit     apb_reset_seen  = 0;
  bit     apb_in_reset    = 0;
  bit     late_reported   = 0;
  longint released        = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_acted) begin
        if (s_axi_awready)     fail("s_axi_awready high in core reset");
        if (s_axi_wready)      fail("s_axi_wready high in core reset");
        if (s_axi_arready)     fail("s_axi_arready high in core reset");
        if (mem_rdata_ready)   fail("mem_rdata_ready high in core reset");
        if (coh_req_rx_credit) fail("coh_req rx credit in core reset");
        if (coh_rsp_rx_credit) fail("coh_rsp rx credit in core reset");
        if (coh_dat_rx_credit) fail("coh_dat rx credit in core reset");
      end
      if (reset_edges > 0 && reset_acted &&
          (s_axi_bvalid || s_axi_rvalid || mem_req_valid || mem_wdata_valid || coh_snp_tx_valid || coh_rsp_tx_valid))
        fail("a valid output is high after the first clk edge of the core reset");
      reset_edges++;
      if (!presetn) apb_in_reset = 1;
      ports_open      = 0;
      in_reset_before <= 1'b1;
    end
    else begin
      reset_edges = 0;
      if (in_reset_before) begin
        released           = cycle;
        core_release_cycle = cycle;
        apb_reset_seen     = apb_in_reset;
        apb_in_reset       = 0;
        late_reported      = 0;
      end
      in_reset_before <= 1'b0;
      if (!presetn) apb_reset_seen = 1;

      if (!ports_open && (s_axi_awready || s_axi_arready || s_axi_wready || coh_req_rx_credit)) begin
        if (cycle - released < OPEN_CYCLES_MIN)
          fail($sformatf("a request port opened %0d cycles after the core reset, before initialization and drain",
                         cycle - released));
        ports_open       = 1;
        ports_open_cycle = cycle;
        drain_finished   = 1;
      end

      if (!ports_open && reset_acted &&
          (s_axi_bvalid || s_axi_rvalid || mem_req_valid || mem_wdata_valid || coh_snp_tx_valid || coh_rsp_tx_valid))
        fail("a valid output is high before the ports opened");

      // The bound holds for a core reset alone, since the fetch waits for
      // the APB domain to leave its own reset.
      if (!ports_open && !apb_reset_seen && !late_reported && cycle - released > OPEN_CYCLES_MAX + 1) begin
        fail($sformatf("ports still closed %0d cycles after the core reset", cycle - released));
        late_reported = 1;
      end
    end
  end

  // ==========================================================================
  // APB reset
  // ==========================================================================

  always @(posedge pclk) begin
    if (!presetn && reset_acted && apb_pready) fail("apb_pready high in APB reset");
  end

  // ==========================================================================
  // Known control outputs
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && reset_acted) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                      mem_req_valid, mem_wdata_valid, mem_rdata_ready, coh_snp_tx_valid, coh_rsp_tx_valid,
                      coh_req_rx_credit, coh_rsp_rx_credit, coh_dat_rx_credit}))
        fail("control output unknown after reset");
    end
  end

endmodule
