// ============================================================================
// agent_bench_pkg.sv            common state of the testbench components
// ============================================================================

package agent_bench_pkg;

  import io_home_agent_ref::*;

  // ==========================================================================
  // Time and failures
  // ==========================================================================

  longint cycle        = 0;
  int     failures     = 0;
  bit     reset_acted  = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit chance(int percent);
    /*verilator no_inline_task*/
    return ($urandom % 100) < percent;
  endfunction

  function automatic int between(int low, int high);
    /*verilator no_inline_task*/
    if (high <= low) return low;
    return low + ($urandom % (high - low + 1));
  endfunction

  function automatic line_data_t random_line();
    /*verilator no_inline_task*/
    line_data_t value;
    for (int i = 0; i < 16; i++) value[i * 32 +: 32] = $urandom;
    return value;
  endfunction

  // ==========================================================================
  // Knobs
  // ==========================================================================

  int aw_gap_percent          = 0;
  int w_gap_percent           = 0;
  int w_early_percent         = 0;
  int ar_gap_percent          = 0;
  int b_ready_percent         = 100;
  int r_ready_percent         = 100;
  int mem_req_ready_percent   = 100;
  int mem_wdata_ready_percent = 100;
  int mem_rdata_gap_percent   = 0;
  int mem_read_latency_min    = 12;
  int mem_read_latency_max    = 24;
  int socket_delay_min        = 8;
  int socket_delay_max        = 30;
  int grant_delay_min         = 4;
  int grant_delay_max         = 12;
  int mesh_free_percent       = 100;
  int snp_tx_credits          = 16;
  int rsp_tx_credits          = 8;

  // memory reads of these lines take the given latency
  int slow_lines [line_t];

  // memory reads of these lines flag the given beat uncorrectable
  int error_beats [line_t];

  function automatic bit beat_in_error(line_t line, int beat);
    if (!error_beats.exists(line)) return 0;
    return error_beats[line] == beat;
  endfunction

  // W beat 0 of every write enters this many cycles after its AW
  // handshake, or at any time, even ahead of the AW, while it is 0
  int w_after_aw_cycles       = 0;

  // idle cycles between the two Data flits of a socket's answer
  int dat_gap_cycles          = 0;

  // stop the W channel after the first beat of a two-beat write
  bit w_hold_second_beat      = 0;
  bit w_holding               = 0;

  // stop mem_wdata after the first beat of a line
  bit mem_hold_second_beat    = 0;
  bit mem_holding             = 0;

  // send updates of one line without waiting for the earlier ones
  bit same_line_updates       = 0;

  // ==========================================================================
  // AXI requests
  // ==========================================================================

  typedef struct packed {
    bit                 write;
    logic [7:0]         id;
    logic [45:0]        address;
    logic [7:0]         len;
    logic [2:0]         size;
    logic [1:0]         burst;
    logic               lock;
    logic [1:0][255:0]  data;
    logic [1:0][31:0]   strobe;
  } axi_request_t;

  axi_request_t write_requests [$];
  axi_request_t read_requests  [$];

  int  writes_sent       = 0;
  int  reads_sent        = 0;
  int  writes_answered   = 0;
  int  reads_answered    = 0;
  int  axi_outstanding   = 0;
  int  write_serial      = 0;

  longint aw_handshake_cycle = 0;

  // ==========================================================================
  // Memory
  // ==========================================================================

  line_data_t memory [line_t];

  function automatic line_data_t memory_line(line_t line);
    if (memory.exists(line)) return memory[line];
    return initial_line(line);
  endfunction

  // read beats with a tag of no live transaction, sent to test the drop
  typedef struct packed {
    logic [255:0] data;
    logic [6:0]   tag;
    bit           last;
  } read_beat_t;

  read_beat_t injected_beats [$];

  line_t      last_read_line = '0;
  logic [6:0] last_read_tag  = '0;
  int         reads_accepted = 0;

  // memory reads accepted and not yet returned, with the peak since cleared
  int         reads_in_flight      = 0;
  int         reads_in_flight_peak = 0;

  int     memory_busy            = 0;
  int     mesh_busy              = 0;
  bit     record_write_accepts   = 0;
  longint write_accept_cycles [$];
  longint write_request_cycle    = 0;

  // ==========================================================================
  // Sockets
  // ==========================================================================

  typedef struct packed {
    bit         valid;
    bit         granting;
    bit         owner;
    bit         dirty;
    line_data_t data;
  } copy_t;

  copy_t copies [logic [42:0]];

  function automatic logic [42:0] copy_key(int socket, line_t line);
    /*verilator no_inline_task*/
    return {socket[2:0], line};
  endfunction

  function automatic bit holds(int socket, line_t line);
    return copies.exists(copy_key(socket, line));
  endfunction

  // Reading a missing key of an associative array may create it, so every
  // read of a copy goes through this check first.
  function automatic copy_t copy_of(int socket, line_t line);
    copy_t empty;
    empty = '0;
    if (copies.exists(copy_key(socket, line))) return copies[copy_key(socket, line)];
    return empty;
  endfunction

  function automatic bit holds_any(line_t line);
    for (int s = 0; s < SOCKETS; s++) if (holds(s, line)) return 1;
    return 0;
  endfunction

  function automatic int owner_of(line_t line);
    for (int s = 0; s < SOCKETS; s++)
      if (copy_of(s, line).owner) return s;
    return -1;
  endfunction

  function automatic bit dirty_anywhere(line_t line);
    int s;
    s = owner_of(line);
    if (s < 0) return 0;
    return copy_of(s, line).dirty;
  endfunction

  // lines with a sibling update in flight
  int sibling_busy [line_t];

  // An owner stores into its line, which makes a new coherent value. It
  // never does so while the sibling home is changing the line's sharers.
  function automatic void owner_store(line_t line);
    int         s;
    line_data_t value;
    if (sibling_busy.exists(line)) return;
    s = owner_of(line);
    if (s < 0) return;
    if (!copy_of(s, line).valid) return;
    value = random_line();
    copies[copy_key(s, line)].data  = value;
    copies[copy_key(s, line)].dirty = 1;
    new_version(line, value, cycle);
  endfunction

  // A clean copy leaves a socket without a message, so the directory
  // still lists it.
  function automatic void silent_drop(int socket, line_t line);
    if (!holds(socket, line)) return;
    if (!copy_of(socket, line).valid || copy_of(socket, line).dirty) return;
    copies.delete(copy_key(socket, line));
  endfunction

  int snoops_received    = 0;
  int snoops_pending     = 0;
  int round_trips        = 0;
  longint round_trip_sum = 0;
  bit record_round_trips = 0;

  // flits that no snoop asked for, sent to test the stale-response path
  logic [31:0] injected_responses [$];

  line_t      last_snoop_line   = '0;
  logic [6:0] last_snoop_tag    = '0;
  int         last_snoop_socket = 0;
  longint     last_update_sent  = 0;

  // ==========================================================================
  // Sibling home
  // ==========================================================================

  typedef struct packed {
    logic [3:0] opcode;
    int         socket;
    line_t      line;
  } update_t;

  update_t update_requests [$];
  int      updates_pending  = 0;
  int      updates_sent     = 0;
  int      updates_done     = 0;
  int      updates_dropped  = 0;
  longint  last_update_ack  = 0;

  // ==========================================================================
  // Flit channel credits
  // ==========================================================================

  int rx_credit_limit_req = REQ_RX_BUFFER;
  int rx_credit_limit_rsp = RSP_RX_BUFFER;
  int rx_credit_limit_dat = DAT_RX_BUFFER;
  int rx_credits_req      = 0;
  int rx_credits_rsp      = 0;
  int rx_credits_dat      = 0;
  int tx_credits_snp      = 0;
  int tx_credits_rsp      = 0;

  // ==========================================================================
  // APB
  // ==========================================================================

  typedef struct packed {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
  } apb_access_t;

  apb_access_t apb_requests [$];
  apb_access_t apb_results  [$];

  logic [31:0] configured_rx_credits = RX_CREDITS_RESET;

  // ==========================================================================
  // Ports
  // ==========================================================================

  longint core_release_cycle  = 0;
  bit     ports_open          = 0;
  longint ports_open_cycle    = 0;

  // ==========================================================================
  // Reset epoch
  // ==========================================================================

  // Both resets together clear the epoch. A core reset alone toggles it at
  // release only if the drain before it had finished.
  bit expected_epoch = 0;
  bit drain_finished = 0;

  function automatic void check_epoch(string what, logic [6:0] tag);
    if (reset_acted && ports_open && tag[6] != expected_epoch)
      fail($sformatf("%s tag %h carries epoch %0b, expected %0b", what, tag, tag[6], expected_epoch));
  endfunction

endpackage
