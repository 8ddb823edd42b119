source $::env(FLOW_LEVEL)/outline.tcl

# partitions in port order along the south edge
for {set p 0} {$p < 4} {incr p} {
  place_macro -macro_name u_port$p -location [list $port_x($p) $port_y] -orientation R0 -exact
}

# pool: the 256x256 pair faces the datapath between them, the 256x32 stands east
set wide {}
set narrow {}
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 { lappend wide [$inst getName] }
    fakeram7_256x32  { lappend narrow [$inst getName] }
  }
}
set wide [lsort -dictionary $wide]
if {[llength $wide] != 2 || [llength $narrow] != 1} {
  error "expected two fakeram7_256x256 and one fakeram7_256x32, found $wide $narrow"
}

set master [[ord::get_db] findMaster fakeram7_256x256]
set wide_width [ord::dbu_to_microns [$master getWidth]]
set wide_height [ord::dbu_to_microns [$master getHeight]]
set pool_y [expr {floor(($core_top - $pool_north_gap - $wide_height) / 0.048) * 0.048}]

# pin edges stand 12 nm from an M5 track, so that every M4 pin gets an
# on-track via just outside the macro
set west_x [expr {floor(($pool_centre - $pool_gap / 2.0) / 0.048) * 0.048 - $wide_width}]
set east_x [expr {ceil(($pool_centre + $pool_gap / 2.0 - 0.024) / 0.048) * 0.048 + 0.024}]
place_macro -macro_name [lindex $wide 0] -location [list $west_x $pool_y] -orientation MY -exact
place_macro -macro_name [lindex $wide 1] -location [list $east_x $pool_y] -orientation R0 -exact

set master [[ord::get_db] findMaster fakeram7_256x32]
set narrow_height [ord::dbu_to_microns [$master getHeight]]
set narrow_x [expr {ceil(($east_x + $wide_width + 4.3) / 0.048) * 0.048 + 0.024}]
set narrow_y [expr {$pool_y + $wide_height - $narrow_height}]
place_macro -macro_name [lindex $narrow 0] -location [list $narrow_x $narrow_y] -orientation R0 -exact
