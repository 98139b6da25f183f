# ============================================================================
# views_sta.tcl                  netlist, SPEF and SDC read back in OpenSTA
# ============================================================================

# The kit's Liberty has timing groups on output pins, which OpenSTA
# warns of once per group (as the platform's own suppression does).
suppress_msg 1212
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
set views $::env(VIEWS_DIR)
set design $::env(VIEWS_DESIGN)
set label "$::env(VIEWS_MODE) $::env(VIEWS_CORNER)"

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

read_verilog $views/$design.v
if {![link_design -no_black_boxes $design]} {
  error "views: $design.v does not link"
}

read_spef $views/$design.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]

# A driver whose net has no load (an unread input, an open macro output,
# a clock tree load cell) has no wire, so it counts only when loaded.
set missing {}
set open_drivers 0
set state ""
foreach line $annotation {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set state unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set state partial
  } elseif {$state ne "" && [string trim $line] ne ""} {
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    set loads 0
    if {[llength $driver]} {
      # An open pin gives the net NULL
      set net [get_nets -quiet -of_objects $driver]
      if {[llength $net] && $net ne "NULL"} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1 \
          + [llength [get_ports -quiet [get_full_name $net]]]}]
      }
    } else {
      set net [get_nets -quiet $name]
      if {[llength $net]} {
        set loads [llength [get_pins -quiet -of_objects $net]]
      }
    }
    if {$state eq "unannotated" && $loads <= 0} {
      incr open_drivers
    } else {
      lappend missing "$state $name"
    }
  }
}
if {$state ne "partial"} {
  error "views: no parasitic annotation report"
}
puts "views: SPEF $label: [llength $missing] loaded drivers without full parasitics, $open_drivers drivers without a load"
if {[llength $missing]} {
  error "views: $design.spef misses [lrange $missing 0 9]"
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] != 2} {
  error "views: [llength [all_clocks]] clocks in $::env(VIEWS_SDC)"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
set setup_lines [expr {$setup_report eq "" ? 0 : [llength [split $setup_report "\n"]]}]

puts [format "views: SDC %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), check_setup %d lines" \
  $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
  $setup_lines]
if {$setup_lines} {
  puts $setup_report
}

# Every line is a warning or a name under one. Only unconstrained
# endpoints can be explained below, so any other warning is a failure.
set failures {}
set unconstrained {}
set section ""
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set section unconstrained
    set expected $count
  } elseif {[regexp {^Warning: } $line]} {
    set section other
    lappend failures "check_setup: [string range $line 9 end]"
  } elseif {$section eq "unconstrained" && [regexp {^\s+(\S.*)$} $line -> name]} {
    lappend unconstrained $name
  } elseif {$section eq "other" && [regexp {^\s+\S} $line]} {
    continue
  } else {
    error "views: unparsed check_setup line '$line'"
  }
}
if {[info exists expected] && $expected != [llength $unconstrained]} {
  error "views: check_setup announced $expected unconstrained endpoints and named [llength $unconstrained]"
}

# An endpoint is explained only when every start of its fan-in is an
# input from which the constraints time no path at all, constrained or
# not: an input with a delay and set_false_path -from, as the scan inputs
# in mode func. An input without a delay still has unconstrained paths.
# Each input is searched once, and only when an endpoint needs it. The
# clocks of mode func have no common period, which each search would
# warn of again.
set cut_inputs {}
proc cut_input {name} {
  if {![dict exists $::cut_inputs $name]} {
    set port [get_ports -quiet $name]
    suppress_msg 1010
    dict set ::cut_inputs $name [expr {[llength $port] && [get_property $port direction] eq "input"
      && ![llength [find_timing_paths -from $port -unconstrained -path_delay min_max]]}]
    unsuppress_msg 1010
  }
  return [dict get $::cut_inputs $name]
}

set explained {}
set unexplained {}
foreach name $unconstrained {
  set pin [get_pins -quiet $name]
  set starts {}
  if {[llength $pin]} {
    set starts [get_full_name [get_fanin -to $pin -startpoints_only -flat]]
  }
  set cut [expr {[llength $starts] > 0}]
  foreach start $starts {
    if {![cut_input $start]} {
      set cut 0
      break
    }
  }
  if {$cut} {
    dict set explained $name [join $starts ,]
  } else {
    lappend unexplained $name
  }
}
puts "views: SDC $label: unconstrained endpoints: [llength $unconstrained],\
  of which [dict size $explained] behind inputs that the constraints cut"
dict for {name starts} $explained {
  puts "views:   $name from $starts"
}
if {[llength $unexplained]} {
  lappend failures "unexplained unconstrained endpoints: [llength $unexplained], first [lrange $unexplained 0 9]"
}

# ----------------------------------------------------------------------------
# Scan hops
# ----------------------------------------------------------------------------

# A hop into a scan input is timed when it has both a setup and a hold
# slack, which needs a clocked launch and a clocked capture.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

set scan_inputs [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == SI"]
if {![llength $scan_inputs]} {
  error "views: no scan flops in $design.v"
}
set timed 0
set cut 0
set untimed {}
foreach pin $scan_inputs {
  set name [get_full_name $pin]
  if {[finite [get_property $pin slack_max]] && [finite [get_property $pin slack_min]]} {
    incr timed
  } elseif {[dict exists $explained $name]} {
    incr cut
  } else {
    lappend untimed $name
  }
}
puts "views: SDC $label: scan hops timed: $timed of [llength $scan_inputs],\
  and $cut behind inputs that the constraints cut"
if {[llength $untimed]} {
  lappend failures "untimed scan hops: [llength $untimed], first [lrange $untimed 0 9]"
}

foreach failure $failures {
  puts "views: FAIL $label: $failure"
}
if {[llength $failures]} {
  error "views: the $::env(VIEWS_MODE) constraints leave paths untimed"
}
