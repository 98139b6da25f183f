# ============================================================================
# scan_stitch.tcl                scan chains stitched by placed location
# ============================================================================

source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

proc scan_flops {clock} {
  set flops {}
  foreach register [all_registers -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain climbs the west half of its stripe from the south edge and comes
# back down the east half, so both its ends lie near the south test pins.
proc order_stripe {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[flop_centre $inst]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $west $east] {lindex $entry 0}]
}

# Chains 0 to 14 split the core domain into stripes of equal flop count,
# west to east, and chain 15 holds the APB domain.
set core_chains 15
set core_flops [lsort -integer -index 1 [lmap inst [scan_flops core_clk] {list $inst {*}[flop_centre $inst]}]]
set chains {}
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [list core_clk [order_stripe [lmap entry [lrange $core_flops $first $last] {lindex $entry 0}]]]
}
lappend chains [list apb_clk [order_stripe [scan_flops apb_clk]]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Net of a port, created for a scan input that drives nothing yet
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output_pin [$inst findITerm QN]
    set previous [$output_pin getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName].scan_link"]
      $output_pin connect $previous
    }
  }

  # The RTL ties the scan outputs low. The tie loses its last load here and
  # is removed with its net.
  set output [$block findBTerm "scan_out\[$index\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }

  puts $report "chain $index clock $clock length [llength $flops] in scan_in\[$index\] out scan_out\[$index\]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  puts "scan: chain $index on $clock, [llength $flops] flops"
  incr index
}
close $report

# Buffers that timing-driven placement added have no supply yet.
global_connect
