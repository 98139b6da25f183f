# ============================================================================
# eco_route.tcl                  detailed routing and fill after repair
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/route_rule.tcl

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# Kept wires that end on a pin at a gcell line are routed again. The
# router splits a wire where it crosses the boundary of a routing window,
# and gcell lines are window boundaries. Where such a split point lies on
# a pin's M2 shape (the planar access of the scan flops' SE, SI and D
# pins) and the pin's access points all lie on the far side of the line,
# a later window that ends on that line finds the pin through the wire
# but none of its access points, and the router stops with DRT-1231
# (R12's repair stage, twice: tracker.entry_fields[2].id_field[4] SE and
# memory.hold_data[1][24] SE, both split at a gcell line on the SE strip).
# R12's routed database holds 29 such nets (58 wire ends). Such a net
# keeps its global-route guides, so it is routed again with the changed
# nets.

# M2 shapes of a cell's pin, in block coordinates
proc m2_pin_shapes {inst mterm} {
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set rects {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M2"} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      switch $orient {
        R0 {}
        MX { lassign [list [expr {$h - $y1}] [expr {$h - $y0}]] y0 y1 }
        MY { lassign [list [expr {$w - $x1}] [expr {$w - $x0}]] x0 x1 }
        R180 {
          lassign [list [expr {$w - $x1}] [expr {$w - $x0}] [expr {$h - $y1}] [expr {$h - $y0}]] x0 x1 y0 y1
        }
        default { error "eco route: orientation $orient of [$inst getName] is not handled" }
      }
      lappend rects [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  return $rects
}

# Nets with a wire whose M2 path ends or bends on a gcell line within an
# M2 pin shape of the net; returns the nets and the number of such ends.
proc gcell_line_pin_ends {block} {
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set gx [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set gy [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set x0 [lindex $xs 0]
  set y0 [lindex $ys 0]
  set nets {}
  set ends 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set rects {}
    foreach iterm [$net getITerms] {
      lappend rects {*}[m2_pin_shapes [$iterm getInst] [$iterm getMTerm]]
    }
    if {![llength $rects]} {
      continue
    }
    # Decoder opcodes: 0-3 start a path on a layer, 4 and 5 are points,
    # 12 ends the wire.
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set hits 0
    while {[set op [$decoder next]] != 12} {
      if {$op <= 3} {
        set layer [[$decoder getLayer] getName]
        continue
      }
      if {($op != 4 && $op != 5) || $layer ne "M2"} {
        continue
      }
      lassign [$decoder getPoint] px py
      if {($px - $x0) % $gx != 0 && ($py - $y0) % $gy != 0} {
        continue
      }
      foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        if {$px >= $rx0 && $px <= $rx1 && $py >= $ry0 && $py <= $ry1} {
          incr hits
        }
      }
    }
    if {$hits} {
      lappend nets $net
      incr ends $hits
    }
  }
  return [list $nets $ends]
}

# A wire's path as text: layers, points and vias in the order the wire
# holds them; two equal texts are the same wire.
proc wire_path {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set path {}
  while {[set op [$decoder next]] != 12} {
    if {$op <= 3} {
      lappend path "L[[$decoder getLayer] getName]"
    } elseif {$op == 4 || $op == 5} {
      lappend path [$decoder getPoint]
    } elseif {$op == 6 || $op == 7} {
      lappend path "V[[$decoder getVia] getName]"
    } else {
      lappend path "o$op"
    }
  }
  return $path
}

set block [ord::get_db_block]
lassign [gcell_line_pin_ends $block] split_nets split_ends
foreach net $split_nets {
  if {![llength [$net getGuides]]} {
    error "eco route: [$net getName] ends on a pin at a gcell line and has no guides"
  }
  odb::dbWire_destroy [$net getWire]
}
puts "eco route: [llength $split_nets] nets with $split_ends wire ends on a pin at a gcell line routed again"

# Kept trunk wires carry a rule of their own while the router runs,
# double spacing on M6 and M7 only. Their pin landings below M6 were
# drawn tapered, at single spacing, and the full trunk rule read them
# back at double spacing (R13: 834 M2 spacing violations at clock-net
# landings, unchanged from the third to the fifth pass). With no rule at
# all, R15's new wires came within double spacing of 117 kept trunk
# shapes on M6 and M7. A trunk that is routed again keeps the full rule,
# and every trunk has it back before the database is written. The rule
# covers every routing layer, as the tree builder's own rules do: with
# M2 to M7 only, R16's first try crashed in the router's write-back
# (signal 11 in dbWireEncoder::newPath).
set tech [ord::get_db_tech]
set eco_rule [$block findNonDefaultRule trunk_kept_space]
if {$eco_rule eq "NULL"} {
  set eco_rule [odb::dbTechNonDefaultRule_create $block trunk_kept_space]
  for {set level 1} {$level <= [$tech getRoutingLayerCount]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set layer_rule [odb::dbTechLayerRule_create $eco_rule $layer]
    $layer_rule setWidth [$layer getWidth]
    set factor [expr {[$layer getName] in {M6 M7} ? 2 : 1}]
    $layer_rule setSpacing [expr {$factor * [$layer getSpacing]}]
  }
}
set kept_trunks {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    lappend kept_trunks [list $net [$net getNonDefaultRule]]
    $net setNonDefaultRule $eco_rule
  }
}
puts "eco route: [llength $kept_trunks] kept trunk wires routed with double spacing on M6 and M7 only"

# Only the nets that the repair changed are routed. A net whose wire the
# repair removed has the guides that the incremental global route gave
# it; every other net keeps its wire and its guides. The router's first
# passes route only the nets without wires; its later passes tear up and
# route again the nets in a window where violations remain, kept nets
# too. In R13's trial of commit 5f2f473 the kept nets had no guides: the
# route stood at 16 violations from the sixth to the sixteenth pass and
# then diverged (809 at the 33rd pass, 2,547 at the 41st), the likely
# cause being kept nets torn up with no guides to route them back in.
# With the guides kept, the same database ended at 0 violations in its
# seventh pass, and the summary below counts the kept nets that the
# router changed (R10's 2.26 million violations with every guide kept
# came with extraction in the same session rewriting every wire; it now
# has a session of its own).
set kept 0
set routed 0
set kept_paths [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    dict set kept_paths [$net getName] [wire_path $net]
    incr kept
  } elseif {[llength [$net getGuides]]} {
    incr routed
  }
}
puts "eco route: $routed nets to route, $kept nets keep their wires"

set round $::env(ECO_MODE)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_${round}_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_${round}_maze.log -verbose 1]
# With nothing changed, every wire stands as routed.
if {$routed} {
  detailed_route {*}$route_args
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_${round}_antennas.log

# Kept nets that the router's repair passes or the antenna repair changed
set changed {}
dict for {name path} $kept_paths {
  if {[wire_path [$block findNet $name]] ne $path} {
    lappend changed $name
  }
}
set fh [open $::env(REPORTS_DIR)/eco_${round}_changed_nets.txt w]
puts $fh [join $changed \n]
close $fh
puts "eco route $round: [llength $changed] of $kept kept nets changed by the router's repair passes (reports/eco_${round}_changed_nets.txt)"

foreach entry $kept_trunks {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
