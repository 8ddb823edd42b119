source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/clock_tree.tcl

# roots of the static control nets
proc static_net_roots { } {
  set block [ord::get_db_block]
  set roots {}
  foreach name $::env(TOP_STATIC_PORTS) {
    lappend roots [scan_port_net $name]
  }
  foreach pattern $::env(TOP_STATIC_REGISTERS) {
    set found 0
    foreach inst [$block getInsts] {
      if { ![string match $pattern [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          lappend roots [$iterm getNet]
          incr found
        }
      }
    }
    if { $found == 0 } {
      utl::error FLW 870 "Static nets: no register named $pattern"
    }
  }
  return [lsort -unique $roots]
}

# the buffers below a root, the nets that its inverters drive and the loads
proc static_net_tree { root } {
  set buffers {}
  set inverted {}
  set loads 0
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] || ![scan_is_repeater $inst] } {
        incr loads
        continue
      }
      set out "NULL"
      foreach pin [$inst getITerms] {
        if { [$pin isOutputSignal] } {
          set out [$pin getNet]
        }
      }
      if { $out eq "NULL" } {
        continue
      }
      if { [regexp {^BUF} [[$inst getMaster] getName]] } {
        lappend buffers $inst
      } else {
        lappend inverted $out
      }
      lappend queue $out
    }
  }
  return [list $buffers $inverted $loads]
}

# The functional constraints hold the test mode and scan enable ports at 0,
# and repair_design passes over a net whose driver is constant. The resize
# step has freed both since run top-4 (its scan enable reached the 4,180 scan
# flops unbuffered), but no later repair did, and run top-11's test_mode
# reached u_port3 through one BUFx24 and 111.6 fF of routed wire (1,483.7 ps
# at SS). False paths from both keep timing repair off their paths while
# they are free.
proc free_static_ports { } {
  foreach name [list $::env(SCAN_ENABLE_PORT) $::env(TEST_MODE_PORT)] {
    set port [get_ports $name]
    unset_case_analysis $port
    set_false_path -from $port
  }
}

# Each static net gets a tree of its own, built on placement parasitics before
# any other repair: its old buffers come out and every net of the tree that
# a driver or an inverter starts is repaired alone, with repeaters at most
# TOP_STATIC_WIRE_LENGTH um apart.
proc buffer_static_nets { } {
  set block [ord::get_db_block]
  set max_length [sta::distance_ui_sta $::env(TOP_STATIC_WIRE_LENGTH)]
  set before [llength [$block getInsts]]

  # old buffers
  set names {}
  foreach root [static_net_roots] {
    lassign [static_net_tree $root] buffers inverted loads
    lappend names {*}[lmap buffer $buffers { $buffer getName }]
  }
  if { [llength $names] > 0 } {
    # remove_buffers strips every buffer in the design when no name matches
    if { [llength [get_cells -quiet $names]] != [llength $names] } {
      utl::error FLW 871 "Static nets: buffers [join $names] not all found"
    }
    remove_buffers {*}$names
  }

  # Removing a buffer merges its two nets into one, so the roots are found
  # again before the trees are built.
  foreach root [static_net_roots] {
    lassign [static_net_tree $root] buffers inverted loads
    foreach net [concat [list $root] $inverted] {
      set found [get_nets -quiet [$net getName]]
      if { [llength $found] != 1 } {
        utl::error FLW 872 "Static nets: net [$net getName] not found by the timer"
      }
      rsz::repair_net_cmd $found $max_length $::env(TOP_PLACE_SLEW_MARGIN) $::env(TOP_PLACE_SLEW_MARGIN)
    }
    lassign [static_net_tree $root] buffers inverted loads
    puts [format "Static nets: %-40s %5d loads %4d buffers" [$root getName] $loads [llength $buffers]]
  }
  set added [expr { [llength [$block getInsts]] - $before }]
  puts "Static nets: [llength $names] buffers taken off, [expr { $added + [llength $names] }] put in"
}

