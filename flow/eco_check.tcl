# ============================================================================
# eco_check.tcl                  misses left after the repair route
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/setup.tcl
set mode $::env(ECO_MODE)

read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)

# The mode's sign-off constraints as they stand, with scan_en held in the
# functional mode.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack and electrical checks
# ----------------------------------------------------------------------------

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
foreach value [list $setup $hold $slew $capacitance] {
  if {![string is double -strict $value]} {
    error "eco check $mode: no figure ('$value')"
  }
}

set misses {}
if {$setup < 0} {
  lappend misses setup
}
if {$hold < 0} {
  lappend misses hold
}
if {$slew > 0} {
  lappend misses slew
}
if {$capacitance > 0} {
  lappend misses capacitance
}

set line [format "%-6s setup %7.1f ps  hold %7.1f ps  slew %4d  capacitance %4d  misses: %s" \
  $mode $setup $hold $slew $capacitance [expr {[llength $misses] ? [join $misses ,] : "none"}]]
puts "eco check: $line"
set out [open $::env(REPORTS_DIR)/eco_check_$mode.txt w]
puts $out $line
close $out
report_checks -path_delay max -format end -group_path_count 20 >> $::env(REPORTS_DIR)/eco_check_$mode.txt
report_checks -path_delay min -format end -group_path_count 20 >> $::env(REPORTS_DIR)/eco_check_$mode.txt

# The stage reads this file to decide on a second round.
set out [open $::env(RESULTS_DIR)/$::env(ECO_OUTPUT) w]
puts -nonewline $out [join $misses \n]
close $out
