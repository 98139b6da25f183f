# ============================================================================
# check_rules.tcl                manufacturability rules of the routed block
# ============================================================================

set project_dir [file normalize [file dirname [info script]]/..]
source $project_dir/flow/setup.tcl
read_db $::env(CHECK_ODB)
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  read_sdc $::env(CHECK_SDC)
} else {
  read_sdc $project_dir/constraints/io_home_agent.sdc
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set items 0
set misses 0
proc check {passed text {examples {}}} {
  global items misses
  incr items
  if {$passed} {
    puts "PASS  $text"
  } else {
    puts "MISS  $text"
    incr misses
  }
  foreach example [lrange $examples 0 9] {
    puts "        $example"
  }
}

proc at {x y} {
  return [format "(%.3f, %.3f)" [to_microns $x] [to_microns $y]]
}

# ----------------------------------------------------------------------------
# Block shapes on M6 and M7
# ----------------------------------------------------------------------------

# Each entry is {kind owner xMin yMin xMax yMax}, kept per layer.
set checked_layers {M6 M7}
foreach layer_name $checked_layers {
  set shapes($layer_name) {}
}

proc add_shape {layer_name kind owner x0 y0 x1 y1} {
  global shapes
  if {[info exists shapes($layer_name)]} {
    lappend shapes($layer_name) [list $kind $owner $x0 $y0 $x1 $y1]
  }
}

proc add_via {via x y kind owner} {
  foreach box [$via getBoxes] {
    add_shape [[$box getTechLayer] getName] $kind $owner \
      [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

# Wire segments and via boxes of a routed net, on every layer, as
# {kind layer xMin yMin xMax yMax}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc net_shapes {net} {
  global paths path path_shape
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        set x [$point getX]
        set y [$point getY]
        foreach box [$via getBoxes] {
          lappend found [list via [[$box getTechLayer] getName] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend found [list wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $found
}

# Signal and clock nets. Every wire is taken, even on a net with fewer
# than two terminals, which is counted among the routed nets.
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals >= 2} {
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  foreach shape [net_shapes $net] {
    lassign $shape kind layer_name x0 y0 x1 y1
    add_shape $layer_name $kind [$net getName] $x0 $y0 $x1 $y1
  }
}
check [expr {[llength $unrouted] == 0 && $signal_nets > 0}] \
  "routed: [expr {$signal_nets - [llength $unrouted]}] of $signal_nets signal nets carry wires" \
  [lmap name $unrouted {string cat "no wire: " $name}]

# Block pins
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      add_shape [[$box getTechLayer] getName] pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# Supply wires and vias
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
        add_via $via $x $y supply_via [$net getName]
      } else {
        add_shape [[$box getTechLayer] getName] supply [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------

# A shape is on a track when it reaches the track's centre line.
set kinds {wire "wires" via "vias" pin "pins" supply "supply wires" supply_via "supply vias"}
foreach layer_name $checked_layers {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set reserved($layer_name) [lsort -integer [reserved_tracks $layer_name]]
  if {![llength $reserved($layer_name)]} {
    check 0 "$layer_name: no track grid to find reserved tracks on"
    continue
  }
  foreach {kind label} $kinds {
    set total($kind) 0
    set hits($kind) {}
  }
  foreach shape $shapes($layer_name) {
    lassign $shape kind owner x0 y0 x1 y1
    incr total($kind)
    set low [expr {$horizontal ? $y0 : $x0}]
    set high [expr {$horizontal ? $y1 : $x1}]
    set index [lsearch -sorted -integer -bisect $reserved($layer_name) $high]
    if {$index >= 0 && [lindex $reserved($layer_name) $index] >= $low} {
      lappend hits($kind) "$owner at [at [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]"
    }
  }
  foreach {kind label} $kinds {
    check [expr {[llength $hits($kind)] == 0}] \
      "$layer_name $label on [llength $reserved($layer_name)] reserved tracks: [llength $hits($kind)] of $total($kind)" \
      $hits($kind)
  }
}

# ----------------------------------------------------------------------------
# Padding of the listed cells
# ----------------------------------------------------------------------------

if {[info exists ::env(CHECK_PADDING)] && $::env(CHECK_PADDING) ne ""} {
  set padding_path $::env(CHECK_PADDING)
} else {
  set padding_path [file dirname $::env(CHECK_ODB)]/padding_cells.txt
}
set padding_file [open $padding_path r]
set padded_masters {}
foreach line [split [read $padding_file] "\n"] {
  if {[llength $line]} {
    dict set padded_masters [lindex $line 0] 1
  }
}
close $padding_file
check [expr {[dict size $padded_masters] > 0}] "[dict size $padded_masters] cells listed for padding in $padding_path"

# Rows are keyed by the bottom edge of their cells. Fillers and decaps count
# as free space, taps do not.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst [dict exists $padded_masters [$master getName]]]
}

set padded 0
set crowded {}
dict for {y cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  set last [expr {[llength $cells] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $cells $index] x0 x1 inst listed
    if {!$listed} continue
    incr padded
    set sides {}
    if {$index > 0 && [lindex $cells $index-1 1] > $x0 - $site} {
      lappend sides "left [[lindex $cells $index-1 2] getName]"
    }
    if {$index < $last && [lindex $cells $index+1 0] < $x1 + $site} {
      lappend sides "right [[lindex $cells $index+1 2] getName]"
    }
    if {[llength $sides]} {
      lappend crowded "[$inst getName] ([[$inst getMaster] getName]) at [at $x0 $y]: [join $sides {, }]"
    }
  }
}
check [expr {$padded > 0}] "$padded instances of listed cells found"
check [expr {[llength $crowded] == 0}] \
  "padding of [to_microns $site] um on both sides: [llength $crowded] of $padded instances without" \
  $crowded

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  set iterator [$net pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

# Outputs of an instance that carry a clock on to a loaded net
proc clock_outputs {inst} {
  set outputs {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_driver] && [sta::is_clock $pin] && [$pin net] ne "NULL" && [llength [net_pins [$pin net]]] > 1} {
      lappend outputs $pin
    }
  }
  $iterator finish
  return $outputs
}

# True when no output of an instance drives a load
proc outputs_open {inst} {
  set open 1
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_driver] && [$pin net] ne "NULL" && [llength [net_pins [$pin net]]] > 1} {
      set open 0
    }
  }
  $iterator finish
  return $open
}

# Every net reached from a clock port is sorted by its loads. Stages are
# buffers, inverters and clock gates that drive a loaded clock net, and
# sinks are everything else. The tree builder hangs dummy loads on leaf
# nets, buffers and inverters whose outputs are open, and these are
# neither.
set trunks {}
set leaves 0
set mixed {}
set dummies 0
set queue {}
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
    lappend queue [[$source term] net]
  }
}
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set name [get_full_name $net]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set stages 0
  set sinks 0
  foreach pin [net_pins $net] {
    if {![$pin is_load] || [$pin is_top_level_port]} continue
    set inst [$pin instance]
    set outputs [clock_outputs $inst]
    set cell [$inst liberty_cell]
    if {[llength $outputs]} {
      incr stages
      foreach output $outputs {
        lappend queue [$output net]
      }
    } elseif {$cell ne "NULL" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) && [outputs_open $inst]} {
      incr dummies
    } else {
      incr sinks
    }
  }
  if {$stages && $sinks} {
    lappend mixed "$name: $stages stage inputs and $sinks sinks"
  } elseif {$stages} {
    lappend trunks [sta::sta_to_db_net $net]
  } elseif {$sinks} {
    incr leaves
  }
}
puts "      [llength $trunks] trunk nets, $leaves leaf nets, $dummies dummy loads"
check [expr {[llength $mixed] == 0}] "clock nets mixing stage inputs with sinks: [llength $mixed]" $mixed
check [expr {[llength $trunks] > 0}] "trunk nets found from [join $sources { and }]: [llength $trunks]"

