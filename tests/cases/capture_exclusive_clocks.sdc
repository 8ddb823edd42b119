# the top's capture constraints with the two test clocks declared exclusive,
# which leaves the paths between the clock domains untimed
source constraints/gbx_top/capture.sdc
set_clock_groups -logically_exclusive -group tck_port -group tck_fab
