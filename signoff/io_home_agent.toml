# ============================================================================
# io_home_agent.toml             sign-off configuration of the block
# ============================================================================

include = ["signoff/io_home_agent.limits.toml", "signoff/io_home_agent.coverage.toml"]
design  = "design.json"

[files]
synth = "build/io_home_agent/1_2_yosys.v"
odb   = "build/io_home_agent/6_final.odb"
gds   = "build/io_home_agent/6_final.gds"

# ----------------------------------------------------------------------------
# Modes and macros
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/io_home_agent.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/io_home_agent_shift.sdc"]

# own simulation models
[[macro]]
name  = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

# scan, added after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

# ----------------------------------------------------------------------------
# Bench runs beyond design.json
# ----------------------------------------------------------------------------

# design.json already holds the twelve runs that the bench check allows, so
# the reset sweep over the crossing handshakes is declared here. It counts
# for the coverage and mutant checks, which must see every run pass.
[[extra_bench]]
top      = "io_home_agent_tb"
files    = ["model/reference/*.sv", "tb/*.sv"]
plusargs = ["+test=reset_sweep"]

# ----------------------------------------------------------------------------
# Port budgets outside the specification's table
# ----------------------------------------------------------------------------

# clocks, resets and test ports in the functional mode, and every port in
# the shift mode
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# ----------------------------------------------------------------------------
# Crossings between core_clk and apb_clk
# ----------------------------------------------------------------------------

# handshake requests and acknowledges
[[crossing]]
scheme = "synchroniser"
from   = ["registers.config_request", "registers.status_request"]
reason = "configuration and status requests from the APB registers, sampled by crossing.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["crossing.config_acknowledge_q", "crossing.status_acknowledge_q"]
reason = "configuration and status acknowledges from the core, sampled by crossing.u_acknowledge_sync"

# held words
[[crossing]]
scheme = "qualified"
from   = ["registers.config_ctrl", "registers.config_rx_credits", "registers.config_inject",
          "registers.config_inject_double", "registers.config_inject_bit", "registers.config_inject_way",
          "registers.status_clear"]
reason = "held by the APB registers from the request until the acknowledge falls, also through an APB reset, and taken by the core while the synchronized request is high and its acknowledge still low"

[[crossing]]
scheme = "qualified"
from   = ["crossing.status_cfg_valid", "crossing.status_core_ready", "crossing.status_ctrl",
          "crossing.status_rx_credits", "crossing.status_inject", "crossing.status_ce_count",
          "crossing.status_ce_log", "crossing.status_ue_count", "crossing.status_ue_log",
          "crossing.status_stale_count", "crossing.status_poison"]
reason = "status snapshot held by the core until the request falls, and taken by the APB registers only once the synchronized acknowledge is seen"

# resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in each clock domain"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["coh_req_tx_flit", "coh_req_tx_valid", "coh_dat_tx_flit", "coh_dat_tx_valid", "coh_snp_rx_credit"]
reason = "the mesh stop's port is symmetric, and the agent sends no requests or data flits and takes no snoops, so these directions are held low (io_home_agent interface, section 4)"

[[allow]]
what   = "constant_output"
names  = [
  "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]",
  "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]",
  "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]",
]
reason = "no register has a field above bit 19, so these read data bits are always zero (io_home_agent interface, section 5)"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "every response is OKAY or SLVERR, so bit 0 of BRESP and RRESP is always zero"

[[allow]]
what   = "constant_output"
names  = ["mem_req_tag[5]", "coh_snp_tx_flit[55]", "coh_rsp_tx_flit[18]"]
reason = "bit 5 of a tag is the top bit of the tracker entry, which is always zero at TRACKER_ENTRIES = 32"

