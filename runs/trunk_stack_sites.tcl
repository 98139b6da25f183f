# ============================================================================
# trunk_stack_sites.tcl          via stack sites at trunk cell pins
# ============================================================================

# A stack site is where a trunk lands on a cell pin through one via stack:
# an index-1 M6 track clear of supply at double spacing, and an M5 column
# clear of the 0.12 um straps at the wide-metal spacing of 0.072 um. A
# stack wire ends 0.012 um past its via, so a track centre may lie
# 0.108 um off the pin box and every pad still ends within the landing
# reach of 0.12 um.

set stack_bin [to_dbu 2.0]

# ----------------------------------------------------------------------------
# Supply shapes on M5 and M6
# ----------------------------------------------------------------------------

proc stack_add_supply {layer_name x0 y0 x1 y1} {
  global stack_supply stack_bin
  if {$layer_name ni {M5 M6}} return
  for {set bx [expr {$x0 / $stack_bin}]} {$bx <= $x1 / $stack_bin} {incr bx} {
    for {set by [expr {$y0 / $stack_bin}]} {$by <= $y1 / $stack_bin} {incr by} {
      lappend stack_supply($layer_name,$bx,$by) [list $x0 $y0 $x1 $y1]
    }
  }
}

proc stack_supply_hit {layer_name x0 y0 x1 y1} {
  global stack_supply stack_bin
  for {set bx [expr {$x0 / $stack_bin}]} {$bx <= $x1 / $stack_bin} {incr bx} {
    for {set by [expr {$y0 / $stack_bin}]} {$by <= $y1 / $stack_bin} {incr by} {
      if {![info exists stack_supply($layer_name,$bx,$by)]} continue
      foreach box $stack_supply($layer_name,$bx,$by) {
        lassign $box ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
          return 1
        }
      }
    }
  }
  return 0
}

# Reads the supply shapes and the track grids once a session.
proc stack_sites_init {} {
  global stack_reach stack_centre_reach stack_m5_keep stack_m6_keep stack_m5_tracks stack_m6_tracks
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          stack_add_supply [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          stack_add_supply [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
        }
      }
    }
  }
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set stack_reach [to_dbu 0.12]
  set stack_m6_keep [expr {[$m6 getWidth] / 2 + 2 * [$m6 getSpacing]}]
  set stack_m5_keep [expr {[$m5 getWidth] / 2 + [to_dbu 0.072]}]
  set stack_centre_reach [expr {$stack_reach - [$m5 getWidth] / 2}]
  set stack_m6_tracks [lsort -integer [trunk_tracks M6]]
  set stack_m5_tracks [lsort -integer [layer_tracks M5]]
  global stack_m3_tracks stack_m4_tracks stack_grow stack_slack
  set stack_m3_tracks [lsort -integer [layer_tracks M3]]
  set stack_m4_tracks [lsort -integer [layer_tracks M4]]

  # An opening is its pad grown by the largest spacing that the router
  # asks of a wire end against a blockage: the layer's spacing, the
  # end-of-line and end-to-end spacing, and the end-of-line keep-out's
  # forward extension. The kit's corner spacing (0.02 um on M2 and M3,
  # 0.04 um on M4 and M5) is smaller than these. A wire inside an opening
  # keeps only the layer's spacing along its sides, so it may lie that
  # much farther out than its pad.
  foreach name {M2 M3 M4 M5} {
    set layer [$tech findLayer $name]
    set grow [$layer getSpacing]
    foreach rule [$layer getTechLayerSpacingEolRules] {
      set grow [expr {max($grow, [$rule getEolSpace], [$rule getEndToEndSpace])}]
    }
    foreach rule [$layer getTechLayerEolKeepOutRules] {
      set grow [expr {max($grow, [$rule getForwardExt])}]
    }
    dict set stack_grow $name $grow
    dict set stack_slack $name [expr {$grow - [$layer getSpacing]}]
  }
  dict set stack_grow M6 [expr {2 * [[$tech findLayer M6] getSpacing]}]
}

proc stack_tracks_between {tracks low high} {
  set first [lsearch -sorted -integer -bisect $tracks [expr {$low - 1}]]
  set found {}
  foreach track [lrange $tracks [expr {$first + 1}] end] {
    if {$track > $high} break
    lappend found $track
  }
  return $found
}

# Free sites near a box as {overhang y x}, nearest first
proc stack_free_sites {x0 y0 x1 y1 search} {
  global stack_reach stack_centre_reach stack_m5_keep stack_m6_keep stack_m5_tracks stack_m6_tracks
  set sites {}
  foreach y [stack_tracks_between $stack_m6_tracks [expr {$y0 - $search}] [expr {$y1 + $search}]] {
    if {[stack_supply_hit M6 [expr {$x0 - $stack_reach - $stack_m6_keep}] [expr {$y - $stack_m6_keep}] \
      [expr {$x1 + $stack_reach + $stack_m6_keep}] [expr {$y + $stack_m6_keep}]]} continue
    foreach x [stack_tracks_between $stack_m5_tracks [expr {$x0 - $search}] [expr {$x1 + $search}]] {
      if {[stack_supply_hit M5 [expr {$x - $stack_m5_keep}] [expr {min($y, $y0) - $stack_centre_reach}] \
        [expr {$x + $stack_m5_keep}] [expr {max($y, $y1) + $stack_centre_reach}]]} continue
      set overhang [expr {max(0, $y0 - $y, $y - $y1) + max(0, $x0 - $x, $x - $x1)}]
      lappend sites [list $overhang $y $x]
    }
  }
  return [lsort -integer -index 0 $sites]
}

