# The fabric band: rows under the pool pair, just above copies 1 and 2, that
# hold the port buffers of the fabric pins over the pair and nothing else.
#
# A fabric pin stands on the north edge straight above its copy pin
# (pins.tcl). Over the pool pair no row stands near the pin, so until run
# top-20 the port buffer of such a pin sat at the pair's top corner, up to
# 37 um from its pin: the net from pin to buffer ran along the sliver above
# the macros, where the global route overflowed, and the net from buffer to
# copy pin ran back in a staircase on M2 and M3 over the rows beside the pair
# (run top-20: fab1_tx_data[454], 126 um of M2 and 141 um of M3 for a pin 20
# um east of its buffer and 112 um above its copy pin; 35.1 fF, 124.9 ps of
# wire and 375 ps of slew at the copy's pin, setup -71.0 ps after the repair
# at global route). The outputs' port buffers stood on the rows beside the
# pair, 60 to 90 um up. In the band each buffer stands beside its copy pin,
# and the net between the buffer and the north pin runs straight up over the
# macros on M5 and M7, which carry no other vertical wires there.
#
# tapcell.tcl keeps TOP_FABRIC_BAND_ROWS rows across the band under the pair
# (from the row halo above the copies) and puts a placement blockage over
# them after the taps, so that global placement leaves them empty.
# place_global.tcl calls place_fabric_band after global placement: each port
# buffer of a fabric pin over the band moves into the band as close to its
# copy pin as the band's free sites allow, FIRM (fixed); the buffer and both
# its nets are dont_touch, so that no repair resizes, moves or buffers them;
# and blockages over the free stretches of the rows keep every other cell
# out of the band through every later legalization.

# the band's extent in DBU, {low bottom high top}, from the rows that
# tapcell.tcl kept (rows named *_fabric_band)
proc fabric_band_box { block } {
  set box {}
  foreach row [$block getRows] {
    if { ![string match *_fabric_band [$row getName]] } continue
    set b [$row getBBox]
    if { $box eq {} } {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign $box low bottom high top
      set box [list [expr { min($low, [$b xMin]) }] [expr { min($bottom, [$b yMin]) }] \
        [expr { max($high, [$b xMax]) }] [expr { max($top, [$b yMax]) }]]
    }
  }
  return $box
}

# the area (DBU squared) of the placement blockage over the whole band, which
# tapcell.tcl draws and place_fabric_band takes off; 0 once it is gone
proc fabric_band_blocked_area { block } {
  set band [fabric_band_box $block]
  if { $band eq {} } { return 0 }
  lassign $band low bottom high top
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if { [$b xMin] == $low && [$b yMin] == $bottom && [$b xMax] == $high && [$b yMax] == $top } {
      return [expr { wide($high - $low) * ($top - $bottom) }]
    }
  }
  return 0
}

# the port buffer of a fabric port and the copy pin on its other side, or {}
proc fabric_port_buffer { bterm } {
  set net [$bterm getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } continue
    if { $buffer ne "" } {
      utl::error FLW 890 "Fabric band: [$bterm getName] reaches more than one cell"
    }
    set buffer $inst
  }
  if { $buffer eq "" || ![regexp {^BUF} [[$buffer getMaster] getName]] } {
    utl::error FLW 890 "Fabric band: [$bterm getName] has no port buffer"
  }
  set other NULL
  foreach iterm [$buffer getITerms] {
    if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } continue
    if { [$iterm getNet] ne $net } { set other [$iterm getNet] }
  }
  if { $other eq "NULL" } {
    utl::error FLW 890 "Fabric band: the port buffer of [$bterm getName] has no other net"
  }
  set copy_pin ""
  foreach iterm [$other getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "gbx_port" } { set copy_pin $iterm }
  }
  if { $copy_pin eq "" || [llength [$other getITerms]] != 2 || [llength [$other getBTerms]] != 0 } {
    utl::error FLW 890 "Fabric band: the port buffer of [$bterm getName] does not reach one copy pin alone"
  }
  return [list $buffer $net $other $copy_pin]
}

# Each band row as {y orient low high taken site top}, taken a sorted list of
# {from to} in DBU held by fixed cells on it (taps, end caps); a movable cell
# there holds nothing, and detailed placement moves it out.
proc fabric_band_rows { block } {
  set rows {}
  foreach row [$block getRows] {
    if { ![string match *_fabric_band [$row getName]] } continue
    set b [$row getBBox]
    lappend rows [list [$b yMin] [$row getOrient] [$b xMin] [$b xMax] {} [[$row getSite] getWidth] [$b yMax]]
  }
  set rows [lsort -integer -index 0 $rows]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } continue
    set b [$inst getBBox]
    for { set i 0 } { $i < [llength $rows] } { incr i } {
      lassign [lindex $rows $i] y orient low high taken site top
      if { [$b yMin] >= $top || [$b yMax] <= $y || [$b xMin] >= $high || [$b xMax] <= $low } continue
      lappend taken [list [$b xMin] [$b xMax]]
      lset rows $i 4 [lsort -integer -index 0 $taken]
    }
  }
  return $rows
}

# the free x nearest want (DBU, the cell's left edge) for a cell of width
# on a row, or {} where none is free
proc fabric_band_fit { row want width } {
  lassign $row y orient low high taken site
  set best {}
  # free gaps between the taken spans
  set start $low
  set gaps {}
  foreach span $taken {
    lassign $span from to
    if { $from > $start } { lappend gaps [list $start $from] }
    set start [expr { max($start, $to) }]
  }
  if { $high > $start } { lappend gaps [list $start $high] }
  foreach gap $gaps {
    lassign $gap from to
    # sites count from the row's start
    set first [expr { $low + int(ceil(double($from - $low) / $site)) * $site }]
    set last [expr { $low + int(floor(double($to - $width - $low) / $site)) * $site }]
    if { $last < $first } continue
    set x [expr { $low + int(round(double($want - $low) / $site)) * $site }]
    set x [expr { min(max($x, $first), $last) }]
    if { $best eq {} || abs($x - $want) < abs($best - $want) } { set best $x }
  }
  return $best
}

