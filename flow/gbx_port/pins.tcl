set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_llx [expr { double([$die xMin]) / $dbu }]
set die_urx [expr { double([$die xMax]) / $dbu }]
set edge_y(south) [expr { double([$die yMin]) / $dbu }]
set edge_y(north) [expr { double([$die yMax]) / $dbu }]

# Pins stand on every other track of M3 (0.036 um) and M5 (0.048 um), away
# from the corners and clear of the M5 supply straps that reach the edge (the
# bank macros' own straps stop at the macros).
set margin 1.08
set span_llx [expr { $die_llx + $margin }]
set span_urx [expr { $die_urx - $margin }]
set track_offset(M3) 0.009
set track_offset(M5) 0.012
set slot_pitch(M3) 0.072
set slot_pitch(M5) 0.096
set pin_size(M3) {0.018 0.2}
set pin_size(M5) {0.024 0.2}

set straps {}
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] == "M5" } {
        lappend straps [list [expr { double([$wire xMin]) / $dbu - 0.1 }] \
          [expr { double([$wire xMax]) / $dbu + 0.1 }] \
          [expr { double([$wire yMin]) / $dbu - 1.0 }] [expr { double([$wire yMax]) / $dbu + 1.0 }]]
      }
    }
  }
}

foreach edge {north south} {
  foreach layer {M3 M5} {
    set first [expr { int(ceil(($span_llx - $track_offset($layer)) / $slot_pitch($layer))) }]
    set last [expr { int(floor(($span_urx - $track_offset($layer)) / $slot_pitch($layer))) }]
    for { set slot $first } { $slot <= $last } { incr slot } {
      set x [expr { $track_offset($layer) + $slot * $slot_pitch($layer) }]
      set free 1
      if { $layer == "M5" } {
        foreach strap $straps {
          lassign $strap xlo xhi ylo yhi
          if { $x > $xlo && $x < $xhi && $edge_y($edge) >= $ylo && $edge_y($edge) <= $yhi } {
            set free 0
          }
        }
      }
      set taken($edge,$layer,$slot) [expr { !$free }]
    }
    set slot_range($edge,$layer) [list $first $last]
  }
}

# the free slot nearest to x on any of the layers given
proc take_slot { edge layers x } {
  upvar taken taken slot_range slot_range track_offset track_offset slot_pitch slot_pitch
  set best {}
  foreach layer $layers {
    lassign $slot_range($edge,$layer) first last
    set centre [expr { round(($x - $track_offset($layer)) / $slot_pitch($layer)) }]
    for { set step 0 } { $step <= $last - $first } { incr step } {
      set found ""
      foreach slot [list [expr { $centre - $step }] [expr { $centre + $step }]] {
        if { $slot >= $first && $slot <= $last && !$taken($edge,$layer,$slot) } {
          set found $slot
          break
        }
      }
      if { $found != "" } {
        set slot_x [expr { $track_offset($layer) + $found * $slot_pitch($layer) }]
        if { $best == "" || abs($slot_x - $x) < abs([lindex $best 2] - $x) } {
          set best [list $layer $found $slot_x]
        }
        break
      }
    }
  }
  if { $best == "" } {
    utl::error FLW 831 "no pin slot left on the $edge edge"
  }
  set taken($edge,[lindex $best 0],[lindex $best 1]) 1
  return $best
}

proc put_pin { name edge layers x } {
  upvar taken taken slot_range slot_range track_offset track_offset slot_pitch slot_pitch \
    pin_size pin_size edge_y edge_y
  lassign [take_slot $edge $layers $x] layer slot slot_x
  place_pin -pin_name $name -layer $layer -location [list $slot_x $edge_y($edge)] \
    -pin_size $pin_size($layer) -force_to_die_boundary
}

set span [expr { $span_urx - $span_llx }]
proc fraction { share } {
  upvar span_llx span_llx span span
  return [expr { $span_llx + $share * $span }]
}

# clock first, at the north centre
put_pin clk_port north {M5} [fraction 0.5]

# Bit k of every wide bus stands at the same x on both edges, so that each
# bit runs straight through the bank row (macro m holds bits 64m to 64m+63).
set bit_pitch [expr { $span / 518.0 }]
set bus_layer [dict create lane_rx_data M3 lane_tx_data M5 fab_rx_data M3 fab_tx_data M3 \
  pool_spill_data M5 pool_refill_data M5]
set placed [dict create clk_port 1]
for { set bit 0 } { $bit < 518 } { incr bit } {
  dict for {bus layer} $bus_layer {
    set name "$bus\[$bit\]"
    if { [$block findBTerm $name] == "NULL" } {
      continue
    }
    set edge [expr { [string match lane_* $bus] ? "south" : "north" }]
    put_pin $name $edge [list $layer] [expr { $span_llx + ($bit + 0.5) * $bit_pitch }]
    dict set placed $name 1
  }
}

# scan ports of chain i over the eighth of the width that the chain covers
for { set chain 0 } { $chain < 8 } { incr chain } {
  foreach port {test_scan_in test_scan_out} {
    put_pin "$port\[$chain\]" north {M3 M5} [fraction [expr { ($chain + 0.5) / 8.0 }]]
    dict set placed "$port\[$chain\]" 1
  }
}

# The transmit sideband and the pool controls go east, over the macro that
# holds the sideband of an entry. The rest gather around the centre.
set control_share {
  fab_tx_* 0.93 pool_* 0.86 fab_rx_* 0.60 fab_link_up 0.60 cfg_* 0.40 sts_* 0.66
  test_* 0.34 tck 0.47 rst_port_n 0.53 lane_rx_* 0.45 lane_tx_* 0.55
}
set controls {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND" } {
    lappend controls [$bterm getName]
  }
}
set controls [lsort -dictionary $controls]
foreach name $controls {
  if { [dict exists $placed $name] } {
    continue
  }
  set share ""
  dict for {pattern value} $control_share {
    if { [string match $pattern $name] } {
      set share $value
      break
    }
  }
  if { $share == "" } {
    utl::error FLW 832 "no place for port $name"
  }
  set edge [expr { [string match lane_* $name] ? "south" : "north" }]
  put_pin $name $edge {M3 M5} [fraction $share]
}

set counts [dict create]
foreach name $controls {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [expr { [$box yMin] == [$die yMin] ? "south" : "north" }]
      dict incr counts "$edge [[$box getTechLayer] getName]"
    }
  }
}
dict for {key count} $counts {
  utl::info FLW 833 "Pins on the $key: $count"
}
