source $::env(FLOW_LEVEL)/static_nets.tcl

# The stage's SDC is the copy written at synthesis, so a limit added to the
# constraints since then reaches the repairs only from the source.
read_sdc $::env(TOP_FLOW_SDC)

# static nets first
set_dont_use $::env(DONT_USE_CELLS)
free_static_ports
estimate_parasitics -placement
report_electrical "global placement"
buffer_static_nets
