# ============================================================================
# eco_repair.tcl                 repair on the routed block, one mode
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)

# The stock stages set the platform's list themselves. Without it R15's
# repair took HB1xp67 delay cells as slew buffers, whose routed loads
# left 408 ps of slew and the worst setup path at -23.4 ps.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/place.tcl
source [file dirname [info script]]/clock_tree.tcl
source [file dirname [info script]]/port_buffers.tcl
set block [ord::get_db_block]
set mode $::env(ECO_MODE)
set tag [file rootname $::env(ECO_OUTPUT)]

# A second round starts from a filled database.
remove_fillers

# The same layer ranges as the routing stage. The trunk rule is held back
# while global routes change, as it was there, and put on again for
# detailed routing.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# From the extraction session before the repair. Nets that the repair
# changes are estimated from global routes.
read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

# Port budgets follow the built tree. The functional constraints hold
# scan_en at 0; left free here, shift paths are repaired in this pass too.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
puts "eco $mode: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1 > $::env(REPORTS_DIR)/${tag}_electrical_before.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/${tag}_hold_before.rpt

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

# Masters and locations before the repair, to lock what stays and to find
# the nets whose pins change.
proc instance_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

set before_insts [instance_state $block]
set before_nets {}
foreach net [signal_nets $block] {
  dict set before_nets [$net getName] [net_pins $net]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The tree stage buffers the bare ports already (cts_shift.tcl); any that
# a change since has left bare gets its buffer here.
set port_buffers 0
if {$mode eq "func"} {
  set port_buffers [buffer_bare_ports $block port_buffer]
}
puts "eco $mode: $port_buffers port buffers"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# repair_design judges a kept net by its global-route estimate, and so
# left slew misses that its extracted wire shows (R15: a BUFx2 driving 11
# flops at 346 ps). The drivers of those misses are sized up along the
# buffer ladder, up to three times. A scan flop that drives such a net
# steps up its own ladder, which the dont-use list hides from repair (R33:
# an SDFHx1 in the tracker drove a wire buffer at 369.9 ps through three
# rounds).
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set pins {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

proc upsize_slew_drivers {} {
  set buffers {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
  set flops {SDFHx1 SDFHx2 SDFHx3 SDFHx4}
  set resized 0
  set seen {}
  foreach name [slew_violators] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set driver {}
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      puts "eco: no driver for the slew miss at $name"
      continue
    }

    # one step a pass for a driver with several missing loads
    if {[dict exists $seen [$driver getName]]} {
      continue
    }
    dict set seen [$driver getName] 1
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDFHx[0-9])_ASAP7_75t_(\w+)$} $master -> size flavour]} {
      set ladder $flops
    } elseif {[regexp {^(BUF[^_]*|HB[^_]*)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
      set ladder $buffers
    } else {
      puts "eco: slew miss at $name, driver [$driver getName] ($master) is no buffer or scan flop"
      continue
    }
    set step [lsearch $ladder $size]
    if {$step == [llength $ladder] - 1} {
      continue
    }
    set next [lindex $ladder [expr {$step + 1}]]_ASAP7_75t_$flavour
    replace_cell [$driver getName] $next
    incr resized
  }
  return $resized
}

# Hold keeps 5 ps over the extracted wires, as the stages before do. The
# repair after routing of R10 used 10 ps and added 775 scan-path buffers
# where 162 hops would have missed without them (specification, section
# 8); R11 met functional hold at SS, TT and FF with the 5 ps of the tree
# stage alone.
if {$mode eq "func"} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  for {set pass 0} {$pass < 3 && [llength [slew_violators]]} {incr pass} {
    puts "eco func: [upsize_slew_drivers] slew drivers sized up"
  }
  repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin 5 -verbose
global_connect

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

# Cells that kept their master and place are locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_insts $name]} {
    continue
  }
  if {[lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

set after_insts [instance_state $block]

# A net is routed again when its pins changed or when a cell on it was
# added, resized or moved; every other net keeps its wire. Rerouting the
# nets of the cells beside changed cells as well (R12's second try, 2,961
# nets) did not cure DRT-1231, whose cause lies in wires that end on a pin
# at a gcell line (eco_route.tcl); its first routing pass took 31 min.
set changed_insts [dict create]
dict for {name state} $after_insts {
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne $state} {
    dict set changed_insts $name 1
  }
}
puts "eco $mode: [dict size $changed_insts] cells added, resized or moved"

set changed 0
foreach net [signal_nets $block] {
  set name [$net getName]
  set moved [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$moved} {
      break
    }
    set moved [dict exists $changed_insts [[$iterm getInst] getName]]
  }
  if {$moved && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "eco $mode: wires of $changed changed nets removed"

global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/${tag}_congestion.rpt

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts "eco $mode: after, changed nets on global routes"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1 > $::env(REPORTS_DIR)/${tag}_electrical_after.rpt
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
