// ============================================================================
// memory_port.sv                 memory controller request and data port
// ============================================================================

module memory_port (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          responses_open,

  // commands from the core
  input  logic          mcmd_valid,
  input  logic          mcmd_write,
  input  logic [39:0]   mcmd_line,
  input  logic [6:0]    mcmd_tag,
  input  logic          mcmd_src,
  output logic          mcmd_ready,

  // owner-data stream
  input  logic          odat_valid,
  input  logic [255:0]  odat_data,
  output logic          odat_ready,

  // write completion
  output logic          mdone_valid,
  output logic [5:0]    mdone_entry,

  // read data to the core
  output logic          rdat_valid,
  output logic [255:0]  rdat_data,
  output logic [6:0]    rdat_tag,
  output logic          rdat_last,
  output logic          rdat_error,
  input  logic          rdat_ready,

  // write buffer reads
  output logic          buffer_read_valid,
  output logic [5:0]    buffer_read_entry,
  output logic          buffer_read_lane,
  input  logic          buffer_read_ready,
  input  logic [255:0]  buffer_data,
  input  logic [31:0]   buffer_strobe,

  // memory request pins
  output logic          mem_req_valid,
  input  logic          mem_req_ready,
  output logic          mem_req_write,
  output logic [39:0]   mem_req_addr,
  output logic [6:0]    mem_req_tag,

  // memory write data pins
  output logic          mem_wdata_valid,
  input  logic          mem_wdata_ready,
  output logic [255:0]  mem_wdata_data,
  output logic [31:0]   mem_wdata_strb,
  output logic          mem_wdata_last,

  // memory read data pins
  input  logic          mem_rdata_valid,
  output logic          mem_rdata_ready,
  input  logic [255:0]  mem_rdata_data,
  input  logic [6:0]    mem_rdata_tag,
  input  logic          mem_rdata_last,
  input  logic          mem_rdata_error
);

  // ==========================================================================
  // Write order queue
  // ==========================================================================

  // Every write taken stays here until its request and both beats have been
  // accepted, in the order of the requests.
  logic [5:0]  queue_entry [4];
  logic        queue_src [4];
  logic [1:0]  push_pointer;
  logic [1:0]  data_pointer;
  logic [1:0]  done_pointer;
  logic [2:0]  queue_count;
  logic [2:0]  data_pending;
  logic        take;
  logic        push;
  logic        request_skid_valid;

  assign mcmd_ready = !request_skid_valid && (queue_count != 3'd4);
  assign take = mcmd_valid && mcmd_ready;
  assign push = take && mcmd_write;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_entry[push_pointer] <= mcmd_tag[5:0];
      queue_src[push_pointer] <= mcmd_src;
    end
  end

  // ==========================================================================
  // Request register and skid
  // ==========================================================================

  logic          request_valid_q;
  logic          request_skid_write;
  logic [39:0]   request_skid_line;
  logic [6:0]    request_skid_tag;
  logic          request_free;
  logic          request_write_accepted;

  assign request_free = !request_valid_q || mem_req_ready;
  assign request_write_accepted = request_valid_q && mem_req_ready && mem_req_write;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_valid_q <= 1'b0;
      request_skid_valid <= 1'b0;
    end else if (request_free) begin
      request_valid_q <= request_skid_valid || take;
      request_skid_valid <= 1'b0;
    end else if (take) begin
      request_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mem_req_write <= 1'b0;
    end else if (request_free && request_skid_valid) begin
      mem_req_write <= request_skid_write;
    end else if (request_free && take) begin
      mem_req_write <= mcmd_write;
    end
  end

  always_ff @(posedge clk) begin
    if (request_free && request_skid_valid) begin
      mem_req_addr <= request_skid_line;
      mem_req_tag <= request_skid_tag;
    end else if (request_free && take) begin
      mem_req_addr <= mcmd_line;
      mem_req_tag <= mcmd_tag;
    end
    if (!request_free && take) begin
      request_skid_write <= mcmd_write;
      request_skid_line <= mcmd_line;
      request_skid_tag <= mcmd_tag;
    end
  end

  assign mem_req_valid = request_valid_q && core_rst_n;

  // ==========================================================================
  // Write data sequencing
  // ==========================================================================

  logic          job_valid;
  logic [5:0]    job_entry;
  logic          job_src;
  logic          job_beat;
  logic          job_step;
  logic          inflight;
  logic          inflight_lane;
  logic [1:0]    held;
  logic          output_valid_q;
  logic          room;

  // The oldest write without its data, or the write taken this cycle, so
  // that beat 0 is read in the cycle of the command.
  always_comb begin
    if (data_pending != 3'd0) begin
      job_valid = 1'b1;
      job_entry = queue_entry[data_pointer];
      job_src = queue_src[data_pointer];
    end else begin
      job_valid = push;
      job_entry = mcmd_tag[5:0];
      job_src = mcmd_src;
    end
  end

  // The output register and two hold slots take every beat asked for, whatever
  // the pin does meanwhile, so a request waits only on registered counts.
  assign room = (3'(output_valid_q) + 3'(held) + 3'(inflight)) < 3'd3;

  assign buffer_read_valid = job_valid && !job_src && room;
  assign buffer_read_entry = job_entry;
  assign buffer_read_lane = job_beat;

  // Owner data waits for a buffer beat still in flight, so only one beat
  // arrives a cycle.
  assign odat_ready = job_valid && job_src && room && !inflight;

  assign job_step = (buffer_read_valid && buffer_read_ready) || (odat_valid && odat_ready);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      job_beat <= 1'b0;
      inflight <= 1'b0;
    end else begin
      if (job_step)
        job_beat <= !job_beat;
      inflight <= buffer_read_valid && buffer_read_ready;
    end
    if (buffer_read_valid && buffer_read_ready)
      inflight_lane <= job_beat;
  end

  // ==========================================================================
  // Write data register and hold slots
  // ==========================================================================

  logic          incoming_valid;
  logic [255:0]  incoming_data;
  logic [31:0]   incoming_strobe;
  logic          incoming_last;
  logic          output_free;
  logic [255:0]  hold_data [2];
  logic [31:0]   hold_strobe [2];
  logic          hold_last [2];
  logic          data_accepted;

  always_comb begin
    if (inflight) begin
      incoming_valid = 1'b1;
      incoming_data = buffer_data;
      incoming_strobe = buffer_strobe;
      incoming_last = inflight_lane;
    end else begin
      incoming_valid = odat_valid && odat_ready;
      incoming_data = odat_data;
      incoming_strobe = {32{1'b1}};
      incoming_last = job_beat;
    end
  end

  assign output_free = !output_valid_q || mem_wdata_ready;
  assign data_accepted = output_valid_q && mem_wdata_ready && mem_wdata_last;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      output_valid_q <= 1'b0;
      held <= 2'd0;
    end else if (output_free) begin
      output_valid_q <= (held != 2'd0) || incoming_valid;
      held <= held - 2'((held != 2'd0)) + 2'((held != 2'd0) && incoming_valid);
    end else begin
      held <= held + 2'(incoming_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (held != 2'd0) begin
        mem_wdata_data <= hold_data[0];
        mem_wdata_strb <= hold_strobe[0];
        mem_wdata_last <= hold_last[0];
        hold_data[0] <= hold_data[1];
        hold_strobe[0] <= hold_strobe[1];
        hold_last[0] <= hold_last[1];
        if (incoming_valid) begin
          hold_data[held[1]] <= incoming_data;
          hold_strobe[held[1]] <= incoming_strobe;
          hold_last[held[1]] <= incoming_last;
        end
      end else begin
        mem_wdata_data <= incoming_data;
        mem_wdata_strb <= incoming_strobe;
        mem_wdata_last <= incoming_last;
      end
    end else if (incoming_valid) begin
      hold_data[held[0]] <= incoming_data;
      hold_strobe[held[0]] <= incoming_strobe;
      hold_last[held[0]] <= incoming_last;
    end
  end

  assign mem_wdata_valid = output_valid_q && core_rst_n;

  // ==========================================================================
  // Queue pointers and completion
  // ==========================================================================

  logic [2:0]  requests_done;
  logic [2:0]  bursts_done;
  logic        complete;

  assign complete = (requests_done != 3'd0) && (bursts_done != 3'd0);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      push_pointer <= 2'd0;
      data_pointer <= 2'd0;
      done_pointer <= 2'd0;
      queue_count <= 3'd0;
      data_pending <= 3'd0;
      requests_done <= 3'd0;
      bursts_done <= 3'd0;
    end else begin
      if (push)
        push_pointer <= push_pointer + 2'd1;
      if (job_step && job_beat)
        data_pointer <= data_pointer + 2'd1;
      if (complete)
        done_pointer <= done_pointer + 2'd1;
      queue_count <= queue_count + 3'(push) - 3'(complete);
      data_pending <= data_pending + 3'(push) - 3'(job_step && job_beat);
      requests_done <= requests_done + 3'(request_write_accepted) - 3'(complete);
      bursts_done <= bursts_done + 3'(data_accepted) - 3'(complete);
    end
  end

  assign mdone_valid = complete;
  assign mdone_entry = queue_entry[done_pointer];

  // ==========================================================================
  // Read data register and skid
  // ==========================================================================

  logic          read_valid_q;
  logic          read_skid_valid;
  logic [255:0]  read_skid_data;
  logic [6:0]    read_skid_tag;
  logic          read_skid_last;
  logic          read_skid_error;
  logic          read_accept;
  logic          read_free;

  // Beats are taken from the start of the drain on, never before.
  assign mem_rdata_ready = !read_skid_valid && responses_open && core_rst_n;
  assign read_accept = mem_rdata_valid && mem_rdata_ready;
  assign read_free = !read_valid_q || rdat_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_valid_q <= 1'b0;
      read_skid_valid <= 1'b0;
    end else if (read_free) begin
      read_valid_q <= read_skid_valid || read_accept;
      read_skid_valid <= 1'b0;
    end else if (read_accept) begin
      read_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_free && read_skid_valid) begin
      rdat_data <= read_skid_data;
      rdat_tag <= read_skid_tag;
      rdat_last <= read_skid_last;
      rdat_error <= read_skid_error;
    end else if (read_free) begin
      rdat_data <= mem_rdata_data;
      rdat_tag <= mem_rdata_tag;
      rdat_last <= mem_rdata_last;
      rdat_error <= mem_rdata_error;
    end
    if (!read_free && read_accept) begin
      read_skid_data <= mem_rdata_data;
      read_skid_tag <= mem_rdata_tag;
      read_skid_last <= mem_rdata_last;
      read_skid_error <= mem_rdata_error;
    end
  end

  assign rdat_valid = read_valid_q;

endmodule
