// ============================================================================
// mesh_stop.sv                  flit links with socket and sibling home models
// ============================================================================

module mesh_stop (
  input  logic          clk,
  input  logic          rst_n,

  output logic [71:0]   coh_req_rx_flit,
  output logic          coh_req_rx_valid,
  input  logic          coh_req_rx_credit,
  input  logic [71:0]   coh_req_tx_flit,
  input  logic          coh_req_tx_valid,
  output logic          coh_req_tx_credit,

  output logic [63:0]   coh_snp_rx_flit,
  output logic          coh_snp_rx_valid,
  input  logic          coh_snp_rx_credit,
  input  logic [63:0]   coh_snp_tx_flit,
  input  logic          coh_snp_tx_valid,
  output logic          coh_snp_tx_credit,

  output logic [31:0]   coh_rsp_rx_flit,
  output logic          coh_rsp_rx_valid,
  input  logic          coh_rsp_rx_credit,
  input  logic [31:0]   coh_rsp_tx_flit,
  input  logic          coh_rsp_tx_valid,
  output logic          coh_rsp_tx_credit,

  output logic [271:0]  coh_dat_rx_flit,
  output logic          coh_dat_rx_valid,
  input  logic          coh_dat_rx_credit,
  input  logic [271:0]  coh_dat_tx_flit,
  input  logic          coh_dat_tx_valid,
  output logic          coh_dat_tx_credit
);

  import io_home_agent_ref::*;
  import agent_bench_pkg::*;

  // ==========================================================================
  // Unused channels
  // ==========================================================================

  assign coh_req_tx_credit = 1'b0;
  assign coh_dat_tx_credit = 1'b0;
  assign coh_snp_rx_flit   = '0;
  assign coh_snp_rx_valid  = 1'b0;

  always @(posedge clk) begin
    if (rst_n && reset_acted) begin
      if (coh_req_tx_valid) fail("flit on coh_req tx, which the agent does not use");
      if (coh_dat_tx_valid) fail("flit on coh_dat tx, which the agent does not use");
      if (coh_snp_rx_credit) fail("credit on coh_snp rx, which the agent does not use");
    end
  end

  // ==========================================================================
  // Scheduled messages
  // ==========================================================================

  // A socket answers a snoop, and the sibling home sends a grant
  // confirmation, some cycles after the event that causes it.
  typedef struct packed {
    longint        due;
    bit            data;
    bit            grant_done;
    bit            current;
    logic [31:0]   response;
    logic [271:0]  beat0;
    logic [271:0]  beat1;
    longint        snooped;
    bit            measured;
    int            socket;
    line_t         line;
  } message_t;

  message_t scheduled [$];
  message_t rsp_queue [$];
  message_t dat_queue [$];

  // ==========================================================================
  // Sibling home state
  // ==========================================================================

  typedef struct packed {
    bit         active;
    logic [3:0] opcode;
    int         socket;
    line_t      line;
    bit         acknowledged;
    logic [6:0] tag;
    longint     grant_due;
  } sibling_update_t;

  sibling_update_t updates [256];
  line_t           seen [$];
  logic [7:0]      next_update_id;
  logic [71:0]     req_queue [$];

  function automatic void line_done(line_t line);
    if (!sibling_busy.exists(line)) return;
    sibling_busy[line]--;
    if (sibling_busy[line] <= 0) sibling_busy.delete(line);
  endfunction

  function automatic bit line_busy(line_t line);
    for (int i = 0; i < 256; i++) if (updates[i].active && updates[i].line == line) return 1;
    return 0;
  endfunction

  function automatic bit update_legal(update_t update);
    logic [42:0] key;
    int          owner;
    key   = copy_key(update.socket, update.line);
    owner = owner_of(update.line);
    if (dirty_anywhere(update.line)) return 0;
    case (update.opcode)
      UPDATE_ADD_SHARER:    return !holds(update.socket, update.line);
      UPDATE_SET_OWNER:     return owner != update.socket;
      UPDATE_REMOVE_SHARER: return copy_of(update.socket, update.line).valid;
      default:              return 0;
    endcase
  endfunction

  // ==========================================================================
  // Snoops from the agent
  // ==========================================================================

  int snp_free_pending;
  int snp_initial_left;

  function automatic void snoop_arrives(logic [63:0] flit);
    logic [3:0]  opcode;
    int          socket;
    logic [6:0]  tag;
    line_t       line;
    logic [42:0] key;
    message_t    message;
    string       problem;
    opcode = flit[63:60];
    socket = flit[59:57];
    tag    = flit[56:50];
    line   = flit[49:10];
    key    = copy_key(socket, line);
    snoops_received++;

    if (flit[9:0] != '0) fail($sformatf("snoop flit %h has non-zero reserved bits", flit));
    if (tag[5:0] >= TRACKER_ENTRIES) fail($sformatf("snoop tag %h names no tracker entry", tag));
    check_epoch("snoop", tag);
    last_snoop_line   = line;
    last_snoop_tag    = tag;
    last_snoop_socket = socket;
    problem = snoop_issued(opcode, socket, tag, line);
    if (problem != "") fail(problem);
    foreach (scheduled[i])
      if (scheduled[i].current && !scheduled[i].grant_done && scheduled[i].socket == socket && scheduled[i].line == line)
        fail($sformatf("second snoop to socket %0d for line %h before its first was answered", socket, line));
    if (copy_of(socket, line).granting)
      fail($sformatf("snoop to socket %0d for line %h reached it ahead of its grant", socket, line));

    message.due        = cycle + between(socket_delay_min, socket_delay_max);
    message.grant_done = 0;
    message.current    = 1;
    message.snooped    = cycle;
    message.measured   = record_round_trips && opcode == SNOOP_INV;
    message.socket     = socket;
    message.line       = line;
    message.response   = {RESPONSE_INVALID, socket[2:0], tag, 18'b0};
    message.data       = 0;
    if (copy_of(socket, line).valid) begin
      copy_t copy;
      copy = copy_of(socket, line);
      if (opcode != SNOOP_INV || copy.dirty) begin
        message.data  = 1;
        message.beat0 = {DATA_OPCODE, socket[2:0], tag, 1'b0, copy.dirty, copy.data[255:0]};
        message.beat1 = {DATA_OPCODE, socket[2:0], tag, 1'b1, copy.dirty, copy.data[511:256]};
      end
      if (opcode != SNOOP_DATA) copies.delete(key);
    end
    else if (opcode != SNOOP_DATA && holds(socket, line)) begin
      copies.delete(key);
    end
    scheduled.push_back(message);
    snoops_pending++;
  endfunction

  // ==========================================================================
  // Update acknowledgments from the agent
  // ==========================================================================

  int rsp_free_pending;
  int rsp_initial_left;

  function automatic void acknowledgment_arrives(logic [31:0] flit);
    logic [7:0] id;
    logic [6:0] tag;
    string      problem;
    id  = flit[27:20];
    tag = flit[19:13];
    if (flit[31:28] != RESPONSE_UPDATE_ACK) begin
      fail($sformatf("coh_rsp tx flit %h is no UpdAck", flit));
      return;
    end
    if (flit[12:0] != '0) fail($sformatf("UpdAck flit %h has non-zero reserved bits", flit));
    if (tag[5:0] >= TRACKER_ENTRIES) fail($sformatf("UpdAck tag %h names no tracker entry", tag));
    check_epoch("UpdAck", tag);
    if (!updates[id].active || updates[id].acknowledged) begin
      fail($sformatf("UpdAck for update %h, which is not pending", id));
      return;
    end
    updates[id].acknowledged = 1;
    updates[id].tag          = tag;
    last_update_ack          = cycle;
    problem = update_acknowledged(updates[id].opcode, updates[id].socket, tag, updates[id].line);
    if (problem != "") fail(problem);

    if (updates[id].opcode == UPDATE_REMOVE_SHARER) begin
      line_done(updates[id].line);
      updates[id].active = 0;
      updates_pending--;
      updates_done++;
    end
    else begin
      copy_t       copy;
      logic [42:0] key;
      int          previous;
      key      = copy_key(updates[id].socket, updates[id].line);
      previous = owner_of(updates[id].line);
      for (int s = 0; s < SOCKETS; s++) begin
        if (updates[id].opcode == UPDATE_SET_OWNER && s != updates[id].socket && holds(s, updates[id].line)) begin
          if (!copy_of(s, updates[id].line).granting)
            fail($sformatf("SetOwner of line %h acknowledged while socket %0d still holds it", updates[id].line, s));
        end
      end
      if (updates[id].opcode == UPDATE_ADD_SHARER && previous >= 0)
        copies[copy_key(previous, updates[id].line)].owner = 0;
      copy.valid    = 0;
      copy.granting = 1;
      copy.owner    = updates[id].opcode == UPDATE_SET_OWNER;
      copy.dirty    = 0;
      copy.data     = coherent_value(updates[id].line);
      copies[key]   = copy;
      updates[id].grant_due = cycle + between(grant_delay_min, grant_delay_max);
    end
  endfunction

  // ==========================================================================
  // Data flit pairs
  // ==========================================================================

  int           dat_second_pending;
  longint       dat_second_due;
  message_t     dat_in_progress;

  // ==========================================================================
  // Main process
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      coh_req_rx_valid  <= 1'b0;
      coh_rsp_rx_valid  <= 1'b0;
      coh_dat_rx_valid  <= 1'b0;
      coh_snp_tx_credit <= 1'b0;
      coh_rsp_tx_credit <= 1'b0;
      rx_credits_req     = 0;
      rx_credits_rsp     = 0;
      rx_credits_dat     = 0;
      tx_credits_snp    = 0;
      tx_credits_rsp    = 0;
      snp_free_pending   = 0;
      rsp_free_pending   = 0;
      snp_initial_left   = snp_tx_credits;
      rsp_initial_left   = rsp_tx_credits;
      if (dat_second_pending != 0) dat_queue.push_front(dat_in_progress);
      dat_second_pending = 0;
      req_queue.delete();
      for (int i = 0; i < 256; i++) updates[i].active = 0;
      sibling_busy.delete();
      updates_pending = 0;
      // responses already in flight from sockets still arrive after the reset
      foreach (scheduled[i]) scheduled[i].current = 0;
      for (int i = scheduled.size() - 1; i >= 0; i--) if (scheduled[i].grant_done) scheduled.delete(i);
      for (int i = rsp_queue.size() - 1; i >= 0; i--) if (rsp_queue[i].grant_done) rsp_queue.delete(i);
      foreach (rsp_queue[i]) rsp_queue[i].current = 0;
      foreach (dat_queue[i]) dat_queue[i].current = 0;
    end
    else begin
      // ----------------------------------------------------------------------
      // Credits returned by the agent
      // ----------------------------------------------------------------------
      if (coh_req_rx_credit) rx_credits_req++;
      if (coh_rsp_rx_credit) rx_credits_rsp++;
      if (coh_dat_rx_credit) rx_credits_dat++;
      if (rx_credits_req > rx_credit_limit_req)
        fail($sformatf("coh_req rx credits %0d exceed the %0d configured", rx_credits_req, rx_credit_limit_req));
      if (rx_credits_rsp > rx_credit_limit_rsp)
        fail($sformatf("coh_rsp rx credits %0d exceed the %0d configured", rx_credits_rsp, rx_credit_limit_rsp));
      if (rx_credits_dat > rx_credit_limit_dat)
        fail($sformatf("coh_dat rx credits %0d exceed the %0d configured", rx_credits_dat, rx_credit_limit_dat));

      // ----------------------------------------------------------------------
      // Flits from the agent
      // ----------------------------------------------------------------------
      if (coh_snp_tx_valid) begin
        if (tx_credits_snp == 0) fail("snoop sent on coh_snp tx without a credit");
        else tx_credits_snp--;
        snp_free_pending++;
        snoop_arrives(coh_snp_tx_flit);
      end
      if (coh_rsp_tx_valid) begin
        if (tx_credits_rsp == 0) fail("UpdAck sent on coh_rsp tx without a credit");
        else tx_credits_rsp--;
        rsp_free_pending++;
        acknowledgment_arrives(coh_rsp_tx_flit);
      end

      // ----------------------------------------------------------------------
      // Credits returned to the agent
      // ----------------------------------------------------------------------
      coh_snp_tx_credit <= 1'b0;
      coh_rsp_tx_credit <= 1'b0;
      if (snp_initial_left > 0) begin
        snp_initial_left--;
        tx_credits_snp++;
        coh_snp_tx_credit <= 1'b1;
      end
      else if (snp_free_pending > 0 && chance(mesh_free_percent)) begin
        snp_free_pending--;
        tx_credits_snp++;
        coh_snp_tx_credit <= 1'b1;
      end
      if (rsp_initial_left > 0) begin
        rsp_initial_left--;
        tx_credits_rsp++;
        coh_rsp_tx_credit <= 1'b1;
      end
      else if (rsp_free_pending > 0 && chance(mesh_free_percent)) begin
        rsp_free_pending--;
        tx_credits_rsp++;
        coh_rsp_tx_credit <= 1'b1;
      end

      // ----------------------------------------------------------------------
      // Grants reach their sockets
      // ----------------------------------------------------------------------
      for (int i = 0; i < 256; i++) begin
        if (updates[i].active && updates[i].acknowledged && updates[i].grant_due <= cycle) begin
          logic [42:0] key;
          message_t    message;
          key = copy_key(updates[i].socket, updates[i].line);
          if (holds(updates[i].socket, updates[i].line)) begin
            copies[key].valid    = 1;
            copies[key].granting = 0;
          end
          message.due        = cycle + 1;
          message.data       = 0;
          message.grant_done = 1;
          message.current    = 1;
          message.measured   = 0;
          message.snooped    = cycle;
          message.socket     = updates[i].socket;
          message.line       = updates[i].line;
          message.response   = {RESPONSE_GRANT_DONE, updates[i].socket[2:0], updates[i].tag, 18'b0};
          scheduled.push_back(message);
          line_done(updates[i].line);
          updates[i].active = 0;
          updates_pending--;
          updates_done++;
        end
      end

      // ----------------------------------------------------------------------
      // Injected responses
      // ----------------------------------------------------------------------
      while (injected_responses.size() > 0) begin
        message_t message;
        message            = '0;
        message.response   = injected_responses.pop_front();
        message.current    = 1;
        rsp_queue.push_back(message);
      end

      // ----------------------------------------------------------------------
      // Due messages join their channels
      // ----------------------------------------------------------------------
      for (int i = 0; i < scheduled.size(); i++) begin
        if (scheduled[i].due <= cycle) begin
          if (scheduled[i].data) dat_queue.push_back(scheduled[i]);
          else rsp_queue.push_back(scheduled[i]);
          if (!scheduled[i].grant_done) snoops_pending--;
          scheduled.delete(i);
          i--;
        end
      end

      // ----------------------------------------------------------------------
      // Sibling updates leave
      // ----------------------------------------------------------------------
      if (update_requests.size() > 0 && updates_pending < 200) begin
        seen.delete();
        for (int i = 0; i < update_requests.size() && i < 8; i++) begin
          update_t update;
          bit      blocked;
          update  = update_requests[i];
          blocked = line_busy(update.line) && !same_line_updates;
          foreach (seen[j]) if (seen[j] == update.line) blocked = 1;
          if (!blocked) begin
            update_requests.delete(i);
            if (!update_legal(update)) begin
              updates_dropped++;
            end
            else begin
              while (updates[next_update_id].active) next_update_id++;
              updates[next_update_id].active       = 1;
              updates[next_update_id].opcode       = update.opcode;
              updates[next_update_id].socket       = update.socket;
              updates[next_update_id].line         = update.line;
              updates[next_update_id].acknowledged = 0;
              if (sibling_busy.exists(update.line)) sibling_busy[update.line]++;
              else sibling_busy[update.line] = 1;
              if (update.opcode == UPDATE_REMOVE_SHARER) copies.delete(copy_key(update.socket, update.line));
              req_queue.push_back({update.opcode, update.socket[2:0], next_update_id, update.line, 17'b0});
              next_update_id++;
              updates_pending++;
              updates_sent++;
            end
            break;
          end
          seen.push_back(update.line);
        end
      end

      // ----------------------------------------------------------------------
      // Flits into the agent
      // ----------------------------------------------------------------------
      coh_req_rx_valid <= 1'b0;
      if (req_queue.size() > 0 && rx_credits_req > 0) begin
        coh_req_rx_flit  <= req_queue.pop_front();
        coh_req_rx_valid <= 1'b1;
        rx_credits_req--;
        last_update_sent = cycle;
      end

      coh_rsp_rx_valid <= 1'b0;
      if (rsp_queue.size() > 0 && rx_credits_rsp > 0) begin
        message_t message;
        message = rsp_queue.pop_front();
        coh_rsp_rx_flit  <= message.response;
        coh_rsp_rx_valid <= 1'b1;
        rx_credits_rsp--;
        if (message.measured && message.current) begin
          round_trips++;
          round_trip_sum += cycle + 1 - message.snooped;
        end
      end

      coh_dat_rx_valid <= 1'b0;
      if (dat_second_pending != 0 && rx_credits_dat > 0 && cycle >= dat_second_due) begin
        coh_dat_rx_flit    <= dat_in_progress.beat1;
        coh_dat_rx_valid   <= 1'b1;
        rx_credits_dat--;
        dat_second_pending = 0;
      end
      else if (dat_second_pending == 0 && dat_queue.size() > 0 && rx_credits_dat > 0) begin
        message_t message;
        message = dat_queue.pop_front();
        coh_dat_rx_flit    <= message.beat0;
        coh_dat_rx_valid   <= 1'b1;
        rx_credits_dat--;
        dat_in_progress    = message;
        dat_second_pending = 1;
        dat_second_due     = cycle + 1 + dat_gap_cycles;
      end
    end
  end

  always @(posedge clk)
    mesh_busy = scheduled.size() + rsp_queue.size() + dat_queue.size() + req_queue.size() + dat_second_pending;

  initial next_update_id = 8'h00;

endmodule
