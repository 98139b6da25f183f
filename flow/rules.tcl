# ============================================================================
# rules.tcl                      reserved M6 and M7 tracks as obstructions
# ============================================================================

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Each reserved track gets an obstruction of one wire width along the whole
# block, so that neither router puts a block wire on it.
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set count 0
  foreach track [reserved_tracks $layer_name] {
    if {[$layer getDirection] eq "HORIZONTAL"} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]
    } else {
      odb::dbObstruction_create $block $layer [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax]
    }
    incr count
  }
  puts "rules: $count reserved tracks on $layer_name"
}