[[allow]]
what   = "constant_output"
names  = [
  "coh_snp_tx_flit[0]",  "coh_snp_tx_flit[1]",  "coh_snp_tx_flit[2]",  "coh_snp_tx_flit[3]",
  "coh_snp_tx_flit[4]",  "coh_snp_tx_flit[5]",  "coh_snp_tx_flit[6]",  "coh_snp_tx_flit[7]",
  "coh_snp_tx_flit[8]",  "coh_snp_tx_flit[9]",  "coh_snp_tx_flit[62]", "coh_snp_tx_flit[63]",
  "coh_rsp_tx_flit[0]",  "coh_rsp_tx_flit[1]",  "coh_rsp_tx_flit[2]",  "coh_rsp_tx_flit[3]",
  "coh_rsp_tx_flit[4]",  "coh_rsp_tx_flit[5]",  "coh_rsp_tx_flit[6]",  "coh_rsp_tx_flit[7]",
  "coh_rsp_tx_flit[8]",  "coh_rsp_tx_flit[9]",  "coh_rsp_tx_flit[10]", "coh_rsp_tx_flit[11]",
  "coh_rsp_tx_flit[12]", "coh_rsp_tx_flit[28]", "coh_rsp_tx_flit[29]", "coh_rsp_tx_flit[30]",
  "coh_rsp_tx_flit[31]",
]
reason = "zero fields of the snoop and response flits, and opcode bits that no sent opcode sets (snoops 1 to 3, UpdAck 1 alone), per io_home_agent interface, section 4.1"

[[allow]]
what   = "unread_input"
names  = ["coh_req_tx_credit", "coh_dat_tx_credit", "coh_snp_rx_valid", "coh_snp_rx_flit"]
reason = "the agent sends no requests or data flits and takes no snoops, so these directions of the mesh stop's port are ignored (io_home_agent interface, section 4)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awcache", "s_axi_awprot", "s_axi_awqos", "s_axi_awregion",
          "s_axi_arcache", "s_axi_arprot", "s_axi_arqos", "s_axi_arregion"]
reason = "AxCACHE, AxPROT, AxQOS and AxREGION are accepted and ignored (io_home_agent interface, section 3.1)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wlast"]
reason = "the beats of a write are counted from its AWLEN, so WLAST is not needed"

[[allow]]
what   = "unread_input"
names  = [
  "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
  "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
  "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
  "apb_pstrb[3]",
]
reason = "no writable register field lies on these write data bits or in byte 3 (io_home_agent interface, section 5)"

[[allow]]
what   = "unread_input"
names  = [
  "coh_req_rx_flit[0]",  "coh_req_rx_flit[1]",  "coh_req_rx_flit[2]",  "coh_req_rx_flit[3]",
  "coh_req_rx_flit[4]",  "coh_req_rx_flit[5]",  "coh_req_rx_flit[6]",  "coh_req_rx_flit[7]",
  "coh_req_rx_flit[8]",  "coh_req_rx_flit[9]",  "coh_req_rx_flit[10]", "coh_req_rx_flit[11]",
  "coh_req_rx_flit[12]", "coh_req_rx_flit[13]", "coh_req_rx_flit[14]", "coh_req_rx_flit[15]",
  "coh_req_rx_flit[16]",
  "coh_rsp_rx_flit[0]",  "coh_rsp_rx_flit[1]",  "coh_rsp_rx_flit[2]",  "coh_rsp_rx_flit[3]",
  "coh_rsp_rx_flit[4]",  "coh_rsp_rx_flit[5]",  "coh_rsp_rx_flit[6]",  "coh_rsp_rx_flit[7]",
  "coh_rsp_rx_flit[8]",  "coh_rsp_rx_flit[9]",  "coh_rsp_rx_flit[10]", "coh_rsp_rx_flit[11]",
  "coh_rsp_rx_flit[12]", "coh_rsp_rx_flit[13]", "coh_rsp_rx_flit[14]", "coh_rsp_rx_flit[15]",
  "coh_rsp_rx_flit[16]", "coh_rsp_rx_flit[17]",
]
reason = "reserved and zero fields of the received update and response flits (io_home_agent interface, section 4.1)"

# ----------------------------------------------------------------------------
# Power and static IR drop
# ----------------------------------------------------------------------------

# The chip's bump map is not fixed yet. The block is fed as if under an
# array of 16 um bumps at 27 um in x and 50 um in y, alternating between
# the rails along each row and from row to row, so that each rail has a
# bump in every 54 x 50 um. Each bump feeds the M9 straps of its net under
# the pad at points 4 um apart along them. The points are written by
# scripts/bump_sources.py from the strap pitch of the power grid.
[power]
workload = "test=workload"

