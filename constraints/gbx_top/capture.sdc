# clocks
create_clock -name tck -period 10000 [get_ports tck]
# clk_port may run during test. The copies' clock pins get it, though no path of theirs is timed on it.
create_clock -name clk_port -period 941.2 [get_ports clk_port]

# The clk_port and clk_fab domains take tck through clock muxes of their own,
# so each side is a clock of its own with its own tree.
create_generated_clock -name tck_port -source [get_ports tck] -combinational [get_pins u_clock_mux_port.u_mux/Y]
create_generated_clock -name tck_fab -source [get_ports tck] -combinational [get_pins u_clock_mux_fab.u_mux/Y]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan capture
# The clock muxes pass tck to every register.
set_case_analysis 1 [get_ports test_mode]
# Scan flops take their functional inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports test_scan_en]

# Every capture pulse clocks both domains, so the paths between them (the
# configuration and status handshakes) are timed between tck_port and tck_fab
# like any other.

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
