# Every register outside the tck domain becomes a scan flop before the
# constraints are read, so that the exceptions bind to the flops that the
# layout keeps. The scan inputs loop to the flops' own outputs until the
# chains are stitched after global placement.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)

source $::env(FLOW_COMMON)/scan.tcl
scan_swap

write_verilog $::env(RESULTS_DIR)/1_2_yosys.v