proc place_fabric_band { input_master output_master } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [fabric_band_box $block]
  if { $band eq {} } {
    utl::error FLW 891 "Fabric band: no rows named *_fabric_band"
  }
  lassign $band low bottom high top
  set masters [dict create INPUT [[ord::get_db] findMaster $input_master] \
    OUTPUT [[ord::get_db] findMaster $output_master]]
  dict for {io master} $masters {
    if { $master eq "NULL" } { utl::error FLW 891 "Fabric band: no cell for the $io buffers" }
  }
  # the ports whose pin stands over the band, in x order
  set ports {}
  foreach bterm [$block getBTerms] {
    if { ![string match fab* [$bterm getName]] } continue
    set b [$bterm getBBox]
    set x [expr { ([$b xMin] + [$b xMax]) / 2 }]
    if { $x < $low || $x > $high } continue
    lappend ports [list $x $bterm]
  }
  set rows [fabric_band_rows $block]
  set moved 0
  set worst 0
  set total 0
  set held {}
  foreach entry [lsort -integer -index 0 $ports] {
    lassign $entry x bterm
    lassign [fabric_port_buffer $bterm] buffer port_net other copy_pin
    set io [$bterm getIoType]
    set master [dict get $masters $io]
    if { [$buffer getMaster] ne $master && ![$buffer swapMaster $master] } {
      utl::error FLW 892 "Fabric band: [$buffer getName] not swapped to [$master getName]"
    }
    set width [$master getWidth]
    set pin_box [$copy_pin getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set want [expr { $pin_x - $width / 2 }]
    # the free place nearest the copy pin, rows nearer the copies first
    set best {}
    for { set i 0 } { $i < [llength $rows] } { incr i } {
      set fit [fabric_band_fit [lindex $rows $i] $want $width]
      if { $fit eq {} } continue
      set cost [expr { abs($fit - $want) + ([lindex $rows $i 0] - $bottom) }]
      if { $best eq {} || $cost < [lindex $best 2] } { set best [list $i $fit $cost] }
    }
    if { $best eq {} } {
      utl::error FLW 893 "Fabric band: no free site for [$buffer getName] of [$bterm getName]"
    }
    lassign $best i fit
    lassign [lindex $rows $i] y orient
    $buffer setPlacementStatus PLACED
    $buffer setOrient $orient
    $buffer setLocation $fit $y
    $buffer setPlacementStatus FIRM
    set taken [lindex $rows $i 4]
    lappend taken [list $fit [expr { $fit + $width }]]
    lset rows $i 4 [lsort -integer -index 0 $taken]
    lappend held $buffer $port_net $other
    set off [expr { abs($fit - $want) }]
    set worst [expr { max($worst, $off) }]
    set total [expr { $total + $off }]
    incr moved
  }
  if { $moved == 0 } {
    utl::error FLW 894 "Fabric band: no fabric pin over the band"
  }
  # A swapped cell's supply pins join their nets here: global_connect passes
  # over a dont_touch cell (ODB-0383), and in run top-21's first tree step
  # the 529 buffers' 1,058 supply pins stood unconnected (FLW-0804).
  global_connect
  foreach object $held {
    $object setDoNotTouch 1
  }

  # The blockage over the whole band (tapcell.tcl) kept global placement out
  # of it. Detailed placement counts a cell under a blockage as outside the
  # rows (DPL-0004), so the band's blockage gives way to one over each free
  # stretch of its rows, between the taps, end caps and port buffers.
  set cleared 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if { [$b xMin] == $low && [$b yMin] == $bottom && [$b xMax] == $high && [$b yMax] == $top } {
      odb::dbBlockage_destroy $blockage
      incr cleared
    }
  }
  if { $cleared != 1 } {
    utl::error FLW 897 "Fabric band: $cleared blockages over the band, not one"
  }
  set gaps 0
  foreach row $rows {
    lassign $row y orient row_low row_high taken site row_top
    set start $row_low
    foreach span [concat $taken [list [list $row_high $row_high]]] {
      lassign $span from to
      if { $from > $start } {
        odb::dbBlockage_create $block $start $y $from $row_top
        incr gaps
      }
      set start [expr { max($start, $to) }]
    }
  }
  utl::info FLW 895 [format "Fabric band: %d port buffers placed beside their copy pins, %.2f um off on average, %.2f um at most; %d free stretches blocked" \
    $moved [expr { double($total) / $moved / $dbu }] [expr { double($worst) / $dbu }] $gaps]
}

# Before the filler (PRE_FILLCELL_TCL, fill_pre.tcl) the band's blockages go,
# since the filler leaves a blocked site empty; nothing is legalized after it
# but an ECO's own cells.
proc clear_fabric_band_blockages { } {
  set block [ord::get_db_block]
  set band [fabric_band_box $block]
  if { $band eq {} } {
    utl::error FLW 891 "Fabric band: no rows named *_fabric_band"
  }
  lassign $band low bottom high top
  set cleared 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if { [$b xMin] >= $low && [$b yMin] >= $bottom && [$b xMax] <= $high && [$b yMax] <= $top } {
      odb::dbBlockage_destroy $blockage
      incr cleared
    }
  }
  utl::info FLW 898 "Fabric band: $cleared blockages taken off before the filler"
}
