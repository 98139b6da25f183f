# ============================================================================
# wire_hold.tcl                  routed nets held fixed through a route
# ============================================================================

# The detailed router's repair passes tear up and route again any net
# near a violation, wires that were meant to stay too: the signal route
# after the trunk session changed 290 of the 316 routed trunks (R19b),
# and the repair stage's route changed 491 kept nets besides the 292 that
# it had to route (R18). The router reads a special net's wires as fixed
# shapes and never routes it, and it writes back only the nets that it
# routes. A held net therefore becomes a special net whose special wires
# repeat its own wire, shape for shape. The router still removes a
# special net's wire when it writes back (R22b, on R18's repair stage:
# every one of 78,332 held nets came back without its wire), so the wire
# is detached from the net while it is held and attached again on
# release, unchanged. On release the special wires go and the net is an
# ordinary net again. A special net with route guides crashes the
# routing stage's check for global routes (signal 11 in mergeSegments),
# so a held net's guides are set aside with it and restored on release.

# The wire of a net as {wire layer xMin yMin xMax yMax} and {via via x y}
proc hold_wire_shapes {net} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set found {}
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend found [list via $via [$point getX] [$point getY]]
      } else {
        lappend found [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $found
}

# True when a shape of the list touches a box of the other list, each box
# as {xMin yMin xMax yMax}
proc hold_touches {shapes boxes} {
  set rects {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      lappend rects [list $x $y $x $y]
    } else {
      lappend rects [lrange $shape 2 5]
    }
  }
  if {![llength $rects]} {
    return 0
  }
  # The net's extent first, which most boxes miss
  lassign [lindex $rects 0] nx0 ny0 nx1 ny1
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set nx0 [expr {min($nx0, $x0)}]
    set ny0 [expr {min($ny0, $y0)}]
    set nx1 [expr {max($nx1, $x1)}]
    set ny1 [expr {max($ny1, $y1)}]
  }
  set near {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$nx0 <= $bx1 && $nx1 >= $bx0 && $ny0 <= $by1 && $ny1 >= $by0} {
      lappend near $box
    }
  }
  foreach box $near {
    lassign $box bx0 by0 bx1 by1
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
        return 1
      }
    }
  }
  return 0
}

# The router keeps other nets at the layer's own spacing from a special
# net's shapes, whatever rule the held net has: with the trunks held, the
# signal route came within double spacing of 1,517 trunk shapes on M6 and
# M7 (R21c, on R19's trunk database). A held net with a rule therefore
# has its shapes on each layer of the grow list {layer amount ...}, via
# landings included, widened by that amount on every side.
proc hold_grown {layer_name x0 y0 x1 y1 grow} {
  if {![dict exists $grow $layer_name]} {
    return [list $x0 $y0 $x1 $y1]
  }
  set amount [dict get $grow $layer_name]
  return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

# The grow list for trunks: one spacing of M6 and of M7, which makes the
# double spacing that trunks keep there (specification, section 12)
proc trunk_hold_grow {} {
  set tech [ord::get_db_tech]
  set grow {}
  foreach name {M6 M7} {
    dict set grow $name [[$tech findLayer $name] getSpacing]
  }
  return $grow
}

# Holds each net of the list that carries a wire, except a net with a
# shape that touches one of the boxes {xMin yMin xMax yMax}; returns the
# nets left free that way.
proc hold_wires {nets {free_boxes {}} {grow {}}} {
  global wire_hold
  if {![info exists wire_hold]} {
    set wire_hold {}
  }
  set held_nets 0
  set shapes 0
  set guides 0
  set grown 0
  set free {}
  foreach net $nets {
    if {[$net getWire] eq "NULL" || [$net isSpecial]} continue
    set net_shapes [hold_wire_shapes $net]
    if {[llength $free_boxes] && [hold_touches $net_shapes $free_boxes]} {
      lappend free $net
      continue
    }
    set net_grow [expr {[$net getNonDefaultRule] eq "NULL" ? {} : $grow}]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $net_shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y STRIPE
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[dict exists $net_grow [$layer getName]]} {
            odb::dbSBox_create $swire $layer {*}[hold_grown [$layer getName] [expr {$x + [$box xMin]}] \
              [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $net_grow] STRIPE
            incr grown
          }
        }
      } else {
        lassign $shape kind layer x0 y0 x1 y1
        set box [hold_grown [$layer getName] $x0 $y0 $x1 $y1 $net_grow]
        if {$box ne [list $x0 $y0 $x1 $y1]} {
          incr grown
        }
        odb::dbSBox_create $swire $layer {*}$box STRIPE
      }
      incr shapes
    }
    set held {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend held [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm] [$guide isCongested]]
    }
    incr guides [llength $held]
    $net clearGuides
    set wire [$net getWire]
    $wire detach
    $net setSpecial
    lappend wire_hold [list $net $held $wire]
    incr held_nets
  }
  puts "hold: $held_nets routed nets held fixed as special nets, $shapes shapes ($grown grown for a rule), $guides guides set aside, [llength $free] left free"
  return $free
}

# Releases every held net; returns the number released.
proc release_wires {} {
  global wire_hold
  if {![info exists wire_hold]} {
    error "hold: no net was held"
  }
  set written 0
  foreach entry $wire_hold {
    lassign $entry net held wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr written
    }
    $wire attach $net
    foreach guide $held {
      lassign $guide layer via x0 y0 x1 y1 term congested
      set restored [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      if {$term} {
        $restored setIsConnectedToTerm 1
      }
    }
  }
  set released [llength $wire_hold]
  set wire_hold {}
  if {$written} {
    error "hold: the router wrote wires on $written held nets"
  }
  puts "hold: $released held nets released with their own wires"
  return $released
}
