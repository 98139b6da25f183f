// ============================================================================
// secded_decode.sv               directory entry SEC-DED decoder
// ============================================================================

module secded_decode (
  input  logic          clk,
  input  logic [63:0]   codeword,
  output logic [56:0]   data,
  output logic          correctable,
  output logic          uncorrectable
);

  function automatic logic [5:0] data_position(input int index);
    logic [5:0] result;
    int         count;
    result = '0;
    count  = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          result = 6'(position);
        end
        count++;
      end
    end
    return result;
  endfunction

  logic [63:0]  recomputed;
  logic [63:0]  difference;
  logic [56:0]  received;
  logic [5:0]   syndrome;
  logic         parity_error;
  logic         multiple_error;

  // ---------------------------------------------------------------------------
  // Syndrome, first cycle
  // ---------------------------------------------------------------------------

  secded_encode u_check (
    .data      (codeword[56:0]),
    .codeword  (recomputed)
  );

  // The data bits of the difference are always zero, so the parity over the
  // whole difference is the parity over the stored word.
  assign difference = codeword ^ recomputed;

  // Flags are registered here to keep them off the longer second cycle.
  always_ff @(posedge clk) begin
    received       <= codeword[56:0];
    syndrome       <= difference[62:57];
    parity_error   <= ^difference;
    multiple_error <= !(^difference) && difference[62:57] != 6'd0;
  end

  // ---------------------------------------------------------------------------
  // Correction, second cycle
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < 57; index++) begin : g_correct
    localparam logic [5:0] POSITION = data_position(index);
    assign data[index] = received[index] ^ (parity_error && syndrome == POSITION);
  end

  assign correctable   = parity_error;
  assign uncorrectable = multiple_error;

endmodule
