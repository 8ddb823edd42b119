# The tree's nets carry the builder's non-default rule (double spacing).
# Under overflow the global router drops that rule one net at a time and
# restarts its whole overflow loop after each (GRT-0273): run top-3 spent
# three rounds of ten iterations at the top, about 15 minutes each, and run
# port-7's partition two rounds of its incremental route after repair, about
# 10 minutes each, before they were stopped. The rule comes off every net
# before global routing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Global route: non-default rule taken off $cleared nets"
