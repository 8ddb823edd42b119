# clocks
create_clock -name tck -period 10000 [get_ports tck]
# clk_port may run during test. The copies' clock pins get it, though no path of theirs is timed on it.
create_clock -name clk_port -period 941.2 [get_ports clk_port]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift
# The clock muxes pass tck to every register.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports test_scan_en]

# partition views

# The copies' views carry arcs of clk_port beside those of tck, but their own
# clock muxes pass tck to every register here, so the clk_port arcs are disabled.
foreach copy [get_cells u_port*] {
  foreach edge [get_timing_edges -from [get_pins -of_objects $copy -filter "name == clk_port"]] {
    # every register of the copy is on tck here
    set_disable_timing -from clk_port -to [get_property [get_property $edge to_pin] name] $copy
  }
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the pool macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" fab*]

# The scan registers' data inputs are not sampled here: test_scan_en holds
# every SE pin at 1 (each is driven from test_scan_en through buffers only,
# make scan-enable-proof), so each scan register takes its SI. The kit's scan
# flop still carries setup and hold checks on D with no condition, and those
# checks are not timed here. In run port-11's tree step the shift session put
# two HB4 cells (256 ps at SS) on fab_tx_data[452] to
# u_tx.u_input.beat_data[452]/D, a functional input path, which then missed
# setup at SS by 113 ps.
set scan_data [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*"] -filter "name == D"]
if { [llength $scan_data] > 0 } {
  set_false_path -to $scan_data
}

# The copies' views carry, on their functional inputs, the checks of the
# registers behind them against tck, which the capture mode needs. In shift
# those are scan data inputs and clock gate enables only (make
# port-input-proof), which the partition's own shift constraints cut, so they
# are cut here too. In run top-8's tree step the shift session otherwise held
# 3,499 of the 4,087 endpoints under its margin at the copies' functional
# inputs (lane_rx_data and fab_tx_data most) and added 5,313 hold buffers.
set copy_data {}
foreach pin [get_pins -of_objects [get_cells u_port*] -filter "direction == input"] {
  if { ![regexp {/(test_|tck|clk_|rst_)} [get_full_name $pin]] } {
    lappend copy_data $pin
  }
}
if { [llength $copy_data] > 0 } {
  set_false_path -to $copy_data
}

# transition limit
# The copies' views carry no transition limit on their pins, and the partition
# was closed with a buffer driving each input, so the library's 320 ps holds at
# every pin here, the copies' inputs included.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl

# every port against tck, the tester's clock
set test_clock [at_mean_arrival tck]
set_input_delay {*}$test_clock -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$test_clock -min 0 [all_inputs -no_clocks]
set_output_delay {*}$test_clock -max 3000 [all_outputs]
set_output_delay {*}$test_clock -min 0 [all_outputs]
