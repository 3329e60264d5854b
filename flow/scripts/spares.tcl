# Spare clusters on a grid over the standard-cell rows, after global placement

set block [ord::get_db_block]

proc to_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_cell {cluster kind master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "spare_${cluster}_${kind}"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Rows and their area
set rows [$block getRows]
set row_area 0.0
foreach row $rows {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}

# Grid pitch
# About SPARE_SHARE of the instances are spare gates and flops. A cluster holds six of them
# and two tie cells, so w clusters among n other cells give 6w / (n + 8w), and w is solved
# from it. The clusters are spread evenly but never further apart than SPARE_PITCH, less a
# tenth for the moves of legalization. Points that fall on macros are lost, so pitches
# around the even one are tried and the one whose count comes closest is kept.
set cluster_gates 6
set cluster_cells 8
set cell_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cell_count
  }
}
set wanted [expr {int(ceil($::env(SPARE_SHARE) * $cell_count / ($cluster_gates - $::env(SPARE_SHARE) * $cluster_cells)))}]
set pitch_limit [expr {0.9 * [to_dbu $::env(SPARE_PITCH)]}]
set pitch [expr {min(sqrt($row_area / $wanted), $pitch_limit)}]

# Grid points where a whole cluster fits on a row
proc grid_points {rows pitch cluster_width} {
  set core [[ord::get_db_block] getCoreArea]
  set points {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
      foreach row $rows {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x + $cluster_width <= [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          lappend points [list [expr {int($x)}] [$box yMin]]
          break
        }
      }
    }
  }
  return $points
}
# Side by side, a cluster is 34.6 or 35.0 um wide.
set cluster_width [to_dbu 36]
set first_pitch $pitch
set trials {}
for {set step 0} {$step <= 40} {incr step} {
  lappend trials [expr {$first_pitch * (1.1 - 0.0075 * $step)}]
}
# Grid lines that fall on macro rows are lost whole, so the count jumps by a line's worth
# between close pitches, and the pitches just below the limit are tried as well.
for {set step 0} {$step <= 8} {incr step} {
  lappend trials [expr {$pitch_limit * (1.0 - 0.0025 * $step)}]
}
set points {}
foreach trial $trials {
  if {$trial > $pitch_limit} {
    continue
  }
  set trial_points [grid_points $rows $trial $cluster_width]
  if {[llength $points] == 0 || abs([llength $trial_points] - $wanted) < abs([llength $points] - $wanted)} {
    set points $trial_points
    set pitch $trial
  }
}

# Clock and reset
set clock_net [[$block findBTerm clk] getNet]

