include = "signoff/gbx_top.limits.toml"
design = "design.json"

# the stage judged: 6_final at sign-off, an earlier one while working
[vars]
stage = "6_final"

[files]
synth = "build/gbx_top/results/1_2_yosys.v"
odb = "build/gbx_top/results/$stage.odb"
gds = "build/gbx_top/results/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/model/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

# the hardened partition, placed four times
[[macro]]
name = "gbx_port"
lef = "build/gbx_port/abstract/gbx_port.lef"
gds = "build/gbx_port/results/6_final.gds"
lib = { slow = "build/gbx_port/abstract/gbx_port_slow.lib", typical = "build/gbx_port/abstract/gbx_port_typical.lib", fast = "build/gbx_port/abstract/gbx_port_fast.lib" }
model = ["rtl/gbx_port.sv", "rtl/gbx_port_mbist.sv", "rtl/gbx_wrapper.sv", "rtl/gbx_tx*.sv", "rtl/gbx_rx*.sv"]

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/gbx_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gbx_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gbx_top/mbist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gbx_top/capture.sdc"]

# the AHB reset is asserted and released in step with clk_fab, like the AHB inputs
[[timing.port]]
name = ["rst_fab_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.9]

# scan capture: every port against tck, as in scan shift
[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# scan flops and their enable come with the synthesized netlist, the chains
# with the layout
[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_out*"]
stage = "layout"
reason = "the flow swaps the registers for scan flops after synthesis and threads the chains to the RTL's anchors after global placement; the synthesized netlist's scan inputs are not yet chained, so the two netlists agree with the scan enable held low"

# datapath reset: asserted at any time, released through the synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_port_n"]
modes = ["func", "mbist"]
reason = "rst_port_n is asserted at any time and released by the two-stage reset synchronizer on clk_port"

# configuration handshake between clk_fab and clk_port
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.request"]
modes = ["func", "mbist", "capture"]
reason = "configuration request from the register file (clk_fab)"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.ack", "u_cfg.auto_request"]
modes = ["func", "mbist", "capture"]
reason = "acknowledge and the request to apply after a datapath reset, back into clk_fab"

[[crossing]]
scheme = "synchroniser"
from = ["rst_fab_n"]
to = ["u_cfg.u_sync_fab_reset.stage"]
modes = ["func", "mbist"]
reason = "the AHB reset tells the clk_port side that the register file holds its reset values"

[[crossing]]
scheme = "other"
from = ["rst_fab_n"]
modes = ["func", "mbist"]
reason = "the AHB reset is asserted and released in step with clk_fab, like the AHB inputs, so the register file, the AHB slave and the configuration request take it as a synchronous reset on clk_fab, and the counter copy as a synchronous hold"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.copy"]
modes = ["func", "mbist", "capture"]
reason = "the copy loads only while no request or acknowledge is up, and after rst_fab_n not before a request the reset cut short has been taken and answered, so it holds still from the request until clk_port has answered; clk_port, whose acknowledge holds through its reset and clears only while rst_fab_n holds the request down, loads it through a clock gate enabled by the request synchronizer"

# status copy between clk_port and clk_fab
[[crossing]]
scheme = "synchroniser"
from = ["u_sts.request", "port_reset", "u_port*.fab_link_up"]
modes = ["func", "mbist", "capture"]
reason = "counter copy request, datapath reset and each port's link state, into clk_fab"

[[crossing]]
scheme = "synchroniser"
from = ["u_sts.ack"]
modes = ["func", "mbist", "capture"]
reason = "counter copy acknowledge, back into clk_port"

[[crossing]]
scheme = "qualified"
from = ["u_sts.snapshot", "u_sts.snapshot_group"]
to = ["u_sts.g_copy[*].copy", "u_sts.g_copy[*].u_copy_gate.u_icg.ENA"]
modes = ["func", "mbist", "capture"]
reason = "the snapshot loads only while no request or acknowledge is up, and after the clk_port reset not before a request the reset cut short has been taken and answered, so it holds still from the request until clk_fab has answered; clk_fab, whose acknowledge holds through rst_fab_n, loads it through clock gates enabled by the request synchronizer"

# pool MBIST between tck and clk_port
[[crossing]]
scheme = "synchroniser"
from = ["u_test.run_request"]
modes = ["func", "mbist"]
reason = "MBIST start from the test register (tck) into the pool's engine (clk_port)"

[[crossing]]
scheme = "synchroniser"
from = ["u_test.run_ack", "u_pool.u_mbist.done", "u_pool.u_mbist.fail"]
modes = ["func", "mbist"]
reason = "start acknowledge, done and fail bits from the engine (clk_port) into the test register (tck)"

# The copies' timing views. A copy clocks its registers through its own
# clock multiplexer, which selects clk_port while test_mode is low (func and
# mbist) and tck while it is high (capture and shift); the top holds
# test_mode by case analysis in each mode. Its Liberty view, one for every
# mode, carries the arcs of both clocks on every pin, so the crossing search
# reads each copy pin as a domain of clk_port and tck together. The paths are
# of one clock in each mode: clk_port to clk_port in func and mbist, tck to
# tck in capture; slack times them so.
[[crossing]]
scheme = "other"
from = ["u_port*"]
modes = ["func", "mbist", "capture"]
reason = "a copy's outputs come from registers on clk_port in func and mbist and on tck in capture, as do the top registers that take them; the view gives each pin both clocks' arcs (see above)"

[[crossing]]
scheme = "other"
from = ["u_interface*"]
to = ["u_port*"]
modes = ["func", "mbist", "capture"]
reason = "the interface units' registers into a copy's pins run on clk_port in func and mbist and on tck in capture, as does the copy; the view gives each pin both clocks' arcs (see above)"

# The chains' last flops drive test_scan_out, which the tester reads in
# shift alone; with test_scan_en held low the port shows a functional
# register that nothing samples.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["test_scan_out"]
modes = ["func", "mbist"]
reason = "scan path from a chain's last flop to its output port, read by the tester on tck in shift only"

# AHB-Lite inputs that the slave ignores by design (the interface's table)
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "only word transfers are accepted, so the byte address within a word is not read"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "burst type and protection are ignored: each beat is taken as a single transfer"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are both transfers and IDLE and BUSY are not, so htrans[1] alone decides"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable field lies above bit 17 in the register map; writes there are ignored"

# the package bumps as supply sources, written by flow/gbx_top/bumps.tcl from
# the outline (tclsh flow/gbx_top/bumps.tcl build/gbx_port/abstract/gbx_port.lef)
[power]
sources.VDD = [
  ["M9", 18.75, 19.0], ["M9", 18.75, 25.0], ["M9", 18.75, 31.0],
  ["M9", 23.75, 19.0], ["M9", 23.75, 25.0], ["M9", 23.75, 31.0],
  ["M9", 28.75, 19.0], ["M9", 28.75, 25.0], ["M9", 28.75, 31.0],
  ["M9", 18.75, 119.0], ["M9", 18.75, 125.0], ["M9", 18.75, 131.0],
  ["M9", 23.75, 119.0], ["M9", 23.75, 125.0], ["M9", 23.75, 131.0],
  ["M9", 28.75, 119.0], ["M9", 28.75, 125.0], ["M9", 28.75, 131.0],
  ["M9", 18.75, 219.0], ["M9", 18.75, 225.0], ["M9", 18.75, 231.0],
  ["M9", 23.75, 219.0], ["M9", 23.75, 225.0], ["M9", 23.75, 231.0],
  ["M9", 28.75, 219.0], ["M9", 28.75, 225.0], ["M9", 28.75, 231.0],
  ["M9", 68.75, 69.0], ["M9", 68.75, 75.0], ["M9", 68.75, 81.0],
  ["M9", 73.75, 69.0], ["M9", 73.75, 75.0], ["M9", 73.75, 81.0],
  ["M9", 78.75, 69.0], ["M9", 78.75, 75.0], ["M9", 78.75, 81.0],
  ["M9", 68.75, 169.0], ["M9", 68.75, 175.0], ["M9", 68.75, 181.0],
  ["M9", 73.75, 169.0], ["M9", 73.75, 175.0], ["M9", 73.75, 181.0],
  ["M9", 78.75, 169.0], ["M9", 78.75, 175.0], ["M9", 78.75, 181.0],
  ["M9", 118.75, 19.0], ["M9", 118.75, 25.0], ["M9", 118.75, 31.0],
  ["M9", 123.75, 19.0], ["M9", 123.75, 25.0], ["M9", 123.75, 31.0],
  ["M9", 128.75, 19.0], ["M9", 128.75, 25.0], ["M9", 128.75, 31.0],
  ["M9", 118.75, 119.0], ["M9", 118.75, 125.0], ["M9", 118.75, 131.0],
  ["M9", 123.75, 119.0], ["M9", 123.75, 125.0], ["M9", 123.75, 131.0],
  ["M9", 128.75, 119.0], ["M9", 128.75, 125.0], ["M9", 128.75, 131.0],
  ["M9", 118.75, 219.0], ["M9", 118.75, 225.0], ["M9", 118.75, 231.0],
  ["M9", 123.75, 219.0], ["M9", 123.75, 225.0], ["M9", 123.75, 231.0],
  ["M9", 128.75, 219.0], ["M9", 128.75, 225.0], ["M9", 128.75, 231.0],
  ["M9", 168.75, 69.0], ["M9", 168.75, 75.0], ["M9", 168.75, 81.0],
  ["M9", 173.75, 69.0], ["M9", 173.75, 75.0], ["M9", 173.75, 81.0],
  ["M9", 178.75, 69.0], ["M9", 178.75, 75.0], ["M9", 178.75, 81.0],
  ["M9", 168.75, 169.0], ["M9", 168.75, 175.0], ["M9", 168.75, 181.0],
  ["M9", 173.75, 169.0], ["M9", 173.75, 175.0], ["M9", 173.75, 181.0],
  ["M9", 178.75, 169.0], ["M9", 178.75, 175.0], ["M9", 178.75, 181.0],
  ["M9", 218.75, 19.0], ["M9", 218.75, 25.0], ["M9", 218.75, 31.0],
  ["M9", 223.75, 19.0], ["M9", 223.75, 25.0], ["M9", 223.75, 31.0],
  ["M9", 228.75, 19.0], ["M9", 228.75, 25.0], ["M9", 228.75, 31.0],
  ["M9", 218.75, 119.0], ["M9", 218.75, 125.0], ["M9", 218.75, 131.0],
  ["M9", 223.75, 119.0], ["M9", 223.75, 125.0], ["M9", 223.75, 131.0],
  ["M9", 228.75, 119.0], ["M9", 228.75, 125.0], ["M9", 228.75, 131.0],
  ["M9", 218.75, 219.0], ["M9", 218.75, 225.0], ["M9", 218.75, 231.0],
  ["M9", 223.75, 219.0], ["M9", 223.75, 225.0], ["M9", 223.75, 231.0],
  ["M9", 228.75, 219.0], ["M9", 228.75, 225.0], ["M9", 228.75, 231.0],
  ["M9", 268.75, 69.0], ["M9", 268.75, 75.0], ["M9", 268.75, 81.0],
  ["M9", 273.75, 69.0], ["M9", 273.75, 75.0], ["M9", 273.75, 81.0],
  ["M9", 278.75, 69.0], ["M9", 278.75, 75.0], ["M9", 278.75, 81.0],
  ["M9", 268.75, 169.0], ["M9", 268.75, 175.0], ["M9", 268.75, 181.0],
  ["M9", 273.75, 169.0], ["M9", 273.75, 175.0], ["M9", 273.75, 181.0],
  ["M9", 278.75, 169.0], ["M9", 278.75, 175.0], ["M9", 278.75, 181.0],
  ["M9", 318.75, 19.0], ["M9", 318.75, 25.0], ["M9", 318.75, 31.0],
  ["M9", 323.75, 19.0], ["M9", 323.75, 25.0], ["M9", 323.75, 31.0],
  ["M9", 328.75, 19.0], ["M9", 328.75, 25.0], ["M9", 328.75, 31.0],
  ["M9", 318.75, 119.0], ["M9", 318.75, 125.0], ["M9", 318.75, 131.0],
  ["M9", 323.75, 119.0], ["M9", 323.75, 125.0], ["M9", 323.75, 131.0],
  ["M9", 328.75, 119.0], ["M9", 328.75, 125.0], ["M9", 328.75, 131.0],
  ["M9", 318.75, 219.0], ["M9", 318.75, 225.0], ["M9", 318.75, 231.0],
  ["M9", 323.75, 219.0], ["M9", 323.75, 225.0], ["M9", 323.75, 231.0],
  ["M9", 328.75, 219.0], ["M9", 328.75, 225.0], ["M9", 328.75, 231.0],
  ["M9", 368.75, 69.0], ["M9", 368.75, 75.0], ["M9", 368.75, 81.0],
  ["M9", 373.75, 69.0], ["M9", 373.75, 75.0], ["M9", 373.75, 81.0],
  ["M9", 378.75, 69.0], ["M9", 378.75, 75.0], ["M9", 378.75, 81.0],
  ["M9", 368.75, 169.0], ["M9", 368.75, 175.0], ["M9", 368.75, 181.0],
  ["M9", 373.75, 169.0], ["M9", 373.75, 175.0], ["M9", 373.75, 181.0],
  ["M9", 378.75, 169.0], ["M9", 378.75, 175.0], ["M9", 378.75, 181.0],
  ["M9", 418.75, 19.0], ["M9", 418.75, 25.0], ["M9", 418.75, 31.0],
  ["M9", 423.75, 19.0], ["M9", 423.75, 25.0], ["M9", 423.75, 31.0],
  ["M9", 428.75, 19.0], ["M9", 428.75, 25.0], ["M9", 428.75, 31.0],
  ["M9", 418.75, 119.0], ["M9", 418.75, 125.0], ["M9", 418.75, 131.0],
  ["M9", 423.75, 119.0], ["M9", 423.75, 125.0], ["M9", 423.75, 131.0],
  ["M9", 428.75, 119.0], ["M9", 428.75, 125.0], ["M9", 428.75, 131.0],
  ["M9", 418.75, 219.0], ["M9", 418.75, 225.0], ["M9", 418.75, 231.0],
  ["M9", 423.75, 219.0], ["M9", 423.75, 225.0], ["M9", 423.75, 231.0],
  ["M9", 428.75, 219.0], ["M9", 428.75, 225.0], ["M9", 428.75, 231.0],
  ["M9", 468.75, 69.0], ["M9", 468.75, 75.0], ["M9", 468.75, 81.0],
  ["M9", 473.75, 69.0], ["M9", 473.75, 75.0], ["M9", 473.75, 81.0],
  ["M9", 478.75, 69.0], ["M9", 478.75, 75.0], ["M9", 478.75, 81.0],
  ["M9", 468.75, 169.0], ["M9", 468.75, 175.0], ["M9", 468.75, 181.0],
  ["M9", 473.75, 169.0], ["M9", 473.75, 175.0], ["M9", 473.75, 181.0],
  ["M9", 478.75, 169.0], ["M9", 478.75, 175.0], ["M9", 478.75, 181.0],
  ["M9", 518.75, 19.0], ["M9", 518.75, 25.0], ["M9", 518.75, 31.0],
  ["M9", 523.75, 19.0], ["M9", 523.75, 25.0], ["M9", 523.75, 31.0],
  ["M9", 528.75, 19.0], ["M9", 528.75, 25.0], ["M9", 528.75, 31.0],
  ["M9", 518.75, 119.0], ["M9", 518.75, 125.0], ["M9", 518.75, 131.0],
  ["M9", 523.75, 119.0], ["M9", 523.75, 125.0], ["M9", 523.75, 131.0],
  ["M9", 528.75, 119.0], ["M9", 528.75, 125.0], ["M9", 528.75, 131.0],
  ["M9", 518.75, 219.0], ["M9", 518.75, 225.0], ["M9", 518.75, 231.0],
  ["M9", 523.75, 219.0], ["M9", 523.75, 225.0], ["M9", 523.75, 231.0],
  ["M9", 528.75, 219.0], ["M9", 528.75, 225.0], ["M9", 528.75, 231.0],
  ["M9", 568.75, 69.0], ["M9", 568.75, 75.0], ["M9", 568.75, 81.0],
  ["M9", 573.75, 69.0], ["M9", 573.75, 75.0], ["M9", 573.75, 81.0],
  ["M9", 568.75, 169.0], ["M9", 568.75, 175.0], ["M9", 568.75, 181.0],
  ["M9", 573.75, 169.0], ["M9", 573.75, 175.0], ["M9", 573.75, 181.0],
]
sources.VSS = [
  ["M9", 21.25, 69.0], ["M9", 21.25, 75.0], ["M9", 21.25, 81.0],
  ["M9", 26.25, 69.0], ["M9", 26.25, 75.0], ["M9", 26.25, 81.0],
  ["M9", 31.25, 69.0], ["M9", 31.25, 75.0], ["M9", 31.25, 81.0],
  ["M9", 21.25, 169.0], ["M9", 21.25, 175.0], ["M9", 21.25, 181.0],
  ["M9", 26.25, 169.0], ["M9", 26.25, 175.0], ["M9", 26.25, 181.0],
  ["M9", 31.25, 169.0], ["M9", 31.25, 175.0], ["M9", 31.25, 181.0],
  ["M9", 71.25, 19.0], ["M9", 71.25, 25.0], ["M9", 71.25, 31.0],
  ["M9", 76.25, 19.0], ["M9", 76.25, 25.0], ["M9", 76.25, 31.0],
  ["M9", 81.25, 19.0], ["M9", 81.25, 25.0], ["M9", 81.25, 31.0],
  ["M9", 71.25, 119.0], ["M9", 71.25, 125.0], ["M9", 71.25, 131.0],
  ["M9", 76.25, 119.0], ["M9", 76.25, 125.0], ["M9", 76.25, 131.0],
  ["M9", 81.25, 119.0], ["M9", 81.25, 125.0], ["M9", 81.25, 131.0],
  ["M9", 71.25, 219.0], ["M9", 71.25, 225.0], ["M9", 71.25, 231.0],
  ["M9", 76.25, 219.0], ["M9", 76.25, 225.0], ["M9", 76.25, 231.0],
  ["M9", 81.25, 219.0], ["M9", 81.25, 225.0], ["M9", 81.25, 231.0],
  ["M9", 121.25, 69.0], ["M9", 121.25, 75.0], ["M9", 121.25, 81.0],
  ["M9", 126.25, 69.0], ["M9", 126.25, 75.0], ["M9", 126.25, 81.0],
  ["M9", 131.25, 69.0], ["M9", 131.25, 75.0], ["M9", 131.25, 81.0],
  ["M9", 121.25, 169.0], ["M9", 121.25, 175.0], ["M9", 121.25, 181.0],
  ["M9", 126.25, 169.0], ["M9", 126.25, 175.0], ["M9", 126.25, 181.0],
  ["M9", 131.25, 169.0], ["M9", 131.25, 175.0], ["M9", 131.25, 181.0],
  ["M9", 171.25, 19.0], ["M9", 171.25, 25.0], ["M9", 171.25, 31.0],
  ["M9", 176.25, 19.0], ["M9", 176.25, 25.0], ["M9", 176.25, 31.0],
  ["M9", 181.25, 19.0], ["M9", 181.25, 25.0], ["M9", 181.25, 31.0],
  ["M9", 171.25, 119.0], ["M9", 171.25, 125.0], ["M9", 171.25, 131.0],
  ["M9", 176.25, 119.0], ["M9", 176.25, 125.0], ["M9", 176.25, 131.0],
  ["M9", 181.25, 119.0], ["M9", 181.25, 125.0], ["M9", 181.25, 131.0],
  ["M9", 171.25, 219.0], ["M9", 171.25, 225.0], ["M9", 171.25, 231.0],
  ["M9", 176.25, 219.0], ["M9", 176.25, 225.0], ["M9", 176.25, 231.0],
  ["M9", 181.25, 219.0], ["M9", 181.25, 225.0], ["M9", 181.25, 231.0],
  ["M9", 221.25, 69.0], ["M9", 221.25, 75.0], ["M9", 221.25, 81.0],
  ["M9", 226.25, 69.0], ["M9", 226.25, 75.0], ["M9", 226.25, 81.0],
  ["M9", 231.25, 69.0], ["M9", 231.25, 75.0], ["M9", 231.25, 81.0],
  ["M9", 221.25, 169.0], ["M9", 221.25, 175.0], ["M9", 221.25, 181.0],
  ["M9", 226.25, 169.0], ["M9", 226.25, 175.0], ["M9", 226.25, 181.0],
  ["M9", 231.25, 169.0], ["M9", 231.25, 175.0], ["M9", 231.25, 181.0],
  ["M9", 271.25, 19.0], ["M9", 271.25, 25.0], ["M9", 271.25, 31.0],
  ["M9", 276.25, 19.0], ["M9", 276.25, 25.0], ["M9", 276.25, 31.0],
  ["M9", 281.25, 19.0], ["M9", 281.25, 25.0], ["M9", 281.25, 31.0],
  ["M9", 271.25, 119.0], ["M9", 271.25, 125.0], ["M9", 271.25, 131.0],
  ["M9", 276.25, 119.0], ["M9", 276.25, 125.0], ["M9", 276.25, 131.0],
  ["M9", 281.25, 119.0], ["M9", 281.25, 125.0], ["M9", 281.25, 131.0],
  ["M9", 271.25, 219.0], ["M9", 271.25, 225.0], ["M9", 271.25, 231.0],
  ["M9", 276.25, 219.0], ["M9", 276.25, 225.0], ["M9", 276.25, 231.0],
  ["M9", 281.25, 219.0], ["M9", 281.25, 225.0], ["M9", 281.25, 231.0],
  ["M9", 321.25, 69.0], ["M9", 321.25, 75.0], ["M9", 321.25, 81.0],
  ["M9", 326.25, 69.0], ["M9", 326.25, 75.0], ["M9", 326.25, 81.0],
  ["M9", 331.25, 69.0], ["M9", 331.25, 75.0], ["M9", 331.25, 81.0],
  ["M9", 321.25, 169.0], ["M9", 321.25, 175.0], ["M9", 321.25, 181.0],
  ["M9", 326.25, 169.0], ["M9", 326.25, 175.0], ["M9", 326.25, 181.0],
  ["M9", 331.25, 169.0], ["M9", 331.25, 175.0], ["M9", 331.25, 181.0],
  ["M9", 371.25, 19.0], ["M9", 371.25, 25.0], ["M9", 371.25, 31.0],
  ["M9", 376.25, 19.0], ["M9", 376.25, 25.0], ["M9", 376.25, 31.0],
  ["M9", 381.25, 19.0], ["M9", 381.25, 25.0], ["M9", 381.25, 31.0],
  ["M9", 371.25, 119.0], ["M9", 371.25, 125.0], ["M9", 371.25, 131.0],
  ["M9", 376.25, 119.0], ["M9", 376.25, 125.0], ["M9", 376.25, 131.0],
  ["M9", 381.25, 119.0], ["M9", 381.25, 125.0], ["M9", 381.25, 131.0],
  ["M9", 371.25, 219.0], ["M9", 371.25, 225.0], ["M9", 371.25, 231.0],
  ["M9", 376.25, 219.0], ["M9", 376.25, 225.0], ["M9", 376.25, 231.0],
  ["M9", 381.25, 219.0], ["M9", 381.25, 225.0], ["M9", 381.25, 231.0],
  ["M9", 421.25, 69.0], ["M9", 421.25, 75.0], ["M9", 421.25, 81.0],
  ["M9", 426.25, 69.0], ["M9", 426.25, 75.0], ["M9", 426.25, 81.0],
  ["M9", 431.25, 69.0], ["M9", 431.25, 75.0], ["M9", 431.25, 81.0],
  ["M9", 421.25, 169.0], ["M9", 421.25, 175.0], ["M9", 421.25, 181.0],
  ["M9", 426.25, 169.0], ["M9", 426.25, 175.0], ["M9", 426.25, 181.0],
  ["M9", 431.25, 169.0], ["M9", 431.25, 175.0], ["M9", 431.25, 181.0],
  ["M9", 471.25, 19.0], ["M9", 471.25, 25.0], ["M9", 471.25, 31.0],
  ["M9", 476.25, 19.0], ["M9", 476.25, 25.0], ["M9", 476.25, 31.0],
  ["M9", 481.25, 19.0], ["M9", 481.25, 25.0], ["M9", 481.25, 31.0],
  ["M9", 471.25, 119.0], ["M9", 471.25, 125.0], ["M9", 471.25, 131.0],
  ["M9", 476.25, 119.0], ["M9", 476.25, 125.0], ["M9", 476.25, 131.0],
  ["M9", 481.25, 119.0], ["M9", 481.25, 125.0], ["M9", 481.25, 131.0],
  ["M9", 471.25, 219.0], ["M9", 471.25, 225.0], ["M9", 471.25, 231.0],
  ["M9", 476.25, 219.0], ["M9", 476.25, 225.0], ["M9", 476.25, 231.0],
  ["M9", 481.25, 219.0], ["M9", 481.25, 225.0], ["M9", 481.25, 231.0],
  ["M9", 521.25, 69.0], ["M9", 521.25, 75.0], ["M9", 521.25, 81.0],
  ["M9", 526.25, 69.0], ["M9", 526.25, 75.0], ["M9", 526.25, 81.0],
  ["M9", 531.25, 69.0], ["M9", 531.25, 75.0], ["M9", 531.25, 81.0],
  ["M9", 521.25, 169.0], ["M9", 521.25, 175.0], ["M9", 521.25, 181.0],
  ["M9", 526.25, 169.0], ["M9", 526.25, 175.0], ["M9", 526.25, 181.0],
  ["M9", 531.25, 169.0], ["M9", 531.25, 175.0], ["M9", 531.25, 181.0],
  ["M9", 571.25, 19.0], ["M9", 571.25, 25.0], ["M9", 571.25, 31.0],
  ["M9", 571.25, 119.0], ["M9", 571.25, 125.0], ["M9", 571.25, 131.0],
  ["M9", 571.25, 219.0], ["M9", 571.25, 225.0], ["M9", 571.25, 231.0],
]
