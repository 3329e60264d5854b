# Floorplan and scan targets of tnr, held against a placed DEF and the layout settings

set misses 0
proc miss {text} {
  global misses
  puts "MISS: $text"
  incr misses
}
proc pass {text} {
  puts "ok: $text"
}

# Inputs
# DEF_CHANGES, where given, is a DEF read over the placed one.
foreach name {LEF_FILES PLACED_DEF LAYOUT_SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MISS: $name is not set"
    exit 1
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
if {[info exists ::env(DEF_CHANGES)] && $::env(DEF_CHANGES) ne ""} {
  read_def -incremental $::env(DEF_CHANGES)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The core is the bounding box of the rows and the macros, because rows along the edges
# are cut where macros lie.
set core_box {}
foreach row [$block getRows] {
  lappend core_box [$row getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend core_box [$inst getBBox]
  }
}
set core_x0 [tcl::mathfunc::min {*}[lmap box $core_box {$box xMin}]]
set core_y0 [tcl::mathfunc::min {*}[lmap box $core_box {$box yMin}]]
set core_x1 [tcl::mathfunc::max {*}[lmap box $core_box {$box xMax}]]
set core_y1 [tcl::mathfunc::max {*}[lmap box $core_box {$box yMax}]]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Layout settings
# LAYOUT_SETTINGS may list a grade's file after the base file that it includes, and the
# last setting of a variable wins.
set settings_text ""
foreach path $::env(LAYOUT_SETTINGS) {
  set settings [open $path]
  append settings_text [read $settings] "\n"
  close $settings
}
proc setting {name} {
  global settings_text
  set matches [regexp -all -inline -line "^\\s*export\\s+$name\\s*\\??=\\s*(\\S+)\\s*\$" $settings_text]
  if {[llength $matches] == 0} {
    return ""
  }
  return [lindex $matches end]
}

# The specification's targets and floorplan
# The placed design carries repair buffers and the scan enable tree on top of the starting
# 54%, so up to four points more are allowed. "About" twice as wide as tall, 600 flops a
# chain and 3% of spares are read as the ranges below, the spares within a tenth of 3%.
set utilization_target 54.0
set utilization_low 52.0
set utilization_high 58.0
set aspect_low 1.7
set aspect_high 2.5
# The halos are those of the settings: FLOORPLAN_HALO on every edge, or on the west and
# east edges where FLOORPLAN_HALO_Y gives the south and north ones.
set halo [setting FLOORPLAN_HALO]
set halo_y [setting FLOORPLAN_HALO_Y]
if {$halo_y eq ""} {
  set halo_y $halo
}
if {![string is double -strict $halo] || ![string is double -strict $halo_y]} {
  puts "MISS: FLOORPLAN_HALO is not set to a number in $::env(LAYOUT_SETTINGS)"
  exit 1
}
# A derivative with an outline of its own is held to its die's area and width
# (FLOORPLAN_DIE_AREA_MAX, FLOORPLAN_DIE_WIDTH_MAX), and its utilization and aspect ratio
# are reported against the 143 MHz grade's targets, not held to them.
set die_area_max [setting FLOORPLAN_DIE_AREA_MAX]
set die_width_max [setting FLOORPLAN_DIE_WIDTH_MAX]
set own_outline [expr {$die_area_max ne "" || $die_width_max ne ""}]
set channel_width 120.0
set chain_limit 630
set spare_share_low 2.7
set spare_share_high 3.3
set spare_spacing 100.0

# Utilization: cells and macros over the core, fill left out
set cell_area 0.0
set macro_area 0.0
set instance_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr instance_count
  }
}
set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set text [format "utilization %.1f%% (target %.0f%%, allowed %.0f to %.0f%%)" $utilization \
  $utilization_target $utilization_low $utilization_high]
if {$own_outline} {
  puts "report: $text"
} elseif {$utilization < $utilization_low || $utilization > $utilization_high} {
  miss $text
} else {
  pass $text
}

# Aspect ratio of the die
set aspect [expr {double([$die dx]) / [$die dy]}]
set text [format "die %.1f x %.1f um, aspect ratio %.2f (allowed %.1f to %.1f)" \
  [um [$die dx]] [um [$die dy]] $aspect $aspect_low $aspect_high]
