# ============================================================================
# io_home_agent.sdc              functional mode constraints
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1176 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan shift is a mode of its own, so the functional mode holds the scan
# enable low. The clock gates then pass their functional enables.
set_case_analysis 0 [get_ports scan_en]

# Test mode selects the reset bypass and is held off outside test.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry a wider derate.
# Their setup and hold checks are lengthened by 10% as well. The early
# factor scales hold checks, so it is above one here.
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_check [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# AXI4 slave port, across the mesh stop
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 590 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 590 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# coherent flit channels
set coherent_inputs [get_ports coh_* -filter "direction == input"]
set coherent_outputs [get_ports coh_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 470 $coherent_inputs
set_input_delay {*}$core_outside -min 0 $coherent_inputs
set_output_delay {*}$core_outside -max 470 $coherent_outputs
set_output_delay {*}$core_outside -min 0 $coherent_outputs

# memory controller port, abutting
set memory_inputs [get_ports mem_* -filter "direction == input"]
set memory_outputs [get_ports mem_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 410 $memory_inputs
set_input_delay {*}$core_outside -min 0 $memory_inputs
set_output_delay {*}$core_outside -max 410 $memory_outputs
set_output_delay {*}$core_outside -min 0 $memory_outputs

# APB slave
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports keep their shift budgets here so that every port has a delay.
# They carry no functional data, and with the scan enable held low no
# register samples them, so their paths are false in this mode.
# Chain 15 is the APB domain's own, so its ports take apb_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Crossings between core_clk and apb_clk
# ----------------------------------------------------------------------------

# Synchronizer first stages by domain, found by instance name
set core_first_stages {}
foreach register [all_registers -cells -clock core_clk] {
  if {[string match {*u_*sync*first_stage*} [get_full_name $register]]} {
    lappend core_first_stages $register
  }
}
set apb_first_stages {}
foreach register [all_registers -cells -clock apb_clk] {
  if {[string match {*u_*sync*first_stage*} [get_full_name $register]]} {
    lappend apb_first_stages $register
  }
}

# Registers of each domain that can launch into the other
set core_registers [all_registers -cells -clock core_clk]
set apb_registers [all_registers -cells -clock apb_clk]

# The configuration handshake reaches the core through two-flop
# synchronizers. The clocks are asynchronous, so the path is bounded by one
# core period, which keeps the skew between bits of a word below one sample,
# and its hold check is meaningless.
set_max_delay 1176 -ignore_clock_latency -from $apb_registers -to $core_first_stages
set_false_path -hold -from $apb_registers -to $core_first_stages

# The status and acknowledge handshake returns to the APB domain through
# two-flop synchronizers, bounded the same way for the same reason.
set_max_delay 1176 -ignore_clock_latency -from $core_registers -to $apb_first_stages
set_false_path -hold -from $core_registers -to $apb_first_stages

# Registers of each domain that capture a held word from the other
set core_captures {}
foreach register $core_registers {
  if {![string match {*u_*sync*first_stage*} [get_full_name $register]]} {
    lappend core_captures $register
  }
}
set apb_captures {}
foreach register $apb_registers {
  if {![string match {*u_*sync*first_stage*} [get_full_name $register]]} {
    lappend apb_captures $register
  }
}

# Configuration fields are held by the APB side from its request until the
# acknowledge falls, and an APB reset leaves them unchanged until then. The
# core samples them once the request has passed its synchronizer. Bounding
# the word by one core period lets it settle before that request arrives,
# and its hold check is meaningless.
set_max_delay 1176 -ignore_clock_latency -from $apb_registers -to $core_captures
set_false_path -hold -from $apb_registers -to $core_captures

# The status snapshot is held by the core until its acknowledge has been
# seen by the APB side, which samples it then. Bounded the same way.
set_max_delay 1176 -ignore_clock_latency -from $core_registers -to $apb_captures
set_false_path -hold -from $core_registers -to $apb_captures

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Resets arrive at the start of their clock's cycle. Only the bounds below
# time them.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]

# rst_n is asserted asynchronously and only its release is synchronized.
# The pin reaches the core reset synchronizer alone, so the path is bounded
# like a crossing, and it has no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn is released through reset synchronizers in both domains, bounded
# the same way for the same reason.
set_max_delay 1176 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
