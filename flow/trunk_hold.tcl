# ============================================================================
# trunk_hold.tcl                 routed nets held fixed with keep-outs
# ============================================================================

# The detailed router's repair passes tear up and route again any net
# near a violation, wires that were meant to stay too: the signal route
# after the trunk session changed 290 of the 316 routed trunks (R19b).
# The router reads a special net's wires as fixed shapes and never
# routes it, and it writes back only the nets that it routes. A held net
# therefore becomes a special net whose special wires repeat its own
# wire, shape for shape. The router still removes a special net's wire
# when it writes back (R22b), so the wire is detached from the net while
# it is held and attached again on release, unchanged. A special net
# with route guides crashes the routing stage's check for global routes
# (signal 11 in mergeSegments, R21a), so a held net's guides are set
# aside with it and restored on release.

# The router's patches on a wire as {wire layer xMin yMin xMax yMax}.
# The path iterator leaves them out, and they are metal all the same: a
# signal wire came within the end-of-line keep-out of a trunk's M2 patch
# that neither the held shapes nor the keep-outs had (R29b). The router
# writes each patch as a path of its own (layer, point, rectangle),
# which is read here from the wire's opcodes; any other form stops the
# session.
proc hold_wire_patches {wire} {
  set tech [ord::get_db_tech]
  set patches {}
  set layer {}
  set x {}
  set y {}
  set count [$wire length]

  # Opcodes of dbWireOpcodes.h: 0 path, 1 short, 2 junction, 4 x, 5 y,
  # 7 via, 8 tech via, 13 virtual wire, 14 rectangle with its three
  # operands after it
  for {set index 0} {$index < $count} {incr index} {
    set opcode [expr {[$wire getOpcode $index] & 0x1F}]
    switch -- $opcode {
      0 {
        set layer [odb::dbTechLayer_getTechLayer $tech [$wire getData $index]]
        set x {}
        set y {}
      }
      1 - 2 - 7 - 8 - 13 {
        set layer {}
      }
      4 {
        set x [$wire getData $index]
      }
      5 {
        set y [$wire getData $index]
      }
      14 {
        if {$layer eq {} || $x eq {} || $y eq {}} {
          error "hold: a patch of [[$wire getNet] getName] does not follow a path's first point"
        }
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x0 y0 x1 y1
        lappend patches [list wire $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  return $patches
}

# The wire of a net as {wire layer xMin yMin xMax yMax} and {via via x y},
# patches included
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
  return [concat $found [hold_wire_patches [$net getWire]]]
}

# Metal boxes of a shape list as {layer xMin yMin xMax yMax}, via pads
# included
proc hold_metal_boxes {shapes} {
  set boxes {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "wire"} {
      lappend boxes [lrange $shape 1 5]
      continue
    }
    lassign $shape kind via x y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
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
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$nx0 > $bx1 || $nx1 < $bx0 || $ny0 > $by1 || $ny1 < $by0} continue
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
        return 1
      }
    }
  }
  return 0
}

