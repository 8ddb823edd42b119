# The functional constraints hold test_scan_en at 0, so the flow's port
# buffering and repair_design leave the scan enable alone: in run top-4 it
# reached its 4,180 scan flops from the port with no buffer, and sign-off
# read slews of 219 ns at their SE pins. Freed and made a false path for
# this step only (the next step reads the constraints afresh), the scan
# enable gets a port buffer and a buffer tree like any other net of its
# fanout, as in the partition.
set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
unset_case_analysis $scan_enable
set_false_path -from $scan_enable
