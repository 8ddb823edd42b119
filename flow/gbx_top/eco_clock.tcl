set step $::env(ECO_CLOCK_STEP)
set input $::env(ECO_INPUT)
set record $::env(RESULTS_DIR)/eco_clock_cells.txt

read_db $::env(RESULTS_DIR)/$input
set block [ord::get_db_block]

# every standard cell that drives a clock net
proc clock_cells { block } {
  set cells {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc clock_inputs_only { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK") } {
      return 0
    }
  }
  return 1
}

proc cell_state { inst } {
  list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# the nets from a clock cell whose loads are all clock cells or copies
proc tree_nets { cells } {
  set names [dict create]
  foreach inst $cells {
    dict set names [$inst getName] 1
  }
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net eq "NULL" } {
        continue
      }
      set inner 1
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if { ![$load isOutputSignal] && ![[$cell getMaster] isBlock] && ![dict exists $names [$cell getName]] } {
          set inner 0
        }
      }
      if { $inner } {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# a routed wire as its encoding's length and a sum over its entries
proc wire_signature { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return none
  }
  set sum 0
  for { set i 0 } { $i < [$wire length] } { incr i } {
    set sum [expr { ($sum * 31 + [$wire getOpcode $i] * 7 + [$wire getData $i]) % 1000000007 }]
  }
  return [$wire length]/$sum
}

# the tree against the record; returns each recorded cell and whether the
# protect step made it dont_touch
proc compare_tree { block record } {
  if { ![file exists $record] } {
    utl::error FLW 851 "ECO clock: no record $record"
  }
  set channel [open $record]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set cells {}
  set recorded [dict create]
  set changed 0
  set nets 0
  foreach line $lines {
    lassign $line kind name
    if { $kind eq "cell" } {
      dict set recorded $name 1
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        puts "ECO clock: $name is gone"
        incr changed
        continue
      }
      lappend cells $inst [lindex $line end]
      set state [cell_state $inst]
      if { $state ne [lrange $line 1 end-1] } {
        puts "ECO clock: $name was [lrange $line 2 end-1], is [lrange $state 1 end]"
        incr changed
      }
    } elseif { $kind eq "net" } {
      incr nets
      set net [$block findNet $name]
      set signature [expr { $net eq "NULL" ? "gone" : [wire_signature $net] }]
      if { $signature ne [lindex $line 2] } {
        puts "ECO clock: net $name wire [lindex $line 2], now $signature"
        incr changed
      }
    } else {
      utl::error FLW 852 "ECO clock: unparsed line in $record: $line"
    }
  }
  foreach inst [clock_cells $block] {
    if { ![dict exists $recorded [$inst getName]] } {
      puts "ECO clock: [$inst getName] ([[$inst getMaster] getName]) is new on the tree"
      incr changed
    }
  }
  puts "ECO clock: [dict size $recorded] clock cells and $nets tree nets compared, $changed changed"
  if { $changed > 0 } {
    utl::error FLW 853 "ECO clock: $changed of the clock tree's cells or nets changed since the first route"
  }
  return $cells
}

switch $step {
  protect {
    # A dont_touch cell takes no buffer at its inputs, and repair_design
    # then stops (RSZ-3006 at u_pool.u_spill_west.u_beat_gate.u_icg/ENA),
    # so the clock gates and muxes stay free and only the check guards them.
    set cells [clock_cells $block]
    set found [dict create]
    set flagged 0
    set channel [open $record w]
    foreach inst $cells {
      dict set found [$inst getName] 1
      set held 0
      if { ![$inst isDoNotTouch] && [clock_inputs_only $inst] } {
        $inst setDoNotTouch 1
        set held 1
        incr flagged
      }
      puts $channel [list cell {*}[cell_state $inst] $held]
    }
    dict for {name net} [tree_nets $cells] {
      puts $channel [list net $name [wire_signature $net]]
    }
    close $channel
    foreach inst [$block getInsts] {
      if { [string match clkbuf_* [$inst getName]] && ![dict exists $found [$inst getName]] } {
        utl::error FLW 850 "ECO clock: [$inst getName] drives no clock net"
      }
    }
    puts "ECO clock: [llength $cells] clock cells recorded, $flagged of them made dont_touch"
    write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  }

  check {
    compare_tree $block $record
  }

  release {
    foreach {inst held} [compare_tree $block $record] {
      if { $held } {
        $inst setDoNotTouch 0
      }
    }
    write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  }

  default {
    utl::error FLW 854 "unknown ECO clock step $step"
  }
}
