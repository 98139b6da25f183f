# ============================================================================
# trunk_openings_route.tcl       trunks routed alone through stack openings
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(RESULTS_DIR)/$::env(TRUNK_INPUT)
set_thread_count $::env(NUM_CORES)
source [file dirname [info script]]/../flow/route_rule.tcl
set tech [ord::get_db_tech]
set die [$block getDieArea]

# With the trunks routed ahead and their rule on M2 to M7 only, the
# signal route crashed writing back its wires (R19: signal 11 in
# dbWireEncoder::newPath), as the repair route had with kept trunks. The
# rule gets every other routing layer too, at the layer's own spacing.
for {set level 1} {$level <= [$tech getRoutingLayerCount]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  if {[$rule getLayerRule $layer] eq "NULL"} {
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [$layer getSpacing]
  }
}

# ----------------------------------------------------------------------------
# Landing guides
# ----------------------------------------------------------------------------

# The router counts only length and vias, and each pin's guides span a
# whole gcell on M1 to M7, so it bridged the gap between a trunk track and
# its pin on M2 to M5 as often as on M6 (R11: 3,791 wires beyond the
# landing reach). Below M6 each trunk keeps guides only within the reach
# of its cell pins.
set landing_reach [to_dbu 0.108]
set stack [lmap name {M1 M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]
set trunks {}
set windows 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $rule} continue
  lappend trunks $net
  set kept {}
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] >= 6} {
      set box [$guide getBox]
      lappend kept [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set box [$iterm getBBox]
    set x0 [expr {[$box xMin] - $landing_reach}]
    set y0 [expr {[$box yMin] - $landing_reach}]
    set x1 [expr {[$box xMax] + $landing_reach}]
    set y1 [expr {[$box yMax] + $landing_reach}]
    for {set index 0} {$index < 6} {incr index} {
      lappend kept [list [lindex $stack $index] [lindex $stack $index+1] $x0 $y0 $x1 $y1 [expr {$index == 0}]]
    }
    incr windows
  }
  $net clearGuides
  foreach entry $kept {
    lassign $entry layer via x0 y0 x1 y1 term
    set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    if {$term} {
      $guide setIsConnectedToTerm 1
    }
  }
}
puts "trunks: [llength $trunks] trunk nets, $windows pin windows below M6"

# The router reads the design once in a session, so the blockages below
# must exist before it does. Access points therefore come from a session
# of their own, and the route reads them back with -no_pin_access.
if {$::env(TRUNK_STEP) eq "access"} {
  pin_access
  write_db $::env(RESULTS_DIR)/$::env(TRUNK_OUTPUT)
  exit
}

# ----------------------------------------------------------------------------
# Openings at the planned stacks
# ----------------------------------------------------------------------------

# The tree stage placed every trunk cell so that each of its trunk pins
# has a planned via stack, whose pads end within the landing reach and
# keep apart from every other pin's (trunk_sites_step.tcl). Below M6 each pin
# gets a hole of its box grown by the reach and the layer's spacing, so
# that a wire that keeps the spacing to the blockage ends within the
# reach. Where two pins' holes meet, a strip of the layer's width is left
# blocked midway between their planned pads on that layer, so that no
# landing runs from one hole into the next (trunk landing study, section
# 8: 241 wires). A pin without a plan, or one that has moved since, gets
# a hole out to its nearest free site and is counted: its landing may be
# long.
source [file dirname [info script]]/trunk_stack_sites.tcl
stack_sites_init
set plans [dict create]
set plan_file [open $::env(RESULTS_DIR)/$::env(TRUNK_PLAN) r]
foreach line [split [read $plan_file] \n] {
  if {[string trim $line] eq ""} continue
  lassign $line name pin box site pads
  dict set plans $name/$pin [list $box $pads]
}
close $plan_file