# Legalization moves a cell that stands over a macro or the band under the
# pool pair to the nearest free site counted in rows and sites, and rows are
# 0.27 um high against 0.054 um sites: run top-12's placement put 38 of its
# repeaters for the refill bus in the rows below the copies, 120 um from their
# loads, and run top-11's put spill multiplexers there. Those rows serve the
# lanes only, so a cell there that is not joined to a port or a copy's south
# edge through cells of those rows is a stray, as is a cell further than
# TOP_STRAY_DISTANCE um from the box of the pins it shares nets with. A stray
# goes back to the nearest row point to the centre of that box, strays left
# out of it, to be legalized again there. A net of more than 32 pins counts
# only for its driver, which keeps the clock and scan enable nets out of the
# loads' boxes.
#
# A cell that drives a clock net stays where the tree's hooks put it. Its
# clock nets do not count here, so the buffers on its select or enable pin
# alone would decide its place (the clk_port multiplexer once went 110 um
# after the balance and made the top's registers 200 ps late at SS).
proc drives_clock { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

proc return_strays { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr { $::env(TOP_STRAY_DISTANCE) * $dbu }]
  set floor 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "gbx_port" } {
      set floor [expr { max($floor, [[$inst getBBox] yMax]) }]
    }
  }

  # cells in the rows below the copies' top edge, less those that reach a
  # port or a copy's south edge, directly or through other such cells
  set low [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && ![$inst isFixed] && [$master getType] eq "CORE" && [[$inst getBBox] yMin] < $floor } {
      dict set low $inst 1
    }
  }
  set queue {}
  dict for {inst flag} $low {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set south [expr { [$net getBTermCount] > 0 }]
      foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        if { [$master isBlock] && [[$other getBBox] yMax] < ([[[$other getInst] getBBox] yMin] + [[[$other getInst] getBBox] yMax]) / 2 } {
          set south 1
        }
      }
      if { $south } {
        lappend queue $inst
        break
      }
    }
  }
  while { [llength $queue] > 0 } {
    set queue [lassign $queue inst]
    if { ![dict exists $low $inst] } {
      continue
    }
    dict unset low $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        if { [dict exists $low [$other getInst]] } {
          lappend queue [$other getInst]
        }
      }
    }
  }

  set moved 0
  set worst 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE" || [drives_clock $inst] } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      if { [$net getITermCount] + [$net getBTermCount] > 32 && ![$iterm isOutputSignal] } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] eq $inst || [dict exists $low [$other getInst]] } {
          continue
        }
        set box [$other getBBox]
        if { [$box xMin] > [$box xMax] } {
          set box [[$other getInst] getBBox]
        }
        lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
        lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
        lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
    if { [llength $xs] == 0 } {
      continue
    }
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set distance [expr { max(0, $left - $x, $x - $right) + max(0, $bottom - $y, $y - $top) }]
    if { $distance <= $limit && ![dict exists $low $inst] } {
      continue
    }
    set worst [expr { max($worst, $distance) }]
    place_on_row $inst [expr { ($left + $right) / 2 - [$box getDX] / 2 }] [expr { max(($bottom + $top) / 2, $floor) }]
    incr moved
  }
  puts [format "Strays: %d cells returned towards their nets (%d from below the copies), the furthest %.1f um away" \
    $moved [dict size $low] [expr { double($worst) / $dbu }]]
  return $moved
}

# Legalizes, then sends whatever legalization threw far from its nets back
# and legalizes again, up to three rounds.
proc legalize_near_nets { } {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  # A repeater that the repair put over a copy, more than 100 rows from the
  # strip, is out of the legalizer's default reach (DPL-0036 on two wire
  # buffers in run top-17's global-route repair); return_strays then sends
  # it back towards its net.
  if { [catch { detailed_placement } message] } {
    puts "Legalization: $message; again with a reach of 2000 sites and 600 rows"
    detailed_placement -max_displacement {2000 600}
  }
  for { set round 0 } { $round < 3 } { incr round } {
    if { [return_strays] == 0 } {
      break
    }
    detailed_placement
  }
}

# Slew and load on placement parasitics with the static ports freed, twice,
# since legalizing the first pass's buffers lengthens some of their wires.
# The source constraints are read again at the end, which holds the ports
# at their values once more.
proc repair_electrical { label } {
  free_static_ports
  estimate_parasitics -placement
  report_electrical "$label, before repair"
  for { set pass 0 } { $pass < 2 } { incr pass } {
    repair_design -slew_margin $::env(TOP_PLACE_SLEW_MARGIN) -cap_margin $::env(TOP_PLACE_SLEW_MARGIN) -verbose
    legalize_near_nets
    estimate_parasitics -placement
  }
  read_sdc $::env(TOP_FLOW_SDC)
  estimate_parasitics -placement
  report_electrical "$label, after repair"
}

# violators of slew, capacitance and fanout at every corner of the session
proc report_electrical { label } {
  set file $::env(REPORTS_DIR)/electrical_[string map {" " _ , ""} $label].rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits -digits 1 > $file
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set kind ""
  set stream [open $file]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^max (slew|capacitance|fanout)} $line -> found] } {
      set kind $found
    } elseif { [string match "*(VIOLATED)*" $line] && $kind ne "" } {
      dict incr counts $kind
    }
  }
  close $stream
  puts "Electrical, $label: [dict get $counts slew] pins over the slew limit,\
    [dict get $counts capacitance] over capacitance, [dict get $counts fanout] over fanout"
  return $counts
}
