# ============================================================================
# route_signals.tcl              signal route with the trunks held
# ============================================================================

source [file dirname [info script]]/route_rule.tcl
source [file dirname [info script]]/wire_hold.tcl

# The trunks routed in the trunk session are held fixed while the
# signals route, with their double spacing on M6 and M7 kept by shapes
# widened by one spacing (wire_hold.tcl).
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $rule} {
    lappend trunk_nets $net
  }
}
hold_wires $trunk_nets {} [trunk_hold_grow]
if {[llength $::wire_hold] != [llength $trunk_nets]} {
  error "route: [expr {[llength $trunk_nets] - [llength $::wire_hold]}] trunks without a wire from the trunk session"
}

# The stage's router call reads the access points back and releases the
# trunks as soon as it returns, so that the antenna check and repair that
# follow it in the stage see them as ordinary nets. Access points come
# from the trunk session's own access step, on the same placement
# (route_trunks.tcl): with the trunks held, the router's own access pass
# left its write-back to crash (signal 11 in dbITerm::setAccessPoint,
# R21b). A later call in the stage, after an antenna repair, runs as the
# stock one does.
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
