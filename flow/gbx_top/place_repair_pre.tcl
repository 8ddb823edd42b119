source $::env(FLOW_LEVEL)/static_nets.tcl

# The stage's SDC is the flow's copy, written after the floorplan, which
# keeps none of the source's set_disable_timing on the copies' timing checks:
# at run top-4's first placement repair the copies' scan inputs were timed
# against clk_port (-3,288 ps at u_port0/test_scan_in[7]). The source is read
# again here.
read_sdc $::env(TOP_FLOW_SDC)

# legalized placement
repair_electrical "legalized placement"

# Before the tree the top's clocks are ideal, while the copies' views hold
# their inputs against the copies' own insertion delay (some 450 ps at SS),
# so every path into a copy reads as a hold miss that the tree's root delay
# (cts_post.tcl) later removes: run top-3 took 2,029 hold buffers here.
# Placement repairs setup only; hold is repaired after the tree.
set_false_path -hold -from [all_clocks]
