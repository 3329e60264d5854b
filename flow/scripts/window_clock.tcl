# After the clock tree: the window macros' clock branch, then the constraints, repair and
# legalization of cts.tcl

# A 512-word macro's read data leave about 6.6 ns after its clock at the slow corner, more
# than the period leaves once the macro and its read-data registers are clocked together.
# The tree builder hangs the macros on a subtree of their own, balanced against the
# register leaves, so the window macros' clock pins are moved from it to a branch that
# starts at the root buffer's output. The read-data registers stay on their leaves.

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Window macros
set window_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_wcache[./_]u_bank[01][01]_(lo|hi)[./_]u_macro$} [$inst getName]]} {
    lappend window_macros $inst
  }
}
if {[llength $window_macros] != 8} {
  utl::error FLW 960 "Expected 8 window macros, found [llength $window_macros]."
}

# Tap at the root
# The clk port drives the root buffer alone, and the branch starts at its output.
set port_net [[$block findBTerm clk] getNet]
set root_buffers {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_buffers [$iterm getInst]
  }
}
if {[llength $root_buffers] != 1} {
  utl::error FLW 961 "Expected the clk port to drive one root buffer, found [llength $root_buffers]."
}
set root_buffer [lindex $root_buffers 0]
set tap_net [[$root_buffer findITerm X] getNet]

# Old leaves
# Each window clock pin leaves its net. Buffers of the macro subtree that drive nothing
# then are removed, from the leaves up.
set old_nets {}
foreach macro $window_macros {
  foreach pin {A_CLK B_CLK} {
    set iterm [$macro findITerm $pin]
    dict set old_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
}
set removed 0
set nets [dict keys $old_nets]
while {[llength $nets] > 0} {
  set next {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || $driver eq $root_buffer} {
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} {
      lappend next [$input_net getName]
    }
  }
  set nets [lsort -unique $next]
}

# Branch buffers
proc add_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block "${name}_net"]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}

# Site of a macro's buffer: between its clock pins, in the street just outside its halo
proc clock_pin_site {macro row_height} {
  set x 0
  foreach pin {A_CLK B_CLK} {
    set box [[$macro findITerm $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 4}]
  }
  set box [$macro getBBox]
  set halo [$macro getHalo]
  if {[$macro getOrient] in {MX R180}} {
    set street_y [expr {[$box yMax] + [$halo yMax] + $row_height}]
  } else {
    set street_y [expr {[$box yMin] - [$halo yMin] - 2 * $row_height}]
  }
  return [list $x $street_y]
}

# One branch for each window row, the macros of a row standing at one height
set rows {}
foreach macro $window_macros {
  dict lappend rows [[$macro getBBox] yMin] $macro
}
set row_index 0
foreach row_y [lsort -integer [dict keys $rows]] {
  set macros [dict get $rows $row_y]
  set sites [lmap macro $macros {clock_pin_site $macro $row_height}]
  set xs [lmap site $sites {lindex $site 0}]
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set street_y [lindex $sites 0 1]
  set row_net [add_clock_buffer "window_clock_row$row_index" sg13g2_buf_16 $centre_x $street_y $tap_net]
  foreach macro $macros site $sites {
    regexp {u_bank([01][01]_(lo|hi))} [$macro getName] -> bank
    set macro_net [add_clock_buffer "window_clock_$bank" sg13g2_buf_8 {*}$site $row_net]
    foreach pin {A_CLK B_CLK} {
      [$macro findITerm $pin] connect $macro_net
    }
  }
  incr row_index
}
utl::info FLW 962 "Window clock branch: [llength $window_macros] macros on $row_index rows fed from [$tap_net getName], $removed buffers of the macro subtree removed."

# Constraints, repair and legalization
source [file join [file dirname $::env(POST_CTS_TCL)] cts.tcl]
