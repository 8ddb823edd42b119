proc scan_port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 811 "no port $name"
  }
  return [$bterm getNet]
}

# the driver of a net as {pin ITERM} or {port BTERM}, or an empty list
proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [list port $bterm]
    }
  }
  return {}
}

proc scan_is_repeater { inst } {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc scan_single_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# nets that carry the same signal as net, up to inversion, through repeaters
proc scan_upstream_nets { net } {
  set nets [list $net]
  while { $net != "NULL" } {
    lassign [scan_driver $net] kind driver
    if { $kind != "pin" } {
      break
    }
    set inst [$driver getInst]
    if { ![scan_is_repeater $inst] } {
      break
    }
    set net [[scan_single_input $inst] getNet]
    if { $net != "NULL" } {
      lappend nets $net
    }
  }
  return $nets
}

proc scan_downstream_nets { net } {
  set nets [list $net]
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![scan_is_repeater $inst] } {
        continue
      }
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend nets [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

# the port or instance at the root of a clock pin, through repeaters and gates
proc scan_clock_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    lassign [scan_driver $net] kind driver
    if { $kind == "" } {
      return ""
    }
    if { $kind == "port" } {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if { [regexp {^ICG} [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [scan_is_repeater $inst] } {
      set net [[scan_single_input $inst] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

proc scan_anchor_index { name } {
  set name [string map {\\ {}} $name]
  if { [regexp {_end_(\d+)} $name -> index] || [regexp {\[(\d+)\][^\[]*_end} $name -> index] } {
    return $index
  }
  return -1
}

proc scan_find_anchors { pattern count } {
  set anchors [lrepeat $count ""]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match $pattern [$inst getName]] } {
      continue
    }
    set index [scan_anchor_index [$inst getName]]
    if { $index < 0 || $index >= $count || [lindex $anchors $index] != "" } {
      utl::error FLW 812 "unexpected scan anchor [$inst getName]"
    }
    lset anchors $index $inst
  }
  if { [lsearch -exact $anchors ""] >= 0 } {
    utl::error FLW 813 "missing scan anchors for $pattern: found [llength [lsearch -all -not $anchors {}]]"
  }
  return $anchors
}

# replaces each plain flop outside the test clock domain by its scan twin;
# the scan input is looped to the flop's own output until stitching
proc scan_swap { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net $::env(SCAN_ENABLE_PORT)]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix] } {
      continue
    }
    if { [scan_clock_root [$inst findITerm CLK]] == $::env(SCAN_TEST_CLOCK) } {
      incr kept
      continue
    }
    set master [$db findMaster SDFH${drive}_$suffix]
    if { $master == "NULL" } {
      utl::error FLW 814 "no scan flop SDFH${drive}_$suffix"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    if { [dict get $nets QN] == "NULL" } {
      dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  utl::info FLW 815 "Scan: $swapped flops swapped, $kept on $::env(SCAN_TEST_CLOCK) kept"
}

proc scan_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_order { insts } {
  # serpentine from north to south in bands of about sqrt(n) cells
  set sorted [lsort -real -decreasing -index 2 [lmap inst $insts { list $inst {*}[scan_centre $inst] }]]
  set band [expr { max(1, int(sqrt([llength $sorted]))) }]
  set order {}
  set direction -increasing
  for { set first 0 } { $first < [llength $sorted] } { incr first $band } {
    set row [lsort -real $direction -index 1 [lrange $sorted $first [expr { $first + $band - 1 }]]]
    lappend order {*}[lmap item $row { lindex $item 0 }]
    set direction [expr { $direction == "-increasing" ? "-decreasing" : "-increasing" }]
  }
  return $order
}

# the clock gate nearest a clock pin, through repeaters, or else the root
# that scan_clock_root finds
proc scan_clock_domain { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    lassign [scan_driver $net] kind driver
    if { $kind != "pin" } {
      break
    }
    set inst [$driver getInst]
    if { [regexp {^ICG} [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    if { ![scan_is_repeater $inst] } {
      break
    }
    set net [[scan_single_input $inst] getNet]
  }
  return [scan_clock_root $iterm]
}

# A chain's cells run domain by domain: the cells behind one clock gate (or
# on one ungated root) together, each domain in a serpentine of its own, the
# domains from north to south by their mean. The tree balances each gate's
# registers among themselves, but not against the registers of the next
# gate: in run port-11's tree step, with the chains in one serpentine over
# every domain, 3,204 of the 3,686 scan links that missed hold at FF in the
# shift mode ran between registers of two different gates, and 2 between
# registers of one gate.
proc scan_order_by_domain { insts } {
  set domains [dict create]
  foreach inst $insts {
    dict lappend domains [scan_clock_domain [$inst findITerm CLK]] $inst
  }
  set keyed {}
  dict for {domain cells} $domains {
    set sum 0.0
    foreach cell $cells {
      set sum [expr { $sum + [lindex [scan_centre $cell] 1] }]
    }
    lappend keyed [list $domain [expr { $sum / [llength $cells] }]]
  }
  set order {}
  foreach item [lsort -real -decreasing -index 1 $keyed] {
    lappend order {*}[scan_order [dict get $domains [lindex $item 0]]]
  }
  return $order
}

proc scan_split { insts sizes } {
  set sorted [lmap item [lsort -real -index 1 [lmap inst $insts { list $inst {*}[scan_centre $inst] }]] {
    lindex $item 0
  }]
  set groups {}
  set first 0
  foreach size $sizes {
    lappend groups [scan_order_by_domain [lrange $sorted $first [expr { $first + $size - 1 }]]]
    incr first $size
  }
  return $groups
}

# threads a segment from the net at its start to the anchor at its end
proc scan_thread { start_net cells anchor } {
  if { [llength $cells] == 0 } {
    return
  }
  $anchor setDoNotTouch 0
  set input [$anchor findITerm A]
  if { [$input getNet] != "NULL" } {
    $input disconnect
  }
  set net $start_net
  foreach cell $cells {
    set si [$cell findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$cell findITerm QN] getNet]
  }
  $input connect $net
}

proc scan_stitch { } {
  set block [ord::get_db_block]
  set chains $::env(SCAN_CHAINS)
  set wrap_anchors [scan_find_anchors $::env(SCAN_WRAP_ANCHORS) $chains]
  set core_anchors [scan_find_anchors $::env(SCAN_CORE_ANCHORS) $chains]

  # nets of the functional ports, through repeaters
  set port_nets [dict create]
  set output_nets [dict create]
  foreach bterm [$block getBTerms] {
    if { [regexp $::env(SCAN_OTHER_PORTS) [$bterm getName]] || [$bterm getNet] == "NULL" } {
      continue
    }
    if { [$bterm getIoType] == "INPUT" } {
      foreach net [scan_downstream_nets [$bterm getNet]] {
        dict set port_nets $net 1
      }
    } else {
      foreach net [scan_upstream_nets [$bterm getNet]] {
        dict set output_nets $net 1
      }
    }
  }

  # wrapper cells: D from an input port, directly or through a hold mux, or
  # QN to an output port
  set sequential {^(DFF|SDF|ASYNC|DHL|DLL|ICG|fake)}
  set wrapper {}
  set core {}
  foreach inst [$block getInsts] {
    if { ![regexp {^SDFH} [[$inst getMaster] getName]] } {
      continue
    }
    set boundary 0
    foreach net [scan_downstream_nets [[$inst findITerm QN] getNet]] {
      if { [dict exists $output_nets $net] } {
        set boundary 1
      }
    }
    set d_nets [scan_upstream_nets [[$inst findITerm D] getNet]]
    lassign [scan_driver [lindex $d_nets end]] kind driver
    if { $kind == "pin" && ![regexp $sequential [[[$driver getInst] getMaster] getName]] } {
      foreach iterm [[$driver getInst] getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          lappend d_nets {*}[scan_upstream_nets [$iterm getNet]]
        }
      }
    }
    foreach net $d_nets {
      if { [dict exists $port_nets $net] } {
        set boundary 1
      }
    }
    if { $boundary } {
      lappend wrapper $inst
    } else {
      lappend core $inst
    }
  }

  # chain lengths within one register of each other
  set total [expr { [llength $wrapper] + [llength $core] }]
  set wrap_sizes {}
  set core_sizes {}
  for { set i 0 } { $i < $chains } { incr i } {
    set wrap_size [expr { [llength $wrapper] / $chains + ($i < [llength $wrapper] % $chains) }]
    set chain_size [expr { $total / $chains + ($i < $total % $chains) }]
    lappend wrap_sizes $wrap_size
    lappend core_sizes [expr { $chain_size - $wrap_size }]
  }
  set wrap_groups [scan_split $wrapper $wrap_sizes]
  set core_groups [scan_split $core $core_sizes]

  # Each SDFH inverts from SI to QN, so a bit crosses a chain inverted once
  # for each of its registers: the whole chain under WS_INTEST, its wrapper
  # cells alone under WS_EXTEST.
  set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  puts $report [format "%-6s %8s %8s %8s %15s %15s  %s" chain wrapper core total \
    inverts_intest inverts_extest last]
  for { set i 0 } { $i < $chains } { incr i } {
    set wrap_anchor [lindex $wrap_anchors $i]
    set core_anchor [lindex $core_anchors $i]
    set wrap_cells [lindex $wrap_groups $i]
    set core_cells [lindex $core_groups $i]

    # a chain never ends on the first stage of a synchronizer
    foreach segment {wrap_cells core_cells} {
      set cells [set $segment]
      if { [llength $cells] < 2 } {
        continue
      }
      set name [string map {\\ {}} [[lindex $cells end] getName]]
      if { [regexp $::env(SCAN_SYNC_FIRST) $name] } {
        set $segment [lreplace $cells end-1 end [lindex $cells end] [lindex $cells end-1]]
      }
    }

    set start [[$wrap_anchor findITerm A] getNet]
    scan_thread $start $wrap_cells $wrap_anchor
    scan_thread [[$wrap_anchor findITerm Y] getNet] $core_cells $core_anchor

    set length [expr { [llength $wrap_cells] + [llength $core_cells] }]
    set last_cell [expr { $length > 0 ? [[lindex [concat $wrap_cells $core_cells] end] getName] : "-" }]
    puts $report [format "%-6d %8d %8d %8d %15d %15d  %s" $i [llength $wrap_cells] \
      [llength $core_cells] $length $length [llength $wrap_cells] $last_cell]
  }
  close $report

  # With the chains threaded the anchors are plain buffers again, which the
  # resizer may buffer around; kept dont_touch, they stop repair_design
  # (RSZ-3006) where a chain's last register lies far from its anchor.
  foreach anchor [concat $wrap_anchors $core_anchors] {
    $anchor setDoNotTouch 0
  }
  utl::info FLW 816 "Scan: $chains chains, [llength $wrapper] wrapper and\
    [llength $core] core cells, see scan_chains.rpt"
}
