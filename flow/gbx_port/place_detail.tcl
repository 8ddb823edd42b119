source $::env(FLOW_COMMON)/checks.tcl

check_legal_placement

# cells added since the grid was built (port buffers, repair) join the supplies
global_connect
check_supplies
