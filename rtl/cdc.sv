// ============================================================================
// cdc.sv                         configuration and status handshakes
// ============================================================================

module cdc (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          pclk,

  // configuration from the APB domain
  input  logic          config_request,
  input  logic [1:0]    config_ctrl,
  input  logic [11:0]   config_rx_credits,
  input  logic          config_inject,
  input  logic          config_inject_double,
  input  logic [5:0]    config_inject_bit,
  input  logic [2:0]    config_inject_way,
  output logic          config_acknowledge,

  // status to the APB domain
  input  logic          status_request,
  input  logic [2:0]    status_clear,
  output logic          status_acknowledge,
  output logic          status_cfg_valid,
  output logic          status_core_ready,
  output logic [1:0]    status_ctrl,
  output logic [11:0]   status_rx_credits,
  output logic [10:0]   status_inject,
  output logic [15:0]   status_ce_count,
  output logic [10:0]   status_ce_log,
  output logic [15:0]   status_ue_count,
  output logic [10:0]   status_ue_log,
  output logic [15:0]   status_stale_count,
  output logic          status_poison,

  // core copy of the configuration
  output logic          cfg_valid,
  output logic          cfg_axi_enable,
  output logic          cfg_coh_enable,
  output logic [11:0]   cfg_rx_credits,
  output logic          inject_valid,
  output logic          inject_double,
  output logic [5:0]    inject_bit,
  output logic [2:0]    inject_way,
  output logic          clear_ce,
  output logic          clear_ue,
  output logic          clear_stale,

  // core state
  input  logic          core_ready,
  input  logic          inject_pending,
  input  logic [15:0]   ce_count,
  input  logic [10:0]   ce_log,
  input  logic [15:0]   ue_count,
  input  logic [10:0]   ue_log,
  input  logic [15:0]   stale_count,
  input  logic          poison
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic  config_request_sync;
  logic  status_request_sync;
  logic  config_acknowledge_q;
  logic  status_acknowledge_q;

  synchronizer #(.WIDTH(2)) u_request_sync (
    .clk       (clk),
    .data_in   ({status_request, config_request}),
    .data_out  ({status_request_sync, config_request_sync})
  );

  synchronizer #(.WIDTH(2)) u_acknowledge_sync (
    .clk       (pclk),
    .data_in   ({status_acknowledge_q, config_acknowledge_q}),
    .data_out  ({status_acknowledge, config_acknowledge})
  );

  // ==========================================================================
  // Configuration copy
  // ==========================================================================

  // Four-phase handshake. The APB side holds the fields from its request
  // until it has seen the acknowledge fall, so they are sampled here without
  // synchronizers.
  logic  config_capture;

  assign config_capture = config_request_sync && !config_acknowledge_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      config_acknowledge_q <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_axi_enable <= 1'b1;
      cfg_coh_enable <= 1'b1;
      cfg_rx_credits <= 12'h844;
      inject_valid <= 1'b0;
      inject_double <= 1'b0;
      inject_bit <= 6'd0;
      inject_way <= 3'd0;
    end else begin
      if (config_capture)
        config_acknowledge_q <= 1'b1;
      else if (!config_request_sync)
        config_acknowledge_q <= 1'b0;
      if (config_capture) begin
        cfg_valid <= 1'b1;
        cfg_axi_enable <= config_ctrl[0];
        cfg_coh_enable <= config_ctrl[1];
        cfg_rx_credits <= config_rx_credits;
        inject_double <= config_inject_double;
        inject_bit <= config_inject_bit;
        inject_way <= config_inject_way;
      end
      inject_valid <= config_capture && config_inject;
    end
  end

  // ==========================================================================
  // Status snapshot
  // ==========================================================================

  // Counters are cleared in the cycle their snapshot is taken, so no event
  // falls between the value read and the clear.
  logic  status_capture;

  assign status_capture = core_rst_n && status_request_sync && !status_acknowledge_q;
  assign clear_ce = status_capture && status_clear[0];
  assign clear_ue = status_capture && status_clear[1];
  assign clear_stale = status_capture && status_clear[2];

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      status_acknowledge_q <= 1'b0;
    else if (status_capture)
      status_acknowledge_q <= 1'b1;
    else if (!status_request_sync)
      status_acknowledge_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (status_capture) begin
      status_cfg_valid <= cfg_valid;
      status_core_ready <= core_ready;
      status_ctrl <= {cfg_coh_enable, cfg_axi_enable};
      status_rx_credits <= cfg_rx_credits;
      status_inject <= {inject_way, inject_bit, inject_double, inject_pending};
      status_ce_count <= ce_count;
      status_ce_log <= ce_log;
      status_ue_count <= ue_count;
      status_ue_log <= ue_log;
      status_stale_count <= stale_count;
      status_poison <= poison;
    end
  end

endmodule
