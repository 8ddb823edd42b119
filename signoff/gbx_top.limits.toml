# quoich-gbx block top (gbx_top): the specification's limits.
kind = "block"
kit = "asap7"

# planned size of the top's own logic 18,000 placed cells; the ceiling is twice that
cells = 36000

[limits]
# 3% of 0.7 V at 1.25 times peak-load power is 2.4% at peak-load power,
# shared between the levels: 1.4% in the top, 1.0% inside each partition
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR, per instance
[power.macro_mw]
fakeram7_256x256 = 16.0
fakeram7_256x32 = 3.0

# clocks: modes are func, shift and mbist
[[timing.clock]]
name = ["clk_port"]
modes = ["func", "mbist"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["tck"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# port budgets against the mean clock arrival at the port registers
[[timing.port]]
name = ["lane*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["fab*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["test_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# scan shift: every port against tck
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads in every mode
[[timing.port]]
name = ["fab*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput: the saturation run prints 'FIGURE beats_per_cycle X', the lowest
# over the four ports and both directions
[[goal]]
figure = "bench_beats_per_cycle"
min = 0.99

# latency without contention: the latency run prints 'FIGURE rx_latency_cycles N'
# and 'FIGURE tx_latency_cycles N', the largest seen
[[goal]]
figure = "bench_rx_latency_cycles"
max = 7

[[goal]]
figure = "bench_tx_latency_cycles"
max = 9

# the peak-load run prints 'FIGURE tx_underruns N'
[[goal]]
figure = "bench_tx_underruns"
max = 0

# outline at RTL freeze: four partition outlines in a row, three channels of
# at most 10 um, and the strip for an outline of about 2.5:1
# (579.474 by 241.38 um with 8.05 um channels)
[[goal]]
figure = "die_area_um2"
max = 141300
