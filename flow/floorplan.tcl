# ============================================================================
# floorplan.tcl                  rules, pins and scan flops after the outline
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/rules.tcl
source $flow_dir/pins.tcl
