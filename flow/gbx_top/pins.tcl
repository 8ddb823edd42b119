source $::env(FLOW_LEVEL)/outline.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set west {}
set centre {}

# lane pins under their partition pin, fabric pins above it, same layer and x
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(lane|fab)[0-3]_} $name]} {
    set port_pin ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "gbx_port"} { set port_pin $iterm }
    }
    if {$port_pin eq ""} { error "$name reaches no partition pin" }
    set mpin [lindex [[$port_pin getMTerm] getMPins] 0]
    set box [lindex [$mpin getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([[$port_pin getBBox] xMin] + [[$port_pin getBBox] xMax]) / 2.0 / $dbu}]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    set y [expr {[string match lane* $name] ? 0.0 : $die_height}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $width 0.4] -force_to_die_boundary
  } elseif {$name in {clk_port rst_port_n}} {
    lappend centre $name
  } else {
    lappend west $name
  }
}

# clock and reset of the datapath at the north centre, over the middle channel
set x [expr {$port_x(2) - $channel / 2.0 - 0.5}]
foreach name $centre {
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] \
    -pin_size {0.024 0.4} -force_to_die_boundary
  set x [expr {$x + 1.0}]
}

# AHB, test, clk_fab, rst_fab_n and tck on the west edge of the strip, M4 at two tracks
set west [lsort -dictionary $west]
set y [expr {$port_y + $port_height + ($strip_height - 0.096 * [llength $west]) / 2.0}]
set y [expr {round($y / 0.096) * 0.096 + 0.012}]
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.4 0.024} -force_to_die_boundary
  set y [expr {$y + 0.096}]
}
