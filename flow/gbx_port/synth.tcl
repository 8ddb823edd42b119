source $::env(FLOW_COMMON)/checks.tcl

# The flow has read the constraints once already, and the logger stops
# repeating a warning after a thousand, so they are read afresh in a session
# of their own.
set check_db $::env(OBJECTS_DIR)/sdc_check.odb
write_db $check_db
exec env SDC_CHECK_DB=$check_db $::env(OPENROAD_EXE) -exit -no_splash -no_init \
  $::env(FLOW_COMMON)/sdc_check.tcl >@ stdout 2>@ stderr
file delete $check_db

check_constrained
