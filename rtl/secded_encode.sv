// ============================================================================
// secded_encode.sv               directory entry SEC-DED encoder
// ============================================================================

module secded_encode (
  input  logic [56:0]   data,
  output logic [63:0]   codeword
);

  // Data bit i sits at the i-th Hamming position that is not a power of two,
  // starting at position 3. Check bit k covers the positions with bit k set.
  function automatic logic [56:0] coverage(input int check);
    logic [56:0] mask;
    int          index;
    mask  = '0;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[index] = ((position >> check) & 1) == 1;
        index++;
      end
    end
    return mask;
  endfunction

  assign codeword[56:0] = data;

  for (genvar check = 0; check < 6; check++) begin : g_check
    localparam logic [56:0] COVERAGE = coverage(check);
    assign codeword[57 + check] = ^(data & COVERAGE);
  end

  // overall parity
  assign codeword[63] = ^codeword[62:0];

endmodule