# ----------------------------------------------------------------------------
# Trunk layers, tracks and spacing
# ----------------------------------------------------------------------------

# Other shapes on M6 and M7 are binned on a 2 um grid for the spacing search.
set bin [to_dbu 2.0]
foreach layer_name $checked_layers {
  set track_set($layer_name) [dict create]
  foreach track [trunk_tracks $layer_name] {
    dict set track_set($layer_name) $track 1
  }
  if {![llength $trunks]} continue
  set index 0
  foreach shape $shapes($layer_name) {
    lassign $shape kind owner x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        lappend bins($layer_name,$bx,$by) $index
      }
    }
    incr index
  }
}

# The first shape of another owner closer than a distance to a box
proc crowding {layer_name name x0 y0 x1 y1 distance} {
  global bins bin shapes
  for {set bx [expr {($x0 - $distance) / $bin}]} {$bx <= ($x1 + $distance) / $bin} {incr bx} {
    for {set by [expr {($y0 - $distance) / $bin}]} {$by <= ($y1 + $distance) / $bin} {incr by} {
      if {![info exists bins($layer_name,$bx,$by)]} continue
      foreach index $bins($layer_name,$bx,$by) {
        lassign [lindex $shapes($layer_name) $index] kind owner ox0 oy0 ox1 oy1
        if {$owner eq $name} continue
        set dx [expr {max(0, $ox0 - $x1, $x0 - $ox1)}]
        set dy [expr {max(0, $oy0 - $y1, $y0 - $oy1)}]
        if {$dx * $dx + $dy * $dy < $distance * $distance} {
          return "$owner ($kind)"
        }
      }
    }
  }
  return ""
}

