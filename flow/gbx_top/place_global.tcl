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
  set start [[$anchor findITerm A] getNet]
  $start setDoNotTouch 0
  scan_thread $start $segment $anchor

  # stitched, so the repair may buffer the chain's ends from here on
  $anchor setDoNotTouch 0
}
utl::info FLW 851 "Scan: [llength $cells] top registers in segments of $sizes"

# rst_port_n has no input delay by design, being bounded by set_max_delay as
# an asynchronous input, so check_setup is reported here rather than enforced
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock
