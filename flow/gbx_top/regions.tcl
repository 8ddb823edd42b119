set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sourced again before detailed placement (PRE_DETAIL_PLACE_TCL), this takes
# the regions off. check_placement, which the flow runs after every
# legalisation, stops with vector::_M_range_check on any cell of a region
# above the copies: it counts that cell's row by height while its row list
# skips the rows the copies take. The regions have done their work in
# global placement by then, and legalisation moves cells only locally.
if {[llength [$block getRegions]] > 0} {
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] { odb::dbRegion_destroy $region }
  puts "Regions: taken off before detailed placement"
  return
}

# Global placement counts a region's sites as taken for every other cell,
# and detailed placement moves every other cell out of it, whatever its type
# (a trial on run top-11's placement cleared an INCLUSIVE region). So each
# region is sized to its own cells: rows are added from its base until their
# sites hold the cells' area at half the placement density.
set fill [expr {$::env(PLACE_DENSITY) / 2.0}]

# Global placement takes the area of every placement blockage in the core off
# each region's area (GPL-0019: run top-21's first attempt, with the fabric
# band's blockage, read the pool's west refill stage at 358.5% and stopped,
# GPL-0301). The blockages beside the pool macros were there when the
# regions were sized; the fabric band's blockage (tapcell.tcl) is added to
# each region's area, so that each region keeps the share of free sites it
# had before the band.
source $::env(FLOW_LEVEL)/fabric_band.tcl
set band_blocked [fabric_band_blocked_area $block]

proc members {block patterns} {
  set found {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# the clock gates that drive the registers' clock pins
proc clock_gates {insts} {
  set gates {}
  foreach inst $insts {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    foreach driver [[$clock getNet] getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]] && $gate ni $gates} {
        lappend gates $gate
      }
    }
  }
  return $gates
}

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + wide([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# The sites of the rows between low and high, from the row at base upwards
# (or downwards when rising is 0), until they hold area. Rows of the same
# span merge into one box, so no box reaches over a macro or the band under
# the pool pair. Returns the boxes.
proc row_boxes {block low high base rising area {wide_top ""} {wide_low ""} {wide_high ""}} {
  set rows {}
  foreach row [$block getRows] {
    # the fabric band holds the fabric pins' port buffers alone (fabric_band.tcl):
    # in run top-21's first placement units 1 and 2 took its rows, blocked, into
    # their regions and global placement put 780 of their cells into the channel
    # above it, where there are no rows
    if {[string match *_fabric_band [$row getName]]} continue
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_low $low
    set row_high $high
    if {$wide_top ne "" && [$box yMax] <= $wide_top} {
      set row_low $wide_low
      set row_high $wide_high
    }
    set left [expr {max([$box xMin], [$box xMin] + int(ceil(double($row_low - [$box xMin]) / $site)) * $site)}]
    set right [expr {min([$box xMax], [$box xMin] + int(floor(double($row_high - [$box xMin]) / $site)) * $site)}]
    if {$right - $left <= 0} continue
    if {$rising ? [$box yMin] < $base : [$box yMax] > $base} continue
    lappend rows [list $left [$box yMin] $right [$box yMax]]
  }
  set rows [lsort -integer -index 1 -decreasing [lsort -integer -index 0 $rows]]
  if {$rising} { set rows [lreverse $rows] }
  set boxes {}
  set held 0
  set level ""
  foreach row $rows {
    lassign $row left bottom right top
    if {$held >= $area && $bottom != $level} break
    set level $bottom
    set held [expr {$held + wide($right - $left) * ($top - $bottom)}]
    set merged 0
    for {set i 0} {$i < [llength $boxes]} {incr i} {
      lassign [lindex $boxes $i] box_left box_bottom box_right box_top
      if {$box_left == $left && $box_right == $right && ($box_top == $bottom || $box_bottom == $top)} {
        lset boxes $i [list $left [expr {min($bottom, $box_bottom)}] $right [expr {max($top, $box_top)}]]
        set merged 1
        break
      }
    }
    if {!$merged} { lappend boxes [list $left $bottom $right $top] }
  }
  if {$held < $area} {
    set unit [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    utl::error FLW 880 [format "rows from %d between %d and %d hold %.1f of %.1f um2" \
      $base $low $high [expr {$held / $unit}] [expr {$area / $unit}]]
  }
  return $boxes
}

proc make_region {block name boxes insts} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes { odb::dbBox_create $region {*}$box }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  set dbu [$block getDbUnitsPerMicron]
  set span [lindex $boxes 0]
  foreach box $boxes {
    set span [list [expr {min([lindex $span 0], [lindex $box 0])}] [expr {min([lindex $span 1], [lindex $box 1])}] \
      [expr {max([lindex $span 2], [lindex $box 2])}] [expr {max([lindex $span 3], [lindex $box 3])}]]
  }
  puts [format "Regions: %s holds %d cells in %d boxes within (%.2f %.2f) - (%.2f %.2f)" $name [llength $insts] \
    [llength $boxes] {*}[lmap value $span { expr {$value / double($dbu)} }]]
}

# The combinational cells of a region: synthesis flattens the top, so the
# logic between a unit's registers carries no u_interface name and the name
# patterns catch only registers. In run top-15 about 500 of each inner
# unit's unnamed cells (its entry and output multiplexers) stood outside its
# region in the pool pair's pin column, where the global route's worst
# congestion lay. An unnamed cell belongs to a region when every register,
# macro or port that its fan-in cone reaches through unnamed cells belongs to
# that region (a unit's copy counts as the unit's); tie cells are left out.
proc cone_owners {block owner_of} {
  set memo [dict create]
  set owned [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $owner_of [$inst getId]] || ![cone_candidate $inst]} continue
    set sources [cone_sources $inst $owner_of memo]
    if {[llength $sources] == 1 && [lindex $sources 0] ne "X"} {
      dict lappend owned [lindex $sources 0] $inst
    }
  }
  return $owned
}

