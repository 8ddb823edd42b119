source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_LEVEL)/static_nets.tcl

# slew and load after the setup repair's buffers
repair_electrical "timing repair"

check_legal_placement
global_connect
check_setup -verbose -unconstrained_endpoints -no_clock

report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/place_worst.rpt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 \
  > $::env(REPORTS_DIR)/place_endpoints.rpt
