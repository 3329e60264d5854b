# Swap every flip-flop for its scan twin, before the power grid is built

set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]

# Nets kept for revision B refuse connection changes while they are held, so they are
# released during the swap.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets $net
    $net setDoNotTouch 0
  }
}

# Plain flops by master
set plain_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

# The twins have two more pins, which swapMaster refuses, so each flop is made anew under
# its own name and takes over the old one's connections. SCD and SCE stay open until the
# chains are stitched after global placement.
foreach flop $plain_flops {
  set name [$flop getName]
  set twin [$db findMaster [dict get $scan_twins [[$flop getMaster] getName]]]
  set scan_flop [odb::dbInst_create $block $twin "$name.scan_twin"]
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $flop
  $scan_flop rename $name
}

# A flop of another kind would stay off the chains
set left {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left] > 0} {
  utl::error FLW 901 "[llength $left] flip-flops have no scan twin, such as [lindex $left 0]."
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
utl::info FLW 902 "Scan replacement: [llength $plain_flops] flip-flops swapped for scan twins."

# Constraints that named the old flops went with them, so the constraints are read again.
read_sdc $::env(BLOCK_SDC)