proc cone_candidate {inst} {
  if {[string match u_* [$inst getName]] || [[$inst getMaster] isBlock]} { return 0 }
  set master [[$inst getMaster] getName]
  foreach pattern {TAP* FILL* DECAP* TIE*} {
    if {[string match $pattern $master]} { return 0 }
  }
  return 1
}

proc cone_sources {inst owner_of memo_name} {
  upvar 1 $memo_name memo
  set id [$inst getId]
  if {[dict exists $memo $id]} { return [dict get $memo $id] }
  dict set memo $id {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst]; break }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] > 0} { lappend found X }
      continue
    }
    if {[dict exists $owner_of [$driver getId]]} {
      lappend found [dict get $owner_of [$driver getId]]
    } elseif {[string match TIE* [[$driver getMaster] getName]]} {
      continue
    } elseif {![cone_candidate $driver]} {
      lappend found X
    } else {
      lappend found {*}[cone_sources $driver $owner_of memo]
    }
  }
  set found [lsort -unique $found]
  dict set memo $id $found
  return $found
}

# pool macros
set pool {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "gbx_port"} { lappend pool $inst }
}
if {[llength $pool] == 0} { utl::error FLW 881 "no pool macros placed" }
set pool_west [tcl::mathfunc::min {*}[lmap inst $pool { [$inst getBBox] xMin }]]
set pool_bottom [tcl::mathfunc::min {*}[lmap inst $pool { [$inst getBBox] yMin }]]
set pool_top [tcl::mathfunc::max {*}[lmap inst $pool { [$inst getBBox] yMax }]]

# The pair's pin edges face west and east over the band without rows, and
# the 30 um columns beside them carry the pair's own buses, where run
# top-11's global route held all its congestion. The units keep out of both,
# so units 1 and 2 take only the part of their copy's span beyond them.
set pair {}
foreach inst $pool {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} { lappend pair $inst }
}
set clearance [expr {round(30.0 * $dbu)}]
set keep_west [expr {[tcl::mathfunc::min {*}[lmap inst $pair { [$inst getBBox] xMin }]] - $clearance}]
set keep_east [expr {[tcl::mathfunc::max {*}[lmap inst $pair { [$inst getBBox] xMax }]] + $clearance}]

# The named members of each region: the interface units (until the RTL has
# them, no cell is named u_interface and they are skipped), the pool's
# refill side stages, and the clk_port side of configuration and status.
set members [dict create]
set units [expr {[llength [members $block {u_interface*}]] > 0}]
if {$units} {
  for {set p 0} {$p < 4} {incr p} {
    set cells [members $block [list "u_interface$p.*"]]
    if {[llength $cells] == 0} { utl::error FLW 883 "no cell of u_interface$p to place over u_port$p" }
    dict set members interface$p $cells
  }
  foreach side {west east} {
    set cells [members $block [list "u_pool.refill_${side}*"]]
    if {[llength $cells] == 0} { utl::error FLW 887 "no cell of the pool's refill $side stage" }
    dict set members refill_$side $cells
  }
}
set patterns {u_cfg.applied* u_sts.g_port* u_sts.snapshot* u_sts.request* u_sts.group*}
set cells {}
foreach pattern $patterns {
  set found [members $block [list $pattern]]
  if {[llength $found] == 0} { utl::error FLW 885 "no cell named $pattern" }
  lappend cells {*}$found
}
dict set members centre $cells
dict for {name cells} $members {
  set gates [clock_gates $cells]
  if {$name eq "centre" && [llength $gates] == 0} { utl::error FLW 886 "no clock gate drives the registers of $patterns" }
  dict set members $name [concat $cells $gates]
}

