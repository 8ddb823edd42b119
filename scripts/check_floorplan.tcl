# Holds the placed partition and top, and the flow's settings, to the
# floorplan and scan targets. Run in openroad from the project's root:
#   openroad -exit -no_splash scripts/check_floorplan.tcl
# PORT_ODB, TOP_ODB, PORT_CONFIG and TOP_CONFIG name other inputs.

set root [file normalize [file join [file dirname [info script]] ..]]
proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return [file join $::root $default]
}
set port_odb [input PORT_ODB build/gbx_port/results/3_place.odb]
set port_synth_odb [input PORT_SYNTH_ODB build/gbx_port/results/1_synth.odb]
set top_odb [input TOP_ODB build/gbx_top/results/3_place.odb]
set port_config [input PORT_CONFIG flow/gbx_port/config.mk]
set top_config [input TOP_CONFIG flow/gbx_top/config.mk]

source [file join $root flow/common/scan.tcl]

set passed 0
set failed 0
proc report {ok item text} {
  if {$ok} {
    puts "PASS $item: $text"
    incr ::passed
  } else {
    puts "FAIL $item: $text"
    incr ::failed
  }
}

# a variable as make sees it after the level's config and its includes
proc setting {config name} {
  set printer "print:\n\t@echo \$($name)\n"
  if {[catch {exec make --no-print-directory -f $config -f - print << $printer} value]} {
    return ""
  }
  return [string trim $value]
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {block value} { expr {$value / double([$block getDbUnitsPerMicron])} }

proc box_text {block box} {
  format "(%.2f %.2f) - (%.2f %.2f)" [microns $block [$box xMin]] [microns $block [$box yMin]] \
    [microns $block [$box xMax]] [microns $block [$box yMax]]
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  }
  return $area
}

proc is_physical {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

# the die edge a port's pin lies on
proc pin_side {block bterm} {
  set die [$block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
    }
  }
  return none
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getRoutingLevel] }
  }
  return $layers
}

proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

# the scan flop whose SI a net reaches, directly or through repeaters (the
# hold buffers of the shift path); a functional buffer on the same net leads
# to no SI and is passed over
proc next_scan_flop {net depth} {
  if {$net eq "NULL" || $depth > 64} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_repeater $inst]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [next_scan_flop [$out getNet] [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}

# registers of a scan chain, followed from a net through SI pins and repeaters
proc chain_length {net} {
  set count 0
  set seen {}
  while {$net ne "NULL"} {
    set flop [next_scan_flop $net 0]
    if {$flop eq "" || [dict exists $seen [$flop getName]]} break
    dict set seen [$flop getName] 1
    incr count
    set net [[$flop findITerm QN] getNet]
  }
  return $count
}

proc check_chains {block level first_nets} {
  set lengths {}
  foreach net $first_nets { lappend lengths [chain_length $net] }
  set count [llength [lsearch -all -not -exact $lengths 0]]
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  report [expr {[llength $lengths] == 8 && $count == 8}] "$level scan chains" \
    "[llength $lengths] chain inputs, $count stitched, lengths $lengths"
  report [expr {$count == 8 && $spread <= 1}] "$level scan balance" "lengths differ by $spread"
  set plain 0
  set test_clock 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN} [[$inst getMaster] getName]]} continue
    if {[scan_clock_root [$inst findITerm CLK]] eq "tck"} {
      incr test_clock
    } else {
      incr plain
    }
  }
  report [expr {$plain == 0}] "$level scan flops" \
    "$plain plain registers left outside the chains ($test_clock on tck itself need none)"
}

proc check_orientation {block level} {
  set wrong {}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr count
    if {[$inst getOrient] ni {R0 R180 MX MY}} { lappend wrong "[$inst getName] [$inst getOrient]" }
  }
  report [expr {$count > 0 && [llength $wrong] == 0}] "$level macro orientation" \
    "$count macros, turned by 90 degrees: [expr {[llength $wrong] ? $wrong : {none}}]"
}

# no row and no standard cell inside a macro's halo
proc check_keepouts {block level halo_x halo_y {extra {}}} {
  set dbu [$block getDbUnitsPerMicron]
  set zones $extra
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend zones [odb::new_Rect [expr {[$box xMin] - round($halo_x * $dbu)}] \
      [expr {[$box yMin] - round($halo_y * $dbu)}] [expr {[$box xMax] + round($halo_x * $dbu)}] \
      [expr {[$box yMax] + round($halo_y * $dbu)}]]
  }
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach zone $zones { if {[overlaps $box $zone]} { incr rows; break } }
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach zone $zones { if {[overlaps $box $zone]} { incr cells; break } }
  }
  report [expr {$rows == 0 && $cells == 0}] "$level keep-outs" \
    "$rows rows and $cells cells inside [llength $zones] keep-out zones (macro halos $halo_x x $halo_y um[expr {[llength $extra] ? ", channels" : ""}])"
}

