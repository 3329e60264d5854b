# Synthesis of tnr at the slow corner, from the project's root: gatesyn tools/synth.tcl OUT [THREADS]

set out_dir [lindex $argv 0]
set threads 4
if {[llength $argv] > 1} {
  set threads [lindex $argv 1]
}
file mkdir $out_dir
set_thread_count $threads

# Libraries
# The standard cells come first, because the first Liberty file sets the units.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set macros {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
# The wide-search derivative's window banks are 512-word macros.
if {[info exists ::env(TNR_GRADE)] && $::env(TNR_GRADE) eq "wide"} {
  lappend macros RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Wire parasitics as the router estimates them
flow_source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Cells left to the flow
# Scan flops come in at the floorplan, delay cells only in hold repair, and the clock
# gates only where the RTL places them. Latches, three-state drivers and the bus holder
# have no place in this design. sg13g2_dfrbp_2 is barred by the platform too.
set_dont_use {
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
  sg13g2_dlygate4sd*
  sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Sources
set sources [list rtl/tnr_pkg.sv]
foreach pattern {rtl/*.sv rtl/mem/*.sv rtl/lib/*.sv} {
  foreach file [lsort [glob $pattern]] {
    if {$file ni $sources} {
      lappend sources $file
    }
  }
}
read_rtl -top tnr -ignore_assertions {*}$sources
set_reset_inputs {rst_n cfg_rst_n}

# Units
# The units stay modules, so that cells are counted by unit, while logic is still
# optimized across their borders. Wrappers and synchronizers fall under the size limit
# and are flattened into their unit. Inside synthesis a unit's objects are named
# u_unit/name, and the constraints read the separator from tnr_unit_separator.
set_keep_hierarchy -all -min_size 50 -across
set tnr_unit_separator /

# Registers
# Every register keeps its RTL name and stays apart from its equals, and stores the RTL's
# value, never the complement. Revision B rewires the chroma lookup index register, which
# equals the luma one in revision A, and the per-macro address registers must stay one per
# macro for the floorplan.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff constraints/tnr.sdc

# Clock gates and revision B taps
# The nets that revision B taps must keep their names and their own drivers.
set revision_b_nets [list \
  u_blend/chroma_above_luma \
  u_input/clamp_strobe \
  u_regs/status_read \
  u_regs/status_selected \
  u_regs/read_bit2_rest \
]
# The fast grade and the derivatives already have revision B's function, so they
# have no taps to hold.
if {[info exists ::env(TNR_GRADE)] && $::env(TNR_GRADE) in {fast compact lp wide}} {
  set revision_b_nets {}
}
foreach net $revision_b_nets {
  if {![llength [get_nets -quiet $net]]} {
    error "kept net $net is missing from the RTL"
  }
}
if {[llength $revision_b_nets]} {
  set_dont_touch [get_nets $revision_b_nets]
}

# Stepping bits of ID
# Each bit has a tie-high and a tie-low cell, and the read multiplexer must read the one
# that the bit is joined to, never a constant, so that a metal change can move the bit.
set revision_ties [get_cells -quiet -hierarchical *g_revision*.u_bit.u_*]
set revision_tie_nets [get_nets -quiet -hierarchical *g_revision*.u_bit.*]
if {[llength $revision_ties] != 16 || [llength $revision_tie_nets] != 16} {
  error "expected 16 tie cells and nets of the ID stepping bits, found [llength $revision_ties] and [llength $revision_tie_nets]"
}
set_dont_touch $revision_ties
set_dont_touch $revision_tie_nets

synthesize -effort high -stages $out_dir/stages -removed $out_dir/removed.txt

# Revision B taps after synthesis
foreach name $revision_b_nets {
  if {![llength [get_nets -quiet $name]]} {
    error "kept net $name did not survive synthesis"
  }
}
set luma_lookup [get_cells -quiet u_blend/luma_lookup_q*]
set chroma_lookup [get_cells -quiet u_blend/chroma_lookup_q*]
if {![llength $luma_lookup] || [llength $luma_lookup] != [llength $chroma_lookup]} {
  error "the luma and chroma lookup index registers are not kept apart"
}

# Netlist and reports
write_netlist -flat -paths $out_dir/tnr.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types -violators > $out_dir/rules.txt
report_self_check > $out_dir/self_check.txt

# Cells by unit
# A unit is the first part of a cell's name, and the cells of tnr itself count as top.
set registers {}
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}
set counts {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit top
  if {[string first / $name] > 0} {
    set unit [lindex [split $name /] 0]
  }
  set kind logic
  if {[get_property $cell is_macro]} {
    set kind macros
  } elseif {[dict exists $registers $name]} {
    set kind registers
  }
  dict incr counts $unit,$kind
  dict incr counts $unit,total
}
set report [open $out_dir/units.txt w]
puts $report [format "%-12s %8s %10s %7s %8s" unit logic registers macros total]
foreach key [lsort [dict keys $counts *,total]] {
  set unit [lindex [split $key ,] 0]
  set row {}
  foreach kind {logic registers macros total} {
    lappend row [expr {[dict exists $counts $unit,$kind] ? [dict get $counts $unit,$kind] : 0}]
  }
  puts $report [format "%-12s %8d %10d %7d %8d" $unit {*}$row]
}
close $report
