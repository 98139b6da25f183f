// ============================================================================
// io_home_agent.sv               directory-home I/O agent, top level
// ============================================================================

module io_home_agent #(
  parameter int TRACKER_ENTRIES = 48
) (
  // clocks and resets
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  // test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // AXI4 write address
  input  logic [7:0]    s_axi_awid,
  input  logic [45:0]   s_axi_awaddr,
  input  logic [7:0]    s_axi_awlen,
  input  logic [2:0]    s_axi_awsize,
  input  logic [1:0]    s_axi_awburst,
  input  logic          s_axi_awlock,
  input  logic [3:0]    s_axi_awcache,
  input  logic [2:0]    s_axi_awprot,
  input  logic [3:0]    s_axi_awqos,
  input  logic [3:0]    s_axi_awregion,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,

  // AXI4 write data
  input  logic [255:0]  s_axi_wdata,
  input  logic [31:0]   s_axi_wstrb,
  input  logic          s_axi_wlast,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,

  // AXI4 write response
  output logic [7:0]    s_axi_bid,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,

  // AXI4 read address
  input  logic [7:0]    s_axi_arid,
  input  logic [45:0]   s_axi_araddr,
  input  logic [7:0]    s_axi_arlen,
  input  logic [2:0]    s_axi_arsize,
  input  logic [1:0]    s_axi_arburst,
  input  logic          s_axi_arlock,
  input  logic [3:0]    s_axi_arcache,
  input  logic [2:0]    s_axi_arprot,
  input  logic [3:0]    s_axi_arqos,
  input  logic [3:0]    s_axi_arregion,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,

  // AXI4 read data
  output logic [7:0]    s_axi_rid,
  output logic [255:0]  s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rlast,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,

  // coherent request channel
  input  logic [71:0]   coh_req_rx_flit,
  input  logic          coh_req_rx_valid,
  output logic          coh_req_rx_credit,
  output logic [71:0]   coh_req_tx_flit,
  output logic          coh_req_tx_valid,
  input  logic          coh_req_tx_credit,

  // coherent snoop channel
  input  logic [63:0]   coh_snp_rx_flit,
  input  logic          coh_snp_rx_valid,
  output logic          coh_snp_rx_credit,
  output logic [63:0]   coh_snp_tx_flit,
  output logic          coh_snp_tx_valid,
  input  logic          coh_snp_tx_credit,

  // coherent response channel
  input  logic [31:0]   coh_rsp_rx_flit,
  input  logic          coh_rsp_rx_valid,
  output logic          coh_rsp_rx_credit,
  output logic [31:0]   coh_rsp_tx_flit,
  output logic          coh_rsp_tx_valid,
  input  logic          coh_rsp_tx_credit,

  // coherent data channel
  input  logic [271:0]  coh_dat_rx_flit,
  input  logic          coh_dat_rx_valid,
  output logic          coh_dat_rx_credit,
  output logic [271:0]  coh_dat_tx_flit,
  output logic          coh_dat_tx_valid,
  input  logic          coh_dat_tx_credit,

  // memory request
  output logic          mem_req_valid,
  input  logic          mem_req_ready,
  output logic          mem_req_write,
  output logic [39:0]   mem_req_addr,
  output logic [6:0]    mem_req_tag,

  // memory write data
  output logic          mem_wdata_valid,
  input  logic          mem_wdata_ready,
  output logic [255:0]  mem_wdata_data,
  output logic [31:0]   mem_wdata_strb,
  output logic          mem_wdata_last,

  // memory read data
  input  logic          mem_rdata_valid,
  output logic          mem_rdata_ready,
  input  logic [255:0]  mem_rdata_data,
  input  logic [6:0]    mem_rdata_tag,
  input  logic          mem_rdata_last,
  input  logic          mem_rdata_error,

  // APB slave
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  input  logic [3:0]    apb_pstrb,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr
);

endmodule
