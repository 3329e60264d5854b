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

set rows [$block getRows]

# Cluster count
# About SPARE_SHARE of the instances are spare gates and flops. A cluster holds six of them
# and two tie cells, so w clusters among n other cells give 6w / (n + 8w), and w is solved
# from it.
set cluster_gates 6
set cluster_cells 8
set cell_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cell_count
  }
}
set wanted [expr {int(ceil($::env(SPARE_SHARE) * $cell_count / ($cluster_gates - $::env(SPARE_SHARE) * $cluster_cells)))}]

# Reach and pitch
# Neighbouring clusters stand at most SPARE_PITCH apart, and every point of the rows lies
# within that distance of a spare flop. Both are held to a tenth less, which leaves room
# for setting each cluster on a row and on its sites.
set reach [expr {0.9 * [to_dbu $::env(SPARE_PITCH)]}]
set pitch_limit $reach

# Side by side, a cluster is 34.6 or 35.0 um wide, and its flop follows the two tie cells.
set cluster_width [to_dbu 36]
set flop_offset [expr {2 * [[[ord::get_db] findMaster sg13g2_tielo] getWidth]}]
set row_height [[[lindex $rows 0] getBBox] dy]

# Bands
# Abutting rows with the same spans form a band: the street between two macro rows, a band
# along the core's edge, or a channel between two macros. Each span of a band is a
# rectangle, and the largest rectangles get their clusters first.
set spans_at {}
foreach row $rows {
  set box [$row getBBox]
  dict lappend spans_at [$box yMin] [list [$box xMin] [$box xMax]]
}
set bands {}
set band_spans ""
foreach y [lsort -integer [dict keys $spans_at]] {
  set spans [lsort -integer -index 0 [dict get $spans_at $y]]
  if {$spans eq $band_spans && $y == $band_top} {
    set band_top [expr {$y + $row_height}]
    lset bands end 1 $band_top
    continue
  }
  set band_spans $spans
  set band_top [expr {$y + $row_height}]
  lappend bands [list $y $band_top $spans]
}
set rectangles {}
foreach band $bands {
  lassign $band low_y high_y spans
  foreach span $spans {
    lassign $span low_x high_x
    lappend rectangles [list [expr {($high_x - $low_x) * ($high_y - $low_y)}] $low_x $low_y $high_x $high_y]
  }
}
set rectangles [lsort -decreasing -integer -index 0 $rectangles]

# Stretches of the rows beyond the reach of every spare flop, as {y x0 x1}
proc row_gaps {rows points reach flop_offset} {
  set columns {}
  foreach point $points {
    lassign $point x y
    dict lappend columns $y [expr {$x + $flop_offset}]
  }
  set gaps {}
  foreach row $rows {
    set box [$row getBBox]
    set y [$box yMin]
    set spans {}
    dict for {point_y xs} $columns {
      set dy [expr {abs($point_y - $y)}]
      if {$dy > $reach} {
        continue
      }
      set half [expr {sqrt(double($reach) * $reach - double($dy) * $dy)}]
      foreach x $xs {
        lappend spans [list [expr {$x - $half}] [expr {$x + $half}]]
      }
    }
    set covered [$box xMin]
    foreach span [lsort -real -index 0 $spans] {
      lassign $span from to
      if {$from > $covered} {
        lappend gaps [list $y $covered [expr {min($from, [$box xMax])}]]
      }
      set covered [expr {max($covered, $to)}]
      if {$covered >= [$box xMax]} {
        break
      }
    }
    if {$covered < [$box xMax]} {
      lappend gaps [list $y $covered [$box xMax]]
    }
  }
  return $gaps
}

proc rows_within {rows low_x low_y high_x high_y} {
  set inside {}
  foreach row $rows {
    set box [$row getBBox]
    if {[$box xMin] >= $low_x && [$box xMax] <= $high_x && [$box yMin] >= $low_y && [$box yMax] <= $high_y} {
      lappend inside $row
    }
  }
  return $inside
}

# A place for a cluster whose flop is near (x, y), on a row where the whole cluster fits
proc row_place {rows x y cluster_width flop_offset} {
  set x [expr {$x - $flop_offset}]
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || [$box dx] < $cluster_width} {
      continue
    }
    set place_x [expr {int(min(max($x, [$box xMin]), [$box xMax] - $cluster_width))}]
    set distance [expr {abs($place_x - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $place_x [$box yMin]]
    }
  }
  return [lrange $best 1 end]
}

