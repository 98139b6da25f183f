# ============================================================================
# scan_swap.tcl                  plain flops replaced by SDFH scan flops
# ============================================================================

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNxN becomes SDFHxN of the same threshold. Both have only QN, so the
# data pins carry over and SE joins scan_en. SI stays open until the chains
# are stitched after placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    continue
  }

  # A synchronizer first stage stays a plain flop, so no chain can start a
  # foreign path into it or end on it.
  if {[is_first_stage $inst]} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH, $kept synchronizer first stages kept"

# Exceptions that named the replaced flops went with them, so the
# constraints are read again onto the scan flops of the same names.
read_sdc [file dirname [info script]]/../constraints/io_home_agent.sdc