# The nearest site within the landing reach of a box, or {}
proc stack_site {x0 y0 x1 y1} {
  global stack_centre_reach
  set site [lindex [stack_free_sites $x0 $y0 $x1 $y1 $stack_centre_reach] 0]
  if {[llength $site] && [lindex $site 0] <= $stack_centre_reach} {
    return $site
  }
  return {}
}

# ----------------------------------------------------------------------------
# Planned stacks and their openings
# ----------------------------------------------------------------------------

proc stack_nearest_track {tracks value} {
  set index [lsearch -sorted -integer -bisect $tracks $value]
  set best [lindex $tracks [expr {max(0, $index)}]]
  set next [lindex $tracks [expr {$index + 1}]]
  if {$next ne "" && abs($next - $value) < abs($best - $value)} {
    set best $next
  }
  return $best
}

# The trunk's M6 wire from the stack to the nearest index-1 M7 track on
# either side, with the M6 to M7 via's pad. Another trunk's landing on the
# same track must stay clear of it at double spacing.
proc stack_m6_pad {x5 y6} {
  set reach [expr {[to_dbu 0.128] + 27}]
  return [list M6 [expr {$x5 - $reach}] [expr {$y6 - 16}] [expr {$x5 + $reach}] [expr {$y6 + 16}]]
}

# Pads of the planned stack from a pin box up to a site {overhang y x},
# as {layer xMin yMin xMax yMax}, from the kit's default vias: the pin's
# M2 access and M3 column, an M4 jog to the M5 column, and M5 up to the
# M6 track.
proc stack_pads {box site} {
  global stack_m3_tracks stack_m4_tracks
  lassign $box x0 y0 x1 y1
  lassign $site overhang y6 x5
  set x3 [stack_nearest_track $stack_m3_tracks [expr {min(max($x5, $x0 + 9), $x1 - 9)}]]
  set y4 [stack_nearest_track $stack_m4_tracks [expr {min(max($y6, $y0 + 12), $y1 - 12)}]]
  return [list \
    [list M2 [expr {min($x0, $x3 - 14)}] $y0 [expr {max($x1, $x3 + 14)}] $y1] \
    [list M3 [expr {$x3 - 9}] [expr {min($y0, $y4 - 17)}] [expr {$x3 + 9}] [expr {max($y1, $y4 + 17)}]] \
    [list M4 [expr {min($x3 - 20, $x5 - 23)}] [expr {$y4 - 12}] [expr {max($x3 + 20, $x5 + 23)}] [expr {$y4 + 12}]] \
    [list M5 [expr {$x5 - 12}] [expr {min($y4 - 23, $y6 - 27)}] [expr {$x5 + 12}] [expr {max($y4 + 23, $y6 + 27)}]] \
    [stack_m6_pad $x5 $y6]]
}

proc stack_openings {pads} {
  global stack_grow
  set openings {}
  foreach pad $pads {
    lassign $pad layer x0 y0 x1 y1
    set grow [dict get $stack_grow $layer]
    lappend openings [list $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
  }
  return $openings
}

proc stack_within_reach {box pads} {
  global stack_reach stack_slack
  lassign $box x0 y0 x1 y1
  foreach pad $pads {
    lassign $pad layer px0 py0 px1 py1
    if {$layer eq "M6"} continue
    set reach [expr {$stack_reach - [dict get $stack_slack $layer]}]
    if {$px0 < $x0 - $reach || $py0 < $y0 - $reach || $px1 > $x1 + $reach || $py1 > $y1 + $reach} {
      return 0
    }
  }
  return 1
}

# Openings of the pins planned so far, by layer and 2 um bin. Landings of
# one net may share their M6 wire, so stack_key_net names each key's net.
proc stack_index_op {operation key openings} {
  global stack_bin stack_opening_index
  foreach opening $openings {
    lassign $opening layer x0 y0 x1 y1
    for {set bx [expr {$x0 / $stack_bin}]} {$bx <= $x1 / $stack_bin} {incr bx} {
      for {set by [expr {$y0 / $stack_bin}]} {$by <= $y1 / $stack_bin} {incr by} {
        set slot $layer,$bx,$by
        if {$operation eq "add"} {
          dict lappend stack_opening_index($slot) $key [lrange $opening 1 4]
        } elseif {[info exists stack_opening_index($slot)]} {
          set stack_opening_index($slot) [dict remove $stack_opening_index($slot) $key]
        }
      }
    }
  }
}

proc stack_index_hit {key openings} {
  global stack_bin stack_opening_index stack_key_net
  foreach opening $openings {
    lassign $opening layer x0 y0 x1 y1
    for {set bx [expr {$x0 / $stack_bin}]} {$bx <= $x1 / $stack_bin} {incr bx} {
      for {set by [expr {$y0 / $stack_bin}]} {$by <= $y1 / $stack_bin} {incr by} {
        if {![info exists stack_opening_index($layer,$bx,$by)]} continue
        foreach {other boxes} $stack_opening_index($layer,$bx,$by) {
          if {$other eq $key} continue
          if {$layer eq "M6" && [dict get $stack_key_net $other] eq [dict get $stack_key_net $key]} continue
          foreach other_box $boxes {
            lassign $other_box ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

# The stack of a pin box: the nearest site whose pads end within the
# landing reach and whose openings touch no other pin's, as {site pads},
# or {} when there is none.
proc stack_plan {key box} {
  global stack_centre_reach
  foreach site [stack_free_sites {*}$box $stack_centre_reach] {
    if {[lindex $site 0] > $stack_centre_reach} break
    set pads [stack_pads $box $site]
    if {![stack_within_reach $box $pads]} continue
    if {[stack_index_hit $key [stack_openings $pads]]} continue
    return [list $site $pads]
  }
  return {}
}

