// ============================================================================
// fakeregfile_64x64.v            1R1W register file, behavioural model
// ============================================================================

module fakeregfile_64x64 (
  input  wire          rclk,
  input  wire          wclk,
  input  wire          wen_in,
  input  wire          ren_in,
  input  wire [5:0]    raddr_in,
  input  wire [5:0]    waddr_in,
  input  wire [63:0]   wdata_in,
  input  wire [63:0]   wmask_in,
  output reg  [63:0]   rdata_out
);

  reg [63:0] memory [0:63];

  // write port, bits with mask set
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
  end

  // Both ports sample on the same edge when the clocks are tied, so a read of
  // the row being written returns the old word.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
