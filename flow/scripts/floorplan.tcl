# Floorplan of tnr: die and core, macro rows, keep-outs and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}

proc snap_down {value step} {
  return [expr {int(floor(double($value) / $step)) * $step}]
}

# One macro by its unit and wrapper, whatever separator flattening left in the name
proc macro_instance {unit wrapper} {
  set pattern "^${unit}\[./_\]${wrapper}\[./_\]u_macro\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "Expected one macro $unit.$wrapper.u_macro, found [llength $found]."
  }
  return [lindex $found 0]
}

# Site and row pitch
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Macros
set bank_lo {}
set bank_hi {}
foreach bank {00 01 10 11} {
  dict set bank_lo $bank [macro_instance u_wcache u_bank${bank}_lo]
  dict set bank_hi $bank [macro_instance u_wcache u_bank${bank}_hi]
}
set prefetch_lo [macro_instance u_fill u_prefetch_lo]
set prefetch_mid [macro_instance u_fill u_prefetch_mid]
set prefetch_hi [macro_instance u_fill u_prefetch_hi]
set histogram [macro_instance u_noise u_histogram]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  utl::error FLW 911 "Expected 12 macros, found [llength $macros]."
}

set lo_width [[[dict get $bank_lo 00] getMaster] getWidth]
set hi_width [[[dict get $bank_hi 00] getMaster] getWidth]
set bank_height [[[dict get $bank_lo 00] getMaster] getHeight]
set north_height 0
foreach inst [list $prefetch_lo $prefetch_mid $prefetch_hi $histogram] {
  set north_height [expr {max($north_height, [[$inst getMaster] getHeight])}]
}

# Margins
set channel [to_dbu $::env(FLOORPLAN_CHANNEL)]
set edge_gap [snap_up [to_dbu $::env(FLOORPLAN_EDGE_GAP)] $site_width]
set halo [to_dbu $::env(FLOORPLAN_HALO)]
# FLOORPLAN_HALO_Y, where given, is the halo on the macros' south and north edges, and
# FLOORPLAN_HALO stays on their west and east edges. The flow sources this script in the
# scope of its own macro placement step, whose names halo_x and halo_y are left alone.
set row_halo_um $::env(FLOORPLAN_HALO)
if {[info exists ::env(FLOORPLAN_HALO_Y)] && $::env(FLOORPLAN_HALO_Y) ne ""} {
  set row_halo_um $::env(FLOORPLAN_HALO_Y)
}
set row_halo [to_dbu $row_halo_um]
set margin_x [snap_up [to_dbu $::env(CORE_MARGIN)] $site_width]
set margin_y [snap_up [to_dbu $::env(CORE_MARGIN)] $row_height]

# Areas, in square DBU
set macro_area 0.0
set cell_area 0.0
set cell_count 0
set north_flop_area 0.0
# The units whose flops size the north band: FLOORPLAN_NORTH_UNITS, or the fill, noise
# estimator and register file
set north_units {fill noise regs}
if {[info exists ::env(FLOORPLAN_NORTH_UNITS)] && $::env(FLOORPLAN_NORTH_UNITS) ne ""} {
  set north_units $::env(FLOORPLAN_NORTH_UNITS)
}
set north_pattern "^u_([join $north_units |])\[./_\]"
set flop_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp {^sg13g2_sdf} [$master getName]]} {
    set flop_area [expr {$flop_area + $area}]
    if {[regexp $north_pattern [$inst getName]]} {
      set north_flop_area [expr {$north_flop_area + $area}]
    }
  }
}

# Spare clusters: two tie cells, a scan flop, a mux2, a nand2, an inv, an o21ai and a
# nor2 or an a21oi, counted as the spare step counts them (spares.tcl)
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}
set cluster_area [expr {2 * [master_area sg13g2_tielo] + [master_area sg13g2_sdfrbp_1] \
  + [master_area sg13g2_mux2_1] + [master_area sg13g2_nand2_1] + [master_area sg13g2_inv_1] \
  + [master_area sg13g2_o21ai_1] + ([master_area sg13g2_nor2_1] + [master_area sg13g2_a21oi_1]) / 2.0}]
set cluster_count [expr {int(ceil($::env(SPARE_SHARE) * $cell_count / (6 - 8 * $::env(SPARE_SHARE))))}]
set spare_area [expr {$cluster_count * $cluster_area}]
set logic_area [expr {$cell_area + $spare_area}]

