source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/scan.tcl

scan_stitch
estimate_parasitics -placement
check_constrained
