# ============================================================================
# report.tcl                     placement summary and layout picture
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Cells and utilization
# ----------------------------------------------------------------------------

set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]

set out [open $::env(REPORTS_DIR)/place_summary.txt w]
puts $out [format "%-24s %d" "standard cells" $cells]
puts $out [format "%-24s %.1f um2" "cell area" $cell_area]
puts $out [format "%-24s %.1f um2" "macro area" $macro_area]
puts $out [format "%-24s %.3f x %.3f um" "core" [to_microns [$core dx]] [to_microns [$core dy]]]
puts $out [format "%-24s %.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Setup at the slow corner
# ----------------------------------------------------------------------------

puts $out [format "%-24s %.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "%-24s %.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $out

report_checks -path_delay max -corner slow -group_path_count 5 -format end \
  > $::env(REPORTS_DIR)/place_endpoints.txt
report_checks -path_delay max -corner slow -fields {fanout cap slew} \
  > $::env(REPORTS_DIR)/place_worst_path.txt

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
exec klayout -zz -r [file dirname [info script]]/layout_image.py \
  -rd layout=$::env(RESULTS_DIR)/3_3_place_gp.def \
  -rd lefs=[join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] ,] \
  -rd image=$::env(REPORTS_DIR)/place.png
