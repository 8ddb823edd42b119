# Writes the [power] sources of signoff/gbx_top.toml: the package's bumps on
# a 50 um array, VDD and VSS alternating like a checkerboard, each feeding the
# M9 straps of its own net under its 16 um footprint.
#   tclsh flow/gbx_top/bumps.tcl [-offset DX DY] PORT_LEF
# The offset moves the array by DX and DY um from its nominal place, with the
# first VDD bump at (25, 25) um; each bump keeps its net as the array moves.

set x_offset 0.0
set y_offset 0.0
if {[lindex $argv 0] eq "-offset"} {
  lassign $argv -> x_offset y_offset
  set argv [lrange $argv 3 end]
  if {![string is double -strict $x_offset] || ![string is double -strict $y_offset] || [llength $argv] != 1} {
    puts stderr "usage: tclsh bumps.tcl \[-offset DX DY\] PORT_LEF"
    exit 2
  }
}

source [file join [file dirname [info script]] outline.tcl]

set bump_pitch 50.0
set bump_size 16.0
set half [expr {$m9_strap_width / 2.0}]
set strap_low [expr {$core_margin_x + $half}]
set strap_high [expr {$die_width - $core_margin_x - $half}]
set x_start [expr {25.0 + $x_offset}]
set y_start [expr {25.0 + $y_offset}]
set points(VDD) {}
set points(VSS) {}

# columns and rows whose bump centre lies inside the die
set first_column [expr {int(floor(-$x_start / $bump_pitch)) + 1}]
set first_row [expr {int(floor(-$y_start / $bump_pitch)) + 1}]
for {set column $first_column} {$x_start + $column * $bump_pitch < $die_width} {incr column} {
  for {set row $first_row} {$y_start + $row * $bump_pitch < $die_height} {incr row} {
    set x [expr {$x_start + $column * $bump_pitch}]
    set y [expr {$y_start + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    # centres of the net's M9 straps that lie wholly under the footprint
    set first [expr {$m9_strap_offset + ($net eq "VDD" ? $m9_strap_pitch / 2.0 : 0.0)}]
    set strap [expr {$first + ceil(($x - $bump_size / 2.0 + $half - $first) / $m9_strap_pitch) * $m9_strap_pitch}]
    for {} {$strap + $half <= $x + $bump_size / 2.0} {set strap [expr {$strap + $m9_strap_pitch}]} {
      # straps stand inside the core only
      if {$strap < $strap_low || $strap > $strap_high} continue
      foreach dy {-6.0 0.0 6.0} {
        if {$y + $dy < $core_margin_y || $y + $dy > $core_top} continue
        lappend points($net) [format {["M9", %.2f, %.1f]} $strap [expr {$y + $dy}]]
      }
    }
  }
}

puts "\[power\]"
foreach net {VDD VSS} {
  puts "sources.$net = \["
  foreach group [lmap {a b c} $points($net) {list $a $b $c}] {
    puts "  [join [lsearch -all -inline -not $group {}] {, }],"
  }
  puts "\]"
}
