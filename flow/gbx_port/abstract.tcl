set corner $::env(ABSTRACT_CORNER)
set output $::env(WORK_HOME)/abstract
set library_lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
foreach library [concat $::env([dict get $library_lists $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb

# The views are timed without the ports' driving cells, which
# write_timing_model would count into every arc, and without the general
# derates, which the top applies to the partition as a whole.
set source [open $::env(RESULTS_DIR)/3_place.sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set sdc_file $output/gbx_port_$corner.sdc
set sdc [open $sdc_file w]
foreach line [split $text "\n"] {
  if { ![regexp {^\s*set_driving_cell\s} $line] } {
    puts $sdc $line
  }
}
close $sdc
read_sdc $sdc_file
unset_timing_derate

# the top's 5% on the partition and these 5% give the macros their 10%
set_timing_derate -early 0.95 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.05 -cell_delay [get_lib_cells */fakeregfile_128x64]

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
report_wns -digits 1

write_timing_model -library_name gbx_port_$corner -cell_name gbx_port $output/gbx_port_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $output/gbx_port.lef
}
