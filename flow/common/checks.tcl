proc check_sdc_objects { sdc_file } {
  sta::redirect_string_begin
  set failed [catch { read_sdc $sdc_file } message]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if { $failed } {
    utl::error FLW 801 "reading $sdc_file failed: $message"
  }
  set warnings [regexp -all -inline -line {^.*WARNING STA-.*$} $report]
  if { [llength $warnings] > 0 } {
    utl::error FLW 802 "[llength $warnings] warnings while reading $sdc_file"
  }
  puts "Constraints: every object in [file tail $sdc_file] matched"
}

proc check_constrained { } {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay
  set report [string trim [sta::redirect_string_end]]

  # A register whose input is tied is constant, not unconstrained.
  set tied [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^TIE} [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        foreach load [[$iterm getNet] getITerms] {
          dict set tied [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName] 1
        }
      }
    }
  }
  set open {}
  set constant 0
  foreach line [split $report "\n"] {
    set pin [string trim $line]
    if { [regexp {^Warning} $pin] || $pin == "" } {
      continue
    }
    if { [dict exists $tied $pin] } {
      incr constant
    } else {
      lappend open $pin
    }
  }
  if { [llength $open] > 0 } {
    puts $report
    utl::error FLW 803 "check_setup found [llength $open] unconstrained endpoints, ports or registers"
  }
  puts "Constraints: every endpoint, port and register constrained ($constant tied inputs)"
}

proc check_supplies { args } {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type != "POWER" && $type != "GROUND" } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $type } {
        if { $open < 10 } {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr open
      }
    }
  }
  if { $open > 0 } {
    utl::error FLW 804 "$open supply pins are not connected"
  }

  # check_power_grid warns about each unconnected node and errors at the end
  foreach net [$block getNets] {
    if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      if { [catch { check_power_grid -net [$net getName] {*}$args } message] } {
        utl::error FLW 805 "supply [$net getName] is not connected: $message"
      }
    }
  }
  puts "Supplies: every supply pin connected, grids joined"
}

proc check_legal_placement { } {
  if { [catch { check_placement -verbose } message] } {
    utl::error FLW 806 "illegal placement: $message"
  }
  puts "Placement: legal"
}
