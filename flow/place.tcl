# ============================================================================
# place.tcl                      placement padding of the complex cells
# ============================================================================

# One site on each side of every cell in the list generated from the
# Liberty files at floorplan time.
set padding_file [open $::env(PADDING_CELLS) r]
set padded {}
foreach line [split [read $padding_file] "\n"] {
  set cell [lindex $line 0]
  if {$cell ne "" && [[ord::get_db] findMaster $cell] ne "NULL"} {
    lappend padded $cell
  }
}
close $padding_file
set_placement_padding -masters $padded -left 1 -right 1
puts "place: padding on [llength $padded] masters"