# generated by scripts/bump_sources.py
sources.VDD = [
  ["M9",   15.48,   10.98], ["M9",   15.48,   14.98], ["M9",   15.48,   18.98], ["M9",   15.48,   22.98], ["M9",   15.48,   26.98],
  ["M9",   69.48,   10.98], ["M9",   69.48,   14.98], ["M9",   69.48,   18.98], ["M9",   69.48,   22.98], ["M9",   69.48,   26.98],
  ["M9",  123.48,   10.98], ["M9",  123.48,   14.98], ["M9",  123.48,   18.98], ["M9",  123.48,   22.98], ["M9",  123.48,   26.98],
  ["M9",  177.48,   10.98], ["M9",  177.48,   14.98], ["M9",  177.48,   18.98], ["M9",  177.48,   22.98], ["M9",  177.48,   26.98],
  ["M9",  231.48,   10.98], ["M9",  231.48,   14.98], ["M9",  231.48,   18.98], ["M9",  231.48,   22.98], ["M9",  231.48,   26.98],
  ["M9",   37.08,   60.98], ["M9",   37.08,   64.98], ["M9",   37.08,   68.98], ["M9",   37.08,   72.98], ["M9",   37.08,   76.98],
  ["M9",   47.88,   60.98], ["M9",   47.88,   64.98], ["M9",   47.88,   68.98], ["M9",   47.88,   72.98], ["M9",   47.88,   76.98],
  ["M9",   91.08,   60.98], ["M9",   91.08,   64.98], ["M9",   91.08,   68.98], ["M9",   91.08,   72.98], ["M9",   91.08,   76.98],
  ["M9",  101.88,   60.98], ["M9",  101.88,   64.98], ["M9",  101.88,   68.98], ["M9",  101.88,   72.98], ["M9",  101.88,   76.98],
  ["M9",  145.08,   60.98], ["M9",  145.08,   64.98], ["M9",  145.08,   68.98], ["M9",  145.08,   72.98], ["M9",  145.08,   76.98],
  ["M9",  155.88,   60.98], ["M9",  155.88,   64.98], ["M9",  155.88,   68.98], ["M9",  155.88,   72.98], ["M9",  155.88,   76.98],
  ["M9",  199.08,   60.98], ["M9",  199.08,   64.98], ["M9",  199.08,   68.98], ["M9",  199.08,   72.98], ["M9",  199.08,   76.98],
  ["M9",  209.88,   60.98], ["M9",  209.88,   64.98], ["M9",  209.88,   68.98], ["M9",  209.88,   72.98], ["M9",  209.88,   76.98],
  ["M9",  253.08,   60.98], ["M9",  253.08,   64.98], ["M9",  253.08,   68.98], ["M9",  253.08,   72.98], ["M9",  253.08,   76.98],
  ["M9",  263.88,   60.98], ["M9",  263.88,   64.98], ["M9",  263.88,   68.98], ["M9",  263.88,   72.98], ["M9",  263.88,   76.98],
  ["M9",   15.48,  110.98], ["M9",   15.48,  114.98], ["M9",   15.48,  118.98], ["M9",   15.48,  122.98], ["M9",   15.48,  126.98],
  ["M9",   69.48,  110.98], ["M9",   69.48,  114.98], ["M9",   69.48,  118.98], ["M9",   69.48,  122.98], ["M9",   69.48,  126.98],
  ["M9",  123.48,  110.98], ["M9",  123.48,  114.98], ["M9",  123.48,  118.98], ["M9",  123.48,  122.98], ["M9",  123.48,  126.98],
  ["M9",  177.48,  110.98], ["M9",  177.48,  114.98], ["M9",  177.48,  118.98], ["M9",  177.48,  122.98], ["M9",  177.48,  126.98],
  ["M9",  231.48,  110.98], ["M9",  231.48,  114.98], ["M9",  231.48,  118.98], ["M9",  231.48,  122.98], ["M9",  231.48,  126.98],
]