if {$own_outline} {
  puts "report: $text"
} elseif {$aspect < $aspect_low || $aspect > $aspect_high} {
  miss $text
} else {
  pass $text
}

# Die area and width of an outline of its own
if {$own_outline} {
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  foreach {figure value limit unit} [list "die area" $die_area $die_area_max um2 "die width" [um [$die dx]] $die_width_max um] {
    if {![string is double -strict $limit]} {
      miss "$figure has no limit in $::env(LAYOUT_SETTINGS)"
      continue
    }
    set text [format "%s %.1f %s (at most %s)" $figure $value $unit $limit]
    if {$value > $limit} {
      miss $text
    } else {
      pass $text
    }
  }
}

# Macros: rows, orientations, grid, halos
proc macro {unit wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${unit}\[./_\]${wrapper}\[./_\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    miss "macro $unit.$wrapper: [llength $found] instances found"
    return ""
  }
  return [lindex $found 0]
}

set site [[lindex [$block getRows] 0] getSite]
proc check_macro {inst row orientations} {
  global core_x0 core_y0 core_y1 site halo halo_y
  if {$inst eq ""} {
    return
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni $orientations} {
    miss "$name is $orient, pins must face [expr {$row eq "south" ? "north" : "south"}] ($orientations)"
  }
  switch $row {
    north { set on_row [expr {$core_y1 - [$box yMax] < [$site getHeight]}] }
    south { set on_row [expr {[$box yMin] == $core_y0}] }
    middle { set on_row [expr {[$box yMin] > $core_y0 && [$box yMax] < $core_y1}] }
  }
  if {!$on_row} {
    miss "$name is not in the $row row"
  }
  if {([$box xMin] - $core_x0) % [$site getWidth] != 0 || ([$box yMin] - $core_y0) % [$site getHeight] != 0} {
    miss "$name is off the placement grid"
  }
  set inst_halo [$inst getHalo]
  if {$inst_halo eq "NULL" || [um [$inst_halo xMin]] < $halo || [um [$inst_halo yMin]] < $halo_y \
      || [um [$inst_halo xMax]] < $halo || [um [$inst_halo yMax]] < $halo_y} {
    miss "$name has no halo of $halo um west and east and $halo_y um south and north"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    miss "$name is not fixed"
  }
}

set rows {}
foreach inst [list [macro u_fill u_prefetch_lo] [macro u_fill u_prefetch_mid] [macro u_fill u_prefetch_hi] [macro u_noise u_histogram]] {
  check_macro $inst north {R0 MY}
}
foreach bank {00 01} {
  foreach half {lo hi} {
    set inst [macro u_wcache u_bank${bank}_$half]
    check_macro $inst middle {R0 MY}
    dict set rows $bank$half $inst
  }
}
foreach bank {10 11} {
  foreach half {lo hi} {
    set inst [macro u_wcache u_bank${bank}_$half]
    check_macro $inst south {MX R180}
    dict set rows $bank$half $inst
  }
}

# Window rows: bank (r,0) west of (r,1), with the centre channel between them
foreach parity {0 1} {
  set west {}
  set east {}
  foreach half {lo hi} {
    if {[dict exists $rows ${parity}0$half] && [dict get $rows ${parity}0$half] ne ""} {
      lappend west [[dict get $rows ${parity}0$half] getBBox]
    }
    if {[dict exists $rows ${parity}1$half] && [dict get $rows ${parity}1$half] ne ""} {
      lappend east [[dict get $rows ${parity}1$half] getBBox]
    }
  }
  if {[llength $west] != 2 || [llength $east] != 2} {
    continue
  }
  set west_end [tcl::mathfunc::max [[lindex $west 0] xMax] [[lindex $west 1] xMax]]
  set east_start [tcl::mathfunc::min [[lindex $east 0] xMin] [[lindex $east 1] xMin]]
  set gap [um [expr {$east_start - $west_end}]]
  set text [format "window row %d: centre channel %.1f um (at least %.0f)" $parity $gap $channel_width]
  if {$gap < $channel_width} {
    miss $text
  } else {
    pass $text
  }
}

