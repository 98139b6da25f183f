# ============================================================================
# views_shift_port_case.sed      scan_en held at its port in shift
# ============================================================================

# The constant goes back onto the port, which holds every clock gate's SE
# pin at 1 and so leaves the flops behind the gates without a rising edge.
s/^set_case_analysis 1 \[get_pins -of_objects \[all_registers -cells\] -filter "lib_pin_name == SE"\]$/set_case_analysis 1 [get_ports scan_en]/
/^set_input_delay .* \[get_ports scan_en\]$/d