set owner_of [dict create]
dict for {name cells} $members {
  foreach inst $cells { dict set owner_of [$inst getId] $name }
}
if {$units} {
  for {set p 0} {$p < 4} {incr p} {
    set copy [$block findInst u_port$p]
    if {$copy eq "NULL"} { utl::error FLW 882 "u_port$p is not in the design" }
    dict set owner_of [$copy getId] interface$p
  }
}
set owned [cone_owners $block $owner_of]
dict for {name cells} $owned {
  puts [format "Regions: %s takes %d unnamed cells of its fan-in cones" $name [llength $cells]]
  dict lappend members $name {*}$cells
}

# Interface units, each in the strip's lowest rows over its own copy. Units
# 1 and 2 keep out of the pool pair's columns, except in the lowest
# TOP_UNIT_POOL_ROWS um of rows, where they span their copy's whole width:
# about 45% of each inner copy's pool pins lie under the column and the band,
# and in run top-17's placement without this their spill data ran west to
# the unit's registers and back east to the pool, and their refill data east
# from the unit, across the unit's inner edge in the same few rows.
set pool_rows [expr {round($::env(TOP_UNIT_POOL_ROWS) * $dbu)}]
set unit_top [dict create]
if {$units} {
  for {set p 0} {$p < 4} {incr p} {
    set copy [$block findInst u_port$p]
    set cells [dict get $members interface$p]
    set span [$copy getBBox]
    set low [$span xMin]
    set high [$span xMax]
    if {$high > $keep_west && $low < $keep_west} { set high $keep_west }
    if {$low < $keep_east && $high > $keep_east} { set low $keep_east }
    set wide_top [expr {$pool_rows > 0 ? [$span yMax] + $pool_rows : ""}]
    set boxes [row_boxes $block $low $high [$span yMax] 1 [expr {[cell_area $cells] / $fill + $band_blocked}] \
      $wide_top [$span xMin] [$span xMax]]
    foreach box $boxes {
      if {[lindex $box 2] > $keep_west && [lindex $box 0] < $keep_east && \
          ($pool_rows == 0 || [lindex $box 3] > [$span yMax] + $pool_rows)} {
        utl::error FLW 884 "the region of u_interface$p reaches into the pool pair's columns"
      }
    }
    dict set unit_top $p [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    make_region $block interface$p $boxes $cells
  }

  # The pool's refill side stages each serve two units, so each stands over
  # the channel between its two copies, in the rows above their units, which
  # keeps each hop from the pool's refill register to a unit within about
  # 190 um.
  foreach {side first second} {west 0 1 east 2 3} {
    set cells [dict get $members refill_$side]
    set channel [expr {([[[$block findInst u_port$first] getBBox] xMax] + [[[$block findInst u_port$second] getBBox] xMin]) / 2}]
    set area [expr {[cell_area $cells] / $fill + $band_blocked}]
    set half [expr {round(sqrt($area)) / 2}]
    set base [expr {max([dict get $unit_top $first], [dict get $unit_top $second])}]
    make_region $block refill_$side [row_boxes $block [expr {$channel - $half}] [expr {$channel + $half}] $base 1 $area] $cells
  }
}

# The clk_port side of the configuration and the status counters stands
# beside the pool pair on its west side, level with the pool and clear of the
# rows beside its pin edge, which hold the macros' own logic, and above unit
# 1's region where that reaches higher. West rather than east, because their
# clk_fab sides stay at the west end by the AHB slave: the applied registers
# take the configuration copy within one clk_port period, and the status
# copies read the snapshot.
set cells [dict get $members centre]
set area [expr {[cell_area $cells] / $fill + $band_blocked}]
set width [expr {round(sqrt($area) / $dbu) * $dbu}]
set east [expr {$pool_west - $clearance}]
set base [expr {($pool_bottom + $pool_top - $width) / 2}]
if {[dict exists $unit_top 1]} { set base [expr {max($base, [dict get $unit_top 1])}] }
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $base && [$box yMax] > $base} { set base [$box yMin] }
}
make_region $block centre [row_boxes $block [expr {$east - $width}] $east $base 1 $area] $cells
