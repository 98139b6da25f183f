# ============================================================================
# trunk_landing_blockages.tcl    trunk route with blocked landings below M6
# ============================================================================

source [file dirname [info script]]/../flow/setup.tcl
set_thread_count $::env(LANDING_THREADS)
read_db $::env(LANDING_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set reach [to_dbu 0.12]

# ----------------------------------------------------------------------------
# Trunk nets and their pins
# ----------------------------------------------------------------------------

proc rule_nets {} {
  set rule [[ord::get_db_block] findNonDefaultRule trunk_double_space]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq $rule && $rule ne "NULL"} {
      lappend found $net
    }
  }
  return $found
}

# A global-route database carries neither the trunk rule nor the landing
# guides yet, so both are added as in the routing stage and the study step.
set trunks [rule_nets]
set global_access 0
if {![llength $trunks]} {
  source [file dirname [info script]]/../flow/route_rule.tcl
  source [file dirname [info script]]/trunk_landings_step.tcl
  set trunks [rule_nets]
  set global_access 1
}
if {![llength $trunks]} {
  error "landings: no net carries trunk_double_space"
}
set rule [$block findNonDefaultRule trunk_double_space]

# Access points
# The router reads the design once in a session, so blockages added after
# pin_access are never seen. The access points are computed in a session
# of their own, and the route runs on its database with -no_pin_access.
# Those stored by global routing predate the repair that adds and moves
# cells.
if {[info exists ::env(LANDING_ACCESS_ONLY)]} {
  pin_access
  write_db $::env(LANDING_OUT)/trunks_access.odb
  exit
}
if {$global_access} {
  error "landings: the access points are those of global routing, run with LANDING_ACCESS_ONLY first"
}

# Cut-down block
# LANDING_WINDOW (x0 y0 x1 y1 in um) keeps the trunks whose cell pins all
# lie inside it. The others lose their guides and stay unrouted. The die
# stays whole, because the earlier trials with the die set to a window
# crashed in the router's post-processing.
if {[info exists ::env(LANDING_WINDOW)]} {
  set kept {}
  lassign [lmap value $::env(LANDING_WINDOW) {to_dbu $value}] wx0 wy0 wx1 wy1
  foreach net $trunks {
    set inside [expr {![llength [$net getBTerms]]}]
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {[$box xMin] < $wx0 || [$box yMin] < $wy0 || [$box xMax] > $wx1 || [$box yMax] > $wy1} {
        set inside 0
      }
    }
    if {$inside} {
      lappend kept $net
    } else {
      $net clearGuides
    }
  }
  puts "landings: [llength $kept] of [llength $trunks] trunk nets inside the window $::env(LANDING_WINDOW)"
  if {![llength $kept]} {
    error "landings: no trunk net lies inside the window"
  }
  set trunks $kept
}

# Trunks routed alone
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $rule && [llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}
puts "landings: guides of $cleared other nets cleared"

