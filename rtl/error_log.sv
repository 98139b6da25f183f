// ============================================================================
// error_log.sv                   ECC and stale response counters and logs
// ============================================================================

module error_log (
  input  logic          clk,
  input  logic          core_rst_n,

  // events
  input  logic          ce_valid,
  input  logic [7:0]    ce_set,
  input  logic [2:0]    ce_way,
  input  logic          ue_valid,
  input  logic [7:0]    ue_set,
  input  logic [2:0]    ue_way,
  input  logic          stale_valid,

  // clears from register reads
  input  logic          clear_ce,
  input  logic          clear_ue,
  input  logic          clear_stale,

  // state
  output logic [15:0]   ce_count,
  output logic [10:0]   ce_log,
  output logic [15:0]   ue_count,
  output logic [10:0]   ue_log,
  output logic [15:0]   stale_count,
  output logic          poison
);

  // A clear takes the count read in this cycle, so an event of the same
  // cycle is kept as the first of the new count.
  function automatic logic [15:0] next_count(
    input logic [15:0]  count,
    input logic         event_valid,
    input logic         clear
  );
    if (clear)
      return 16'(event_valid);
    if (event_valid && (count != 16'hFFFF))
      return count + 16'd1;
    return count;
  endfunction

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ce_count <= 16'd0;
      ue_count <= 16'd0;
      stale_count <= 16'd0;
      ce_log <= 11'd0;
      ue_log <= 11'd0;
      poison <= 1'b0;
    end else begin
      ce_count <= next_count(ce_count, ce_valid, clear_ce);
      ue_count <= next_count(ue_count, ue_valid, clear_ue);
      stale_count <= next_count(stale_count, stale_valid, clear_stale);
      if (ce_valid)
        ce_log <= {ce_way, ce_set};
      if (ue_valid)
        ue_log <= {ue_way, ue_set};
      if (ue_valid)
        poison <= 1'b1;
    end
  end

endmodule
