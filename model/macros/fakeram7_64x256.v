// ============================================================================
// fakeram7_64x256.v              write data RAM, behavioural model
// ============================================================================

module fakeram7_64x256 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [5:0]    addr_in,
  input  wire [255:0]  wd_in,
  output reg  [255:0]  rd_out
);

  reg [255:0] memory [0:63];

  // A write cycle also reads, so the output shows the row before the write.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
