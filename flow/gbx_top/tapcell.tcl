source $::env(FLOW_LEVEL)/outline.tcl

# rows stop 2 um short of the pool macros and a row short of the partitions
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# no rows in the channels or beside the outer copies: every segment next to
# the partitions that lies wholly in a gap between them, or beyond them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set low [expr {round(($port_y - 2.16) * $dbu)}]
set high [expr {round(($port_y + $port_height + 2.16) * $dbu)}]
set spans {}
for {set p 0} {$p < 4} {incr p} {
  lappend spans [list [expr {round($port_x($p) * $dbu)}] [expr {round(($port_x($p) + $port_width) * $dbu)}]]
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $low || [$box yMin] >= $high} continue
  set beside 1
  foreach span $spans {
    if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} { set beside 0 }
  }
  if {$beside} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "removed $removed row segments beside the partitions"

# rows that overlap a box lose the sites inside it, each split into a west
# and an east part
proc cut_rows_across {block low high bottom top} {
  set split 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box yMax] > $top} continue
    if {[$box xMax] <= $low || [$box xMin] >= $high} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    odb::dbRow_destroy $row
    set west_sites [expr {($low - $x) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$x + int(ceil(double($high - $x) / $site_width)) * $site_width}]
    set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width
    }
    incr split
  }
  return $split
}

# The band under the 256x256 pair holds no rows, to keep it for the buses
# that cross the pool. Otherwise the placer pulls the logic that serves both
# macros in under them, and global routing overflows where its nets turn up
# the pin edges. The cut reaches 3.5 um past the pin edges.
set pair {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} { lappend pair [$inst getBBox] }
}
set margin [expr {round(2 * $x_grid * $dbu)}]
set cut_low [expr {min([[lindex $pair 0] xMin], [[lindex $pair 1] xMin]) - $margin}]
set cut_high [expr {max([[lindex $pair 0] xMax], [[lindex $pair 1] xMax]) + $margin}]
set cut_bottom [expr {round(($port_y + $port_height) * $dbu)}]
set cut_top [expr {min([[lindex $pair 0] yMin], [[lindex $pair 1] yMin])}]
# The lowest TOP_FABRIC_BAND_ROWS rows above the copies' row halo stay, as the
# fabric band (fabric_band.tcl): they hold the port buffers of the fabric
# pins over the pair and, under the blockage drawn after the taps, no other
# cell.
set band_bottom [expr {$cut_bottom + round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_top [expr {$band_bottom + $::env(TOP_FABRIC_BAND_ROWS) * $site_height}]
puts "cut [cut_rows_across $block $cut_low $cut_high $band_top $cut_top] rows under the pool"

# The cut widens at the band's two lower corners, to keep the cells back
# from the mouths where the spill and refill buses turn between the band and
# the copies. In run top-11 the placement, tree and hold repairs packed the
# rows there to 75 to 100% of their area after the global route's repair,
# the global route left 61 congestion markers within 8 um of the east cut
# edge and 12 um of the copies, and detailed routing ended with 3 shorts at
# (331, 130) um among those cells. The rows go rather than a blockage over
# them, which would hold their end caps.
set corner_width [expr {round(8.0 * $dbu)}]
set corner_top [expr {$cut_bottom + round(12.0 * $dbu)}]
puts "cut [cut_rows_across $block [expr {$cut_low - $corner_width}] $cut_low $cut_bottom $corner_top] rows at the west corner of the band"
puts "cut [cut_rows_across $block $cut_high [expr {$cut_high + $corner_width}] $cut_bottom $corner_top] rows at the east corner of the band"

# the rows left between the corners, under the pair, are the fabric band
set named 0
foreach band_row [$block getRows] {
  set box [$band_row getBBox]
  if {[$box yMin] < $band_bottom || [$box yMax] > $band_top} continue
  if {[$box xMin] < $cut_low || [$box xMax] > $cut_high} continue
  set site [$band_row getSite]
  set orient [$band_row getOrient]
  lassign [$band_row getOrigin] x y
  set sites [$band_row getSiteCount]
  set spacing [$band_row getSpacing]
  set name [$band_row getName]
  odb::dbRow_destroy $band_row
  odb::dbRow_create $block ${name}_fabric_band $site $x $y $orient HORIZONTAL $sites $spacing
  incr named
}
if {$named != $::env(TOP_FABRIC_BAND_ROWS)} {
  utl::error FLW 896 "fabric band: $named rows under the pool pair for TOP_FABRIC_BAND_ROWS $::env(TOP_FABRIC_BAND_ROWS)"
}
puts [format "fabric band: %d rows from %.3f to %.3f um between %.3f and %.3f um" $named \
  [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}] \
  [expr {$cut_low / double($dbu)}] [expr {$cut_high / double($dbu)}]]

# A sliver of core between a pool macro and the core edge, narrower than
# the strap pitch, holds no rows and no cells: the pool grid's 2 um halo
# leaves the rails next to the macro without vias over its width, so they
# would be fed only from their ends. In run top-11 the row above pool macro
# 1 dropped 3.62% (VDD) and 2.75% (VSS) at clkbuf_macro_2_2 against 1.4%.
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set pitch [expr {round($strap_pitch * $dbu)}]
set slivers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "gbx_port"} continue
  set box [$inst getBBox]
  set low [expr {max([$core xMin], [$box xMin] - $halo)}]
  set high [expr {min([$core xMax], [$box xMax] + $halo)}]
  foreach {bottom top} [list [$core yMin] [$box yMin] [$box yMax] [$core yMax]] {
    if {$top - $bottom <= 0 || $top - $bottom >= $pitch} continue
    odb::dbBlockage_create $block $low $bottom $high $top
    cut_rows_across $block $low $high $bottom $top
    puts [format "sliver of %.3f um beside %s blocked" [expr {($top - $bottom) / double($dbu)}] [$inst getName]]
    incr slivers
  }
  set bottom [expr {max([$core yMin], [$box yMin] - $halo)}]
  set top [expr {min([$core yMax], [$box yMax] + $halo)}]
  foreach {low high} [list [$core xMin] [$box xMin] [$box xMax] [$core xMax]] {
    if {$high - $low <= 0 || $high - $low >= $pitch} continue
    odb::dbBlockage_create $block $low $bottom $high $top
    cut_rows_across $block $low $high $bottom $top
    puts [format "sliver of %.3f um beside %s blocked" [expr {($high - $low) / double($dbu)}] [$inst getName]]
    incr slivers
  }
}
puts "$slivers slivers between the pool macros and the core edge"

