# the floorplan's timing repair would remove the chain anchors as plain buffers
set_dont_touch [get_cells -hierarchical $::env(SCAN_TOP_ANCHORS)]
