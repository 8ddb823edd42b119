# Writes the placed top with one pool macro turned by 90 degrees, which
# scripts/check_floorplan.tcl must reject:
#   openroad -exit -no_splash tests/cases/floorplan_rotated_pool.tcl
#   TOP_ODB=build/tests/floorplan_rotated_pool.odb openroad -exit -no_splash scripts/check_floorplan.tcl
read_db [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/gbx_top/results/3_place.odb"}]

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}

file mkdir build/tests
write_db build/tests/floorplan_rotated_pool.odb
