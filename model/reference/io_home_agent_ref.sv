// ============================================================================
// io_home_agent_ref.sv          transaction-level reference model of the agent
// ============================================================================

package io_home_agent_ref;

  // ==========================================================================
  // Sizes and timing
  // ==========================================================================

  localparam int TRACKER_ENTRIES = 32;
  localparam int SOCKETS         = 8;
  localparam int SETS            = 256;
  localparam int WAYS            = 8;
  localparam int INIT_CYCLES     = 256;
  localparam int DRAIN_CYCLES    = 1024;

  localparam int  OPEN_CYCLES_MIN = INIT_CYCLES + DRAIN_CYCLES;
  localparam int  OPEN_CYCLES_MAX = 1323;
  localparam real RESET_MIN_NS    = 51.0;

  localparam int REQ_RX_BUFFER   = 4;
  localparam int RSP_RX_BUFFER   = 8;
  localparam int DAT_RX_BUFFER   = 4;

  typedef logic [39:0]  line_t;
  typedef logic [511:0] line_data_t;
  typedef logic [63:0]  line_strobe_t;

  // ==========================================================================
  // Opcodes
  // ==========================================================================

  localparam logic [3:0] UPDATE_ADD_SHARER    = 4'd1;
  localparam logic [3:0] UPDATE_SET_OWNER     = 4'd2;
  localparam logic [3:0] UPDATE_REMOVE_SHARER = 4'd3;

  localparam logic [3:0] SNOOP_INV            = 4'd1;
  localparam logic [3:0] SNOOP_DATA           = 4'd2;
  localparam logic [3:0] SNOOP_INV_DATA       = 4'd3;

  localparam logic [3:0] RESPONSE_INVALID     = 4'd1;
  localparam logic [3:0] RESPONSE_GRANT_DONE  = 4'd2;
  localparam logic [3:0] RESPONSE_UPDATE_ACK  = 4'd1;
  localparam logic [3:0] DATA_OPCODE          = 4'd1;

  localparam logic [1:0] RESP_OKAY            = 2'b00;
  localparam logic [1:0] RESP_SLVERR          = 2'b10;

  localparam logic [1:0] BURST_FIXED          = 2'd0;
  localparam logic [1:0] BURST_INCR           = 2'd1;
  localparam logic [1:0] BURST_WRAP           = 2'd2;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_CTRL         = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_RX_CREDITS   = 12'h008;
  localparam logic [11:0] REG_ECC_INJECT   = 12'h00C;
  localparam logic [11:0] REG_ECC_CE_COUNT = 12'h010;
  localparam logic [11:0] REG_ECC_CE_LOG   = 12'h014;
  localparam logic [11:0] REG_ECC_UE_COUNT = 12'h018;
  localparam logic [11:0] REG_ECC_UE_LOG   = 12'h01C;
  localparam logic [11:0] REG_STALE_COUNT  = 12'h020;
  localparam logic [11:0] REG_POISON       = 12'h024;

  localparam logic [31:0] CTRL_RESET       = 32'h0000_0003;
  localparam logic [31:0] RX_CREDITS_RESET = 32'h0008_0404;

  function automatic logic [31:0] register_reset_value(logic [11:0] offset);
    /*verilator no_inline_task*/
    case (offset)
      REG_CTRL:       return CTRL_RESET;
      REG_RX_CREDITS: return RX_CREDITS_RESET;
      default:        return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_write_mask(logic [11:0] offset);
    /*verilator no_inline_task*/
    case (offset)
      REG_CTRL:       return 32'h0000_0003;
      REG_RX_CREDITS: return 32'h000F_0F0F;
      REG_ECC_INJECT: return 32'h0000_07FF;
      default:        return 32'h0;
    endcase
  endfunction

  // ==========================================================================
  // Addresses
  // ==========================================================================

  function automatic line_t make_line(logic [29:0] tag, logic [7:0] set);
    /*verilator no_inline_task*/
    return {tag, set, 2'b00};
  endfunction

  function automatic logic [7:0] set_of(line_t line);
    /*verilator no_inline_task*/
    return line[9:2];
  endfunction

  function automatic logic [45:0] line_address(line_t line);
    /*verilator no_inline_task*/
    return {line, 6'b0};
  endfunction

  // ==========================================================================
  // AXI shapes
  // ==========================================================================

  function automatic bit shape_supported(logic [7:0] len, logic [2:0] size, logic [1:0] burst,
                                         logic [45:0] address, logic lock);
    /*verilator no_inline_task*/
    if (lock) return 0;
    if (burst != BURST_INCR && burst != BURST_WRAP) return 0;
    if (len == 0) return size <= 3'd5;
    if (len != 1 || size != 3'd5) return 0;
    if (burst == BURST_INCR) return address[5] == 1'b0;
    return address[4:0] == 5'b0;
  endfunction

  // 32-byte lane of the line carried by one beat of a supported transfer
  function automatic int beat_lane(logic [7:0] len, logic [45:0] address, int beat);
    /*verilator no_inline_task*/
    if (len == 0) return address[5];
    return address[5] ^ beat[0];
  endfunction

  // bytes of the lane that a narrow beat carries
  function automatic logic [31:0] beat_bytes(logic [2:0] size, logic [45:0] address);
    /*verilator no_inline_task*/
    logic [31:0] mask;
    int          bytes;
    int          first;
    bytes = 1 << size;
    first = address[4:0] & ~(bytes - 1);
    mask  = '0;
    for (int i = 0; i < bytes; i++) mask[first + i] = 1'b1;
    return mask;
  endfunction

  function automatic line_data_t strobe_mask(line_strobe_t strobe);
    /*verilator no_inline_task*/
    line_data_t mask;
    for (int i = 0; i < 64; i++) mask[i * 8 +: 8] = {8{strobe[i]}};
    return mask;
  endfunction

  function automatic line_data_t merge(line_data_t old_value, line_data_t data, line_strobe_t strobe);
    /*verilator no_inline_task*/
    line_data_t mask;
    mask = strobe_mask(strobe);
    return (old_value & ~mask) | (data & mask);
  endfunction

  // ==========================================================================
  // Initial memory contents
  // ==========================================================================

  function automatic line_data_t initial_line(line_t line);
    /*verilator no_inline_task*/
    line_data_t  value;
    logic [63:0] state;
    state = {24'h9E3779, line} ^ 64'h2545_F491_4F6C_DD1D;
    for (int i = 0; i < 8; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      value[i * 64 +: 64] = state;
    end
    return value;
  endfunction

  // ==========================================================================
  // Coherent line values
  // ==========================================================================

  // Every line value that a read may legally return, with the cycle from
  // which it held. A read may return any value that held at some cycle
  // between its address handshake and its first data beat.
  typedef struct packed {
    longint     since;
    line_data_t value;
  } version_t;

  version_t history [line_t][$];

  function automatic line_data_t coherent_value(line_t line);
    if (history.exists(line)) return history[line][history[line].size() - 1].value;
    return initial_line(line);
  endfunction

  function automatic void new_version(line_t line, line_data_t value, longint now);
    version_t version;
    if (!history.exists(line)) begin
      version.since = 0;
      version.value = initial_line(line);
      history[line].push_back(version);
    end
    version.since = now;
    version.value = value;
    history[line].push_back(version);
    if (history[line].size() > 64) void'(history[line].pop_front());
  endfunction

  // A read matches a version when every checked byte of every beat agrees.
  function automatic bit read_matches(line_t line, line_data_t data, line_data_t checked,
                                      longint issued, longint answered);
    int count;
    if (!history.exists(line)) return ((data ^ initial_line(line)) & checked) == '0;
    count = history[line].size();
    for (int k = 0; k < count; k++) begin
      bit started;
      bit not_ended;
      started   = history[line][k].since <= answered;
      not_ended = (k == count - 1) || (history[line][k + 1].since >= issued);
      if (started && not_ended && (((data ^ history[line][k].value) & checked) == '0)) return 1;
    end
    return 0;
  endfunction

  function automatic string versions_text(line_t line, longint from);
    string text;
    text = "";
    if (!history.exists(line)) return $sformatf(" initial %h", initial_line(line));
    foreach (history[line][k])
      if (k == history[line].size() - 1 || history[line][k + 1].since >= from)
        text = {text, $sformatf(" [%0d] %h", history[line][k].since, history[line][k].value)};
    return text;
  endfunction

  // ==========================================================================
  // Writes in line order
  // ==========================================================================

  // The agent serializes the supported writes to one line in the order of
  // their AW handshakes, so each line keeps its own queue of them.
  typedef struct packed {
    int           serial;
    line_data_t   data;
    line_strobe_t strobe;
  } write_t;

  write_t writes_pending [line_t][$];
  bit     write_done     [int];

  function automatic void write_issued(line_t line, line_data_t data, line_strobe_t strobe, int serial);
    write_t write;
    write.serial = serial;
    write.data   = data;
    write.strobe = strobe;
    writes_pending[line].push_back(write);
  endfunction

  function automatic int writes_outstanding();
    int count;
    count = 0;
    foreach (writes_pending[line]) count += writes_pending[line].size();
    return count;
  endfunction

  // One complete memory write, with the memory line before and after it.
  function automatic string memory_write(line_t line, line_data_t data, line_strobe_t strobe,
                                         line_data_t after, longint now);
    line_data_t current;
    line_data_t expected;
    line_data_t mask;
    write_t     oldest;
    current = coherent_value(line);

    // next AXI write of the line
    if (writes_pending.exists(line)) begin
      oldest = writes_pending[line][0];
      mask   = strobe_mask(oldest.strobe);
      if (writes_pending[line].size() > 0 && strobe == oldest.strobe && ((data ^ oldest.data) & mask) == '0) begin
        void'(writes_pending[line].pop_front());
        write_done[oldest.serial] = 1;
        expected = merge(current, oldest.data, oldest.strobe);
        new_version(line, expected, now);
        if (after != expected)
          return $sformatf("line %h after its AXI write differs from the coherent value (owner data missing)", line);
        return "";
      end
    end

    // owner data written back
    if (strobe == '1 && data == current) return "";

    return $sformatf("memory write to line %h (strobe %h) is neither the oldest AXI write of the line nor its owner data",
                     line, strobe);
  endfunction

  // ==========================================================================
  // Directory
  // ==========================================================================

  logic [7:0] sharers       [line_t];
  bit         owned         [line_t];
  bit         poisoned_set  [logic [7:0]];

  // SetOwner invalidates the other sharers under its own tag and keeps its
  // way, so a vector emptied by that tag is still allocated.
  logic [6:0] emptied_by    [line_t];

  function automatic logic [7:0] sharers_of(line_t line);
    if (sharers.exists(line)) return sharers[line];
    return 8'h00;
  endfunction

  function automatic bit owned_line(line_t line);
    if (owned.exists(line)) return owned[line];
    return 0;
  endfunction

  function automatic string set_contents(logic [7:0] set);
    string text;
    text = "";
    foreach (sharers[line]) begin
      bit writing;
      writing = 0;
      if (writes_pending.exists(line)) writing = writes_pending[line].size() > 0;
      if (set_of(line) == set && sharers[line] != 8'h00)
        text = {text, $sformatf(" %h:%b%s%s", line, sharers[line], owned_line(line) ? " owned" : "", writing ? " writing" : "")};
    end
    return text;
  endfunction

  // A write clears its entry in its first pass but sends its SnpInvs
  // later, so a line with a write in flight may already have left its way.
  function automatic int lines_in_set(logic [7:0] set);
    int count;
    count = 0;
    foreach (sharers[line]) begin
      bit writing;
      writing = 0;
      if (writes_pending.exists(line)) writing = writes_pending[line].size() > 0;
      if (set_of(line) == set && sharers[line] != 8'h00 && !writing) count++;
    end
    return count;
  endfunction

  function automatic void set_sharers(line_t line, logic [7:0] vector, bit is_owned);
    if (vector == 8'h00) begin
      sharers.delete(line);
      owned.delete(line);
    end
    else begin
      sharers[line] = vector;
      owned[line]   = is_owned;
    end
  endfunction

  // A snoop the agent sends, against the directory it should hold.
  function automatic string snoop_issued(logic [3:0] opcode, int socket, logic [6:0] tag, line_t line);
    logic [7:0] vector;
    logic [7:0] target;
    bit         is_owned;
    bit         poisoned;
    vector   = sharers_of(line);
    is_owned = owned_line(line);
    target   = 8'h01 << socket;
    poisoned = poisoned_set.exists(set_of(line));
    case (opcode)
      SNOOP_INV: begin
        if ((vector & target) == 8'h00)
          return $sformatf("SnpInv to socket %0d, which is no sharer of line %h", socket, line);
        set_sharers(line, vector & ~target, is_owned);
        if ((vector & ~target) == 8'h00) emptied_by[line] = tag;
      end
      SNOOP_DATA: begin
        if (!poisoned && !(is_owned && vector == target))
          return $sformatf("SnpData to socket %0d, which does not own line %h", socket, line);
      end
      SNOOP_INV_DATA: begin
        if (!poisoned && !(is_owned && vector == target))
          return $sformatf("SnpInvData to socket %0d, which does not own line %h", socket, line);
        set_sharers(line, vector & ~target, is_owned);
      end
      default: return $sformatf("snoop with opcode %0d", opcode);
    endcase
    return "";
  endfunction

  // A sibling update, applied when its UpdAck leaves the agent.
  function automatic string update_acknowledged(logic [3:0] opcode, int socket, logic [6:0] tag, line_t line);
    logic [7:0] vector;
    logic [7:0] target;
    logic [7:0] set;
    bit         kept;
    string      problem;
    problem = "";
    vector = sharers_of(line);
    target = 8'h01 << socket;
    set    = set_of(line);
    kept   = 0;
    if (emptied_by.exists(line)) begin
      kept = emptied_by[line] == tag;
      emptied_by.delete(line);
    end
    case (opcode)
      UPDATE_ADD_SHARER: begin
        if (vector == 8'h00 && !poisoned_set.exists(set) && lines_in_set(set) >= WAYS)
          problem = $sformatf("AddSharer of line %h acknowledged with set %h full:%s", line, set, set_contents(set));
        set_sharers(line, vector | target, 0);
      end
      UPDATE_SET_OWNER: begin
        if ((vector & ~target) != 8'h00 && !poisoned_set.exists(set))
          problem = $sformatf("SetOwner of line %h acknowledged while sharers %b were not invalidated", line, vector & ~target);
        if (vector == 8'h00 && !kept && !poisoned_set.exists(set) && lines_in_set(set) >= WAYS)
          problem = $sformatf("SetOwner of line %h acknowledged with set %h full:%s", line, set, set_contents(set));
        set_sharers(line, target, 1);
      end
      UPDATE_REMOVE_SHARER: begin
        set_sharers(line, vector & ~target, owned_line(line));
      end
      default: return $sformatf("update with opcode %0d", opcode);
    endcase
    return problem;
  endfunction

  // ==========================================================================
  // Victim choice
  // ==========================================================================

  localparam logic [7:0] LFSR_SEED   = 8'h01;
  localparam int         LFSR_PERIOD = 255;

  function automatic logic [7:0] lfsr_next(logic [7:0] value);
    /*verilator no_inline_task*/
    return {value[6:0], value[7] ^ value[5] ^ value[4] ^ value[3]};
  endfunction

  // In a set whose eight ways are all valid and none poisoned, the victim
  // is the way named by the low three LFSR bits.
  function automatic logic [2:0] full_set_victim(logic [7:0] value);
    /*verilator no_inline_task*/
    return value[2:0];
  endfunction

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // A core reset empties the directory and abandons every transaction. The
  // memory contents then define the lines.
  function automatic void core_reset();
    sharers.delete();
    owned.delete();
    emptied_by.delete();
    poisoned_set.delete();
    writes_pending.delete();
    history.delete();
  endfunction

endpackage
