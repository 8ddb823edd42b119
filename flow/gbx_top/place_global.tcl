source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/scan.tcl

# A register that feeds several copies has the same wire length for the
# placer wherever it stands between its outermost loads, so the placer leaves
# it by its own inputs: in run top-10 the applied configuration
# (u_cfg.applied) stood by the register file at the west end, and its path to
# u_port3's configuration pins at the east end was the worst after the
# repair at global route (-173.3 ps at SS); the first placement of run
# top-11 put those registers at x = 52 to 72 um, with the copies' pins at 57
# to 492 um. For each net that a register drives, directly or through the
# inverter that is its only load (the scan flops have QN only), and that
# reaches more than one copy through buffers alone (the timing-driven
# placement buffers such nets), the buffers come out, and the register and
# its inverter move in x to the centre of the loads' pins, their rows kept,
# where they stand more than a quarter of the loads' span from it. Detailed
# placement legalises them and the repairs after it buffer the nets again.
# This comes before the chains are stitched, so that they are stitched with
# the registers where they stand. It is off unless TOP_CENTRE_SHARED is 1: in
# run top-11's trial the tree step's setup went from -102.3 to -29.2 ps, but
# the moved cells were legalised at the west mouth of the corridor between the
# copies and the pool macros, where the spill and refill buses pass, and the
# global route's overflow went from 250 to 1,277 (-607.2 against -297.5 ps
# after the clock balance).
proc copy_fanout_tree { net } {
  # the buffers below net, and the loads that are not buffers
  set buffers {}
  set loads {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] || ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^BUF} [[$inst getMaster] getName]] } {
        lappend buffers $inst
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $buffers $loads]
}

set block [ord::get_db_block]
set moves {}
set removed 0
foreach register [expr { $::env(TOP_CENTRE_SHARED) ? [$block getInsts] : {} }] {
  if { ![regexp {^(SDF|DFF)} [[$register getMaster] getName]] } {
    continue
  }
  set out NULL
  foreach iterm [$register getITerms] {
    if { [$iterm isOutputSignal] } {
      set out [$iterm getNet]
    }
  }
  if { $out eq "NULL" || [llength [$out getBTerms]] != 0 } {
    continue
  }
  # a scan input counts as no load (until the chains are stitched below,
  # each register's own, tied to its output)
  set others {}
  foreach iterm [$out getITerms] {
    if { [$iterm getInst] ne $register && [[$iterm getMTerm] getName] ne "SI" } {
      lappend others $iterm
    }
  }
  set chain [list $register]
  set root $out
  if { [llength $others] == 1 && [regexp {^INV} [[[[lindex $others 0] getInst] getMaster] getName]] } {
    set inverter [[lindex $others 0] getInst]
    lappend chain $inverter
    set root NULL
    foreach iterm [$inverter getITerms] {
      if { [$iterm isOutputSignal] } {
        set root [$iterm getNet]
      }
    }
    if { $root eq "NULL" || [llength [$root getBTerms]] != 0 } {
      continue
    }
  }
  lassign [copy_fanout_tree $root] buffers loads
  set copies [dict create]
  set xs {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if { [lsearch -exact $chain $inst] >= 0 } {
      continue
    }
    if { [[$inst getMaster] isBlock] } {
      dict set copies [$inst getName] 1
    }
    # a pin without shapes of its own stands at its cell
    set box [$iterm getBBox]
    if { [$box xMin] > [$box xMax] } {
      set box [$inst getBBox]
    }
    lappend xs [$box xMin] [$box xMax]
  }
  if { [dict size $copies] < 2 } {
    continue
  }
  set xs [lsort -integer $xs]
  set centre [expr { ([lindex $xs 0] + [lindex $xs end]) / 2 }]
  if { $centre < [[$block getDieArea] xMin] || $centre > [[$block getDieArea] xMax] } {
    utl::error FLW 855 "Placement: the loads of [$register getName] centre outside the die ($xs)"
  }
  set span [expr { [lindex $xs end] - [lindex $xs 0] }]
  if { abs([[[lindex $chain end] getBBox] xMin] - $centre) <= $span / 4 } {
    continue
  }
  if { [llength $buffers] > 0 } {
    set names {}
    foreach buffer $buffers {
      lappend names [$buffer getName]
    }
    # remove_buffers takes names, and with none found strips every buffer
    if { [llength [get_cells -quiet $names]] != [llength $names] } {
      utl::error FLW 853 "Placement: buffers [join $names] not all found"
    }
    remove_buffers {*}$names
    foreach name $names {
      if { [$block findInst $name] ne "NULL" } {
        utl::error FLW 854 "Placement: buffer $name not removed"
      }
    }
    incr removed [llength $buffers]
  }
  foreach inst $chain {
    set box [$inst getBBox]
    lappend moves [expr { abs($centre - [$box getDX] / 2 - [$box xMin]) }]
    $inst setLocation [expr { $centre - [$box getDX] / 2 }] [$box yMin]
  }
}
if { [llength $moves] > 0 } {
  set dbu [$block getDbUnitsPerMicron]
  set total [expr [join $moves +]]
  utl::info FLW 852 "Placement: [llength $moves] cells driving nets that reach more than one copy moved to the centre of their loads, [format %.1f [expr { double($total) / [llength $moves] / $dbu }]] um on average; $removed buffers taken off those nets"
} elseif { $::env(TOP_CENTRE_SHARED) } {
  utl::info FLW 852 "Placement: no register that feeds more than one copy stands away from the centre of its loads"
}

