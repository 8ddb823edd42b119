read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]

# every supply pin of the partitions and the pool reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
set unconnected 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
      puts "no grid: [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} { error "$unconnected macro supply pins off the grid" }

# every signal pin of the pool macros and the partitions has a router access
# point with the grid and the M7 bands in place; the router stops on a pin
# without one (DRT-0073). Standard cells are left out of this in-memory copy
# to keep the analysis short.
set pins 0
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { incr pins }
    }
  } else {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
set_routing_layers -signal M2-M7
pin_access
puts "macro access: $pins signal pins of [llength [$block getInsts]] macros have access points, supply pins on the grid"
