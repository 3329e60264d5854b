# eqcheck job: a netlist of the flow against the RTL, run from the project's root as
#   tclsh tools/equiv.tcl NETLIST STAGES_DIR WORK_DIR [THREADS [SOURCE_DIR]]
# SOURCE_DIR holds the RTL folder, the project's root or a patched copy of it.

lassign $argv netlist stages_dir work_dir threads source_dir
if {$threads eq ""} {
  set threads 4
}
if {$source_dir eq ""} {
  set source_dir .
}

# eqcheck refuses paths through links and inputs in its own folder, so the job runs in
# the real work folder with every input copied one folder below it.
set work_dir [file normalize $work_dir]
set input_dir $work_dir/inputs
file delete -force $input_dir
file mkdir $input_dir

# Libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set lib_files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
# The 512-word macros are read only where the netlist holds them (the wide-search derivative).
set channel [open $netlist]
set netlist_text [read $channel]
close $channel
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend lib_files $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  if {[string first $macro $netlist_text] >= 0} {
    lappend lib_files $kit/sg13g2_sram/lib/${macro}_$corner.lib
  }
}
set libs {}
set job_libs {}
foreach file $lib_files {
  lappend libs --lib $file
  file copy $file $input_dir
  lappend job_libs "'inputs/[file tail $file]'"
}

# Reference from the RTL, without the scan outputs that the flow rewires
set sources [list $source_dir/rtl/tnr_pkg.sv]
foreach pattern {rtl/*.sv rtl/mem/*.sv rtl/lib/*.sv} {
  foreach file [lsort [glob $source_dir/$pattern]] {
    if {$file ni $sources} {
      lappend sources $file
    }
  }
}
exec gatesyn ref --top tnr {*}$libs --ignore-assertions --remove-port scan_out \
  --findings $input_dir/ref.found -o $input_dir/ref.v {*}$sources >@ stdout 2>@ stderr

# Netlist copy without the scan outputs
# The port becomes a plain wire, so the chains' last flops stay in the netlist.
set channel [open $netlist]
set text [read $channel]
close $channel
set header_end [string first ";" $text [string first "module tnr" $text]]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
regsub {,\s*scan_out\M} $header {} header
regsub {\(\s*scan_out\s*,} $header {(} header
if {![regsub {output\s+(\[[0-9]+:[0-9]+\]\s+)?scan_out\s*;} $body {wire \1scan_out;} body]} {
  error "no output scan_out declared in $netlist"
}
set channel [open $input_dir/netlist.v w]
puts -nonewline $channel "$header$body"
close $channel

file copy $stages_dir $input_dir/stages

# Values that the RTL leaves open (x, undriven nets, full_case, parallel_case) may take any
# value in the netlist, as in simulation of the RTL, so the job then treats them as don't care.
set golden_x free
set channel [open $input_dir/ref.found]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $channel

# Job
# Both clocks are listed. With two clocks the glitch and crossing rule is off, so
# crossings are left to the sign-off crossing check. scan_en is held at 0, as in
# functional mode.
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['inputs/ref.v', 'inputs/ref.v.boxes'\]"
puts $job "  - \['inputs/netlist.v', 'inputs/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'tnr'"
puts $job "verilog_design2_top: 'tnr'"
puts $job "liberty_files: \[[join $job_libs {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'cfg_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['inputs/stages'\]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "threads: $threads"
puts $job "budget_wall_s: 1800"
close $job

# Only exit 0 is a proof. 1 is a difference and 2 no answer, and both fail.
cd $work_dir
exec eqcheck --config job.yaml >@ stdout 2>@ stderr
