source $::env(FLOW_COMMON)/checks.tcl

# port budgets move to the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

# pool macros at the registers' mean arrival, from BUFx4f chains
# The top's registers talk to the copies' registers, whose clock comes the
# block's insertion delay (its Liberty view) after the copies' clock pins.
# The ungated registers come to that arrival by buffers at their tree's root,
# and each clock gate is moved up the tree so that its registers come to it
# too (run top-3: the builder hung the pool's three bus gates on leaves and
# their registers came 260 ps after the others).
set insertion [liberty_insertion_delay $::env(PORT_LIB_SLOW_FILE) clk_port]
delay_register_root clk_port_core gbx_port clk_port $insertion BUFx4f_ASAP7_75t_L 10
retap_gated_clocks clk_port_core [block_register_arrival gbx_port clk_port $insertion] \
  BUFx4f_ASAP7_75t_L 10 60

attach_macro_clocks clk_port 0 BUFx4f_ASAP7_75t_L

# Shift paths get hold repair with the functional clock tree. The scan enable
# itself is a tck input held by case analysis at sign-off, so it is left out.
set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
unset_case_analysis $scan_enable
set_false_path -from $scan_enable

# hold repair may use the kit's hold buffers, which the platform's list bars
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -clock clk_port -include_internal_latency -digits 1
repair_timing_helper
detailed_placement
check_legal_placement
global_connect
check_supplies

estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/cts_worst.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 \
  > $::env(REPORTS_DIR)/cts_hold.rpt
