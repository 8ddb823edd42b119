# Partition ECO on the routed database, one timing mode a session (the timer
# holds one set of constraints at a time). Run through the flow's 'run'
# target with ECO_MODE (shift or func), ECO_INPUT and ECO_OUTPUT (databases
# in the results folder). Each session routes what it changed, since a
# later session's incremental global route sees only its own changes.
#
# The sign-off run of run port-6 found, on the routed partition:
# - scan shift: hold misses of up to -267 ps at SS (411 endpoints at FF),
#   from the wrapper's registers on the raw tck tree into the core's
#   registers behind the clock multiplexer, and -139 ps at test_wso; the
#   flow repairs hold in the functional constraints only;
# - the eight test_scan_in ports reach their chains' first scan inputs with
#   no buffer, since the chains are stitched after the ports are buffered;
# - func: setup -21.6 ps at ten bank write-data pins, hold -8.7 ps at FF on
#   262 endpoints (configuration inputs), and eight pins over the slew limit.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/checks.tcl

set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

# the mode's own constraints, with port budgets at the tree's mean arrival
set ::clock_tree_built 1
file copy -force $::env(PORT_CONSTRAINTS)/$mode.sdc $::env(RESULTS_DIR)/eco_$mode.sdc
load_design $input eco_$mode.sdc
set_propagated_clock [all_clocks]

remove_fillers
global_route -start_incremental
estimate_parasitics -placement

switch $mode {
  shift {
    # a buffer at each scan input port, beside the port
    set master [lindex [get_lib_cells BUFx2_ASAP7_75t_R] 0]
    foreach port [get_ports test_scan_in*] {
      set name [get_name $port]
      set bterm [[ord::get_db_block] findBTerm $name]
      set net [get_nets [[$bterm getNet] getName]]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if { [llength $loads] == 0 } {
        continue
      }
      regsub -all {[\[\]]} $name _ stem
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
      set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] \
        -buffer_name eco_port_${stem} -net_name eco_port_${stem}
    }
    estimate_parasitics -placement
    repair_timing -hold -hold_margin 0 -verbose
  }
  func {
    repair_design
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
    repair_timing -hold -hold_margin 0 -verbose
  }
  default {
    utl::error FLW 830 "unknown ECO mode $mode"
  }
}

detailed_placement
check_legal_placement
global_route -end_incremental
global_connect
check_supplies

estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# An ECO's detailed route can find no access point on a bank macro pin
# whose old wire stays (DRT-1231 on raddr_in[3] of bank 5 in run port-6):
# the nets on the macros' signal pins are routed again, on their guides.
set rerouted 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "ECO: wires taken off $rerouted nets at the macros' pins"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_${mode}_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies

orfs_write_db $::env(RESULTS_DIR)/$output
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $output].sdc
