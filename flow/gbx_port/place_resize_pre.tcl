# The functional constraints hold test_scan_en at 0, and repair_design leaves
# constant nets alone. Freed and made a false path for this step only (the
# next step reads the constraints afresh), the scan enable gets its buffer
# tree like any other net of its fanout.
set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
unset_case_analysis $scan_enable
set_false_path -from $scan_enable
