// ============================================================================
// conflict_tracker.sv            transaction entries, line order and steering
// ============================================================================

module conflict_tracker #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic          epoch,
  input  logic          draining,
  input  logic          ports_open,
  input  logic          cfg_coh_enable,

  // arbiter
  output logic          slot_claimed,
  output logic          evict_valid,
  output logic          replay_valid,
  output logic          update_valid,
  output logic          entry_free,
  input  logic          grant_evict,
  input  logic          grant_replay,
  input  logic          grant_update,
  input  logic          grant_aw,
  input  logic          grant_ar,

  // AW and AR candidates
  input  logic [39:0]   aw_cand_line,
  input  logic [7:0]    aw_cand_id,
  input  logic          aw_cand_supported,
  output logic          aw_take,
  output logic [5:0]    aw_take_entry,
  input  logic [39:0]   ar_cand_line,
  input  logic [7:0]    ar_cand_id,
  input  logic          ar_cand_start,
  input  logic [7:0]    ar_cand_len,
  input  logic          ar_cand_supported,
  output logic          ar_take,

  // write data and responses
  input  logic          w_done_valid,
  input  logic [5:0]    w_done_entry,
  input  logic          w_done_full,
  output logic          b_valid,
  output logic [7:0]    b_id,
  output logic [1:0]    b_resp,
  input  logic          b_ready,
  output logic          rline_valid,
  output logic          rline_beat,
  output logic [255:0]  rline_data,
  output logic [7:0]    rline_id,
  output logic [7:0]    rline_len,
  output logic          rline_start,
  output logic [1:0]    rline_resp,
  output logic          rline_data_error,
  output logic [5:0]    rline_entry,
  input  logic          rline_ready,
  input  logic          r_done_valid,
  input  logic [5:0]    r_done_entry,

  // sibling updates and acknowledgments
  input  logic          req_head_valid,
  input  logic [71:17]  req_head_flit,
  output logic          req_pop,
  output logic          ack_send_valid,
  output logic [31:0]   ack_send_flit,
  input  logic          ack_send_ready,

  // owner data
  input  logic          dat_head_valid,
  input  logic [271:0]  dat_head_flit,
  output logic          dat_pop,

  // snoop engine
  output logic          job_valid,
  output logic [5:0]    job_entry,
  output logic [7:0]    job_sockets,
  output logic [1:0]    job_opcode,
  output logic          job_data,
  input  logic [5:0]    line_entry,
  output logic [39:0]   line_address,
  input  logic          grant_valid,
  input  logic [5:0]    grant_entry,
  output logic          grant_live,
  output logic          dat_ack_valid,
  output logic [5:0]    dat_ack_entry,
  output logic [2:0]    dat_ack_socket,
  output logic [5:0]    dat_check_entry,
  output logic [2:0]    dat_check_socket,
  input  logic          dat_expected,
  input  logic          data_busy,
  input  logic [5:0]    data_entry,
  input  logic          done_valid,
  input  logic [5:0]    done_entry,
  input  logic          done_data,

  // replay queue
  output logic          push_valid,
  output logic [5:0]    push_entry,
  input  logic          queue_valid,
  input  logic [5:0]    queue_entry,
  output logic          queue_pop,

  // directory pipeline
  output logic          lookup_valid,
  output logic [5:0]    lookup_entry,
  output logic [39:0]   lookup_line,
  output logic          lookup_kill,
  input  logic          result_valid,
  input  logic [5:0]    result_entry,
  input  logic [39:0]   result_line,
  input  logic          result_hit,
  input  logic [2:0]    result_way,
  input  logic [1:0]    result_state,
  input  logic [7:0]    result_sharers,
  input  logic          result_poisoned,
  input  logic          result_free_valid,
  input  logic [2:0]    result_free_way,
  input  logic          result_victim_valid,
  input  logic [29:0]   result_victim_tag,
  output logic          dir_write_valid,
  output logic [7:0]    dir_write_set,
  output logic [2:0]    dir_write_way,
  output logic [1:0]    dir_write_state,
  output logic [7:0]    dir_write_sharers,
  output logic [29:0]   dir_write_tag,

  // memory port
  output logic          mcmd_valid,
  output logic          mcmd_write,
  output logic [39:0]   mcmd_line,
  output logic [6:0]    mcmd_tag,
  output logic          mcmd_src,
  input  logic          mcmd_ready,
  output logic          odat_valid,
  output logic [255:0]  odat_data,
  input  logic          odat_ready,
  input  logic          mdone_valid,
  input  logic [5:0]    mdone_entry,
  input  logic          rdat_valid,
  input  logic [255:0]  rdat_data,
  input  logic [6:0]    rdat_tag,
  input  logic          rdat_last,
  input  logic          rdat_error,
  output logic          rdat_ready,

  // stale responses
  output logic          stale_valid,
  output logic          stale_ready
);

  localparam int ENTRIES      = TRACKER_ENTRIES;
  localparam int EVICT        = TRACKER_ENTRIES - 1;
  localparam int INDEX        = $clog2(TRACKER_ENTRIES);
  localparam int UPDATE_LIMIT = TRACKER_ENTRIES / 2;

  // Tags carry six entry bits. Every array lookup by a tag is guarded by a
  // range check where the tag comes from outside.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [INDEX-1:0] slot(input logic [5:0] entry);
    slot = entry[INDEX-1:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Encodings
  // ==========================================================================

  typedef enum logic [1:0] {
    KIND_WRITE,
    KIND_READ,
    KIND_UPDATE,
    KIND_EVICT
  } kind_t;

  // work step of an entry
  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_SNOOP,
    STEP_OWNER,
    STEP_QUEUE,
    STEP_MEMORY,
    STEP_DONE
  } step_t;

  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_SHARED  = 2'd1;
  localparam logic [1:0] STATE_OWNED   = 2'd2;

  localparam logic [1:0] UPDATE_ADD    = 2'd1;
  localparam logic [1:0] UPDATE_SET    = 2'd2;
  localparam logic [1:0] UPDATE_REMOVE = 2'd3;

  localparam logic [1:0] SNP_INV       = 2'd1;
  localparam logic [1:0] SNP_DATA      = 2'd2;
  localparam logic [1:0] SNP_INV_DATA  = 2'd3;

  localparam logic [1:0] RESP_OKAY     = 2'b00;
  localparam logic [1:0] RESP_SLVERR   = 2'b10;

  function automatic logic [5:0] lowest(input logic [ENTRIES-1:0] vector);
    lowest = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (vector[e]) begin
        lowest = 6'(e);
      end
    end
  endfunction

  function automatic logic [ENTRIES-1:0] first(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] below;
    below = '0;
    for (int e = 1; e < ENTRIES; e++) begin
      below[e] = below[e - 1] | vector[e - 1];
    end
    first = vector & ~below;
  endfunction

  function automatic logic [ENTRIES-1:0] one_hot(input logic valid, input logic [5:0] entry);
    one_hot = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      one_hot[e] = valid && entry == 6'(e);
    end
  endfunction

  // ==========================================================================
  // Entry state
  // ==========================================================================

  // fields loaded at allocation, on gated clocks
  logic [39:0]          line       [ENTRIES];
  logic [7:0]           id         [ENTRIES];
  kind_t                kind       [ENTRIES];
  logic [ENTRIES-1:0]   supported;
  logic [ENTRIES-1:0]   len_one;
  logic [ENTRIES-1:0]   start_lane;

  // order and progress
  logic [ENTRIES-1:0]   valid;
  logic [ENTRIES-1:0]   hold;
  logic [ENTRIES-1:0]   tail;
  logic [ENTRIES-1:0]   started;
  logic [ENTRIES-1:0]   queued;
  logic [ENTRIES-1:0]   wait_line;
  logic [ENTRIES-1:0]   wait_id;
  logic [ENTRIES-1:0]   wait_evict;
  logic [ENTRIES-1:0]   wait_way;
  logic [ENTRIES-1:0]   id_tail;
  logic [5:0]           pred       [ENTRIES];
  logic [5:0]           id_pred    [ENTRIES];
  step_t                step       [ENTRIES];
  logic [ENTRIES-1:0]   data_in;
  logic [ENTRIES-1:0]   full_line;
  logic [ENTRIES-1:0]   owner_write;
  logic [ENTRIES-1:0]   picked;
  logic [ENTRIES-1:0]   ack_sent;
  logic [ENTRIES-1:0]   resp_done;
  logic                 evict_new;
  logic                 evict_freeing;

  // ==========================================================================
  // Candidates of cycle 1
  // ==========================================================================

  // replay candidate, prefetched from the queue with its line
  logic          replay_held;
  logic [5:0]    replay_entry;
  logic [39:0]   replay_line;
  logic          replay_load;

  assign replay_load  = queue_valid && (!replay_held || grant_replay);
  assign queue_pop    = replay_load;
  assign replay_valid = replay_held;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      replay_held <= 1'b0;
    end else if (replay_load) begin
      replay_held <= 1'b1;
    end else if (grant_replay) begin
      replay_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_load) begin
      replay_entry <= queue_entry;
      replay_line  <= line[slot(queue_entry)];
    end
  end

  // sibling update, prefetched from the head of coh_req
  logic          update_held;
  logic [1:0]    update_opcode;
  logic [2:0]    update_socket;
  logic [7:0]    update_id;
  logic [39:0]   update_line;
  logic          update_legal;
  logic          update_load;

  assign update_legal = req_head_flit[71:70] == 2'b00 && req_head_flit[69:68] != 2'b00;
  assign update_load  = req_head_valid && update_legal && cfg_coh_enable && ports_open
                        && (!update_held || grant_update);
  // Updates hold at most half the entries, so AXI requests always find room
  logic [5:0]    update_count;
  logic          update_retire;

  assign update_valid = update_held && update_count < 6'(UPDATE_LIMIT);

  // An unknown update opcode is dropped without taking an entry
  assign req_pop = update_load || (req_head_valid && !update_legal && ports_open);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      update_held <= 1'b0;
    end else if (update_load) begin
      update_held <= 1'b1;
    end else if (grant_update) begin
      update_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (update_load) begin
      update_opcode <= req_head_flit[69:68];
      update_socket <= req_head_flit[67:65];
      update_id     <= req_head_flit[64:57];
      update_line   <= req_head_flit[56:17];
    end
  end

  // eviction in the reserved entry
  assign evict_valid = valid[EVICT] && !started[EVICT] && !wait_line[EVICT];

  // ==========================================================================
  // Release, response and free events
  // ==========================================================================

  logic [ENTRIES-1:0]  release_candidates;
  logic [ENTRIES-1:0]  release_one_hot;
  logic [5:0]          release_entry;
  logic                release_now;
  logic [ENTRIES-1:0]  free_candidates;
  logic [ENTRIES-1:0]  retire_one_hot;
  logic [5:0]          retire_entry;
  logic                retire_now;
  logic                b_handshake;
  logic [5:0]          b_entry;
  logic [ENTRIES-1:0]  b_one_hot;
  logic [ENTRIES-1:0]  r_done_one_hot;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      release_candidates[e] = hold[e] && step[e] == STEP_DONE && (kind[e] != KIND_UPDATE || resp_done[e]);
      free_candidates[e]    = valid[e] && !hold[e] && step[e] == STEP_DONE
                              && (resp_done[e] || kind[e] == KIND_EVICT);
    end
  end

  assign release_now     = release_candidates != '0;
  assign release_entry   = lowest(release_candidates);
  assign release_one_hot = one_hot(release_now, release_entry);
  assign retire_now      = free_candidates != '0;
  assign retire_entry    = lowest(free_candidates);
  assign retire_one_hot  = one_hot(retire_now, retire_entry);
  assign update_retire   = retire_now && kind[slot(retire_entry)] == KIND_UPDATE;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      update_count <= '0;
    end else begin
      update_count <= update_count + 6'(grant_update) - 6'(update_retire);
    end
  end
  assign b_handshake     = b_valid && b_ready;
  assign b_one_hot       = one_hot(b_handshake, b_entry);
  assign r_done_one_hot  = one_hot(r_done_valid, r_done_entry);

  // ==========================================================================
  // Free entry, chosen a cycle ahead
  // ==========================================================================

  logic [5:0]          free_entry;
  logic [ENTRIES-1:0]  free_one_hot;
  logic [ENTRIES-1:0]  unused_entries;
  logic [ENTRIES-1:0]  unused_after;
  logic                allocate;

  assign allocate = grant_aw || grant_ar || grant_update;

  // An entry that retires in this cycle may be chosen for the next one.
  always_comb begin
    unused_entries        = ~valid | retire_one_hot;
    unused_entries[EVICT] = 1'b0;
    unused_after          = unused_entries & ~free_one_hot;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_free   <= 1'b0;
      free_entry   <= '0;
      free_one_hot <= '0;
    end else if (allocate) begin
      entry_free   <= unused_after != '0;
      free_entry   <= lowest(unused_after);
      free_one_hot <= one_hot(unused_after != '0, lowest(unused_after));
    end else begin
      entry_free   <= unused_entries != '0;
      free_entry   <= lowest(unused_entries);
      free_one_hot <= one_hot(unused_entries != '0, lowest(unused_entries));
    end
  end

  assign aw_take       = grant_aw;
  assign aw_take_entry = free_entry;
  assign ar_take       = grant_ar;

  // ==========================================================================
  // Conflict check and allocate-or-park (cycle 1)
  // ==========================================================================

  logic          axi_new;
  logic          evict_admit;

  assign axi_new     = grant_aw || grant_ar;
  assign evict_admit = grant_evict && evict_new;

  // fields of a new request
  logic [39:0]   request_line;
  logic [7:0]    request_id;
  logic          request_supported;
  kind_t         request_kind;

  always_comb begin
    request_line      = aw_cand_line;
    request_id        = aw_cand_id;
    request_supported = aw_cand_supported;
    request_kind      = KIND_WRITE;
    if (grant_ar) begin
      request_line      = ar_cand_line;
      request_id        = ar_cand_id;
      request_supported = ar_cand_supported;
      request_kind      = KIND_READ;
    end else if (grant_update) begin
      request_line      = update_line;
      request_supported = 1'b1;
      request_kind      = KIND_UPDATE;
    end
  end

  // Every candidate register is compared with every entry, and the grant
  // selects the match vectors afterwards. A compare behind the candidate
  // mux does not fit the cycle. Replays skip the check.
  logic [ENTRIES-1:0]  line_open;
  logic [ENTRIES-1:0]  aw_line_match;
  logic [ENTRIES-1:0]  ar_line_match;
  logic [ENTRIES-1:0]  update_line_match;
  logic [ENTRIES-1:0]  evict_line_match;
  logic [ENTRIES-1:0]  aw_id_hit;
  logic [ENTRIES-1:0]  ar_id_hit;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      line_open[e]         = hold[e] && !release_one_hot[e];
      aw_line_match[e]     = line[e] == aw_cand_line;
      ar_line_match[e]     = line[e] == ar_cand_line;
      update_line_match[e] = line[e] == update_line;
      evict_line_match[e]  = line[e] == line[EVICT];
      aw_id_hit[e]         = valid[e] && id_tail[e] && !resp_done[e] && id[e] == aw_cand_id
                             && kind[e] == KIND_WRITE && !b_one_hot[e];
      ar_id_hit[e]         = valid[e] && id_tail[e] && !resp_done[e] && id[e] == ar_cand_id
                             && kind[e] == KIND_READ && !r_done_one_hot[e];
    end
  end

  // line order of a new request
  logic [ENTRIES-1:0]  request_hit;
  logic [ENTRIES-1:0]  request_tail_hit;
  logic                line_conflict;

  assign request_hit      = line_open & (({ENTRIES{grant_aw}} & aw_line_match)
                                       | ({ENTRIES{grant_ar}} & ar_line_match)
                                       | ({ENTRIES{grant_update}} & update_line_match));
  assign request_tail_hit = request_hit & tail;
  assign line_conflict    = request_supported && request_hit != '0;

  // An entry woken into the replay queue cannot be taken out again, so an
  // eviction counts it as active and waits for it.
  logic [ENTRIES-1:0]  evict_hit;
  logic [ENTRIES-1:0]  evict_tail_hit;
  logic [ENTRIES-1:0]  evict_active_hit;
  logic [ENTRIES-1:0]  evict_parked_hit;
  logic                active_conflict;
  logic                parked_conflict;

  assign evict_hit        = line_open & evict_line_match;
  assign evict_tail_hit   = evict_hit & tail;
  assign evict_active_hit = evict_hit & (started | queued);
  assign evict_parked_hit = evict_hit & ~started & ~queued;
  assign active_conflict  = evict_active_hit != '0;
  assign parked_conflict  = evict_parked_hit != '0;

  // ID order over reads (AR) or writes (AW) whose response is not yet sent
  logic [ENTRIES-1:0]  id_hit;
  logic                id_conflict;

  assign id_hit      = grant_ar ? ar_id_hit : aw_id_hit;
  assign id_conflict = id_hit != '0;

  // park decision
  logic          park_new;
  logic          evict_parks;
  logic [5:0]    new_entry;

  assign park_new    = line_conflict || (grant_ar && id_conflict);
  assign evict_parks = active_conflict;
  assign new_entry   = free_entry;

  // chain pointers of the new request
  logic [5:0]    new_pred;
  logic [5:0]    new_id_pred;
  logic [5:0]    evict_pred;

  assign new_pred    = lowest(request_tail_hit);
  assign new_id_pred = lowest(id_hit);
  assign evict_pred  = lowest(evict_active_hit);

  // directory lookup, speculative for new requests
  logic          lookup_new;

  assign lookup_new   = (axi_new && request_supported) || grant_update;
  assign lookup_valid = lookup_new || grant_evict || grant_replay;

  always_comb begin
    lookup_entry = new_entry;
    lookup_line  = request_line;
    if (grant_evict) begin
      lookup_entry = 6'(EVICT);
      lookup_line  = line[EVICT];
    end else if (grant_replay) begin
      lookup_entry = replay_entry;
      lookup_line  = replay_line;
    end
  end

  // pipeline to the decide stage
  logic          stage2_valid;
  logic          stage2_kill;
  logic [5:0]    stage2_entry;
  logic          stage2_update;
  logic [5:0]    stage3_entry;
  logic          stage3_update;
  logic          stage4_update;
  logic [5:0]    stage4_entry;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage2_valid  <= 1'b0;
      stage2_kill   <= 1'b0;
      stage3_update <= 1'b0;
      stage4_update <= 1'b0;
    end else begin
      stage2_valid  <= lookup_valid;
      stage2_kill   <= (lookup_new && park_new) || (evict_admit && evict_parks);
      stage3_update <= stage2_valid && !stage2_kill && stage2_update;
      stage4_update <= stage3_update;
    end
  end

  always_ff @(posedge clk) begin
    stage2_entry  <= lookup_entry;
    stage2_update <= grant_update || (grant_replay && kind[slot(replay_entry)] == KIND_UPDATE);
    stage3_entry  <= stage2_entry;
    stage4_entry  <= stage3_entry;
  end

  assign lookup_kill = stage2_valid && stage2_kill;

  // ==========================================================================
  // Payload RAM
  // ==========================================================================

  // word: [7:0] update id, [10:8] socket, [12:11] update opcode, [20:13] len
  logic          payload_write;
  logic [63:0]   payload_write_data;
  logic          payload_read;
  logic [5:0]    payload_read_entry;
  logic [20:0]   payload_read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:21]  payload_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  assign payload_write      = grant_ar || grant_update;
  assign payload_write_data = {43'd0, ar_cand_len, update_opcode, update_socket, update_id};

  logic [1:0]    decide_update_opcode;
  logic [2:0]    decide_update_socket;

  assign decide_update_opcode = payload_read_data[12:11];
  assign decide_update_socket = payload_read_data[10:8];

  // ==========================================================================
  // Decide (cycle 4)
  // ==========================================================================

  kind_t         decide_kind;
  logic [5:0]    decide_entry;
  logic [7:0]    socket_bit;
  logic [7:0]    other_sharers;
  logic [7:0]    removed_sharers;
  logic          evict_available;
  logic          needs_way;
  logic          way_needed;

  assign decide_entry    = result_entry;
  assign decide_kind     = kind[slot(decide_entry)];
  assign socket_bit      = 8'd1 << decide_update_socket;
  assign other_sharers   = result_sharers & ~socket_bit;
  assign removed_sharers = result_sharers & ~socket_bit;
  assign evict_available = !valid[EVICT] || retire_one_hot[EVICT];
  assign needs_way       = decide_update_opcode != UPDATE_REMOVE && !result_hit && !result_free_valid;
  assign way_needed      = needs_way && result_victim_valid;

  // Eviction turn. Updates that need the eviction entry take it one at a
  // time in the order in which they first asked. The holder's set is
  // reserved, so the way that its eviction frees cannot be taken by a
  // later update of that set.
  logic          turn_valid;
  logic [5:0]    turn_entry;
  logic [7:0]    turn_set;
  logic          turn_owner;
  logic          turn_free;
  logic          set_reserved;
  logic          turn_take;
  logic          turn_end;
  logic          turn_pass;
  logic          way_head_valid;
  logic [5:0]    way_head_entry;

  assign turn_owner   = turn_valid && turn_entry == decide_entry;
  assign turn_free    = !turn_valid && !way_head_valid;
  assign set_reserved = turn_valid && !turn_owner && result_line[9:2] == turn_set
                        && decide_update_opcode != UPDATE_REMOVE && !result_hit;

  logic          decide_write;
  logic [2:0]    decide_write_way;
  logic [1:0]    decide_write_state;
  logic [7:0]    decide_write_sharers;
  logic          decide_job;
  logic [7:0]    decide_job_sockets;
  logic [1:0]    decide_job_opcode;
  logic          decide_job_data;
  logic          decide_memory;
  logic          decide_done;
  logic          decide_evict;
  logic          decide_unstart;
  logic          decide_way_wait;

  always_comb begin
    decide_write         = 1'b0;
    decide_write_way     = result_way;
    decide_write_state   = STATE_INVALID;
    decide_write_sharers = 8'd0;
    decide_job           = 1'b0;
    decide_job_sockets   = result_sharers;
    decide_job_opcode    = SNP_INV;
    decide_job_data      = 1'b0;
    decide_memory        = 1'b0;
    decide_done          = 1'b0;
    decide_evict         = 1'b0;
    decide_unstart       = 1'b0;
    decide_way_wait      = 1'b0;

    case (decide_kind)
      KIND_WRITE: begin
        decide_write = result_hit;
        if (result_poisoned) begin
          decide_job         = 1'b1;
          decide_job_sockets = 8'hff;
          decide_job_opcode  = SNP_INV_DATA;
          decide_job_data    = 1'b1;
        end else if (result_hit && result_sharers != 8'd0) begin
          decide_job      = 1'b1;
          decide_job_data = result_state == STATE_OWNED;
        end else begin
          decide_memory = 1'b1;
        end
      end

      KIND_READ: begin
        if (result_poisoned) begin
          decide_job         = 1'b1;
          decide_job_sockets = 8'hff;
          decide_job_opcode  = SNP_DATA;
          decide_job_data    = 1'b1;
        end else if (result_hit && result_state == STATE_OWNED) begin
          decide_job        = 1'b1;
          decide_job_opcode = SNP_DATA;
          decide_job_data   = 1'b1;
        end else begin
          decide_memory = 1'b1;
        end
      end

      KIND_UPDATE: begin
        if (way_needed || set_reserved) begin
          decide_unstart  = 1'b1;
          decide_way_wait = set_reserved || !(turn_owner || turn_free);
          decide_evict    = !decide_way_wait && evict_available;
        end else begin
          decide_write_way = result_hit ? result_way : result_free_way;
          decide_done      = 1'b1;
          if (result_poisoned) begin
            decide_job         = 1'b1;
            decide_job_sockets = 8'hff;
            decide_job_opcode  = SNP_INV_DATA;
            decide_job_data    = 1'b1;
            decide_done        = 1'b0;
          end
          case (decide_update_opcode)
            UPDATE_ADD: begin
              decide_write         = !needs_way;
              decide_write_state   = STATE_SHARED;
              decide_write_sharers = (result_hit && !result_poisoned) ? result_sharers | socket_bit : socket_bit;
            end
            UPDATE_SET: begin
              decide_write         = !needs_way;
              decide_write_state   = STATE_OWNED;
              decide_write_sharers = socket_bit;
              if (!result_poisoned && result_hit && other_sharers != 8'd0) begin
                decide_job         = 1'b1;
                decide_job_sockets = other_sharers;
                decide_job_data    = result_state == STATE_OWNED;
                decide_done        = 1'b0;
              end
            end
            default: begin
              decide_write         = result_hit;
              decide_write_state   = (removed_sharers == 8'd0 || result_poisoned) ? STATE_INVALID : result_state;
              decide_write_sharers = result_poisoned ? 8'd0 : removed_sharers;
            end
          endcase
        end
      end

      // The victim way stays valid through the snoops, so no other update
      // can take it. A second pass after the snoop work frees it.
      default: begin
        if (evict_freeing || !(result_poisoned || (result_hit && result_sharers != 8'd0))) begin
          decide_write = result_hit;
          decide_done  = 1'b1;
        end else if (result_poisoned) begin
          decide_job         = 1'b1;
          decide_job_sockets = 8'hff;
          decide_job_opcode  = SNP_INV_DATA;
          decide_job_data    = 1'b1;
        end else begin
          decide_job        = 1'b1;
          decide_job_opcode = result_state == STATE_OWNED ? SNP_INV_DATA : SNP_INV;
          decide_job_data   = result_state == STATE_OWNED;
        end
      end
    endcase
  end

  assign job_valid   = result_valid && decide_job;
  assign job_entry   = decide_entry;
  assign job_sockets = decide_job_sockets;
  assign job_opcode  = decide_job_opcode;
  assign job_data    = decide_job_data;

  // Directory write in the slot of cycle 5
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      dir_write_valid <= 1'b0;
    end else begin
      dir_write_valid <= result_valid && decide_write;
    end
  end

  always_ff @(posedge clk) begin
    dir_write_set     <= result_line[9:2];
    dir_write_way     <= decide_write_way;
    dir_write_state   <= decide_write_state;
    dir_write_sharers <= decide_write_sharers;
    dir_write_tag     <= result_line[39:10];
  end

  assign slot_claimed = dir_write_valid;

  // Eviction start in the reserved entry
  logic          evict_start;
  logic [39:0]   evict_line;

  assign evict_start = result_valid && decide_evict;
  assign evict_line  = {result_victim_tag, result_line[9:0]};

  // eviction turn and its queue
  assign turn_take = result_valid && decide_kind == KIND_UPDATE && (way_needed || set_reserved) && !decide_way_wait;
  assign turn_end  = result_valid && decide_kind == KIND_UPDATE && turn_owner && !way_needed;
  assign turn_pass = !turn_valid && way_head_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      turn_valid <= 1'b0;
    end else if (turn_pass || turn_take) begin
      turn_valid <= 1'b1;
    end else if (turn_end) begin
      turn_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (turn_pass) begin
      turn_entry <= way_head_entry;
      turn_set   <= line[slot(way_head_entry)][9:2];
    end else if (turn_take) begin
      turn_entry <= decide_entry;
      turn_set   <= result_line[9:2];
    end
  end

  replay_queue #(
    .DEPTH(UPDATE_LIMIT)
  ) way_queue (
    .clk       (clk),
    .core_rst_n(core_rst_n),
    .push_valid(result_valid && decide_way_wait),
    .push_entry(decide_entry),
    .head_valid(way_head_valid),
    .head_entry(way_head_entry),
    .pop       (turn_pass)
  );

  // ==========================================================================
  // Owner data on coh_dat
  // ==========================================================================

  logic          dat_opcode_ok;
  logic [2:0]    dat_socket;
  logic          dat_epoch_ok;
  logic [5:0]    dat_entry;
  logic          dat_beat;
  logic          dat_dirty;
  logic          dat_live;
  logic          dat_holder;
  kind_t         holder_kind;
  logic          holder_forward;
  logic          forward_command;

  assign dat_opcode_ok    = dat_head_flit[271:268] == 4'd1;
  assign dat_socket       = dat_head_flit[267:265];
  assign dat_epoch_ok     = dat_head_flit[264] == epoch;
  assign dat_entry        = dat_head_flit[263:258];
  assign dat_beat         = dat_head_flit[257];
  assign dat_dirty        = dat_head_flit[256];
  assign dat_check_entry  = dat_entry;
  assign dat_check_socket = dat_socket;
  assign dat_live         = dat_opcode_ok && dat_epoch_ok && dat_expected;
  assign dat_holder       = data_busy && dat_entry == data_entry;
  assign holder_kind      = kind[slot(data_entry)];

  // Dirty data of a full-line write is not needed, so it is dropped. Once
  // its write-back command is made, the whole answer is written back, even
  // if the write's last W beat arrives in between.
  assign holder_forward   = holder_kind == KIND_READ || forward_command
                            || (dat_dirty && !(holder_kind == KIND_WRITE && data_in[slot(data_entry)] && full_line[slot(data_entry)]));

  // forwarding of one data pair of the data-return snoop
  logic          forward_lock;
  logic [2:0]    forward_socket;
  logic          forward_done;

  typedef enum logic [2:0] {
    DAT_DROP,
    DAT_READ_BEAT,
    DAT_OWNER_COMMAND,
    DAT_OWNER_BEAT,
    DAT_STALE
  } dat_action_t;

  dat_action_t   dat_action;

  always_comb begin
    dat_action = DAT_DROP;
    if (ports_open && !dat_live) begin
      dat_action = DAT_STALE;
    end else if (ports_open && dat_holder) begin
      if (dat_beat == 1'b0) begin
        if (!forward_lock && !forward_done && holder_forward) begin
          if (holder_kind == KIND_READ) begin
            dat_action = DAT_READ_BEAT;
          end else if (!forward_command) begin
            dat_action = DAT_OWNER_COMMAND;
          end else begin
            dat_action = DAT_OWNER_BEAT;
          end
        end
      end else if (forward_lock && dat_socket == forward_socket && holder_kind == KIND_READ) begin
        dat_action = DAT_READ_BEAT;
      end else if (forward_lock && dat_socket == forward_socket) begin
        dat_action = DAT_OWNER_BEAT;
      end
    end
  end

  // ==========================================================================
  // Read return steering
  // ==========================================================================

  typedef enum logic [1:0] {
    SOURCE_NONE,
    SOURCE_MEMORY,
    SOURCE_SNOOP
  } source_t;

  source_t       rline_lock;
  logic [5:0]    rdat_entry;
  logic          rdat_live;
  logic          memory_beat;
  logic          snoop_beat;
  logic          error_beat;
  logic          error_held;
  logic [5:0]    error_entry;
  logic [7:0]    error_len;
  logic [7:0]    error_id;
  logic          error_start;
  logic          rline_take;
  logic          rdat_stale;
  logic          dat_stale;

  logic          responses_open;

  assign responses_open = draining || ports_open;
  assign rdat_entry  = rdat_tag[5:0];
  assign rdat_live   = rdat_tag[6] == epoch && rdat_entry < 6'(ENTRIES) && valid[slot(rdat_entry)]
                       && step[slot(rdat_entry)] == STEP_MEMORY && kind[slot(rdat_entry)] == KIND_READ;

  assign snoop_beat  = dat_head_valid && dat_action == DAT_READ_BEAT && rline_lock != SOURCE_MEMORY;
  assign memory_beat = rdat_valid && ports_open && rdat_live && !snoop_beat && rline_lock != SOURCE_SNOOP;
  assign error_beat  = error_held && !snoop_beat && !memory_beat && rline_lock == SOURCE_NONE;

  assign rline_valid = snoop_beat || memory_beat || error_beat;
  assign rline_take  = rline_valid && rline_ready;

  always_comb begin
    rline_entry      = error_entry;
    rline_beat       = 1'b0;
    rline_data       = '0;
    rline_resp       = RESP_SLVERR;
    rline_data_error = 1'b0;
    rline_id         = error_id;
    rline_start      = error_start;
    rline_len        = error_len;
    if (snoop_beat) begin
      rline_entry      = data_entry;
      rline_beat       = dat_beat;
      rline_data       = dat_head_flit[255:0];
      rline_resp       = RESP_OKAY;
      rline_id         = id[slot(data_entry)];
      rline_start      = start_lane[slot(data_entry)];
      rline_len        = {7'd0, len_one[slot(data_entry)]};
    end else if (memory_beat) begin
      rline_entry      = rdat_entry;
      rline_beat       = rdat_last;
      rline_data       = rdat_data;
      rline_resp       = RESP_OKAY;
      rline_data_error = rdat_error;
      rline_id         = id[slot(rdat_entry)];
      rline_start      = start_lane[slot(rdat_entry)];
      rline_len        = {7'd0, len_one[slot(rdat_entry)]};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rline_lock <= SOURCE_NONE;
    end else if (rline_take && ((snoop_beat && dat_beat) || (memory_beat && rdat_last))) begin
      rline_lock <= SOURCE_NONE;
    end else if (rline_take && snoop_beat) begin
      rline_lock <= SOURCE_SNOOP;
    end else if (rline_take && memory_beat) begin
      rline_lock <= SOURCE_MEMORY;
    end
  end

  // Stale responses, one count a cycle: memory first, then coh_dat, then
  // coh_rsp. A stale flit that loses waits at the head of its buffer.
  assign rdat_stale  = rdat_valid && ports_open && !rdat_live;
  assign dat_stale   = dat_head_valid && dat_action == DAT_STALE;
  assign stale_valid = (rdat_stale && rdat_last) || (dat_stale && dat_beat && !(rdat_stale && rdat_last));
  assign stale_ready = !(rdat_stale && rdat_last) && !(dat_stale && dat_beat);

  assign rdat_ready  = draining || rdat_stale || (memory_beat && rline_ready);

  // ==========================================================================
  // Memory commands
  // ==========================================================================

  // An entry that needs memory enters the queue step, and the command is
  // chosen in the next cycle from registered state only. The memory port
  // registers the command, so a write without sharers still reaches
  // mem_req_valid six cycles after its AW handshake.
  logic [ENTRIES-1:0]  entry_reads;
  logic [ENTRIES-1:0]  entry_writes;
  logic [ENTRIES-1:0]  data_next;
  logic [ENTRIES-1:0]  waiting_next;
  logic                waiting_valid;
  logic [ENTRIES-1:0]  waiting_one_hot;
  logic [5:0]          waiting_entry;
  logic                waiting_write;
  logic                owner_load;
  logic                owner_pending;
  logic [5:0]          owner_entry;
  logic [ENTRIES-1:0]  done_read_ready;
  logic [ENTRIES-1:0]  done_write_ready;
  logic                decide_ready;
  logic                done_arrival;
  logic                done_arrival_write;
  logic [5:0]          done_arrival_entry;
  logic                decide_arrival;
  logic                decide_arrival_write;
  logic [5:0]          decide_arrival_entry;
  logic [ENTRIES-1:0]  command_one_hot;
  logic [5:0]          command_entry;
  logic                command_take;
  logic [ENTRIES-1:0]  take_one_hot;
  logic [ENTRIES-1:0]  w_done_one_hot;
  logic [ENTRIES-1:0]  done_one_hot;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_reads[e]  = kind[e] == KIND_READ;
      entry_writes[e] = kind[e] == KIND_WRITE;
      data_next[e]    = data_in[e] || w_done_one_hot[e];
    end
  end

  // Every request is made a cycle ahead from the state the queue will have
  // after this cycle's command and write data, so the command reaches the
  // memory port and the write buffer from registers.

  // entries already queued, lowest entry first
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      waiting_next[e] = step[e] == STEP_QUEUE && (!entry_writes[e] || data_next[e]) && !take_one_hot[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      waiting_valid <= 1'b0;
    end else begin
      waiting_valid <= waiting_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    waiting_one_hot <= first(waiting_next);
    waiting_entry   <= lowest(waiting_next);
    waiting_write   <= (first(waiting_next) & entry_reads) == '0;
  end

  // then an entry whose snoop work ends in this cycle, then one decided in
  // this cycle
  assign done_read_ready  = done_one_hot & entry_reads & {ENTRIES{!done_data}};
  assign done_write_ready = done_one_hot & entry_writes & data_next;
  assign decide_ready     = result_valid && decide_memory
                            && (decide_kind != KIND_WRITE || data_next[slot(decide_entry)]);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      done_arrival   <= 1'b0;
      decide_arrival <= 1'b0;
    end else begin
      done_arrival   <= (done_read_ready | done_write_ready) != '0;
      decide_arrival <= decide_ready;
    end
  end

  always_ff @(posedge clk) begin
    done_arrival_entry   <= done_entry;
    done_arrival_write   <= done_write_ready != '0;
    decide_arrival_entry <= decide_entry;
    decide_arrival_write <= decide_kind != KIND_READ;
  end

  always_comb begin
    command_one_hot = '0;
    if (owner_pending) begin
      command_one_hot = one_hot(1'b1, owner_entry);
    end else if (waiting_valid) begin
      command_one_hot = waiting_one_hot;
    end else if (done_arrival) begin
      command_one_hot = one_hot(1'b1, done_arrival_entry);
    end else if (decide_arrival) begin
      command_one_hot = one_hot(1'b1, decide_arrival_entry);
    end
  end

  always_comb begin
    command_entry = decide_arrival_entry;
    if (owner_pending) begin
      command_entry = owner_entry;
    end else if (waiting_valid) begin
      command_entry = waiting_entry;
    end else if (done_arrival) begin
      command_entry = done_arrival_entry;
    end
  end

  assign mcmd_valid   = owner_pending || waiting_valid || done_arrival || decide_arrival;
  assign mcmd_write   = owner_pending || (waiting_valid ? waiting_write
                                          : done_arrival ? done_arrival_write : decide_arrival_write);
  assign mcmd_tag     = {epoch, command_entry};
  assign mcmd_src     = owner_pending;
  assign command_take = mcmd_valid && mcmd_ready;

  always_comb begin
    mcmd_line = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      mcmd_line = mcmd_line | ({40{command_one_hot[e]}} & line[e]);
    end
  end

  // Owner data asks for its command once, and the request waits here for
  // the memory port.
  assign owner_load = dat_head_valid && dat_action == DAT_OWNER_COMMAND && !owner_pending;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      owner_pending <= 1'b0;
    end else if (owner_load) begin
      owner_pending <= 1'b1;
    end else if (command_take) begin
      owner_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (owner_load) begin
      owner_entry <= data_entry;
    end
  end

  // owner-data stream
  assign odat_valid = dat_head_valid && dat_action == DAT_OWNER_BEAT;
  assign odat_data  = dat_head_flit[255:0];

  // coh_dat pop and acknowledgment
  logic          dat_taken;

  always_comb begin
    case (dat_action)
      DAT_READ_BEAT:     dat_taken = snoop_beat && rline_ready;
      DAT_OWNER_BEAT:    dat_taken = odat_ready;
      DAT_OWNER_COMMAND: dat_taken = 1'b0;
      DAT_STALE:         dat_taken = !dat_beat || !(rdat_stale && rdat_last);
      default:           dat_taken = 1'b1;
    endcase
  end

  assign dat_pop        = dat_head_valid && responses_open && dat_taken;
  assign dat_ack_valid  = dat_pop && ports_open && dat_live && dat_beat;
  assign dat_ack_entry  = dat_entry;
  assign dat_ack_socket = dat_socket;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      forward_lock    <= 1'b0;
      forward_socket  <= '0;
      forward_done    <= 1'b0;
      forward_command <= 1'b0;
    end else if (done_valid && data_busy && done_entry == data_entry) begin
      forward_lock    <= 1'b0;
      forward_done    <= 1'b0;
      forward_command <= 1'b0;
    end else begin
      if (owner_load) begin
        forward_command <= 1'b1;
      end
      if (dat_pop && (dat_action == DAT_READ_BEAT || dat_action == DAT_OWNER_BEAT)) begin
        forward_lock   <= !dat_beat;
        forward_socket <= dat_socket;
        if (dat_beat) begin
          forward_done <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  // B, in AWID order, picked in the cycle the write completes
  logic [ENTRIES-1:0]  mdone_one_hot;
  logic [ENTRIES-1:0]  b_candidates;
  logic                b_pick_valid;
  logic [5:0]          b_pick;

  assign mdone_one_hot = one_hot(mdone_valid, mdone_entry);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      b_candidates[e] = valid[e] && kind[e] == KIND_WRITE && data_in[e] && !wait_id[e] && !picked[e]
                        && (step[e] == STEP_DONE || (mdone_one_hot[e] && !owner_write[e]));
    end
  end

  assign b_pick_valid = (!b_valid || b_ready) && b_candidates != '0;
  assign b_pick       = lowest(b_candidates);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      b_valid <= 1'b0;
    end else if (!b_valid || b_ready) begin
      b_valid <= b_pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b_pick_valid) begin
      b_entry <= b_pick;
      b_id    <= id[slot(b_pick)];
      b_resp  <= supported[slot(b_pick)] ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // UpdAck and error reads, which read the payload RAM first
  logic [ENTRIES-1:0]  ack_candidates;
  logic [ENTRIES-1:0]  error_candidates;
  logic                ack_held;
  logic [5:0]          ack_entry;
  logic [7:0]          ack_id;
  logic                ack_epoch;
  logic                ack_grant_wait;
  logic                fetch_valid;
  logic [5:0]          fetch_entry;
  logic                fetch_ack;
  logic                fetch_start;
  logic                fetch_ack_pick;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      ack_candidates[e]   = valid[e] && kind[e] == KIND_UPDATE && step[e] == STEP_DONE && !picked[e];
      error_candidates[e] = valid[e] && kind[e] == KIND_READ && !supported[e] && step[e] == STEP_DONE
                            && !wait_id[e] && !picked[e];
    end
  end

  assign ack_send_flit = {4'd1, ack_id, ack_epoch, ack_entry, 13'd0};

  assign fetch_ack_pick = ack_candidates != '0 && !ack_held;
  assign fetch_start    = !stage3_update && !fetch_valid
                          && (fetch_ack_pick || (error_candidates != '0 && !error_held));

  assign payload_read       = stage3_update || fetch_start;
  assign payload_read_entry = stage3_update ? stage3_entry
                            : fetch_ack_pick ? lowest(ack_candidates) : lowest(error_candidates);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch_start;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fetch_entry <= payload_read_entry;
      fetch_ack   <= fetch_ack_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ack_held   <= 1'b0;
      error_held <= 1'b0;
    end else begin
      if (fetch_valid && fetch_ack) begin
        ack_held <= 1'b1;
      end else if (ack_send_ready) begin
        ack_held <= 1'b0;
      end
      if (fetch_valid && !fetch_ack) begin
        error_held <= 1'b1;
      end else if (error_beat && rline_ready) begin
        error_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid && fetch_ack) begin
      ack_entry      <= fetch_entry;
      ack_grant_wait <= payload_read_data[12:11] != UPDATE_REMOVE;
      ack_id         <= payload_read_data[7:0];
      ack_epoch      <= epoch;
    end
    if (fetch_valid && !fetch_ack) begin
      error_entry <= fetch_entry;
      error_len   <= payload_read_data[20:13];
      error_id    <= id[slot(fetch_entry)];
      error_start <= start_lane[slot(fetch_entry)];
    end
  end

  assign ack_send_valid = ack_held;

  // GrantDone ends an AddSharer or SetOwner
  assign grant_live = grant_entry < 6'(ENTRIES) && valid[slot(grant_entry)] && kind[slot(grant_entry)] == KIND_UPDATE
                      && ack_sent[slot(grant_entry)] && !resp_done[slot(grant_entry)];

  // ==========================================================================
  // Replay pushes
  // ==========================================================================

  logic [ENTRIES-1:0]  push_candidates;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      push_candidates[e] = hold[e] && !started[e] && !queued[e] && !wait_line[e] && !wait_evict[e] && !wait_way[e]
                           && !(kind[e] == KIND_READ && wait_id[e]) && e != EVICT;
    end
  end

  // An entry is not pushed in the cycle of an eviction's admission, which
  // then counts it as parked behind the eviction.
  assign push_valid = push_candidates != '0 && !evict_admit;
  assign push_entry = lowest(push_candidates);

  // Line read port of the snoop engine. The replay prefetch has its own, so
  // that no late pick decision selects between the two.
  assign line_address = line[slot(line_entry)];

  // ==========================================================================
  // Entry updates
  // ==========================================================================

  logic [ENTRIES-1:0]  alloc_one_hot;
  logic [ENTRIES-1:0]  push_one_hot;
  logic [ENTRIES-1:0]  replay_one_hot;
  logic [ENTRIES-1:0]  decide_one_hot;
  logic [ENTRIES-1:0]  owner_one_hot;
  logic [ENTRIES-1:0]  read_end_one_hot;
  logic [ENTRIES-1:0]  b_pick_one_hot;
  logic [ENTRIES-1:0]  fetch_one_hot;
  logic [ENTRIES-1:0]  ack_one_hot;
  logic [ENTRIES-1:0]  grant_one_hot;
  logic                evict_replay;
  logic                evict_wakes;
  logic [5:0]          evict_ahead;

  assign alloc_one_hot     = allocate ? free_one_hot : '0;
  assign push_one_hot      = one_hot(push_valid, push_entry);
  assign replay_one_hot    = one_hot(grant_replay, replay_entry);
  assign decide_one_hot    = one_hot(result_valid, decide_entry);
  assign done_one_hot      = one_hot(done_valid, done_entry);
  assign w_done_one_hot    = one_hot(w_done_valid, w_done_entry);
  assign take_one_hot      = (command_take && !owner_pending) ? command_one_hot : '0;
  assign owner_one_hot     = one_hot(owner_load, data_entry);
  assign read_end_one_hot  = one_hot(rline_take && memory_beat && rdat_last, rdat_entry);
  assign b_pick_one_hot    = one_hot(b_pick_valid, b_pick);
  assign fetch_one_hot     = one_hot(fetch_start, payload_read_entry);
  assign ack_one_hot       = one_hot(ack_held && ack_send_ready, ack_entry);
  assign grant_one_hot     = one_hot(grant_valid && grant_live, grant_entry);
  assign evict_replay      = grant_evict && !evict_new;

  // An update that must wait for the eviction entry no longer counts as
  // active on its line, so an eviction parked behind it is woken. The test
  // uses registered state only, so an update that stops in the cycle of the
  // admission is caught a cycle later.
  assign evict_ahead       = pred[EVICT];
  assign evict_wakes       = wait_line[EVICT] && hold[slot(evict_ahead)] && !started[slot(evict_ahead)]
                             && !queued[slot(evict_ahead)]
                             && (wait_evict[slot(evict_ahead)] || wait_way[slot(evict_ahead)]);

  // fields loaded at allocation
  logic [ENTRIES-1:0]  field_load;
  logic [ENTRIES-1:0]  field_clock;

  always_comb begin
    field_load        = alloc_one_hot;
    field_load[EVICT] = evict_start;
  end

  for (genvar g = 0; g < ENTRIES; g++) begin : entry_fields
    clock_gate field_gate (
      .clk        (clk),
      .enable     (field_load[g]),
      .scan_en    (scan_en),
      .gated_clk  (field_clock[g])
    );

    logic [39:0]  line_field;
    logic [7:0]   id_field;
    kind_t        kind_field;
    logic         supported_field;
    logic         len_one_field;
    logic         start_field;

    if (g == EVICT) begin : evict_fields
      always_ff @(posedge field_clock[g]) begin
        line_field <= evict_line;
      end

      assign id_field        = '0;
      assign kind_field      = KIND_EVICT;
      assign supported_field = 1'b1;
      assign len_one_field   = 1'b0;
      assign start_field     = 1'b0;
    end else begin : request_fields
      always_ff @(posedge field_clock[g]) begin
        line_field      <= request_line;
        id_field        <= request_id;
        kind_field      <= request_kind;
        supported_field <= request_supported;
        len_one_field   <= ar_cand_len[0];
        start_field     <= ar_cand_start;
      end
    end

    assign line[g]       = line_field;
    assign id[g]         = id_field;
    assign kind[g]       = kind_field;
    assign supported[g]  = supported_field;
    assign len_one[g]    = len_one_field;
    assign start_lane[g] = start_field;
  end

  // eviction admission and free pass
  logic          evict_snooped;

  assign evict_snooped = step[EVICT] == STEP_OWNER && !owner_write[EVICT];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      evict_new     <= 1'b0;
      evict_freeing <= 1'b0;
    end else if (evict_start) begin
      evict_new     <= 1'b1;
      evict_freeing <= 1'b0;
    end else begin
      if (evict_admit) begin
        evict_new <= 1'b0;
      end
      if (evict_snooped) begin
        evict_freeing <= 1'b1;
      end
    end
  end

  // order and progress
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid       <= '0;
      hold        <= '0;
      tail        <= '0;
      started     <= '0;
      queued      <= '0;
      wait_line   <= '0;
      wait_id     <= '0;
      wait_evict  <= '0;
      wait_way    <= '0;
      id_tail     <= '0;
      data_in     <= '0;
      full_line   <= '0;
      owner_write <= '0;
      picked      <= '0;
      ack_sent    <= '0;
      resp_done   <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        step[e]    <= STEP_IDLE;
        pred[e]    <= '0;
        id_pred[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin

        // allocation of a new AXI request or update
        if (alloc_one_hot[e]) begin
          valid[e]       <= 1'b1;
          hold[e]        <= request_supported;
          tail[e]        <= request_supported;
          started[e]     <= !request_supported || !park_new;
          queued[e]      <= 1'b0;
          wait_line[e]   <= line_conflict;
          pred[e]        <= new_pred;
          wait_id[e]     <= axi_new && id_conflict;
          id_pred[e]     <= new_id_pred;
          id_tail[e]     <= axi_new;
          wait_evict[e]  <= 1'b0;
          wait_way[e]    <= 1'b0;
          step[e]        <= STEP_IDLE;
          if (!request_supported) begin
            step[e] <= STEP_DONE;
          end
          data_in[e]     <= w_done_one_hot[e];
          full_line[e]   <= w_done_full;
          owner_write[e] <= 1'b0;
          picked[e]      <= 1'b0;
          ack_sent[e]    <= 1'b0;
          resp_done[e]   <= 1'b0;
        end else if (e == EVICT && evict_start) begin
          valid[e]       <= 1'b1;
          hold[e]        <= 1'b0;
          tail[e]        <= 1'b0;
          started[e]     <= 1'b0;
          queued[e]      <= 1'b0;
          wait_line[e]   <= 1'b0;
          wait_id[e]     <= 1'b0;
          id_tail[e]     <= 1'b0;
          wait_evict[e]  <= 1'b0;
          wait_way[e]    <= 1'b0;
          step[e]        <= STEP_IDLE;
          data_in[e]     <= 1'b0;
          owner_write[e] <= 1'b0;
          picked[e]      <= 1'b0;
          ack_sent[e]    <= 1'b0;
          resp_done[e]   <= 1'b0;
        end else begin

          // eviction admission: insert at the head of the victim line
          if (e == EVICT && evict_admit) begin
            hold[e]      <= 1'b1;
            tail[e]      <= !parked_conflict;
            started[e]   <= !evict_parks;
            wait_line[e] <= evict_parks;
            pred[e]      <= evict_pred;
          end
          if (e == EVICT && evict_replay) begin
            started[e] <= 1'b1;
          end
          if (evict_admit && evict_parked_hit[e]) begin
            wait_evict[e] <= 1'b1;
          end

          // chain tails handed to the new request
          if ((allocate && request_supported && request_tail_hit[e])
              || (evict_admit && !parked_conflict && evict_tail_hit[e])) begin
            tail[e] <= 1'b0;
          end
          if (axi_new && id_hit[e]) begin
            id_tail[e] <= 1'b0;
          end

          // replay
          if (push_one_hot[e]) begin
            queued[e] <= 1'b1;
          end
          if (replay_one_hot[e]) begin
            queued[e]  <= 1'b0;
            started[e] <= 1'b1;
          end

          // line release wakes the successor
          if (release_one_hot[e]) begin
            hold[e] <= 1'b0;
            tail[e] <= 1'b0;
          end
          if (release_now && wait_line[e] && pred[e] == release_entry) begin
            wait_line[e] <= 1'b0;
          end
          if (e == EVICT && evict_wakes) begin
            wait_line[e] <= 1'b0;
          end

          // response order within an ID
          if (b_handshake && wait_id[e] && id_pred[e] == b_entry) begin
            wait_id[e] <= 1'b0;
          end
          if (r_done_valid && wait_id[e] && id_pred[e] == r_done_entry) begin
            wait_id[e] <= 1'b0;
          end

          // eviction gone, or the eviction turn handed on
          if (retire_one_hot[EVICT] && e != EVICT) begin
            wait_evict[e] <= 1'b0;
          end
          if (turn_pass && way_head_entry == 6'(e)) begin
            wait_way[e] <= 1'b0;
          end

          // write data in the buffer
          if (w_done_one_hot[e]) begin
            data_in[e]   <= 1'b1;
            full_line[e] <= w_done_full;
          end

          // decide
          if (decide_one_hot[e]) begin
            if (decide_unstart) begin
              started[e] <= 1'b0;
              if (decide_way_wait) begin
                wait_way[e] <= 1'b1;
              end else begin
                wait_evict[e] <= 1'b1;
              end
            end else if (decide_job) begin
              step[e] <= STEP_SNOOP;
            end else if (decide_memory) begin
              step[e] <= STEP_QUEUE;
            end else if (decide_done) begin
              step[e] <= STEP_DONE;
            end
          end

          // snoop done
          if (done_one_hot[e]) begin
            if (kind[e] == KIND_READ && done_data) begin
              step[e] <= STEP_DONE;
            end else if (kind[e] == KIND_READ || kind[e] == KIND_WRITE) begin
              step[e] <= STEP_QUEUE;
            end else begin
              step[e] <= STEP_OWNER;
            end
          end
          if (step[e] == STEP_OWNER && !owner_write[e]) begin
            step[e] <= STEP_DONE;
          end
          if (e == EVICT && evict_snooped) begin
            step[e]    <= STEP_IDLE;
            started[e] <= 1'b0;
          end

          // memory
          if (take_one_hot[e]) begin
            step[e] <= STEP_MEMORY;
          end
          if (owner_one_hot[e]) begin
            owner_write[e] <= 1'b1;
          end
          if (mdone_one_hot[e]) begin
            if (owner_write[e]) begin
              owner_write[e] <= 1'b0;
            end else begin
              step[e] <= STEP_DONE;
            end
          end
          if (read_end_one_hot[e]) begin
            step[e] <= STEP_DONE;
          end

          // responses
          if (b_pick_one_hot[e] || fetch_one_hot[e]) begin
            picked[e] <= 1'b1;
          end
          if (b_one_hot[e] || r_done_one_hot[e]) begin
            resp_done[e] <= 1'b1;
          end
          if (ack_one_hot[e]) begin
            ack_sent[e] <= 1'b1;
            if (!ack_grant_wait) begin
              resp_done[e] <= 1'b1;
            end
          end
          if (grant_one_hot[e]) begin
            resp_done[e] <= 1'b1;
          end

          // retire
          if (retire_one_hot[e]) begin
            valid[e]   <= 1'b0;
            id_tail[e] <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Payload RAM instance
  // ==========================================================================

  regfile_1r1w_64x64 payload_ram (
    .clk         (clk),
    .read_enable (payload_read),
    .read_address(payload_read_entry),
    .read_data   ({payload_spare, payload_read_data}),
    .write_enable(payload_write),
    .write_address(new_entry),
    .write_data  (payload_write_data)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!result_valid || !stage4_update || result_entry == stage4_entry);
      assert (!(dir_write_valid && lookup_valid));
      assert (!(allocate && !entry_free));
      assert (!(evict_start && valid[EVICT] && !retire_one_hot[EVICT]));
      assert (!(allocate && request_supported && request_hit != '0 && request_tail_hit == '0));
      assert (!(evict_admit && evict_hit != '0 && evict_tail_hit == '0));
    end
  end

endmodule
