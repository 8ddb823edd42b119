add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground

# global_connect passes over dont_touch instances such as the scan anchors
set anchors [get_cells -hierarchical [list $::env(SCAN_WRAP_ANCHORS) $::env(SCAN_CORE_ANCHORS)]]
unset_dont_touch $anchors
global_connect
set_dont_touch $anchors

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# core grid, the M6 straps being the partition's supply pins
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513} \
  -extend_to_boundary
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# The bank macros have their supply pins on M4: the core grid's M5 straps run
# over them and drop vias onto those pins.
define_pdn_grid -name {bank} -voltage_domains {CORE} -macro -cells {fakeregfile_128x64} \
  -orient {R0 MY} -halo {0.54 1.08 0.54 1.08}
add_pdn_connect -grid {bank} -layers {M4 M5}