# Core width from the window rows
# A window row is two banks of a 32-bit and a 16-bit macro on each side of the centre
# channel, with an edge gap at both ends and a macro gap between the two halves of a bank.
# Two sites are added for rounding.
set macro_gap [snap_up [to_dbu $::env(FLOORPLAN_MACRO_GAP)] $site_width]
set row_width [expr {2 * ($lo_width + $hi_width + $macro_gap)}]
set core_width [snap_up [expr {$row_width + $channel + 2 * $edge_gap + 2 * $site_width}] $site_width]

# Core height from the starting utilization
# Cells count with their scan flops and with the spare clusters that placement adds. The
# core takes the whole number of rows whose utilization comes nearest the target.
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set core_height [expr {round(($logic_area + $macro_area) / $utilization / $core_width / $row_height) * $row_height}]

# Core height from the bands
# FLOORPLAN_BAND_FILL, where given, sizes the rows between the macro rows instead, so that
# the cells with their spares fill that share of them. A grade whose macros grow while its
# logic does not keeps the logic bands of the grade it comes from this way, and its
# utilization follows.
if {[info exists ::env(FLOORPLAN_BAND_FILL)] && $::env(FLOORPLAN_BAND_FILL) ne ""} {
  set band_height [expr {$logic_area / $::env(FLOORPLAN_BAND_FILL) / $core_width}]
  set core_height [snap_up [expr {$north_height + 2 * $bank_height + 4 * $row_halo + $band_height}] $row_height]
}

# Bands
# The north band holds the fill, noise estimator and register file, the street the pixel
# path. Their rows are shared out by the flop area of those units, held between 0.15 and
# 0.5 so that neither band closes, and each band must hold its logic at the placement
# density. Where it can't, the core grows in height and not in width.
set north_share [expr {$flop_area > 0 ? $north_flop_area / $flop_area : 0.25}]
set north_share [expr {min(max($north_share, 0.15), 0.5)}]
set density $::env(PLACE_DENSITY)
while {1} {
  set free_height [expr {$core_height - $north_height - 2 * $bank_height - 4 * $row_halo}]
  set street_rows [snap_down [expr {$free_height * (1.0 - $north_share)}] $row_height]
  set north_rows [expr {$free_height - $street_rows}]
  set street_need [expr {$logic_area * (1.0 - $north_share) / $density / $core_width}]
  set north_need [expr {$logic_area * $north_share / $density / $core_width}]
  if {$street_rows >= $street_need && $north_rows >= $north_need} {
    break
  }
  set core_height [expr {$core_height + $row_height}]
}

# Given outline
# A grade that must drop into another's place takes that grade's core height and street
# from FLOORPLAN_CORE_HEIGHT and FLOORPLAN_STREET_HEIGHT, so that macros and pins land
# where they do in the other grade. An outline given by its core height alone shares its
# rows out by the north share, as above. Either way the logic must still fit at the
# placement density.
if {[info exists ::env(FLOORPLAN_CORE_HEIGHT)] && $::env(FLOORPLAN_CORE_HEIGHT) ne ""} {
  set core_height [to_dbu $::env(FLOORPLAN_CORE_HEIGHT)]
  set free_height [expr {$core_height - $north_height - 2 * $bank_height - 4 * $row_halo}]
  if {[info exists ::env(FLOORPLAN_STREET_HEIGHT)] && $::env(FLOORPLAN_STREET_HEIGHT) ne ""} {
    set street_rows [to_dbu $::env(FLOORPLAN_STREET_HEIGHT)]
  } else {
    set street_rows [snap_down [expr {$free_height * (1.0 - $north_share)}] $row_height]
  }
  set north_rows [expr {$free_height - $street_rows}]
  set free_need [expr {$logic_area / $density / $core_width}]
  if {$free_height < $free_need} {
    utl::error FLW 916 [format "The given outline leaves %.1f um of rows for %.1f um of logic at the placement density." \
      [to_microns $free_height] [to_microns $free_need]]
  }
  set street_need [expr {$logic_area * (1.0 - $north_share) / $density / $core_width}]
  set north_need [expr {$logic_area * $north_share / $density / $core_width}]
  if {$street_rows < $street_need || $north_rows < $north_need} {
    utl::error FLW 917 [format "The given outline leaves %.1f um of street and %.1f um of north band for %.1f and %.1f um of logic at the placement density." \
      [to_microns $street_rows] [to_microns $north_rows] [to_microns $street_need] [to_microns $north_need]]
  }
}
utl::info FLW 915 [format "Bands: core height %.2f um, street %.2f um, north %.2f um, north share %.3f." \
  [to_microns $core_height] [to_microns $street_rows] [to_microns $north_rows] $north_share]
