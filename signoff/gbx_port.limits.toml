# quoich-gbx port partition (gbx_port): the specification's limits.
# One layout of this partition is placed four times in gbx_top.
kind = "block"
kit = "asap7"

# planned size 24,000 placed cells; the ceiling is twice that
cells = 48000

[limits]
# 3% of 0.7 V at 1.25 times peak-load power is 2.4% at peak-load power,
# shared between the levels: 1.0% inside the partition, 1.4% in the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR, per instance
[power.macro_mw]
fakeregfile_128x64 = 5.0

# clocks: modes are func, shift and mbist
[[timing.clock]]
name = ["clk_port"]
modes = ["func", "mbist"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["tck"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline at RTL freeze: the frozen RTL's synthesized area, macros included,
# at the planned 52% utilization (50.1% in 137.106 by 118.8 um)
[[goal]]
figure = "die_area_um2"
max = 16300
