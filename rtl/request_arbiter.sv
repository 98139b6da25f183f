// ============================================================================
// request_arbiter.sv             one directory lookup slot a cycle
// ============================================================================

module request_arbiter (
  input  logic  clk,
  input  logic  core_rst_n,
  input  logic  ports_open,

  // slot claimed by a directory write
  input  logic  slot_claimed,

  // requests, evictions and replays first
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
  logic  axi_valid;
  logic  axi_open;
  logic  prefer_axi;
  logic  prefer_ar;

  assign slot_open = ports_open && !slot_claimed;
  assign new_open  = slot_open && !evict_valid && !replay_valid && entry_free;
  assign axi_valid = aw_valid || ar_valid;
  assign axi_open  = new_open && !(update_valid && !prefer_axi);

  assign grant_evict  = slot_open && evict_valid;
  assign grant_replay = slot_open && !evict_valid && replay_valid;
  assign grant_update = new_open && update_valid && !(axi_valid && prefer_axi);
  assign grant_aw     = axi_open && aw_valid && !(ar_valid && prefer_ar);
  assign grant_ar     = axi_open && ar_valid && !(aw_valid && !prefer_ar);

  // Updates and AXI requests take turns, and so do AW and AR
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      prefer_axi <= 1'b0;
      prefer_ar  <= 1'b0;
    end else begin
      if (grant_update || grant_aw || grant_ar) begin
        prefer_axi <= grant_update;
      end
      if (grant_aw || grant_ar) begin
        prefer_ar <= grant_aw;
      end
    end
  end

endmodule
