source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/scan.tcl

# The swap replaces instances, so it runs before the constraints are read:
# exceptions read earlier would lose the registers they name.
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb
scan_swap

read_sdc $::env(RESULTS_DIR)/2_1_floorplan.sdc
source $::env(LAYER_PARASITICS_FILE)
check_constrained

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
