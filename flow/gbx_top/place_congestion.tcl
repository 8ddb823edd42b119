# The placed top's global route, for judging a placement before the tree
# step: one global route of the placed database with the level's arguments
# (the tree is not built, so clock nets route as signals), its overflow, and
# the congestion report's overflow summed over 25 um windows, the ten worst
# listed with the nets that cross them most. Nothing is written back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set report $::env(REPORTS_DIR)/congestion_place.rpt
pin_access
global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS)

set window 25.0
set windows [dict create]
set nets [dict create]
set total 0
set in [open $report]
set kind ""
set sources {}
set overflow 0
while {[gets $in line] >= 0} {
  if {[regexp {violation type: (\S+)} $line -> kind]} continue
  if {[regexp {srcs: (.*)} $line -> list]} { set sources $list; continue }
  if {[regexp {overflow:(\d+)} $line -> overflow]} continue
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\)} $line -> x y]} {
    set key [format "%s x %d y %d" $kind [expr {int($x / $window) * int($window)}] [expr {int($y / $window) * int($window)}]]
    dict incr windows $key $overflow
    incr total $overflow
    foreach source $sources {
      regsub {^net:} $source {} name
      regsub {\\?\[.*} $name {} name
      dict incr nets "$key|$name" $overflow
    }
  }
}
close $in
puts [format "Placement congestion: %d tracks of overflow in the report" $total]
set ranked [lsort -stride 2 -index 1 -integer -decreasing $windows]
foreach {key value} [lrange $ranked 0 19] {
  set top {}
  dict for {pair count} $nets {
    lassign [split $pair |] window name
    if {$window eq $key} { lappend top $name $count }
  }
  set top [lrange [lsort -stride 2 -index 1 -integer -decreasing $top] 0 7]
  puts [format "  %-28s %6d   %s" $key $value $top]
}