# Pin holes as {box pads}
set pin_holes {}
set port_holes {}
set unplanned {}
foreach net $trunks {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set box [$iterm getBBox]
    set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $plans $key] && [lindex [dict get $plans $key] 0] eq $pin_box} {
      lappend pin_holes [dict get $plans $key]
      continue
    }
    lappend unplanned $key
    lassign $pin_box x0 y0 x1 y1
    set far [lindex [stack_free_sites $x0 $y0 $x1 $y1 [to_dbu 1.5]] 0]
    if {[llength $far]} {
      lassign $far overhang y x
      set pin_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
    lappend pin_holes [list $pin_box {}]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] < 6} {
          lappend port_holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
puts "trunks: [expr {[llength $pin_holes] - [llength $unplanned]}] trunk cell pins with a planned stack, [llength $unplanned] without"
foreach key [lrange $unplanned 0 19] {
  puts "trunks: no planned stack at $key"
}

# Holes of one layer, cut apart where they meet
proc layer_holes {pin_holes layer_name} {
  global stack_reach tech
  set layer [$tech findLayer $layer_name]
  set grow [expr {$stack_reach + [$layer getSpacing]}]
  set half [expr {[$layer getWidth] / 2}]
  set holes {}
  set pads {}
  foreach entry $pin_holes {
    lassign $entry box pin_pads
    lassign $box x0 y0 x1 y1
    lappend holes [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    set pad $box
    foreach pin_pad $pin_pads {
      if {[lindex $pin_pad 0] eq $layer_name} {
        set pad [lrange $pin_pad 1 4]
      }
    }
    lappend pads $pad
  }
  set bin [to_dbu 2.0]
  set bins [dict create]
  set index 0
  foreach hole $holes {
    for {set bx [expr {[lindex $hole 0] / $bin}]} {$bx <= [lindex $hole 2] / $bin} {incr bx} {
      dict lappend bins $bx $index
    }
    incr index
  }
  set pairs [dict create]
  dict for {bx members} $bins {
    foreach a $members {
      foreach b $members {
        if {$b > $a} {
          dict set pairs [list $a $b] 1
        }
      }
    }
  }
  set cuts 0
  foreach pair [dict keys $pairs] {
    lassign $pair a b
    lassign [lindex $holes $a] ax0 ay0 ax1 ay1
    lassign [lindex $holes $b] bx0 by0 bx1 by1
    if {!($ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1)} continue
    lassign [lindex $pads $a] pa0 qa0 pa1 qa1
    lassign [lindex $pads $b] pb0 qb0 pb1 qb1
    set gap_x [expr {max($pb0 - $pa1, $pa0 - $pb1)}]
    set gap_y [expr {max($qb0 - $qa1, $qa0 - $qb1)}]
    if {$gap_x <= 0 && $gap_y <= 0} continue
    if {$gap_x >= $gap_y} {
      lassign [expr {$pa1 <= $pb0 ? [list $a $b $pa1 $pb0] : [list $b $a $pb1 $pa0]}] low high edge_low edge_high
      set middle [expr {($edge_low + $edge_high) / 2}]
      lset holes $low 2 [expr {min([lindex $holes $low 2], $middle - $half)}]
      lset holes $high 0 [expr {max([lindex $holes $high 0], $middle + $half)}]
    } else {
      lassign [expr {$qa1 <= $qb0 ? [list $a $b $qa1 $qb0] : [list $b $a $qb1 $qa0]}] low high edge_low edge_high
      set middle [expr {($edge_low + $edge_high) / 2}]
      lset holes $low 3 [expr {min([lindex $holes $low 3], $middle - $half)}]
      lset holes $high 1 [expr {max([lindex $holes $high 1], $middle + $half)}]
    }
    incr cuts
  }
  puts "trunks: $layer_name holes cut apart at $cuts places"
  return $holes
}

set openings {}
foreach layer_name {M2 M3 M4 M5} {
  foreach hole [concat [layer_holes $pin_holes $layer_name] $port_holes] {
    lappend openings [list $layer_name {*}$hole]
  }
}

# ----------------------------------------------------------------------------
# Bands below M6
# ----------------------------------------------------------------------------

# Rectangles that cover a box except the holes in it. Each gap of a slab
# between hole edges is stretched to the nearest holes above and below,
# so the rectangles stay wide and the router keeps the wide spacing to
# them along the hole edges.
proc hole_blockages {holes x_min y_min x_max y_max} {
  global bin
  set bins [dict create]
  foreach hole $holes {
    for {set bx [expr {[lindex $hole 0] / $bin}]} {$bx <= [lindex $hole 2] / $bin} {incr bx} {
      dict lappend bins $bx $hole
    }
  }
  set edges [list $y_min $y_max]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set pending [lsort -integer -index 1 $holes]
  set active {}
  set rects [dict create]
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set low [lindex $edges $index]
    set high [lindex $edges $index+1]
    while {[llength $pending] && [lindex $pending 0 1] <= $low} {
      set pending [lassign $pending hole]
      lappend active $hole
    }
    set still {}
    foreach hole $active {
      if {[lindex $hole 3] > $low} {
        lappend still $hole
      }
    }
    set active $still

    set spans [lsort -integer -index 0 [lmap hole $active {list [lindex $hole 0] [lindex $hole 2]}]]
    set gaps {}
    set x $x_min
    foreach span $spans {
      lassign $span s0 s1
      if {$s0 > $x} {
        lappend gaps [list $x $s0]
      }
      set x [expr {max($x, $s1)}]
    }
    if {$x < $x_max} {
      lappend gaps [list $x $x_max]
    }

    foreach gap $gaps {
      lassign $gap g0 g1
      set below $y_min
      set above $y_max
      for {set bx [expr {$g0 / $bin}]} {$bx <= $g1 / $bin} {incr bx} {
        if {![dict exists $bins $bx]} continue
        foreach hole [dict get $bins $bx] {
          lassign $hole h0 hy0 h1 hy1
          if {$h0 >= $g1 || $h1 <= $g0} continue
          if {$hy1 <= $low && $hy1 > $below} {
            set below $hy1
          }
          if {$hy0 >= $high && $hy0 < $above} {
            set above $hy0
          }
        }
      }
      dict set rects [list $g0 $below $g1 $above] 1
    }
  }
  return [dict keys $rects]
}

# Only a band around each hole is blocked on M2 to M4, which a landing
# cannot cross. Blocking M2 to M5 over the whole block took the router's
# first pass from 25 to 98 minutes on 2 threads. M5 is blocked over the
# whole block but the holes: with bands there, 118 of the 650 long
# landings were M5 jogs between M6 tracks outside every band (trunk
# landing study, section 8), and with M5 blocked the trunk route on R20's
# access database left 556 long landings against 643 (R24, 40 min on 3
# threads).
set band [to_dbu 0.5]
set bin [to_dbu 2.0]
set blockages {}
foreach layer_name {M2 M3 M4 M5} {
  set layer [$tech findLayer $layer_name]
  set holes [lsort -unique [lmap opening $openings {
    if {[lindex $opening 0] ne $layer_name} continue
    lrange $opening 1 4
  }]]
  set rects [dict create]
  if {$layer_name eq "M5"} {
    foreach rect [hole_blockages $holes [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
      dict set rects $rect 1
    }
  } else {
    set hole_bins [dict create]
    foreach hole $holes {
      for {set bx [expr {[lindex $hole 0] / $bin}]} {$bx <= [lindex $hole 2] / $bin} {incr bx} {
        dict lappend hole_bins $bx $hole
      }
    }
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      set rx0 [expr {max([$die xMin], $x0 - $band)}]
      set ry0 [expr {max([$die yMin], $y0 - $band)}]
      set rx1 [expr {min([$die xMax], $x1 + $band)}]
      set ry1 [expr {min([$die yMax], $y1 + $band)}]
      set inside {}
      for {set bx [expr {$rx0 / $bin}]} {$bx <= $rx1 / $bin} {incr bx} {
        if {![dict exists $hole_bins $bx]} continue
        foreach other [dict get $hole_bins $bx] {
          lassign $other ox0 oy0 ox1 oy1
          if {$ox0 < $rx1 && $ox1 > $rx0 && $oy0 < $ry1 && $oy1 > $ry0} {
            lappend inside [list [expr {max($ox0, $rx0)}] [expr {max($oy0, $ry0)}] \
              [expr {min($ox1, $rx1)}] [expr {min($oy1, $ry1)}]]
          }
        }
      }
      foreach rect [hole_blockages [lsort -unique $inside] $rx0 $ry0 $rx1 $ry1] {
        dict set rects $rect 1
      }
    }
  }
  foreach rect [dict keys $rects] {
    lappend blockages [odb::dbObstruction_create $block $layer {*}$rect]
  }
  puts "trunks: $layer_name blocked by [dict size $rects] rectangles around [llength $holes] openings"
}

# ----------------------------------------------------------------------------
# Supply keep-outs inside the openings
# ----------------------------------------------------------------------------

# A wide supply shape asks more than the layer's spacing (0.072 um beside
# the 0.12 um M5 straps), and inside the openings the router drew 40
# trunk wires nearer than that or across (R28, the router's check with
# the blockages removed). Each such shape that meets an opening is blocked
# inside it out to its own spacing, less the layer's spacing that the
# router keeps from a blockage.
set supply_boxes [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend supply_boxes [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach part [$via getBoxes] {
        if {[$part getTechLayer] eq "NULL"} continue
        dict lappend supply_boxes [[$part getTechLayer] getName] \
          [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
      }
    }
  }
}

foreach layer_name {M2 M3 M4 M5} {
  set layer [$tech findLayer $layer_name]
  if {![dict exists $supply_boxes $layer_name]} continue
  set supply_bins [dict create]
  foreach box [dict get $supply_boxes $layer_name] {
    lassign $box x0 y0 x1 y1
    set keep [expr {[$layer getSpacing [expr {min($x1 - $x0, $y1 - $y0)}] [to_dbu 1.0]] - [$layer getSpacing]}]
    if {$keep <= 0} continue
    set grown [list [expr {$x0 - $keep}] [expr {$y0 - $keep}] [expr {$x1 + $keep}] [expr {$y1 + $keep}]]
    for {set bx [expr {[lindex $grown 0] / $bin}]} {$bx <= [lindex $grown 2] / $bin} {incr bx} {
      for {set by [expr {[lindex $grown 1] / $bin}]} {$by <= [lindex $grown 3] / $bin} {incr by} {
        dict lappend supply_bins $bx,$by $grown
      }
    }
  }
  set keep_outs [dict create]
  foreach opening $openings {
    lassign $opening name hx0 hy0 hx1 hy1
    if {$name ne $layer_name} continue
    for {set bx [expr {$hx0 / $bin}]} {$bx <= $hx1 / $bin} {incr bx} {
      for {set by [expr {$hy0 / $bin}]} {$by <= $hy1 / $bin} {incr by} {
        if {![dict exists $supply_bins $bx,$by]} continue
        foreach grown [dict get $supply_bins $bx,$by] {
          lassign $grown gx0 gy0 gx1 gy1
          set rect [list [expr {max($gx0, $hx0)}] [expr {max($gy0, $hy0)}] [expr {min($gx1, $hx1)}] [expr {min($gy1, $hy1)}]]
          if {[lindex $rect 0] < [lindex $rect 2] && [lindex $rect 1] < [lindex $rect 3]} {
            dict set keep_outs $rect 1
          }
        }
      }
    }
  }
  foreach rect [dict keys $keep_outs] {
    lappend blockages [odb::dbObstruction_create $block $layer {*}$rect]
  }
  puts "trunks: $layer_name supply kept out of the openings by [dict size $keep_outs] rectangles"
}

# ----------------------------------------------------------------------------
# Trunk route
# ----------------------------------------------------------------------------

# The other nets' guides are held aside, so the router sees only the
# trunks.
set held {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $rule} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend held [list $net [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm] [$guide isCongested]]
  }
  $net clearGuides
}
puts "trunks: [llength $held] guides of other nets held aside"

set drc_report $::env(REPORTS_DIR)/5_2_trunks_drc.rpt
detailed_route -no_pin_access -droute_end_iter $::env(TRUNK_END_ITER) -verbose 1 -output_drc $drc_report

foreach obstruction $blockages {
  odb::dbObstruction_destroy $obstruction
}
foreach entry $held {
  lassign $entry net layer via x0 y0 x1 y1 term congested
  set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

# Violations against a band go with it. Any other is left to the signal
# route, whose repair passes see it.
set against_band 0
set other 0
if {[file exists $drc_report]} {
  set file [open $drc_report r]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      if {[string match *obstruction* $sources]} {
        incr against_band
      } else {
        incr other
      }
    }
  }
  close $file
}
puts "trunks: $against_band violations against the bands, $other others left to the signal route"

set unrouted 0
foreach net $trunks {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "trunks: $unrouted trunk nets without a wire"
}
write_db $::env(RESULTS_DIR)/$::env(TRUNK_OUTPUT)
