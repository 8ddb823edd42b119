source $::env(FLOW_LEVEL)/outline.tcl

# global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the top's M6 and M8 straps continue the partitions' M6 pin straps
# add_pdn_stripe -offset places the centre of a group's first strap, not its
# edge. Run top-11's grid took it for the edge, which left every strap half
# its width low or west: the M6 straps 0.144 um below the copies' pins and
# the M9 straps 0.7 um west of the bumps' strap centres.
set core_y [lindex [split $::env(CORE_AREA)] 1]
set strap_offset [expr {fmod($port_y + $strap_low + $strap_width / 2.0 - $core_y, $strap_pitch)}]
puts [format "partition M6 straps: width %.3f pitch %.3f, VDD at %.3f, VSS at %.3f" \
  $strap_width $strap_pitch $vdd_low $vss_low]

# top grid: rails, M5 and M6 for the strip's cells, M7 straps on the 10 um
# frame to carry the V6 and V7 stacks, M8 over the partitions' M6 rows with
# three spreading pairs between them, M9 pairs every 5 um
set core_x [lindex [split $::env(CORE_AREA)] 0]
set m7_start [expr {fmod($m9_offset - $core_x + $m9_pitch, $m9_pitch)}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with $strap_first
add_pdn_stripe -grid top -layer M7 -width $m7_strap -spacing [expr {$m9_pitch / 2.0 - $m7_strap}] \
  -pitch $m9_pitch -offset $m7_start
set m8_grow [expr {$m8_width - $strap_width}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [expr {fmod($strap_offset - $m8_grow / 2.0 + $strap_pitch, $strap_pitch)}] -starts_with $strap_first

# Three more pairs of the same width fill each gap between the pairs over
# the pins, evenly spaced. Straps under 0.5 um need only 40 nm of spacing,
# so the six carry a third more of each net than a 0.96 um pair did with
# the 0.5 um spacing that its width needs.
set pair_top [expr {2 * $strap_width + $strap_spacing + $m8_grow}]
set gap [expr {$strap_pitch - $pair_top - $m8_grow}]
set m8_gap_spacing [expr {floor(($gap - 6 * $m8_width) / 7.0 * 1000) / 1000.0}]
set gap_start [expr {$strap_offset - $strap_width / 2.0 + $pair_top + ($gap - 6 * $m8_width - 5 * $m8_gap_spacing) / 2.0}]
for {set pair 0} {$pair < 3} {incr pair} {
  set centre [expr {$gap_start + $m8_width / 2.0 + 2 * $pair * ($m8_width + $m8_gap_spacing)}]
  add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_gap_spacing -pitch $strap_pitch \
    -offset [expr {fmod($centre, $strap_pitch)}] -starts_with POWER
}

add_pdn_stripe -grid top -layer M9 -width $m9_strap_width \
  -spacing [expr {$m9_strap_pitch / 2.0 - $m9_strap_width}] -pitch $m9_strap_pitch \
  -offset [expr {fmod($m9_strap_offset - $core_x + $m9_strap_pitch, $m9_strap_pitch)}] \
  -starts_with GROUND
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# cut pitches keep V6 and V7 at 45 nm and V8 at 57 nm spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: M7 straps over each copy carry V6 and V7 stacks from the M8
# straps into its M6 pin straps. A copy's own grid replaces the top's M7
# straps over it, so it draws the frame's pair too. Offsets in a macro grid
# count from the instance, so each copy gets a grid of its own that puts the
# straps on the die's frame, clear of the bands.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gbx_port"} continue
  set name [$inst getName]
  set inst_x [expr {[[$inst getBBox] xMin] / double($dbu)}]
  define_pdn_grid -name partition_$name -voltage_domains CORE -macro -instances $name -grid_over_boundary
  foreach {net centre} $m7_copy_straps {
    set offset [expr {fmod($m9_offset + $centre - $inst_x + 10 * $m9_pitch, $m9_pitch)}]
    add_pdn_stripe -grid partition_$name -layer M7 -nets $net -width $m7_copy_width \
      -pitch $m9_pitch -offset $offset
  }
  add_pdn_connect -grid partition_$name -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid partition_$name -layers {M7 M8} -cut_pitch {0.078 0.078}
}

# pool macros: M4 pins under the top's M5 straps
define_pdn_grid -name pool -voltage_domains CORE -macro \
  -cells {fakeram7_256x256 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid pool -layers {M4 M5}