# Layers of the wires already on the trunks
set layer_wires [dict create]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $trunks {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        dict incr layer_wires [[$shape getTechLayer] getName]
      }
    }
  }
}
puts "landings: [llength $trunks] trunk nets, input wires by layer: [lsort -stride 2 $layer_wires]"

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
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          add_supply [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
        }
      } else {
        add_supply [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# True when a supply shape on the layer overlaps the box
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

# A stack site is an index-1 M6 track and an M5 track. The M6 track must
# be clear of supply at double spacing over the pin window, and the M5
# column clear at the wide-metal spacing of 0.072 um, because the M5
# straps are 0.12 um wide. The wires of the stack end 0.012 um past their
# vias, so a track centre may lie 0.108 um off the pin box.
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

# Sites near a box as {overhang y x m6_free m5_free}, nearest first
proc stack_sites {x0 y0 x1 y1 search} {
  global m6_tracks m5_tracks m6_keep m5_keep centre_reach reach
  set sites {}
  foreach y [tracks_between $m6_tracks [expr {$y0 - $search}] [expr {$y1 + $search}]] {
    set m6_free [expr {![supply_hit M6 [expr {$x0 - $reach - $m6_keep}] [expr {$y - $m6_keep}] \
      [expr {$x1 + $reach + $m6_keep}] [expr {$y + $m6_keep}]]}]
    foreach x [tracks_between $m5_tracks [expr {$x0 - $search}] [expr {$x1 + $search}]] {
      set m5_free [expr {![supply_hit M5 [expr {$x - $m5_keep}] [expr {min($y, $y0) - $centre_reach}] \
        [expr {$x + $m5_keep}] [expr {max($y, $y1) + $centre_reach}]]}]
      set overhang [expr {max(0, $y0 - $y, $y - $y1) + max(0, $x0 - $x, $x - $x1)}]
      lappend sites [list $overhang $y $x $m6_free $m5_free]
    }
  }
  return [lsort -integer -index 0 $sites]
}

set straight 0
set m6_blocked 0
set m5_blocked 0
set both_blocked 0
set no_track 0
set moved {}
set holes {}
set pins 0
set pin_file [open $::env(LANDING_OUT)/pin_sites.txt w]
foreach net $trunks {
  foreach iterm [$net getITerms] {
    incr pins
    set box [$iterm getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set near [stack_sites $x0 $y0 $x1 $y1 $centre_reach]
    set any_m6 0
    set any_m5 0
    set good 0
    foreach site $near {
      lassign $site overhang y x m6_free m5_free
      if {$overhang > $centre_reach} continue
      set any_m6 [expr {$any_m6 || $m6_free}]
      set any_m5 [expr {$any_m5 || $m5_free}]
      if {$m6_free && $m5_free} {
        set good 1
        break
      }
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]"
    set window [list $x0 $y0 $x1 $y1]
    if {$good} {
      incr straight
      set verdict straight
    } else {
      if {![llength $near]} {
        incr no_track
        set verdict no_track
      } elseif {!$any_m6 && !$any_m5} {
        incr both_blocked
        set verdict both_blocked
      } elseif {!$any_m6} {
        incr m6_blocked
        set verdict m6_blocked
      } else {
        incr m5_blocked
        set verdict m5_blocked
      }

      # The window grows to the nearest free site, so the router can still
      # connect the pin. The landing stays long there and the check shows it.
      foreach site [stack_sites $x0 $y0 $x1 $y1 [to_dbu 1.5]] {
        lassign $site overhang y x m6_free m5_free
        if {$m6_free && $m5_free} {
          set window [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
          lappend moved "$pin_name [format %.3f [to_microns $overhang]]"
          break
        }
      }
    }
    lappend holes $window
    puts $pin_file "$pin_name [$net getName] $verdict [to_microns $x0] [to_microns $y0] [to_microns $x1] [to_microns $y1]"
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
close $pin_file
puts "landings: $pins trunk cell pins, $straight with a free straight stack site within reach,\
  $m6_blocked with the M6 tracks blocked by supply, $m5_blocked with the M5 columns blocked,\
  $both_blocked with both blocked, $no_track without a track in reach"
puts "landings: [llength $moved] windows widened to a site farther out"
foreach entry [lrange $moved 0 19] {
  puts "        $entry"
}

# ----------------------------------------------------------------------------
# Blockages below M6
# ----------------------------------------------------------------------------

# M2 to M5 are blocked everywhere except the pin windows. A hole is the
# window grown by the reach and by the spacing that the router keeps to a
# wide blockage, so a wire that keeps that spacing lies within the reach.
# The technology has USEMINSPACING OBS OFF, and the router reads no rule
# width for block obstructions, so on M4 and M5 the wide-metal spacing of
# the table (0.072 um) applies. Every gap of a row slab is stretched up
# and down to the nearest hole across its span, so the rectangles stay
# wide and the wide spacing holds along the hole edges.
proc hole_bins {holes} {
  global bin
  set bins [dict create]
  foreach hole $holes {
    for {set bx [expr {[lindex $hole 0] / $bin}]} {$bx <= [lindex $hole 2] / $bin} {incr bx} {
      dict lappend bins $bx $hole
    }
  }
  return $bins
}

proc hole_blockages {holes x_min y_min x_max y_max} {
  global bin
  set bins [hole_bins $holes]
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

    # Gaps of the slab between the holes that span it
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

    # Each gap stretched to the nearest holes below and above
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

# In band mode only a band around each hole is blocked. A landing cannot
# cross the band, and the router does not carry blockages over the whole
# block (the first pass on a 40-net cut-down block took 6.6 min instead
# of over 25 min).
proc ring_blockages {holes ring die} {
  set bins [hole_bins $holes]
  global bin
  set rects [dict create]
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    set rx0 [expr {max([$die xMin], $x0 - $ring)}]
    set ry0 [expr {max([$die yMin], $y0 - $ring)}]
    set rx1 [expr {min([$die xMax], $x1 + $ring)}]
    set ry1 [expr {min([$die yMax], $y1 + $ring)}]
    set inside [dict create]
    for {set bx [expr {$rx0 / $bin}]} {$bx <= $rx1 / $bin} {incr bx} {
      if {![dict exists $bins $bx]} continue
      foreach other [dict get $bins $bx] {
        lassign $other ox0 oy0 ox1 oy1
        if {$ox0 < $rx1 && $ox1 > $rx0 && $oy0 < $ry1 && $oy1 > $ry0} {
          dict set inside [list [expr {max($ox0, $rx0)}] [expr {max($oy0, $ry0)}] \
            [expr {min($ox1, $rx1)}] [expr {min($oy1, $ry1)}]] 1
        }
      }
    }
    foreach rect [hole_blockages [dict keys $inside] $rx0 $ry0 $rx1 $ry1] {
      dict set rects $rect 1
    }
  }
  return [dict keys $rects]
}

# LANDING_BAND is a width in um, all for the whole block, or none for the
# control without blockages.
set band 0.5
if {[info exists ::env(LANDING_BAND)]} {
  set band $::env(LANDING_BAND)
}
if {$band ni {all none} && !([string is double -strict $band] && $band > 0)} {
  error "landings: LANDING_BAND must be a width in um, all or none, not '$band'"
}

set blocked_layers {M2 M3 M4 M5}
if {$band eq "none"} {
  set blocked_layers {}
}
set added {}
foreach layer_name $blocked_layers {
  set layer [$tech findLayer $layer_name]
  set keep [$layer getSpacing [to_dbu 1.0] [to_dbu 1.0]]
  set grow [expr {$reach + $keep}]
  set grown [lmap hole $holes {
    lassign $hole x0 y0 x1 y1
    list [expr {max([$die xMin], $x0 - $grow)}] [expr {max([$die yMin], $y0 - $grow)}] \
      [expr {min([$die xMax], $x1 + $grow)}] [expr {min([$die yMax], $y1 + $grow)}]
  }]
  if {$band eq "all"} {
    set rects [hole_blockages $grown [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  } else {
    set rects [ring_blockages $grown [to_dbu $band] $die]
  }
  set narrow 0
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {min($x1 - $x0, $y1 - $y0) < [to_dbu 0.025]} {
      incr narrow
    }
    lappend added [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  }
  puts "landings: $layer_name blocked by [llength $rects] rectangles ($narrow under 0.025 um) around\
    [llength $grown] holes grown by [to_microns $grow] um"
}

# ----------------------------------------------------------------------------
# Trunk route
# ----------------------------------------------------------------------------

# Every other net has no guides, so the router keeps to the trunks. The
# access points stored with the input are used, because the blockages
# would leave most cell pins without access.
set removed 0
foreach net $trunks {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "landings: $removed trunk wires removed"

if {[info exists ::env(LANDING_DRY_RUN)]} {
  write_db $::env(LANDING_OUT)/trunks_blocked_in.odb
  exit
}

# The router's full schedule ends after pass 64
set end_iter 64
if {[info exists ::env(LANDING_END_ITER)]} {
  set end_iter $::env(LANDING_END_ITER)
}
detailed_route -no_pin_access \
  -droute_end_iter $end_iter -verbose 1 \
  -output_drc $::env(LANDING_OUT)/trunks_drc.rpt

foreach obstruction $added {
  odb::dbObstruction_destroy $obstruction
}
puts "landings: [llength $added] blockages removed"
write_db $::env(LANDING_OUT)/5_2_trunks_blocked.odb
