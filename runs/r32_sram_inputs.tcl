# ============================================================================
# r32_sram_inputs.tcl            worst setup and hold slack at SRAM inputs
# ============================================================================

# Run record R32: the mode func constraints on the sign-off's parasitics
# of one corner. CHECK_ODB, CHECK_LIBS, CHECK_SPEF and CHECK_CORNER name
# the inputs.
set project_dir [file normalize [file dirname [info script]]/..]
source $project_dir/flow/setup.tcl
read_db $::env(CHECK_ODB)
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_spef $::env(CHECK_SPEF)
read_sdc $project_dir/constraints/io_home_agent.sdc
set_propagated_clock [all_clocks]

foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
  set cells [get_cells -hierarchical -filter "ref_name == $macro"]
  if {![llength $cells]} {
    error "no instance of $macro"
  }
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {![string match *clk [get_property $pin lib_pin_name]]} {
      lappend pins $pin
    }
  }
  puts "== $::env(CHECK_CORNER) $macro: [llength $cells] instances, [llength $pins] input pins"
  report_checks -path_delay max -to $pins -format end -group_path_count 1 -digits 1
  report_checks -path_delay min -to $pins -format end -group_path_count 1 -digits 1
}