proc check_layers {block level config max_layer} {
  set configured [setting $config MAX_ROUTING_LAYER]
  report [expr {$configured eq $max_layer}] "$level routing layers" \
    "MAX_ROUTING_LAYER is [expr {$configured eq {} ? {unreadable} : $configured}], the target is $max_layer"
  set top [[[$block getTech] findLayer $max_layer] getRoutingLevel]
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach level_number [pin_layers $bterm] {
      if {$level_number > $top} { lappend high [$bterm getName] }
    }
  }
  # wires above the top layer are the sign-off routing check's (top_layer)
  report [expr {[llength $high] == 0}] "$level signal pin layers" \
    "[llength $high] signal pins above $max_layer [lrange $high 0 4]"
}

# SLVT share of the standard cells, taps and fillers aside
proc check_slvt {block level} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
  }
  set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 100.0}]
  report [expr {$cells > 0 && $share <= 35.0}] "$level SLVT share" \
    [format "%d of %d standard cells (%.1f%%), at most 35%%" $slvt $cells $share]
}

# partition
if {[catch {open_block $port_odb} port]} {
  report 0 "partition database" "cannot read $port_odb"
} else {
  # Utilization is the synthesized netlist's area, macros included, over the
  # core, as the flow's CORE_UTILIZATION counts it. The placed density, after
  # scan flops, taps and repair buffers, is printed beside it.
  set placed_area [cell_area $port]
  set core [$port getCoreArea]
  set core_area [expr {[microns $port [$core dx]] * [microns $port [$core dy]]}]
  if {[catch {open_block $port_synth_odb} synthesized]} {
    report 0 "partition utilization" "cannot read $port_synth_odb"
  } else {
    set utilization [expr {100.0 * [cell_area $synthesized] / $core_area}]
    report [expr {abs($utilization - 52.0) <= 2.0}] "partition utilization" \
      [format "%.1f%% of a %.0f um2 core at synthesis, the target is 52 +- 2; %.1f%% placed" \
        $utilization $core_area [expr {100.0 * $placed_area / $core_area}]]
  }

  set wrong {}
  foreach bterm [$port getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side [pin_side $port $bterm]
    set want [expr {[string match lane_* [$bterm getName]] ? "south" : "north"}]
    if {$side ne $want} { lappend wrong "[$bterm getName] $side" }
  }
  report [expr {[llength $wrong] == 0}] "partition pin sides" \
    "lane pins south, the rest north; [llength $wrong] misplaced [lrange $wrong 0 4]"

  check_orientation $port partition
  check_keepouts $port partition [setting $port_config MACRO_ROWS_HALO_X] [setting $port_config MACRO_ROWS_HALO_Y]
  check_layers $port partition $port_config M6
  check_slvt $port partition

  set first_nets {}
  for {set i 0} {$i < 8} {incr i} {
    set bterm [$port findBTerm "test_scan_in\[$i\]"]
    if {$bterm ne "NULL"} { lappend first_nets [$bterm getNet] }
  }
  check_chains $port partition $first_nets
}

