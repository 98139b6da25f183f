# ============================================================================
# pdn.tcl                        power grid from M1 rails to M9 pins
# ============================================================================

source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------------

# The stack from M5 to M8 lands on M6 and M7 at the centre of each
# crossing. Every M5 and M8 strap is centred on a track of index 1 modulo 4
# of the layer it crosses, so the landings keep full spacing from both
# reserved neighbours. The stripe offset counts to the strap's centre.
set track_group [expr {4 * 0.064}]

set m5_width 0.120
set m5_pitch [expr {21 * $track_group}]
set m5_centre ""
foreach track [trunk_tracks M7] {
  if {$track >= [$core xMin] + [to_dbu 1.0]} {
    set m5_centre [to_microns $track]
    break
  }
}
set m5_offset [expr {$m5_centre - [to_microns [$core xMin]]}]

set m8_width 0.160
set m8_pitch [expr {10 * $track_group}]
set m8_centre ""
foreach track [trunk_tracks M6] {
  if {$track >= [$core yMin] + [to_dbu 1.0]} {
    set m8_centre [to_microns $track]
    break
  }
}
set m8_offset [expr {$m8_centre - [to_microns [$core yMin]]}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$track_group - $m5_width}] \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$track_group - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 0.800 -spacing 0.800 -pitch 10.800 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default cut arrays break the deck's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The macros' M4 supply rails join the M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
