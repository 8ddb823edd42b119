source $::env(FLOW_LEVEL)/outline.tcl

# The anchors stay dont_touch until the chains are stitched after global
# placement, so the nets into them stay unbuffered until then too: the
# timing-driven placement cannot buffer a net into a dont_touch cell
# (RSZ-3006).
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(SCAN_TOP_ANCHORS) [$inst getName]]} {
    [[$inst findITerm A] getNet] setDoNotTouch 1
  }
}

# M7 reservation, bands of 53 tracks in every 10 um over the whole block
# between each M9 pair's straps. The chip routes its fabric buses in them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set x [expr {$m9_offset - $m9_pitch + $m9_width / 2.0 + 0.1}]
set bands 0
while {$x < $die_width} {
  set first [expr {ceil(($x - $m7_offset) / $m7_pitch) * $m7_pitch + $m7_offset}]
  set low [expr {max(0.0, $first - $m7_pitch / 2.0)}]
  set high [expr {min($die_width, $first + ($band_tracks - 0.5) * $m7_pitch)}]
  if {$high > $low} {
    odb::dbObstruction_create $block $m7 [expr {round($low * $dbu)}] 0 \
      [expr {round($high * $dbu)}] [expr {round($die_height * $dbu)}]
    incr bands
  }
  set x [expr {$x + $m9_pitch}]
}
puts "M7 reservation: $bands bands"