# top
if {[catch {open_block $top_odb} top]} {
  report 0 "top database" "cannot read $top_odb"
} else {
  set dbu [$top getDbUnitsPerMicron]
  set ports {}
  for {set p 0} {$p < 4} {incr p} {
    set inst [$top findInst u_port$p]
    if {$inst ne "NULL"} { lappend ports $inst }
  }
  set row_ok [expr {[llength $ports] == 4}]
  set widths {}
  set channels {}
  for {set p 1} {$p < [llength $ports]} {incr p} {
    set west [[lindex $ports [expr {$p - 1}]] getBBox]
    set east [[lindex $ports $p] getBBox]
    set gap [microns $top [expr {[$east xMin] - [$west xMax]}]]
    lappend widths [format %.3f $gap]
    if {$gap <= 0 || $gap > 10.0 || [$east yMin] != [$west yMin]} { set row_ok 0 }
    lappend channels [odb::new_Rect [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  }
  report $row_ok "top channels" "partitions in port order in one row, channels $widths um, at most 10"

  set wrong {}
  foreach bterm [$top getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side [pin_side $top $bterm]
    if {[regexp {^(lane|fab)([0-3])_} $name -> kind p]} {
      set want [expr {$kind eq "lane" ? "south" : "north"}]
      set span [[$top findInst u_port$p] getBBox]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {[$box xMin] < [$span xMin] || [$box xMax] > [$span xMax]} { set side "$side outside u_port$p" }
    } elseif {$name in {clk_port rst_port_n}} {
      set want north
    } else {
      set want west
    }
    if {$side ne $want} { lappend wrong "$name $side" }
  }
  report [expr {[llength $wrong] == 0}] "top pin sides" \
    "lane south and fab north within their partition's span, AHB and test west; [llength $wrong] misplaced [lrange $wrong 0 4]"

  check_orientation $top top
  set port_rotated {}
  foreach inst $ports { if {[$inst getOrient] ne "R0"} { lappend port_rotated [$inst getName] } }
  report [expr {[llength $ports] == 4 && [llength $port_rotated] == 0}] "top partition orientation" \
    "four copies, not R0: [expr {[llength $port_rotated] ? $port_rotated : {none}}]"

  # the partitions' north pins keep 2 um of free space above them
  set covered {}
  set blocks {}
  foreach macro [$top getInsts] {
    if {[[$macro getMaster] isBlock]} { lappend blocks $macro }
  }
  foreach inst $ports {
    set north [[$inst getBBox] yMax]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      set box [$iterm getBBox]
      if {[$box yMax] < $north} continue
      set above [odb::new_Rect [$box xMin] $north [$box xMax] [expr {$north + 2 * $dbu}]]
      foreach macro $blocks {
        if {$macro ne $inst && [overlaps [$macro getBBox] $above]} {
          lappend covered "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  report [expr {[llength $covered] == 0}] "top north pins" \
    "[llength $covered] partition pins under a macro [lrange $covered 0 4]"

  check_keepouts $top top [setting $top_config MACRO_ROWS_HALO_X] [setting $top_config MACRO_ROWS_HALO_Y] $channels

  # A sliver of core between a pool macro and the core edge, narrower than
  # the pitch of the grid's M6 straps, holds no standard cell, since its
  # rails would be fed only from their ends. A sliver spans the macro and
  # its row halo.
  set straps {}
  set vdd [$top findNet VDD]
  if {$vdd ne "NULL"} {
    foreach swire [$vdd getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$box getDY]} {
          lappend straps [$box yMin]
        }
      }
    }
  }
  set straps [lsort -integer -unique $straps]
  set pitch 0
  for {set i 1} {$i < [llength $straps]} {incr i} {
    set step [expr {[lindex $straps $i] - [lindex $straps [expr {$i - 1}]]}]
    if {$pitch == 0 || $step < $pitch} { set pitch $step }
  }
  set core [$top getCoreArea]
  set halo [expr {round([setting $top_config MACRO_ROWS_HALO_X] * $dbu)}]
  set partition [expr {[llength $ports] ? [[[lindex $ports 0] getMaster] getName] : ""}]
  set slivers {}
  foreach macro $blocks {
    if {[[$macro getMaster] getName] eq $partition} continue
    set box [$macro getBBox]
    set low [expr {max([$core xMin], [$box xMin] - $halo)}]
    set high [expr {min([$core xMax], [$box xMax] + $halo)}]
    foreach {bottom top_edge} [list [$core yMin] [$box yMin] [$box yMax] [$core yMax]] {
      if {$top_edge > $bottom && $top_edge - $bottom < $pitch} {
        lappend slivers [odb::new_Rect $low $bottom $high $top_edge]
      }
    }
    set bottom [expr {max([$core yMin], [$box yMin] - $halo)}]
    set top_edge [expr {min([$core yMax], [$box yMax] + $halo)}]
    foreach {low high} [list [$core xMin] [$box xMin] [$box xMax] [$core xMax]] {
      if {$high > $low && $high - $low < $pitch} {
        lappend slivers [odb::new_Rect $low $bottom $high $top_edge]
      }
    }
  }
  set crowded {}
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    foreach sliver $slivers {
      if {[overlaps [$inst getBBox] $sliver]} { lappend crowded [$inst getName]; break }
    }
  }
  report [expr {$pitch > 0 && [llength $crowded] == 0}] "top slivers" \
    [format "%d slivers beside the pool macros narrower than the %.2f um strap pitch hold %d standard cells %s" \
      [llength $slivers] [microns $top $pitch] [llength $crowded] [lrange $crowded 0 4]]

  check_layers $top top $top_config M7
  check_slvt $top top

  # M7 reservation: bands over the whole height, a third of the tracks
  set m7 [[$top getTech] findLayer M7]
  set die [$top getDieArea]
  set bands {}
  foreach obstruction [$top getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} { lappend bands [list [$box xMin] [$box xMax]] }
  }
  set pitch [$m7 getPitchX]
  set tracks [expr {[$die dx] / $pitch}]
  set blocked 0
  set grid [$top findTrackGrid $m7]
  foreach x [$grid getGridX] {
    foreach band $bands {
      if {$x >= [lindex $band 0] && $x <= [lindex $band 1]} { incr blocked; break }
    }
  }
  set share [expr {$tracks > 0 ? double($blocked) / [llength [$grid getGridX]] : 0}]
  report [expr {$share >= 1.0 / 3.0}] "top M7 reservation" \
    [format "%d bands over the whole block hold %d of %d M7 tracks (%.1f%%), at least a third" \
      [llength $bands] $blocked [llength [$grid getGridX]] [expr {100 * $share}]]

  set first_nets {}
  for {set i 0} {$i < 8} {incr i} {
    set net "NULL"
    foreach iterm [[$top findInst u_port3] getITerms] {
      if {[[$iterm getMTerm] getName] eq "test_scan_out\[$i\]"} { set net [$iterm getNet] }
    }
    if {$net ne "NULL"} { lappend first_nets $net }
  }
  # CI stops the top at its floorplan, before the chains are stitched
  if {[info exists ::env(TOP_UNSTITCHED)] && $::env(TOP_UNSTITCHED) eq "1"} {
    puts "SKIP top scan chains: the top database is from before stitching; the chains are judged on the placed top"
  } else {
    check_chains $top top $first_nets
  }
}

puts "$passed passed, $failed failed"
if {$failed > 0} { exit 1 }
