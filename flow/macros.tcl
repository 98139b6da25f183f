# ============================================================================
# macros.tcl                     SRAM placement from the data flow
# ============================================================================

source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [to_microns [$core xMin]]
set core_bottom [to_microns [$core yMin]]
set core_right [to_microns [$core xMax]]
set core_top [to_microns [$core yMax]]

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [to_microns [$master getWidth]] [to_microns [$master getHeight]]]
}

# ----------------------------------------------------------------------------
# Macros by master and hierarchy
# ----------------------------------------------------------------------------

# The write-data RAMs are the two 64x256 macros, lane 0 first by name. The
# strobe RAM is the register file inside the same write buffer, and the
# other register file holds the payload.
set data_rams [instances_of fakeram7_64x256]
set directory_rams [instances_of fakeram_256x64]
set register_files [instances_of fakeregfile_64x64]
if {[llength $data_rams] != 2 || [llength $directory_rams] != 8 || [llength $register_files] != 2} {
  error "macros: expected 2 data RAMs, 8 directory RAMs and 2 register files"
}

set lane_names [list [[lindex $data_rams 0] getName] [[lindex $data_rams 1] getName]]
set buffer_prefix ""
foreach first [split [lindex $lane_names 0] ""] second [split [lindex $lane_names 1] ""] {
  if {$first ne $second} {
    break
  }
  append buffer_prefix $first
}
set buffer_prefix [string range $buffer_prefix 0 [string last . $buffer_prefix]]

set strobe_ram ""
set payload_ram ""
foreach inst $register_files {
  if {$buffer_prefix ne "" && [string first $buffer_prefix [$inst getName]] == 0} {
    set strobe_ram $inst
  } else {
    set payload_ram $inst
  }
}
if {$strobe_ram eq "" || $payload_ram eq ""} {
  error "macros: no register file under $buffer_prefix"
}

# ----------------------------------------------------------------------------
# Write-data pair under the s_axi_w and mem_wdata pins
# ----------------------------------------------------------------------------

# The pins sit on the west edge of each macro. Lane 0 is turned R180 so
# both pin edges face a 20 um channel, whose north mouth holds the
# mem_wdata output registers.
set write_channel 20.0
set north_gap 15.0
set edge_halo 2.0
lassign [macro_size [lindex $data_rams 0]] data_width data_height
set pair_width [expr {2 * $data_width + $write_channel}]

set pin_west ""
set pin_east ""
foreach bterm [$block getBTerms] {
  if {[string match s_axi_w* [$bterm getName]] || [string match mem_wdata* [$bterm getName]]} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$pin_west eq "" || $x < $pin_west} { set pin_west $x }
    if {$pin_east eq "" || $x > $pin_east} { set pin_east $x }
  }
}
set pair_left [expr {($pin_west + $pin_east - $pair_width) / 2.0}]
set pair_left [expr {min($pair_left, $core_right - $edge_halo - $pair_width)}]
set data_bottom [expr {$core_top - $north_gap - $data_height}]

place_macro -macro_name [lindex $lane_names 0] -location [list $pair_left $data_bottom] -orientation R180
place_macro -macro_name [lindex $lane_names 1] \
  -location [list [expr {$pair_left + $data_width + $write_channel}] $data_bottom] -orientation R0

# The strobe RAM stands at the west end of the pair, top edges aligned.
lassign [macro_size $strobe_ram] register_width register_height
place_macro -macro_name [$strobe_ram getName] \
  -location [list [expr {$pair_left - 2 * $edge_halo - $register_width}] \
    [expr {$data_bottom + $data_height - $register_height}]] -orientation R0

# ----------------------------------------------------------------------------
# Directory ways along the south edge
# ----------------------------------------------------------------------------

# Ways stand in mirrored pairs whose pin edges face 10 um channels. Pairs
# stand back to back, with a 10 um notch at the middle where the clock
# enters from the south.
set directory_channel 10.0
set back_gap [expr {2 * $edge_halo}]
set clock_notch 10.0
lassign [macro_size [lindex $directory_rams 0]] way_width way_height
set pair_span [expr {2 * $way_width + $directory_channel}]
set row_width [expr {4 * $pair_span + 2 * $back_gap + $clock_notch}]
set x [expr {($core_left + $core_right - $row_width) / 2.0}]

set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  set west_way [lindex $directory_rams [expr {2 * $pair}]]
  set east_way [lindex $directory_rams [expr {2 * $pair + 1}]]
  place_macro -macro_name [$west_way getName] -location [list $x $core_bottom] -orientation MY
  lappend channels [list [expr {$x + $way_width}] [expr {$x + $way_width + $directory_channel}]]
  place_macro -macro_name [$east_way getName] \
    -location [list [expr {$x + $way_width + $directory_channel}] $core_bottom] -orientation R0
  set x [expr {$x + $pair_span + ($pair == 1 ? $clock_notch : $back_gap)}]
}

# ----------------------------------------------------------------------------
# Payload RAM beside the tracker at the centre
# ----------------------------------------------------------------------------

place_macro -macro_name [$payload_ram getName] \
  -location [list [expr {($core_left + $core_right - $register_width) / 2.0}] \
    [expr {($core_bottom + $core_top - $register_height) / 2.0}]] -orientation R0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The placer would fill the directory channels with logic and choke their
# mouths, so they get soft blockages. Repair buffers may still go there.
foreach channel $channels {
  lassign $channel left right
  set blockage [odb::dbBlockage_create $block \
    [to_dbu [expr {$left + $edge_halo}]] [to_dbu $core_bottom] \
    [to_dbu [expr {$right - $edge_halo}]] [to_dbu [expr {$core_bottom + $way_height}]]]
  $blockage setSoft
}

foreach inst [concat $data_rams $directory_rams $register_files] {
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] [$inst getOrient] at [to_microns [lindex [$inst getLocation] 0]] [to_microns [lindex [$inst getLocation] 1]]"
}
