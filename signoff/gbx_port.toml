include = "signoff/gbx_port.limits.toml"
design = "designs/gbx_port.json"

# the stage judged: 6_final at sign-off, an earlier one while working
[vars]
stage = "6_final"

[files]
synth = "build/gbx_port/results/1_2_yosys.v"
odb = "build/gbx_port/results/$stage.odb"
gds = "build/gbx_port/results/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/model/fakeregfile_128x64.v"]

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/gbx_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gbx_port/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gbx_port/mbist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gbx_port/capture.sdc"]

# clock-domain crossings between tck and clk_port

# Each scan chain's last register drives test_scan_out, a tck output. The
# tester reads it only in scan shift, when tck clocks that register too; in
# func and mbist the output is not read. Which register ends a chain follows
# from the stitching by location (run port-8: a transmit slot register), so
# every source into test_scan_out is listed.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["test_scan_out"]
modes = ["func", "mbist"]
reason = "scan chain end into test_scan_out, read by the tester only in scan shift, when tck clocks the register too"

[[crossing]]
scheme = "synchroniser"
from = ["u_wrapper.mbist_run"]
reason = "MBIST start from the wrapper's data register (tck) into the engine (clk_port)"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
reason = "MBIST done from the engine (clk_port) into the wrapper's data register (tck)"

[[crossing]]
scheme = "static"
from = ["u_wrapper.wir"]
reason = "the wrapper instruction (tck) sets the port registers' hold controls, which are static while the datapath runs"

[[crossing]]
scheme = "static"
from = ["u_mbist.fail"]
reason = "the fail bits hold once the engine sets done, and the tester captures them after it has seen done"

[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_out*"]
stage = "layout"
reason = "the flow swaps the registers for scan flops after the floorplan and threads the chains between the anchors after global placement"

# the top's pool macros, for the bench that tests this partition in place
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

# The partition's own port budgets, derived in the specification from the
# top's: the top's budget plus its own wire and buffers to the partition pin
# (lane 330 + 70 ps, fabric 520 + 130 ps), registers on both sides of the
# pool, configuration, status and reset pins (470 ps a side), and 4000 ps a
# side of tck for the test pins.
[[timing.port]]
name = ["lane*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["fab*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["pool_*", "cfg_*", "sts_*", "rst_port_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["test_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["fab*", "pool_*", "sts_*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