# With TOP_POOL_EDGE_DENSITY set (percent), partial placement blockages cap
# the cell density in a 30 um column beside each side of the band, from the
# partitions up to 210 um. In run top-11 the logic that serves both macros
# stood there at 33 and 42% of the area (2 to 7% elsewhere in the strip),
# and all 244 global-route congestion markers lay in those two columns.
set edge_density $::env(TOP_POOL_EDGE_DENSITY)
if {$edge_density > 0} {
  set column [expr {round(30.0 * $dbu)}]
  set column_top [expr {round(210.0 * $dbu)}]
  foreach {low high} [list [expr {$cut_low - $column}] $cut_low $cut_high [expr {$cut_high + $column}]] {
    set blockage [odb::dbBlockage_create $block $low $cut_bottom $high $column_top]
    $blockage setMaxDensity $edge_density
  }
  puts "pool edge columns capped at $edge_density% cell density"
}

# the rows are cut already: a halo here would cut them again around the partitions
tapcell -distance 25 -halo_width_x 0 -halo_width_y 0 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)

# The fabric band takes no cell but the fabric pins' port buffers, which
# place_fabric_band puts there after global placement.
if {$::env(TOP_FABRIC_BAND_ROWS) > 0} {
  source $::env(FLOW_LEVEL)/fabric_band.tcl
  odb::dbBlockage_create $block {*}[fabric_band_box $block]
  puts "fabric band blocked for placement"
}
