// ============================================================================
// reset_sequencer.sv             core start-up after reset release
// ============================================================================

module reset_sequencer #(
  parameter int DRAIN_CYCLES = 1024
) (
  input  logic  clk,
  input  logic  core_rst_n,
  input  logic  apb_rst_n,

  input  logic  cfg_valid,
  output logic  init_start,
  input  logic  init_done,

  output logic  draining,
  output logic  ports_open,
  output logic  epoch
);

  localparam int COUNT_WIDTH = $clog2(DRAIN_CYCLES);

  typedef enum logic [2:0] {
    RELEASE,
    WAIT_CONFIG,
    INIT_PULSE,
    INIT_WAIT,
    DRAIN,
    OPEN
  } phase_t;

  phase_t                  phase;
  logic [COUNT_WIDTH-1:0]  drain_count;
  logic                    drain_finished;

  assign init_start = phase == INIT_PULSE;
  assign draining   = phase == DRAIN;
  assign ports_open = phase == OPEN;

  // Start-up phases
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase       <= RELEASE;
      drain_count <= '0;
    end else begin
      case (phase)
        RELEASE: begin
          phase <= WAIT_CONFIG;
        end
        WAIT_CONFIG: begin
          if (cfg_valid) begin
            phase <= INIT_PULSE;
          end
        end
        INIT_PULSE: begin
          phase <= INIT_WAIT;
        end
        INIT_WAIT: begin
          if (init_done) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 1'b1;
          if (drain_count == COUNT_WIDTH'(DRAIN_CYCLES - 1)) begin
            phase <= OPEN;
          end
        end
        default: begin
          phase <= OPEN;
        end
      endcase
    end
  end

  // Epoch and drain-finished flag
  // These survive a core reset alone and clear only at power-on, when both
  // resets are asserted together. A reset that cuts the drain short leaves
  // the epoch as it was, because responses of the old epoch may still be
  // in flight.
  always_ff @(posedge clk) begin
    if (!core_rst_n && !apb_rst_n) begin
      epoch          <= 1'b0;
      drain_finished <= 1'b0;
    end else if (core_rst_n) begin
      if (phase == RELEASE) begin
        epoch          <= epoch ^ drain_finished;
        drain_finished <= 1'b0;
      end else if (phase == DRAIN && drain_count == COUNT_WIDTH'(DRAIN_CYCLES - 1)) begin
        drain_finished <= 1'b1;
      end
    end
  end

endmodule