proc within_reach {sites x y reach flop_offset} {
  foreach site $sites {
    lassign $site site_x site_y
    if {hypot($site_x + $flop_offset - $x, $site_y - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# Clusters of one grid
# A rectangle that still has rows out of reach gets lines at pitch_y centred on its height,
# as few as leave each edge within reach of the midpoint between two columns, and columns
# at pitch_x centred on its width, as few as leave each corner within reach. A channel too
# narrow for two columns gets lines at most a pitch apart and half a pitch from its ends,
# so that its clusters have neighbours within the pitch. Rows that are still out of reach,
# as where a cluster is pushed back inside a row's end, get a cluster at the middle of each
# stretch, in up to three rounds.
proc grid_sites {rows rectangles pitch_x pitch_y reach cluster_width flop_offset} {
  set sites {}
  set edge_limit [expr {sqrt(double($reach) * $reach - 0.25 * $pitch_x * $pitch_x)}]
  foreach rectangle $rectangles {
    lassign $rectangle area low_x low_y high_x high_y
    set inside [rows_within $rows $low_x $low_y $high_x $high_y]
    if {[llength [row_gaps $inside $sites $reach $flop_offset]] == 0 || $high_x - $low_x < $cluster_width} {
      continue
    }
    set height [expr {$high_y - $low_y}]
    set lines [expr {max(1, int(ceil(($height - 2 * $edge_limit) / $pitch_y)) + 1)}]
    set width [expr {$high_x - $low_x}]
    if {$width < $pitch_x + $cluster_width} {
      set lines [expr {max($lines, int(ceil(double($height) / $pitch_y)))}]
    }
    set margin_y [expr {($height - ($lines - 1) * $pitch_y) / 2.0}]
    set side_limit [expr {sqrt(max(0.0, double($reach) * $reach - $margin_y * $margin_y))}]
    set columns [expr {max(1, int(ceil(($width - 2 * $side_limit) / $pitch_x)) + 1)}]
    set margin_x [expr {($width - ($columns - 1) * $pitch_x) / 2.0}]
    for {set line 0} {$line < $lines} {incr line} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$low_x + $margin_x + $column * $pitch_x}]
        set y [expr {$low_y + $margin_y + $line * $pitch_y}]
        set place [row_place $inside $x $y $cluster_width $flop_offset]
        if {[llength $place] > 0} {
          lappend sites $place
        }
      }
    }
  }
  for {set round 0} {$round < 3} {incr round} {
    set gaps [row_gaps $rows $sites $reach $flop_offset]
    if {[llength $gaps] == 0} {
      return $sites
    }
    foreach gap $gaps {
      lassign $gap y x0 x1
      set x [expr {($x0 + $x1) / 2}]
      if {![within_reach $sites $x $y $reach $flop_offset]} {
        set place [row_place $rows $x $y $cluster_width $flop_offset]
        if {[llength $place] > 0} {
          lappend sites $place
        }
      }
    }
  }
  return ""
}

# Pitches from the limit down by steps of 2.5% are tried in both directions, and the pair
# whose count comes nearest the wanted one is kept, the wider pitches breaking a tie. A
# layout whose bands need more clusters than the wanted count gets them at the limit.
set best ""
for {set step_x 0} {$step_x < 8} {incr step_x} {
  set pitch_x [expr {$pitch_limit * (1.0 - 0.025 * $step_x)}]
  for {set step_y 0} {$step_y < 8} {incr step_y} {
    set pitch_y [expr {$pitch_limit * (1.0 - 0.025 * $step_y)}]
    set trial [grid_sites $rows $rectangles $pitch_x $pitch_y $reach $cluster_width $flop_offset]
    if {[llength $trial] == 0} {
      continue
    }
    set miss [expr {abs([llength $trial] - $wanted)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $pitch_x $pitch_y $trial]
    }
  }
}
if {$best eq ""} {
  utl::error FLW 927 "No spare grid leaves every row within [to_microns $reach] um of a spare flop."
}
lassign $best miss pitch_x pitch_y points

proc cluster_row {rows x y} {
  foreach row $rows {
    set box [$row getBBox]
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  utl::error FLW 928 "No row holds the spare cluster at ([to_microns $x], [to_microns $y]) um."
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

  # Cells are set side by side on the row's sites from the grid point and held there, so
  # that legalization moves the logic around them. Left to the legalizer, a cluster in a
  # full corner of a band moved 90 um and left cells out of reach.
  set row [cluster_row $rows $x $y]
  set origin [lindex [$row getOrigin] 0]
  set site [$row getSpacing]
  set offset [expr {$origin + (($x - $origin) / $site) * $site}]
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $offset $y
    $inst setPlacementStatus FIRM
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
utl::info FLW 922 [format "Spares: %d clusters on a %.1f by %.1f um grid, %d gates and flops, %.2f%% of %d instances, and %d tie cells." \
  $cluster [to_microns $pitch_x] [to_microns $pitch_y] $spare_count [expr {100.0 * $spare_count / $instance_count}] \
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