# A trunk reaches the pins of its loads through via stacks, where the
# router adds short jogs on the layers between. A wire below M6 counts as
# such an access when it is at most 2 um long and comes within 0.5 um of
# a pin of its own net.
proc pin_access {pin_boxes x0 y0 x1 y1} {
  if {max($x1 - $x0, $y1 - $y0) > [to_dbu 2.0]} {
    return 0
  }
  set reach [to_dbu 0.5]
  foreach box $pin_boxes {
    set dx [expr {max(0, [$box xMin] - $x1, $x0 - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $y1, $y0 - [$box yMax])}]
    if {$dx <= $reach && $dy <= $reach} {
      return 1
    }
  }
  return 0
}

set trunk_unrouted {}
set trunk_access 0
set off_layer {}
set off_track {}
set close {}
set trunk_segments 0
foreach net $trunks {
  set name [$net getName]
  set net_shape_list [net_shapes $net]
  if {![llength $net_shape_list]} {
    lappend trunk_unrouted $name
    continue
  }
  set pin_boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  foreach shape $net_shape_list {
    lassign $shape kind layer_name x0 y0 x1 y1
    set centre [at [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    if {$layer_name ni $checked_layers} {
      if {$kind eq "wire"} {
        if {[pin_access $pin_boxes $x0 $y0 $x1 $y1]} {
          incr trunk_access
        } else {
          lappend off_layer "$name: $layer_name wire at $centre"
        }
      }
      continue
    }
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set low [expr {$horizontal ? $y0 : $x0}]
    set high [expr {$horizontal ? $y1 : $x1}]
    if {$kind eq "wire"} {
      incr trunk_segments
      if {![dict exists $track_set($layer_name) [expr {($low + $high) / 2}]] || ($low + $high) % 2} {
        lappend off_track "$name: $layer_name wire at $centre"
      }
    }

    # Double spacing, with every reserved track taken as a minimum-width wire
    set keep [expr {2 * [$layer getSpacing]}]
    set half [expr {[$layer getWidth] / 2}]
    set index [lsearch -sorted -integer -bisect $reserved($layer_name) [expr {$high + $keep + $half - 1}]]
    if {$index >= 0} {
      set track [lindex $reserved($layer_name) $index]
      if {$track + $half > $low - $keep} {
        lappend close "$name: $layer_name $kind at $centre within [to_microns $keep] um of the reserved track at [to_microns $track]"
        continue
      }
    }
    set nearest [crowding $layer_name $name $x0 $y0 $x1 $y1 $keep]
    if {$nearest ne ""} {
      lappend close "$name: $layer_name $kind at $centre within [to_microns $keep] um of $nearest"
    }
  }
}
check [expr {[llength $trunk_unrouted] == 0}] \
  "trunk nets routed: [expr {[llength $trunks] - [llength $trunk_unrouted]}] of [llength $trunks]" \
  [lmap name $trunk_unrouted {string cat "no wire: " $name}]
puts "      $trunk_access trunk wires below M6 taken as pin access"
check [expr {[llength $off_layer] == 0}] "trunk wires off M6 and M7: [llength $off_layer]" $off_layer
check [expr {[llength $off_track] == 0}] \
  "trunk wires off tracks of index 1 modulo 4: [llength $off_track] of $trunk_segments" $off_track
check [expr {[llength $close] == 0}] \
  "trunk shapes closer than double spacing, reserved tracks occupied: [llength $close]" $close

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$misses > 0} {
  puts "check_rules: FAIL, $misses of $items items missed"
  exit 1
}
puts "check_rules: PASS, $items items"
