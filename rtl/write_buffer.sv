// ============================================================================
// write_buffer.sv                line data and strobe buffer
// ============================================================================

module write_buffer (
  input  logic          clk,

  // W beat writes
  input  logic          write_valid,
  input  logic [5:0]    write_entry,
  input  logic          write_lane,
  input  logic [255:0]  write_data,

  // strobe writes, both lanes of a line
  input  logic          strobe_valid,
  input  logic [5:0]    strobe_entry,
  input  logic [63:0]   strobe_data,

  // lane reads
  input  logic          read_valid,
  input  logic [5:0]    read_entry,
  input  logic          read_lane,
  output logic          read_ready,
  output logic [255:0]  read_data,
  output logic [31:0]   read_strobe
);

  // ==========================================================================
  // Port arbitration
  // ==========================================================================

  logic        read_accepted;
  logic [1:0]  lane_enable;
  logic [1:0]  lane_write;

  // A W beat owns its lane RAM for the cycle, and a read of that lane waits.
  assign read_ready = !(write_valid && (write_lane == read_lane));
  assign read_accepted = read_valid && read_ready;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_write[lane] = write_valid && (write_lane == 1'(lane));
      lane_enable[lane] = lane_write[lane] || (read_accepted && (read_lane == 1'(lane)));
    end
  end

  // ==========================================================================
  // Data RAMs
  // ==========================================================================

  logic [255:0]  lane_read_data [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    sram_1rw_64x256 u_data (
      .clk         (clk),
      .enable      (lane_enable[lane]),
      .write       (lane_write[lane]),
      .address     (lane_write[lane] ? write_entry : read_entry),
      .write_data  (write_data),
      .read_data   (lane_read_data[lane])
    );
  end

  // ==========================================================================
  // Strobe RAM
  // ==========================================================================

  logic [63:0]  strobe_read_data;

  regfile_1r1w_64x64 u_strobe (
    .clk            (clk),
    .write_enable   (strobe_valid),
    .write_address  (strobe_entry),
    .write_data     (strobe_data),
    .read_enable    (read_accepted),
    .read_address   (read_entry),
    .read_data      (strobe_read_data)
  );

  // ==========================================================================
  // Read return
  // ==========================================================================

  logic  data_lane;

  always_ff @(posedge clk) begin
    if (read_accepted)
      data_lane <= read_lane;
  end

  assign read_data = lane_read_data[data_lane];
  assign read_strobe = data_lane ? strobe_read_data[63:32] : strobe_read_data[31:0];

endmodule