# Holds each net of the list that carries a wire, except a net with a
# shape that touches one of the boxes {xMin yMin xMax yMax}; returns the
# nets left free that way.
proc hold_wires {nets {free_boxes {}}} {
  global wire_hold
  if {![info exists wire_hold]} {
    set wire_hold {}
  }
  set held_nets 0
  set shapes 0
  set guides 0
  set free {}
  foreach net $nets {
    if {[$net getWire] eq "NULL" || [$net isSpecial]} continue
    set net_shapes [hold_wire_shapes $net]
    if {[llength $free_boxes] && [hold_touches $net_shapes $free_boxes]} {
      lappend free $net
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $net_shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        lassign $shape kind layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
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
    lappend wire_hold [list $net $held $wire $net_shapes]
    incr held_nets
  }
  puts "hold: $held_nets routed nets held fixed as special nets, $shapes shapes, $guides guides set aside, [llength $free] left free"
  return $free
}

# ----------------------------------------------------------------------------
# Keep-outs around held shapes
# ----------------------------------------------------------------------------

# The router checks a special net's shapes against fewer rules than a
# routed net's: with the trunks held and nothing else, new wires broke
# end-of-line keep-out, corner and end-of-line spacing rules against them
# (R23, on M2 to M6). Each metal box of a net to be held therefore gets
# an obstruction for the other nets, grown by the largest spacing that
# the technology asks on its layer.

# The first number after a keyword in a LEF58 property of the layer
proc keepout_property {layer property keyword} {
  set found [odb::dbStringProperty_find $layer $property]
  if {$found eq "NULL"} {
    return {}
  }
  set amounts {}
  foreach {match value} [regexp -all -inline "$keyword +(\[0-9.\]+)" [$found getValue]] {
    lappend amounts $value
  }
  return $amounts
}

# The spacing that a held box of the given width and length asks of
# other nets on a layer, as {amount rule}, with every rule that was read
# as {rule amount ...}; extra adds rules of the caller as {rule amount}.
proc keepout_spacing {layer width length {extra {}}} {
  set tech [ord::get_db_tech]
  set rules [list "minimum spacing" [$layer getSpacing]]
  if {[$layer hasV55SpacingRules]} {
    lappend rules "spacing table" [$layer getSpacing $width $length]
  }
  foreach rule [$layer getTechLayerSpacingEolRules] {
    lappend rules "end-of-line spacing" [$rule getEolSpace]
    lappend rules "end-to-end spacing" [$rule getEndToEndSpace]
  }
  foreach rule [$layer getTechLayerEolKeepOutRules] {
    lappend rules "end-of-line keep-out" [expr {max([$rule getBackwardExt], [$rule getSideExt], [$rule getForwardExt])}]
  }
  # The corner rule's table is not reachable from Tcl, so its spacing is
  # read from the layer's LEF58 property.
  foreach value [keepout_property $layer LEF58_CORNERSPACING SPACING] {
    lappend rules "corner spacing" [expr {round($value * [$tech getDbUnitsPerMicron])}]
  }
  lappend rules {*}$extra

  set amount 0
  set source {}
  foreach {rule value} $rules {
    if {$value > $amount} {
      set amount $value
      set source [list $rule]
    } elseif {$value == $amount && $rule ni $source} {
      lappend source $rule
    }
  }
  return [list $amount [join $source " and "] $rules]
}

# Obstructions around every metal box of the nets' wires on the layers
# of the list; extra holds each layer's rules of the caller as
# {layer {rule amount} ...}.
proc hold_keepouts {nets layers {extra {}}} {
  global wire_keepouts
  set wire_keepouts {}
  set block [ord::get_db_block]

  # Widest and longest box of each layer
  foreach net $nets {
    if {[$net getWire] eq "NULL"} continue
    foreach box [hold_metal_boxes [hold_wire_shapes $net]] {
      lassign $box layer x0 y0 x1 y1
      set name [$layer getName]
      if {$name ni $layers} continue
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      set length [expr {max($x1 - $x0, $y1 - $y0)}]
      if {![info exists widest($name)] || $width > $widest($name)} {
        set widest($name) $width
      }
      if {![info exists longest($name)] || $length > $longest($name)} {
        set longest($name) $length
      }
      lappend boxes($name) [list $layer $x0 $y0 $x1 $y1]
    }
  }

  foreach name $layers {
    if {![info exists boxes($name)]} {
      puts "hold: $name no shape"
      continue
    }
    set layer [lindex $boxes($name) 0 0]
    set layer_extra [expr {[dict exists $extra $name] ? [dict get $extra $name] : {}}]
    lassign [keepout_spacing $layer $widest($name) $longest($name) $layer_extra] amount source rules

    # The router keeps at least the layer's minimum spacing from an
    # obstruction as well, so the obstruction is grown by the amount less
    # that spacing. Grown by the whole amount, it left an enable pin of a
    # clock gate without a legal landing beside its clock pin's trunk
    # wire (R29a: 9 violations on M2 from the tenth pass on).
    set grow [expr {$amount - [$layer getSpacing]}]
    set rects [dict create]
    foreach box $boxes($name) {
      lassign $box layer x0 y0 x1 y1
      dict set rects [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]] 1
    }
    foreach rect [dict keys $rects] {
      lappend wire_keepouts [odb::dbObstruction_create $block $layer {*}$rect]
    }
    set read {}
    foreach {rule value} $rules {
      lappend read "$rule [format %.4f [ord::dbu_to_microns $value]]"
    }
    puts [format "hold: %-3s keep-out %.4f um from %s, obstructions grown %.4f um, %6d around %6d boxes (read: %s)" \
      $name [ord::dbu_to_microns $amount] $source [ord::dbu_to_microns $grow] [dict size $rects] [llength $boxes($name)] \
      [join $read ", "]]
  }
  return [llength $wire_keepouts]
}

proc release_keepouts {} {
  global wire_keepouts
  if {![info exists wire_keepouts]} {
    return 0
  }
  set removed [llength $wire_keepouts]
  foreach obstruction $wire_keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  set wire_keepouts {}
  puts "hold: $removed keep-out obstructions removed"
  return $removed
}

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

# Releases every held net and removes the keep-outs; returns the number
# of nets released. A held net that comes back with a shape of its wire
# changed stops the session.
proc release_wires {} {
  global wire_hold
  if {![info exists wire_hold]} {
    error "hold: no net was held"
  }
  release_keepouts
  set written 0
  set changed 0
  foreach entry $wire_hold {
    lassign $entry net held wire shapes
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr written
    }
    $wire attach $net
    if {[hold_wire_shapes $net] ne $shapes} {
      incr changed
    }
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
  if {$changed} {
    error "hold: $changed held nets came back with a changed wire"
  }
  puts "hold: $released held nets released with their own wires unchanged"
  return $released
}
