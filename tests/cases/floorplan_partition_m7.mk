# The partition's flow settings with signals allowed on M7, which the chip
# reserves above the partitions. scripts/check_floorplan.tcl must fail on it:
#   PORT_CONFIG=tests/cases/floorplan_partition_m7.mk openroad -exit -no_splash scripts/check_floorplan.tcl
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/gbx_port/config.mk

export MAX_ROUTING_LAYER = M7
