# Moves the south and north edges' M5 pins off the top's M5 supply straps, after
# the grid is drawn (POST_PDN_TCL). pins.tcl puts each lane pin straight
# under its partition pin, which keeps clear of the partition's own straps
# but not of the top's: in run top-4 the lane pins lane2_tx_data[147] and
# lane3_tx_data[336] stood against the VSS M5 strap of the band below the
# copies, which gave all 101 routing markers, the 4 M5.AUX.3 markers and the
# one LVS short. A pin whose wire would meet a strap moves to the nearest M5
# track that is clear of the straps and of the other pins; the router joins
# it to the partition pin with a jog on another layer.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set track 0.048
set half_width 0.012
# Each strap keeps the spacing that M5's table gives for its width (72 nm
# for the 0.12 um straps). A track's clearance (48 nm) was too little: in
# run top-11, 37 lane pins at 48 nm from the ends of the band's VSS straps
# gave 37 M5 spacing markers, and in run top-5 one pin at 24 nm gave one.
set m5 [[ord::get_db_tech] findLayer M5]
set pin_pitch 0.096
set band 2.0
set die [$block getDieArea]
set die_top [expr { double([$die yMax]) / $dbu }]

# the top's M5 supply shapes that reach into the bands along the south and
# north edges, and the M5 pins on those edges, each edge by itself
set straps(south) {}
set straps(north) {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M5" } {
        continue
      }
      set clearance [expr { double([$m5 getSpacing [$box getDX]]) / $dbu }]
      set span [list [expr { double([$box xMin]) / $dbu - $clearance }] \
        [expr { double([$box xMax]) / $dbu + $clearance }]]
      if { [$box yMin] < $band * $dbu } {
        lappend straps(south) $span
      }
      if { [$box yMax] > ($die_top - $band) * $dbu } {
        lappend straps(north) $span
      }
    }
  }
}

set pins(south) {}
set pins(north) {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] != "M5" } {
        continue
      }
      set pin [list [$bterm getName] [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]]
      if { [$box yMin] == 0 } {
        lappend pins(south) $pin
      } elseif { [$box yMax] == [$die yMax] } {
        lappend pins(north) $pin
      }
    }
  }
}

proc pin_blocked { x straps half_width } {
  foreach strap $straps {
    lassign $strap lo hi
    if { $x + $half_width > $lo + 1e-6 && $x - $half_width < $hi - 1e-6 } {
      return 1
    }
  }
  return 0
}

proc pin_crowded { x name pins pin_pitch } {
  foreach pin $pins {
    lassign $pin other ox
    if { $other != $name && abs($ox - $x) < $pin_pitch - 1e-6 } {
      return 1
    }
  }
  return 0
}

set moved 0
foreach edge {south north} {
  set y [expr { $edge == "south" ? 0.0 : $die_top }]
  set edge_pins $pins($edge)
  for { set i 0 } { $i < [llength $edge_pins] } { incr i } {
    lassign [lindex $edge_pins $i] name x
    if { ![pin_blocked $x $straps($edge) $half_width] } {
      continue
    }
    set found ""
    for { set k 1 } { $k <= 40 && $found == "" } { incr k } {
      foreach sign {-1 1} {
        set candidate [expr { $x + $sign * $k * $track }]
        if { ![pin_blocked $candidate $straps($edge) $half_width]
          && ![pin_crowded $candidate $name $edge_pins $pin_pitch] } {
          set found $candidate
          break
        }
      }
    }
    if { $found == "" } {
      utl::error FLW 850 "no free M5 track near $name at $x um"
    }
    place_pin -pin_name $name -layer M5 -location [list $found $y] -pin_size {0.024 0.4} \
      -force_to_die_boundary
    lset edge_pins $i [list $name $found]
    puts [format "Pins: %s moved from %.3f to %.3f um, clear of the M5 straps" $name $x $found]
    incr moved
  }
  puts "Pins: [llength $straps($edge)] M5 strap shapes and [llength $edge_pins] M5 pins on the $edge edge"
}
puts "Pins: $moved pins moved off the M5 straps"