# The synchronized reset leaves the clk reset synchronizer through its test bypass and any
# buffers or inverters. Every net on that way that resets flops is a candidate, and each
# spare flop takes the candidate with the nearest reset pin.
set sync_stage ""
foreach inst [$block getInsts] {
  if {[regexp {^u_clk_reset_sync[./_]stage2_q} [$inst getName]]} {
    set sync_stage $inst
  }
}
if {$sync_stage eq ""} {
  utl::error FLW 920 "No clk reset synchronizer found."
}
set reset_pins {}
set frontier [list [[$sync_stage findITerm Q] getNet]]
set seen {}
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend reset_pins $iterm
    } elseif {[regexp {^sg13g2_(buf|inv|mux2)_} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
}
if {[llength $reset_pins] == 0} {
  utl::error FLW 921 "The clk reset synchronizer resets no flops."
}

proc nearest_reset_net {reset_pins x y} {
  set best ""
  set best_distance 0
  foreach iterm $reset_pins {
    set origin [[$iterm getInst] getOrigin]
    set distance [expr {abs([lindex $origin 0] - $x) + abs([lindex $origin 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$iterm getNet]
      set best_distance $distance
    }
  }
  return $best
}

# Clusters
# A cluster is a scan flop, a mux2, a nand2, an inv, an o21ai and either a nor2 or an
# a21oi, in turn, so that every cluster offers each kind of gate that revision B's changes
# take and neighbouring clusters offer both kinds of and-or gate. The flop is clocked by
# clk and reset by the synchronized rst_n, and the stitch step puts it on a chain. The tie
# cells are not spares: no change can use them as a gate.
set gate_sets {
  {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 o21ai sg13g2_o21ai_1}
  {a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 nand2 sg13g2_nand2_1 inv sg13g2_inv_1}
}
set tie_fanout 8
set cluster 0
set spare_count 0
set tie_count 0
foreach point $points {
  lassign $point x y

  # Two tie cells keep each tied net within the fanout limit of eight: the flop's D and the
  # mux2's inputs take one, the gates the other, and a gate that would load the second
  # beyond eight pins takes the first.
  set flop_tie [spare_cell $cluster flop_tie sg13g2_tielo $x $y]
  set flop_low [odb::dbNet_create $block "spare_${cluster}_flop_low"]
  [$flop_tie findITerm L_LO] connect $flop_low
  set gate_tie [spare_cell $cluster gate_tie sg13g2_tielo $x $y]
  set gate_low [odb::dbNet_create $block "spare_${cluster}_gate_low"]
  [$gate_tie findITerm L_LO] connect $gate_low

  set flop [spare_cell $cluster flop sg13g2_sdfrbp_1 $x $y]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm RESET_B] connect [nearest_reset_net $reset_pins $x $y]
  [$flop findITerm D] connect $flop_low

  set mux [spare_cell $cluster mux sg13g2_mux2_1 $x $y]
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $flop_low
    }
  }

  set gates {}
  set gate_pins 0
  foreach {kind master} [lindex $gate_sets [expr {$cluster % 2}]] {
    set gate [spare_cell $cluster $kind $master $x $y]
    set inputs [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {$gate_pins + [llength $inputs] <= $tie_fanout} {
      set tied $gate_low
      incr gate_pins [llength $inputs]
    } else {
      set tied $flop_low
    }
    foreach iterm $inputs {
      $iterm connect $tied
    }
    lappend gates $gate
  }
  set cells [list $flop_tie $gate_tie $flop $mux {*}$gates]
  if {[llength [$flop_low getITerms]] > $tie_fanout + 1} {
    utl::error FLW 926 "Spare cluster $cluster ties more than $tie_fanout inputs to one tie cell."
  }

  # Cells are set side by side from the grid point, and detailed placement legalizes them.
  set offset 0
  foreach inst $cells {
    $inst setLocation [expr {$x + $offset}] $y
    set offset [expr {$offset + [[$inst getMaster] getWidth]}]
  }

  # The tree builder must connect the flop, so only the other cells are held.
  foreach inst $cells {
    if {$inst ne $flop} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }

  incr spare_count [expr {2 + [llength $gates]}]
  incr tie_count 2
  incr cluster
}

set instance_count [expr {$cell_count + $spare_count + $tie_count}]
utl::info FLW 922 [format "Spares: %d clusters on a %.1f um grid, %d gates and flops, %.2f%% of %d instances, and %d tie cells." \
  $cluster [to_microns $pitch] $spare_count [expr {100.0 * $spare_count / $instance_count}] \
  $instance_count $tie_count]

# Tie cells of the ID stepping bits
# The unused cell of each bit has no load, so global placement leaves it where it fell,
# up to 1.8 mm from its twin. It is set beside the used one, so that a later stepping's
# change of metal joins the bit over a few microns.
set tie_pairs 0
foreach used [[ord::get_db_block] getInsts] {
  if {![regexp {^u_regs\.g_revision\\?\[(\d)\\?\]\.u_bit\.u_(high|low)$} [$used getName] -> bit kind]} {
    continue
  }
  set output [lindex [lmap pin [$used getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
  if {[llength [[$output getNet] getITerms]] < 2} {
    continue
  }
  set twin_name [string map [list u_$kind u_[expr {$kind eq "high" ? "low" : "high"}]] [$used getName]]
  set twin [[ord::get_db_block] findInst $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 923 "Tie cell $twin_name of ID stepping bit $bit is missing."
  }
  lassign [$used getLocation] x y
  $twin setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
  incr tie_pairs
}
if {$tie_pairs != 8} {
  utl::error FLW 924 "Expected 8 joined tie cells of the ID stepping, found $tie_pairs."
}
utl::info FLW 925 "Set the unused tie cell of each of the $tie_pairs ID stepping bits beside its twin."

# Supplies of the new cells
global_connect
