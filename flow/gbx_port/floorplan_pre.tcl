# the floorplan's timing repair would remove the anchors as plain buffers
set_dont_touch [get_cells -hierarchical [list $::env(SCAN_WRAP_ANCHORS) $::env(SCAN_CORE_ANCHORS)]]
