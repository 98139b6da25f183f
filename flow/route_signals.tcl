# ============================================================================
# route_signals.tcl              signal route with the trunks held
# ============================================================================

# The access step runs in a session of its own (SIGNAL_STEP=access), and
# the route as the stage's hook before detailed routing.
set signal_access [expr {[info exists ::env(SIGNAL_STEP)] && $::env(SIGNAL_STEP) eq "access"}]
if {$signal_access} {
  source $::env(SCRIPTS_DIR)/load.tcl
  source_env_var_if_exists PLATFORM_TCL
  read_db $::env(RESULTS_DIR)/$::env(SIGNAL_INPUT)
  set_thread_count $::env(NUM_CORES)
}
source [file dirname [info script]]/route_rule.tcl
source [file dirname [info script]]/trunk_hold.tcl
set tech [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Keep-outs around the trunks
# ----------------------------------------------------------------------------

set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $rule} {
    lappend trunk_nets $net
  }
}

# M1 gets no keep-out: it holds the cell pins, which a keep-out would
# cover, and no net is routed on it. On M6 and M7 the trunks keep their
# rule's double spacing (specification, section 12).
set keepout_layers {}
set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
for {set level $bottom} {$level <= $top} {incr level} {
  lappend keepout_layers [[$tech findRoutingLayer $level] getName]
}
set trunk_spacing {}
foreach name {M6 M7} {
  dict set trunk_spacing $name [list "trunk rule" [[$rule getLayerRule [$tech findLayer $name]] getSpacing]]
}
hold_keepouts $trunk_nets $keepout_layers $trunk_spacing

# ----------------------------------------------------------------------------
# Access points
# ----------------------------------------------------------------------------

# The router reads the design once in a session, so its access points
# must come from a session that has the keep-outs. With the trunks held
# as special nets, writing the access points back crashed, in the
# router's own access pass (R21b) and in pin_access alike (signal 11 in
# dbITerm::setAccessPoint). This step therefore keeps the trunks as
# routed nets. The keep-outs cover every trunk shape from M2 up.
if {$signal_access} {
  pin_access
  set blind 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock] && ![llength [$iterm getPrefAccessPoints]]} {
        incr blind
      }
    }
  }
  puts "access: $blind signal pins of standard cells without an access point"
  release_keepouts
  write_db $::env(RESULTS_DIR)/$::env(SIGNAL_OUTPUT)
  exit
}

# ----------------------------------------------------------------------------
# Held trunks
# ----------------------------------------------------------------------------

hold_wires $trunk_nets
if {[llength $::wire_hold] != [llength $trunk_nets]} {
  error "route: [expr {[llength $trunk_nets] - [llength $::wire_hold]}] trunks without a wire from the trunk session"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The stage's router call releases the trunks and removes the keep-outs
# as soon as it returns, so that the antenna check and repair after it
# see ordinary nets. A later call in the stage, after an antenna repair,
# runs as the stock one does.
if {[info commands ::detailed_route_stock] eq ""} {
  rename ::detailed_route ::detailed_route_stock
  proc ::detailed_route {args} {
    global wire_hold
    if {[llength $wire_hold]} {
      ::detailed_route_stock -no_pin_access {*}$args
      release_wires
    } else {
      ::detailed_route_stock {*}$args
    }
  }
}
