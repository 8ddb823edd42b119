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
stage = "synthesis"
reason = "the flow swaps the registers for scan flops after synthesis and threads the chains to the RTL's anchors after global placement"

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
modes = ["func", "mbist", "capture"]
reason = "the AHB reset tells the clk_port side that the register file holds its reset values"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.copy"]
modes = ["func", "mbist", "capture"]
reason = "the copy holds still while the request is up; clk_port loads it through a clock gate enabled by the request synchronizer"

# status copy between clk_port and clk_fab
[[crossing]]
scheme = "synchroniser"
from = ["u_sts.request", "port_reset", "fab*_link_up"]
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
modes = ["func", "mbist", "capture"]
reason = "the snapshot holds still while the request is up; clk_fab loads it through clock gates enabled by the request synchronizer"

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

# the package bumps as supply sources, written by flow/gbx_top/bumps.tcl from
# the outline (tclsh flow/gbx_top/bumps.tcl build/gbx_port/abstract/gbx_port.lef)
[power]
sources.VDD = [
  ["M9", 25.0, 19.0], ["M9", 25.0, 25.0], ["M9", 25.0, 31.0],
  ["M9", 25.0, 119.0], ["M9", 25.0, 125.0], ["M9", 25.0, 131.0],
  ["M9", 25.0, 219.0], ["M9", 25.0, 225.0], ["M9", 25.0, 231.0],
  ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0],
  ["M9", 75.0, 169.0], ["M9", 75.0, 175.0], ["M9", 75.0, 181.0],
  ["M9", 125.0, 19.0], ["M9", 125.0, 25.0], ["M9", 125.0, 31.0],
  ["M9", 125.0, 119.0], ["M9", 125.0, 125.0], ["M9", 125.0, 131.0],
  ["M9", 125.0, 219.0], ["M9", 125.0, 225.0], ["M9", 125.0, 231.0],
  ["M9", 175.0, 69.0], ["M9", 175.0, 75.0], ["M9", 175.0, 81.0],
  ["M9", 175.0, 169.0], ["M9", 175.0, 175.0], ["M9", 175.0, 181.0],
  ["M9", 225.0, 19.0], ["M9", 225.0, 25.0], ["M9", 225.0, 31.0],
  ["M9", 225.0, 119.0], ["M9", 225.0, 125.0], ["M9", 225.0, 131.0],
  ["M9", 225.0, 219.0], ["M9", 225.0, 225.0], ["M9", 225.0, 231.0],
  ["M9", 275.0, 69.0], ["M9", 275.0, 75.0], ["M9", 275.0, 81.0],
  ["M9", 275.0, 169.0], ["M9", 275.0, 175.0], ["M9", 275.0, 181.0],
  ["M9", 325.0, 19.0], ["M9", 325.0, 25.0], ["M9", 325.0, 31.0],
  ["M9", 325.0, 119.0], ["M9", 325.0, 125.0], ["M9", 325.0, 131.0],
  ["M9", 325.0, 219.0], ["M9", 325.0, 225.0], ["M9", 325.0, 231.0],
  ["M9", 375.0, 69.0], ["M9", 375.0, 75.0], ["M9", 375.0, 81.0],
  ["M9", 375.0, 169.0], ["M9", 375.0, 175.0], ["M9", 375.0, 181.0],
  ["M9", 425.0, 19.0], ["M9", 425.0, 25.0], ["M9", 425.0, 31.0],
  ["M9", 425.0, 119.0], ["M9", 425.0, 125.0], ["M9", 425.0, 131.0],
  ["M9", 425.0, 219.0], ["M9", 425.0, 225.0], ["M9", 425.0, 231.0],
  ["M9", 475.0, 69.0], ["M9", 475.0, 75.0], ["M9", 475.0, 81.0],
  ["M9", 475.0, 169.0], ["M9", 475.0, 175.0], ["M9", 475.0, 181.0],
  ["M9", 525.0, 19.0], ["M9", 525.0, 25.0], ["M9", 525.0, 31.0],
  ["M9", 525.0, 119.0], ["M9", 525.0, 125.0], ["M9", 525.0, 131.0],
  ["M9", 525.0, 219.0], ["M9", 525.0, 225.0], ["M9", 525.0, 231.0],
  ["M9", 575.0, 69.0], ["M9", 575.0, 75.0], ["M9", 575.0, 81.0],
  ["M9", 575.0, 169.0], ["M9", 575.0, 175.0], ["M9", 575.0, 181.0],
]
sources.VSS = [
  ["M9", 20.0, 69.0], ["M9", 20.0, 75.0], ["M9", 20.0, 81.0],
  ["M9", 30.0, 69.0], ["M9", 30.0, 75.0], ["M9", 30.0, 81.0],
  ["M9", 20.0, 169.0], ["M9", 20.0, 175.0], ["M9", 20.0, 181.0],
  ["M9", 30.0, 169.0], ["M9", 30.0, 175.0], ["M9", 30.0, 181.0],
  ["M9", 70.0, 19.0], ["M9", 70.0, 25.0], ["M9", 70.0, 31.0],
  ["M9", 80.0, 19.0], ["M9", 80.0, 25.0], ["M9", 80.0, 31.0],
  ["M9", 70.0, 119.0], ["M9", 70.0, 125.0], ["M9", 70.0, 131.0],
  ["M9", 80.0, 119.0], ["M9", 80.0, 125.0], ["M9", 80.0, 131.0],
  ["M9", 70.0, 219.0], ["M9", 70.0, 225.0], ["M9", 70.0, 231.0],
  ["M9", 80.0, 219.0], ["M9", 80.0, 225.0], ["M9", 80.0, 231.0],
  ["M9", 120.0, 69.0], ["M9", 120.0, 75.0], ["M9", 120.0, 81.0],
  ["M9", 130.0, 69.0], ["M9", 130.0, 75.0], ["M9", 130.0, 81.0],
  ["M9", 120.0, 169.0], ["M9", 120.0, 175.0], ["M9", 120.0, 181.0],
  ["M9", 130.0, 169.0], ["M9", 130.0, 175.0], ["M9", 130.0, 181.0],
  ["M9", 170.0, 19.0], ["M9", 170.0, 25.0], ["M9", 170.0, 31.0],
  ["M9", 180.0, 19.0], ["M9", 180.0, 25.0], ["M9", 180.0, 31.0],
  ["M9", 170.0, 119.0], ["M9", 170.0, 125.0], ["M9", 170.0, 131.0],
  ["M9", 180.0, 119.0], ["M9", 180.0, 125.0], ["M9", 180.0, 131.0],
  ["M9", 170.0, 219.0], ["M9", 170.0, 225.0], ["M9", 170.0, 231.0],
  ["M9", 180.0, 219.0], ["M9", 180.0, 225.0], ["M9", 180.0, 231.0],
  ["M9", 220.0, 69.0], ["M9", 220.0, 75.0], ["M9", 220.0, 81.0],
  ["M9", 230.0, 69.0], ["M9", 230.0, 75.0], ["M9", 230.0, 81.0],
  ["M9", 220.0, 169.0], ["M9", 220.0, 175.0], ["M9", 220.0, 181.0],
  ["M9", 230.0, 169.0], ["M9", 230.0, 175.0], ["M9", 230.0, 181.0],
  ["M9", 270.0, 19.0], ["M9", 270.0, 25.0], ["M9", 270.0, 31.0],
  ["M9", 280.0, 19.0], ["M9", 280.0, 25.0], ["M9", 280.0, 31.0],
  ["M9", 270.0, 119.0], ["M9", 270.0, 125.0], ["M9", 270.0, 131.0],
  ["M9", 280.0, 119.0], ["M9", 280.0, 125.0], ["M9", 280.0, 131.0],
  ["M9", 270.0, 219.0], ["M9", 270.0, 225.0], ["M9", 270.0, 231.0],
  ["M9", 280.0, 219.0], ["M9", 280.0, 225.0], ["M9", 280.0, 231.0],
  ["M9", 320.0, 69.0], ["M9", 320.0, 75.0], ["M9", 320.0, 81.0],
  ["M9", 330.0, 69.0], ["M9", 330.0, 75.0], ["M9", 330.0, 81.0],
  ["M9", 320.0, 169.0], ["M9", 320.0, 175.0], ["M9", 320.0, 181.0],
  ["M9", 330.0, 169.0], ["M9", 330.0, 175.0], ["M9", 330.0, 181.0],
  ["M9", 370.0, 19.0], ["M9", 370.0, 25.0], ["M9", 370.0, 31.0],
  ["M9", 380.0, 19.0], ["M9", 380.0, 25.0], ["M9", 380.0, 31.0],
  ["M9", 370.0, 119.0], ["M9", 370.0, 125.0], ["M9", 370.0, 131.0],
  ["M9", 380.0, 119.0], ["M9", 380.0, 125.0], ["M9", 380.0, 131.0],
  ["M9", 370.0, 219.0], ["M9", 370.0, 225.0], ["M9", 370.0, 231.0],
  ["M9", 380.0, 219.0], ["M9", 380.0, 225.0], ["M9", 380.0, 231.0],
  ["M9", 420.0, 69.0], ["M9", 420.0, 75.0], ["M9", 420.0, 81.0],
  ["M9", 430.0, 69.0], ["M9", 430.0, 75.0], ["M9", 430.0, 81.0],
  ["M9", 420.0, 169.0], ["M9", 420.0, 175.0], ["M9", 420.0, 181.0],
  ["M9", 430.0, 169.0], ["M9", 430.0, 175.0], ["M9", 430.0, 181.0],
  ["M9", 470.0, 19.0], ["M9", 470.0, 25.0], ["M9", 470.0, 31.0],
  ["M9", 480.0, 19.0], ["M9", 480.0, 25.0], ["M9", 480.0, 31.0],
  ["M9", 470.0, 119.0], ["M9", 470.0, 125.0], ["M9", 470.0, 131.0],
  ["M9", 480.0, 119.0], ["M9", 480.0, 125.0], ["M9", 480.0, 131.0],
  ["M9", 470.0, 219.0], ["M9", 470.0, 225.0], ["M9", 470.0, 231.0],
  ["M9", 480.0, 219.0], ["M9", 480.0, 225.0], ["M9", 480.0, 231.0],
  ["M9", 520.0, 69.0], ["M9", 520.0, 75.0], ["M9", 520.0, 81.0],
  ["M9", 530.0, 69.0], ["M9", 530.0, 75.0], ["M9", 530.0, 81.0],
  ["M9", 520.0, 169.0], ["M9", 520.0, 175.0], ["M9", 520.0, 181.0],
  ["M9", 530.0, 169.0], ["M9", 530.0, 175.0], ["M9", 530.0, 181.0],
  ["M9", 570.0, 19.0], ["M9", 570.0, 25.0], ["M9", 570.0, 31.0],
  ["M9", 580.0, 19.0], ["M9", 580.0, 25.0], ["M9", 580.0, 31.0],
  ["M9", 570.0, 119.0], ["M9", 570.0, 125.0], ["M9", 570.0, 131.0],
  ["M9", 580.0, 119.0], ["M9", 580.0, 125.0], ["M9", 580.0, 131.0],
  ["M9", 570.0, 219.0], ["M9", 570.0, 225.0], ["M9", 570.0, 231.0],
  ["M9", 580.0, 219.0], ["M9", 580.0, 225.0], ["M9", 580.0, 231.0],
]
