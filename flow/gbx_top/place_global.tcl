source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/scan.tcl

# The top's own registers close each chain, from u_port3's scan output to
# the top's anchor, in balanced segments ordered by place.
set anchors [scan_find_anchors $::env(SCAN_TOP_ANCHORS) $::env(SCAN_CHAINS)]
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}
set sizes {}
for {set i 0} {$i < $::env(SCAN_CHAINS)} {incr i} {
  lappend sizes [expr {[llength $cells] / $::env(SCAN_CHAINS) + ($i < [llength $cells] % $::env(SCAN_CHAINS))}]
}
set groups [scan_split $cells $sizes]

for {set i 0} {$i < $::env(SCAN_CHAINS)} {incr i} {
  set segment [lindex $groups $i]
  # a chain must not end on a synchronizer's first stage
  if {[llength $segment] > 1 && [regexp $::env(SCAN_SYNC_FIRST) [[lindex $segment end] getName]]} {
    set segment [lreplace $segment end-1 end [lindex $segment end] [lindex $segment end-1]]
  }
  set anchor [lindex $anchors $i]
  scan_thread [[$anchor findITerm A] getNet] $segment $anchor
  $anchor setDoNotTouch 0
}
utl::info FLW 851 "Scan: [llength $cells] top registers in segments of $sizes"

estimate_parasitics -placement
check_constrained