# Keep-outs: no cell within a macro's halo
set intruders {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set reach [expr {round($halo * $dbu) - 1}]
set reach_y [expr {round($halo_y * $dbu) - 1}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro_box $macros {
    if {[$box xMax] > [$macro_box xMin] - $reach && [$box xMin] < [$macro_box xMax] + $reach \
        && [$box yMax] > [$macro_box yMin] - $reach_y && [$box yMin] < [$macro_box yMax] + $reach_y} {
      lappend intruders [$inst getName]
      break
    }
  }
}
if {[llength $intruders] > 0} {
  miss "[llength $intruders] cells lie within a macro's halo ($halo um west and east, $halo_y um south and north), such as [lindex $intruders 0]"
} else {
  pass "no cell within a macro's halo ($halo um west and east, $halo_y um south and north)"
}

# Supplies: every cell's supply pins on a net
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies] > 0} {
  miss "[llength $open_supplies] supply pins are open, such as [lindex $open_supplies 0]"
} else {
  pass "every supply pin is connected"
}

# Pins: side and layer
proc pin_side {bpin} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bpin getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set pin_rules {
  {vid_in_* west Metal3} {mv_in_* west Metal3} {vid_out_* east Metal3} {fs_* north Metal4}
  {reg_* south Metal4} {clk south Metal4} {cfg_clk south Metal4} {rst_n south Metal4}
  {cfg_rst_n south Metal4} {test_mode south Metal4} {scan_en south Metal4}
  {scan_in* south Metal4} {scan_out* south Metal4}
}
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule ""
  foreach candidate $pin_rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  if {$rule eq ""} {
    lappend wrong "$name has no side in the plan"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend wrong "$name is not placed"
  }
  foreach bpin $bpins {
    set side [pin_side $bpin]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    if {$side ne [lindex $rule 1] || $layer ne [lindex $rule 2]} {
      lappend wrong "$name on the $side side on $layer, not [lindex $rule 1] on [lindex $rule 2]"
    }
  }
  incr checked
}
foreach text $wrong {
  miss "pin $text"
}
if {[llength $wrong] == 0} {
  pass "$checked signal pins on their sides and layers"
}
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set offset [um [expr {abs(([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
if {$offset > $channel_width / 2} {
  miss [format "clk pin %.1f um from the south centre" $offset]
} else {
  pass [format "clk pin %.1f um from the south centre" $offset]
}

# Routing layers in the settings
foreach {variable wanted} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  set matches [regexp -all -inline -line "^\\s*export\\s+$variable\\s*\\??=\\s*(\\S+)\\s*\$" $settings_text]
  if {[llength $matches] > 0} {
    set value [lindex $matches end]
  }
  if {[llength $matches] == 0} {
    miss "$variable is not set in $::env(LAYOUT_SETTINGS)"
  } elseif {$value ne $wanted} {
    miss "$variable is $value, not $wanted"
  } else {
    pass "$variable is $value"
  }
}

# Scan chains: from each scan_in through SCD and Q to its scan_out
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
if {$chain_count == 0} {
  miss "the block has no scan_in ports"
}
# Repair may put buffers or delay cells into a link, so a link is followed through them.
proc passes_data {inst} {
  return [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]
}
proc chain_step {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[passes_data $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "scan chain $chain has no scan_in"
    continue
  }
  set net [$port getNet]
  set flops {}
  set domains {}
  set ended ""
  while {$ended eq ""} {
    set steps [chain_step $net]
    if {[llength $steps] != 1} {
      set ended "[llength $steps] branches"
      break
    }
    lassign [lindex $steps 0] kind object
    if {$kind eq "port"} {
      set ended $object
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      set ended "a loop"
      break
    }
    dict set on_chain [$object getName] $chain
    lappend flops $object
    dict set domains [clock_source $object] 1
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      set ended "an open Q"
    }
  }
  set count [llength $flops]
  if {$ended ne "scan_out\[$chain\]"} {
    miss "scan chain $chain ends at $ended after $count flops"
  } elseif {[dict size $domains] != 1} {
    miss "scan chain $chain mixes the clocks [dict keys $domains]"
  } elseif {$count > $chain_limit} {
    miss "scan chain $chain holds $count flops (at most $chain_limit)"
  } elseif {$count > 0 && [regexp {stage1_q} [[lindex $flops end] getName]]} {
    miss "scan chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
  } else {
    pass "scan chain $chain: $count flops on [dict keys $domains]"
  }
}
set off_chain {}
set no_enable {}
set enable_net [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
  # scan_en reaches every enable through buffers only
  set net [[$inst findITerm SCE] getNet]
  set reached 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {$net eq $enable_net} {
      set reached 1
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![passes_data [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {!$reached} {
    lappend no_enable [$inst getName]
  }
}
if {[llength $off_chain] > 0} {
  miss "[llength $off_chain] scan flops are on no chain, such as [lindex $off_chain 0]"
} else {
  pass "every scan flop is on a chain"
}
if {[llength $no_enable] > 0} {
  miss "[llength $no_enable] scan enables are not reached from scan_en by buffers, such as [lindex $no_enable 0]"
} else {
  pass "scan_en reaches every scan enable"
}

# Spares: share of instances, spacing of the clusters, flops clocked and on chains, and their
# reach over the rows
# A spare is a gate or flop of a cluster. The cluster's tie cells only hold its inputs low,
# so they count among the instances but not among the spares.
set spare_count 0
set tie_count 0
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName]]} {
    if {[regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
      incr tie_count
    } else {
      incr spare_count
    }
  }
  if {[regexp {^spare_(\d+)_flop$} [$inst getName]]} {
    set box [$inst getBBox]
    lappend clusters [list [$inst getName] [um [$box xMin]] [um [$box yMin]]]
    if {[clock_source $inst] ne "clk"} {
      miss "[$inst getName] is not clocked by clk"
    }
  }
}
set share [expr {$instance_count > 0 ? 100.0 * $spare_count / $instance_count : 0}]
set text [format "spares: %d gates and flops in %d clusters, %.2f%% of %d instances (allowed %.1f to %.1f%%), and %d tie cells" \
  $spare_count [llength $clusters] $share $instance_count $spare_share_low $spare_share_high $tie_count]
if {$share < $spare_share_low || $share > $spare_share_high} {
  miss $text
} else {
  pass $text
}
set widest 0.0
set widest_name ""
foreach cluster $clusters {
  lassign $cluster name x y
  set nearest ""
  foreach other $clusters {
    lassign $other other_name other_x other_y
    if {$other_name ne $name} {
      set distance [expr {hypot($other_x - $x, $other_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  if {$nearest ne "" && $nearest > $widest} {
    set widest $nearest
    set widest_name $name
  }
}
set text [format "spare clusters: nearest neighbour at most %.1f um away (%s; limit %.0f um)" $widest $widest_name $spare_spacing]
if {[llength $clusters] < 2 || $widest > $spare_spacing} {
  miss $text
} else {
  pass $text
}

# Reach of the spares over the rows: every placed cell within the spacing of a spare flop
set buckets {}
foreach cluster $clusters {
  lassign $cluster name x y
  dict lappend buckets [list [expr {int(floor($x / $spare_spacing))}] [expr {int(floor($y / $spare_spacing))}]] [list $x $y]
}
set out_of_reach 0
set farthest 0.0
set farthest_name ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  set column [expr {int(floor($x / $spare_spacing))}]
  set line [expr {int(floor($y / $spare_spacing))}]
  set nearest ""
  foreach step_x {-1 0 1} {
    foreach step_y {-1 0 1} {
      set key [list [expr {$column + $step_x}] [expr {$line + $step_y}]]
      if {![dict exists $buckets $key]} {
        continue
      }
      foreach flop [dict get $buckets $key] {
        set distance [expr {hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
  }
  if {$nearest eq ""} {
    foreach cluster $clusters {
      set distance [expr {hypot([lindex $cluster 1] - $x, [lindex $cluster 2] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  if {$nearest eq "" || $nearest > $spare_spacing} {
    incr out_of_reach
    if {$nearest ne "" && $nearest > $farthest} {
      set farthest $nearest
      set farthest_name [$inst getName]
    }
  }
}
if {$out_of_reach > 0} {
  miss [format "spare reach: %d placed cells lie more than %.0f um from every spare flop (farthest %s, %.1f um)" \
    $out_of_reach $spare_spacing $farthest_name $farthest]
} else {
  pass [format "spare reach: every placed cell within %.0f um of a spare flop" $spare_spacing]
}

if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
