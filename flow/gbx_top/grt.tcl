# The top's global route. The flow's own step ends in an incremental route
# (after its power recovery) that takes no -allow_congestion and stops on
# the overflow that the first pass leaves to detailed routing (GRT-0116 in
# run top-3), so the top routes globally here: the tree's non-default rules
# off (flow/common/grt_pre.tcl), pin access, one global route with the level's
# arguments, and the guides and database that detailed routing reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_COMMON)/grt_pre.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
