set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr { double([$core xMin]) / $dbu }]
set core_lly [expr { double([$core yMin]) / $dbu }]
set core_urx [expr { double([$core xMax]) / $dbu }]
set core_ury [expr { double([$core yMax]) / $dbu }]

# bank row, macro m holding bits [64m+63:64m] of an entry, from west to east
set bank [lsort -dictionary [lmap inst [find_macros] { $inst getName }]]
if { [llength $bank] != 9 } {
  utl::error FLW 821 "expected nine bank macros, found [llength $bank]"
}

# The row's base lies on a multiple of 2.16 um, where cell rows (0.27 um) and
# M4 tracks (0.048 um) meet, so that every macro pin sits on a track. The
# south band holds the receive window and the transmit unpack and output.
set south_band 50.8
set bank_y [expr { 2.16 * round(($core_lly + $south_band) / 2.16) }]

# Pairs face each other over a shared channel (MY has its pins on the east
# edge, R0 on the west) and stand back to back between pairs. The first
# macro is flush with the core's west edge, so that no narrow row is left
# there without taps. The last macro faces the channel at the east edge.
set site 0.054
set macro_width 8.36
set back [expr { $site * ceil($macro_width / $site) }]
set channel 11.34
set x $core_llx
foreach name $bank orient {MY R0 MY R0 MY R0 MY R0 MY} {
  place_macro -macro_name $name -location [list $x $bank_y] -orientation $orient -exact
  if { $orient == "MY" } {
    set x [expr { $x + $back + $channel }]
  } else {
    set x [expr { $x + $back }]
  }
}

# legality: inside the core, no overlap, pins on M4 tracks, each pin edge
# facing a channel with room for about five hold buffers a macro input
set min_channel 8.0
set boxes {}
foreach name $bank {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 822 "macro $name lies outside the core"
  }
  foreach other $boxes {
    if { [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
      && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax] } {
      utl::error FLW 823 "macro $name overlaps another macro"
    }
  }
  lappend boxes $box
  if { [$box yMin] % round(0.048 * $dbu) != 0 } {
    utl::error FLW 824 "macro $name pins are off the M4 tracks"
  }
  if { [lsearch -exact {R0 MY} [$inst getOrient]] < 0 } {
    utl::error FLW 825 "macro $name has orientation [$inst getOrient]"
  }
  if { [$inst getPlacementStatus] != "FIRM" && [$inst getPlacementStatus] != "LOCKED" } {
    $inst setPlacementStatus FIRM
  }
}
for { set m 0 } { $m < 9 } { incr m 2 } {
  set box [lindex $boxes $m]
  set next [expr { $m < 8 ? [[lindex $boxes [expr { $m + 1 }]] xMin] : [$core xMax] }]
  if { ($next - [$box xMax]) < round($min_channel * $dbu) } {
    utl::error FLW 826 "the channel east of [lindex $bank $m] is too narrow"
  }
}
utl::info FLW 827 "Bank row at y [format %.2f $bank_y] um, [llength $bank] macros placed"
