# clocks
create_clock -name clk_port -period 941.2 [get_ports clk_port]
create_clock -name clk_fab -period 2000 [get_ports clk_fab]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# memory test
# The clock muxes pass clk_port and clk_fab to their registers.
set_case_analysis 0 [get_ports test_mode]
# Scan flops and clock gates work in their functional state.
set_case_analysis 0 [get_ports test_scan_en]

# The test register and the wrappers hold the MBIST instruction for the whole
# test, so their reset stays released.
set_case_analysis 1 [get_ports test_wrstn]

# partition views

# The copies' views are written with test_mode and test_scan_en free, so most
# pins carry arcs of both clocks. With both low, the datapath, pool,
# configuration and status pins work on clk_port alone, and the scan pins
# only on tck in the test modes, so the other clock's arcs are disabled.
foreach copy [get_cells u_port*] {
  foreach edge [get_timing_edges -from [get_pins -of_objects $copy -filter "name == tck"]] {
    set pin [get_property [get_property $edge to_pin] name]
    if { ![string match test_* $pin] } {
      # datapath, pool, configuration and status pins run on clk_port here
      set_disable_timing -from tck -to $pin $copy
    }
  }
  foreach edge [get_timing_edges -from [get_pins -of_objects $copy -filter "name == clk_port"]] {
    set pin [get_property [get_property $edge to_pin] name]
    if { [string match {test_scan_[io]*} $pin] } {
      # the chains shift on tck only, in the test modes
      set_disable_timing -from clk_port -to $pin $copy
    }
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

# lane interface
set lane_clock [at_mean_arrival clk_port]
set lane_inputs [get_ports -filter "direction == input" lane*]
set lane_outputs [get_ports -filter "direction == output" lane*]
set_input_delay {*}$lane_clock -max 330 $lane_inputs
set_input_delay {*}$lane_clock -min 0 $lane_inputs
set_output_delay {*}$lane_clock -max 330 $lane_outputs
set_output_delay {*}$lane_clock -min 0 $lane_outputs

# fabric interface
set fabric_clock [at_mean_arrival clk_port]
set fabric_inputs [get_ports -filter "direction == input" fab*]
set fabric_outputs [get_ports -filter "direction == output" fab*]
set_input_delay {*}$fabric_clock -max 520 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 520 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# AHB-Lite and its reset
set ahb_clock [at_mean_arrival clk_fab]
set ahb_inputs [get_ports -filter "direction == input" {ahb_* rst_fab_n}]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$ahb_clock -max 900 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 900 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0 $ahb_outputs

# test access
set test_clock [at_mean_arrival tck]
set test_inputs [get_ports -filter "direction == input" test_*]
set test_outputs [get_ports -filter "direction == output" test_*]
set_input_delay {*}$test_clock -max 3000 $test_inputs
set_input_delay {*}$test_clock -min 0 $test_inputs
set_output_delay {*}$test_clock -max 3000 $test_outputs
set_output_delay {*}$test_clock -min 0 $test_outputs

# datapath reset

# rst_port_n is asserted at any time and released through the reset
# synchronizer. The path is bounded to one clk_port period and not held.
set_max_delay -ignore_clock_latency 941.2 -from [get_ports rst_port_n]
set_false_path -hold -from [get_ports rst_port_n]

# configuration handshake

# The request synchronizer into clk_port and the acknowledge and automatic
# request synchronizers into clk_fab are bounded to one clk_port period and
# not held.
set config_syncs [get_pins {u_cfg.u_sync_request.stage[0]*/D u_cfg.u_sync_ack.stage[0]*/D u_cfg.u_sync_auto.stage[0]*/D}]
set_max_delay -ignore_clock_latency 941.2 -to $config_syncs
set_false_path -hold -to $config_syncs

# The AHB reset, timed against clk_fab at its pin, also enters a synchronizer
# into clk_port. The path is bounded to one clk_fab period with its input
# delay and not held.
set_max_delay -ignore_clock_latency 2000 -from [get_ports rst_fab_n] -to [get_pins {u_cfg.u_sync_fab_reset.stage[0]*/D}]
set_false_path -hold -from [get_ports rst_fab_n] -to [get_pins {u_cfg.u_sync_fab_reset.stage[0]*/D}]

# The copy holds still from the request until the acknowledge, and clk_port
# loads it two synchronizer stages after the request. The paths are bounded to
# one clk_port period and not held.
set_max_delay -ignore_clock_latency 941.2 -from [get_cells {u_cfg.copy[*}] -to [get_pins {u_cfg.applied[*/D}]
set_false_path -hold -from [get_cells {u_cfg.copy[*}] -to [get_pins {u_cfg.applied[*/D}]

# status copy

# The counter request, link and port reset synchronizers into clk_fab are
# bounded to one clk_fab period, and the counter acknowledge synchronizer
# into clk_port to one clk_port period; none is held (as in func).
set status_syncs [get_pins {u_sts.u_sync_request.stage[0]*/D g_link_up[*].u_sync_link_up.stage[0]*/D u_sync_port_reset.stage[0]*/D}]
set_max_delay -ignore_clock_latency 2000 -to $status_syncs
set_false_path -hold -to $status_syncs
set ack_sync [get_pins {u_sts.u_sync_ack.stage[0]*/D}]
set_max_delay -ignore_clock_latency 941.2 -to $ack_sync
set_false_path -hold -to $ack_sync

# The snapshot and its port number hold still from the request until the
# acknowledge, and clk_fab takes them two synchronizer stages after the
# request, through the copy registers and their clock gates. The paths are
# bounded to one clk_fab period and not held.
set_max_delay -ignore_clock_latency 2000 -from [get_cells u_sts.snapshot*] -to [get_clocks clk_fab]
set_false_path -hold -from [get_cells u_sts.snapshot*] -to [get_clocks clk_fab]

# pool MBIST

# The start synchronizer into clk_port and the acknowledge, done and fail
# synchronizers into tck are bounded to one clk_port period and not held.
set mbist_syncs [get_pins {u_test.u_sync_run.stage[0]*/D u_test.u_sync_ack.stage[0]*/D u_test.u_sync_done.stage[0]*/D u_test.g_fail[*].u_sync_fail.stage[0]*/D}]
set_max_delay -ignore_clock_latency 941.2 -to $mbist_syncs
set_false_path -hold -to $mbist_syncs

# scan chains

# Scan inputs are sampled only with test_scan_en high, when every register
# runs on tck and the shift mode times the chains. Here the chain links, which
# cross between tck, clk_port and clk_fab, are bounded to one tck period and
# not held. The copies' scan inputs are such links too: inside a copy they
# reach only the SI pins of its chains, and the copies' views hold them
# against the scan registers behind each copy's clock multiplexer, which
# here run on clk_port (run top-4's tree step: -460 ps against tck's mean
# arrival at the top's raw tck registers).
set scan_links [get_pins {*/SI u_port*/test_scan_in*}]
set_max_delay -ignore_clock_latency 10000 -to $scan_links
set_false_path -hold -to $scan_links

# The top's chain ends reach the scan outputs, bounded and not held as above.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks {clk_port clk_fab}] -to [get_ports test_scan_out*]
set_false_path -hold -from [get_clocks {clk_port clk_fab}] -to [get_ports test_scan_out*]
