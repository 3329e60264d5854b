# Worst slack at each port of one tnr, flat with its parasitics or as its Liberty model

proc port_slacks {ports file_name} {
  set out [open $file_name w]
  foreach port $ports {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set side -from
    } else {
      set side -to
    }
    foreach delay {max min} {
      set worst none
      set endpoint none
      foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
          set endpoint [get_full_name [get_property $path endpoint]]
        }
      }
      puts $out [list $name $delay $worst $endpoint]
    }
  }
  close $out
}

# Flat block
if {$::env(CHECK_SIDE) eq "flat"} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CHECK_DB)
  read_spef $::env(CHECK_SPEF)
  set ::tnr_mode $::env(CHECK_MODE)

  # Mean clock arrival at the registers, then the context at that arrival
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  set ::context_clk_arrival 0.0
  set ::context_cfg_clk_arrival 0.0
  source constraints/tnr_context.sdc
  set ::context_clk_arrival [mean_clock_arrival clk]
  set ::context_cfg_clk_arrival [mean_clock_arrival cfg_clk]
  source constraints/tnr_context.sdc
  # The loads set above are timed only once the parasitics are read again.
  read_spef $::env(CHECK_SPEF)

  set arrivals [open $::env(CHECK_ARRIVALS) w]
  puts $arrivals [list $::context_clk_arrival $::context_cfg_clk_arrival]
  close $arrivals

  set block [ord::get_db_block]
  set ports {}
  foreach port [get_ports *] {
    set terminal [$block findBTerm [get_full_name $port]]
    if {[$terminal getSigType] in {POWER GROUND}} continue
    lappend ports $port
  }
  port_slacks $ports $::env(CHECK_OUT)
  exit
}

# Block as its model, in a chip of one instance
read_liberty [lindex $::env(CHECK_LIBS) 0]
read_liberty $::env(CHECK_MODEL)
read_verilog $::env(CHECK_WRAPPER)
link_design chip
set ::tnr_mode $::env(CHECK_MODE)
set arrivals [open $::env(CHECK_ARRIVALS)]
lassign [gets $arrivals] ::context_clk_arrival ::context_cfg_clk_arrival
close $arrivals
source constraints/tnr_context.sdc
port_slacks [get_ports *] $::env(CHECK_OUT)
