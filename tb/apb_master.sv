// ============================================================================
// apb_master.sv                 APB master on the register clock
// ============================================================================

module apb_master (
  input  logic          pclk,
  input  logic          presetn,

  output logic          psel,
  output logic          penable,
  output logic          pwrite,
  output logic [11:0]   paddr,
  output logic [31:0]   pwdata,
  output logic [3:0]    pstrb,
  input  logic [31:0]   prdata,
  input  logic          pready,
  input  logic          pslverr
);

  import agent_bench_pkg::*;

  apb_access_t current;
  bit          busy = 0;

  // A request queued during reset starts in the first cycle after release.
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      if (busy) begin
        current.aborted = 1;
        apb_results.push_back(current);
      end
      busy    = 0;
      psel    <= 1'b0;
      penable <= 1'b0;
    end
    else begin
      if (busy && penable && pready) begin
        current.read_data = prdata;
        current.error     = pslverr;
        current.aborted   = 0;
        apb_results.push_back(current);
        busy = 0;
        psel    <= 1'b0;
        penable <= 1'b0;
      end
      else if (busy && !penable) begin
        penable <= 1'b1;
      end

      if (!busy && apb_requests.size() > 0) begin
        current = apb_requests.pop_front();
        busy    = 1;
        psel    <= 1'b1;
        penable <= 1'b0;
        pwrite  <= current.write;
        paddr   <= current.address;
        pwdata  <= current.data;
        pstrb   <= current.write ? current.strobe : 4'h0;
      end
    end
  end

endmodule
