source $::env(FLOW_COMMON)/checks.tcl

# pins go in after the grid, so that they keep clear of its M5 straps
source $::env(FLOW_LEVEL)/pins.tcl

check_supplies -floorplanning
