# ============================================================================
# scan_swap.tcl                  plain flops replaced by SDFH scan flops
# ============================================================================

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Synthesis has already turned every flop but the synchronizer first
# stages into SDFH, with SE and SI tied low. This runs before the flow
# splits the tie cells, so SE joins scan_en and SI is left open until the
# chains are stitched after placement, to avoid a tie cell for every flop.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match {DFFHQNx*} $master_name]} {
    incr kept
    continue
  }
  if {![string match {SDFHx*} $master_name]} {
    continue
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] disconnect
  incr swapped
}
puts "scan: $swapped scan flops joined to scan_en, $kept synchronizer first stages kept"
