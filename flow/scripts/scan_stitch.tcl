# Scan chains stitched by location, and the scan enable tree

set block [ord::get_db_block]
set db [ord::get_db]

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Clock port of a flop, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Flops by domain
set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    utl::error FLW 930 "Flop [$inst getName] has no clock port."
  }
  dict lappend domains $port $inst
}

# Chains per domain
# Each domain has chains of its own. The largest (clk) takes the first chains and each other
# domain as many as its flops need, so cfg_clk's few flops end up on the last chain.
set chain_total $::env(SCAN_CHAINS)
set chain_length $::env(SCAN_CHAIN_LENGTH)
set ordered_domains {}
foreach item [lsort -integer -decreasing -index 0 [lmap {domain flops} $domains {list [llength $flops] $domain}]] {
  lappend ordered_domains [lindex $item 1]
}
set chains_left $chain_total
set chain_counts {}
foreach domain [lrange $ordered_domains 1 end] {
  set count [expr {max(1, int(ceil(double([llength [dict get $domains $domain]]) / $chain_length)))}]
  dict set chain_counts $domain $count
  incr chains_left -$count
}
if {$chains_left < 1} {
  utl::error FLW 931 "$chain_total scan chains can't serve [llength $ordered_domains] clock domains."
}
set chain_counts [dict merge [dict create [lindex $ordered_domains 0] $chains_left] $chain_counts]

# Serpentine order over stripes of ten rows
# The order of a domain is cut into chains of equal length.
set stripe [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc serpentine_key {inst stripe} {
  lassign [centre [$inst findITerm CLK]] x y
  set band [expr {$y / $stripe}]
  set along [expr {$band % 2 == 0 ? $x : -$x}]
  return [list $band $along]
}

# A synchronizer's first stage must not end a chain: its output would reach scan_out
# straight away, which the crossing check refuses.
proc first_stage {inst} {
  return [regexp {stage1_q} [$inst getName]]
}

set chain 0
set chains {}
foreach domain $ordered_domains {
  set keyed {}
  foreach inst [dict get $domains $domain] {
    lappend keyed [list {*}[serpentine_key $inst $stripe] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  set count [dict get $chain_counts $domain]
  set size [expr {double([llength $order]) / $count}]
  for {set piece 0} {$piece < $count} {incr piece} {
    set flops [lrange $order [expr {round($piece * $size)}] [expr {round(($piece + 1) * $size) - 1}]]
    set last [expr {[llength $flops] - 1}]
    while {$last >= 0 && [first_stage [lindex $flops $last]]} {
      incr last -1
    }
    if {$last < 0} {
      utl::error FLW 935 "Scan chain $chain holds only synchronizer first stages."
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    dict set chains $chain [list $domain $flops]
    incr chain
  }
}

# Stitch
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "No port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $bterm connect $net
  }
  return $net
}

# Removes a tie or buffer whose output no longer reaches anything, and so on upstream.
proc remove_dead_driver {inst} {
  if {![regexp {^sg13g2_(tie|buf_)} [[$inst getMaster] getName]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return
    }
  }
  set upstream {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver ne ""} {
        lappend upstream [$driver getInst]
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach other $upstream {
    remove_dead_driver $other
  }
}

proc output_net {flop index} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_link_$index"]
    $q connect $net
  }
  return $net
}

set link 0
dict for {chain entry} $chains {
  lassign $entry domain flops

  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    # A net kept for revision B refuses new connections while it is held.
    set held [$previous isDoNotTouch]
    $previous setDoNotTouch 0
    [$flop findITerm SCD] connect $previous
    $previous setDoNotTouch $held
    set previous [output_net $flop $link]
    incr link
  }

  # The port was tied low in the RTL. It leaves that net for one of its own, driven by a
  # buffer from the chain's end, and whatever drove only the port goes.
  set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    set driver [driver_of $old_net]
    if {$driver ne ""} {
      remove_dead_driver [$driver getInst]
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [new_net "scan_out\[$chain\]"]
  $port connect $out_net
  set last_flop [lindex $flops end]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[centre [$last_flop findITerm Q]]
  $buffer setPlacementStatus PLACED

  utl::info FLW 933 "Scan chain $chain: [llength $flops] flops of $domain, from [[lindex $flops 0] getName] to [$last_flop getName]."
}

# Scan enable tree
# scan_en reaches every scan enable through buffers with eight loads at most, the kit's
# fanout limit. The port's own buffer, where the flow added one, stays as the root.
set enable_net [port_net scan_en]
set loads [$enable_net getITerms]
if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set enable_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
}
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    set sce [$inst findITerm SCE]
    if {[$sce getNet] eq "NULL"} {
      lappend loads $sce
    }
  }
}

# Splits loads across their wider spread, at a multiple of eight near the middle, until
# each group has eight at most.
proc split_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach iterm $loads {
    lassign [centre $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $iterm]
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$spread_x >= $spread_y ? 0 : 1}]
  set sorted {}
  foreach item [lsort -integer -index $index $keyed] {
    lappend sorted [lindex $item 2]
  }
  set half [expr {max($size, $size * round([llength $sorted] / (2.0 * $size)))}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

set level 0
set buffer_count 0
while {[llength $loads] > 8} {
  set inputs {}
  set number 0
  foreach group [split_groups $loads 8] {
    set master [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
    set buffer [odb::dbInst_create $block [$db findMaster $master] "scan_enable_buffer_${level}_$number"]
    set net [new_net "scan_enable_${level}_$number"]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      lassign [centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr number
    incr buffer_count
  }
  set loads $inputs
  incr level
}
foreach iterm $loads {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $enable_net
}
utl::info FLW 934 "Scan enable: $buffer_count buffers in $level levels."

# Scan input buffers
# Ports are buffered at global placement, while the scan inputs are still unread, so each
# one gets its own buffer here.
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "scan_in_buffer_$chain"]
  set buffered [new_net "scan_in_buffered_$chain"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [$pin yMax]
  $buffer setPlacementStatus PLACED
}

# Supplies of the new buffers
global_connect
