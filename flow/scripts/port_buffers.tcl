# After the first repair: a buffer again on each input port that meets logic directly
# Timing-driven global placement may take out the buffer that the flow puts on an input
# port, and the port then drives logic itself. Each such input gets a buffer of its own
# again, which detailed placement legalizes. The clock ports are left to the tree.
set block [ord::get_db_block]
set rebuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] in {clk cfg_clk}} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf_|dlygate|antennanp)} [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_input
    lappend rebuffered [$bterm getName]
  }
}
utl::info FLW 942 "Buffered [llength $rebuffered] input ports again: [join $rebuffered {, }]."
