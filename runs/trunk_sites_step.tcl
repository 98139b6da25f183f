# ============================================================================
# trunk_sites_step.tcl           tree cells placed on free stack sites
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SITES_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/place.tcl
source [file dirname [info script]]/trunk_stack_sites.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set_wire_rc -clock -layers {M4 M5}
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "sites: skew before"
report_clock_skew -digits 1

stack_sites_init

# ----------------------------------------------------------------------------
# Trunk cells and their pins
# ----------------------------------------------------------------------------

set rule [$block findNonDefaultRule trunk_double_space]
if {$rule eq "NULL"} {
  error "sites: no trunk rule in $::env(SITES_INPUT)"
}
set trunk_cells [dict create]
set stack_key_net [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $rule} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    dict lappend trunk_cells [$inst getName] [[$iterm getMTerm] getName]
    dict set stack_key_net [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
  }
}
set cell_names [lsort -dictionary [dict keys $trunk_cells]]
set pin_count 0
foreach name $cell_names {
  incr pin_count [llength [dict get $trunk_cells $name]]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_box {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Plans a stack at every trunk pin of a cell where it stands; on success
# the openings join the index and the plans are kept, else nothing is.
proc plan_cell {name} {
  global trunk_cells block plans
  set inst [$block findInst $name]
  set planned {}
  foreach pin [dict get $trunk_cells $name] {
    set key $name/$pin
    set plan [stack_plan $key [pin_box $inst $pin]]
    if {![llength $plan]} {
      foreach entry $planned {
        stack_index_op remove [lindex $entry 0] [stack_openings [lindex $entry 1 1]]
      }
      return 0
    }
    stack_index_op add $key [stack_openings [lindex $plan 1]]
    lappend planned [list $key $plan]
  }
  foreach entry $planned {
    dict set plans {*}$entry
  }
  return 1
}

# ----------------------------------------------------------------------------
# Cells that the moves cannot overlap
# ----------------------------------------------------------------------------

set bin [to_dbu 2.0]

proc solid_op {operation key box} {
  global bin solid
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {$operation eq "add"} {
        dict lappend solid($bx,$by) $key $box
      } elseif {[info exists solid($bx,$by)]} {
        set solid($bx,$by) [dict remove $solid($bx,$by) $key]
      }
    }
  }
}

proc solid_hit {key box} {
  global bin solid
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![info exists solid($bx,$by)]} continue
      foreach {other boxes} $solid($bx,$by) {
        if {$other eq $key} continue
        foreach other_box $boxes {
          lassign $other_box ox0 oy0 ox1 oy1
          if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

array set solid {}
foreach name $cell_names {
  solid_op add $name [inst_box [$block findInst $name]]
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    solid_op add [$inst getName] [inst_box $inst]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  solid_op add blockage [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Stacks where the cells stand
# ----------------------------------------------------------------------------

set plans [dict create]
set without_site 0
foreach name $cell_names {
  set inst [$block findInst $name]
  foreach pin [dict get $trunk_cells $name] {
    if {![llength [stack_site {*}[pin_box $inst $pin]]]} {
      incr without_site
    }
  }
}
set misplaced {}
foreach name $cell_names {
  if {![plan_cell $name]} {
    lappend misplaced $name
  }
}
puts "sites: [llength $cell_names] trunk cells, $pin_count trunk pins, $without_site without a free site in reach, [llength $misplaced] cells without a stack at every trunk pin"

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------

# Row segments by their lower edge, since macros split the rows
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] $row
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_reach 6
set site_reach 40

# Candidate offsets {distance rows sites}, nearest first
set offsets {}
for {set dr [expr {-$row_reach}]} {$dr <= $row_reach} {incr dr} {
  for {set ds [expr {-$site_reach}]} {$ds <= $site_reach} {incr ds} {
    if {$dr == 0 && $ds == 0} continue
    lappend offsets [list [expr {abs($dr) * $row_height + abs($ds) * $site_width}] $dr $ds]
  }
}
set offsets [lsort -integer -index 0 $offsets]

# An orientation of the same flip about the vertical axis in another row
proc row_orient {orient row_orient} {
  if {$orient in {MY R180}} {
    return [expr {$row_orient eq "R0" ? "MY" : "R180"}]
  }
  return $row_orient
}

set moved 0
set unplaced {}
set largest 0
foreach name $misplaced {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set width [[$inst getMaster] getWidth]
  solid_op remove $name [inst_box $inst]
  set found 0
  foreach offset $offsets {
    lassign $offset distance dr ds
    set new_y [expr {$y + $dr * $row_height}]
    if {![dict exists $rows $new_y]} continue
    set new_x [expr {$x + $ds * $site_width}]
    set row NULL
    foreach segment [dict get $rows $new_y] {
      set row_box [$segment getBBox]
      if {$new_x >= [$row_box xMin] && $new_x + $width <= [$row_box xMax]} {
        set row $segment
      }
    }
    if {$row eq "NULL"} continue
    if {[solid_hit $name [list $new_x $new_y [expr {$new_x + $width}] [expr {$new_y + $row_height}]]]} continue
    $inst setOrient [row_orient $orient [$row getOrient]]
    $inst setLocation $new_x $new_y
    if {[plan_cell $name]} {
      set found 1
      set largest [expr {max($largest, $distance)}]
      break
    }
  }
  if {!$found} {
        $inst setOrient $orient
    $inst setLocation $x $y
    lappend unplaced $name
  } else {
    incr moved
  }
  solid_op add $name [inst_box $inst]
}
puts [format "sites: %d trunk cells moved, largest move %.3f um, %d left without a stack at every trunk pin" \
  $moved [to_microns $largest] [llength $unplaced]]
foreach name $unplaced {
  puts "sites: no stack at every trunk pin of $name ([[[$block findInst $name] getMaster] getName])"
}

# ----------------------------------------------------------------------------
# Legalization around the fixed tree cells
# ----------------------------------------------------------------------------

# Tree cells stay where they are from here on: every later detailed
# placement treats a firm cell as fixed.
set locations [dict create]
foreach name $cell_names {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  dict set locations $name [list {*}[$inst getLocation] [$inst getOrient]]
}
detailed_placement
check_placement -verbose
foreach name $cell_names {
  set inst [$block findInst $name]
  if {[dict get $locations $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    error "sites: legalization moved tree cell $name"
  }
}

# The plans, one line a trunk pin, for the trunk session
set plan_file [open $::env(RESULTS_DIR)/$::env(SITES_PLAN) w]
foreach key [lsort -dictionary [dict keys $plans]] {
  set name [string range $key 0 [expr {[string last / $key] - 1}]]
  set pin [string range $key [expr {[string last / $key] + 1}] end]
  puts $plan_file [list $name $pin [pin_box [$block findInst $name] $pin] {*}[dict get $plans $key]]
}
close $plan_file
puts "sites: [dict size $plans] of $pin_count trunk pins with a planned stack"

# The tree stage's summary reports the skew after the moves: in this
# session report_clock_skew after the moves stopped with signal 11.
orfs_write_db $::env(RESULTS_DIR)/$::env(SITES_OUTPUT)