set street_bottom [expr {$bank_height + $row_halo}]
set street_top [expr {$street_bottom + $street_rows}]
set middle_y [snap_up [expr {$street_top + $row_halo}] $row_height]

# Die and core
set core_x0 $margin_x
set core_y0 $margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan \
  -die_area [list 0 0 [to_microns $die_width] [to_microns $die_height]] \
  -core_area [list [to_microns $core_x0] [to_microns $core_y0] \
    [to_microns [expr {$core_x0 + $core_width}]] [to_microns [expr {$core_y0 + $core_height}]]] \
  -site [$site getName]

utl::info FLW 912 [format "Floorplan: core %.2f x %.2f um, cells %.0f um2 with %d spare clusters of %.1f um2, macros %.0f um2, utilization %.1f%%." \
  [to_microns $core_width] [to_microns $core_height] [expr {$cell_area / $dbu / $dbu}] $cluster_count \
  [expr {$cluster_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
  [expr {100.0 * ($logic_area + $macro_area) / $core_width / $core_height}]]

# Tracks
# Vertical tracks on the site pitch and horizontal ones on the row pitch, on every routing
# layer, so that each cell pin lies on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Macro rows
proc place_row_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [to_microns $x] [to_microns $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Window banks: even rows above the street facing south, odd rows on the south edge
# facing north, so that every bank's pins face the street. Bank (r,0) is west and (r,1)
# east, with the 16-bit halves toward the centre channel.
set west_lo_x [expr {$core_x0 + $edge_gap}]
set west_hi_x [snap_up [expr {$west_lo_x + $lo_width + $macro_gap}] $site_width]
set east_lo_x [expr {$core_x0 + [snap_down [expr {$core_width - $edge_gap - $lo_width}] $site_width]}]
set east_hi_x [expr {$east_lo_x - [snap_up [expr {$hi_width + $macro_gap}] $site_width]}]
set channel_x0 [expr {$west_hi_x + $hi_width}]
set channel_x1 $east_hi_x
if {$channel_x1 - $channel_x0 < $channel} {
  utl::error FLW 913 "Centre channel of [to_microns [expr {$channel_x1 - $channel_x0}]] um is narrower than FLOORPLAN_CHANNEL."
}
foreach {parity y orientation} [list 0 [expr {$core_y0 + $middle_y}] R0 1 $core_y0 MX] {
  place_row_macro [dict get $bank_lo ${parity}0] $west_lo_x $y $orientation
  place_row_macro [dict get $bank_hi ${parity}0] $west_hi_x $y $orientation
  place_row_macro [dict get $bank_hi ${parity}1] $east_hi_x $y $orientation
  place_row_macro [dict get $bank_lo ${parity}1] $east_lo_x $y $orientation
}

# Prefetch buffer along the north edge from the west, histogram at the east end, all facing
# south with their tops within a row of the core edge. The memories close Metal1 to Metal4
# over their whole area, so the frame-store wires can only cross the row between macros:
# the width left over is shared out as three equal channels.
set north_row [list $prefetch_lo $prefetch_mid $prefetch_hi $histogram]
set north_width 0
foreach inst $north_row {
  incr north_width [snap_up [[$inst getMaster] getWidth] $site_width]
}
set north_gap [snap_down [expr {($core_width - 2 * $edge_gap - $north_width) / 3}] $site_width]
set x [expr {$core_x0 + $edge_gap}]
set north_channels {}
foreach inst $north_row {
  set height [[$inst getMaster] getHeight]
  place_row_macro $inst $x [expr {$core_y0 + [snap_down [expr {$core_height - $height}] $row_height]}] R0
  set x [expr {$x + [snap_up [[$inst getMaster] getWidth] $site_width]}]
  lappend north_channels [list $x [expr {$x + $north_gap}]]
  set x [expr {$x + $north_gap}]
}
set north_channels [lrange $north_channels 0 2]

# Keep-outs
# Each macro gets a halo, and no row lies within it, so the gaps at the core's ends stay free.
foreach inst $macros {
  odb::dbBox_create $inst $halo $row_halo $halo $row_halo
}
cut_rows -halo_width_x $::env(FLOORPLAN_HALO) -halo_width_y $row_halo_um

# The centre channels of the window rows keep a strip of rows for buffers and the wires that
# cross the rows. Soft blockages keep global placement from filling them with logic. The
# north row's channels are narrower than two halos and have no rows.
set middle_top [expr {$core_y0 + $middle_y + $bank_height}]
foreach {x0 y0 x1 y1} [list \
  $channel_x0 [expr {$core_y0 + $middle_y}] $channel_x1 $middle_top \
  $channel_x0 $core_y0 $channel_x1 [expr {$core_y0 + $bank_height}]] {
  create_blockage -region [list [to_microns $x0] [to_microns $y0] [to_microns $x1] [to_microns $y1]] -soft
}

# Read-data registers
# Read data leave a memory 5.3 ns after its clock at the slow corner, so the register that
# takes each read is kept to a strip of rows along the macro's pin edge, just outside the
# halo. Such registers are found from the macro's outputs, through buffers and inverters.
proc read_registers {macro} {
  set found {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

set strip_depth [expr {4 * $row_height}]
foreach inst $macros {
  set registers [read_registers $inst]
  if {[llength $registers] == 0} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {MX R180}} {
    set y0 [expr {[$box yMax] + $row_halo}]
  } else {
    set y0 [expr {[$box yMin] - $row_halo - $strip_depth}]
  }
  set region [odb::dbRegion_create $block "[$inst getName]_reads"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] [expr {$y0 + $strip_depth}]
  set group [odb::dbGroup_create $region "[$inst getName]_reads"]
  foreach register $registers {
    $group addInst $register
  }
}

# Pins
# Ports of one group are spread evenly over a stretch of their edge in bus order: the
# links on Metal3 across the street's height, the frame store on Metal4 over the north
# row's channels, and the register port, clocks, resets and test on Metal4 in the south
# channel.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc place_pin_group {names edge layer from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {double($to - $from) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west { set location [list 0 [to_microns $along]] }
      east { set location [list [to_microns [$die xMax]] [to_microns $along]] }
      south { set location [list [to_microns $along] 0] }
      north { set location [list [to_microns $along] [to_microns [$die yMax]]] }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -force_to_die_boundary
  }
}

set street_y0 [expr {$core_y0 + $street_bottom}]
set street_y1 [expr {$core_y0 + $street_top}]
set street_span [expr {$street_y1 - $street_y0}]
place_pin_group [ports_matching {vid_in_* mv_in_*}] west Metal3 \
  [expr {$street_y0 + $street_span / 4}] [expr {$street_y1 - $street_span / 4}]
place_pin_group [ports_matching {vid_out_*}] east Metal3 \
  [expr {$street_y0 + $street_span / 4}] [expr {$street_y1 - $street_span / 4}]

# Frame-store pins stand over the north row's channels, a third of them over each, with the
# request and response handshake in the middle channel between the data bits.
set store_data [ports_matching {fs_rsp_data*}]
set store_ports [concat \
  [lrange $store_data 0 39] \
  [ports_matching {fs_req_valid fs_req_ready fs_rsp_valid}] \
  [ports_matching {fs_req_addr*}] \
  [lrange $store_data 40 end]]
set share [expr {int(ceil([llength $store_ports] / 3.0))}]
foreach span $north_channels {
  lassign $span x0 x1
  place_pin_group [lrange $store_ports 0 [expr {$share - 1}]] north Metal4 $x0 $x1
  set store_ports [lrange $store_ports $share end]
}

# South channel: clk at the centre, cfg_clk and the resets beside it, the register port to
# the west and the test ports to the east
set centre [expr {($channel_x0 + $channel_x1) / 2}]
set pin_step [expr {2 * $site_width}]
set west_ports [concat [ports_matching {reg_*}] [ports_matching {cfg_rst_n cfg_clk}]]
set east_ports [concat [ports_matching {rst_n}] [ports_matching {test_mode scan_en scan_in* scan_out*}]]
place_pin_group [ports_matching {clk}] south Metal4 [expr {$centre - $pin_step / 2}] [expr {$centre + $pin_step / 2}]
place_pin_group $west_ports south Metal4 \
  [expr {$centre - $pin_step / 2 - [llength $west_ports] * $pin_step}] [expr {$centre - $pin_step / 2}]
place_pin_group $east_ports south Metal4 \
  [expr {$centre + $pin_step / 2}] [expr {$centre + $pin_step / 2 + [llength $east_ports] * $pin_step}]

# Every port needs a side
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 914 "[llength $unplaced] ports have no side, such as [lindex $unplaced 0]."
}
