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

# the rows are cut already: a halo here would cut them again around the partitions
tapcell -distance 25 -halo_width_x 0 -halo_width_y 0 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
