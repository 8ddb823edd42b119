# Scan-shift hold repair after the clock tree, in a session of its own with
# the shift mode's constraints (the timer holds one set of constraints at a
# time), ahead of global routing. Run through the flow's 'run' target with
# SHIFT_SDC (the level's shift constraints), SHIFT_INPUT and SHIFT_OUTPUT
# (databases in the results folder) and SHIFT_HOLD_MARGIN (ps).
#
# The sign-off run of run port-6 found, on the routed partition:
# - scan shift: hold misses of up to -267 ps at SS (411 endpoints at FF),
#   from the wrapper's registers on the raw tck tree into the core's
#   registers behind the clock multiplexer, and -139 ps at test_wso, since
#   the flow repaired hold in the functional constraints only;
# - the eight test_scan_in ports reached their chains' first scan inputs
#   with no buffer, since the chains are stitched after the ports are
#   buffered.
# Both are mended here, before routing, instead of by an ECO on the routed
# database. At the top, run top-3's tree step repaired shift paths in the
# functional constraints with the scan enable free, where the copies' scan
# inputs were held against tck's mean arrival at the top's raw tck
# registers only (-523 ps at u_port0/test_scan_in[0]); here they are held
# against the mean arrival of shift, when every register runs on tck.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/checks.tcl

set input $::env(SHIFT_INPUT)
set output $::env(SHIFT_OUTPUT)
set margin $::env(SHIFT_HOLD_MARGIN)

# the shift mode's constraints, with port budgets at the tree's mean arrival
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/shift_sdc.tcl
write_shift_flow_sdc $::env(SHIFT_SDC) $::env(RESULTS_DIR)/4_2_shift.sdc
load_design $input 4_2_shift.sdc
set_propagated_clock [all_clocks]

# the kit's hold buffers, as in the tree step (cts_post.tcl)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

# a buffer at each scan input port, beside the port
set master [lindex [get_lib_cells BUFx2_ASAP7_75t_R] 0]
set buffered 0
foreach port [get_ports test_scan_in*] {
  set name [get_name $port]
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [get_nets [[$bterm getNet] getName]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if { [llength $loads] == 0 } {
    utl::error FLW 840 "scan input $name drives no pin"
  }
  if { [llength $loads] == 1 && [regexp {^BUF} [get_property [get_cells -of_objects $loads] ref_name]] } {
    # already buffered
    continue
  }
  regsub -all {[\[\]]} $name _ stem
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] \
    -buffer_name shift_port_${stem} -net_name shift_port_${stem}
  incr buffered
}
puts "Shift: $buffered scan input ports buffered"

estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $margin -verbose
detailed_placement
check_legal_placement
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_wns -digits 1
report_checks -path_delay min -group_path_count 10 -digits 1 \
  > $::env(REPORTS_DIR)/cts_shift_hold.rpt

orfs_write_db $::env(RESULTS_DIR)/$output
