# ============================================================================
# route_trunks.tcl               trunks routed alone before the signals
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(RESULTS_DIR)/$::env(TRUNK_INPUT)
set_thread_count $::env(NUM_CORES)
source [file dirname [info script]]/route_rule.tcl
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
# Supply shapes on M5 and M6
# ----------------------------------------------------------------------------

set bin [to_dbu 2.0]
proc add_supply {layer_name x0 y0 x1 y1} {
  global supply bin
  if {$layer_name ni {M5 M6}} return
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      lappend supply($layer_name,$bx,$by) [list $x0 $y0 $x1 $y1]
    }
  }
}

foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        add_supply [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach part [$via getBoxes] {
        add_supply [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
          [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
      }
    }
  }
}

proc supply_hit {layer_name x0 y0 x1 y1} {
  global supply bin
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![info exists supply($layer_name,$bx,$by)]} continue
      foreach box $supply($layer_name,$bx,$by) {
        lassign $box ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
          return 1
        }
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Stack sites
# ----------------------------------------------------------------------------

# A stack site is an index-1 M6 track clear of supply at double spacing
# and an M5 column clear of the 0.12 um straps at the wide-metal spacing
# of 0.072 um. A stack wire ends 0.012 um past its via, so a track centre
# may lie 0.108 um off the pin box.
set reach [to_dbu 0.12]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m6_keep [expr {[$m6 getWidth] / 2 + 2 * [$m6 getSpacing]}]
set m5_keep [expr {[$m5 getWidth] / 2 + [to_dbu 0.072]}]
set centre_reach [expr {$reach - [$m5 getWidth] / 2}]
set m6_tracks [lsort -integer [trunk_tracks M6]]
set m5_tracks [lsort -integer [layer_tracks M5]]

proc tracks_between {tracks low high} {
  set first [lsearch -sorted -integer -bisect $tracks [expr {$low - 1}]]
  set found {}
  foreach track [lrange $tracks [expr {$first + 1}] end] {
    if {$track > $high} break
    lappend found $track
  }
  return $found
}

# Free sites near a box as {overhang y x}, nearest first
proc free_sites {x0 y0 x1 y1 search} {
  global m6_tracks m5_tracks m6_keep m5_keep centre_reach reach
  set sites {}
  foreach y [tracks_between $m6_tracks [expr {$y0 - $search}] [expr {$y1 + $search}]] {
    if {[supply_hit M6 [expr {$x0 - $reach - $m6_keep}] [expr {$y - $m6_keep}] \
      [expr {$x1 + $reach + $m6_keep}] [expr {$y + $m6_keep}]]} continue
    foreach x [tracks_between $m5_tracks [expr {$x0 - $search}] [expr {$x1 + $search}]] {
      if {[supply_hit M5 [expr {$x - $m5_keep}] [expr {min($y, $y0) - $centre_reach}] \
        [expr {$x + $m5_keep}] [expr {max($y, $y1) + $centre_reach}]]} continue
      set overhang [expr {max(0, $y0 - $y, $y - $y1) + max(0, $x0 - $x, $x - $x1)}]
      lappend sites [list $overhang $y $x]
    }
  }
  return [lsort -integer -index 0 $sites]
}

# A pin without a free site in reach gets a window out to the nearest
# one, so that the router can still reach it. Its landing stays long.
set holes {}
set widened 0
set pins 0
foreach net $trunks {
  foreach iterm [$net getITerms] {
    incr pins
    set box [$iterm getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set window [list $x0 $y0 $x1 $y1]
    set sites [free_sites $x0 $y0 $x1 $y1 $centre_reach]
    if {![llength $sites] || [lindex $sites 0 0] > $centre_reach} {
      incr widened
      set far [lindex [free_sites $x0 $y0 $x1 $y1 [to_dbu 1.5]] 0]
      if {[llength $far]} {
        lassign $far overhang y x
        set window [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      }
    }
    lappend holes $window
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] < 6} {
          lappend holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
puts "trunks: $pins trunk cell pins, $widened without a free stack site in reach"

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
set hole_bins [dict create]
foreach hole $holes {
  for {set bx [expr {[lindex $hole 0] / $bin}]} {$bx <= [lindex $hole 2] / $bin} {incr bx} {
    dict lappend hole_bins $bx $hole
  }
}
set blockages {}
foreach layer_name {M2 M3 M4 M5} {
  set layer [$tech findLayer $layer_name]
  set grow [expr {$reach + [$layer getSpacing [to_dbu 1.0] [to_dbu 1.0]]}]
  set rects [dict create]
  if {$layer_name eq "M5"} {
    set grown {}
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      lappend grown [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    }
    foreach rect [hole_blockages [lsort -unique $grown] [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
      dict set rects $rect 1
    }
  }
  foreach hole [expr {$layer_name eq "M5" ? {} : $holes}] {
    lassign $hole x0 y0 x1 y1
    set rx0 [expr {max([$die xMin], $x0 - $grow - $band)}]
    set ry0 [expr {max([$die yMin], $y0 - $grow - $band)}]
    set rx1 [expr {min([$die xMax], $x1 + $grow + $band)}]
    set ry1 [expr {min([$die yMax], $y1 + $grow + $band)}]
    set inside {}
    for {set bx [expr {($rx0 - $grow) / $bin}]} {$bx <= ($rx1 + $grow) / $bin} {incr bx} {
      if {![dict exists $hole_bins $bx]} continue
      foreach other [dict get $hole_bins $bx] {
        lassign $other ox0 oy0 ox1 oy1
        set ox0 [expr {$ox0 - $grow}]
        set oy0 [expr {$oy0 - $grow}]
        set ox1 [expr {$ox1 + $grow}]
        set oy1 [expr {$oy1 + $grow}]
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
  foreach rect [dict keys $rects] {
    lappend blockages [odb::dbObstruction_create $block $layer {*}$rect]
  }
  puts "trunks: $layer_name blocked by [dict size $rects] rectangles around [llength $holes] holes"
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
