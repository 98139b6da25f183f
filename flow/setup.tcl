# ============================================================================
# setup.tcl                      shared queries of the flow scripts
# ============================================================================

# Micrometres to database units and back
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Track centres of a layer across its preferred direction, in dbu
proc layer_tracks {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

# Reserved tracks are every fourth M6 and M7 track, index 3 modulo 4 from
# the first track of the grid, left free for chip-level routing.
proc reserved_tracks {layer_name} {
  set reserved {}
  set index 0
  foreach track [layer_tracks $layer_name] {
    if {$index % 4 == 3} {
      lappend reserved $track
    }
    incr index
  }
  return $reserved
}

# Tracks that a block pin or a trunk may use: index 1 modulo 4 has no
# reserved neighbour, so a chip-level wire is never at single spacing.
proc trunk_tracks {layer_name} {
  set free {}
  set index 0
  foreach track [layer_tracks $layer_name] {
    if {$index % 4 == 1} {
      lappend free $track
    }
    incr index
  }
  return $free
}

# Tracks of a layer with the reserved ones left out
proc open_tracks {layer_name} {
  set reserved_layers {M6 M7}
  set open {}
  set index 0
  foreach track [layer_tracks $layer_name] {
    if {$layer_name ni $reserved_layers || $index % 4 != 3} {
      lappend open $track
    }
    incr index
  }
  return $open
}

# Instances of a master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  set named {}
  foreach inst $found {
    lappend named [list [$inst getName] $inst]
  }
  return [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
}

# Synchronizer first stages by the register name of the synchronizer module
proc is_first_stage {inst} {
  return [string match {*u_*sync*first_stage*} [$inst getName]]
}

# Rows of the simple table whose first heading is the given word, as a list
# of {key ports}. Indented lines continue the row above.
proc read_pin_table {path heading} {
  set file [open $path r]
  set lines [split [read $file] "\n"]
  close $file
  set rows {}
  set state search
  foreach line $lines {
    if {$state eq "search"} {
      if {[lindex $line 0] eq $heading && [llength $line] == 2} {
        set state rule
      }
    } elseif {$state eq "rule"} {
      set state body
    } elseif {[string match "=*" $line]} {
      break
    } elseif {[string trim $line] eq ""} {
      continue
    } elseif {[string index $line 0] eq " "} {
      set last [lindex $rows end]
      lset rows end [list [lindex $last 0] [concat [lindex $last 1] $line]]
    } else {
      lappend rows [list [lindex $line 0] [lrange $line 1 end]]
    }
  }
  if {![llength $rows]} {
    error "pins: no '$heading' table in $path"
  }
  return $rows
}

# Block terminals of a port, bit 0 first
proc port_bits {port} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      lappend bits [list 0 $name]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] && $base eq $port} {
      lappend bits [list $bit $name]
    }
  }
  if {![llength $bits]} {
    error "pins: port $port not in the netlist"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}