sources.VSS = [
  ["M9",   35.48,   10.98], ["M9",   35.48,   14.98], ["M9",   35.48,   18.98], ["M9",   35.48,   22.98], ["M9",   35.48,   26.98],
  ["M9",   46.28,   10.98], ["M9",   46.28,   14.98], ["M9",   46.28,   18.98], ["M9",   46.28,   22.98], ["M9",   46.28,   26.98],
  ["M9",   89.48,   10.98], ["M9",   89.48,   14.98], ["M9",   89.48,   18.98], ["M9",   89.48,   22.98], ["M9",   89.48,   26.98],
  ["M9",  100.28,   10.98], ["M9",  100.28,   14.98], ["M9",  100.28,   18.98], ["M9",  100.28,   22.98], ["M9",  100.28,   26.98],
  ["M9",  143.48,   10.98], ["M9",  143.48,   14.98], ["M9",  143.48,   18.98], ["M9",  143.48,   22.98], ["M9",  143.48,   26.98],
  ["M9",  154.28,   10.98], ["M9",  154.28,   14.98], ["M9",  154.28,   18.98], ["M9",  154.28,   22.98], ["M9",  154.28,   26.98],
  ["M9",  197.48,   10.98], ["M9",  197.48,   14.98], ["M9",  197.48,   18.98], ["M9",  197.48,   22.98], ["M9",  197.48,   26.98],
  ["M9",  208.28,   10.98], ["M9",  208.28,   14.98], ["M9",  208.28,   18.98], ["M9",  208.28,   22.98], ["M9",  208.28,   26.98],
  ["M9",  251.48,   10.98], ["M9",  251.48,   14.98], ["M9",  251.48,   18.98], ["M9",  251.48,   22.98], ["M9",  251.48,   26.98],
  ["M9",  262.28,   10.98], ["M9",  262.28,   14.98], ["M9",  262.28,   18.98], ["M9",  262.28,   22.98], ["M9",  262.28,   26.98],
  ["M9",   13.88,   60.98], ["M9",   13.88,   64.98], ["M9",   13.88,   68.98], ["M9",   13.88,   72.98], ["M9",   13.88,   76.98],
  ["M9",   67.88,   60.98], ["M9",   67.88,   64.98], ["M9",   67.88,   68.98], ["M9",   67.88,   72.98], ["M9",   67.88,   76.98],
  ["M9",  121.88,   60.98], ["M9",  121.88,   64.98], ["M9",  121.88,   68.98], ["M9",  121.88,   72.98], ["M9",  121.88,   76.98],
  ["M9",  175.88,   60.98], ["M9",  175.88,   64.98], ["M9",  175.88,   68.98], ["M9",  175.88,   72.98], ["M9",  175.88,   76.98],
  ["M9",  229.88,   60.98], ["M9",  229.88,   64.98], ["M9",  229.88,   68.98], ["M9",  229.88,   72.98], ["M9",  229.88,   76.98],
  ["M9",   35.48,  110.98], ["M9",   35.48,  114.98], ["M9",   35.48,  118.98], ["M9",   35.48,  122.98], ["M9",   35.48,  126.98],
  ["M9",   46.28,  110.98], ["M9",   46.28,  114.98], ["M9",   46.28,  118.98], ["M9",   46.28,  122.98], ["M9",   46.28,  126.98],
  ["M9",   89.48,  110.98], ["M9",   89.48,  114.98], ["M9",   89.48,  118.98], ["M9",   89.48,  122.98], ["M9",   89.48,  126.98],
  ["M9",  100.28,  110.98], ["M9",  100.28,  114.98], ["M9",  100.28,  118.98], ["M9",  100.28,  122.98], ["M9",  100.28,  126.98],
  ["M9",  143.48,  110.98], ["M9",  143.48,  114.98], ["M9",  143.48,  118.98], ["M9",  143.48,  122.98], ["M9",  143.48,  126.98],
  ["M9",  154.28,  110.98], ["M9",  154.28,  114.98], ["M9",  154.28,  118.98], ["M9",  154.28,  122.98], ["M9",  154.28,  126.98],
  ["M9",  197.48,  110.98], ["M9",  197.48,  114.98], ["M9",  197.48,  118.98], ["M9",  197.48,  122.98], ["M9",  197.48,  126.98],
  ["M9",  208.28,  110.98], ["M9",  208.28,  114.98], ["M9",  208.28,  118.98], ["M9",  208.28,  122.98], ["M9",  208.28,  126.98],
  ["M9",  251.48,  110.98], ["M9",  251.48,  114.98], ["M9",  251.48,  118.98], ["M9",  251.48,  122.98], ["M9",  251.48,  126.98],
  ["M9",  262.28,  110.98], ["M9",  262.28,  114.98], ["M9",  262.28,  118.98], ["M9",  262.28,  122.98], ["M9",  262.28,  126.98],
]