# Registers named by TOP_CENTRE_REGISTERS move to the median of their loads'
# pins (through buffers, and through the inverter that is a scan flop's only
# load), their buffers taken off as above. In run top-17 the core reset
# register rst_core_n stood at x = 397 um beside unit 2, and before the repair
# at global route all 20 worst paths ran from it across the strip to the
# counters' and the pool's synchronous resets (-206.2 ps), in three long
# repeater segments of 137 to 221 ps each.
source $::env(FLOW_COMMON)/clock_tree.tcl
set dbu [$block getDbUnitsPerMicron]
set centred 0
foreach register [$block getInsts] {
  set name [$register getName]
  set wanted 0
  foreach pattern $::env(TOP_CENTRE_REGISTERS) {
    if { [string match $pattern $name] } { set wanted 1 }
  }
  if { !$wanted || ![regexp {^(SDF|DFF)} [[$register getMaster] getName]] } {
    continue
  }
  set out NULL
  foreach iterm [$register getITerms] {
    if { [$iterm isOutputSignal] } { set out [$iterm getNet] }
  }
  if { $out eq "NULL" } {
    utl::error FLW 857 "Placement: $name drives no net"
  }
  set chain [list $register]
  set root $out
  set others {}
  foreach iterm [$out getITerms] {
    if { [$iterm getInst] ne $register && [[$iterm getMTerm] getName] ne "SI" } { lappend others $iterm }
  }
  if { [llength $others] == 1 && [regexp {^INV} [[[[lindex $others 0] getInst] getMaster] getName]] } {
    set inverter [[lindex $others 0] getInst]
    lappend chain $inverter
    foreach iterm [$inverter getITerms] {
      if { [$iterm isOutputSignal] } { set root [$iterm getNet] }
    }
  }
  lassign [copy_fanout_tree $root] buffers loads
  set xs {}
  set ys {}
  foreach iterm $loads {
    if { [lsearch -exact $chain [$iterm getInst]] >= 0 } continue
    set box [$iterm getBBox]
    if { [$box xMin] > [$box xMax] } { set box [[$iterm getInst] getBBox] }
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  if { [llength $xs] == 0 } {
    utl::error FLW 857 "Placement: $name has no loads"
  }
  if { [llength $buffers] > 0 } {
    set names {}
    foreach buffer $buffers { lappend names [$buffer getName] }
    if { [llength [get_cells -quiet $names]] != [llength $names] } {
      utl::error FLW 853 "Placement: buffers [join $names] not all found"
    }
    remove_buffers {*}$names
  }
  set x [lindex [lsort -integer $xs] [expr { [llength $xs] / 2 }]]
  set y [lindex [lsort -integer $ys] [expr { [llength $ys] / 2 }]]
  set box [$register getBBox]
  set from [format "(%.1f, %.1f)" [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
  foreach inst $chain {
    place_on_row $inst $x $y
  }
  set box [$register getBBox]
  utl::info FLW 858 "Placement: $name moved from $from to the median of its [llength $xs] loads\
    ([format "%.1f, %.1f" [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]),\
    [llength $buffers] buffers taken off"
  incr centred

  # Each inverter among the loads goes to the median of its own loads. Run
  # top-19's core reset register drove a CKINVDCx20 that stayed at the
  # register's first place, 165 um east of the counters it resets, and at
  # global route its branch missed setup by 245 ps.
  foreach iterm $loads {
    set inverter [$iterm getInst]
    if { [lsearch -exact $chain $inverter] >= 0 || ![regexp {^(INV|CKINV)} [[$inverter getMaster] getName]] } continue
    set inverted NULL
    foreach pin [$inverter getITerms] {
      if { [$pin isOutputSignal] } { set inverted [$pin getNet] }
    }
    if { $inverted eq "NULL" } continue
    lassign [copy_fanout_tree $inverted] branch_buffers branch_loads
    set xs {}
    set ys {}
    foreach load $branch_loads {
      set box [$load getBBox]
      if { [$box xMin] > [$box xMax] } { set box [[$load getInst] getBBox] }
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { [llength $xs] == 0 } continue
    if { [llength $branch_buffers] > 0 } {
      set names [lmap buffer $branch_buffers { $buffer getName }]
      if { [llength [get_cells -quiet $names]] != [llength $names] } {
        utl::error FLW 853 "Placement: buffers [join $names] not all found"
      }
      remove_buffers {*}$names
    }
    set box [$inverter getBBox]
    set from [format "(%.1f, %.1f)" [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
    place_on_row $inverter [lindex [lsort -integer $xs] [expr { [llength $xs] / 2 }]] \
      [lindex [lsort -integer $ys] [expr { [llength $ys] / 2 }]]
    set box [$inverter getBBox]
    utl::info FLW 862 "Placement: [$inverter getName] below $name moved from $from to the median of its\
      [llength $xs] loads ([format "%.1f, %.1f" [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]),\
      [llength $branch_buffers] buffers taken off"
  }
}
if { $centred != [llength $::env(TOP_CENTRE_REGISTERS)] } {
  utl::error FLW 857 "Placement: $centred registers centred for the [llength $::env(TOP_CENTRE_REGISTERS)] patterns $::env(TOP_CENTRE_REGISTERS)"
}

# Fabric inputs: a strong driver on the row nearest the pin.
# The specification gives a fabric input 520 ps of the period outside the
# block and the copy's view 650 ps inside, so the way from the north edge
# down to the copy's pin, about 122 um, has some 130 ps. In run top-17's
# global route the port buffers (BUFx2, left by global placement anywhere on
# the line between pin and copy) missed setup by 20 to 60 ps (fab0_tx_data[100]:
# 49.5 ps in the buffer and 38.4 ps of wire at 142 ps of slew), and by 100 to
# 150 ps where the pin stands over the pool pair, whose long nets took wire
# buffers on the pair's sides. Each fabric input's port buffer becomes
# TOP_FABRIC_INPUT_BUFFER on the row nearest its pin, so that it drives the
# whole way down. Over the pool pair the row nearest the pin lies at the
# pair's corner, so place_fabric_band below then moves those buffers, and the
# outputs' ones, into the fabric band beside their copy pins.
set strong [[ord::get_db] findMaster $::env(TOP_FABRIC_INPUT_BUFFER)]
if { $strong eq "NULL" } {
  utl::error FLW 859 "Placement: no cell $::env(TOP_FABRIC_INPUT_BUFFER)"
}
set driven 0
foreach bterm [$block getBTerms] {
  if { ![string match fab* [$bterm getName]] || [$bterm getIoType] ne "INPUT" } continue
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isInputSignal] } { lappend loads $iterm }
  }
  set inst [[lindex $loads 0] getInst]
  if { [llength $loads] != 1 || ![regexp {^BUF} [[$inst getMaster] getName]] } {
    utl::error FLW 859 "Placement: [$bterm getName] reaches [llength $loads] pins, not one port buffer"
  }
  if { ![$inst swapMaster $strong] } {
    utl::error FLW 859 "Placement: [$inst getName] not swapped to [$strong getName]"
  }
  set box [$bterm getBBox]
  place_on_row $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMin]
  incr driven
}
utl::info FLW 860 "Placement: $driven fabric inputs driven by [$strong getName] from the row nearest their pin"

# Fabric pins over the pool pair: their port buffers go into the fabric band
# beside their copy pins (fabric_band.tcl).
if { $::env(TOP_FABRIC_BAND_ROWS) > 0 } {
  source $::env(FLOW_LEVEL)/fabric_band.tcl
  place_fabric_band $::env(TOP_FABRIC_BAND_INPUT) $::env(TOP_FABRIC_BAND_OUTPUT)
}

# The top's own registers close each chain, from u_port3's scan output to
# the top's anchor, in balanced segments ordered by place.
set anchors [scan_find_anchors $::env(SCAN_TOP_ANCHORS) $::env(SCAN_CHAINS)]
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}
set sizes {}
for {set i 0} {$i < $::env(SCAN_CHAINS)} {incr i} {
  lappend sizes [expr {[llength $cells] / $::env(SCAN_CHAINS) + ($i < [llength $cells] % $::env(SCAN_CHAINS))}]
}
set groups [scan_split $cells $sizes]

for {set i 0} {$i < $::env(SCAN_CHAINS)} {incr i} {
  set segment [lindex $groups $i]
  # a chain must not end on a synchronizer's first stage
  if {[llength $segment] > 1 && [regexp $::env(SCAN_SYNC_FIRST) [[lindex $segment end] getName]]} {
    set segment [lreplace $segment end-1 end [lindex $segment end] [lindex $segment end-1]]
  }
  set anchor [lindex $anchors $i]
  set start [[$anchor findITerm A] getNet]
  $start setDoNotTouch 0
  scan_thread $start $segment $anchor

  # stitched, so the repair may buffer the chain's ends from here on
  $anchor setDoNotTouch 0
}
utl::info FLW 851 "Scan: [llength $cells] top registers in segments of $sizes"

# rst_port_n has no input delay by design, being bounded by set_max_delay as
# an asynchronous input, so check_setup is reported here rather than enforced
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock

# The pool edge columns' density cap (tapcell.tcl) serves global placement
# only: detailed placement takes a partial blockage as a hard one and could
# not legalise 76 cells with the caps left in (run top-13, DPL-0036).
set capped 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
    incr capped
  }
}
if { $capped > 0 } {
  puts "pool edge density caps taken off after global placement: $capped"
}
