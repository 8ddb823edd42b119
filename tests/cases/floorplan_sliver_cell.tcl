# Writes the placed top with one buffer moved into the sliver between a pool
# macro and the core's north edge, which scripts/check_floorplan.tcl must
# reject:
#   openroad -exit -no_splash tests/cases/floorplan_sliver_cell.tcl
#   TOP_ODB=build/tests/floorplan_sliver_cell.odb openroad -exit -no_splash scripts/check_floorplan.tcl
read_db [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/gbx_top/results/3_place.odb"}]
set output [expr {[info exists ::env(FAULT_OUTPUT)] ? $::env(FAULT_OUTPUT) : "build/tests/floorplan_sliver_cell.odb"}]

set block [ord::get_db_block]
set core [$block getCoreArea]
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set macro $inst
    break
  }
}
if {$macro eq ""} { error "no pool macro in the database" }

# the first buffer, set down on the core's top row over the macro's middle;
# on a floorplan no cell is placed yet, so the buffer is placed here
set moved ""
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set box [$macro getBBox]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core yMax] - $height}]
    $inst setPlacementStatus PLACED
    set moved [$inst getName]
    puts "moved $moved to [$inst getLocation]"
    break
  }
}
if {$moved eq ""} { error "no buffer in the database" }

file mkdir [file dirname $output]
write_db $output
