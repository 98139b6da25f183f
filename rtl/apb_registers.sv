// ============================================================================
// apb_registers.sv               APB slave and register file
// ============================================================================

module apb_registers (
  input  logic          pclk,
  input  logic          apb_rst_n,
  input  logic          core_rst_n_apb,

  // APB slave
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  input  logic [3:0]    apb_pstrb,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // configuration to the core
  output logic          config_request,
  output logic [1:0]    config_ctrl,
  output logic [11:0]   config_rx_credits,
  output logic          config_inject,
  output logic          config_inject_double,
  output logic [5:0]    config_inject_bit,
  output logic [2:0]    config_inject_way,
  input  logic          config_acknowledge,

  // status from the core
  output logic          status_request,
  output logic [2:0]    status_clear,
  input  logic          status_acknowledge,
  input  logic          status_cfg_valid,
  input  logic          status_core_ready,
  input  logic [1:0]    status_ctrl,
  input  logic [11:0]   status_rx_credits,
  input  logic [10:0]   status_inject,
  input  logic [15:0]   status_ce_count,
  input  logic [10:0]   status_ce_log,
  input  logic [15:0]   status_ue_count,
  input  logic [10:0]   status_ue_log,
  input  logic [15:0]   status_stale_count,
  input  logic          status_poison
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  localparam logic [9:0] CTRL         = 10'h000;
  localparam logic [9:0] STATUS       = 10'h001;
  localparam logic [9:0] RX_CREDITS   = 10'h002;
  localparam logic [9:0] ECC_INJECT   = 10'h003;
  localparam logic [9:0] ECC_CE_COUNT = 10'h004;
  localparam logic [9:0] ECC_CE_LOG   = 10'h005;
  localparam logic [9:0] ECC_UE_COUNT = 10'h006;
  localparam logic [9:0] ECC_UE_LOG   = 10'h007;
  localparam logic [9:0] STALE_COUNT  = 10'h008;
  localparam logic [9:0] POISON       = 10'h009;

  logic [9:0]  word;
  logic        access;
  logic        mapped;
  logic        config_register;
  logic [2:0]  read_clear;
  logic        apb_pready_q;

  assign word = apb_paddr[11:2];
  assign access = apb_psel && apb_penable && !apb_pready_q;
  assign mapped = (word <= POISON) && (apb_paddr[1:0] == 2'd0);
  assign config_register = (word == CTRL) || (word == RX_CREDITS) || (word == ECC_INJECT);
  assign read_clear[0] = (word == ECC_CE_COUNT);
  assign read_clear[1] = (word == ECC_UE_COUNT);
  assign read_clear[2] = (word == STALE_COUNT);

  // ==========================================================================
  // Handshake state
  // ==========================================================================

  logic  config_idle;
  logic  config_start;
  logic  config_dirty;
  logic  inject_request;
  logic  inject_in_flight;
  logic  status_idle;
  logic  status_done;
  logic  status_fresh;
  logic  loaded;
  logic  clear_wanted;
  logic  clear_in_flight;
  logic  clear_done;
  logic  config_held;
  logic  status_held;
  logic  core_down;

  logic  reload_reset;

  assign config_idle = !config_request && !config_acknowledge;
  assign config_start = config_idle && config_dirty && loaded;
  assign inject_in_flight = inject_request || (config_inject && !config_idle);
  assign status_idle = !status_request && !status_acknowledge;
  assign status_done = status_request && status_acknowledge;
  assign clear_wanted = access && !apb_pwrite && (read_clear != 3'd0) && !clear_in_flight && !clear_done
                        && !core_down;
  assign config_held = config_request || config_acknowledge;
  assign status_held = status_request || status_acknowledge;

  // After an APB reset during a core reset the core holds no copy, so the
  // registers keep their reset values and answer without a reload.
  assign reload_reset = !loaded && !core_rst_n_apb;

  // ==========================================================================
  // Transfer completion
  // ==========================================================================

  logic  complete;
  logic  write_config;

  // An APB reset alone leaves the core copy in force, so nothing is answered
  // before the first snapshot has reloaded the registers from it. A
  // transfer started during a core reset stays in flight until the core's
  // release, so a configuration write waits for one only while the core
  // can acknowledge it, and a later transfer carries the new values.
  always_comb begin
    complete = 1'b0;
    if (access && loaded) begin
      if (!mapped)
        complete = 1'b1;
      else if (apb_pwrite && config_register)
        complete = config_idle || !core_rst_n_apb;
      else if (!apb_pwrite && (read_clear != 3'd0))
        complete = clear_done || core_down;
      else
        complete = 1'b1;
    end
  end

  assign write_config = complete && mapped && apb_pwrite && config_register;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [1:0]  register_ctrl;
  logic [11:0] register_rx_credits;
  logic        register_inject_double;
  logic [5:0]  register_inject_bit;
  logic [2:0]  register_inject_way;
  logic        inject_arm;
  logic [15:0] ce_count;
  logic [10:0] ce_log;
  logic [15:0] ue_count;
  logic [10:0] ue_log;
  logic [15:0] stale_count;
  logic        poison;
  logic        core_ready;
  logic        core_cfg_valid;

  assign core_down = !core_ready;

  // The registers are copied into the transfer word when a transfer starts,
  // so writes never touch a word that the core may be sampling. The core
  // may still take a word whose request is up, or whose request the
  // synchronizer still shows, so an APB reset leaves the held word alone
  // until its handshake has returned to idle.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      register_ctrl <= 2'b11;
      register_rx_credits <= 12'h844;
      register_inject_double <= 1'b0;
      register_inject_bit <= 6'd0;
      register_inject_way <= 3'd0;
      if (!config_held) begin
        config_ctrl <= 2'b11;
        config_rx_credits <= 12'h844;
        config_inject <= 1'b0;
        config_inject_double <= 1'b0;
        config_inject_bit <= 6'd0;
        config_inject_way <= 3'd0;
      end
      if (!status_held)
        status_clear <= 3'd0;
      inject_arm <= 1'b0;
      config_dirty <= 1'b0;
      inject_request <= 1'b0;
      config_request <= 1'b0;
      status_request <= 1'b0;
      status_fresh <= 1'b0;
      loaded <= 1'b0;
      clear_in_flight <= 1'b0;
      clear_done <= 1'b0;
    end else begin

      // configuration transfer
      if (config_start) begin
        config_request <= 1'b1;
        config_ctrl <= register_ctrl;
        config_rx_credits <= register_rx_credits;
        config_inject <= inject_request;
        config_inject_double <= register_inject_double;
        config_inject_bit <= register_inject_bit;
        config_inject_way <= register_inject_way;
        inject_request <= 1'b0;
        config_dirty <= 1'b0;
      end else if (config_request && config_acknowledge) begin
        config_request <= 1'b0;
      end

      // status transfer, repeated while idle
      if (status_idle) begin
        status_request <= 1'b1;
        status_clear <= clear_wanted ? read_clear : 3'd0;
        status_fresh <= !inject_in_flight;
        clear_in_flight <= clear_wanted;
      end else if (status_done) begin
        status_request <= 1'b0;
        clear_in_flight <= 1'b0;
        clear_done <= clear_in_flight;
        loaded <= 1'b1;
        if (!status_cfg_valid)
          config_dirty <= 1'b1;
        if (!loaded && status_cfg_valid) begin
          register_ctrl <= status_ctrl;
          register_rx_credits <= status_rx_credits;
          inject_arm <= status_inject[0];
          register_inject_double <= status_inject[1];
          register_inject_bit <= status_inject[7:2];
          register_inject_way <= status_inject[10:8];
        end else if (status_fresh && !status_inject[0]) begin
          inject_arm <= 1'b0;
        end
      end
      if (reload_reset)
        loaded <= 1'b1;
      if (complete)
        clear_done <= 1'b0;

      // A read answered from the copy during a core reset no longer waits
      // for the clear that its handshake still carries.
      if (complete && core_down)
        clear_in_flight <= 1'b0;

      // register writes
      if (write_config)
        config_dirty <= 1'b1;
      if (write_config && (word == CTRL) && apb_pstrb[0])
        register_ctrl <= apb_pwdata[1:0];
      if (write_config && (word == RX_CREDITS)) begin
        if (apb_pstrb[0])
          register_rx_credits[3:0] <= apb_pwdata[3:0];
        if (apb_pstrb[1])
          register_rx_credits[7:4] <= apb_pwdata[11:8];
        if (apb_pstrb[2])
          register_rx_credits[11:8] <= apb_pwdata[19:16];
      end
      if (write_config && (word == ECC_INJECT) && apb_pstrb[0]) begin
        register_inject_double <= apb_pwdata[1];
        register_inject_bit <= apb_pwdata[7:2];
      end
      if (write_config && (word == ECC_INJECT) && apb_pstrb[1])
        register_inject_way <= apb_pwdata[10:8];

      // Arm stays set until a snapshot taken after delivery shows the
      // injection applied. Writing zero cannot withdraw a delivered one.
      if (write_config && (word == ECC_INJECT) && apb_pstrb[0] && apb_pwdata[0]) begin
        inject_arm <= 1'b1;
        inject_request <= 1'b1;
        status_fresh <= 1'b0;
      end
    end
  end

  // Snapshots taken from the assertion of rst_n until the ports open hold
  // the core's reset values, so the copy keeps the last one taken before.
  always_ff @(posedge pclk) begin
    if (status_done && (status_core_ready || !loaded)) begin
      ce_count <= status_ce_count;
      ce_log <= status_ce_log;
      ue_count <= status_ue_count;
      ue_log <= status_ue_log;
      stale_count <= status_stale_count;
      poison <= status_poison;
    end else if (reload_reset) begin
      ce_count <= 16'd0;
      ce_log <= 11'd0;
      ue_count <= 16'd0;
      ue_log <= 11'd0;
      stale_count <= 16'd0;
      poison <= 1'b0;
    end
  end

  // A snapshot taken before a core reset may land after its assertion, so
  // the reset wins. The first snapshot after the release is fresh.
  always_ff @(posedge pclk) begin
    if (!core_rst_n_apb) begin
      core_ready <= 1'b0;
      core_cfg_valid <= 1'b0;
    end else if (status_done) begin
      core_ready <= status_core_ready;
      core_cfg_valid <= status_cfg_valid;
    end
  end

  // ==========================================================================
  // Read data and response
  // ==========================================================================

  logic         config_synced;
  logic [31:0]  read_data;

  assign config_synced = core_cfg_valid && !config_dirty && !inject_request && config_idle;

  always_comb begin
    read_data = 32'd0;
    case (word)
      CTRL:         read_data[1:0] = register_ctrl;
      STATUS:       read_data[1:0] = {config_synced, core_ready};
      RX_CREDITS:   read_data = {12'd0, register_rx_credits[11:8], 4'd0, register_rx_credits[7:4], 4'd0, register_rx_credits[3:0]};
      ECC_INJECT:   read_data[10:0] = {register_inject_way, register_inject_bit, register_inject_double, inject_arm};
      ECC_CE_COUNT: read_data[15:0] = ce_count;
      ECC_CE_LOG:   read_data[10:0] = ce_log;
      ECC_UE_COUNT: read_data[15:0] = ue_count;
      ECC_UE_LOG:   read_data[10:0] = ue_log;
      STALE_COUNT:  read_data[15:0] = stale_count;
      POISON:       read_data[0] = poison;
      default:      read_data = 32'd0;
    endcase
  end

  logic  apb_pslverr_q;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_pready_q <= 1'b0;
      apb_pslverr_q <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready_q <= complete;
      apb_pslverr_q <= complete && !mapped;
      if (complete && !apb_pwrite)
        apb_prdata <= read_data;
    end
  end

  assign apb_pready = apb_pready_q && apb_rst_n;
  assign apb_pslverr = apb_pslverr_q;

endmodule
