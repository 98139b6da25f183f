# ============================================================================
# trunk_landing_holes.tcl       long trunk landings against pin holes
# ============================================================================

source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reach [to_dbu 0.12]
foreach l {M2 M3 M4 M5} { set L [$tech findLayer $l]; set keep($l) [$L getSpacing [to_dbu 1.0] [to_dbu 1.0]]; puts "$l keep [to_microns $keep($l)] width [to_microns [$L getWidth]] spacing [to_microns [$L getSpacing]]" }
set rule [$block findNonDefaultRule trunk_double_space]
# all trunk pin boxes (holes before growth)
set allpins {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $rule} continue
  foreach iterm [$net getITerms] { set b [$iterm getBBox]; lappend allpins [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] }
}
proc feeds_tree {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    foreach other [[$iterm getInst] getITerms] {
      if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} { return 1 }
    }
  }
  return 0
}
set paths [odb::dbWirePathItr]; set path [odb::dbWirePath]; set ps [odb::dbWirePathShape]
array set cls {}
set samples {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $rule || [$net getWire] eq "NULL" || ![feeds_tree $net]} continue
  set pins {}
  foreach iterm [$net getITerms] { set b [$iterm getBBox]; lappend pins [list [$b xMin] [$b yMin] [$b xMax] [$b yMax] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $ps]} {
      set s [$ps cget -shape]
      if {[$s isVia]} continue
      set l [[$s getTechLayer] getName]
      if {$l in {M6 M7 M1}} continue
      lassign [list [$s xMin] [$s yMin] [$s xMax] [$s yMax]] x0 y0 x1 y1
      set best ""
      foreach p $pins { lassign $p a b c d n; set o [expr {max(0,$a-$x0,$b-$y0,$x1-$c,$y1-$d)}]; if {$best eq "" || $o < [lindex $best 0]} {set best [list $o $n $a $b $c $d]} }
      if {[lindex $best 0] <= $reach} continue
      # inside the grown hole of any trunk pin?
      set g [expr {$reach + $keep($l)}]
      set inhole 0
      foreach p $allpins { lassign $p a b c d; if {$x0 >= $a-$g && $y0 >= $b-$g && $x1 <= $c+$g && $y1 <= $d+$g} {set inhole 1; break} }
      set touch 0
      foreach p $allpins { lassign $p a b c d; if {$x0 < $c+$g && $x1 > $a-$g && $y0 < $d+$g && $y1 > $b-$g} {incr touch} }
      set k "$l inhole=$inhole touches=[expr {$touch>2?"3+":$touch}]"
      if {![info exists cls($k)]} {set cls($k) 0}
      incr cls($k)
      if {[llength $samples] < 40 && $inhole == 0} { lappend samples "[$net getName] $l [to_microns $x0] [to_microns $y0] [to_microns $x1] [to_microns $y1] over [to_microns [lindex $best 0]] pin [lindex $best 1] [to_microns [lindex $best 2]] [to_microns [lindex $best 3]] [to_microns [lindex $best 4]] [to_microns [lindex $best 5]]" }
    }
  }
}
foreach k [lsort [array names cls]] { puts "$k $cls($k)" }
foreach s $samples { puts $s }
