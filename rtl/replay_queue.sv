// ============================================================================
// replay_queue.sv                parked entries waiting to replay
// ============================================================================

module replay_queue #(
  parameter int DEPTH = 48
) (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        push_valid,
  input  logic [5:0]  push_entry,

  output logic        head_valid,
  output logic [5:0]  head_entry,
  input  logic        pop
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [5:0]               slots [DEPTH];
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH:0]   count;

  assign head_valid = count != '0;
  assign head_entry = slots[read_pointer];

  // Storage
  always_ff @(posedge clk) begin
    if (push_valid) begin
      slots[write_pointer] <= push_entry;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop && head_valid) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_WIDTH + 1)'(push_valid) - (POINTER_WIDTH + 1)'(pop && head_valid);
    end
  end

  // An entry is queued at most once, so the queue cannot overflow
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(push_valid && count == (POINTER_WIDTH + 1)'(DEPTH)) || (pop && head_valid));
    end
  end

endmodule
