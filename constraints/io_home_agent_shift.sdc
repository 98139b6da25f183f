# ============================================================================
# io_home_agent_shift.sdc        scan shift mode constraints
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift holds scan_en high, so every scan flop takes its scan input and
# every clock gate is open. The constant is set on the flops' SE pins and
# not on the port. OpenSTA drops the unconditional CLK to GCLK arc of the
# kit's clock gate once the condition of its other arc, ENA + !ENA * SE,
# is constant 1, and that arc has the falling edge only. A gate with SE
# held at 1 would pass no rising edge and leave its flops unclocked. With
# SE left free, every gate passes both edges as it does in shift, and
# scan_en is timed to the gates.
set_case_analysis 1 [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == SE"]

# Test mode drives the resets straight from their pins.
set_case_analysis 1 [get_ports test_mode]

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

# Chains 0 to 14 shift on core_clk and chain 15 on apb_clk.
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

# scan_en stays high through shift, and reaches only the clock gates here.
# Every gate is on core_clk, and the enable takes the test inputs' budget.
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Resets reach the registers directly in test mode.
set_input_delay {*}$core_outside -max 4000 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max 4000 [get_ports presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports presetn]

# Functional ports keep their functional budgets.
set core_inputs [get_ports {s_axi_* coh_* mem_*} -filter "direction == input"]
set core_outputs [get_ports {s_axi_* coh_* mem_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 590 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 590 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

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
set core_registers [all_registers -cells -clock core_clk]
set apb_registers [all_registers -cells -clock apb_clk]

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

# The clocks stay asynchronous in shift, and no chain crosses between them.
# The handshake paths into the synchronizers are bounded by one core period
# as in the functional mode, and their hold checks are meaningless.
set_max_delay 1176 -ignore_clock_latency -from $apb_registers -to $core_first_stages
set_false_path -hold -from $apb_registers -to $core_first_stages
set_max_delay 1176 -ignore_clock_latency -from $core_registers -to $apb_first_stages
set_false_path -hold -from $core_registers -to $apb_first_stages

# The held configuration and status words cross as in the functional mode,
# bounded by one core period with no hold check.
set_max_delay 1176 -ignore_clock_latency -from $apb_registers -to $core_captures
set_false_path -hold -from $apb_registers -to $core_captures
set_max_delay 1176 -ignore_clock_latency -from $core_registers -to $apb_captures
set_false_path -hold -from $core_registers -to $apb_captures
