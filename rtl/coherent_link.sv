// ============================================================================
// coherent_link.sv               credited flit channel pair
// ============================================================================

module coherent_link #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 4,
  // transmit bits that every flit of the partner side carries at a fixed value
  parameter logic [WIDTH-1:0] TX_FIXED_MASK = '0,
  parameter logic [WIDTH-1:0] TX_FIXED_BITS = '0
) (
  input  logic              clk,
  input  logic              core_rst_n,

  // receive pins
  input  logic [WIDTH-1:0]  rx_flit,
  input  logic              rx_valid,
  output logic              rx_credit,

  // receive buffer
  input  logic              rx_open,
  input  logic [3:0]        rx_credits,
  output logic              head_valid,
  output logic [WIDTH-1:0]  head_flit,
  input  logic              pop,

  // transmit pins
  output logic [WIDTH-1:0]  tx_flit,
  output logic              tx_valid,
  input  logic              tx_credit,

  // transmit request
  input  logic              send_valid,
  input  logic [WIDTH-1:0]  send_flit,
  output logic              send_ready,
  output logic              tx_overflow
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // ==========================================================================
  // Receive
  // ==========================================================================

  logic [WIDTH-1:0]          rx_flit_q;
  logic                      rx_valid_q;
  logic [WIDTH-1:0]          buffer [DEPTH];
  logic [POINTER_WIDTH-1:0]  write_pointer;
  logic [POINTER_WIDTH-1:0]  read_pointer;
  logic [COUNT_WIDTH-1:0]    fill;
  logic                      do_pop;
  logic                      bypass;
  logic                      store;

  // input register
  always_ff @(posedge clk) begin
    rx_flit_q <= rx_flit;
    if (!core_rst_n)
      rx_valid_q <= 1'b0;
    else
      rx_valid_q <= rx_valid;
  end

  assign do_pop = pop && head_valid;

  // An empty buffer passes the input register straight to the head. A flit
  // that is not popped in that cycle is stored.
  assign bypass = (fill == '0);
  assign store = rx_valid_q && !(bypass && pop);

  always_ff @(posedge clk) begin
    if (store)
      buffer[write_pointer] <= rx_flit_q;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (store)
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (do_pop && !bypass)
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      fill <= fill + COUNT_WIDTH'(store) - COUNT_WIDTH'(do_pop && !bypass);
    end
  end

  assign head_valid = !bypass || rx_valid_q;
  assign head_flit = bypass ? rx_flit_q : buffer[read_pointer];

  // ==========================================================================
  // Credit return
  // ==========================================================================

  logic                    opened;
  logic [COUNT_WIDTH-1:0]  owed;
  logic [COUNT_WIDTH-1:0]  initial_credits;
  logic [COUNT_WIDTH-1:0]  owed_added;
  logic                    credit_pulse;
  logic                    rx_credit_q;

  assign initial_credits = (rx_credits == 4'd0 || rx_credits > 4'(DEPTH)) ? COUNT_WIDTH'(DEPTH) : COUNT_WIDTH'(rx_credits);
  assign owed_added = ((rx_open && !opened) ? initial_credits : '0) + COUNT_WIDTH'(do_pop);
  assign credit_pulse = (owed != '0);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      opened <= 1'b0;
      owed <= '0;
      rx_credit_q <= 1'b0;
    end else begin
      if (rx_open)
        opened <= 1'b1;
      owed <= owed + owed_added - COUNT_WIDTH'(credit_pulse);
      rx_credit_q <= credit_pulse;
    end
  end

  assign rx_credit = rx_credit_q && core_rst_n;

  // ==========================================================================
  // Transmit
  // ==========================================================================

  logic        tx_credit_pin;
  logic        tx_credit_q;
  logic [4:0]  tx_credit_count;
  logic        tx_valid_q;
  logic        do_send;

  assign send_ready = (tx_credit_count != 5'd0);
  assign do_send = send_valid && send_ready;

  // The partner returns its initial credits from the first edge after rst_n
  // rises, up to two cycles before the reset synchronizer lets the counter
  // run. Two stages without reset carry those pulses past the release.
  always_ff @(posedge clk) begin
    tx_credit_pin <= tx_credit;
    tx_credit_q <= tx_credit_pin;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tx_credit_count <= 5'd0;
      tx_valid_q <= 1'b0;
      tx_overflow <= 1'b0;
    end else begin
      tx_valid_q <= do_send;
      tx_overflow <= tx_credit_q && !do_send && (tx_credit_count == 5'd31);
      if (tx_credit_q && !do_send && (tx_credit_count != 5'd31))
        tx_credit_count <= tx_credit_count + 5'd1;
      else if (do_send && !tx_credit_q)
        tx_credit_count <= tx_credit_count - 5'd1;
    end
  end

  // Fixed bits are wired, because a flop that only ever loads a constant
  // serves no function.
  for (genvar b = 0; b < WIDTH; b++) begin : tx_bits
    if (TX_FIXED_MASK[b]) begin : fixed
      assign tx_flit[b] = TX_FIXED_BITS[b];
    end else begin : held
      always_ff @(posedge clk) begin
        if (do_send)
          tx_flit[b] <= send_flit[b];
      end
    end
  end

  assign tx_valid = tx_valid_q && core_rst_n;

endmodule
