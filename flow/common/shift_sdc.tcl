# The shift mode holds test_scan_en at 1, and OpenSTA then passes no clock
# edge through a clock gate whose SE is held at 1: the registers behind the
# gates go untimed in the flow's sessions (sign-off times them), and the
# port budgets move to another register. The flow's shift sessions therefore
# hold the scan enable at the scan flops' SE pins and at the copies'
# test_scan_en pins, and leave the gates' SE free.
proc write_shift_flow_sdc { source target } {
  set channel [open $source]
  set text [read $channel]
  close $channel
  set held {set_case_analysis 1 [get_ports test_scan_en]}
  if { [string first $held $text] < 0 } {
    utl::error FLW 860 "$source does not hold test_scan_en by case analysis"
  }
  set pins {set_case_analysis 1 [concat [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"] [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == gbx_port"] -filter "name == test_scan_en"]]}
  set channel [open $target w]
  puts -nonewline $channel [string map [list $held $pins] $text]
  close $channel
}
