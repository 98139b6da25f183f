# ============================================================================
# views_shift_no_input_delay.sed  chain 15's scan input without a delay
# ============================================================================

# Without its input delay scan_in[15] still reaches the head of chain 15,
# but untimed, and no exception explains it.
/^set_input_delay .* \[get_ports {scan_in\[15\]}\]$/d
