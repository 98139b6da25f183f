// ============================================================================
// synchronizer.sv                two-flop synchronizer
// ============================================================================

module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic              clk,
  input  logic [WIDTH-1:0]  data_in,
  output logic [WIDTH-1:0]  data_out
);

  logic [WIDTH-1:0] first_stage;

  // The stages have no reset, so their output is a true sample of the other
  // domain as soon as a local reset releases.
  always_ff @(posedge clk) begin
    first_stage <= data_in;
    data_out <= first_stage;
  end

endmodule
