# ============================================================================
# extract_rc.tcl                 cut resistance for extraction
# ============================================================================

# The technology LEF gives the cut layers no resistance, so extraction
# would take every via as a short. The platform's per-cut values (kOhm)
# are put on the cut layers before each extraction.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl r]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file
