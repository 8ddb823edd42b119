source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SDC_CHECK_DB)

source $::env(FLOW_COMMON)/checks.tcl
check_sdc_objects $::env(CONSTRAINTS_SDC)
