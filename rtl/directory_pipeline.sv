// ============================================================================
// directory_pipeline.sv          8-way directory lookup, ECC and update
// ============================================================================

module directory_pipeline (
  input  logic          clk,
  input  logic          core_rst_n,

  // lookup
  input  logic          lookup_valid,
  input  logic [5:0]    lookup_entry,
  input  logic [39:0]   lookup_line,
  input  logic          lookup_kill,

  // result
  output logic          result_valid,
  output logic [5:0]    result_entry,
  output logic [39:0]   result_line,
  output logic          result_hit,
  output logic [2:0]    result_way,
  output logic [1:0]    result_state,
  output logic [7:0]    result_sharers,
  output logic          result_poisoned,
  output logic          result_free_valid,
  output logic [2:0]    result_free_way,
  output logic          result_victim_valid,
  output logic [2:0]    result_victim_way,
  output logic [29:0]   result_victim_tag,
  output logic [1:0]    result_victim_state,
  output logic [7:0]    result_victim_sharers,

  // directory write
  input  logic          dir_write_valid,
  input  logic [7:0]    dir_write_set,
  input  logic [2:0]    dir_write_way,
  input  logic [1:0]    dir_write_state,
  input  logic [7:0]    dir_write_sharers,
  input  logic [29:0]   dir_write_tag,

  // initialization
  input  logic          init_start,
  output logic          init_done,

  // error injection
  input  logic          inject_valid,
  input  logic          inject_double,
  input  logic [5:0]    inject_bit,
  input  logic [2:0]    inject_way,
  output logic          inject_pending,

  // error reports
  output logic          ce_valid,
  output logic [7:0]    ce_set,
  output logic [2:0]    ce_way,
  output logic          ue_valid,
  output logic [7:0]    ue_set,
  output logic [2:0]    ue_way
);

  localparam int WAYS = 8;

  // ---------------------------------------------------------------------------
  // Initialization sweep
  // ---------------------------------------------------------------------------

  logic         sweep_active;
  logic [7:0]   sweep_set;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_active <= 1'b0;
      sweep_set    <= 8'd0;
      init_done    <= 1'b0;
    end else if (init_start) begin
      sweep_active <= 1'b1;
      sweep_set    <= 8'd0;
      init_done    <= 1'b0;
    end else if (sweep_active) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'hff) begin
        sweep_active <= 1'b0;
        init_done    <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Error injection
  // ---------------------------------------------------------------------------

  logic         inject_armed;
  logic         inject_double_held;
  logic [5:0]   inject_bit_held;
  logic [2:0]   inject_way_held;
  logic         inject_apply;
  logic [63:0]  inject_mask;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      inject_armed <= 1'b0;
    end else if (inject_valid) begin
      inject_armed <= 1'b1;
    end else if (inject_apply) begin
      inject_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_valid) begin
      inject_double_held <= inject_double;
      inject_bit_held    <= inject_bit;
      inject_way_held    <= inject_way;
    end
  end

  assign inject_pending = inject_armed;
  assign inject_apply   = inject_armed && dir_write_valid && dir_write_way == inject_way_held;

  // second flip at the next bit, wrapping from 63 to 0
  always_comb begin
    inject_mask = 64'd0;
    inject_mask[inject_bit_held] = inject_apply;
    inject_mask[inject_bit_held + 6'd1] = inject_apply && inject_double_held;
  end

  // ---------------------------------------------------------------------------
  // Way RAMs, cycle 1
  // ---------------------------------------------------------------------------

  logic [56:0]  write_data;
  logic [63:0]  write_codeword;
  logic         write_or_sweep;
  logic [7:0]   ram_address;
  logic [63:0]  ram_write_data;
  logic [63:0]  ram_read_data [WAYS];

  assign write_data = {15'd0, dir_write_sharers, dir_write_state, 2'b00, dir_write_tag};

  secded_encode u_encode (
    .data      (write_data),
    .codeword  (write_codeword)
  );

  // The lookup set passes a single mux level. Writes and the sweep never
  // share a cycle with a lookup, so their select is early.
  assign write_or_sweep = dir_write_valid || sweep_active;
  assign ram_address    = write_or_sweep ? (sweep_active ? sweep_set : dir_write_set) : lookup_line[9:2];

  // The all-zero word is an invalid entry with correct check bits.
  assign ram_write_data = sweep_active ? 64'd0 : write_codeword ^ inject_mask;

  for (genvar way = 0; way < WAYS; way++) begin : g_ram
    logic write_select;

    assign write_select = dir_write_valid && dir_write_way == 3'(way);

    sram_1rw_256x64 u_ram (
      .clk         (clk),
      .enable      (lookup_valid || sweep_active || write_select),
      .write       (sweep_active || write_select),
      .address     (ram_address),
      .write_data  (ram_write_data),
      .read_data   (ram_read_data[way])
    );
  end

  // ---------------------------------------------------------------------------
  // RAM stage, cycle 2
  // ---------------------------------------------------------------------------

  logic         ram_valid;
  logic [5:0]   ram_entry;
  logic [39:0]  ram_line;
  logic [56:0]  way_data [WAYS];
  logic [WAYS-1:0] way_correctable;
  logic [WAYS-1:0] way_uncorrectable;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ram_valid <= 1'b0;
    end else begin
      ram_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    ram_entry <= lookup_entry;
    ram_line  <= lookup_line;
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_decode
    secded_decode u_decode (
      .clk            (clk),
      .codeword       (ram_read_data[way]),
      .data           (way_data[way]),
      .correctable    (way_correctable[way]),
      .uncorrectable  (way_uncorrectable[way])
    );
  end

  // A write in this cycle lands after the RAM read, so it is carried along
  // and applied in the next cycle.
  logic         pending_valid;
  logic [2:0]   pending_way;
  logic [1:0]   pending_state;
  logic [7:0]   pending_sharers;
  logic [29:0]  pending_tag;
  logic         pending_hit;

  always_ff @(posedge clk) begin
    pending_valid   <= dir_write_valid && dir_write_set == ram_line[9:2];
    pending_way     <= dir_write_way;
    pending_state   <= dir_write_state;
    pending_sharers <= dir_write_sharers;
    pending_tag     <= dir_write_tag;
    pending_hit     <= dir_write_state != 2'd0 && dir_write_tag == ram_line[39:10];
  end

  // ---------------------------------------------------------------------------
  // ECC stage, cycle 3
  // ---------------------------------------------------------------------------

  logic         ecc_valid;
  logic [5:0]   ecc_entry;
  logic [39:0]  ecc_line;
  logic         ecc_write_match;
  logic         ecc_write_hit;
  logic         ecc_correctable;
  logic [2:0]   ecc_correctable_way;
  logic         ecc_uncorrectable;
  logic [2:0]   ecc_uncorrectable_way;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ecc_valid <= 1'b0;
    end else begin
      ecc_valid <= ram_valid && !lookup_kill;
    end
  end

  always_ff @(posedge clk) begin
    ecc_entry <= ram_entry;
    ecc_line  <= ram_line;
  end

  assign ecc_write_match = dir_write_valid && dir_write_set == ecc_line[9:2];
  assign ecc_write_hit   = dir_write_state != 2'd0 && dir_write_tag == ecc_line[39:10];

  // lowest way in error
  always_comb begin
    ecc_correctable       = 1'b0;
    ecc_correctable_way   = 3'd0;
    ecc_uncorrectable     = 1'b0;
    ecc_uncorrectable_way = 3'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_correctable[way]) begin
        ecc_correctable     = 1'b1;
        ecc_correctable_way = 3'(way);
      end
      if (way_uncorrectable[way]) begin
        ecc_uncorrectable     = 1'b1;
        ecc_uncorrectable_way = 3'(way);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Compare and preselect
  // ---------------------------------------------------------------------------

  logic [7:0]   lfsr;
  logic [7:0]   lfsr_next;
  logic [2:0]   victim_start;
  logic [WAYS-1:0] read_valid;
  logic [WAYS-1:0] read_hit;
  logic [WAYS-1:0] victim_candidates;
  logic [WAYS-1:0] victim_pick;
  logic [2:0]   read_hit_way;
  logic [1:0]   read_hit_state;
  logic [7:0]   read_hit_sharers;
  logic [2:0]   read_victim_way;
  logic [29:0]  read_victim_tag;
  logic [1:0]   read_victim_state;
  logic [7:0]   read_victim_sharers;

  // x^8 + x^6 + x^5 + x^4 + 1, free running
  assign lfsr_next = {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lfsr <= 8'h01;
    end else begin
      lfsr <= lfsr_next;
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign read_valid[way] = way_data[way][33:32] != 2'd0;
    assign read_hit[way]   = read_valid[way] && !way_uncorrectable[way] && way_data[way][29:0] == ecc_line[39:10];
  end

  // at most one way hits
  always_comb begin
    read_hit_way     = 3'd0;
    read_hit_state   = 2'd0;
    read_hit_sharers = 8'd0;
    for (int way = 0; way < WAYS; way++) begin
      if (read_hit[way]) begin
        read_hit_way     = read_hit_way | 3'(way);
        read_hit_state   = read_hit_state | way_data[way][33:32];
        read_hit_sharers = read_hit_sharers | way_data[way][41:34];
      end
    end
  end

  // The victim is the first candidate at or above the way named by the low
  // LFSR bits of the result cycle, wrapping to way 0. Row w of ahead holds the
  // ways that come before way w in that order.
  logic [WAYS-1:0] ahead [WAYS];

  assign victim_start      = lfsr_next[2:0];
  assign victim_candidates = read_valid & ~way_uncorrectable;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      for (int other = 0; other < WAYS; other++) begin
        ahead[way][other] = 3'(other) - victim_start < 3'(way) - victim_start;
      end
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_pick
    assign victim_pick[way] = victim_candidates[way] && (victim_candidates & ahead[way]) == 8'd0;
  end

  always_comb begin
    read_victim_way     = 3'd0;
    read_victim_tag     = 30'd0;
    read_victim_state   = 2'd0;
    read_victim_sharers = 8'd0;
    for (int way = 0; way < WAYS; way++) begin
      if (victim_pick[way]) begin
        read_victim_way     = read_victim_way | 3'(way);
        read_victim_tag     = read_victim_tag | way_data[way][29:0];
        read_victim_state   = read_victim_state | way_data[way][33:32];
        read_victim_sharers = read_victim_sharers | way_data[way][41:34];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Forwarding, cycle 3
  // ---------------------------------------------------------------------------

  // Every write since the RAM read is applied to the selected hit and victim
  // rather than to each way, and the later write wins. A way written valid
  // takes over as victim when it comes first in the rotation. A way written
  // invalid is free, and the victim is then not used.
  logic         late_hit;
  logic         late_kills_hit;
  logic         pending_kills_hit;
  logic         late_victim;
  logic         pending_victim;
  logic [2:0]   late_distance;
  logic [2:0]   pending_distance;
  logic         forward_hit;
  logic [2:0]   forward_hit_way;
  logic [1:0]   forward_hit_state;
  logic [7:0]   forward_hit_sharers;
  logic         forward_victim_found;
  logic [2:0]   forward_victim_way;
  logic [2:0]   forward_victim_distance;
  logic [29:0]  forward_victim_tag;
  logic [1:0]   forward_victim_state;
  logic [7:0]   forward_victim_sharers;
  logic [WAYS-1:0] forward_valid;
  logic [WAYS-1:0] forward_poisoned;

  // hit
  assign late_hit          = ecc_write_match && ecc_write_hit;
  assign pending_kills_hit = pending_valid && read_hit[pending_way];
  assign late_kills_hit    = ecc_write_match && ((pending_valid && pending_hit) ? pending_way == dir_write_way : read_hit[dir_write_way]);

  assign forward_hit = late_hit || (!late_kills_hit && ((pending_valid && pending_hit) || (read_hit != 8'd0 && !pending_kills_hit)));

  always_comb begin
    if (late_hit) begin
      forward_hit_way     = dir_write_way;
      forward_hit_state   = dir_write_state;
      forward_hit_sharers = dir_write_sharers;
    end else if (pending_valid && pending_hit) begin
      forward_hit_way     = pending_way;
      forward_hit_state   = pending_state;
      forward_hit_sharers = pending_sharers;
    end else begin
      forward_hit_way     = read_hit_way;
      forward_hit_state   = read_hit_state;
      forward_hit_sharers = read_hit_sharers;
    end
  end

  // victim
  assign late_distance    = dir_write_way - victim_start;
  assign pending_distance = pending_way - victim_start;

  assign late_victim    = ecc_write_match && dir_write_state != 2'd0 && (victim_candidates & ahead[dir_write_way]) == 8'd0 &&
                          !(pending_valid && pending_state != 2'd0 && late_distance > pending_distance);
  assign pending_victim = pending_valid && pending_state != 2'd0 && (victim_candidates & ahead[pending_way]) == 8'd0;

  assign forward_victim_found = victim_candidates != 8'd0 || (ecc_write_match && dir_write_state != 2'd0) ||
                                (pending_valid && pending_state != 2'd0);

  always_comb begin
    if (late_victim) begin
      forward_victim_way      = dir_write_way;
      forward_victim_distance = late_distance;
      forward_victim_tag      = dir_write_tag;
      forward_victim_state    = dir_write_state;
      forward_victim_sharers  = dir_write_sharers;
    end else if (pending_victim) begin
      forward_victim_way      = pending_way;
      forward_victim_distance = pending_distance;
      forward_victim_tag      = pending_tag;
      forward_victim_state    = pending_state;
      forward_victim_sharers  = pending_sharers;
    end else begin
      forward_victim_way      = read_victim_way;
      forward_victim_distance = read_victim_way - victim_start;
      forward_victim_tag      = read_victim_tag;
      forward_victim_state    = read_victim_state;
      forward_victim_sharers  = read_victim_sharers;
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_forward
    logic late_select;
    logic pending_select;

    assign late_select    = ecc_write_match && dir_write_way == 3'(way);
    assign pending_select = pending_valid && pending_way == 3'(way);

    assign forward_valid[way]    = late_select ? dir_write_state != 2'd0 : pending_select ? pending_state != 2'd0 : read_valid[way];
    assign forward_poisoned[way] = way_uncorrectable[way] && !late_select && !pending_select;
  end

  // ---------------------------------------------------------------------------
  // Decide registers
  // ---------------------------------------------------------------------------

  logic         decide_valid;
  logic [5:0]   decide_entry;
  logic [39:0]  decide_line;
  logic [WAYS-1:0] decide_valid_ways;
  logic [WAYS-1:0] decide_poisoned;
  logic         decide_hit;
  logic [2:0]   decide_hit_way;
  logic [1:0]   decide_hit_state;
  logic [7:0]   decide_hit_sharers;
  logic         decide_victim_found;
  logic [2:0]   decide_victim_way;
  logic [2:0]   decide_victim_distance;
  logic [29:0]  decide_victim_tag;
  logic [1:0]   decide_victim_state;
  logic [7:0]   decide_victim_sharers;
  logic         decide_correctable;
  logic [2:0]   decide_correctable_way;
  logic         decide_uncorrectable;
  logic [2:0]   decide_uncorrectable_way;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= ecc_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_entry             <= ecc_entry;
    decide_line              <= ecc_line;
    decide_valid_ways        <= forward_valid;
    decide_poisoned          <= forward_poisoned;
    decide_hit               <= forward_hit;
    decide_hit_way           <= forward_hit_way;
    decide_hit_state         <= forward_hit_state;
    decide_hit_sharers       <= forward_hit_sharers;
    decide_victim_found      <= forward_victim_found;
    decide_victim_way        <= forward_victim_way;
    decide_victim_distance   <= forward_victim_distance;
    decide_victim_tag        <= forward_victim_tag;
    decide_victim_state      <= forward_victim_state;
    decide_victim_sharers    <= forward_victim_sharers;
    decide_correctable       <= ecc_correctable;
    decide_correctable_way   <= ecc_correctable_way;
    decide_uncorrectable     <= ecc_uncorrectable;
    decide_uncorrectable_way <= ecc_uncorrectable_way;
  end

  // ---------------------------------------------------------------------------
  // Result, cycle 4
  // ---------------------------------------------------------------------------

  logic         final_write_match;
  logic         final_write_valid;
  logic         final_write_hit;
  logic         hit_overwritten;
  logic [2:0]   write_distance;
  logic         victim_written;
  logic [WAYS-1:0] final_write_select;
  logic [WAYS-1:0] final_valid;
  logic [WAYS-1:0] final_poisoned;
  logic [WAYS-1:0] free_ways;

  assign final_write_match = dir_write_valid && dir_write_set == decide_line[9:2];
  assign final_write_valid = final_write_match && dir_write_state != 2'd0;
  assign final_write_hit   = final_write_valid && dir_write_tag == decide_line[39:10];
  assign hit_overwritten   = final_write_match && dir_write_way == decide_hit_way;

  for (genvar way = 0; way < WAYS; way++) begin : g_final
    assign final_write_select[way] = final_write_match && dir_write_way == 3'(way);
    assign final_valid[way]        = final_write_select[way] ? dir_write_state != 2'd0 : decide_valid_ways[way];
    assign final_poisoned[way]     = decide_poisoned[way] && !final_write_select[way];
  end

  assign free_ways = ~final_valid & ~final_poisoned;

  // no victim when every way is poisoned
  assign result_victim_valid = (final_valid & ~final_poisoned) != 8'd0;

  assign result_valid    = decide_valid;
  assign result_entry    = decide_entry;
  assign result_line     = decide_line;
  assign result_hit      = final_write_hit || (decide_hit && !hit_overwritten);
  assign result_way      = final_write_hit ? dir_write_way : decide_hit_way;
  assign result_state    = final_write_hit ? dir_write_state : decide_hit_state;
  assign result_sharers  = final_write_hit ? dir_write_sharers : decide_hit_sharers;
  assign result_poisoned = final_poisoned != 8'd0;

  // lowest free way
  always_comb begin
    result_free_valid = 1'b0;
    result_free_way   = 3'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (free_ways[way]) begin
        result_free_valid = 1'b1;
        result_free_way   = 3'(way);
      end
    end
  end

  // same rule as in cycle 3
  assign write_distance = dir_write_way - lfsr[2:0];
  assign victim_written = final_write_valid && (!decide_victim_found || write_distance <= decide_victim_distance);

  assign result_victim_way     = victim_written ? dir_write_way : decide_victim_way;
  assign result_victim_tag     = victim_written ? dir_write_tag : decide_victim_tag;
  assign result_victim_state   = victim_written ? dir_write_state : decide_victim_state;
  assign result_victim_sharers = victim_written ? dir_write_sharers : decide_victim_sharers;

  // ---------------------------------------------------------------------------
  // Error reports
  // ---------------------------------------------------------------------------

  assign ce_valid = decide_valid && decide_correctable;
  assign ce_set   = decide_line[9:2];
  assign ce_way   = decide_correctable_way;
  assign ue_valid = decide_valid && decide_uncorrectable;
  assign ue_set   = decide_line[9:2];
  assign ue_way   = decide_uncorrectable_way;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // single-port RAMs
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(lookup_valid && dir_write_valid));
      assert (!(lookup_valid && sweep_active));
      assert (!(dir_write_valid && sweep_active));
    end
  end

endmodule
