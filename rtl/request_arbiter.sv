// ============================================================================
// request_arbiter.sv             one directory lookup slot a cycle
// ============================================================================

module request_arbiter (
  input  logic  clk,
  input  logic  core_rst_n,
  input  logic  ports_open,

  // slot claimed by a directory write
  input  logic  slot_claimed,

  // requests by priority
  input  logic  evict_valid,
  input  logic  replay_valid,
  input  logic  update_valid,
  input  logic  aw_valid,
  input  logic  ar_valid,
  input  logic  entry_free,

  output logic  grant_evict,
  output logic  grant_replay,
  output logic  grant_update,
  output logic  grant_aw,
  output logic  grant_ar
);

  logic  slot_open;
  logic  new_open;
  logic  prefer_ar;

  assign slot_open = ports_open && !slot_claimed;
  assign new_open  = slot_open && !evict_valid && !replay_valid && entry_free;

  assign grant_evict  = slot_open && evict_valid;
  assign grant_replay = slot_open && !evict_valid && replay_valid;
  assign grant_update = new_open && update_valid;
  assign grant_aw     = new_open && !update_valid && aw_valid && !(ar_valid && prefer_ar);
  assign grant_ar     = new_open && !update_valid && ar_valid && !(aw_valid && !prefer_ar);

  // AW and AR alternate
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      prefer_ar <= 1'b0;
    end else if (grant_aw || grant_ar) begin
      prefer_ar <= grant_aw;
    end
  end

endmodule
